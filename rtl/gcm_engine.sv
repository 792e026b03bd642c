// Transmit SMB 3.1.1 AES-GCM engine: four lane partitions and the shared top.
module gcm_engine
  import gcm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axil_clk,
  input  logic                axil_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [9:0]          scan_in,
  output logic [9:0]          scan_out,

  // PAYLOAD IN
  input  logic                s_axis_pay_tvalid,
  output logic                s_axis_pay_tready,
  input  logic [127:0]        s_axis_pay_tdata,
  input  logic [15:0]         s_axis_pay_tkeep,
  input  logic                s_axis_pay_tlast,

  // SEGMENTS OUT
  output logic                m_axis_seg_tvalid,
  input  logic                m_axis_seg_tready,
  output logic [127:0]        m_axis_seg_tdata,
  output logic [15:0]         m_axis_seg_tkeep,
  output logic                m_axis_seg_tlast,
  output logic [1:0]          m_axis_seg_tid,
  output logic [TUSER_W-1:0]  m_axis_seg_tuser,

  // DESCRIPTORS AND PATCH RECORDS
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                patch_valid,
  input  logic                patch_ready,
  output logic [PATCH_W-1:0]  patch_data,

  // AXI4-LITE
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp
);

  // ===========================================================================
  // RESETS
  // ===========================================================================

  logic core_srst_n;
  logic axil_srst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .srst_n (core_srst_n)
  );

  reset_sync u_axil_reset (
    .clk    (axil_clk),
    .arst_n (axil_rst_n),
    .srst_n (axil_srst_n)
  );

  // PORT HANDSHAKES IN RESET
  // Each handshake output is forced low while its domain's synchronized reset is asserted, so no transfer
  // is accepted in the cycle in which the logic behind the port takes the reset.
  logic desc_ready_held;
  logic s_axis_pay_tready_held;
  logic patch_valid_held;
  logic m_axis_seg_tvalid_held;
  logic s_axil_awready_held;
  logic s_axil_wready_held;
  logic s_axil_bvalid_held;
  logic s_axil_arready_held;
  logic s_axil_rvalid_held;

  assign desc_ready = desc_ready_held & core_srst_n;
  assign s_axis_pay_tready = s_axis_pay_tready_held & core_srst_n;
  assign patch_valid = patch_valid_held & core_srst_n;
  assign m_axis_seg_tvalid = m_axis_seg_tvalid_held & core_srst_n;
  assign s_axil_awready = s_axil_awready_held & axil_srst_n;
  assign s_axil_wready = s_axil_wready_held & axil_srst_n;
  assign s_axil_bvalid = s_axil_bvalid_held & axil_srst_n;
  assign s_axil_arready = s_axil_arready_held & axil_srst_n;
  assign s_axil_rvalid = s_axil_rvalid_held & axil_srst_n;

  // A lane takes the synchronized core reset as it is and captures it in one flop of its own. A further
  // flop here would reset the lanes' scan chain ends a cycle after the minimum length of rst_n.

  // ===========================================================================
  // LANE PORTS
  // ===========================================================================

  logic [3:0]               job_valid;
  logic [3:0]               job_ready;
  logic [3:0][DESC_W-1:0]   job_data;
  logic [3:0]               pay_valid;
  logic [3:0]               pay_ready;
  logic [3:0][127:0]        pay_data;
  logic [3:0]               ldreq_valid;
  logic [3:0]               ldreq_ready;
  logic [3:0][LDREQ_W-1:0]  ldreq_data;
  logic [3:0]               ld_valid;
  logic [3:0]               ld_ready;
  logic [3:0][LD_W-1:0]     ld_data;
  logic [3:0]               sv_valid;
  logic [3:0]               sv_ready;
  logic [3:0][SV_W-1:0]     sv_data;
  logic [3:0]               ct_valid;
  logic [3:0]               ct_ready;
  logic [3:0][127:0]        ct_data;
  logic [3:0]               ct_last;
  logic [3:0]               tag_valid;
  logic [3:0]               tag_ready;
  logic [3:0][TAG_W-1:0]    tag_data;
  logic [3:0]               kinv_valid;
  logic [3:0]               kinv_ready;
  logic [7:0]               kinv_data;
  logic [3:0][1:0]          lane_scan_out;

  // Lane chains are stitched through the partitions. The top's own chains 8
  // and 9 are stitched after placement, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_top_unused;
  assign scan_top_unused = |scan_in[9:8];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = {2'b00, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

  // ===========================================================================
  // DISPATCH
  // ===========================================================================

  logic [3:0]               load_allow;
  logic [3:0]               load_first;
  logic [3:0]               state_grant;
  logic [3:0]               state_loaded;
  logic [3:0]               save_seen;
  logic [3:0][7:0]          save_seen_conn;
  logic                     state_release;
  logic [1:0]               state_release_lane;
  logic [7:0]               state_release_conn;
  logic                     tag_release;
  logic [1:0]               tag_release_lane;
  logic [7:0]               tag_release_conn;
  logic [3:0]               out_present;
  logic [3:0]               out_header;
  logic [3:0]               out_signature;
  logic [3:0][TUSER_W-1:0]  out_tuser;
  logic [3:0][3:0]          out_tail;
  logic [3:0][95:0]         out_nonce;
  logic [3:0][31:0]         out_msg_len;
  logic [3:0][63:0]         out_session;
  logic [3:0]               out_done;
  logic                     slot_clear;
  logic [7:0]               slot_clear_id;
  logic                     lock_request;
  logic                     lock_granted;
  logic                     lock_refused;
  logic                     lock_release;
  logic [7:0]               commit_conn;
  logic [3:0]               lane_busy;
  logic                     segment_in_flight;
  logic                     records_pending;
  logic                     event_segment_in;
  logic                     event_desc_error;
  logic                     event_framing_error;
  logic                     handoff_valid;
  logic [15:0]              handoff_cycles;

  seg_dispatch u_dispatch (
    .clk                 (clk),
    .srst_n              (core_srst_n),
    .test_mode           (test_mode),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready_held),
    .desc_data           (desc_data),
    .s_axis_pay_tvalid   (s_axis_pay_tvalid),
    .s_axis_pay_tready   (s_axis_pay_tready_held),
    .s_axis_pay_tdata    (s_axis_pay_tdata),
    .s_axis_pay_tkeep    (s_axis_pay_tkeep),
    .s_axis_pay_tlast    (s_axis_pay_tlast),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_data            (job_data),
    .pay_valid           (pay_valid),
    .pay_ready           (pay_ready),
    .pay_data            (pay_data),
    .ct_beat             (ct_valid & ct_ready),
    .load_allow          (load_allow),
    .load_first          (load_first),
    .load_grant          (state_grant),
    .load_done           (state_loaded),
    .save_seen           (save_seen),
    .save_seen_conn      (save_seen_conn),
    .state_release       (state_release),
    .state_release_lane  (state_release_lane),
    .state_release_conn  (state_release_conn),
    .tag_release         (tag_release),
    .tag_release_lane    (tag_release_lane),
    .tag_release_conn    (tag_release_conn),
    .out_present         (out_present),
    .out_header          (out_header),
    .out_signature       (out_signature),
    .out_tuser           (out_tuser),
    .out_tail            (out_tail),
    .out_nonce           (out_nonce),
    .out_msg_len         (out_msg_len),
    .out_session         (out_session),
    .out_done            (out_done),
    .slot_clear          (slot_clear),
    .slot_clear_id       (slot_clear_id),
    .lock_request        (lock_request),
    .lock_conn           (commit_conn),
    .lock_granted        (lock_granted),
    .lock_refused        (lock_refused),
    .lock_release        (lock_release),
    .lane_busy           (lane_busy),
    .segment_in_flight   (segment_in_flight),
    .records_pending     (records_pending),
    .output_pending      (m_axis_seg_tvalid_held),
    .event_segment_in    (event_segment_in),
    .event_desc_error    (event_desc_error),
    .event_framing_error (event_framing_error),
    .handoff_valid       (handoff_valid),
    .handoff_cycles      (handoff_cycles)
  );

  // ===========================================================================
  // LOADS: CONNECTION STATE AND KEYS
  // ===========================================================================

  logic [3:0]               state_request;
  logic [3:0]               key_request;
  logic [3:0][7:0]          request_conn;
  logic [3:0][31:0]         request_offset;
  logic [3:0]               key_grant;
  logic [3:0]               state_answer;
  logic [3:0]               key_answer;
  logic                     state_read;
  logic                     key_returned;
  logic [LD_W-1:0]          key_read;
  logic [LD_W-1:0]          answer_data;
  logic                     event_order_error;

  for (genvar lane = 0; lane < 4; lane++) begin : g_load
    load_port u_load (
      .clk            (clk),
      .srst_n         (core_srst_n),
      .test_mode      (test_mode),
      .ldreq_valid    (ldreq_valid[lane]),
      .ldreq_ready    (ldreq_ready[lane]),
      .ldreq_data     (ldreq_data[lane]),
      .ld_valid       (ld_valid[lane]),
      .ld_ready       (ld_ready[lane]),
      .ld_data        (ld_data[lane]),
      .state_request  (state_request[lane]),
      .key_request    (key_request[lane]),
      .request_conn   (request_conn[lane]),
      .request_offset (request_offset[lane]),
      .state_grant    (state_grant[lane]),
      .key_grant      (key_grant[lane]),
      .state_answer   (state_answer[lane]),
      .key_answer     (key_answer[lane]),
      .answer_data    (answer_data),
      .state_loaded   (state_loaded[lane])
    );
  end

  conn_state u_state (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .test_mode      (test_mode),
    .sv_valid       (sv_valid),
    .sv_ready       (sv_ready),
    .sv_data        (sv_data),
    .save_seen      (save_seen),
    .save_seen_conn (save_seen_conn),
    .release_valid  (state_release),
    .release_lane   (state_release_lane),
    .release_conn   (state_release_conn),
    .request_valid  (state_request),
    .request_conn   (request_conn),
    .request_offset (request_offset),
    .load_allow     (load_allow),
    .load_first     (load_first),
    .request_grant  (state_grant),
    .state_read     (state_read),
    .answer_valid   (state_answer),
    .order_error    (event_order_error),
    .key_returned   (key_returned),
    .key_read       (key_read),
    .answer_data    (answer_data)
  );

  logic [255:0]             commit_key;
  logic [127:0]             commit_hash;
  logic                     commit_start;
  logic                     commit_done;
  logic                     commit_refused;

  key_store u_keys (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .commit_start   (commit_start),
    .key_conn       (commit_conn),
    .key            (commit_key),
    .hash_key       (commit_hash),
    .commit_done    (commit_done),
    .commit_refused (commit_refused),
    .lock_request   (lock_request),
    .lock_granted   (lock_granted),
    .lock_refused   (lock_refused),
    .lock_release   (lock_release),
    .request_valid  (key_request),
    .request_conn   (request_conn),
    .state_read     (state_read),
    .request_grant  (key_grant),
    .read_returned  (key_returned),
    .macro_read     (key_read),
    .answer_valid   (key_answer),
    .kinv_valid     (kinv_valid),
    .kinv_ready     (kinv_ready),
    .kinv_data      (kinv_data)
  );

  // ===========================================================================
  // TAGS AND PATCH RECORDS
  // ===========================================================================

  logic                     header_room;
  logic                     header_reserve;
  logic                     header_sent;
  logic [7:0]               header_slot;
  logic [7:0]               header_conn;
  logic [3:0]               signature_request;
  logic [3:0][7:0]          signature_slot;
  logic [3:0]               signature_grant;
  logic [3:0]               signature_valid;
  logic [127:0]             signature_data;
  logic                     event_retx_tag_error;

  tag_store u_tags (
    .clk               (clk),
    .srst_n            (core_srst_n),
    .test_mode         (test_mode),
    .tag_valid         (tag_valid),
    .tag_ready         (tag_ready),
    .tag_data          (tag_data),
    .release_valid     (tag_release),
    .release_lane      (tag_release_lane),
    .release_conn      (tag_release_conn),
    .slot_clear        (slot_clear),
    .slot_clear_id     (slot_clear_id),
    .header_room       (header_room),
    .header_reserve    (header_reserve),
    .header_sent       (header_sent),
    .header_slot       (header_slot),
    .header_conn       (header_conn),
    .signature_request (signature_request),
    .signature_slot    (signature_slot),
    .signature_grant   (signature_grant),
    .signature_valid   (signature_valid),
    .signature_data    (signature_data),
    .retx_tag_error    (event_retx_tag_error),
    .patch_valid       (patch_valid_held),
    .patch_ready       (patch_ready),
    .patch_data        (patch_data),
    .records_pending   (records_pending)
  );

  // ===========================================================================
  // SEGMENT OUTPUT
  // ===========================================================================

  logic [3:0]               beat_valid;
  logic [3:0][127:0]        beat_data;
  logic [3:0][15:0]         beat_keep;
  logic [3:0]               beat_last;
  logic [3:0][TUSER_W-1:0]  beat_tuser;
  logic [3:0]               beat_take;
  logic                     event_segment_out;

  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    logic         tail_load;
    logic [31:0]  tail_bytes;
    logic         shift;
    logic         take;
    logic         aligned_valid;
    logic [127:0] aligned_beat;
    logic         aligned_last;
    logic [127:0] residue_beat;

    assign signature_slot[lane] = out_tuser[lane][42:35];

    byte_align u_align (
      .clk          (clk),
      .srst_n       (core_srst_n),
      .test_mode    (test_mode),
      .ct_valid     (ct_valid[lane]),
      .ct_ready     (ct_ready[lane]),
      .ct_data      (ct_data[lane]),
      .ct_last      (ct_last[lane]),
      .tail_load    (tail_load),
      .tail_bytes   (tail_bytes),
      .shift        (shift),
      .take         (take),
      .beat_ready   (aligned_valid),
      .beat_data    (aligned_beat),
      .beat_last    (aligned_last),
      .residue_beat (residue_beat)
    );

    hdr_build u_header (
      .clk               (clk),
      .srst_n            (core_srst_n),
      .test_mode         (test_mode),
      .job_present       (out_present[lane]),
      .job_header        (out_header[lane]),
      .job_signature     (out_signature[lane]),
      .job_tuser         (out_tuser[lane]),
      .job_tail          (out_tail[lane]),
      .job_nonce         (out_nonce[lane]),
      .job_msg_len       (out_msg_len[lane]),
      .job_session       (out_session[lane]),
      .job_done          (out_done[lane]),
      .signature_request (signature_request[lane]),
      .signature_grant   (signature_grant[lane]),
      .signature_valid   (signature_valid[lane]),
      .signature_data    (signature_data),
      .tail_load         (tail_load),
      .tail_bytes        (tail_bytes),
      .shift             (shift),
      .take              (take),
      .aligned_valid     (aligned_valid),
      .aligned_beat      (aligned_beat),
      .aligned_last      (aligned_last),
      .residue_beat      (residue_beat),
      .beat_valid        (beat_valid[lane]),
      .beat_data         (beat_data[lane]),
      .beat_keep         (beat_keep[lane]),
      .beat_last         (beat_last[lane]),
      .beat_tuser        (beat_tuser[lane]),
      .beat_take         (beat_take[lane])
    );
  end

  out_merge u_merge (
    .clk               (clk),
    .srst_n            (core_srst_n),
    .test_mode         (test_mode),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_tuser        (beat_tuser),
    .beat_take         (beat_take),
    .header_room       (header_room),
    .header_reserve    (header_reserve),
    .header_sent       (header_sent),
    .header_slot       (header_slot),
    .header_conn       (header_conn),
    .segment_sent      (event_segment_out),
    .m_axis_seg_tvalid (m_axis_seg_tvalid_held),
    .m_axis_seg_tready (m_axis_seg_tready),
    .m_axis_seg_tdata  (m_axis_seg_tdata),
    .m_axis_seg_tkeep  (m_axis_seg_tkeep),
    .m_axis_seg_tlast  (m_axis_seg_tlast),
    .m_axis_seg_tid    (m_axis_seg_tid),
    .m_axis_seg_tuser  (m_axis_seg_tuser)
  );

  // ===========================================================================
  // REGISTERS
  // ===========================================================================

  logic event_patch;

  assign event_patch = patch_valid_held & patch_ready;

  axil_regs u_regs (
    .axil_clk             (axil_clk),
    .axil_srst_n          (axil_srst_n),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready_held),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready_held),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid_held),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready_held),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid_held),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .clk                  (clk),
    .core_srst_n          (core_srst_n),
    .test_mode            (test_mode),
    .commit_start         (commit_start),
    .commit_conn          (commit_conn),
    .commit_key           (commit_key),
    .commit_hash          (commit_hash),
    .commit_done          (commit_done),
    .commit_refused       (commit_refused),
    .lane_busy            (lane_busy),
    .segment_in_flight    (segment_in_flight),
    .event_segment_in     (event_segment_in),
    .event_segment_out    (event_segment_out),
    .event_patch          (event_patch),
    .event_desc_error     (event_desc_error),
    .event_framing_error  (event_framing_error),
    .event_retx_tag_error (event_retx_tag_error),
    .event_order_error    (event_order_error),
    .handoff_valid        (handoff_valid),
    .handoff_cycles       (handoff_cycles)
  );

  // ===========================================================================
  // LANES
  // ===========================================================================

  gcm_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (lane_scan_out[0]),
    .job_valid   (job_valid[0]),
    .job_ready   (job_ready[0]),
    .job_data    (job_data[0]),
    .pay_valid   (pay_valid[0]),
    .pay_ready   (pay_ready[0]),
    .pay_data    (pay_data[0]),
    .ldreq_valid (ldreq_valid[0]),
    .ldreq_ready (ldreq_ready[0]),
    .ldreq_data  (ldreq_data[0]),
    .ld_valid    (ld_valid[0]),
    .ld_ready    (ld_ready[0]),
    .ld_data     (ld_data[0]),
    .sv_valid    (sv_valid[0]),
    .sv_ready    (sv_ready[0]),
    .sv_data     (sv_data[0]),
    .ct_valid    (ct_valid[0]),
    .ct_ready    (ct_ready[0]),
    .ct_data     (ct_data[0]),
    .ct_last     (ct_last[0]),
    .tag_valid   (tag_valid[0]),
    .tag_ready   (tag_ready[0]),
    .tag_data    (tag_data[0]),
    .kinv_valid  (kinv_valid[0]),
    .kinv_ready  (kinv_ready[0]),
    .kinv_data   (kinv_data)
  );

  gcm_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (lane_scan_out[1]),
    .job_valid   (job_valid[1]),
    .job_ready   (job_ready[1]),
    .job_data    (job_data[1]),
    .pay_valid   (pay_valid[1]),
    .pay_ready   (pay_ready[1]),
    .pay_data    (pay_data[1]),
    .ldreq_valid (ldreq_valid[1]),
    .ldreq_ready (ldreq_ready[1]),
    .ldreq_data  (ldreq_data[1]),
    .ld_valid    (ld_valid[1]),
    .ld_ready    (ld_ready[1]),
    .ld_data     (ld_data[1]),
    .sv_valid    (sv_valid[1]),
    .sv_ready    (sv_ready[1]),
    .sv_data     (sv_data[1]),
    .ct_valid    (ct_valid[1]),
    .ct_ready    (ct_ready[1]),
    .ct_data     (ct_data[1]),
    .ct_last     (ct_last[1]),
    .tag_valid   (tag_valid[1]),
    .tag_ready   (tag_ready[1]),
    .tag_data    (tag_data[1]),
    .kinv_valid  (kinv_valid[1]),
    .kinv_ready  (kinv_ready[1]),
    .kinv_data   (kinv_data)
  );

  gcm_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (lane_scan_out[2]),
    .job_valid   (job_valid[2]),
    .job_ready   (job_ready[2]),
    .job_data    (job_data[2]),
    .pay_valid   (pay_valid[2]),
    .pay_ready   (pay_ready[2]),
    .pay_data    (pay_data[2]),
    .ldreq_valid (ldreq_valid[2]),
    .ldreq_ready (ldreq_ready[2]),
    .ldreq_data  (ldreq_data[2]),
    .ld_valid    (ld_valid[2]),
    .ld_ready    (ld_ready[2]),
    .ld_data     (ld_data[2]),
    .sv_valid    (sv_valid[2]),
    .sv_ready    (sv_ready[2]),
    .sv_data     (sv_data[2]),
    .ct_valid    (ct_valid[2]),
    .ct_ready    (ct_ready[2]),
    .ct_data     (ct_data[2]),
    .ct_last     (ct_last[2]),
    .tag_valid   (tag_valid[2]),
    .tag_ready   (tag_ready[2]),
    .tag_data    (tag_data[2]),
    .kinv_valid  (kinv_valid[2]),
    .kinv_ready  (kinv_ready[2]),
    .kinv_data   (kinv_data)
  );

  gcm_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (lane_scan_out[3]),
    .job_valid   (job_valid[3]),
    .job_ready   (job_ready[3]),
    .job_data    (job_data[3]),
    .pay_valid   (pay_valid[3]),
    .pay_ready   (pay_ready[3]),
    .pay_data    (pay_data[3]),
    .ldreq_valid (ldreq_valid[3]),
    .ldreq_ready (ldreq_ready[3]),
    .ldreq_data  (ldreq_data[3]),
    .ld_valid    (ld_valid[3]),
    .ld_ready    (ld_ready[3]),
    .ld_data     (ld_data[3]),
    .sv_valid    (sv_valid[3]),
    .sv_ready    (sv_ready[3]),
    .sv_data     (sv_data[3]),
    .ct_valid    (ct_valid[3]),
    .ct_ready    (ct_ready[3]),
    .ct_data     (ct_data[3]),
    .ct_last     (ct_last[3]),
    .tag_valid   (tag_valid[3]),
    .tag_ready   (tag_ready[3]),
    .tag_data    (tag_data[3]),
    .kinv_valid  (kinv_valid[3]),
    .kinv_ready  (kinv_ready[3]),
    .kinv_data   (kinv_data)
  );

endmodule
