// AES-128 and AES-256 block encryption with a four-slot key cache and results in issue order.
module aes_cipher #(
  parameter int AES_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // KEY LOAD
  input  logic         kl_valid,
  output logic         kl_ready,
  input  logic [1:0]   kl_slot,
  input  logic         kl_aes256,
  input  logic [255:0] kl_key,
  output logic [3:0]   slot_ready,

  // BLOCK IN
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_slot,
  input  logic         in_aes256,
  input  logic [127:0] in_block,
  input  logic [7:0]   in_tag,

  // BLOCK OUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_block,
  output logic [7:0]   out_tag
);

  localparam int PASSES = 4 / AES_COLUMNS;
  localparam int STEP_WIDTH = $clog2(2 * PASSES);
  localparam int WIDTH = 32 * AES_COLUMNS;
  // Twenty entries let the keystream run about 250 cycles ahead of the payload at AES-256,
  // enough to ride through a lane waiting behind another lane's segment.
  localparam int DEPTH = 20;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // KEY EXPANSION
  logic         rk_wen;
  logic [5:0]   rk_waddr;
  logic [127:0] rk_wdata;
  logic         key0_wen;
  logic [1:0]   key0_wslot;
  logic [127:0] key0_wdata;

  aes_key_expand u_key_expand (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .kl_valid   (kl_valid),
    .kl_ready   (kl_ready),
    .kl_slot    (kl_slot),
    .kl_aes256  (kl_aes256),
    .kl_key     (kl_key),
    .slot_ready (slot_ready),
    .rk_wen     (rk_wen),
    .rk_waddr   (rk_waddr),
    .rk_wdata   (rk_wdata),
    .key0_wen   (key0_wen),
    .key0_wslot (key0_wslot),
    .key0_wdata (key0_wdata)
  );

  // ROUND KEY STORE
  logic         rk_ren;
  logic [5:0]   rk_raddr;
  logic [127:0] round_key;
  logic [127:0] key0;

  round_key_store u_round_key_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wen        (rk_wen),
    .waddr      (rk_waddr),
    .wdata      (rk_wdata),
    .ren        (rk_ren),
    .raddr      (rk_raddr),
    .round_key  (round_key),
    .key0_wen   (key0_wen),
    .key0_wslot (key0_wslot),
    .key0_wdata (key0_wdata),
    .key0_rslot (in_slot),
    .key0       (key0)
  );

  // STEP COUNTER
  // The first stage works on slot step / PASSES, the second stage on the slot one step
  // behind. A slot finishes a round when the second stage has its last pass.
  logic [STEP_WIDTH-1:0] step_q;
  logic [STEP_WIDTH-1:0] back_step;
  logic [STEP_WIDTH-1:0] read_step;
  logic                  back_slot;
  logic                  back_pass;
  logic                  round_end;
  logic                  read_slot;
  logic                  read_first_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step_q + 1'b1;
    end
  end

  assign back_step = step_q - 1'b1;
  assign back_slot = back_step[STEP_WIDTH-1];
  assign back_pass = (PASSES == 2) && back_step[0];
  assign round_end = (PASSES == 1) || back_step[0];

  // The round key is read two steps ahead of its use in the second stage.
  assign read_step = step_q + 1'b1;
  assign read_slot = read_step[STEP_WIDTH-1];
  assign read_first_pass = (PASSES == 1) || !read_step[0];

  // SLOT CONTROL
  logic [1:0]               busy_q;
  logic [1:0]               aes256_q;
  logic [1:0][1:0]               key_slot_q;
  logic [1:0][3:0]               round_q;
  logic [1:0][POINTER_WIDTH-1:0] position_q;   // output FIFO entry reserved at issue

  logic [1:0]               busy_next;
  logic [1:0]               aes256_next;
  logic [1:0][1:0]               key_slot_next;
  logic [1:0][3:0]               round_next;
  logic [1:0][POINTER_WIDTH-1:0] position_next;

  logic                     last_round_q;   // slot in the second stage is in its last round
  logic                     in_ready_q;
  logic                     next_back_slot;
  logic                     next_round_end;
  logic                     last_round_next;
  logic                     finish;
  logic                     enter;
  logic                     take;
  logic [POINTER_WIDTH-1:0] write_entry;
  logic [COUNT_WIDTH-1:0]   reserved_q;     // entries reserved and not yet taken
  logic [COUNT_WIDTH-1:0]   reserved_next;

  assign finish = round_end && busy_q[back_slot] && last_round_q;
  assign in_ready = in_ready_q;
  assign enter = in_valid && in_ready_q;

  always_comb begin
    busy_next = busy_q;
    aes256_next = aes256_q;
    key_slot_next = key_slot_q;
    round_next = round_q;
    position_next = position_q;
    if (enter) begin
      busy_next[back_slot] = 1'b1;
      aes256_next[back_slot] = in_aes256;
      key_slot_next[back_slot] = in_slot;
      round_next[back_slot] = 4'd1;
      position_next[back_slot] = write_entry;
    end else if (finish) begin
      busy_next[back_slot] = 1'b0;
    end else if (round_end && busy_q[back_slot]) begin
      round_next[back_slot] = round_q[back_slot] + 4'd1;
    end
  end

  // NEXT CYCLE
  // in_ready is a flop, so the slot and FIFO state of the next cycle decide it here. The slot
  // in the second stage next cycle is the one the first stage holds now.
  assign next_back_slot = step_q[STEP_WIDTH-1];
  assign next_round_end = (PASSES == 1) || step_q[0];
  assign last_round_next = round_next[next_back_slot] == (aes256_next[next_back_slot] ? 4'd14 : 4'd10);
  assign reserved_next = reserved_q + COUNT_WIDTH'(enter) - COUNT_WIDTH'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 2'b0;
      aes256_q <= 2'b0;
      key_slot_q <= '0;
      round_q <= '0;
      position_q <= '0;
      last_round_q <= 1'b0;
      reserved_q <= '0;
      in_ready_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      aes256_q <= aes256_next;
      key_slot_q <= key_slot_next;
      round_q <= round_next;
      position_q <= position_next;
      last_round_q <= last_round_next;
      reserved_q <= reserved_next;
      in_ready_q <= next_round_end && (!busy_next[next_back_slot] || last_round_next) &&
                    reserved_next != COUNT_WIDTH'(DEPTH);
    end
  end

  // A key load must never land in a slot that a block in the rounds still reads.
  // The check starts at the first reset: before it the flops hold whatever
  // they powered up with, and rst_n itself may still read high.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && kl_valid && kl_ready) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(busy_q[slot] && key_slot_q[slot] == kl_slot))
          else $error("key slot %0d reloaded under a block in flight", kl_slot);
      end
    end
  end

  // ROUND KEY READ
  assign rk_ren = read_first_pass && busy_next[read_slot];
  assign rk_raddr = {key_slot_next[read_slot], round_next[read_slot]};

  // DATAPATH
  logic [127:0] result;

  aes_round #(
    .AES_COLUMNS (AES_COLUMNS)
  ) u_round (
    .clk         (clk),
    .step        (step_q),
    .enter       (enter),
    .enter_block (in_block),
    .enter_key   (key0),
    .last_round  (last_round_q),
    .round_key   (round_key[WIDTH * back_pass +: WIDTH]),
    .result      (result)
  );

  // OUTPUT FIFO
  // An entry is reserved when its block is issued and filled when the block finishes, so
  // blocks of different key lengths leave in issue order. The read side keeps a one-hot
  // select, so the output is a flat AND-OR into the caller's head register.
  logic [DEPTH-1:0]        done_q;
  logic [DEPTH-1:0]        ready_entry;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        read_following;
  logic [DEPTH-1:0][127:0] block_bank;
  logic [7:0]              tag_q [DEPTH];
  logic                    out_valid_q;
  logic [127:0]            block_pick;
  logic [7:0]              tag_pick;

  assign take = out_valid_q && out_ready;
  assign read_following = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_select <= DEPTH'(1);
      out_valid_q <= 1'b0;
    end else begin
      if (enter) begin
        write_entry <= (write_entry == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_entry + 1'b1;
      end
      if (take) begin
        read_select <= read_following;
      end
      out_valid_q <= take ? |(ready_entry & read_following) : |(ready_entry & read_select);
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      tag_q[write_entry] <= in_tag;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         fill;
    logic         block_clk;
    logic [127:0] block_q;

    assign fill = finish && position_q[back_slot] == POINTER_WIDTH'(entry);
    assign ready_entry[entry] = fill || done_q[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q[entry] <= 1'b0;
      end else begin
        done_q[entry] <= fill || (done_q[entry] && !(take && read_select[entry]));
      end
    end

    clock_gate u_block_gate (
      .clk     (clk),
      .en      (fill),
      .test_en (test_mode),
      .gclk    (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_q <= result;
    end

    assign block_bank[entry] = block_q;
  end

  // OUTPUT SELECT
  always_comb begin
    block_pick = '0;
    tag_pick = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      block_pick = block_pick | (block_bank[entry] & {128{read_select[entry]}});
      tag_pick = tag_pick | (tag_q[entry] & {8{read_select[entry]}});
    end
  end

  assign out_valid = out_valid_q;
  assign out_block = block_pick;
  assign out_tag = tag_pick;

endmodule
