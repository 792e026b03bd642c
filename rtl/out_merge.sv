// Four-to-one beat-interleaved merge onto the segment output.
module out_merge
  import gcm_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     test_mode,

  // LANE BEATS
  input  logic [3:0]               beat_valid,
  input  logic [3:0][127:0]        beat_data,
  input  logic [3:0][15:0]         beat_keep,
  input  logic [3:0]               beat_last,
  input  logic [3:0][TUSER_W-1:0]  beat_tuser,
  output logic [3:0]               beat_take,

  // HEADER SEGMENTS
  input  logic                     header_room,
  output logic                     header_reserve,
  output logic                     header_sent,
  output logic [7:0]               header_slot,
  output logic [7:0]               header_conn,
  output logic                     segment_sent,

  // SEGMENT OUTPUT
  output logic                     m_axis_seg_tvalid,
  input  logic                     m_axis_seg_tready,
  output logic [127:0]             m_axis_seg_tdata,
  output logic [15:0]              m_axis_seg_tkeep,
  output logic                     m_axis_seg_tlast,
  output logic [1:0]               m_axis_seg_tid,
  output logic [TUSER_W-1:0]       m_axis_seg_tuser
);

  localparam int BEAT_W = 128 + 16 + 1 + 2 + TUSER_W;

  // The last beat of a first or single segment opens a patch record, so it
  // is taken only while the tag store can hold that record.
  function automatic logic header_end(input logic last, input logic retx, input logic [1:0] kind);
    return last && !retx && (kind == KIND_SINGLE || kind == KIND_FIRST);
  endfunction

  // LANE CHOICE
  logic [3:0] eligible;
  logic [3:0] closing;
  logic [3:0] grant;
  logic [1:0] grant_index;
  logic       stage_ready;
  logic       push;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      closing[lane] = header_end(beat_last[lane], beat_tuser[lane][34], beat_tuser[lane][33:32]);
      eligible[lane] = beat_valid[lane] && (header_room || !closing[lane]);
    end
  end

  lane_arbiter u_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (eligible),
    .advance     (push),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign push = stage_ready && (eligible != '0);
  assign beat_take = stage_ready ? grant : 4'd0;
  assign header_reserve = stage_ready && ((grant & closing) != '0);

  // OUTPUT STAGE
  // Two entries, so that the ready seen by the lanes is a flop and the port's
  // tready reaches only the output register.
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] spare;
  logic              spare_valid;
  logic              pop;
  logic              main_load;
  logic              spare_load;
  logic              main_clock;
  logic              spare_clock;

  assign incoming = {beat_tuser[grant_index], grant_index, beat_last[grant_index], beat_keep[grant_index], beat_data[grant_index]};
  assign pop = m_axis_seg_tvalid & m_axis_seg_tready;
  assign main_load = (spare_valid & pop) | (push & (!m_axis_seg_tvalid | pop));
  assign spare_load = push & m_axis_seg_tvalid & !pop;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      m_axis_seg_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      m_axis_seg_tvalid <= main_load | (m_axis_seg_tvalid & !pop);
      spare_valid <= spare_load | (spare_valid & !pop);
      stage_ready <= !(spare_load | (spare_valid & !pop));
    end
  end

  clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (test_mode),
    .gclk    (main_clock)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .test_en (test_mode),
    .gclk    (spare_clock)
  );

  logic [BEAT_W-1:0] outgoing;

  assign outgoing = spare_valid ? spare : incoming;

  always_ff @(posedge main_clock) begin
    {m_axis_seg_tuser, m_axis_seg_tid} <= outgoing[BEAT_W-1 -: TUSER_W + 2];
    {m_axis_seg_tkeep, m_axis_seg_tdata} <= outgoing[143:0];
  end

  // Last flag is reset so the output is known from reset on
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      m_axis_seg_tlast <= 1'b0;
    end else if (main_load) begin
      m_axis_seg_tlast <= outgoing[144];
    end
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  // EVENTS AT THE PORT
  assign segment_sent = pop & m_axis_seg_tlast;
  assign header_sent = pop & header_end(m_axis_seg_tlast, m_axis_seg_tuser[34], m_axis_seg_tuser[33:32]);
  assign header_slot = m_axis_seg_tuser[42:35];
  assign header_conn = m_axis_seg_tuser[50:43];

endmodule
