// Connection state store and the load answer register shared with the key store.
module conn_state
  import gcm_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst_n,
  input  logic                    test_mode,

  // LANE SAVES
  input  logic [3:0]              sv_valid,
  output logic [3:0]              sv_ready,
  input  logic [3:0][SV_W-1:0]    sv_data,
  output logic [3:0]              save_seen,
  output logic [3:0][7:0]         save_seen_conn,
  output logic                    release_valid,
  output logic [1:0]              release_lane,
  output logic [7:0]              release_conn,

  // STATE LOADS
  input  logic [3:0]              request_valid,
  input  logic [3:0][7:0]         request_conn,
  input  logic [3:0][31:0]        request_offset,
  input  logic [3:0]              load_allow,
  input  logic [3:0]              load_first,
  output logic [3:0]              request_grant,
  output logic                    state_read,
  output logic [3:0]              answer_valid,
  output logic                    order_error,

  // KEY LOADS
  input  logic                    key_returned,
  input  logic [LD_W-1:0]         key_read,

  // LOAD ANSWERS
  output logic [LD_W-1:0]         answer_data
);

  // SAVE CAPTURE
  logic [3:0]             capture_full;
  logic [3:0]             capture_fresh;
  logic [3:0]             capture_accept;
  logic [3:0]             capture_take;
  logic [3:0][SV_W-1:0]   capture;

  assign capture_accept = sv_valid & sv_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_full <= '0;
      capture_fresh <= '0;
      sv_ready <= '0;
    end else begin
      capture_full <= capture_accept | (capture_full & ~capture_take);
      capture_fresh <= capture_accept;
      sv_ready <= ~(capture_accept | (capture_full & ~capture_take));
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic            capture_clock;
    logic [SV_W-1:0] stored;

    clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture_accept[lane]),
      .test_en (test_mode),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      stored <= sv_data[lane];
    end

    assign capture[lane] = stored;
    assign save_seen_conn[lane] = stored[SV_W-1 -: 8];
  end

  assign save_seen = capture_fresh;

  // ARBITRATION
  // Saves go first. A load is offered only once the dispatcher allows it, and
  // a connection's release is issued with its save's write, so a load of
  // that connection always reads after the write.
  logic [3:0] save_grant;
  logic [1:0] save_index;
  logic [3:0] load_grant;
  logic [1:0] load_index;
  logic       write_now;
  logic       read_now;
  logic [3:0] load_candidates;

  assign load_candidates = request_valid & load_allow;

  lane_arbiter u_save_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (capture_full),
    .advance     (write_now),
    .grant       (save_grant),
    .grant_index (save_index)
  );

  lane_arbiter u_load_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (load_candidates),
    .advance     (read_now),
    .grant       (load_grant),
    .grant_index (load_index)
  );

  assign write_now = (capture_full != '0);
  assign read_now = !write_now && (load_candidates != '0);
  assign capture_take = write_now ? save_grant : 4'd0;
  assign request_grant = read_now ? load_grant : 4'd0;
  assign state_read = read_now;

  // MACRO INPUTS
  logic               macro_enable;
  logic               macro_write;
  logic [7:0]         macro_address;
  logic [STATE_W-1:0] macro_write_data;
  logic [STATE_W-1:0] macro_read;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      macro_enable <= write_now | read_now;
      macro_write <= write_now;
      release_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= write_now ? capture[save_index][SV_W-1 -: 8] : request_conn[load_index];
    release_lane <= save_index;
    release_conn <= capture[save_index][SV_W-1 -: 8];
  end

  // The macro writes straight from the capture register of the granted
  // lane. That register cannot take a new save before the write edge, since
  // its ready returns only in the write cycle.
  assign macro_write_data = {{(STATE_W - SAVED_W){1'b0}}, capture[release_lane][SAVED_W-1:0]};

  for (genvar word = 0; word < 3; word++) begin : g_macro
    sram_1p_256x128 u_state (
      .clk   (clk),
      .ce    (macro_enable),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (macro_write_data[128*word +: 128]),
      .rdata (macro_read[128*word +: 128])
    );
  end

  // READ PIPELINE
  logic        issued_valid;
  logic        returned_valid;
  logic        data_valid;
  logic        issued_zero;
  logic        returned_zero;
  logic        issued_check;
  logic        returned_check;
  logic        data_check;
  logic [1:0]  issued_lane;
  logic [1:0]  returned_lane;
  logic [1:0]  data_lane;
  logic [31:0] issued_offset;
  logic [31:0] returned_offset;
  logic [31:0] data_offset;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
      data_valid <= 1'b0;
      order_error <= 1'b0;
    end else begin
      issued_valid <= read_now;
      returned_valid <= issued_valid;
      data_valid <= returned_valid;
      order_error <= data_valid && data_check && answer_data[287:256] != data_offset;
    end
  end

  always_ff @(posedge clk) begin
    issued_zero <= load_first[load_index];
    issued_check <= !load_first[load_index];
    issued_lane <= load_index;
    issued_offset <= request_offset[load_index];
    returned_zero <= issued_zero;
    returned_check <= issued_check;
    returned_lane <= issued_lane;
    returned_offset <= issued_offset;
    data_check <= returned_check;
    data_lane <= returned_lane;
    data_offset <= returned_offset;
  end

  // LOAD ANSWER
  // State and key reads share one answer register. The key store issues no
  // read in a cycle with a state read, so their data never return together.
  logic [LD_W-1:0] state_answer;
  logic            answer_load;

  assign state_answer = returned_zero ? '0 : macro_read;
  assign answer_load = returned_valid | key_returned;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (answer_load),
    .test_en (test_mode),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    answer_data <= returned_valid ? state_answer : key_read;
  end

  // The check starts at the first reset: before it the flops hold whatever
  // they powered up with, and srst_n itself may still read high.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end
    if (srst_n && reset_seen) begin
      assert (!(returned_valid && key_returned))
        else $error("state and key answers returned in the same cycle");
    end
  end

  always_comb begin
    answer_valid = '0;
    answer_valid[data_lane] = data_valid;
  end

endmodule
