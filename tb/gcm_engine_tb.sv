`timescale 1ns/1ps

module gcm_engine_tb;

  import gcm_pkg::*;
  import gcm_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_KEY_CONN = 12'h00c;
  localparam logic [11:0] REG_CONFIG = 12'h010;
  localparam logic [11:0] REG_KEY0 = 12'h020;
  localparam logic [11:0] REG_HASH0 = 12'h040;
  localparam logic [11:0] REG_CNT_SEG_IN = 12'h080;
  localparam logic [11:0] REG_CNT_SEG_OUT = 12'h084;
  localparam logic [11:0] REG_CNT_PATCH = 12'h088;
  localparam logic [11:0] REG_ERR_DESC = 12'h08c;
  localparam logic [11:0] REG_ERR_FRAMING = 12'h090;
  localparam logic [11:0] REG_ERR_RETX_TAG = 12'h094;
  localparam logic [11:0] REG_ERR_ORDER = 12'h098;
  localparam logic [11:0] REG_HANDOFF_MAX = 12'h09c;
  localparam logic [11:0] REG_KEY_REJECT = 12'h0a0;
  localparam logic [31:0] ID_VALUE = 32'h47434d31;
  localparam logic [11:0] UNDEFINED_ADDRESSES [9] = '{12'h014, 12'h018, 12'h01c, 12'h050, 12'h07c, 12'h0a4, 12'h100,
                                                      12'h800, 12'hffc};
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // MERGE ORDER
  localparam int MERGE_ROUNDS = 2;        // turns checked after a held output, each lane holding beats

  // PATCH BACK-PRESSURE
  localparam int SLOW_PATCH_TRIALS = 12;

  // ROTATION TRAFFIC
  localparam int ROTATION_SEED = 3;       // seed of its message lengths

  // SEGMENT KINDS
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST = 2'd3;

  // FRAMING FAULTS
  localparam int FRAME_GOOD = 0;
  localparam int FRAME_KEEP = 1;
  localparam int FRAME_NO_LAST = 2;
  localparam int FRAME_EARLY_LAST = 3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // SCAN
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // PAYLOAD
  logic s_axis_pay_tvalid = 1'b0;
  logic s_axis_pay_tready;
  logic [127:0] s_axis_pay_tdata = '0;
  logic [15:0] s_axis_pay_tkeep = '0;
  logic s_axis_pay_tlast = 1'b0;

  // SEGMENTS
  logic m_axis_seg_tvalid;
  logic m_axis_seg_tready = 1'b0;
  logic [127:0] m_axis_seg_tdata;
  logic [15:0] m_axis_seg_tkeep;
  logic m_axis_seg_tlast;
  logic [1:0] m_axis_seg_tid;
  logic [TUSER_W-1:0] m_axis_seg_tuser;

  // DESCRIPTORS AND PATCHES
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [DESC_W-1:0] desc_data = '0;
  logic patch_valid;
  logic patch_ready = 1'b0;
  logic [PATCH_W-1:0] patch_data;

  // AXI4-LITE
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  gcm_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_pay_tvalid(s_axis_pay_tvalid),
    .s_axis_pay_tready(s_axis_pay_tready),
    .s_axis_pay_tdata(s_axis_pay_tdata),
    .s_axis_pay_tkeep(s_axis_pay_tkeep),
    .s_axis_pay_tlast(s_axis_pay_tlast),
    .m_axis_seg_tvalid(m_axis_seg_tvalid),
    .m_axis_seg_tready(m_axis_seg_tready),
    .m_axis_seg_tdata(m_axis_seg_tdata),
    .m_axis_seg_tkeep(m_axis_seg_tkeep),
    .m_axis_seg_tlast(m_axis_seg_tlast),
    .m_axis_seg_tid(m_axis_seg_tid),
    .m_axis_seg_tuser(m_axis_seg_tuser),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // BENCH OBJECTS
  class Message;
    int conn;
    int slot;
    bit aes256;
    logic [255:0] key;
    logic [95:0] nonce;
    logic [63:0] session_id;
    byte_q plain;
    byte_q cipher;
    block_t tag;
    bit tag_known = 1'b1;
    bit key_loaded = 1'b1;
    bit ended = 1'b0;
    bit patched = 1'b0;
    int pending_segments = 0;
    longint header_cycle = -1;
    byte_q alt_cipher [$];            // a race or a cut commit leaves other entries possible
    block_t alt_tag [$];
    int key_choice = -1;              // 0 first key, n alternative n, as seen at the outputs
    int base = 0;                     // message offset of plain[0]
  endclass

  class Expected;
    Message message;
    logic [TUSER_W-1:0] tuser;
    byte_q data;
    byte_q alt_data [$];
    int length;
    int blocks;
    bit header_segment;
    int tid = -1;
    longint done_cycle = -1;
  endclass

  class DescItem;
    logic [DESC_W-1:0] data;
    Message message;
    int length;
    longint accept_cycle = -1;
  endclass

  class AxilRequest;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] response = 2'b11;
    bit done = 1'b0;
    bit finished = 1'b0;
    bit through_reset = 1'b0;         // valids held into an axil reset until accepted, up to edge 2
    int reset_edge = 0;               // edge of that reset at which the write was accepted
  endclass

  class PayItem;
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
  endclass

  // RUN STATE
  // Scalars shared between class tasks and module processes are public. Otherwise Verilator drops a write
  // that a later write in the same task overwrites, even with a timing control between the two.
  string test_name = "random";
  int seed /*verilator public*/ = 1;
  real period_ns = 0.909;
  longint cycle /*verilator public*/ = 0;
  int errors /*verilator public*/ = 0;
  longint max_cycles /*verilator public*/ = 400000;
  longint last_progress /*verilator public*/ = 0;
  int aes_columns /*verilator public*/ = 4;

  Expected expected_q[$];
  Message patch_wait[$];
  DescItem desc_q[$];
  PayItem pay_q[$];
  DescItem desc_current;
  PayItem pay_current;

  logic [255:0] conn_key [256];
  bit conn_aes256 [256];
  bit conn_key_valid [256];
  int next_slot /*verilator public*/ = 0;

  // expected counters since the last core reset or clear
  int exp_seg_in /*verilator public*/ = 0;
  int exp_seg_out /*verilator public*/ = 0;
  int exp_patch /*verilator public*/ = 0;
  int exp_err_desc /*verilator public*/ = 0;
  int exp_err_framing /*verilator public*/ = 0;
  int exp_err_retx_tag /*verilator public*/ = 0;
  int exp_err_order /*verilator public*/ = 0;
  int exp_key_reject /*verilator public*/ = 0;

  // traffic shaping
  int desc_gap_pct /*verilator public*/ = 0;
  int pay_gap_pct /*verilator public*/ = 0;
  int seg_ready_pct /*verilator public*/ = 100;
  int patch_ready_pct /*verilator public*/ = 100;
  int patch_ready_one_in /*verilator public*/ = 0;     // high one cycle in this many, at random
  bit seg_ready_hold /*verilator public*/ = 1'b0;
  bit patch_ready_hold /*verilator public*/ = 1'b0;

  // completions for throughput
  int done_tid[$];
  longint done_cycle[$];
  int done_blocks[$];
  int done_bytes[$];
  longint last_pay_accept /*verilator public*/ = 0;

  // reset tracking
  bit core_reset_active /*verilator public*/ = 1'b1;
  int core_low_count /*verilator public*/ = 0;
  int core_since_release /*verilator public*/ = 100;
  int axil_low_count /*verilator public*/ = 0;
  int axil_since_release /*verilator public*/ = 100;
  int core_accept_edge /*verilator public*/ = -1;     // edge after release of the first descriptor taken
  int axil_accept_edge /*verilator public*/ = -1;
  bit axil_busy /*verilator public*/ = 1'b0;
  bit core_reset_level /*verilator public*/ = 1'b1;
  bit axil_reset_level /*verilator public*/ = 1'b1;
  AxilRequest axil_requests[$];

  // traffic generator and commit sweep
  bit traffic_stop /*verilator public*/ = 1'b0;
  bit traffic_running /*verilator public*/ = 1'b0;
  longint cmd_start /*verilator public*/ = -1;
  bit helper_done /*verilator public*/ = 1'b0;

  // FAILURE AND FINISH
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, text);
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK GENERATION
  // Both clocks come from one process with blocking assignments, so an axil_clk edge and the clk edge that it
  // shares happen in the same step without a delta race.
  initial begin
    int high_ps;
    int low_ps;
    bit axil_phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    axil_phase = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      if (!axil_phase)
        axil_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      if (axil_phase)
        axil_clk = 1'b0;
      axil_phase = !axil_phase;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  function automatic void show_outstanding();
    foreach (expected_q[i])
      $display("  outstanding: %s", tuser_text(expected_q[i].tuser));
    foreach (patch_wait[i])
      $display("  patch outstanding: slot %0d conn %0d", patch_wait[i].slot, patch_wait[i].conn);
    $display("  queued: %0d descriptors, %0d payload beats", desc_q.size(), pay_q.size());
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      if (!core_reset_active && expected_q.size() > 0 && cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: no progress for 20000 cycles with %0d segments outstanding", expected_q.size()));
        show_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // DESCRIPTOR DRIVER
  initial begin
    forever begin
      @(posedge clk);
      if (desc_valid && desc_ready && desc_current != null) begin
        if (!core_reset_active) begin
          desc_current.accept_cycle = cycle;
          if (desc_current.length == 0)
            exp_err_desc++;
          else
            exp_seg_in++;
          last_progress = cycle;
        end
        desc_current = null;
      end
      @(negedge clk);
      rst_n <= !core_reset_level;
      if (core_reset_active) begin
        desc_q.delete();
        desc_current = null;
      end
      if (desc_current == null && desc_q.size() > 0) begin
        if (desc_q[0].message.key_loaded && $urandom_range(99) >= desc_gap_pct) begin
          desc_current = desc_q.pop_front();
          desc_data <= desc_current.data;
        end
      end
      desc_valid <= (desc_current != null);
    end
  end

  // PAYLOAD DRIVER
  initial begin
    forever begin
      @(posedge clk);
      if (s_axis_pay_tvalid && s_axis_pay_tready && pay_current != null) begin
        if (!core_reset_active) begin
          last_pay_accept = cycle;
          last_progress = cycle;
        end
        pay_current = null;
      end
      @(negedge clk);
      if (core_reset_active) begin
        pay_q.delete();
        pay_current = null;
      end
      if (pay_current == null && pay_q.size() > 0 && $urandom_range(99) >= pay_gap_pct) begin
        pay_current = pay_q.pop_front();
        s_axis_pay_tdata <= pay_current.data;
        s_axis_pay_tkeep <= pay_current.keep;
        s_axis_pay_tlast <= pay_current.last;
      end
      s_axis_pay_tvalid <= (pay_current != null);
    end
  end

  // READY DRIVERS
  initial begin
    forever begin
      @(negedge clk);
      m_axis_seg_tready <= !seg_ready_hold && ($urandom_range(99) < seg_ready_pct);
      patch_ready <= !patch_ready_hold && ($urandom_range(99) < patch_ready_pct)
                     && (patch_ready_one_in == 0 || $urandom_range(patch_ready_one_in - 1) == 0);
    end
  end

  // SEGMENT MONITOR
  byte_q open_bytes [4];
  logic [TUSER_W-1:0] open_user [4];
  bit open_segment [4];
  bit trace_beats /*verilator public*/ = 1'b0;
  int beat_tids[$];

  function automatic void clear_open_segments();
    for (int tid = 0; tid < 4; tid++) begin
      open_bytes[tid].delete();
      open_segment[tid] = 1'b0;
    end
  endfunction

  function automatic string tuser_text(logic [TUSER_W-1:0] tuser);
    return $sformatf("conn %0d slot %0d retx %0d kind %0d offset %0d", tuser[50:43], tuser[42:35], tuser[34],
                     tuser[33:32], tuser[31:0]);
  endfunction

  function automatic void show_bytes(string label, byte_q data, int first);
    string text;
    text = label;
    for (int i = first - first % 16; i < data.size() && i < first - first % 16 + 32; i++)
      text = {text, $sformatf(" %02h", data[i])};
    $display("%s", text);
  endfunction

  function automatic void complete_segment(int tid);
    Expected expected;
    int index;
    index = -1;
    foreach (expected_q[i])
      if (expected_q[i].tuser == open_user[tid]) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("segment on tid %0d with no matching descriptor: %s", tid, tuser_text(open_user[tid])));
      return;
    end
    expected = expected_q[index];
    expected_q.delete(index);
    expected.tid = tid;
    expected.done_cycle = cycle;
    expected.message.pending_segments--;
    if (expected.alt_data.size() > 0) begin
      int choice;
      choice = (open_bytes[tid] == expected.data) ? 0 : -1;
      foreach (expected.alt_data[k])
        if (choice < 0 && open_bytes[tid] == expected.alt_data[k])
          choice = k + 1;
      if (choice >= 0 && expected.message.key_choice >= 0 && choice != expected.message.key_choice)
        fail($sformatf("segment %s used another key than its message's other segments", tuser_text(expected.tuser)));
      if (choice >= 0) begin
        expected.message.key_choice = choice;
        expected.data = open_bytes[tid];
      end
    end
    if (open_bytes[tid].size() != expected.data.size()) begin
      fail($sformatf("segment %s is %0d bytes, expected %0d", tuser_text(expected.tuser), open_bytes[tid].size(),
                     expected.data.size()));
    end else begin
      foreach (expected.data[i])
        if (open_bytes[tid][i] !== expected.data[i]) begin
          fail($sformatf("segment %s byte %0d is %02h, expected %02h", tuser_text(expected.tuser), i,
                         open_bytes[tid][i], expected.data[i]));
          show_bytes("  seen    ", open_bytes[tid], i);
          show_bytes("  expected", expected.data, i);
          break;
        end
    end
    if (expected.header_segment)
      expected.message.header_cycle = cycle;
    exp_seg_out++;
    done_tid.push_back(tid);
    done_cycle.push_back(cycle);
    done_blocks.push_back(expected.blocks);
    done_bytes.push_back(expected.length);
    last_progress = cycle;
  endfunction

  initial begin
    bit held;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic held_last;
    logic [1:0] held_tid;
    logic [TUSER_W-1:0] held_user;
    held = 1'b0;
    forever begin
      @(posedge clk);
      if (core_reset_active) begin
        clear_open_segments();
        held = 1'b0;
        continue;
      end
      if (held && (!m_axis_seg_tvalid || m_axis_seg_tdata !== held_data || m_axis_seg_tkeep !== held_keep ||
                   m_axis_seg_tlast !== held_last || m_axis_seg_tid !== held_tid || m_axis_seg_tuser !== held_user))
        fail("segment beat changed or withdrawn while m_axis_seg_tready was low");
      if (m_axis_seg_tvalid && m_axis_seg_tready) begin
        int tid;
        int count;
        tid = m_axis_seg_tid;
        count = $countones(m_axis_seg_tkeep);
        if (!open_segment[tid]) begin
          open_segment[tid] = 1'b1;
          open_user[tid] = m_axis_seg_tuser;
          open_bytes[tid].delete();
        end else if (m_axis_seg_tuser !== open_user[tid]) begin
          fail($sformatf("tid %0d: tuser changed inside a segment, %s then %s", tid, tuser_text(open_user[tid]),
                         tuser_text(m_axis_seg_tuser)));
        end
        if (m_axis_seg_tkeep !== 16'((17'(1) << count) - 1) || count == 0)
          fail($sformatf("tid %0d: tkeep %04h is not contiguous from byte 0", tid, m_axis_seg_tkeep));
        else if (!m_axis_seg_tlast && count != 16)
          fail($sformatf("tid %0d: partial beat (tkeep %04h) before tlast", tid, m_axis_seg_tkeep));
        for (int i = 0; i < count; i++)
          open_bytes[tid].push_back(m_axis_seg_tdata[8*i +: 8]);
        if (trace_beats)
          beat_tids.push_back(tid);
        if (m_axis_seg_tlast) begin
          complete_segment(tid);
          open_segment[tid] = 1'b0;
        end
      end
      held = m_axis_seg_tvalid && !m_axis_seg_tready;
      held_data = m_axis_seg_tdata;
      held_keep = m_axis_seg_tkeep;
      held_last = m_axis_seg_tlast;
      held_tid = m_axis_seg_tid;
      held_user = m_axis_seg_tuser;
    end
  end

  // PATCH MONITOR
  function automatic int patch_index(logic [PATCH_W-1:0] record);
    foreach (patch_wait[i])
      if (patch_wait[i].slot == record[7:0])
        return i;
    return -1;
  endfunction

  initial begin
    bit held;
    logic [PATCH_W-1:0] held_record;
    held = 1'b0;
    forever begin
      @(posedge clk);
      if (core_reset_active) begin
        held = 1'b0;
        continue;
      end
      if (held && (!patch_valid || patch_data !== held_record))
        fail("patch record changed or withdrawn while patch_ready was low");
      if (patch_valid) begin
        int index;
        Message message;
        index = patch_index(patch_data);
        if (index < 0) begin
          fail($sformatf("patch record for slot %0d with no message waiting for one", patch_data[7:0]));
        end else begin
          message = patch_wait[index];
          if (message.header_cycle < 0 || message.header_cycle >= cycle)
            fail($sformatf("patch for slot %0d offered before the tlast of its header segment was accepted",
                           message.slot));
          if (patch_ready) begin
            if (patch_data[15:8] != 8'(message.conn))
              fail($sformatf("patch for slot %0d names connection %0d, expected %0d", message.slot,
                             patch_data[15:8], message.conn));
            if (patch_data[23:16] != 8'(SIGNATURE_OFFSET))
              fail($sformatf("patch for slot %0d has byte offset %0d", message.slot, patch_data[23:16]));
            if (message.key_choice > 0)
              message.tag = message.alt_tag[message.key_choice - 1];
            if (message.tag_known && patch_data[151:24] !== message.tag)
              fail($sformatf("patch for slot %0d carries tag %032h, expected %032h", message.slot,
                             byte_swap(patch_data[151:24]), byte_swap(message.tag)));
            message.patched = 1'b1;
            patch_wait.delete(index);
            exp_patch++;
            last_progress = cycle;
          end
        end
      end
      held = patch_valid && !patch_ready;
      held_record = patch_data;
    end
  end

  // AXI4-LITE MASTER AND AXIL RESET
  // Every DUT input is written from module processes, never from class tasks, because Verilator does not
  // schedule combinational logic on a signal that only class code writes.
  initial begin
    AxilRequest request;
    bit address_done;
    bit data_done;
    int reset_edges;
    forever begin
      @(negedge axil_clk);
      axil_rst_n <= !axil_reset_level;
      while (axil_reset_level && axil_requests.size() > 0) begin
        if (axil_requests[0].through_reset)
          break;
        axil_requests.pop_front().finished = 1'b1;
      end
      if (axil_requests.size() == 0)
        continue;
      request = axil_requests.pop_front();
      if (request.write) begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= request.address;
        s_axil_wvalid <= 1'b1;
        s_axil_wdata <= request.data;
        s_axil_wstrb <= request.strobes;
        s_axil_bready <= 1'b1;
      end else begin
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= request.address;
        s_axil_rready <= 1'b1;
      end
      address_done = 1'b0;
      data_done = !request.write;
      reset_edges = 0;
      forever begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          reset_edges++;
          if (!request.through_reset || reset_edges > 2 || (address_done && data_done))
            break;
        end
        if (request.write && s_axil_bvalid) begin
          if (!address_done || !data_done)
            fail($sformatf("write response at 0x%03h before its address and data were taken", request.address));
          request.response = s_axil_bresp;
          request.done = 1'b1;
          break;
        end
        if (!request.write && s_axil_rvalid) begin
          if (!address_done)
            fail($sformatf("read data at 0x%03h before its address was taken", request.address));
          request.data = s_axil_rdata;
          request.response = s_axil_rresp;
          request.done = 1'b1;
          break;
        end
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready))
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1'b1;
        if (address_done && data_done && request.reset_edge == 0)
          request.reset_edge = reset_edges;
        @(negedge axil_clk);
        axil_rst_n <= !axil_reset_level;
        if (address_done) begin
          s_axil_awvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
        end
        if (data_done)
          s_axil_wvalid <= 1'b0;
      end
      request.finished = 1'b1;
      @(negedge axil_clk);
      axil_rst_n <= !axil_reset_level;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
    end
  end

  // RESET CHECKS
  function automatic bit core_surely_reset();
    return core_low_count >= 4 || core_since_release < 2;
  endfunction

  function automatic bit axil_surely_reset();
    return axil_low_count >= 4 || axil_since_release < 2;
  endfunction

  initial begin
    int last_low;
    last_low = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        core_low_count++;
        core_since_release = 100;
      end else begin
        if (core_low_count > 0) begin
          last_low = core_low_count;
          core_since_release = 0;
        end else if (core_since_release < 100) begin
          core_since_release++;
        end
        core_low_count = 0;
        if (last_low < 4)
          core_since_release = 100;
        if (core_since_release == 0)
          core_accept_edge = -1;
      end
      if (core_since_release < 5 && ((desc_valid && desc_ready) || (s_axis_pay_tvalid && s_axis_pay_tready)))
        fail($sformatf("a transfer was accepted at edge %0d after the core reset, the first allowed is edge 6",
                       core_since_release + 1));
      if (core_since_release < 100 && core_accept_edge < 0 && desc_valid && desc_ready)
        core_accept_edge = core_since_release + 1;
      if (core_surely_reset() && cycle > 2) begin
        if (desc_ready !== 1'b0)
          fail("desc_ready is not low while the core is in reset");
        if (s_axis_pay_tready !== 1'b0)
          fail("s_axis_pay_tready is not low while the core is in reset");
        if (m_axis_seg_tvalid !== 1'b0)
          fail("m_axis_seg_tvalid is not low while the core is in reset");
        if (patch_valid !== 1'b0)
          fail("patch_valid is not low while the core is in reset");
      end
    end
  end

  initial begin
    int last_low;
    last_low = 0;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        axil_low_count++;
        axil_since_release = 100;
      end else begin
        if (axil_low_count > 0) begin
          last_low = axil_low_count;
          axil_since_release = 0;
        end else if (axil_since_release < 100) begin
          axil_since_release++;
        end
        axil_low_count = 0;
        if (last_low < 4)
          axil_since_release = 100;
        if (axil_since_release == 0)
          axil_accept_edge = -1;
      end
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))
      begin
        if (axil_since_release < 5)
          fail($sformatf("an AXI4-Lite transfer was accepted at edge %0d after the axil reset, the first allowed is edge 6",
                         axil_since_release + 1));
        if (axil_since_release < 100 && axil_accept_edge < 0)
          axil_accept_edge = axil_since_release + 1;
      end
      if (axil_surely_reset() && cycle > 2) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is not low while axil_rst_n is in reset");
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("an AXI4-Lite response is valid while axil_rst_n is in reset");
      end
      if (core_surely_reset() && cycle > 2 && !axil_surely_reset()) begin
        if (s_axil_awvalid && s_axil_awready && s_axil_awaddr == REG_CMD)
          fail("a CMD write address was accepted while the core is in reset");
        if (s_axil_wvalid && s_axil_wready && s_axil_awaddr == REG_CMD)
          fail("CMD write data was accepted while the core is in reset");
      end
    end
  end

  // TEST SEQUENCES
  // The sequences are static methods of a class because Verilator inlines a module task at every call, which
  // made the bench take many minutes to compile. Class methods are compiled once.
  class Bench;

    // REFERENCE SELF-CHECK
    static task check_reference();
      int file;
      int checked;
      string line;
      string kind;
      int bits;
      string key_text;
      string iv_text;
      string aad_text;
      string plain_text;
      string cipher_text;
      string tag_text;
      byte_q cipher;
      block_t tag;
      checked = 0;
      file = $fopen("tests/cases/gcm_vectors.txt", "r");
      if (file == 0) begin
        fail("cannot open tests/cases/gcm_vectors.txt");
        return;
      end
      while ($fgets(line, file) > 0) begin
        if (line.len() < 4 || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %d", kind, bits) != 2)
          continue;
        if (kind == "aes") begin
          void'($sscanf(line, "%s %d %s %s %s", kind, bits, key_text, plain_text, cipher_text));
          if (aes_encrypt(bytes_to_key(hex_bytes(key_text)), bits == 256, bytes_to_block(hex_bytes(plain_text)))
              !== bytes_to_block(hex_bytes(cipher_text)))
            fail($sformatf("reference AES-%0d disagrees with the vector for key %s", bits, key_text));
          checked++;
        end else if (kind == "gcm") begin
          void'($sscanf(line, "%s %d %s %s %s %s %s %s", kind, bits, key_text, iv_text, aad_text, plain_text,
                        cipher_text, tag_text));
          gcm_seal(bytes_to_key(hex_bytes(key_text)), bits == 256, 96'(bytes_to_block(hex_bytes(iv_text))),
                   hex_bytes(aad_text), hex_bytes(plain_text), cipher, tag);
          if (cipher != hex_bytes(cipher_text) || tag !== bytes_to_block(hex_bytes(tag_text)))
            fail($sformatf("reference AES-%0d-GCM disagrees with the vector for key %s", bits, key_text));
          checked++;
        end
      end
      $fclose(file);
      if (checked < 8)
        fail($sformatf("only %0d reference vectors were read", checked));
    endtask

    // AXI4-LITE MASTER
    static task axil_lock();
      while (axil_busy)
        @(negedge axil_clk);
      axil_busy = 1'b1;
    endtask

    static task axil_unlock();
      axil_busy = 1'b0;
    endtask

    // A transfer returns done = 0 when an axil reset cut it off.
    static task axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit done);
      AxilRequest request;
      request = new();
      request.write = 1'b1;
      request.address = address;
      request.data = data;
      request.strobes = strobes;
      axil_requests.push_back(request);
      while (!request.finished)
        @(posedge axil_clk);
      response = request.response;
      done = request.done;
    endtask

    static task axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
      AxilRequest request;
      request = new();
      request.write = 1'b0;
      request.address = address;
      axil_requests.push_back(request);
      while (!request.finished)
        @(posedge axil_clk);
      data = request.data;
      response = request.response;
      done = request.done;
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                             input logic [3:0] strobes = 4'hf);
      bit done;
      axil_lock();
      axil_write(address, data, strobes, response, done);
      axil_unlock();
      if (!done)
        fail($sformatf("write to 0x%03h was cut off", address));
    endtask

    static task reg_write_okay(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes = 4'hf);
      logic [1:0] response;
      reg_write(address, data, response, strobes);
      if (response !== OKAY)
        fail($sformatf("write to 0x%03h answered %0d", address, response));
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit done;
      axil_lock();
      axil_read(address, data, response, done);
      axil_unlock();
      if (!done)
        fail($sformatf("read of 0x%03h was cut off", address));
      else if (response !== OKAY)
        fail($sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    static task expect_reg(input logic [11:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value)
        fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
    endtask

    // KEY PROGRAMMING
    // Writes the key, hash subkey and KEY_CONN registers. The caller holds the AXI4-Lite lock.
    static task stage_key(input int conn, input logic [255:0] key, input bit aes256);
      block_t hash_key;
      logic [1:0] response;
      bit done;
      hash_key = aes_encrypt(key, aes256, '0);
      for (int word = 0; word < (aes256 ? 8 : 4); word++)
        axil_write(REG_KEY0 + 12'(4*word), key[32*word +: 32], 4'hf, response, done);
      for (int word = 0; word < 4; word++)
        axil_write(REG_HASH0 + 12'(4*word), hash_key[32*word +: 32], 4'hf, response, done);
      axil_write(REG_KEY_CONN, 32'(conn), 4'hf, response, done);
    endtask

    static task commit_key(input int conn, input logic [255:0] key, input bit aes256, output logic [1:0] response);
      bit done;
      axil_lock();
      stage_key(conn, key, aes256);
      axil_write(REG_CMD, 32'h1, 4'hf, response, done);
      axil_unlock();
      if (!done) begin
        fail($sformatf("key commit for connection %0d was cut off", conn));
      end else if (response === OKAY) begin
        conn_key[conn] = key;
        conn_aes256[conn] = aes256;
        conn_key_valid[conn] = 1'b1;
      end else if (response === SLVERR) begin
        exp_key_reject++;
      end else begin
        fail($sformatf("key commit for connection %0d answered %0d", conn, response));
      end
    endtask

    // Commits a key once the bench has seen the connection drain. The engine may hold the connection a few cycles
    // longer than its last output, so a refusal here is retried and counted.
    static task load_key(input int conn, input logic [255:0] key, input bit aes256);
      logic [1:0] response;
      wait_conn_quiet(conn);
      for (int attempt = 0; attempt < 40; attempt++) begin
        commit_key(conn, key, aes256, response);
        if (response === OKAY)
          return;
        repeat (16) @(posedge clk);
      end
      fail($sformatf("key commit for idle connection %0d refused 40 times", conn));
    endtask

    static function logic [255:0] random_key();
      logic [255:0] key;
      for (int word = 0; word < 8; word++)
        key[32*word +: 32] = $urandom();
      return key;
    endfunction

    static function logic [255:0] key_for(bit aes256);
      logic [255:0] key;
      key = random_key();
      if (!aes256)
        key[255:128] = '0;
      return key;
    endfunction

    // MESSAGES AND SEGMENTS
    static function Message new_message(int conn, int size, byte_q plain = {});
      Message message;
      message = new();
      message.conn = conn;
      message.slot = next_slot;
      next_slot = (next_slot + 1) % 256;
      message.aes256 = conn_aes256[conn];
      message.key = conn_key[conn];
      message.nonce = {$urandom(), $urandom(), $urandom()};
      message.session_id = {$urandom(), $urandom()};
      if (plain.size() > 0)
        message.plain = plain;
      else
        for (int i = 0; i < size; i++)
          message.plain.push_back(8'($urandom()));
      seal_message(message);
      return message;
    endfunction

    static function void seal_message(Message message);
      byte_q header;
      header = transform_header(message.nonce, 32'(message.plain.size()), message.session_id, '0);
      gcm_seal(message.key, message.aes256, message.nonce, header_aad(header), message.plain, message.cipher,
               message.tag);
    endfunction

    // A message known from byte base on, for retransmissions far into it. Its earlier bytes are never sent.
    static function Message far_message(int conn, int base, int size);
      Message message;
      message = new_message(conn, size);
      message.base = base;
      message.cipher = ctr_crypt(expand_key(message.key, message.aes256), message.aes256, message.nonce, message.plain,
                                 base);
      message.tag_known = 1'b0;
      return message;
    endfunction

    // Moves a message under a key that is committed later, as the power workload does.
    static function void rekey_message(Message message, logic [255:0] key, bit aes256);
      message.key = key;
      message.aes256 = aes256;
      message.key_loaded = 1'b0;
      seal_message(message);
    endfunction

    static function void add_alternative(Message message, logic [255:0] key, block_t hash_key);
      byte_q header;
      byte_q cipher;
      block_t tag;
      header = transform_header(message.nonce, 32'(message.plain.size()), message.session_id, '0);
      gcm_seal_hash(key, message.aes256, hash_key, message.nonce, header_aad(header), message.plain, cipher, tag);
      message.alt_cipher.push_back(cipher);
      message.alt_tag.push_back(tag);
    endfunction

    static function int blocks_of(logic [1:0] kind, bit retx, int offset, int length);
      int blocks;
      blocks = ((offset % 16) + length + 15) / 16;
      if (!retx && (kind == KIND_LAST || kind == KIND_SINGLE))
        blocks++;
      return blocks;
    endfunction

    static function logic [1:0] kind_of(Message message, int offset, int length);
      if (offset == 0)
        return (length >= message.plain.size()) ? KIND_SINGLE : KIND_FIRST;
      return (offset + length >= message.base + message.plain.size()) ? KIND_LAST : KIND_MIDDLE;
    endfunction

    // Queues one segment: descriptor, payload beats and the expected output. A retransmission at offset 0 must
    // be sent only where the tag store entry is known: after the message's patch, or before its last segment.
    static function Expected queue_segment(Message message, int offset, int length, bit retx = 1'b0,
                                              int framing = FRAME_GOOD, int field_offset = -1,
                                              int kind_override = -1);
      DescItem item;
      Expected expected;
      logic [1:0] kind;
      logic [DESC_W-1:0] data;
      block_t signature;
      byte_q segment_plain;
      int beats;
      kind = (kind_override >= 0) ? 2'(kind_override) : kind_of(message, offset, length);
      data = '0;
      data[D_CONN +: 8] = 8'(message.conn);
      data[D_SLOT +: 8] = 8'(message.slot);
      data[D_KIND +: 2] = kind;
      data[D_RETX] = retx;
      data[D_AES256] = message.aes256;
      data[D_OFFSET +: 32] = 32'((field_offset >= 0) ? field_offset : offset);
      data[D_LENGTH +: 16] = 16'(length);
      data[D_MSG_LEN +: 32] = 32'(message.base + message.plain.size());
      data[D_NONCE +: 96] = message.nonce;
      data[D_SESSION +: 64] = message.session_id;
      item = new();
      item.data = data;
      item.message = message;
      item.length = length;
      desc_q.push_back(item);
      if (length == 0)
        return null;

      // payload beats
      for (int i = 0; i < length; i++)
        segment_plain.push_back(message.plain[offset - message.base + i]);
      beats = (length + 15) / 16;
      for (int beat = 0; beat < beats; beat++) begin
        PayItem pay;
        int count;
        pay = new();
        count = (beat == beats - 1) ? length - 16*beat : 16;
        for (int i = 0; i < 16; i++)
          pay.data[8*i +: 8] = (i < count) ? segment_plain[16*beat + i] : 8'($urandom());
        pay.keep = 16'((17'(1) << count) - 1);
        pay.last = (beat == beats - 1);
        if (framing == FRAME_KEEP && beat == beats - 1)
          pay.keep = 16'hffff;
        if (framing == FRAME_NO_LAST && beat == beats - 1)
          pay.last = 1'b0;
        if (framing == FRAME_EARLY_LAST && beat == 0)
          pay.last = 1'b1;
        pay_q.push_back(pay);
      end
      if (framing != FRAME_GOOD)
        exp_err_framing++;

      // expected output
      expected = new();
      expected.message = message;
      expected.length = length;
      expected.blocks = blocks_of(kind, retx, offset, length);
      expected.header_segment = !retx && (kind == KIND_FIRST || kind == KIND_SINGLE);
      expected.tuser = {8'(message.conn), 8'(message.slot), retx, kind,
                        32'(expected.header_segment ? 0 : offset)};
      if (expected.header_segment || (retx && offset == 0)) begin
        signature = '0;
        if (retx) begin
          if (message.patched)
            signature = message.tag;
          else if (message.ended)
            fail($sformatf("bench: retransmission of slot %0d at offset 0 while its tag is in transit", message.slot));
          else
            exp_err_retx_tag++;
        end
        expected.data = transform_header(message.nonce, 32'(message.plain.size()), message.session_id, signature);
      end
      if (message.key_loaded && !conn_key_valid[message.conn])
        fail($sformatf("bench: segment on connection %0d, which has no committed key", message.conn));
      if (retx && message.key !== conn_key[message.conn])
        fail($sformatf("bench: retransmission on connection %0d under a key other than its message's", message.conn));
      foreach (message.alt_cipher[k]) begin
        expected.alt_data.push_back(expected.data);
        for (int i = 0; i < length; i++)
          expected.alt_data[k].push_back(message.alt_cipher[k][offset + i]);
      end
      for (int i = 0; i < length; i++)
        expected.data.push_back(message.cipher[offset - message.base + i]);
      expected_q.push_back(expected);
      message.pending_segments++;
      if (!retx && (kind == KIND_LAST || kind == KIND_SINGLE)) begin
        message.ended = 1'b1;
        patch_wait.push_back(message);
      end
      return expected;
    endfunction

    // Splits a message into segments of at most segment_size bytes.
    static function void queue_message(Message message, int segment_size);
      int offset;
      offset = 0;
      while (offset < message.plain.size()) begin
        int length;
        length = message.plain.size() - offset;
        if (length > segment_size)
          length = segment_size;
        void'(queue_segment(message, offset, length));
        offset += length;
      end
    endfunction

    static function bit conn_quiet(int conn);
      foreach (expected_q[i])
        if (expected_q[i].message.conn == conn)
          return 1'b0;
      foreach (patch_wait[i])
        if (patch_wait[i].conn == conn)
          return 1'b0;
      foreach (desc_q[i])
        if (desc_q[i].message.conn == conn)
          return 1'b0;
      if (desc_current != null)
        if (desc_current.message.conn == conn)
          return 1'b0;
      return 1'b1;
    endfunction

    static task wait_conn_quiet(int conn);
      while (!conn_quiet(conn))
        @(posedge clk);
    endtask

    static task wait_message_done(Message message);
      while (message.pending_segments > 0 || (message.ended && !message.patched))
        @(posedge clk);
    endtask

    static task wait_desc_accepted(DescItem item);
      while (item.accept_cycle < 0)
        @(posedge clk);
    endtask

    static task drain(int limit = 60000, string label = "drain");
      longint start;
      start = cycle;
      while (expected_q.size() > 0 || patch_wait.size() > 0 || desc_q.size() > 0 || pay_q.size() > 0 ||
             desc_current != null || pay_current != null) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d segments and %0d patches still outstanding after %0d cycles", label,
                         expected_q.size(), patch_wait.size(), limit));
          show_outstanding();
          return;
        end
      end
    endtask

    // RESET SEQUENCES
    static function void forget_core_state();
      expected_q.delete();
      patch_wait.delete();
      clear_open_segments();
      exp_seg_in = 0;
      exp_seg_out = 0;
      exp_patch = 0;
      exp_err_desc = 0;
      exp_err_framing = 0;
      exp_err_retx_tag = 0;
      exp_err_order = 0;
      exp_key_reject = 0;
      for (int conn = 0; conn < 256; conn++)
        conn_key_valid[conn] = 1'b0;
    endfunction

    // A reset level set here reaches its port at the next falling edge of its own clock, so a level held
    // across N falling edges gives a pulse of exactly N cycles.
    static task core_reset_begin();
      @(negedge clk);
      #0.01;
      core_reset_active = 1'b1;
      core_reset_level = 1'b1;
    endtask

    // With offer set, a zero-length descriptor is offered in the first cycle after the release. It needs no key
    // and no payload, and must be taken once the core is out of reset and counted in ERR_DESC.
    static task core_reset_end(bit offer = 1'b0);
      forget_core_state();
      @(negedge clk);
      #0.01;
      core_reset_level = 1'b0;
      core_reset_active = 1'b0;
      last_progress = cycle;
      if (offer) begin
        Message message;
        message = new_message(conn_of(0), 16);
        void'(queue_segment(message, 0, 0));
      end
    endtask

    static task core_reset(int cycles);
      core_reset_begin();
      repeat (cycles - 1)
        @(negedge clk);
      core_reset_end();
    endtask

    static task axil_reset_begin();
      @(negedge axil_clk);
      #0.01;
      axil_reset_level = 1'b1;
    endtask

    // With access set, an ID read is queued before the release, so it is offered in the first axil_clk cycle
    // after it.
    static task axil_reset_end(bit access = 1'b0);
      AxilRequest request;
      @(negedge axil_clk);
      #0.01;
      if (!access) begin
        axil_reset_level = 1'b0;
        return;
      end
      axil_lock();
      request = new();
      request.address = REG_ID;
      axil_requests.push_back(request);
      axil_reset_level = 1'b0;
      while (!request.finished)
        @(posedge axil_clk);
      axil_unlock();
      if (!request.done || request.response !== OKAY || request.data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after an axil reset gave 0x%08h", request.data));
      if (axil_accept_edge != 6)
        fail($sformatf("ID read offered from the first cycle after an axil reset was accepted at edge %0d, not 6",
                       axil_accept_edge));
    endtask

    static task axil_reset(int cycles);
      axil_reset_begin();
      repeat (cycles - 1)
        @(negedge axil_clk);
      axil_reset_end();
    endtask


    // STARTUP AND CLOSING CHECKS
    static task startup();
      logic [31:0] data;
      repeat (8)
        @(negedge clk);
      #0.01;
      core_reset_level = 1'b0;
      axil_reset_level = 1'b0;
      core_reset_active = 1'b0;
      repeat (2)
        @(negedge axil_clk);
      repeat (10)
        @(posedge clk);
      expect_reg(REG_ID, ID_VALUE, "ID");
      reg_read(REG_CONFIG, data);
      aes_columns = data[3:0];
      $display("FIGURE aes_columns %0d", aes_columns);
      if (data[7:4] != 4'(LANES) || data[31:8] != 0)
        fail($sformatf("CONFIG reads 0x%08h, expected %0d lanes", data, LANES));
      if (aes_columns != AES_COLUMNS)
        fail($sformatf("CONFIG gives %0d AES columns, the package %0d", aes_columns, AES_COLUMNS));
      expect_reg(REG_STATUS, 32'h1, "STATUS when idle");
    endtask

    static task check_counters();
      expect_reg(REG_CNT_SEG_IN, 32'(exp_seg_in), "CNT_SEG_IN");
      expect_reg(REG_CNT_SEG_OUT, 32'(exp_seg_out), "CNT_SEG_OUT");
      expect_reg(REG_CNT_PATCH, 32'(exp_patch), "CNT_PATCH");
      expect_reg(REG_ERR_DESC, 32'(exp_err_desc), "ERR_DESC");
      expect_reg(REG_ERR_FRAMING, 32'(exp_err_framing), "ERR_FRAMING");
      expect_reg(REG_ERR_RETX_TAG, 32'(exp_err_retx_tag), "ERR_RETX_TAG");
      expect_reg(REG_ERR_ORDER, 32'(exp_err_order), "ERR_ORDER");
      expect_reg(REG_KEY_REJECT, 32'(exp_key_reject), "KEY_REJECT");
    endtask

    // The engine may finish a job a few cycles after its last output, so STATUS is polled.
    static task check_idle();
      logic [31:0] data;
      for (int attempt = 0; attempt < 20; attempt++) begin
        reg_read(REG_STATUS, data);
        if (data === 32'h1)
          return;
        repeat (8)
          @(posedge clk);
      end
      fail($sformatf("STATUS reads 0x%08h after all traffic drained, expected 0x00000001", data));
    endtask

    static task close_run();
      drain();
      check_idle();
      check_counters();
      $display("checked %0d segments and %0d patch records since the last reset or clear, %0d cycles", exp_seg_out,
               exp_patch, cycle);
      finish_run();
    endtask

    // COMMON TRAFFIC
    static function int conn_of(int index);
      return (index * 37 + 5) % 256;
    endfunction

    static task setup_keys(int first, int count, int aes256_mode);
      for (int i = first; i < first + count; i++) begin
        bit aes256;
        aes256 = (aes256_mode == 2) ? 1'($urandom()) : 1'(aes256_mode);
        load_key(conn_of(i), key_for(aes256), aes256);
      end
    endtask

    // Random messages on connections first..first+count-1, segments interleaved across connections. Setting
    // traffic_stop makes it finish the open messages and start no more.

    static task random_traffic(int first, int count, int messages, int max_size, int retx_pct = 0);
      Message active [$];
      Message done_messages [$];
      int offsets [$];
      int sizes [$];
      int started;
      started = 0;
      traffic_running = 1'b1;
      while ((started < messages && !traffic_stop) || active.size() > 0) begin
        int pick;
        if (active.size() < count && started < messages && !traffic_stop) begin
          int conn;
          bit busy;
          conn = conn_of(first + $urandom_range(count - 1));
          busy = 1'b0;
          foreach (active[i])
            if (active[i].conn == conn)
              busy = 1'b1;
          if (!busy) begin
            active.push_back(new_message(conn, $urandom_range(max_size, 1)));
            offsets.push_back(0);
            sizes.push_back($urandom_range(max_size, 1));
            started++;
          end
        end
        if (active.size() == 0)
          continue;

        // next segment of an open message
        pick = $urandom_range(active.size() - 1);
        begin
          Message message;
          int length;
          message = active[pick];
          length = message.plain.size() - offsets[pick];
          if (length > sizes[pick] && $urandom_range(3) != 0)
            length = $urandom_range(sizes[pick], 1);
          void'(queue_segment(message, offsets[pick], length));
          offsets[pick] += length;
          if (offsets[pick] >= message.plain.size()) begin
            done_messages.push_back(message);
            active.delete(pick);
            offsets.delete(pick);
            sizes.delete(pick);
          end
        end

        // retransmission of a range already sent
        if (retx_pct > 0 && done_messages.size() > 0 && $urandom_range(99) < retx_pct) begin
          Message old;
          int offset;
          old = done_messages[$urandom_range(done_messages.size() - 1)];
          offset = $urandom_range(old.plain.size() - 1);
          if (old.patched && $urandom_range(3) == 0)
            offset = 0;
          if ((offset > 0 || old.patched) && old.key === conn_key[old.conn])
            void'(queue_segment(old, offset, $urandom_range(old.plain.size() - offset, 1), 1'b1));
        end
        while (desc_q.size() > 12)
          @(posedge clk);
      end
      traffic_running = 1'b0;
      traffic_stop = 1'b0;
    endtask

    static task stop_traffic();
      traffic_stop = 1'b1;
      while (traffic_running)
        @(posedge clk);
      traffic_stop = 1'b0;
    endtask

    // THROUGHPUT FIGURE
    // The window opens at the first completion after every lane has finished two segments, so the pipeline and
    // key caches are past their start, and closes at the last payload beat accepted. Until then the drivers offer
    // descriptors and payload without gaps, so a lane that waits for work in the window is starved and its cycles
    // count. Each lane is measured from its first completion in the window to its last one. The window's ends can
    // fall up to two blocks either side of a lane's own pace, so a lane of N encryptions may read nominal x (N + 2)/N.
    // Its cycles over N + 2 are therefore held to the nominal rate, and the worst lane's gives the figure. Cycles
    // over N and the slope of a lane's tlast cycles against its encryptions are printed beside it.
    static task measure_throughput(input int nominal, output bit measured, output real worst, output real gbps);
      int per_lane [4];
      longint window_start;
      longint window_end;
      longint payload_bits;
      measured = 1'b0;
      worst = 0.0;
      gbps = 0.0;
      window_start = -1;
      window_end = last_pay_accept;
      for (int tid = 0; tid < 4; tid++)
        per_lane[tid] = 0;
      foreach (done_tid[i]) begin
        bit all_lanes;
        per_lane[done_tid[i]]++;
        all_lanes = 1'b1;
        for (int tid = 0; tid < 4; tid++)
          if (per_lane[tid] < 2)
            all_lanes = 1'b0;
        if (all_lanes) begin
          window_start = done_cycle[i];
          break;
        end
      end
      if (window_start < 0 || window_end <= window_start) begin
        fail("throughput: no saturated window, a lane finished fewer than two segments");
        return;
      end
      payload_bits = 0;
      for (int tid = 0; tid < 4; tid++) begin
        longint first;
        longint last;
        int blocks;
        real lane_figure;
        real lane_share;
        real allowed;
        real points_x [$];
        real points_y [$];
        real mean_x;
        real mean_y;
        real spread_xy;
        real spread_xx;
        first = -1;
        last = -1;
        blocks = 0;
        points_x.delete();
        points_y.delete();
        foreach (done_tid[i]) begin
          if (done_tid[i] != tid || done_cycle[i] < window_start || done_cycle[i] > window_end)
            continue;
          if (first < 0) begin
            first = done_cycle[i];
          end else begin
            blocks += done_blocks[i];
            last = done_cycle[i];
          end
          points_x.push_back(real'(blocks));
          points_y.push_back(real'(done_cycle[i]));
        end
        if (last < 0 || blocks == 0) begin
          fail($sformatf("throughput: lane %0d finished fewer than two segments in the window", tid));
          return;
        end
        lane_figure = real'(last - first) / real'(blocks);
        lane_share = real'(last - first) / real'(blocks + 2);

        // least-squares slope
        mean_x = 0.0;
        mean_y = 0.0;
        foreach (points_x[i]) begin
          mean_x += points_x[i] / real'(points_x.size());
          mean_y += points_y[i] / real'(points_y.size());
        end
        spread_xy = 0.0;
        spread_xx = 0.0;
        foreach (points_x[i]) begin
          spread_xy += (points_x[i] - mean_x) * (points_y[i] - mean_y);
          spread_xx += (points_x[i] - mean_x) * (points_x[i] - mean_x);
        end
        $display("lane %0d: %0d cycles for %0d blocks, %0.4f a block, %0.4f over N + 2, fit %0.4f over %0d segments",
                 tid, last - first, blocks, lane_figure, lane_share, spread_xy / spread_xx, points_x.size());

        allowed = real'(nominal) * real'(blocks + 2) / real'(blocks);
        if (lane_share * real'(aes_columns) / 4.0 > real'(nominal))
          fail($sformatf("throughput: lane %0d reads %0.4f cycles a block over %0d encryptions, above %0.4f",
                         tid, lane_figure * real'(aes_columns) / 4.0, blocks, allowed));
        if (lane_share > worst)
          worst = lane_share;
      end
      foreach (done_tid[i])
        if (done_cycle[i] > window_start && done_cycle[i] <= window_end)
          payload_bits += 64'(done_bytes[i]) * 8;
      $display("window cycles %0d to %0d", window_start, window_end);
      gbps = real'(payload_bits) / real'(window_end - window_start) * 1.1;
      measured = 1'b1;
    endtask

    // The figure is rounded up, so that it reads over the goal whenever a lane is over its allowance.
    static function real figure_of(real worst);
      return $ceil(worst * 10000.0) / 10000.0;
    endfunction

    static task report_throughput(string suffix, int nominal);
      bit measured;
      real worst;
      real gbps;
      measure_throughput(nominal, measured, worst, gbps);
      if (!measured)
        return;
      $display("FIGURE cycles_per_block_%s %0.4f", suffix, figure_of(worst));
      $display("FIGURE payload_gbps_%s %0.2f", suffix, gbps);
    endtask

    // RUNS
    // Single-segment messages under a fresh key each, in rotation over more connections than the lanes can cache.
    // A connection's next key is committed once its previous message has finished, so the rotation keeps the
    // commits well ahead of the descriptors.
    static task run_virus();
      Message messages [$];
      int connections;
      connections = 24;
      max_cycles = 200000;
      for (int i = 0; i < connections; i++)
        conn_aes256[conn_of(i)] = 1'b1;
      for (int i = 0; i < 3 * connections; i++) begin
        Message message;
        message = new_message(conn_of(i % connections), $urandom_range(1448, 1024));
        rekey_message(message, random_key(), 1'b1);
        messages.push_back(message);
        queue_message(message, 1448);
      end

      // key loads run ahead of the descriptors
      fork
        begin
          foreach (messages[i]) begin
            if (i >= connections)
              wait_message_done(messages[i - connections]);
            load_key_for(messages[i]);
          end
        end
      join_none
      drain();
      report_throughput("aes256", 14);
      close_run();
    endtask

    static task load_key_for(Message message);
      logic [1:0] response;
      for (int attempt = 0; attempt < 40; attempt++) begin
        commit_key(message.conn, message.key, message.aes256, response);
        if (response === OKAY) begin
          message.key_loaded = 1'b1;
          return;
        end
        repeat (16) @(posedge clk);
      end
      fail($sformatf("key commit for connection %0d refused 40 times", message.conn));
    endtask

    // Payload Gb/s is taken from the interleaved traffic alone, and cycles a block from the worse of the two windows.
    static task run_stream128();
      int connections;
      bit measured [2];
      real worst [2];
      real gbps [2];
      connections = 16;
      max_cycles = 200000;
      setup_keys(0, connections, 0);
      for (int round = 0; round < 4; round++)
        for (int i = 0; i < connections; i++) begin
          Message message;
          message = new_message(conn_of(i), 3 * 1448 + 1448 * (round % 2));
          queue_message(message, 1448);
        end
      interleave_connections(connections);
      drain();
      measure_throughput(10, measured[0], worst[0], gbps[0]);

      // one segment of each connection in rotation
      rotation_traffic(8, 240);
      measure_throughput(10, measured[1], worst[1], gbps[1]);
      if (measured[0] && measured[1]) begin
        $display("FIGURE cycles_per_block_aes128 %0.4f", figure_of(worst[0] > worst[1] ? worst[0] : worst[1]));
        $display("FIGURE payload_gbps_aes128 %0.2f", gbps[0]);
      end
      close_run();
    endtask

    // Messages of one to four 1,448-byte segments, opened in turn on connections 0 and up and sent one segment
    // of each connection in rotation. The message lengths come from a generator of their own, so the traffic
    // stays the same whatever ran before it.
    static task rotation_traffic(int connections, int segments);
      Message messages [$];
      int left [$];
      int offsets [$];
      int sent;
      int draws;
      draws = ROTATION_SEED;
      keys_from_zero(connections);
      for (int conn = 0; conn < connections; conn++) begin
        messages.push_back(null);
        left.push_back(0);
        offsets.push_back(0);
      end
      done_tid.delete();
      done_cycle.delete();
      done_blocks.delete();
      done_bytes.delete();
      sent = 0;
      while (sent < segments) begin
        for (int conn = 0; conn < connections && sent < segments; conn++) begin
          if (left[conn] == 0) begin
            left[conn] = $dist_uniform(draws, 1, 4);
            messages[conn] = new_message(conn, 1448 * left[conn]);
            offsets[conn] = 0;
          end
          void'(queue_segment(messages[conn], offsets[conn], 1448));
          offsets[conn] += 1448;
          left[conn]--;
          sent++;
          while (desc_q.size() >= 24)
            @(posedge clk);
        end
      end
      drain();
    endtask

    // Reorders the queued descriptors and payload so that consecutive segments come from different connections.
    static function void interleave_connections(int connections);
      DescItem items [$];
      PayItem beats [$];
      DescItem lanes [$][$];
      PayItem lane_beats [$][$];
      int order [$];
      items = desc_q;
      beats = pay_q;
      desc_q.delete();
      pay_q.delete();
      foreach (items[i]) begin
        int index;
        int count;
        index = -1;
        foreach (order[j])
          if (order[j] == items[i].message.conn)
            index = j;
        if (index < 0) begin
          DescItem empty_items [$];
          PayItem empty_beats [$];
          order.push_back(items[i].message.conn);
          lanes.push_back(empty_items);
          lane_beats.push_back(empty_beats);
          index = order.size() - 1;
        end
        lanes[index].push_back(items[i]);
        count = (items[i].length + 15) / 16;
        for (int beat = 0; beat < count; beat++)
          lane_beats[index].push_back(beats.pop_front());
      end
      for (bit more = 1'b1; more; ) begin
        more = 1'b0;
        foreach (lanes[index]) begin
          if (lanes[index].size() > 0) begin
            DescItem item;
            int count;
            item = lanes[index].pop_front();
            desc_q.push_back(item);
            count = (item.length + 15) / 16;
            for (int beat = 0; beat < count; beat++)
              pay_q.push_back(lane_beats[index].pop_front());
            more = 1'b1;
          end
        end
      end
    endfunction

    // The second segment's last beat must follow the first's within the hand-off limit of 8 cycles, the GHASH
    // tail of the first segment (4 blocks in the FIFO and the length block, 8 cycles each), the second segment's
    // own AES work and pipeline depth (blocks + 2, at 10 or 14 cycles scaled by AES_COLUMNS) and 16 cycles of
    // port and merge registers.
    static task run_handoff();
      logic [31:0] handoff;
      int conn;
      int same_lane;
      max_cycles = 40000;
      conn = conn_of(3);
      same_lane = 0;
      load_key(conn, key_for(1'b0), 1'b0);
      for (int round = 0; round < 6; round++) begin
        Message message;
        Expected parts [$];
        int segment_size;
        segment_size = (round % 2) ? 200 : 512;
        message = new_message(conn, 4 * segment_size);
        for (int part = 0; part < 4; part++)
          parts.push_back(queue_segment(message, part * segment_size, segment_size));
        drain();
        for (int part = 1; part < 4; part++) begin
          longint bound;
          int per_block;
          per_block = 10 * 4 / aes_columns;
          bound = 8 + 5 * 8 + (parts[part].blocks + 2) * per_block + 16;
          if (parts[part].tid == parts[part-1].tid)
            same_lane++;
          if (parts[part].done_cycle - parts[part-1].done_cycle > bound)
            fail($sformatf("hand-off: segment %0d ended %0d cycles after segment %0d, limit %0d", part,
                           parts[part].done_cycle - parts[part-1].done_cycle, part - 1, bound));
        end
      end
      if (same_lane == 18)
        fail("hand-off: every segment stayed on one lane, no hand-off between lanes was seen");
      reg_read(REG_HANDOFF_MAX, handoff);
      $display("FIGURE handoff_cycles %0d", handoff);
      if (handoff == 0 || handoff > 64)
        fail($sformatf("HANDOFF_MAX reads %0d after hand-offs", handoff));

      // one hand-off with the waiter queued behind its owner in the same lane, after a counter clear
      for (int other = 4; other < 7; other++)
        load_key(conn_of(other), key_for(1'b0), 1'b0);
      reg_write_okay(REG_CMD, 32'h2);
      forget_counts();
      begin
        Message message;
        message = new_message(conn, 1448 + 200);
        void'(queue_segment(message, 0, 1448));
        for (int other = 4; other < 7; other++)
          queue_message(new_message(conn_of(other), 1448), 1448);
        void'(queue_segment(message, 1448, 200));
        drain();
      end
      reg_read(REG_HANDOFF_MAX, handoff);
      if (handoff == 0 || handoff > 8)
        fail($sformatf("HANDOFF_MAX reads %0d after one uncontended hand-off", handoff));
      close_run();
    endtask

    static task run_order();
      Message first;
      Message second;
      int conn;
      max_cycles = 80000;
      setup_keys(0, 20, 0);
      conn = conn_of(0);

      // two single-segment messages back to back
      first = new_message(conn, 300);
      second = new_message(conn, 200);
      queue_message(first, 300);
      queue_message(second, 200);
      drain();

      // two two-segment messages back to back, with other connections keeping the lanes busy
      for (int round = 0; round < 3; round++) begin
        for (int other = 1; other < 4; other++)
          queue_message(new_message(conn_of(other), 700), 700);
        first = new_message(conn, 900);
        second = new_message(conn, 640);
        queue_message(first, 450);
        queue_message(second, 320);
        for (int other = 4; other < 7; other++)
          queue_message(new_message(conn_of(other), 500), 250);
      end
      drain();

      // four segments after a fresh key, lanes holding other keys
      for (int round = 0; round < 2; round++) begin
        for (int other = 4; other < 20; other++)
          queue_message(new_message(conn_of(other), 64), 64);
        drain();
        load_key(conn, key_for(1'b1), 1'b1);
        first = new_message(conn, 4 * 333);
        queue_message(first, 333);
        drain();
      end

      // retransmissions between segments of one message
      first = new_message(conn, 1000);
      void'(queue_segment(first, 0, 300));
      void'(queue_segment(first, 0, 300, 1'b1));
      void'(queue_segment(first, 300, 350));
      void'(queue_segment(first, 300, 350, 1'b1));
      void'(queue_segment(first, 650, 350));
      drain();
      void'(queue_segment(first, 0, 300, 1'b1));
      void'(queue_segment(first, 650, 350, 1'b1));
      order_findings(conn);
      close_run();
    endtask

    // Cases from the ordering model
    static task order_findings(int conn);
      Message message;
      Message next;

      // owner and waiter in one lane, the other lanes held by long segments
      for (int round = 0; round < 2; round++)
        for (int fillers = 1; fillers <= 3; fillers++) begin
          for (int other = 1; other <= fillers; other++)
            queue_message(new_message(conn_of(other), 1448), 1448);
          message = new_message(conn, 96);
          next = new_message(conn, 200);
          if (round == 0) begin
            queue_message(message, 96);
            queue_message(next, 200);
          end else begin
            queue_message(next, 120);
          end
          drain();
        end

      // dispatch beside a scoreboard lookup, 0 to 8 idle cycles between two descriptors
      for (int gap = 0; gap <= 8; gap++) begin
        DescItem item;
        message = new_message(conn, 100);
        void'(queue_segment(message, 0, 40));
        item = desc_q[$];
        wait_desc_accepted(item);
        repeat (gap)
          @(posedge clk);
        void'(queue_segment(message, 40, 60));
        drain();
      end

      // waiter asking for the state before its owner
      for (int fillers = 1; fillers <= 3; fillers++) begin
        for (int other = 1; other <= fillers; other++)
          queue_message(new_message(conn_of(other), 1448), 1448);
        message = new_message(conn, 600);
        void'(queue_segment(message, 0, 200));
        void'(queue_segment(message, 200, 48));
        void'(queue_segment(message, 248, 352));
        drain();
      end

      // retransmissions beside an owner and a waiter
      message = new_message(conn, 3 * 160);
      next = new_message(conn, 48);
      void'(queue_segment(message, 0, 160));
      void'(queue_segment(message, 0, 160, 1'b1));
      void'(queue_segment(message, 160, 160));
      void'(queue_segment(message, 320, 160));
      queue_message(next, 48);
      void'(queue_segment(message, 160, 160, 1'b1));
      drain();
    endtask

    static task run_retx();
      Message older;
      Message newer;
      Message pending;
      Expected late;
      Expected early;
      int conn;
      max_cycles = 80000;
      setup_keys(0, 12, 0);
      conn = conn_of(0);

      // retransmitted first segment after a newer message on the connection has ended
      older = new_message(conn, 2000);
      newer = new_message(conn, 900);
      queue_message(older, 1000);
      queue_message(newer, 450);
      drain();
      void'(queue_segment(older, 0, 1000, 1'b1));
      void'(queue_segment(newer, 0, 450, 1'b1));
      drain();

      // retransmission before the tag exists
      pending = new_message(conn, 1200);
      void'(queue_segment(pending, 0, 600));
      void'(queue_segment(pending, 0, 600, 1'b1));
      drain();
      void'(queue_segment(pending, 600, 600));
      drain();

      // two retransmissions of one slot, the long one queued behind busy lanes
      for (int other = 1; other < 9; other++)
        queue_message(new_message(conn_of(other), 1448), 1448);
      late = queue_segment(older, 16, 1448 - 16, 1'b1);
      early = queue_segment(older, 1600, 32, 1'b1);
      drain();
      $display("retransmissions of slot %0d left in %s order", older.slot,
               (early.done_cycle < late.done_cycle) ? "reversed" : "descriptor");

      // retransmitted middle segment while another message of the connection is open
      pending = new_message(conn, 1500);
      void'(queue_segment(pending, 0, 500));
      void'(queue_segment(older, 1000, 520, 1'b1, FRAME_GOOD, -1, KIND_MIDDLE));
      void'(queue_segment(older, 1003, 61, 1'b1, FRAME_GOOD, -1, KIND_MIDDLE));
      void'(queue_segment(pending, 500, 1000));
      drain();

      // retransmissions at 16 MiB and beyond, where the block counter passes bit 20
      begin
        Message far;
        far = far_message(conn, 32'h00ff_ffd8, 512);
        void'(queue_segment(far, 32'h00ff_ffd8, 200, 1'b1));
        void'(queue_segment(far, 32'h0100_00d2, 262, 1'b1));
        far = far_message(conn_of(1), 32'h05a5_a5a3, 100);
        void'(queue_segment(far, 32'h05a5_a5a3, 100, 1'b1));
        drain();
      end
      close_run();
    endtask

    static task run_patch();
      Message message;
      Expected segment;
      max_cycles = 180000;
      setup_keys(0, 8, 2);

      // tag ready while the header segment is held
      for (int round = 0; round < 2; round++) begin
        seg_ready_hold = 1'b1;
        message = new_message(conn_of(round), 200 + 300 * round);
        queue_message(message, 200);
        while (!m_axis_seg_tvalid)
          @(posedge clk);
        repeat (120)
          @(posedge clk);
        if (patch_valid)
          fail("patch offered while its header segment is held");
        seg_ready_hold = 1'b0;
        drain();
      end

      // patch back-pressure with patches queueing in the engine
      patch_ready_hold = 1'b1;
      for (int i = 0; i < 8; i++)
        queue_message(new_message(conn_of(i), 16 + 24 * i), 64);
      repeat (600)
        @(posedge clk);
      patch_ready_hold = 1'b0;
      drain();
      patch_ready_pct = 30;
      seg_ready_pct = 60;
      for (int i = 0; i < 24; i++)
        queue_message(new_message(conn_of(i % 8), $urandom_range(400, 1)), 150);
      drain();

      // retransmissions send no patch
      patch_ready_pct = 100;
      seg_ready_pct = 100;
      message = new_message(conn_of(0), 500);
      queue_message(message, 250);
      drain();
      void'(queue_segment(message, 0, 250, 1'b1));
      void'(queue_segment(message, 250, 250, 1'b1));
      drain();
      repeat (200)
        @(posedge clk);

      // seven-segment messages behind held and slow patch_ready
      patch_hold();

      // single segments behind a full patch queue
      headers_behind_records();
      close_run();
    endtask

    // Records held by patch_ready fill the engine's patch queue, and the last beats of later single segments wait
    // at the output until patch_ready returns. Six more segments, whose tags are ready before their last beats can
    // leave, join them, and every record must still come out once.
    static task headers_behind_records();
      patch_ready_hold = 1'b1;
      for (int i = 0; i < 6; i++)
        queue_message(new_message(conn_of(i), 16), 16);
      while (desc_q.size() > 0 || desc_current != null)
        @(posedge clk);
      repeat (300)
        @(posedge clk);

      // tags ahead of their headers
      seg_ready_hold = 1'b1;
      for (int i = 0; i < 6; i++)
        queue_message(new_message(conn_of(i), 16), 16);
      while (desc_q.size() > 0 || desc_current != null)
        @(posedge clk);
      repeat (400)
        @(posedge clk);
      seg_ready_hold = 1'b0;
      repeat (400)
        @(posedge clk);
      patch_ready_hold = 1'b0;
      drain();
    endtask

    // AES-128 keys on connections 0 and up
    static task keys_from_zero(int count);
      for (int conn = 0; conn < count; conn++)
        load_key(conn, key_for(1'b0), 1'b0);
    endtask

    // Messages of seven 1-byte segments on connections 0 to 7
    static task open_byte_messages(output Message messages [8]);
      next_slot = 0;
      for (int conn = 0; conn < 8; conn++) begin
        messages[conn] = new_message(conn, 7);
        void'(queue_segment(messages[conn], 0, 1));
      end
      while (expected_q.size() > 0 || desc_q.size() > 0 || desc_current != null)
        @(posedge clk);
    endtask

    static task send_byte_segments(Message messages [8]);
      for (int conn = 0; conn < 8; conn++)
        for (int offset = 1; offset < 7; offset++)
          void'(queue_segment(messages[conn], offset, 1));
    endtask

    // Eight messages of seven 1-byte segments, with patch_ready held low and then slow
    static task patch_hold();
      Message messages [8];
      longint start;
      keys_from_zero(8);

      // patch_ready low for 3,000 cycles
      open_byte_messages(messages);
      patch_ready_hold = 1'b1;
      start = cycle;
      send_byte_segments(messages);
      while (cycle - start < 3000)
        @(posedge clk);
      patch_ready_hold = 1'b0;
      drain(8000, "after patch_ready was held low for 3000 cycles");

      // A hang is cleared by a core reset so that the slow consumer is still tried.
      if (errors > 0) begin
        core_reset(4);
        keys_from_zero(8);
      end

      // slow patch consumer
      patch_ready_one_in = 500;
      for (int trial = 0; trial < SLOW_PATCH_TRIALS; trial++) begin
        open_byte_messages(messages);
        send_byte_segments(messages);
        drain(15000, $sformatf("trial %0d with patch_ready high one cycle in 500", trial));
        if (expected_q.size() > 0 || patch_wait.size() > 0)
          finish_run();
      end
      patch_ready_one_in = 0;
    endtask

    // A commit and a descriptor of the same connection offered close together. Either order is allowed: a
    // commit checked first answers OKAY and the segment must use the new key, a descriptor taken first makes
    // the commit answer SLVERR and the segment keeps the old key.
    static task commit_race(int conn, int delay);
      Message message;
      AxilRequest request;
      logic [255:0] new_key;
      block_t hash_key;
      logic [1:0] response;
      bit done;
      new_key = key_for(conn_aes256[conn]);
      hash_key = aes_encrypt(new_key, conn_aes256[conn], '0);
      message = new_message(conn, 64);
      add_alternative(message, new_key, hash_key);
      axil_lock();
      for (int word = 0; word < 8; word++)
        axil_write(REG_KEY0 + 12'(4*word), new_key[32*word +: 32], 4'hf, response, done);
      for (int word = 0; word < 4; word++)
        axil_write(REG_HASH0 + 12'(4*word), hash_key[32*word +: 32], 4'hf, response, done);
      axil_write(REG_KEY_CONN, 32'(conn), 4'hf, response, done);
      request = new();
      request.write = 1'b1;
      request.address = REG_CMD;
      request.data = 32'h1;
      request.strobes = 4'hf;
      if (delay >= 0) begin
        axil_requests.push_back(request);
        repeat (delay)
          @(posedge clk);
        queue_message(message, 64);
      end else begin
        queue_message(message, 64);
        repeat (-delay)
          @(posedge clk);
        axil_requests.push_back(request);
      end
      while (!request.finished)
        @(posedge clk);
      axil_unlock();
      drain();
      if (!request.done) begin
        fail("commit in a race with a descriptor was cut off");
      end else if (request.response === OKAY) begin
        conn_key[conn] = new_key;
        if (message.key_choice != 1)
          fail($sformatf("commit %0d cycles from a descriptor answered OKAY, the segment used the old key", delay));
      end else if (request.response === SLVERR) begin
        exp_key_reject++;
        if (message.key_choice != 0)
          fail($sformatf("commit %0d cycles from a descriptor answered SLVERR, the segment used the new key", delay));
      end else begin
        fail($sformatf("commit answered %0d", request.response));
      end
      if (request.response === OKAY)
        $display("descriptor %0d cycles after the commit: OKAY", delay);
      else
        $display("descriptor %0d cycles after the commit: SLVERR", delay);
    endtask

    static task run_keys();
      Message message;
      Message again;
      logic [1:0] response;
      logic [255:0] old_key;
      int conn;
      int same_lane;
      Expected first_part;
      Expected second_part;
      max_cycles = 60000;
      same_lane = 0;
      setup_keys(4, 3, 0);

      // rewriting a cached key between two messages, with 0 to 3 other messages between them so that the
      // lane choice comes round to the first message's lane
      for (int round = 0; round < 8; round++) begin
        bit aes256;
        conn = conn_of(round % 4);
        aes256 = round[2];
        load_key(conn, key_for(aes256), aes256);
        message = new_message(conn, 100);
        first_part = queue_segment(message, 0, 100);
        drain();
        for (int other = 0; other < round % 4; other++)
          queue_message(new_message(conn_of(4 + other), 32), 32);
        drain();
        load_key(conn, key_for(aes256), aes256);
        message = new_message(conn, 100);
        second_part = queue_segment(message, 0, 100);
        drain();
        if (first_part.tid == second_part.tid)
          same_lane++;
      end
      $display("key rewrite: %0d of 8 message pairs shared a lane", same_lane);

      // commit racing a descriptor of the same connection
      for (int delay = -4; delay <= 12; delay++)
        commit_race(conn_of(1), delay);

      // commit refused while a segment is held in the engine
      conn = conn_of(0);
      seg_ready_hold = 1'b1;
      message = new_message(conn, 700);
      queue_message(message, 350);
      wait_desc_accepted(desc_q.size() > 0 ? desc_q[0] : desc_current);
      old_key = conn_key[conn];
      commit_key(conn, key_for(1'b1), 1'b1, response);
      if (response !== SLVERR)
        fail($sformatf("key commit to a busy connection answered %0d", response));
      conn_key[conn] = old_key;
      seg_ready_hold = 1'b0;
      drain();
      again = new_message(conn, 300);
      queue_message(again, 300);
      drain();

      // commit refused while only a retransmission is in flight
      seg_ready_hold = 1'b1;
      begin
        DescItem item;
        void'(queue_segment(message, 350, 350, 1'b1));
        item = desc_q[$];
        wait_desc_accepted(item);
      end
      commit_key(conn, key_for(1'b0), 1'b0, response);
      if (response !== SLVERR)
        fail($sformatf("key commit with a retransmission in flight answered %0d", response));
      conn_key[conn] = old_key;
      seg_ready_hold = 1'b0;
      drain();
      again = new_message(conn, 64);
      queue_message(again, 64);
      drain();
      close_run();
    endtask

    static task run_resets();
      logic [31:0] data;
      max_cycles = 100000;
      setup_keys(0, 8, 2);

      // core reset alone in mid-traffic, with register reads during it
      fork
        random_traffic(0, 8, 40, 800);
      join_none
      repeat (1500)
        @(posedge clk);
      stop_traffic();
      core_reset_begin();
      repeat (5)
        @(negedge clk);
      reg_read(REG_CNT_SEG_OUT, data);
      if (data !== 32'h0)
        fail($sformatf("CNT_SEG_OUT reads %0d while the core is in reset", data));
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b0)
        fail("STATUS bit 0 reads 1 while the core is in reset");
      core_reset_end();
      setup_keys_after_reset(0, 8);
      checked_traffic(0, 8, 12, 500);

      // CMD write offered during a core reset waits for its end, the key registers written before it
      begin
        logic [255:0] key;
        key = key_for(1'b0);
        axil_lock();
        stage_key(conn_of(1), key, 1'b0);
        axil_unlock();
        core_reset_begin();
        helper_done = 1'b0;
        fork
          begin
            logic [1:0] response;
            repeat (5)
              @(posedge clk);
            reg_write(REG_CMD, 32'h1, response);
            if (core_reset_active)
              fail("CMD write offered during a core reset was answered before the reset ended");
            if (response !== OKAY)
              fail($sformatf("key commit offered during a core reset answered %0d", response));
            conn_key[conn_of(1)] = key;
            conn_aes256[conn_of(1)] = 1'b0;
            conn_key_valid[conn_of(1)] = 1'b1;
            helper_done = 1'b1;
          end
        join_none
        repeat (40)
          @(negedge clk);
        core_reset_end();
        while (!helper_done)
          @(posedge clk);
      end

      // descriptor offered in the first cycle after a core reset
      core_reset_begin();
      repeat (5)
        @(negedge clk);
      core_reset_end(1'b1);
      drain();
      if (core_accept_edge != 6)
        fail($sformatf("descriptor offered from the first cycle after a core reset was accepted at edge %0d, not 6",
                       core_accept_edge));
      setup_keys_after_reset(0, 8);
      checked_traffic(0, 8, 12, 500);

      // axil reset alone in mid-traffic, with a read cut off and an access in its first cycle
      fork
        random_traffic(0, 8, 30, 600);
      join_none
      repeat (800)
        @(posedge clk);
      helper_done = 1'b0;
      fork
        begin
          logic [1:0] response;
          bit done;
          axil_lock();
          for (done = 1'b1; done; )
            axil_read(REG_CNT_SEG_IN, data, response, done);
          axil_unlock();
          helper_done = 1'b1;
        end
      join_none
      repeat (3)
        @(posedge axil_clk);
      axil_reset_begin();
      repeat (4)
        @(negedge axil_clk);
      while (!helper_done)
        @(negedge axil_clk);
      axil_reset_end(1'b1);
      stop_traffic();
      drain();
      check_counters();
      load_key(conn_of(2), key_for(1'b1), 1'b1);
      checked_traffic(0, 8, 8, 300);

      // key commit cut by an axil reset at edge 2, then edge 1
      cut_commit(2);
      cut_commit(1);
      close_run();
    endtask

    // A commit to connection 1 whose CMD write is accepted at edge 1 or 2 of an axil reset. Connection 1 may end
    // with its old entry or the staged one, and no other connection may change.
    static task cut_commit(int accept_edge);
      logic [255:0] key_a;
      logic [255:0] key_b;
      logic [255:0] key_c;
      AxilRequest request;
      Message named;
      Message other;
      Message victim;
      key_a = key_for(1'b0);
      key_b = key_for(1'b0);
      key_c = key_for(1'b0);
      load_key(0, key_a, 1'b0);
      load_key(1, key_b, 1'b0);
      load_key(2, key_for(1'b1), 1'b1);

      // CMD write held into the reset
      request = new();
      request.write = 1'b1;
      request.address = REG_CMD;
      request.data = 32'h1;
      request.strobes = 4'hf;
      request.through_reset = 1'b1;
      axil_lock();
      stage_key(1, key_c, 1'b0);

      // The master offers a queued request at the next falling edge of axil_clk. Queued ahead of the reset level,
      // the write is offered a cycle before the reset falls and is accepted at edge 1. Queued after it, the write
      // and the reset start together and it is accepted at edge 2.
      @(negedge axil_clk);
      #0.01;
      if (accept_edge == 1) begin
        axil_requests.push_back(request);
        axil_reset_begin();
      end else begin
        axil_reset_begin();
        axil_requests.push_back(request);
      end
      repeat (3)
        @(negedge axil_clk);
      axil_reset_end();
      while (!request.finished)
        @(posedge axil_clk);
      axil_unlock();
      if (request.reset_edge != accept_edge)
        fail($sformatf("bench: CMD write meant for edge %0d of the axil reset was accepted at edge %0d", accept_edge,
                       request.reset_edge));
      repeat (100)
        @(posedge clk);

      // connection 1 and a bystander
      named = new_message(1, 100);
      add_alternative(named, key_c, aes_encrypt(key_c, 1'b0, '0));
      queue_message(named, 100);
      other = new_message(2, 100);
      queue_message(other, 100);
      drain();
      case (named.key_choice)
        0: $display("commit cut at edge %0d: connection 1 kept its old key", accept_edge);
        1: $display("commit cut at edge %0d: connection 1 took the staged key", accept_edge);
        default: fail($sformatf("commit cut at edge %0d: connection 1 took neither its old key nor the staged one",
                                accept_edge));
      endcase

      // connection 1 committed again, connection 0 still on key A
      load_key(1, key_for(1'b0), 1'b0);
      victim = new_message(0, 100);
      add_alternative(victim, '0, '0);
      queue_message(victim, 100);
      queue_message(new_message(1, 100), 100);
      drain();
      if (victim.key_choice == 1)
        fail($sformatf("commit to connection 1 cut at edge %0d: connection 0 encrypts under the all-zero key with H = 0",
                       accept_edge));
    endtask

    static task setup_keys_after_reset(int first, int count);
      for (int i = first; i < first + count; i++)
        load_key(conn_of(i), key_for(conn_aes256[conn_of(i)]), conn_aes256[conn_of(i)]);
    endtask

    static task checked_traffic(int first, int count, int messages, int max_size);
      random_traffic(first, count, messages, max_size);
      drain();
      check_counters();
    endtask

    // Key commit for the reset sweep: the CMD write may be cut off, and its start is marked.

    static task sweep_commit(input int conn, input logic [255:0] key, output logic [1:0] response,
                                output bit done);
      block_t hash_key;
      hash_key = aes_encrypt(key, 1'b0, '0);
      axil_lock();
      for (int word = 0; word < 4; word++)
        axil_write(REG_KEY0 + 12'(4*word), key[32*word +: 32], 4'hf, response, done);
      for (int word = 0; word < 4; word++)
        axil_write(REG_HASH0 + 12'(4*word), hash_key[32*word +: 32], 4'hf, response, done);
      axil_write(REG_KEY_CONN, 32'(conn), 4'hf, response, done);
      cmd_start = cycle;
      axil_write(REG_CMD, 32'h1, 4'hf, response, done);
      axil_unlock();
    endtask

    static task both_resets();
      @(negedge axil_clk);
      #0.01;
      core_reset_active = 1'b1;
      core_reset_level = 1'b1;
      axil_reset_level = 1'b1;
      repeat (3)
        @(negedge clk);
      core_reset_end();
      repeat (4)
        @(negedge clk);
      #0.01;
      axil_reset_level = 1'b0;
    endtask

    static task run_reset_len();
      int span;
      int conn;
      max_cycles = 150000;
      setup_keys(0, 8, 2);

      // minimum length from a random state: core, axil, then both
      for (int kind = 0; kind < 3; kind++) begin
        fork
          random_traffic(0, 8, 40, 900);
        join_none
        repeat ($urandom_range(1500, 300))
          @(posedge clk);
        if (kind != 1)
          stop_traffic();
        case (kind)
          0: core_reset(4);
          1: axil_reset(4);
          default: both_resets();
        endcase
        if (kind == 1)
          stop_traffic();
        drain();
        if (kind != 1)
          setup_keys_after_reset(0, 8);
        checked_traffic(0, 8, 10, 400);
      end

      // length of a commit handshake, from the CMD write to its response
      conn = conn_of(1);
      begin
        logic [1:0] response;
        bit done;
        sweep_commit(conn, key_for(1'b0), response, done);
        span = int'(cycle - cmd_start);
        if (!done || response !== OKAY)
          fail("key commit for the sweep failed");
        $display("key commit takes %0d cycles from the CMD write to its response", span);
      end

      // each reset asserted in each cycle of the commit
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset <= span + 1; offset++) begin
          helper_done = 1'b0;
          fork
            begin
              logic [1:0] response;
              bit done;
              sweep_commit(conn, key_for(1'b0), response, done);
              if (done && response !== OKAY)
                fail($sformatf("commit with a reset %0d cycles into it answered %0d", offset, response));
              if (!done && kind == 0)
                fail($sformatf("commit with a core reset %0d cycles into it was not answered", offset));
              helper_done = 1'b1;
            end
          join_none
          while (cmd_start < 0 || cycle < cmd_start + offset)
            @(posedge clk);
          if (kind == 0)
            core_reset(4);
          else
            axil_reset(4);
          while (!helper_done)
            @(posedge clk);
          cmd_start = -1;
          load_key(conn, key_for(1'b0), 1'b0);
          queue_message(new_message(conn, 40), 40);
          if (kind == 0)
            setup_keys_after_reset(2, 1);
          queue_message(new_message(conn_of(2), 20), 20);
          drain();
        end
      check_counters();
      close_run();
    endtask

    static task run_regs();
      logic [31:0] data;
      logic [1:0] response;
      Message message;
      max_cycles = 60000;
      setup_keys(0, 8, 0);

      // back-to-back events
      patch_ready_hold = 1'b1;
      seg_ready_hold = 1'b1;
      for (int i = 0; i < 8; i++)
        queue_message(new_message(conn_of(i), 16), 16);
      while (desc_q.size() > 0 || desc_current != null)
        @(posedge clk);
      repeat (300)
        @(posedge clk);
      expect_reg(REG_CNT_SEG_IN, 32'(exp_seg_in), "CNT_SEG_IN with outputs held");
      expect_reg(REG_CNT_SEG_OUT, 32'd0, "CNT_SEG_OUT with outputs held");
      seg_ready_hold = 1'b0;
      repeat (300)
        @(posedge clk);
      patch_ready_hold = 1'b0;
      drain();
      check_counters();

      // one-beat middle segments held on every lane, then released together
      begin
        Message open_messages [$];
        seg_ready_hold = 1'b1;
        for (int i = 0; i < 4; i++) begin
          message = new_message(conn_of(i), 48);
          void'(queue_segment(message, 0, 16));
          void'(queue_segment(message, 16, 16));
          open_messages.push_back(message);
        end
        repeat (400)
          @(posedge clk);
        seg_ready_hold = 1'b0;
        drain();
        check_counters();
        foreach (open_messages[i])
          void'(queue_segment(open_messages[i], 32, 16));
        drain();
      end

      // merge order with beats waiting in every lane
      seg_ready_hold = 1'b1;
      for (int i = 0; i < 4; i++)
        queue_message(new_message(conn_of(i), 1448), 1448);
      while (desc_q.size() > 0 || desc_current != null)
        @(posedge clk);
      repeat (400)
        @(posedge clk);
      beat_tids.delete();
      trace_beats = 1'b1;
      seg_ready_hold = 1'b0;
      repeat (MERGE_ROUNDS * 4 + 12)
        @(posedge clk);
      trace_beats = 1'b0;
      if (beat_tids.size() < MERGE_ROUNDS * 4 + 2)
        fail($sformatf("merge order: only %0d beats left in the first cycles after the hold", beat_tids.size()));

      // The first two beats filled the output register before the other lanes had any.
      for (int i = 3; i < beat_tids.size() && i < MERGE_ROUNDS * 4 + 2; i++)
        if (beat_tids[i] != next_turn(beat_tids[i-1])) begin
          fail($sformatf("merge order: beat %0d after the hold came from lane %0d, after lane %0d", i, beat_tids[i],
                         beat_tids[i-1]));
          break;
        end
      drain();

      // error counters
      void'(queue_segment(new_message(conn_of(0), 40), 0, 0));
      message = new_message(conn_of(1), 37);
      void'(queue_segment(message, 0, 37, 1'b0, FRAME_KEEP));
      message = new_message(conn_of(2), 20);
      void'(queue_segment(message, 0, 20, 1'b0, FRAME_NO_LAST));
      message = new_message(conn_of(3), 48);
      void'(queue_segment(message, 0, 48, 1'b0, FRAME_EARLY_LAST));
      message = new_message(conn_of(4), 3000);
      void'(queue_segment(message, 0, 1000));
      void'(queue_segment(message, 1200, 1000));
      void'(queue_segment(message, 2200, 800));
      message.tag_known = 1'b0;
      exp_err_order++;
      message = new_message(conn_of(5), 64);
      void'(queue_segment(message, 0, 64, 1'b0, FRAME_GOOD, 4096));
      drain();
      check_counters();

      // counter clear, commit and clear together
      reg_write_okay(REG_CMD, 32'h2);
      forget_counts();
      check_counters();
      load_key(conn_of(6), key_for(1'b0), 1'b0);
      queue_message(new_message(conn_of(6), 50), 50);
      drain();
      reg_write_okay(REG_KEY_CONN, 32'(conn_of(6)));
      reg_write(REG_CMD, 32'h3, response);
      if (response !== OKAY)
        fail($sformatf("commit and clear answered %0d", response));
      forget_counts();
      check_counters();

      // undefined and read-only addresses
      foreach (UNDEFINED_ADDRESSES[i]) begin
        logic [11:0] address;
        address = UNDEFINED_ADDRESSES[i];
        reg_write(address, 32'hffffffff, response);
        if (response !== OKAY)
          fail($sformatf("write to undefined 0x%03h answered %0d", address, response));
        expect_reg(address, 32'h0, "undefined address");
      end
      reg_write_okay(REG_ID, 32'h0);
      expect_reg(REG_ID, ID_VALUE, "ID after a write");
      reg_write_okay(REG_CONFIG, 32'h0);
      reg_write_okay(REG_CNT_SEG_OUT, 32'h1234);
      expect_reg(REG_CNT_SEG_OUT, 32'(exp_seg_out), "CNT_SEG_OUT after a write");

      // byte strobes
      for (int word = 0; word < 12; word++) begin
        logic [11:0] address;
        logic [31:0] value;
        address = (word < 8) ? REG_KEY0 + 12'(4*word) : REG_HASH0 + 12'(4*(word - 8));
        reg_write_okay(address, 32'h11223344);
        value = 32'h11223344;
        for (int strobes = 0; strobes < 16; strobes++) begin
          logic [31:0] written;
          written = {$urandom()};
          reg_write_okay(address, written, 4'(strobes));
          for (int lane = 0; lane < 4; lane++)
            if (strobes[lane])
              value[8*lane +: 8] = written[8*lane +: 8];
          if (word == 0 || word == 11 || strobes == 15)
            expect_reg(address, value, "key register after a strobed write");
        end
      end
      reg_write_okay(REG_KEY_CONN, 32'hffffffff);
      expect_reg(REG_KEY_CONN, 32'h000000ff, "KEY_CONN");
      reg_write_okay(REG_KEY_CONN, 32'h00001234, 4'b0010);
      expect_reg(REG_KEY_CONN, 32'h000000ff, "KEY_CONN after a strobed write to byte 1");
      reg_write_okay(REG_KEY_CONN, 32'h00000034, 4'b0001);
      expect_reg(REG_KEY_CONN, 32'h00000034, "KEY_CONN after a strobed write to byte 0");

      // STATUS while a segment is held
      seg_ready_hold = 1'b1;
      queue_message(new_message(conn_of(7), 200), 200);
      while (!m_axis_seg_tvalid)
        @(posedge clk);
      reg_read(REG_STATUS, data);
      if (data[8] !== 1'b1 || data[7:4] == 4'h0 || data[0] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08h with a segment held", data));
      seg_ready_hold = 1'b0;
      drain();

      // STATUS with a patch record or a segment's end still to be sent
      status_busy();
      close_run();
    endtask

    static task expect_status_busy(string moment);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data[8] !== 1'b1 || data[0] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08h while %s, expected bit 8 set", data, moment));
    endtask

    static task status_busy();
      Message message;
      load_key(0, key_for(1'b0), 1'b0);
      load_key(1, key_for(1'b0), 1'b0);

      // record held by patch_ready after its segment left
      seg_ready_hold = 1'b1;
      patch_ready_hold = 1'b1;
      message = new_message(0, 3000);
      queue_message(message, 3000);
      while (!m_axis_seg_tvalid)
        @(posedge clk);
      repeat (100)
        @(posedge clk);
      seg_ready_hold = 1'b0;
      while (message.pending_segments > 0 || !patch_valid)
        @(posedge clk);
      repeat (20)
        @(posedge clk);
      expect_status_busy("a patch record waits for patch_ready");
      if (!patch_valid || message.patched)
        fail("bench: the patch record left during the STATUS read");
      patch_ready_hold = 1'b0;
      wait_message_done(message);
      check_idle();

      // segment held at the output after its record left
      message = new_message(1, 60);
      void'(queue_segment(message, 0, 50));
      drain();
      seg_ready_hold = 1'b1;
      void'(queue_segment(message, 50, 10));
      while (!message.patched)
        @(posedge clk);
      repeat (20)
        @(posedge clk);
      expect_status_busy("a segment waits at the output after its patch record");
      if (message.pending_segments == 0)
        fail("bench: the held segment left during the STATUS read");
      seg_ready_hold = 1'b0;
      drain();
      check_idle();
    endtask

    // Lane after the given one, in turn among the lanes seen after a held output
    static function int next_turn(int tid);
      bit seen [4];
      for (int lane = 0; lane < 4; lane++)
        seen[lane] = 1'b0;
      for (int i = 2; i < beat_tids.size(); i++)
        seen[beat_tids[i]] = 1'b1;
      for (int step = 1; step <= 4; step++)
        if (seen[(tid + step) % 4])
          return (tid + step) % 4;
      return tid;
    endfunction

    static function void forget_counts();
      exp_seg_in = 0;
      exp_seg_out = 0;
      exp_patch = 0;
      exp_err_desc = 0;
      exp_err_framing = 0;
      exp_err_retx_tag = 0;
      exp_err_order = 0;
      exp_key_reject = 0;
    endfunction

    static task run_short();
      int file;
      string line;
      max_cycles = 80000;
      setup_keys(0, 8, 2);

      // single-segment messages of 1 to 40 bytes
      for (int size = 1; size <= 40; size++)
        queue_message(new_message(conn_of(size % 8), size), size);
      drain();

      // short multi-segment messages with boundaries inside blocks
      for (int i = 0; i < 16; i++) begin
        Message message;
        int size;
        size = $urandom_range(111, 20);
        message = new_message(conn_of(i % 8), size);
        queue_message(message, $urandom_range(size / 2, 3));
      end
      drain();

      // typed-in GCM vectors end to end: the ciphertext must match, the tag uses the header as AAD
      file = $fopen("tests/cases/gcm_vectors.txt", "r");
      while (file != 0 && $fgets(line, file) > 0) begin
        string kind;
        int bits;
        string key_text;
        string iv_text;
        string aad_text;
        string plain_text;
        string cipher_text;
        string tag_text;
        Message message;
        byte_q vector_cipher;
        int conn;
        if ($sscanf(line, "%s %d %s %s %s %s %s %s", kind, bits, key_text, iv_text, aad_text, plain_text, cipher_text,
                    tag_text) != 8 || kind != "gcm" || aad_text != ".")
          continue;
        conn = conn_of(9);
        load_key(conn, bytes_to_key(hex_bytes(key_text)), bits == 256);
        message = new_message(conn, 0, hex_bytes(plain_text));
        message.nonce = 96'(bytes_to_block(hex_bytes(iv_text)));
        seal_message(message);
        vector_cipher = hex_bytes(cipher_text);
        if (message.cipher != vector_cipher)
          fail("bench: reference ciphertext differs from the typed-in vector");
        queue_message(message, message.plain.size() > 32 ? 40 : 16);
        drain();
      end
      if (file != 0)
        $fclose(file);
      close_run();
    endtask

    static task run_random();
      max_cycles = 150000;
      desc_gap_pct = 20;
      pay_gap_pct = 20;
      seg_ready_pct = 70;
      patch_ready_pct = 50;
      setup_keys(0, 12, 2);
      random_traffic(0, 12, 50, 1600, 15);
      drain();
      for (int i = 0; i < 4; i++)
        setup_keys(i, 1, 2);
      random_traffic(0, 12, 40, 300, 20);
      close_run();
    endtask

  endclass

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int conn = 0; conn < 256; conn++) begin
      conn_key[conn] = '0;
      conn_aes256[conn] = 1'b0;
      conn_key_valid[conn] = 1'b0;
    end
    Bench::check_reference();
    Bench::startup();
    case (test_name)
      "virus": Bench::run_virus();
      "stream128": Bench::run_stream128();
      "handoff": Bench::run_handoff();
      "order": Bench::run_order();
      "retx": Bench::run_retx();
      "patch": Bench::run_patch();
      "keys": Bench::run_keys();
      "resets": Bench::run_resets();
      "reset_len": Bench::run_reset_len();
      "regs": Bench::run_regs();
      "short": Bench::run_short();
      "random": Bench::run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
