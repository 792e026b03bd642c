// Wrapper of one 64 x 64 two-port register-file macro on a single clock.
module sram_2p_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata   // valid the cycle after ren
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wen_in    (wen),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
