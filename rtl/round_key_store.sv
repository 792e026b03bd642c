// Expanded AES keys of four key slots: rounds 1 to 14 in two register-file macros, round 0 in flops.
module round_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ROUND KEYS 1 TO 14
  input  logic         wen,
  input  logic [5:0]   waddr,       // {key slot, round}
  input  logic [127:0] wdata,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [127:0] round_key,   // word read two cycles before

  // ROUND KEY 0
  input  logic         key0_wen,
  input  logic [1:0]   key0_wslot,
  input  logic [127:0] key0_wdata,
  input  logic [1:0]   key0_rslot,
  output logic [127:0] key0
);

  // MACROS
  logic [127:0] rdata;

  sram_2p_64x64 u_sram_low (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[63:0]),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[63:0])
  );

  sram_2p_64x64 u_sram_high (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[127:64]),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[127:64])
  );

  // READ DATA FLOP
  // The macro output goes straight into this flop so that its 0.22 ns clock-to-output
  // never adds to a round path.
  logic         read_done_q;
  logic         round_key_clk;
  logic [127:0] round_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= ren;
    end
  end

  clock_gate u_round_key_gate (
    .clk     (clk),
    .en      (read_done_q),
    .test_en (test_mode),
    .gclk    (round_key_clk)
  );

  always_ff @(posedge round_key_clk) begin
    round_key_q <= rdata;
  end

  assign round_key = round_key_q;

  // ROUND KEY 0 FLOPS
  logic [3:0][127:0] key0_bank;

  for (genvar slot = 0; slot < 4; slot++) begin : g_key0
    logic         key0_write;
    logic         key0_clk;
    logic [127:0] key0_q;

    assign key0_write = key0_wen && key0_wslot == slot;

    clock_gate u_key0_gate (
      .clk     (clk),
      .en      (key0_write),
      .test_en (test_mode),
      .gclk    (key0_clk)
    );

    always_ff @(posedge key0_clk) begin
      key0_q <= key0_wdata;
    end

    assign key0_bank[slot] = key0_q;
  end

  assign key0 = key0_bank[key0_rslot];

endmodule
