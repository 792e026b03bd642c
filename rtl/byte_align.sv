// Ciphertext capture and 4-byte realignment behind a transform header.
module byte_align (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         test_mode,

  // LANE CIPHERTEXT
  input  logic         ct_valid,
  output logic         ct_ready,
  input  logic [127:0] ct_data,
  input  logic         ct_last,

  // SEQUENCER
  input  logic         tail_load,
  input  logic [31:0]  tail_bytes,
  input  logic         shift,
  input  logic         take,
  output logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [127:0] residue_beat
);

  // CAPTURE
  logic         capture_full;
  logic         capture_accept;
  logic [127:0] capture_data;
  logic         capture_last;
  logic         capture_clock;

  assign capture_accept = ct_valid & ct_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_full <= 1'b0;
      ct_ready <= 1'b0;
    end else begin
      capture_full <= capture_accept | (capture_full & !take);
      ct_ready <= !(capture_accept | (capture_full & !take));
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_accept),
    .test_en (test_mode),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= ct_data;
    capture_last <= ct_last;
  end

  // RESIDUE
  logic [31:0] residue;

  always_ff @(posedge clk) begin
    if (tail_load) begin
      residue <= tail_bytes;
    end else if (take & shift) begin
      residue <= capture_data[127:96];
    end
  end

  // OUTPUT BEAT
  assign beat_ready = capture_full;
  assign beat_last = capture_last;
  assign beat_data = shift ? {capture_data[95:0], residue} : capture_data;
  assign residue_beat = {96'd0, residue};

endmodule
