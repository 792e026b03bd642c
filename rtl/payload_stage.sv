// Payload staging with an eight-beat flop buffer ahead of a 64-beat ring.
module payload_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [127:0] pay_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data
);

  // INPUT BUFFER

  logic [127:0] buffer_data [8];
  logic [2:0]   buffer_write;
  logic [7:0]   buffer_read;      // one-hot, so the drain mux is a plain AND-OR
  logic [127:0] buffer_head;
  logic [3:0]   buffer_count;
  logic [3:0]   buffer_count_next;
  logic         capture;
  logic         drain;

  assign capture = pay_valid & pay_ready;

  for (genvar entry = 0; entry < 8; entry++) begin : g_buffer
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (capture && buffer_write == entry[2:0]),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    logic [127:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= pay_data;
    end

    assign buffer_data[entry] = entry_q;
  end

  assign buffer_count_next = buffer_count + {3'd0, capture} - {3'd0, drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 3'd0;
      buffer_read  <= 8'd1;
      buffer_count <= 4'd0;
      pay_ready    <= 1'b0;
    end else begin
      buffer_write <= buffer_write + {2'd0, capture};
      buffer_read  <= drain ? {buffer_read[6:0], buffer_read[7]} : buffer_read;
      buffer_count <= buffer_count_next;
      pay_ready    <= (buffer_count_next != 4'd8);
    end
  end

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < 8; entry++) begin
      buffer_head = buffer_head | (buffer_data[entry] & {128{buffer_read[entry]}});
    end
  end

  // RING

  logic [5:0]   ring_write;
  logic [5:0]   ring_read;
  logic [6:0]   ring_count;
  logic         read_issue;
  logic         read_pending;
  logic [127:0] ring_rdata;
  logic         beat_clk;

  assign drain      = (buffer_count != 4'd0) & (ring_count != 7'd64);
  assign read_issue = (ring_count != 7'd0) & ~read_pending & (~beat_valid | beat_ready);

  sram_2p_64x64 u_ring_low (
    .clk   (clk),
    .wen   (drain),
    .waddr (ring_write),
    .wdata (buffer_head[63:0]),
    .ren   (read_issue),
    .raddr (ring_read),
    .rdata (ring_rdata[63:0])
  );

  sram_2p_64x64 u_ring_high (
    .clk   (clk),
    .wen   (drain),
    .waddr (ring_write),
    .wdata (buffer_head[127:64]),
    .ren   (read_issue),
    .raddr (ring_read),
    .rdata (ring_rdata[127:64])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write   <= 6'd0;
      ring_read    <= 6'd0;
      ring_count   <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      ring_write   <= ring_write + {5'd0, drain};
      ring_read    <= ring_read + {5'd0, read_issue};
      ring_count   <= ring_count + {6'd0, drain} - {6'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // READ FLOP

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (read_pending) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_mode),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ring_rdata;
  end

endmodule
