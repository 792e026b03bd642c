// Counter blocks, keystream XOR and realignment of ciphertext for GHASH.
module ctr_xor
  import gcm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // next job to issue, valid once its key is expanded
  input  logic         issue_job_valid,
  output logic         issue_job_take,
  input  logic [95:0]  issue_job_nonce,
  input  logic [31:0]  issue_job_offset,
  input  logic [15:0]  issue_job_length,
  input  logic         issue_job_ends_message,
  input  logic [1:0]   issue_job_slot,
  input  logic         issue_job_aes256,

  // counter blocks to the cipher
  output logic         in_valid,
  input  logic         in_ready,
  output logic [1:0]   in_slot,
  output logic         in_aes256,
  output logic [127:0] in_block,
  output logic [7:0]   in_tag,

  // keystream from the cipher
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_block,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   out_tag,         // bit 0 is the J0 flag, read by an assertion
  /* verilator lint_on UNUSEDSIGNAL */

  // job whose payload is encrypted next
  input  logic         ct_job_valid,
  output logic         ct_job_take,
  input  logic [3:0]   ct_job_phase,
  input  logic [15:0]  ct_job_length,
  input  logic         ct_job_ends_message,

  // payload beats
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,

  // ciphertext beats, straight from the lane's output flops
  output logic         ct_valid,
  input  logic         ct_ready,
  output logic [127:0] ct_data,
  output logic         ct_last,

  // job whose ciphertext is hashed next
  input  logic         hash_job_valid,
  output logic         hash_job_done,
  input  logic [3:0]   hash_job_phase,
  input  logic [3:0]   hash_job_last_byte,   // last byte index within the final beat
  input  logic [1:0]   hash_job_kind,
  input  logic         hash_job_retx,
  input  logic [95:0]  hash_job_nonce,
  input  logic [31:0]  hash_job_msg_len,
  input  logic [63:0]  hash_job_session,

  // connection state loaded for that job
  input  logic         state_valid,
  output logic         state_take,
  input  logic [127:0] state_hash,
  input  logic [127:0] state_partial,

  // GHASH block queue
  output logic         push_valid,
  input  logic         push_ready,
  output logic         push_load,
  output logic         push_end,
  output logic         push_save,
  output logic         push_tag,
  output logic [127:0] push_data
);

  // BYTE MASKS AND SHIFTS

  function automatic logic [127:0] bytes_below(input logic [4:0] count);
    logic [127:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[8*index +: 8] = {8{5'(index) < count}};
    end
    return mask;
  endfunction

  function automatic logic [127:0] window_bytes(input logic [255:0] value, input logic [3:0] amount);
    logic [255:0] result;
    result = value;
    for (int stage = 0; stage < 4; stage++) begin
      if (amount[stage]) begin
        result = result >> (8 << stage);
      end
    end
    return result[127:0];
  endfunction

  // COUNTER BLOCK ISSUE

  logic         issue_valid;
  logic [95:0]  issue_nonce;
  logic [31:0]  issue_counter;
  logic [12:0]  issue_left;
  logic         issue_j0;
  logic         issue_wants_j0;
  logic [1:0]   issue_slot;
  logic         issue_aes256;
  logic         issue_accept;
  logic         issue_finishing;
  logic         issue_need_job;
  logic [12:0]  issue_blocks;
  logic         nonce_clk;

  assign issue_accept    = in_valid & in_ready;
  assign issue_finishing = issue_accept & (issue_j0 | (issue_left == 13'd0 & ~issue_wants_j0));
  assign issue_need_job  = ~issue_valid | issue_finishing;
  assign issue_job_take  = issue_need_job & issue_job_valid;
  assign issue_blocks    = 13'(({13'd0, issue_job_offset[3:0]} + {1'b0, issue_job_length} - 17'd1) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_need_job) begin
      issue_valid <= issue_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_job_take) begin
      issue_counter  <= {4'd0, issue_job_offset[31:4]} + 32'd2;
      issue_left     <= issue_blocks;
      issue_j0       <= 1'b0;
      issue_wants_j0 <= issue_job_ends_message;
      issue_slot     <= issue_job_slot;
      issue_aes256   <= issue_job_aes256;
    end else if (issue_accept && !issue_j0) begin
      if (issue_left != 13'd0) begin
        issue_counter <= issue_counter + 32'd1;
        issue_left    <= issue_left - 13'd1;
      end else begin
        issue_j0 <= 1'b1;
      end
    end
  end

  clock_gate u_nonce_gate (
    .clk     (clk),
    .en      (issue_job_take),
    .test_en (test_mode),
    .gclk    (nonce_clk)
  );

  always_ff @(posedge nonce_clk) begin
    issue_nonce <= issue_job_nonce;
  end

  assign in_valid  = issue_valid;
  assign in_slot   = issue_slot;
  assign in_aes256 = issue_aes256;
  assign in_tag    = {7'd0, issue_j0};   // checked when the block comes back
  assign in_block  = issue_j0 ? {32'h0100_0000, issue_nonce}
                              : {issue_counter[7:0], issue_counter[15:8], issue_counter[23:16], issue_counter[31:24], issue_nonce};

  // GHASH SIDE STATE

  typedef enum logic [2:0] {
    HASH_IDLE,
    HASH_AAD_NONCE,
    HASH_AAD_HEADER,
    HASH_BEATS,
    HASH_PAD,
    HASH_LENGTH,
    HASH_TAG_MASK,
    HASH_SAVE
  } hash_state_t;

  hash_state_t hash_state;
  logic [3:0]  hash_phase;

  // KEYSTREAM HEAD

  // Blocks from the cipher land in a local register first, so the cipher's
  // output mux is not in front of the byte shifter.
  logic         head_valid;
  logic [127:0] head_block;
  logic         head_j0;
  logic         head_take;
  logic         head_fill;
  logic         head_clk;

  assign out_ready = ~head_valid | head_take;
  assign head_fill = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_fill | (head_valid & ~head_take);
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_fill),
    .test_en (test_mode),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_block <= out_block;
    head_j0    <= out_tag[0];
  end

  // KEYSTREAM ALIGNMENT AND XOR

  logic         align_active;
  logic         align_primed;
  logic         align_j0;
  logic [3:0]   align_phase;
  logic [11:0]  align_beats_left;
  logic [3:0]   align_last_byte;    // index of the last valid byte in the final beat
  logic         align_extra;        // final beat reaches into one more keystream block
  logic         align_wants_j0;
  logic [127:0] keystream_prev;
  logic [15:0]  ct_job_last;
  logic         ct_job_extra;
  logic         prime;
  logic         beat_is_last;
  logic         beat_needs_next;
  logic         beat_fire;
  logic         j0_fire;
  logic [127:0] shifted;
  logic [127:0] beat_mask;
  logic [127:0] cipher_beat;
  logic         keystream_clk;

  // One register holds each ciphertext beat or E(J0) block. The GHASH side
  // takes the entry first, and only then is a beat offered on ct_, so the
  // ciphertext needs no second copy. E(J0) never leaves the lane.
  logic         hold_valid;
  logic         hold_take;
  logic         hold_space;
  logic         hold_clk;

  assign hold_space = ~hold_valid & ~ct_valid;

  assign ct_job_take  = ~align_active & ct_job_valid;
  assign ct_job_last  = ct_job_length - 16'd1;
  assign ct_job_extra = ({1'b0, ct_job_phase} + {1'b0, ct_job_last[3:0]}) >= 5'd16;

  assign beat_is_last    = (align_beats_left == 12'd0);
  assign beat_needs_next = ~beat_is_last | align_extra;
  assign prime           = align_active & ~align_primed & ~align_j0 & head_valid;
  assign beat_fire       = align_active & align_primed & ~align_j0 & beat_valid
                         & (~beat_needs_next | head_valid) & hold_space;
  assign j0_fire         = align_active & align_j0 & head_valid & hold_space;

  assign head_take  = prime | (beat_fire & beat_needs_next) | j0_fire;
  assign beat_ready = beat_fire;

  assign shifted       = window_bytes({head_block, keystream_prev}, align_phase);
  assign beat_mask     = beat_is_last ? bytes_below({1'b0, align_last_byte} + 5'd1) : {128{1'b1}};

  assign cipher_beat = (beat_data ^ shifted) & beat_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_active <= 1'b0;
      align_primed <= 1'b0;
      align_j0     <= 1'b0;
    end else begin
      if (ct_job_take) begin
        align_active <= 1'b1;
      end
      if (prime) begin
        align_primed <= 1'b1;
      end
      if (beat_fire && beat_is_last) begin
        align_primed <= 1'b0;
        align_j0     <= align_wants_j0;
        align_active <= align_wants_j0;
      end
      if (j0_fire) begin
        align_j0     <= 1'b0;
        align_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ct_job_take) begin
      align_phase      <= ct_job_phase;
      align_beats_left <= ct_job_last[15:4];
      align_last_byte  <= ct_job_last[3:0];
      align_extra      <= ct_job_extra;
      align_wants_j0   <= ct_job_ends_message;
    end else if (beat_fire) begin
      align_beats_left <= align_beats_left - 12'd1;
    end
  end

  clock_gate u_keystream_gate (
    .clk     (clk),
    .en      (prime | (beat_fire & beat_needs_next)),
    .test_en (test_mode),
    .gclk    (keystream_clk)
  );

  always_ff @(posedge keystream_clk) begin
    keystream_prev <= head_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      ct_valid   <= 1'b0;
    end else begin
      if (beat_fire || j0_fire) begin
        hold_valid <= 1'b1;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end
      if (hold_take && hash_state != HASH_TAG_MASK) begin
        ct_valid <= 1'b1;
      end else if (ct_ready) begin
        ct_valid <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (beat_fire | j0_fire),
    .test_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    ct_data <= j0_fire ? head_block : cipher_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_last <= 1'b0;
    end else if (beat_fire | j0_fire) begin
      ct_last <= beat_is_last;
    end
  end

  // Counter blocks carry a J0 flag through the cipher, which checks that
  // every keystream block is taken by the step that expects it. The check
  // starts at the first reset: before it the flops hold whatever they
  // powered up with, and rst_n itself may still read high.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && head_take) begin
      assert (head_j0 == j0_fire)
        else $error("keystream block taken out of order");
    end
  end

  // GHASH REALIGNMENT

  logic [3:0]   hash_last_byte;
  logic         hash_retx;
  logic         hash_ends_message;
  logic [127:0] partial;
  logic         hash_job_opens;
  logic         hash_job_ends;
  logic [127:0] low_mask;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [4:0]   hash_reach;
  logic         last_fills;
  logic         remainder_left;
  logic         start_fire;
  logic [63:0]  cipher_bits;
  logic [127:0] length_block;

  assign hash_job_opens = (hash_job_kind == KIND_SINGLE) | (hash_job_kind == KIND_FIRST);
  assign hash_job_ends  = (hash_job_kind == KIND_SINGLE) | (hash_job_kind == KIND_LAST);

  assign low_mask       = bytes_below({1'b0, hash_phase});
  assign rotated        = window_bytes({ct_data, ct_data}, 4'd0 - hash_phase);
  assign merged         = (partial & low_mask) | (rotated & ~low_mask);
  assign hash_reach     = {1'b0, hash_phase} + {1'b0, hash_last_byte};
  assign last_fills     = (hash_reach >= 5'd15);
  assign remainder_left = (hash_reach[3:0] != 4'hf);

  // len(A) is always 256 bits, len(C) is msg_len bytes, both big-endian
  assign cipher_bits  = {29'd0, hash_job_msg_len, 3'd0};
  assign length_block = {cipher_bits[7:0], cipher_bits[15:8], cipher_bits[23:16], cipher_bits[31:24],
                         cipher_bits[39:32], cipher_bits[47:40], cipher_bits[55:48], cipher_bits[63:56],
                         64'h0001_0000_0000_0000};

  assign start_fire = (hash_state == HASH_IDLE) & hash_job_valid & ~hash_job_retx & state_valid & push_ready;
  assign state_take = start_fire;

  always_comb begin
    push_valid    = 1'b0;
    push_load     = 1'b0;
    push_end      = 1'b0;
    push_save     = 1'b0;
    push_tag      = 1'b0;
    push_data     = merged;
    hold_take     = 1'b0;
    hash_job_done = 1'b0;
    case (hash_state)
      HASH_IDLE: begin
        push_valid = start_fire;
        push_load  = 1'b1;
        push_data  = state_hash;
      end
      HASH_AAD_NONCE: begin
        push_valid = 1'b1;
        push_data  = {32'd0, hash_job_nonce};
      end
      HASH_AAD_HEADER: begin
        push_valid = 1'b1;
        push_data  = {hash_job_session, 16'h0001, 16'h0000, hash_job_msg_len};
      end
      HASH_BEATS: begin
        if (hold_valid) begin
          if (hash_retx) begin
            push_valid    = ct_last;
            push_end      = 1'b1;
            hold_take     = ~ct_last | push_ready;
            hash_job_done = ct_last & push_ready;
          end else if (ct_last && !last_fills) begin
            hold_take = 1'b1;
          end else begin
            push_valid = 1'b1;
            hold_take  = push_ready;
          end
        end
      end
      HASH_PAD: begin
        push_valid = 1'b1;
        push_data  = partial;
      end
      HASH_LENGTH: begin
        push_valid = 1'b1;
        push_data  = length_block;
      end
      HASH_TAG_MASK: begin
        push_valid    = hold_valid;
        push_end      = 1'b1;
        push_tag      = 1'b1;
        push_data     = ct_data;
        hold_take     = hold_valid & push_ready;
        hash_job_done = hold_valid & push_ready;
      end
      HASH_SAVE: begin
        push_valid    = 1'b1;
        push_end      = 1'b1;
        push_save     = 1'b1;
        push_data     = partial;
        hash_job_done = push_ready;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_state <= HASH_IDLE;
    end else begin
      case (hash_state)
        HASH_IDLE: begin
          if (hash_job_valid && hash_job_retx) begin
            hash_state <= HASH_BEATS;
          end else if (start_fire) begin
            hash_state <= hash_job_opens ? HASH_AAD_NONCE : HASH_BEATS;
          end
        end
        HASH_AAD_NONCE: begin
          if (push_ready) begin
            hash_state <= HASH_AAD_HEADER;
          end
        end
        HASH_AAD_HEADER: begin
          if (push_ready) begin
            hash_state <= HASH_BEATS;
          end
        end
        HASH_BEATS: begin
          if (hold_take && ct_last) begin
            if (hash_retx) begin
              hash_state <= HASH_IDLE;
            end else if (!hash_ends_message) begin
              hash_state <= HASH_SAVE;
            end else if (remainder_left) begin
              hash_state <= HASH_PAD;
            end else begin
              hash_state <= HASH_LENGTH;
            end
          end
        end
        HASH_PAD: begin
          if (push_ready) begin
            hash_state <= HASH_LENGTH;
          end
        end
        HASH_LENGTH: begin
          if (push_ready) begin
            hash_state <= HASH_TAG_MASK;
          end
        end
        HASH_TAG_MASK: begin
          if (hash_job_done) begin
            hash_state <= HASH_IDLE;
          end
        end
        HASH_SAVE: begin
          if (push_ready) begin
            hash_state <= HASH_IDLE;
          end
        end
        default: begin
          hash_state <= HASH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hash_state == HASH_IDLE && hash_job_valid) begin
      hash_phase        <= hash_job_phase;
      hash_last_byte    <= hash_job_last_byte;
      hash_retx         <= hash_job_retx;
      hash_ends_message <= hash_job_ends;
    end
  end

  // Loaded partial-block bytes at or beyond the job's phase are never used,
  // because every beat merges through the low mask first.
  logic partial_clk;

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (start_fire | (hash_state == HASH_BEATS & hold_take & ~hash_retx)),
    .test_en (test_mode),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (start_fire) begin
      partial <= state_partial;
    end else if (ct_last && !last_fills) begin
      partial <= merged;
    end else begin
      partial <= rotated & low_mask;
    end
  end

endmodule
