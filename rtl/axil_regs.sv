// AXI4-Lite register file with the core-side counters and command handshake.
module axil_regs
  import gcm_pkg::*;
(
  // AXI4-LITE DOMAIN
  input  logic         axil_clk,
  input  logic         axil_srst_n,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // CORE DOMAIN
  input  logic         clk,
  input  logic         core_srst_n,
  input  logic         test_mode,
  output logic         commit_start,
  output logic [7:0]   commit_conn,
  output logic [255:0] commit_key,
  output logic [127:0] commit_hash,
  input  logic         commit_done,
  input  logic         commit_refused,
  input  logic [3:0]   lane_busy,
  input  logic         segment_in_flight,
  input  logic         event_segment_in,
  input  logic         event_segment_out,
  input  logic         event_patch,
  input  logic         event_desc_error,
  input  logic         event_framing_error,
  input  logic         event_retx_tag_error,
  input  logic         event_order_error,
  input  logic         handoff_valid,
  input  logic [15:0]  handoff_cycles
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CMD         = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_KEY_CONN    = 10'h003;
  localparam logic [9:0] ADDR_CONFIG      = 10'h004;
  localparam logic [9:0] ADDR_HANDOFF_MAX = 10'h027;
  localparam logic [31:0] ID_VALUE        = 32'h4743_4D31;
  localparam int COUNTERS = 8;

  // Counter order of the register map, HANDOFF_MAX aside
  localparam int CNT_SEG_IN = 0;
  localparam int CNT_SEG_OUT = 1;
  localparam int CNT_PATCH = 2;
  localparam int CNT_ERR_DESC = 3;
  localparam int CNT_ERR_FRAMING = 4;
  localparam int CNT_ERR_RETX_TAG = 5;
  localparam int CNT_ERR_ORDER = 6;
  localparam int CNT_KEY_REJECT = 7;

  // ===========================================================================
  // AXI4-LITE DOMAIN
  // ===========================================================================

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_COMMAND,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FETCH,
    READ_RESPONSE
  } read_state_t;

  write_state_t write_state;
  read_state_t  read_state;
  logic         command_request;
  logic         command_commit;
  logic         command_clear;
  logic [7:0]   key_conn;
  logic [255:0] key;
  logic [127:0] hash_key;
  logic [31:0]  key_word [8];
  logic [31:0]  hash_word [4];
  logic [9:0]   read_address;
  logic         command_ack;       // core domain
  logic         command_refused;   // core domain
  logic [31:0]  counter [COUNTERS];
  logic [31:0]  handoff_max;

  logic [9:0]   write_index;
  logic         write_is_command;
  logic         write_allowed;
  logic         write_handshake;
  logic [31:0]  strobe_mask;
  logic         command_bits_set;

  // Byte address bits below the word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] address_unused;
  assign address_unused = s_axil_awaddr[1:0] | s_axil_araddr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_index = s_axil_awaddr[11:2];
  assign write_is_command = (write_index == ADDR_CMD);
  assign strobe_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign command_bits_set = s_axil_wstrb[0] & (s_axil_wdata[0] | s_axil_wdata[1]);

  // A command write waits, with both readies low, until the core is out of
  // reset and the previous acknowledge has fallen.
  assign write_allowed = !write_is_command | (core_srst_n & !command_ack);
  assign write_handshake = (write_state == WRITE_ACCEPT) & s_axil_awvalid & s_axil_wvalid;

  // Write channel
  always_ff @(posedge axil_clk) begin
    if (!axil_srst_n) begin
      write_state <= WRITE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
      command_request <= 1'b0;
      command_commit <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axil_awvalid & s_axil_wvalid & write_allowed) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (write_handshake & write_is_command & command_bits_set) begin
            command_request <= 1'b1;
            command_commit <= s_axil_wdata[0];
            command_clear <= s_axil_wdata[1];
            write_state <= WRITE_COMMAND;
          end else if (write_handshake) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= 2'b00;
            write_state <= WRITE_RESPONSE;
          end else begin
            write_state <= WRITE_IDLE;
          end
        end
        WRITE_COMMAND: begin
          if (command_ack) begin
            command_request <= 1'b0;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= command_refused ? 2'b10 : 2'b00;
            write_state <= WRITE_RESPONSE;
          end
        end
        default: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // Key registers
  always_ff @(posedge axil_clk) begin
    if (!axil_srst_n) begin
      key_conn <= '0;
      for (int word = 0; word < 8; word++) begin
        key_word[word] <= '0;
      end
      for (int word = 0; word < 4; word++) begin
        hash_word[word] <= '0;
      end
    end else if (write_handshake) begin
      if (write_index == ADDR_KEY_CONN && s_axil_wstrb[0]) begin
        key_conn <= s_axil_wdata[7:0];
      end
      for (int word = 0; word < 8; word++) begin
        if (write_index == 10'h008 + 10'(word)) begin
          key_word[word] <= (key_word[word] & ~strobe_mask) | (s_axil_wdata & strobe_mask);
        end
      end
      for (int word = 0; word < 4; word++) begin
        if (write_index == 10'h010 + 10'(word)) begin
          hash_word[word] <= (hash_word[word] & ~strobe_mask) | (s_axil_wdata & strobe_mask);
        end
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      key[32*word +: 32] = key_word[word];
    end
    for (int word = 0; word < 4; word++) begin
      hash_key[32*word +: 32] = hash_word[word];
    end
  end

  // Read channel
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {23'd0, segment_in_flight & core_srst_n, lane_busy & {4{core_srst_n}}, 3'd0, core_srst_n};
      ADDR_KEY_CONN:    read_value = {24'd0, key_conn};
      ADDR_CONFIG:      read_value = {24'd0, 4'(LANES), 4'(AES_COLUMNS)};
      ADDR_HANDOFF_MAX: read_value = core_srst_n ? handoff_max : '0;
      default: begin
        if (read_address[9:3] == 7'h01) begin
          read_value = key_word[read_address[2:0]];
        end else if (read_address[9:2] == 8'h04) begin
          read_value = hash_word[read_address[1:0]];
        end else if (read_address[9:3] == 7'h04 && core_srst_n) begin
          read_value = counter[read_address[2:0]];
        end else if (read_address == 10'h028 && core_srst_n) begin
          read_value = counter[CNT_KEY_REJECT];
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_srst_n) begin
      read_state <= READ_IDLE;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          s_axil_arready <= 1'b1;
          if (s_axil_arvalid & s_axil_arready) begin
            s_axil_arready <= 1'b0;
            read_state <= READ_FETCH;
          end
        end
        READ_FETCH: begin
          s_axil_rvalid <= 1'b1;
          read_state <= READ_RESPONSE;
        end
        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            s_axil_arready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (read_state == READ_FETCH) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

  // ===========================================================================
  // CORE DOMAIN
  // ===========================================================================

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_COMMIT,
    COMMAND_ACK
  } command_state_t;

  command_state_t command_state;
  logic           counter_clear;
  logic           commit_take;
  logic           commit_clock;
  logic           commit_clear;

  // Command copy
  // A commit runs from a copy of KEY_CONN, KEY, HASH and the clear bit taken with its request, because an
  // axil reset clears the registers while the core may still be locking or writing.
  assign commit_take = (command_state == COMMAND_IDLE) & command_request & !command_ack & command_commit;

  clock_gate u_commit_gate (
    .clk     (clk),
    .en      (commit_take),
    .test_en (test_mode),
    .gclk    (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_conn <= key_conn;
    commit_key <= key;
    commit_hash <= hash_key;
    commit_clear <= command_clear;
  end

  // Command handshake
  always_ff @(posedge clk) begin
    if (!core_srst_n) begin
      command_state <= COMMAND_IDLE;
      command_ack <= 1'b0;
      command_refused <= 1'b0;
      commit_start <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      commit_start <= 1'b0;
      counter_clear <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_request & !command_ack) begin
            command_refused <= 1'b0;
            if (command_commit) begin
              commit_start <= 1'b1;
              command_state <= COMMAND_COMMIT;
            end else begin
              counter_clear <= command_clear;
              command_ack <= 1'b1;
              command_state <= COMMAND_ACK;
            end
          end
        end
        COMMAND_COMMIT: begin
          if (commit_done) begin
            command_refused <= commit_refused;
            counter_clear <= commit_clear;
            command_ack <= 1'b1;
            command_state <= COMMAND_ACK;
          end
        end
        default: begin
          if (!command_request) begin
            command_ack <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // Event counters
  // Events are registered first, since some come straight from port handshakes.
  logic [COUNTERS-1:0] counter_event;

  always_ff @(posedge clk) begin
    if (!core_srst_n) begin
      counter_event <= '0;
    end else begin
      counter_event[CNT_SEG_IN] <= event_segment_in;
      counter_event[CNT_SEG_OUT] <= event_segment_out;
      counter_event[CNT_PATCH] <= event_patch;
      counter_event[CNT_ERR_DESC] <= event_desc_error;
      counter_event[CNT_ERR_FRAMING] <= event_framing_error;
      counter_event[CNT_ERR_RETX_TAG] <= event_retx_tag_error;
      counter_event[CNT_ERR_ORDER] <= event_order_error;
      counter_event[CNT_KEY_REJECT] <= commit_done & commit_refused;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_srst_n || counter_clear) begin
        counter[index] <= '0;
      end else if (counter_event[index] && counter[index] != '1) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Largest hand-off
  always_ff @(posedge clk) begin
    if (!core_srst_n || counter_clear) begin
      handoff_max <= '0;
    end else if (handoff_valid && {16'd0, handoff_cycles} > handoff_max) begin
      handoff_max <= {16'd0, handoff_cycles};
    end
  end

endmodule
