// Tag store by message slot, patch records and retransmitted Signatures.
module tag_store
  import gcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   test_mode,

  // LANE TAGS
  input  logic [3:0]             tag_valid,
  output logic [3:0]             tag_ready,
  input  logic [3:0][TAG_W-1:0]  tag_data,
  output logic                   release_valid,
  output logic [1:0]             release_lane,
  output logic [7:0]             release_conn,

  // SLOT REUSE
  input  logic                   slot_clear,
  input  logic [7:0]             slot_clear_id,

  // HEADER SEGMENTS ON THE OUTPUT
  output logic                   header_room,
  input  logic                   header_reserve,
  input  logic                   header_sent,
  input  logic [7:0]             header_slot,
  input  logic [7:0]             header_conn,

  // RETRANSMITTED SIGNATURES
  input  logic [3:0]             signature_request,
  input  logic [3:0][7:0]        signature_slot,
  output logic [3:0]             signature_grant,
  output logic [3:0]             signature_valid,
  output logic [127:0]           signature_data,
  output logic                   retx_tag_error,

  // PATCH RECORDS
  output logic                   patch_valid,
  input  logic                   patch_ready,
  output logic [PATCH_W-1:0]     patch_data,
  output logic                   records_pending
);

  localparam int QUEUE_DEPTH = 4;

  // TAG CAPTURE
  logic [3:0]             capture_full;
  logic [3:0][TAG_W-1:0]  capture;
  logic [3:0]             capture_accept;
  logic [3:0]             capture_take;

  assign capture_accept = tag_valid & tag_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_full <= '0;
      tag_ready <= '0;
    end else begin
      capture_full <= capture_accept | (capture_full & ~capture_take);
      tag_ready <= ~(capture_accept | (capture_full & ~capture_take));
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic capture_clock;

    clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture_accept[lane]),
      .test_en (test_mode),
      .gclk    (capture_clock)
    );

    logic [TAG_W-1:0] stored;

    always_ff @(posedge capture_clock) begin
      stored <= tag_data[lane];
    end

    assign capture[lane] = stored;
  end

  // SLOT FLAGS
  logic [255:0] tag_present;   // tag of the slot's current message written
  logic [255:0] header_done;   // first segment's last beat accepted

  // PATCH QUEUE
  logic [QUEUE_DEPTH-1:0][15:0] queue;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic [1:0]                   reserved;
  logic [2:0]                   queue_free;

  logic written_valid;   // tag written last cycle, its record not yet queued

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count - 3'(reserved) - 3'(written_valid);
  assign header_room = (queue_free >= 3'd2);

  // PORT ARBITRATION
  logic [3:0] tag_grant;
  logic [1:0] tag_index;
  logic [3:0] sig_grant_any;
  logic [1:0] sig_index;
  logic       write_now;
  logic       signature_now;
  logic       patch_now;
  logic       patch_busy;
  logic [7:0] write_slot;
  logic [7:0] write_conn;
  logic [7:0] read_slot;

  lane_arbiter u_tag_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (capture_full),
    .advance     (write_now),
    .grant       (tag_grant),
    .grant_index (tag_index)
  );

  lane_arbiter u_signature_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (signature_request),
    .advance     (signature_now),
    .grant       (sig_grant_any),
    .grant_index (sig_index)
  );

  assign write_now = (capture_full != '0) && (queue_free != '0);
  assign signature_now = !write_now && (signature_request != '0);
  assign patch_now = !write_now && !signature_now && (queue_count != '0) && !patch_busy && !patch_valid;
  assign capture_take = write_now ? tag_grant : 4'd0;
  assign signature_grant = signature_now ? sig_grant_any : 4'd0;
  assign write_conn = capture[tag_index][143:136];
  assign write_slot = capture[tag_index][135:128];
  assign read_slot = signature_now ? signature_slot[sig_index] : queue[queue_head][7:0];

  // HEADER EVENT AND WRITE, ONE CYCLE LATER
  logic       seen_valid;
  logic [7:0] seen_slot;
  logic [7:0] seen_conn;
  logic [7:0] written_slot;
  logic [7:0] written_conn;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      seen_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      seen_valid <= header_sent;
      written_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    seen_slot <= header_slot;
    seen_conn <= header_conn;
    written_slot <= write_slot;
    written_conn <= write_conn;
  end

  // QUEUE UPDATE
  logic push_tag;
  logic push_header;

  // A tag and its header in the same cycle push one record, from the tag side.
  assign push_tag = written_valid && (header_done[written_slot] || (seen_valid && seen_slot == written_slot));
  assign push_header = seen_valid && tag_present[seen_slot] && !(written_valid && seen_slot == written_slot);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      queue_head <= queue_head + 2'(patch_now);
      queue_tail <= queue_tail + 2'(push_tag) + 2'(push_header);
      queue_count <= queue_count + 3'(push_tag) + 3'(push_header) - 3'(patch_now);
      reserved <= reserved + 2'(header_reserve) - 2'(seen_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push_tag) begin
      queue[queue_tail] <= {written_conn, written_slot};
    end
    if (push_header) begin
      queue[queue_tail + 2'(push_tag)] <= {seen_conn, seen_slot};
    end
  end

  // FLAG UPDATE
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tag_present <= '0;
      header_done <= '0;
    end else begin
      if (written_valid) begin
        tag_present[written_slot] <= 1'b1;
      end
      if (seen_valid) begin
        header_done[seen_slot] <= 1'b1;
      end
      if (slot_clear) begin
        tag_present[slot_clear_id] <= 1'b0;
        header_done[slot_clear_id] <= 1'b0;
      end
    end
  end

  // RELEASE TO THE DISPATCHER
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    release_lane <= tag_index;
    release_conn <= write_conn;
  end

  // MACRO INPUTS
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_read;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= write_now | patch_now | signature_now;
      macro_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= write_now ? write_slot : read_slot;
  end

  // The macro writes straight from the granted lane's capture register,
  // whose ready returns only in the write cycle.
  sram_1p_256x128 u_tag (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (capture[release_lane][127:0]),
    .rdata (macro_read)
  );

  // READ PIPELINE
  logic       issued_valid;
  logic       issued_patch;
  logic       issued_zero;
  logic       issued_signature;
  logic [1:0] issued_lane;
  logic       returned_valid;
  logic       returned_patch;
  logic       returned_zero;
  logic [1:0] returned_lane;
  logic       data_valid;
  logic       data_patch;
  logic [1:0] data_lane;
  logic [15:0] issued_record;
  logic [15:0] returned_record;
  logic [15:0] data_record;
  logic [127:0] read_data;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issued_valid <= 1'b0;
      issued_signature <= 1'b0;
      returned_valid <= 1'b0;
      data_valid <= 1'b0;
      patch_busy <= 1'b0;
      retx_tag_error <= 1'b0;
    end else begin
      issued_valid <= signature_now | patch_now;
      issued_signature <= signature_now;
      retx_tag_error <= issued_zero;
      returned_valid <= issued_valid;
      data_valid <= returned_valid;
      patch_busy <= patch_now | (patch_busy & !(data_valid & data_patch));
    end
  end

  // A retransmitted header whose slot holds no valid tag gets zeros.
  assign issued_zero = issued_signature && !tag_present[macro_address];

  always_ff @(posedge clk) begin
    issued_patch <= patch_now;
    issued_lane <= sig_index;
    issued_record <= queue[queue_head];
    returned_patch <= issued_patch;
    returned_zero <= issued_zero;
    returned_lane <= issued_lane;
    returned_record <= issued_record;
    data_patch <= returned_patch;
    data_lane <= returned_lane;
    data_record <= returned_record;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (returned_valid),
    .test_en (test_mode),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= returned_zero ? 128'd0 : macro_read;
  end

  assign signature_data = read_data;

  always_comb begin
    signature_valid = '0;
    signature_valid[data_lane] = data_valid & !data_patch;
  end

  // PATCH OUTPUT
  logic patch_load;
  logic patch_clock;

  assign patch_load = data_valid & data_patch;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      patch_valid <= 1'b0;
    end else if (patch_load) begin
      patch_valid <= 1'b1;
    end else if (patch_ready) begin
      patch_valid <= 1'b0;
    end
  end

  clock_gate u_patch_gate (
    .clk     (clk),
    .en      (patch_load),
    .test_en (test_mode),
    .gclk    (patch_clock)
  );

  always_ff @(posedge patch_clock) begin
    patch_data <= {read_data, 8'(SIGNATURE_OFFSET), data_record[15:8], data_record[7:0]};
  end

  // RECORDS STILL TO BE SENT
  // A reserved place stands for a header segment's last beat on its way out,
  // whose record is queued once that beat is accepted.
  assign records_pending = (capture_full != '0) || written_valid || (queue_count != '0) || (reserved != '0)
                           || patch_busy || patch_valid;

endmodule
