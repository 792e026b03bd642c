// Transform header and output beat sequencing for one lane's segments.
module hdr_build
  import gcm_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,
  input  logic               test_mode,

  // CURRENT OUTPUT JOB
  input  logic               job_present,
  input  logic               job_header,
  input  logic               job_signature,
  input  logic [TUSER_W-1:0] job_tuser,
  input  logic [3:0]         job_tail,
  input  logic [95:0]        job_nonce,
  input  logic [31:0]        job_msg_len,
  input  logic [63:0]        job_session,
  output logic               job_done,

  // SIGNATURE READ
  output logic               signature_request,
  input  logic               signature_grant,
  input  logic               signature_valid,
  input  logic [127:0]       signature_data,

  // ALIGNER
  output logic               tail_load,
  output logic [31:0]        tail_bytes,
  output logic               shift,
  output logic               take,
  input  logic               aligned_valid,
  input  logic [127:0]       aligned_beat,
  input  logic               aligned_last,
  input  logic [127:0]       residue_beat,

  // OUTPUT BEAT
  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic [15:0]        beat_keep,
  output logic               beat_last,
  output logic [TUSER_W-1:0] beat_tuser,
  input  logic               beat_take
);

  localparam logic [31:0] PROTOCOL_ID = 32'h424D_53FD;   // FD 'S' 'M' 'B'

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SIGNATURE_REQUEST,
    SEQ_SIGNATURE_WAIT,
    SEQ_HEADER0,
    SEQ_HEADER1,
    SEQ_HEADER2,
    SEQ_BODY,
    SEQ_TAIL
  } sequence_state_t;

  sequence_state_t state;
  logic [127:0]    signature;
  logic            signature_used;
  logic [4:0]      last_bytes;
  logic            body_spill;

  // Bytes of the last ciphertext beat, 1 to 16
  assign last_bytes = (job_tail == 4'd0) ? 5'd16 : {1'b0, job_tail};

  // A last beat with more than 12 bytes spills into one more output beat.
  assign body_spill = job_header && last_bytes > 5'd12;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= SEQ_IDLE;
      signature_used <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (job_present && job_header && job_signature) begin
            state <= SEQ_SIGNATURE_REQUEST;
          end else if (job_present && job_header) begin
            signature_used <= 1'b0;
            state <= SEQ_HEADER0;
          end else if (job_present) begin
            state <= SEQ_BODY;
          end
        end
        SEQ_SIGNATURE_REQUEST: begin
          if (signature_grant) begin
            state <= SEQ_SIGNATURE_WAIT;
          end
        end
        SEQ_SIGNATURE_WAIT: begin
          if (signature_valid) begin
            signature_used <= 1'b1;
            state <= SEQ_HEADER0;
          end
        end
        SEQ_HEADER0: begin
          if (beat_take) begin
            state <= SEQ_HEADER1;
          end
        end
        SEQ_HEADER1: begin
          if (beat_take) begin
            state <= SEQ_HEADER2;
          end
        end
        SEQ_HEADER2: begin
          if (beat_take) begin
            state <= SEQ_BODY;
          end
        end
        SEQ_BODY: begin
          if (beat_take && aligned_last && body_spill) begin
            state <= SEQ_TAIL;
          end else if (beat_take && aligned_last) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          if (beat_take) begin
            state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // SIGNATURE
  logic signature_clock;

  clock_gate u_signature_gate (
    .clk     (clk),
    .en      (signature_valid),
    .test_en (test_mode),
    .gclk    (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    signature <= signature_data;
  end

  assign signature_request = (state == SEQ_SIGNATURE_REQUEST);

  // HEADER BEATS
  logic [127:0] header_signature;
  logic [127:0] header_beat0;
  logic [127:0] header_beat1;
  logic [127:0] header_beat2;

  assign header_signature = signature_used ? signature : 128'd0;
  assign header_beat0 = {header_signature[95:0], PROTOCOL_ID};
  assign header_beat1 = {job_nonce, header_signature[127:96]};
  assign header_beat2 = {job_session[31:0], 16'h0001, 16'h0000, job_msg_len, 32'd0};

  // OUTPUT BEAT
  logic [4:0] final_bytes;

  always_comb begin
    beat_valid = 1'b0;
    beat_data = aligned_beat;
    beat_last = 1'b0;
    final_bytes = 5'd16;
    case (state)
      SEQ_HEADER0: begin
        beat_valid = 1'b1;
        beat_data = header_beat0;
      end
      SEQ_HEADER1: begin
        beat_valid = 1'b1;
        beat_data = header_beat1;
      end
      SEQ_HEADER2: begin
        beat_valid = 1'b1;
        beat_data = header_beat2;
      end
      SEQ_BODY: begin
        beat_valid = aligned_valid;
        beat_last = aligned_last && !body_spill;
        if (aligned_last && job_header) begin
          final_bytes = 5'd4 + last_bytes;
        end else if (aligned_last) begin
          final_bytes = last_bytes;
        end
      end
      SEQ_TAIL: begin
        beat_valid = 1'b1;
        beat_data = residue_beat;
        beat_last = 1'b1;
        final_bytes = last_bytes - 5'd12;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      beat_keep[index] = (5'(index) < final_bytes);
    end
  end

  assign beat_tuser = job_tuser;
  assign job_done = beat_take & beat_last;

  // ALIGNER CONTROL
  assign tail_load = (state == SEQ_HEADER2) & beat_take;
  assign tail_bytes = job_session[63:32];
  assign shift = job_header;
  assign take = (state == SEQ_BODY) & beat_take;

endmodule
