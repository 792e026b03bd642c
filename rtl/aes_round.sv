// AES round datapath for two interleaved blocks, cut inside the S-boxes.
module aes_round #(
  parameter  int AES_COLUMNS = 4,
  localparam int PASSES = 4 / AES_COLUMNS,
  localparam int STEP_WIDTH = $clog2(2 * PASSES),
  localparam int WIDTH = 32 * AES_COLUMNS
) (
  input  logic                  clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STEP_WIDTH-1:0] step,          // decoded only when a round takes two passes
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  enter,         // new block replaces the one leaving the S-boxes
  input  logic [127:0]          enter_block,
  input  logic [127:0]          enter_key,     // round key 0 of the entering block
  input  logic                  last_round,    // no MixColumns for the pass in the second stage
  input  logic [WIDTH-1:0]      round_key,     // key columns of the pass in the second stage
  output logic [127:0]          result         // finished block in the last pass of the last round
);

  // ELABORATION CHECK
  if (AES_COLUMNS != 4 && AES_COLUMNS != 2) begin : g_columns_check
    $fatal(1, "aes_round: AES_COLUMNS must be 4 or 2, not %0d", AES_COLUMNS);
  end

  // GF(2^8) DOUBLING
  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // MIXCOLUMNS DIFFERENCE
  // MixColumns is kept as its difference to the input. The key and the entering block are
  // added ahead of it, so only one masked XOR follows the MixColumns trees.
  function automatic logic [31:0] mix_difference(input logic [31:0] column);
    logic [7:0] total;
    total = column[7:0] ^ column[15:8] ^ column[23:16] ^ column[31:24];
    for (int row = 0; row < 4; row++) begin
      mix_difference[8 * row +: 8] = total ^ xtime(column[8 * row +: 8] ^ column[8 * ((row + 1) % 4) +: 8]);
    end
  endfunction

  // S-BOXES
  // ShiftRows is applied ahead of the S-boxes, so S-box byte r + 4c feeds row r of column c.
  logic [WIDTH-1:0] sbox_in;
  logic [WIDTH-1:0] sbox_out;
  logic [WIDTH-1:0] keyed;
  logic [WIDTH-1:0] difference;

  for (genvar index = 0; index < 4 * AES_COLUMNS; index++) begin : g_sbox
    aes_sbox u_sbox (
      .clk      (clk),
      .in_byte  (sbox_in[8 * index +: 8]),
      .out_byte (sbox_out[8 * index +: 8])
    );
  end

  // ADDROUNDKEY AND MIXCOLUMNS
  assign keyed = sbox_out ^ round_key;

  for (genvar column = 0; column < AES_COLUMNS; column++) begin : g_column
    assign difference[32 * column +: 32] = mix_difference(sbox_out[32 * column +: 32]);
  end

  // STATE
  if (AES_COLUMNS == 4) begin : g_one_pass
    logic [127:0] state_q;
    logic [127:0] base;
    logic [127:0] addend;
    logic         mixing;

    // An entering block takes round key 0 through the MixColumns term, which is unused then.
    assign base = enter ? enter_block : keyed;
    assign mixing = !enter && !last_round;
    assign addend = ({128{mixing}} & difference) | ({128{enter}} & enter_key);

    always_ff @(posedge clk) begin
      state_q <= base ^ addend;
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_column
        assign sbox_in[8 * (row + 4 * column) +: 8] = state_q[8 * (row + 4 * ((column + row) % 4)) +: 8];
      end
    end

    assign result = keyed;
  end else begin : g_two_passes
    // One state a block, because a pass reads bytes of all four columns. Pass p makes
    // columns 2p and 2p + 1. The second stage works one step behind the first.
    logic [127:0] state_q [2];
    logic [63:0]  updated;
    logic [1:0]   back_step;
    logic         front_slot;
    logic         front_pass;
    logic         back_slot;
    logic         back_pass;

    assign front_slot = step[1];
    assign front_pass = step[0];
    assign back_step = step - 2'd1;
    assign back_slot = back_step[1];
    assign back_pass = back_step[0];
    assign updated = keyed ^ ({64{!last_round}} & difference);

    always_ff @(posedge clk) begin
      if (enter) begin
        state_q[back_slot] <= enter_block ^ enter_key;
      end else if (back_pass) begin
        state_q[back_slot][127:64] <= updated;
      end else begin
        state_q[back_slot][63:0] <= updated;
      end
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        assign sbox_in[8 * (row + 4 * column) +: 8] = front_pass ?
          state_q[front_slot][8 * (row + 4 * ((column + 2 + row) % 4)) +: 8] :
          state_q[front_slot][8 * (row + 4 * ((column + row) % 4)) +: 8];
      end
    end

    assign result = {keyed, state_q[back_slot][63:0]};
  end

endmodule
