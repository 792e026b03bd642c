// Round-robin choice of one lane among four requesters.
module lane_arbiter (
  input  logic       clk,
  input  logic       srst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last;   // lane granted last

  // Lanes after the last one granted come first
  logic [3:0] after_last;
  logic [3:0] preferred;
  logic [3:0] pool;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      after_last[lane] = (2'(lane) > last);
    end
    preferred = request & after_last;
    pool = (preferred != '0) ? preferred : request;
    grant = pool & ~(pool - 4'd1);
    grant_index = {grant[3] | grant[2], grant[3] | grant[1]};
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last <= 2'd3;
    end else if (advance && request != '0) begin
      last <= grant_index;
    end
  end

endmodule
