// One lane's key and state load port: request capture and answer register.
module load_port (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         test_mode,

  // LANE REQUEST
  input  logic         ldreq_valid,
  output logic         ldreq_ready,
  input  logic [40:0]  ldreq_data,

  // LANE ANSWER
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [383:0] ld_data,

  // STORES
  output logic         state_request,
  output logic         key_request,
  output logic [7:0]   request_conn,
  output logic [31:0]  request_offset,
  input  logic         state_grant,
  input  logic         key_grant,
  input  logic         state_answer,
  input  logic         key_answer,
  input  logic [383:0] answer_data,
  output logic         state_loaded
);

  // REQUEST CAPTURE
  logic        request_full;
  logic        request_state;
  logic        request_taken;
  logic        request_accept;

  assign request_accept = ldreq_valid & ldreq_ready;
  assign request_taken = (state_grant | key_grant) & request_full;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_full <= 1'b0;
      ldreq_ready <= 1'b0;
    end else begin
      request_full <= request_accept | (request_full & !request_taken);
      ldreq_ready <= !(request_accept | (request_full & !request_taken));
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_conn <= ldreq_data[7:0];
      request_state <= ldreq_data[8];
      request_offset <= ldreq_data[40:9];
    end
  end

  assign state_request = request_full & request_state;
  assign key_request = request_full & !request_state;

  // ANSWER REGISTER
  logic answer_clock;
  logic answer_load;
  logic answer_is_state;

  assign answer_load = state_answer | key_answer;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ld_valid <= 1'b0;
      answer_is_state <= 1'b0;
    end else if (answer_load) begin
      ld_valid <= 1'b1;
      answer_is_state <= state_answer;
    end else if (ld_ready) begin
      ld_valid <= 1'b0;
    end
  end

  clock_gate u_answer_gate (
    .clk     (clk),
    .en      (answer_load),
    .test_en (test_mode),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    ld_data <= answer_data;
  end

  assign state_loaded = ld_valid & ld_ready & answer_is_state;

endmodule
