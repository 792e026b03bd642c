// Key and hash subkey store with host commits and lane key loads.
module key_store (
  input  logic            clk,
  input  logic            srst_n,

  // HOST COMMIT
  input  logic            commit_start,
  input  logic [7:0]      key_conn,
  input  logic [255:0]    key,
  input  logic [127:0]    hash_key,
  output logic            commit_done,
  output logic            commit_refused,

  // DISPATCH LOCK
  output logic            lock_request,
  input  logic            lock_granted,
  input  logic            lock_refused,
  output logic            lock_release,

  // LANE KEY LOADS
  input  logic [3:0]      request_valid,
  input  logic [3:0][7:0] request_conn,
  input  logic            state_read,
  output logic [3:0]      request_grant,
  output logic            read_returned,
  output logic [383:0]    macro_read,
  output logic [3:0]      answer_valid,

  // KEY CACHE INVALIDATES
  output logic [3:0]      kinv_valid,
  input  logic [3:0]      kinv_ready,
  output logic [7:0]      kinv_data
);

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_LOCK,
    COMMIT_WRITE,
    COMMIT_INVALIDATE
  } commit_state_t;

  commit_state_t commit_state;
  logic          write_now;

  // COMMIT SEQUENCE
  assign write_now = (commit_state == COMMIT_WRITE);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_done <= 1'b0;
      commit_refused <= 1'b0;
      lock_request <= 1'b0;
      lock_release <= 1'b0;
      kinv_valid <= '0;
    end else begin
      commit_done <= 1'b0;
      lock_request <= 1'b0;
      lock_release <= 1'b0;
      kinv_valid <= kinv_valid & ~kinv_ready;
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            lock_request <= 1'b1;
            commit_state <= COMMIT_LOCK;
          end
        end
        COMMIT_LOCK: begin
          if (lock_refused) begin
            commit_done <= 1'b1;
            commit_refused <= 1'b1;
            commit_state <= COMMIT_IDLE;
          end else if (lock_granted) begin
            commit_state <= COMMIT_WRITE;
          end
        end
        COMMIT_WRITE: begin
          kinv_valid <= '1;
          commit_state <= COMMIT_INVALIDATE;
        end
        default: begin
          if ((kinv_valid & ~kinv_ready) == '0) begin
            lock_release <= 1'b1;
            commit_done <= 1'b1;
            commit_refused <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      kinv_data <= key_conn;
    end
  end

  // READ ARBITRATION
  // A key read waits for a cycle without a state read, because both return
  // through one answer register.
  logic [1:0] grant_index;
  logic [3:0] grant;
  logic       read_open;

  assign read_open = !write_now && !state_read;

  lane_arbiter u_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .request     (request_valid),
    .advance     (read_open),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign request_grant = read_open ? grant : 4'd0;

  // MACRO INPUTS
  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;
  logic       read_issued;
  logic       data_valid;
  logic [1:0] issued_lane;
  logic [1:0] returned_lane;
  logic [1:0] data_lane;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_enable <= write_now | (request_grant != '0);
      macro_write <= write_now;
      read_issued <= request_grant != '0;
      read_returned <= read_issued;
      data_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      macro_address <= key_conn;
    end else begin
      macro_address <= request_conn[grant_index];
    end
    issued_lane <= grant_index;
    returned_lane <= issued_lane;
    data_lane <= returned_lane;
  end

  // MACROS
  // The write data come from the core's copy of the key registers, which holds
  // still until the next commit.
  sram_1p_256x128 u_key_low (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (key[127:0]),
    .rdata (macro_read[127:0])
  );

  sram_1p_256x128 u_key_high (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (key[255:128]),
    .rdata (macro_read[255:128])
  );

  sram_1p_256x128 u_hash (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (hash_key),
    .rdata (macro_read[383:256])
  );

  // ANSWER VALID
  always_comb begin
    answer_valid = '0;
    answer_valid[data_lane] = data_valid;
  end

endmodule
