// Reset synchronizer: asynchronous assertion, both edges retimed to the clock.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic srst_n
);

  logic [1:0] capture_n;   // asynchronously cleared, not scanned
  logic [1:0] retime_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      capture_n <= 2'b00;
    end else begin
      capture_n <= {capture_n[0], 1'b1};
    end
  end

  // The two plain stages also retime the assertion, so that no flop of the
  // domain sees the reset fall inside its setup window.
  always_ff @(posedge clk) begin
    retime_n <= {retime_n[0], capture_n[1]};
  end

  assign srst_n = retime_n[1];

endmodule
