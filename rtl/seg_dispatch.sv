// Segment dispatcher: descriptor intake, lane choice, ordering table and payload routing.
module seg_dispatch
  import gcm_pkg::*;
(
  input  logic                      clk,
  input  logic                      srst_n,
  input  logic                      test_mode,

  // DESCRIPTORS AND PAYLOAD
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DESC_W-1:0]         desc_data,
  input  logic                      s_axis_pay_tvalid,
  output logic                      s_axis_pay_tready,
  input  logic [127:0]              s_axis_pay_tdata,
  input  logic [15:0]               s_axis_pay_tkeep,
  input  logic                      s_axis_pay_tlast,

  // LANE JOBS AND PAYLOAD
  output logic [3:0]                job_valid,
  input  logic [3:0]                job_ready,
  output logic [3:0][DESC_W-1:0]    job_data,
  output logic [3:0]                pay_valid,
  input  logic [3:0]                pay_ready,
  output logic [3:0][127:0]         pay_data,
  input  logic [3:0]                ct_beat,

  // STATE LOADS
  output logic [3:0]                load_allow,
  output logic [3:0]                load_first,
  input  logic [3:0]                load_grant,
  input  logic [3:0]                load_done,
  input  logic [3:0]                save_seen,
  input  logic [3:0][7:0]           save_seen_conn,

  // RELEASES
  input  logic                      state_release,
  input  logic [1:0]                state_release_lane,
  input  logic [7:0]                state_release_conn,
  input  logic                      tag_release,
  input  logic [1:0]                tag_release_lane,
  input  logic [7:0]                tag_release_conn,

  // OUTPUT JOBS
  output logic [3:0]                out_present,
  output logic [3:0]                out_header,
  output logic [3:0]                out_signature,
  output logic [3:0][TUSER_W-1:0]   out_tuser,
  output logic [3:0][3:0]           out_tail,
  output logic [3:0][95:0]          out_nonce,
  output logic [3:0][31:0]          out_msg_len,
  output logic [3:0][63:0]          out_session,
  input  logic [3:0]                out_done,
  output logic                      slot_clear,
  output logic [7:0]                slot_clear_id,

  // KEY COMMIT LOCK
  input  logic                      lock_request,
  input  logic [7:0]                lock_conn,
  output logic                      lock_granted,
  output logic                      lock_refused,
  input  logic                      lock_release,

  // STATUS AND EVENTS
  output logic [3:0]                lane_busy,
  output logic                      segment_in_flight,
  input  logic                      records_pending,
  input  logic                      output_pending,
  output logic                      event_segment_in,
  output logic                      event_desc_error,
  output logic                      event_framing_error,
  output logic                      handoff_valid,
  output logic [15:0]               handoff_cycles
);

  localparam int RECORD_W = 8 + 8 + 2 + 1 + 32 + 4 + 96 + 32 + 64;
  localparam int ROUTE_DEPTH = 4;

  // Output fields of a job word, conn in the low byte
  function automatic logic [RECORD_W-1:0] record_of(input logic [DESC_W-1:0] job);
    return {job[D_SESSION +: 64], job[D_MSG_LEN +: 32], job[D_NONCE +: 96], job[D_LENGTH +: 4],
            job[D_OFFSET +: 32], job[D_RETX], job[D_KIND +: 2], job[D_SLOT +: 8], job[D_CONN +: 8]};
  endfunction

  function automatic logic [15:0] keep_mask(input logic [3:0] tail);
    logic [15:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[index] = (tail == 4'd0) || (4'(index) < tail);
    end
    return mask;
  endfunction

  // ===========================================================================
  // DESCRIPTOR INTAKE
  // ===========================================================================

  logic              held_valid;
  logic              held_fresh;
  logic [DESC_W-1:0] held;
  logic              held_take;
  logic              desc_accept;
  logic              desc_clock;

  assign desc_accept = desc_valid & desc_ready;

  logic held_empty;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held_valid <= 1'b0;
      held_fresh <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held_valid <= desc_accept | (held_valid & !held_take);
      held_fresh <= desc_accept;
      desc_ready <= !(desc_accept | (held_valid & !held_take));
    end
  end

  clock_gate u_desc_gate (
    .clk     (clk),
    .en      (desc_accept),
    .test_en (test_mode),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    held <= desc_data;
    held_empty <= (desc_data[D_LENGTH +: 16] == 16'd0);
  end

  logic [7:0]  held_conn;
  logic [7:0]  held_slot;
  logic [1:0]  held_kind;
  logic        held_retx;
  logic [31:0] held_offset;
  logic [15:0] held_length;
  logic        held_first;

  assign held_conn = held[D_CONN +: 8];
  assign held_slot = held[D_SLOT +: 8];
  assign held_kind = held[D_KIND +: 2];
  assign held_retx = held[D_RETX];
  assign held_length = held[D_LENGTH +: 16];
  assign held_first = !held_retx && (held_kind == KIND_SINGLE || held_kind == KIND_FIRST);
  assign held_offset = held_first ? 32'd0 : held[D_OFFSET +: 32];

  // ===========================================================================
  // JOB TABLE
  // ===========================================================================

  // Two entries a lane, one for the running job and one for the next. An
  // entry stays until its output is done and, unless retransmitted, until its
  // save or tag has released the connection.
  logic [3:0][1:0]        entry_valid;
  logic [3:0][1:0]        entry_owner;
  logic [3:0][1:0]        entry_loaded;
  logic [3:0][1:0]        entry_released;
  logic [3:0][1:0]        entry_out_done;
  logic [3:0][1:0]        entry_retx;
  logic [3:0][1:0]        entry_first;
  logic [3:0][1:0]        entry_timing;
  logic [3:0][1:0]        entry_header;
  logic [3:0][1:0]        entry_signature;
  logic [3:0][1:0][15:0]  entry_handoff;
  logic [3:0][1:0][7:0]   entry_conn;
  logic [3:0][1:0][RECORD_W-1:0] entry_record;
  logic [3:0]             oldest;          // older entry of the lane when both are valid
  logic [3:0]             newest;          // entry last allocated, held in the job register
  logic [3:0]             granted_entry;   // entry whose state answer is pending

  // Current output and load entry of each lane, kept in flops
  logic [3:0]      out_index;
  logic [3:0]      load_index;
  logic [3:0]      load_present;
  logic [3:0][1:0] lane_count;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = 2'(entry_valid[lane][0]) + 2'(entry_valid[lane][1]);
    end
  end

  // RELEASE AND PROMOTION
  // A release marks its connection's owner entry in its lane. A lane's
  // releases need not come in job order, since a tag write can wait for room
  // in the patch queue while the lane's next job saves, and a save and a tag
  // of one lane can be released in the same cycle.
  logic [3:0][1:0] release_now;
  logic [3:0][1:0] promote_now;
  logic [3:0][1:0] unreleased;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        logic state_match;
        logic tag_match;
        state_match = state_release && state_release_conn == entry_conn[lane][entry];
        tag_match = tag_release && tag_release_conn == entry_conn[lane][entry];
        unreleased[lane][entry] = entry_valid[lane][entry] && !entry_retx[lane][entry]
                                  && !entry_released[lane][entry];
        release_now[lane][entry] = unreleased[lane][entry] && entry_owner[lane][entry]
                                   && ((state_match && state_release_lane == 2'(lane))
                                       || (tag_match && tag_release_lane == 2'(lane)));
        promote_now[lane][entry] = unreleased[lane][entry] && !entry_owner[lane][entry]
                                   && (state_match || tag_match);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_allow[lane] = load_present[lane]
                         && (entry_owner[lane][load_index[lane]] || promote_now[lane][load_index[lane]]);
      load_first[lane] = entry_first[lane][load_index[lane]];
    end
  end

  // CONNECTION LOOKUP
  // The hold for a connection that has an owner and a waiter is taken from
  // the previous cycle's table. A release since then only delays the
  // descriptor by a cycle, and no entry of the held descriptor's connection
  // can be added meanwhile, because the held descriptor is the only one.
  logic conn_has_owner;
  logic conn_has_waiter;
  logic conn_locked;

  always_comb begin
    conn_has_owner = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (unreleased[lane][entry] && !release_now[lane][entry] && entry_conn[lane][entry] == held_conn) begin
          conn_has_owner = 1'b1;
        end
      end
    end
  end

  logic [2:0] holders;

  always_comb begin
    holders = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        holders = holders + 3'(unreleased[lane][entry] && entry_conn[lane][entry] == held_conn);
      end
    end
  end

  always_ff @(posedge clk) begin
    conn_has_waiter <= (holders > 3'd1);
  end

  // ===========================================================================
  // LANE CHOICE AND DISPATCH
  // ===========================================================================

  // Payload reaches the lanes in descriptor order, so a segment given to a
  // lane whose staging is still full holds the payload path until that lane
  // drains, while the others starve. A descriptor therefore goes to the open
  // lane with the fewest beats left to encrypt, and only once that lane is
  // within BACKLOG_LIMIT beats of running dry. The limit leaves the lane time
  // to fetch and expand the next key.
  //
  // A lane with nothing left to encrypt gets its job only when the job's
  // payload starts to move, so that its keystream starts with its payload.
  // Lanes whose keystreams start together stay in step, as the cipher never
  // waits, and the second of two lanes in step spends nearly its whole
  // keystream queue waiting for the first lane's slow tail.
  localparam int BACKLOG_LIMIT = 16;

  logic [3:0]       lane_open;
  logic [3:0][13:0] backlog;      // beats dispatched and not yet returned as ciphertext
  logic [3:0]       ct_beat_q;    // ct_beat registered at the lane edge
  logic [3:0][3:0]  lighter;      // lighter[a][b]: lane a runs dry before lane b
  logic [3:0]       hungry;
  logic [3:0]       idle;         // every dispatched beat returned as ciphertext
  logic [3:0]       job_deferred; // job waits in the job register for its payload
  logic [3:0]       routing_to;   // lane of the segment being routed
  logic [12:0]      held_beats;
  logic [1:0]       choice;
  logic             route_full;
  logic             dispatch;
  logic             lock_active;
  logic [7:0]       locked_conn;

  assign held_beats = 13'(({1'b0, held_length} + 17'd15) >> 4);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_open[lane] = (lane_count[lane] != 2'd2) && !job_valid[lane] && !job_deferred[lane];
    end
    choice = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      logic first;
      first = lane_open[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && lane_open[other] && !lighter[lane][other]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        choice = 2'(lane);
      end
    end
  end

  // The comparisons run a cycle behind the counts. That is safe because two
  // dispatches are at least three cycles apart. Ties go to the lower lane.
  // A returned beat is counted a cycle after it leaves the lane: the lanes sit
  // far from the dispatcher, and the count then starts from a register. The
  // count is a beat high for that cycle, which only delays a choice, and it
  // cannot wrap, since a beat returns long after its descriptor was counted.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ct_beat_q <= '0;
      backlog <= '0;
      lighter <= '0;
      hungry <= '0;
      idle <= '1;
    end else begin
      ct_beat_q <= ct_beat;
      for (int lane = 0; lane < 4; lane++) begin
        backlog[lane] <= backlog[lane] + ((dispatch && choice == 2'(lane)) ? 14'(held_beats) : 14'd0)
                         - 14'(ct_beat_q[lane]);
        hungry[lane] <= (backlog[lane] <= 14'(BACKLOG_LIMIT));
        idle[lane] <= (backlog[lane] == 14'd0);
        for (int other = 0; other < 4; other++) begin
          lighter[lane][other] <= (backlog[lane] < backlog[other]) || (backlog[lane] == backlog[other] && lane < other);
        end
      end
    end
  end

  // A descriptor waits one cycle in the intake, for its connection lookup.
  assign conn_locked = lock_active && locked_conn == held_conn;
  assign dispatch = held_valid && !held_fresh && !held_empty && !conn_locked && !route_full
                    && lane_open[choice] && hungry[choice] && (held_retx || !conn_has_waiter);
  assign held_take = dispatch || (held_valid && held_empty);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      event_segment_in <= 1'b0;
      event_desc_error <= 1'b0;
      slot_clear <= 1'b0;
    end else begin
      event_segment_in <= held_fresh && !held_empty;
      event_desc_error <= held_valid && held_empty;
      slot_clear <= dispatch && held_first;
    end
  end

  always_ff @(posedge clk) begin
    slot_clear_id <= held_slot;
  end

  // ENTRY CONTROL
  logic [3:0][1:0] allocate;
  logic [3:0][1:0] done_mark;
  logic [3:0][1:0] start_timing;
  logic [3:0][1:0] valid_next;
  logic [3:0][1:0] loaded_next;
  logic [3:0][1:0] released_next;
  logic [3:0][1:0] out_done_next;
  logic [3:0][1:0] retx_next;
  logic [3:0]      oldest_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic free_index;
      free_index = entry_valid[lane][0];
      for (int entry = 0; entry < 2; entry++) begin
        logic match_save;
        logic out_mark;
        logic load_mark;
        allocate[lane][entry] = dispatch && choice == 2'(lane) && free_index == 1'(entry);
        out_mark = out_done[lane] && out_index[lane] == 1'(entry);
        load_mark = load_grant[lane] && load_index[lane] == 1'(entry);
        done_mark[lane][entry] = load_done[lane] && granted_entry[lane] == 1'(entry);
        match_save = 1'b0;
        for (int source = 0; source < 4; source++) begin
          match_save = match_save || (save_seen[source] && save_seen_conn[source] == entry_conn[lane][entry]);
        end
        start_timing[lane][entry] = match_save && unreleased[lane][entry] && !entry_owner[lane][entry];

        if (allocate[lane][entry]) begin
          valid_next[lane][entry] = 1'b1;
          loaded_next[lane][entry] = 1'b0;
          released_next[lane][entry] = 1'b0;
          out_done_next[lane][entry] = 1'b0;
          retx_next[lane][entry] = held_retx;
        end else begin
          loaded_next[lane][entry] = entry_loaded[lane][entry] || load_mark;
          released_next[lane][entry] = entry_released[lane][entry] || release_now[lane][entry];
          out_done_next[lane][entry] = entry_out_done[lane][entry] || out_mark;
          retx_next[lane][entry] = entry_retx[lane][entry];
          valid_next[lane][entry] = entry_valid[lane][entry]
                                    && !(out_done_next[lane][entry] && (entry_retx[lane][entry] || released_next[lane][entry]));
        end
      end

      if (allocate[lane][0] || allocate[lane][1]) begin
        oldest_next[lane] = (valid_next[lane] == 2'b11) ? !allocate[lane][1] : allocate[lane][1];
      end else begin
        oldest_next[lane] = oldest[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_valid <= '0;
      entry_owner <= '0;
      entry_loaded <= '0;
      entry_released <= '0;
      entry_out_done <= '0;
      entry_retx <= '0;
      entry_first <= '0;
      entry_timing <= '0;
      oldest <= '0;
      newest <= '0;
      granted_entry <= '0;
      out_index <= '0;
      load_index <= '0;
      out_present <= '0;
      load_present <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_loaded <= loaded_next;
      entry_released <= released_next;
      entry_out_done <= out_done_next;
      entry_retx <= retx_next;
      oldest <= oldest_next;
      for (int lane = 0; lane < 4; lane++) begin
        logic older;
        logic newer;
        for (int entry = 0; entry < 2; entry++) begin
          if (allocate[lane][entry]) begin
            entry_owner[lane][entry] <= !held_retx && !conn_has_owner;
            entry_first[lane][entry] <= held_first;
            entry_timing[lane][entry] <= 1'b0;
            newest[lane] <= 1'(entry);
          end else begin
            entry_owner[lane][entry] <= entry_owner[lane][entry] || promote_now[lane][entry];
            entry_timing[lane][entry] <= (entry_timing[lane][entry] && !done_mark[lane][entry])
                                         || start_timing[lane][entry];
          end
        end

        if (load_grant[lane]) begin
          granted_entry[lane] <= load_index[lane];
        end

        // The oldest entry that still owes each event
        older = oldest_next[lane];
        newer = !oldest_next[lane];
        if (valid_next[lane][older] && !out_done_next[lane][older]) begin
          out_index[lane] <= older;
          out_present[lane] <= 1'b1;
        end else begin
          out_index[lane] <= newer;
          out_present[lane] <= valid_next[lane][newer] && !out_done_next[lane][newer];
        end
        if (valid_next[lane][older] && !retx_next[lane][older] && !loaded_next[lane][older]) begin
          load_index[lane] <= older;
          load_present[lane] <= 1'b1;
        end else begin
          load_index[lane] <= newer;
          load_present[lane] <= valid_next[lane][newer] && !retx_next[lane][newer] && !loaded_next[lane][newer];
        end
      end
    end
  end

  // ENTRY FIELDS
  // The newest entry of a lane is read from its job register. The other one
  // is copied out of the job register when the next job replaces it, unless
  // it was already the older entry.
  logic new_signature;
  logic new_header;

  assign new_signature = held_retx && held_offset == 32'd0;
  assign new_header = held_first || new_signature;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (allocate[lane][entry]) begin
          entry_header[lane][entry] <= new_header;
          entry_signature[lane][entry] <= new_signature;
        end
      end
    end
  end

  // Output job fields
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [RECORD_W-1:0] record;
      record = entry_record[lane][out_index[lane]];
      out_tuser[lane] = {record[7:0], record[15:8], record[18], record[17:16], record[50:19]};
      out_tail[lane] = record[54:51];
      out_nonce[lane] = record[150:55];
      out_msg_len[lane] = record[182:151];
      out_session[lane] = record[246:183];
      out_signature[lane] = entry_signature[lane][out_index[lane]];
      out_header[lane] = entry_header[lane][out_index[lane]];
    end
  end

  // HAND-OFF TIMING
  // Each waiting entry counts from the save of its connection to the lane's
  // accept of the state, saturating at 16 bits. The largest of the lanes'
  // results is taken one cycle later.
  logic [3:0]       lane_report;
  logic [3:0][15:0] lane_report_cycles;
  logic [15:0]      pair_low;
  logic [15:0]      pair_high;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (start_timing[lane][entry]) begin
          entry_handoff[lane][entry] <= 16'd2;
        end else if (entry_handoff[lane][entry] != '1) begin
          entry_handoff[lane][entry] <= entry_handoff[lane][entry] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_report <= '0;
      handoff_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_report[lane] <= load_done[lane] && entry_timing[lane][granted_entry[lane]];
      end
      handoff_valid <= (lane_report != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_report_cycles[lane] <= entry_handoff[lane][granted_entry[lane]];
    end
  end

  always_comb begin
    logic [15:0] first;
    logic [15:0] second;
    first = lane_report[0] ? lane_report_cycles[0] : 16'd0;
    second = lane_report[1] ? lane_report_cycles[1] : 16'd0;
    pair_low = (first > second) ? first : second;
    first = lane_report[2] ? lane_report_cycles[2] : 16'd0;
    second = lane_report[3] ? lane_report_cycles[3] : 16'd0;
    pair_high = (first > second) ? first : second;
  end

  always_ff @(posedge clk) begin
    handoff_cycles <= (pair_low > pair_high) ? pair_low : pair_high;
  end

  // ===========================================================================
  // JOB OUTPUT REGISTERS
  // ===========================================================================

  logic [DESC_W-1:0] job_word;

  always_comb begin
    job_word = held;
    job_word[D_OFFSET +: 32] = held_offset;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_job
    logic job_load;
    logic job_clock;

    assign job_load = dispatch && choice == 2'(lane);

    // A deferred job goes out with the first beat of its payload. A lane is
    // idle only after all its earlier payload was routed, so the next segment
    // routed to it is the deferred job's.
    logic job_release;

    assign job_release = job_deferred[lane] && routing_to[lane];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        job_valid[lane] <= 1'b0;
        job_deferred[lane] <= 1'b0;
      end else begin
        if ((job_load && !idle[lane]) || job_release) begin
          job_valid[lane] <= 1'b1;
        end else if (job_ready[lane]) begin
          job_valid[lane] <= 1'b0;
        end
        if (job_load && idle[lane]) begin
          job_deferred[lane] <= 1'b1;
        end else if (job_release) begin
          job_deferred[lane] <= 1'b0;
        end
      end
    end

    clock_gate u_job_gate (
      .clk     (clk),
      .en      (job_load),
      .test_en (test_mode),
      .gclk    (job_clock)
    );

    logic [DESC_W-1:0] job_hold;

    always_ff @(posedge job_clock) begin
      job_hold <= job_word;
    end

    assign job_data[lane] = job_hold;

    logic                earlier_load;
    logic                earlier_clock;
    logic [RECORD_W-1:0] earlier;

    assign earlier_load = job_load && entry_valid[lane][newest[lane]];

    clock_gate u_earlier_gate (
      .clk     (clk),
      .en      (earlier_load),
      .test_en (test_mode),
      .gclk    (earlier_clock)
    );

    always_ff @(posedge earlier_clock) begin
      earlier <= record_of(job_hold);
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      assign entry_record[lane][entry] = (newest[lane] == 1'(entry)) ? record_of(job_hold) : earlier;
      assign entry_conn[lane][entry] = entry_record[lane][entry][7:0];
    end
  end

  // ===========================================================================
  // KEY COMMIT LOCK
  // ===========================================================================

  logic conn_busy;

  always_comb begin
    conn_busy = held_valid && held_conn == lock_conn;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_valid[lane][entry] && entry_conn[lane][entry] == lock_conn) begin
          conn_busy = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lock_active <= 1'b0;
      lock_granted <= 1'b0;
      lock_refused <= 1'b0;
    end else begin
      lock_granted <= lock_request && !conn_busy;
      lock_refused <= lock_request && conn_busy;
      if (lock_request && !conn_busy) begin
        lock_active <= 1'b1;
      end else if (lock_release) begin
        lock_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lock_request) begin
      locked_conn <= lock_conn;
    end
  end

  // ===========================================================================
  // PAYLOAD ROUTING
  // ===========================================================================

  // Payload input, two entries so that tready is a flop
  localparam int BEAT_W = 128 + 16 + 1;

  logic [BEAT_W-1:0] beat_incoming;
  logic [BEAT_W-1:0] beat_head;
  logic [BEAT_W-1:0] beat_spare;
  logic              head_valid;
  logic              spare_valid;
  logic              beat_push;
  logic              beat_pop;
  logic              head_kept;
  logic              head_load;
  logic              spare_load;
  logic              head_clock;
  logic              spare_clock;

  assign beat_incoming = {s_axis_pay_tlast, s_axis_pay_tkeep, s_axis_pay_tdata};
  assign beat_push = s_axis_pay_tvalid & s_axis_pay_tready;
  assign head_kept = (head_valid & !beat_pop) | (beat_pop & spare_valid);
  assign head_load = (beat_pop & spare_valid) | (beat_push & !head_kept);
  assign spare_load = beat_push & head_kept;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_axis_pay_tready <= 1'b0;
    end else begin
      head_valid <= head_kept | beat_push;
      spare_valid <= (spare_valid & !beat_pop) | spare_load;
      s_axis_pay_tready <= !((head_kept | beat_push) & ((spare_valid & !beat_pop) | spare_load));
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_mode),
    .gclk    (head_clock)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .test_en (test_mode),
    .gclk    (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    beat_head <= (beat_pop & spare_valid) ? beat_spare : beat_incoming;
  end

  always_ff @(posedge spare_clock) begin
    beat_spare <= beat_incoming;
  end

  // Route queue of dispatched segments, in descriptor order
  logic [ROUTE_DEPTH-1:0][1:0]  queued_lane;
  logic [ROUTE_DEPTH-1:0][11:0] queued_beats;   // beats of the segment, less one
  logic [ROUTE_DEPTH-1:0][3:0]  queued_tail;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_pop;

  assign route_full = (queue_count == 3'(ROUTE_DEPTH));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(dispatch);
      queue_count <= queue_count + 3'(dispatch) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      queued_lane[queue_tail] <= choice;
      queued_beats[queue_tail] <= 12'((held_length - 16'd1) >> 4);
      queued_tail[queue_tail] <= held_length[3:0];
    end
  end

  // Segment being routed
  logic        route_valid;
  logic [1:0]  target;
  logic [11:0] route_left;   // beats after the current one
  logic        route_end;
  logic [3:0]  route_tail;
  logic        target_free;

  assign target_free = !pay_valid[target] || pay_ready[target];
  assign beat_pop = route_valid && head_valid && target_free;
  assign queue_pop = (queue_count != '0) && (!route_valid || (beat_pop && route_end));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      route_valid <= 1'b0;
    end else if (queue_pop) begin
      route_valid <= 1'b1;
    end else if (beat_pop && route_end) begin
      route_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      routing_to[lane] = route_valid && target == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      target <= queued_lane[queue_head];
      route_left <= queued_beats[queue_head];
      route_end <= (queued_beats[queue_head] == 12'd0);
      route_tail <= queued_tail[queue_head];
    end else if (beat_pop) begin
      route_left <= route_left - 12'd1;
      route_end <= (route_left == 12'd1);
    end
  end

  // Framing check, one cycle behind the beat
  logic        check_valid;
  logic [15:0] check_keep;
  logic        check_last;
  logic        check_end;
  logic [3:0]  check_tail;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      check_valid <= 1'b0;
      event_framing_error <= 1'b0;
    end else begin
      check_valid <= beat_pop;
      event_framing_error <= check_valid
                             && (check_keep != (check_end ? keep_mask(check_tail) : 16'hFFFF) || check_last != check_end);
    end
  end

  always_ff @(posedge clk) begin
    check_keep <= beat_head[143:128];
    check_last <= beat_head[144];
    check_end <= route_end;
    check_tail <= route_tail;
  end

  // Lane payload registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_pay
    logic pay_load;
    logic pay_clock;
    logic [127:0] pay_hold;

    assign pay_load = beat_pop && target == 2'(lane);

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        pay_valid[lane] <= 1'b0;
      end else if (pay_load) begin
        pay_valid[lane] <= 1'b1;
      end else if (pay_ready[lane]) begin
        pay_valid[lane] <= 1'b0;
      end
    end

    clock_gate u_pay_gate (
      .clk     (clk),
      .en      (pay_load),
      .test_en (test_mode),
      .gclk    (pay_clock)
    );

    always_ff @(posedge pay_clock) begin
      pay_hold <= beat_head[127:0];
    end

    assign pay_data[lane] = pay_hold;
  end

  // ===========================================================================
  // STATUS
  // ===========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_busy[lane] = (lane_count[lane] != 2'd0);
    end
  end

  // A lane's entry is freed when its last beat enters the merge, so the
  // merge's output stage and the tag store's records are counted as well.
  assign segment_in_flight = held_valid || (lane_busy != '0) || records_pending || output_pending;

endmodule
