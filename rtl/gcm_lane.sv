// AES-GCM lane partition with every port on a flop.
module gcm_lane
  import gcm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic               job_valid,
  output logic               job_ready,
  input  logic [DESC_W-1:0]  job_data,

  input  logic               pay_valid,
  output logic               pay_ready,
  input  logic [127:0]       pay_data,

  output logic               ldreq_valid,
  input  logic               ldreq_ready,
  output logic [LDREQ_W-1:0] ldreq_data,

  input  logic               ld_valid,
  output logic               ld_ready,
  input  logic [LD_W-1:0]    ld_data,

  output logic               sv_valid,
  input  logic               sv_ready,
  output logic [SV_W-1:0]    sv_data,

  output logic               ct_valid,
  input  logic               ct_ready,
  output logic [127:0]       ct_data,
  output logic               ct_last,

  output logic               tag_valid,
  input  logic               tag_ready,
  output logic [TAG_W-1:0]   tag_data,

  input  logic               kinv_valid,
  output logic               kinv_ready,
  input  logic [7:0]         kinv_data
);

  // SCAN

  // Chains are stitched after placement, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 2'b00;

  // RESET

  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // LOAD ANSWER CAPTURE

  logic            ld_full;
  logic [LD_W-1:0] ld_hold;
  logic            ld_take;
  logic            ld_capture;
  logic            ld_full_next;
  logic            ld_clk;

  assign ld_capture   = ld_valid & ld_ready;
  assign ld_full_next = (ld_full & ~ld_take) | ld_capture;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      ld_full  <= 1'b0;
      ld_ready <= 1'b0;
    end else begin
      ld_full  <= ld_full_next;
      ld_ready <= ~ld_full_next;
    end
  end

  clock_gate u_ld_gate (
    .clk     (clk),
    .en      (ld_capture),
    .test_en (test_mode),
    .gclk    (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    ld_hold <= ld_data;
  end

  // INVALIDATE CAPTURE

  logic       kinv_full;
  logic [7:0] kinv_conn;
  logic       kinv_capture;

  assign kinv_capture = kinv_valid & kinv_ready;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      kinv_full  <= 1'b0;
      kinv_ready <= 1'b0;
    end else begin
      kinv_full  <= kinv_capture;
      kinv_ready <= ~kinv_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (kinv_capture) begin
      kinv_conn <= kinv_data;
    end
  end

  // OUTPUT REGISTERS

  logic               ldreq_push;
  logic [LDREQ_W-1:0] ldreq_next;
  logic               sv_push;
  logic [7:0]         sv_next_conn;
  logic [287:0]       sv_next_state;
  logic               tag_push;
  logic [TAG_W-1:0]   tag_next;
  logic               sv_clk;
  logic               tag_clk;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      ldreq_valid <= 1'b0;
      sv_valid    <= 1'b0;
      tag_valid   <= 1'b0;
    end else begin
      ldreq_valid <= ldreq_push | (ldreq_valid & ~ldreq_ready);
      sv_valid    <= sv_push | (sv_valid & ~sv_ready);
      tag_valid   <= tag_push | (tag_valid & ~tag_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (ldreq_push) begin
      ldreq_data <= ldreq_next;
    end
  end

  clock_gate u_sv_gate (
    .clk     (clk),
    .en      (sv_push),
    .test_en (test_mode),
    .gclk    (sv_clk)
  );

  logic [7:0]   sv_conn_q;
  logic [287:0] sv_state_q;

  always_ff @(posedge sv_clk) begin
    sv_conn_q  <= sv_next_conn;
    sv_state_q <= sv_next_state;
  end

  assign sv_data = {sv_conn_q, sv_state_q};

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (tag_push),
    .test_en (test_mode),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_data <= tag_next;
  end

  // CONTROL

  logic         kl_valid;
  logic         kl_ready;
  logic [1:0]   kl_slot;
  logic         kl_aes256;
  logic [255:0] kl_key;
  logic [3:0]   slot_ready;

  logic         issue_job_valid;
  logic         issue_job_take;
  logic [95:0]  issue_job_nonce;
  logic [31:0]  issue_job_offset;
  logic [15:0]  issue_job_length;
  logic         issue_job_ends_message;
  logic [1:0]   issue_job_slot;
  logic         issue_job_aes256;

  logic         ct_job_valid;
  logic         ct_job_take;
  logic [3:0]   ct_job_phase;
  logic [15:0]  ct_job_length;
  logic         ct_job_ends_message;

  logic         hash_job_valid;
  logic         hash_job_done;
  logic [3:0]   hash_job_phase;
  logic [3:0]   hash_job_last_byte;
  logic [1:0]   hash_job_kind;
  logic         hash_job_retx;
  logic [95:0]  hash_job_nonce;
  logic [31:0]  hash_job_msg_len;
  logic [63:0]  hash_job_session;

  logic         state_valid;
  logic         state_take;
  logic [127:0] state_hash;
  logic [127:0] state_partial;

  logic [127:0] hash_key;
  logic         result_valid;
  logic         result_ready;
  logic         result_save;
  logic         result_tag;
  logic [127:0] result_hash;
  logic [127:0] result_data;

  lane_ctrl u_ctrl (
    .clk                    (clk),
    .rst_n                  (lane_rst_n),
    .test_mode              (test_mode),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_data               (job_data),
    .ldreq_push             (ldreq_push),
    .ldreq_space            (~ldreq_valid),
    .ldreq_data             (ldreq_next),
    .ld_valid               (ld_full),
    .ld_data                (ld_hold),
    .ld_take                (ld_take),
    .kinv_valid             (kinv_full),
    .kinv_conn              (kinv_conn),
    .kl_valid               (kl_valid),
    .kl_ready               (kl_ready),
    .kl_slot                (kl_slot),
    .kl_aes256              (kl_aes256),
    .kl_key                 (kl_key),
    .slot_ready             (slot_ready),
    .issue_job_valid        (issue_job_valid),
    .issue_job_take         (issue_job_take),
    .issue_job_nonce        (issue_job_nonce),
    .issue_job_offset       (issue_job_offset),
    .issue_job_length       (issue_job_length),
    .issue_job_ends_message (issue_job_ends_message),
    .issue_job_slot         (issue_job_slot),
    .issue_job_aes256       (issue_job_aes256),
    .ct_job_valid           (ct_job_valid),
    .ct_job_take            (ct_job_take),
    .ct_job_phase           (ct_job_phase),
    .ct_job_length          (ct_job_length),
    .ct_job_ends_message    (ct_job_ends_message),
    .hash_job_valid         (hash_job_valid),
    .hash_job_done          (hash_job_done),
    .hash_job_phase         (hash_job_phase),
    .hash_job_last_byte     (hash_job_last_byte),
    .hash_job_kind          (hash_job_kind),
    .hash_job_retx          (hash_job_retx),
    .hash_job_nonce         (hash_job_nonce),
    .hash_job_msg_len       (hash_job_msg_len),
    .hash_job_session       (hash_job_session),
    .state_valid            (state_valid),
    .state_take             (state_take),
    .state_hash             (state_hash),
    .state_partial          (state_partial),
    .hash_key               (hash_key),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_save            (result_save),
    .result_tag             (result_tag),
    .result_hash            (result_hash),
    .result_data            (result_data),
    .sv_push                (sv_push),
    .sv_space               (~sv_valid),
    .sv_conn                (sv_next_conn),
    .sv_state               (sv_next_state),
    .tag_push               (tag_push),
    .tag_space              (~tag_valid),
    .tag_data               (tag_next)
  );

  // CIPHER

  logic         in_valid;
  logic         in_ready;
  logic [1:0]   in_slot;
  logic         in_aes256;
  logic [127:0] in_block;
  logic [7:0]   in_tag;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_block;
  logic [7:0]   out_tag;

  aes_cipher #(
    .AES_COLUMNS (AES_COLUMNS)
  ) u_cipher (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .kl_valid   (kl_valid),
    .kl_ready   (kl_ready),
    .kl_slot    (kl_slot),
    .kl_aes256  (kl_aes256),
    .kl_key     (kl_key),
    .slot_ready (slot_ready),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_slot    (in_slot),
    .in_aes256  (in_aes256),
    .in_block   (in_block),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_block  (out_block),
    .out_tag    (out_tag)
  );

  // PAYLOAD

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;

  payload_stage u_payload (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .pay_valid  (pay_valid),
    .pay_ready  (pay_ready),
    .pay_data   (pay_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data)
  );

  // COUNTER MODE AND REALIGNMENT

  logic         push_valid;
  logic         push_ready;
  logic         push_load;
  logic         push_end;
  logic         push_save;
  logic         push_tag;
  logic [127:0] push_data;

  ctr_xor u_ctr (
    .clk                    (clk),
    .rst_n                  (lane_rst_n),
    .test_mode              (test_mode),
    .issue_job_valid        (issue_job_valid),
    .issue_job_take         (issue_job_take),
    .issue_job_nonce        (issue_job_nonce),
    .issue_job_offset       (issue_job_offset),
    .issue_job_length       (issue_job_length),
    .issue_job_ends_message (issue_job_ends_message),
    .issue_job_slot         (issue_job_slot),
    .issue_job_aes256       (issue_job_aes256),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_slot                (in_slot),
    .in_aes256              (in_aes256),
    .in_block               (in_block),
    .in_tag                 (in_tag),
    .out_valid              (out_valid),
    .out_ready              (out_ready),
    .out_block              (out_block),
    .out_tag                (out_tag),
    .ct_job_valid           (ct_job_valid),
    .ct_job_take            (ct_job_take),
    .ct_job_phase           (ct_job_phase),
    .ct_job_length          (ct_job_length),
    .ct_job_ends_message    (ct_job_ends_message),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .ct_valid               (ct_valid),
    .ct_ready               (ct_ready),
    .ct_data                (ct_data),
    .ct_last                (ct_last),
    .hash_job_valid         (hash_job_valid),
    .hash_job_done          (hash_job_done),
    .hash_job_phase         (hash_job_phase),
    .hash_job_last_byte     (hash_job_last_byte),
    .hash_job_kind          (hash_job_kind),
    .hash_job_retx          (hash_job_retx),
    .hash_job_nonce         (hash_job_nonce),
    .hash_job_msg_len       (hash_job_msg_len),
    .hash_job_session       (hash_job_session),
    .state_valid            (state_valid),
    .state_take             (state_take),
    .state_hash             (state_hash),
    .state_partial          (state_partial),
    .push_valid             (push_valid),
    .push_ready             (push_ready),
    .push_load              (push_load),
    .push_end               (push_end),
    .push_save              (push_save),
    .push_tag               (push_tag),
    .push_data              (push_data)
  );

  // GHASH

  ghash_mul u_ghash (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_mode    (test_mode),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_load    (push_load),
    .push_end     (push_end),
    .push_save    (push_save),
    .push_tag     (push_tag),
    .push_data    (push_data),
    .hash_key     (hash_key),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_save  (result_save),
    .result_tag   (result_tag),
    .result_hash  (result_hash),
    .result_data  (result_data)
  );

endmodule
