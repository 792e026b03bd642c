// Lane control for the job table, key cache, loads, saves and tags.
module lane_ctrl
  import gcm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // segment jobs
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [DESC_W-1:0]   job_data,

  // key and state requests and their answers
  output logic                ldreq_push,
  input  logic                ldreq_space,
  output logic [LDREQ_W-1:0]  ldreq_data,
  input  logic                ld_valid,
  input  logic [LD_W-1:0]     ld_data,
  output logic                ld_take,

  // key-cache invalidate
  input  logic                kinv_valid,
  input  logic [7:0]          kinv_conn,

  // key expansion in the cipher
  output logic                kl_valid,
  input  logic                kl_ready,
  output logic [1:0]          kl_slot,
  output logic                kl_aes256,
  output logic [255:0]        kl_key,
  input  logic [3:0]          slot_ready,

  // next job to issue
  output logic                issue_job_valid,
  input  logic                issue_job_take,
  output logic [95:0]         issue_job_nonce,
  output logic [31:0]         issue_job_offset,
  output logic [15:0]         issue_job_length,
  output logic                issue_job_ends_message,
  output logic [1:0]          issue_job_slot,
  output logic                issue_job_aes256,

  // next job to encrypt
  output logic                ct_job_valid,
  input  logic                ct_job_take,
  output logic [3:0]          ct_job_phase,
  output logic [15:0]         ct_job_length,
  output logic                ct_job_ends_message,

  // job being hashed
  output logic                hash_job_valid,
  input  logic                hash_job_done,
  output logic [3:0]          hash_job_phase,
  output logic [3:0]          hash_job_last_byte,
  output logic [1:0]          hash_job_kind,
  output logic                hash_job_retx,
  output logic [95:0]         hash_job_nonce,
  output logic [31:0]         hash_job_msg_len,
  output logic [63:0]         hash_job_session,

  // loaded connection state
  output logic                state_valid,
  input  logic                state_take,
  output logic [127:0]        state_hash,
  output logic [127:0]        state_partial,

  // GHASH results
  output logic [127:0]        hash_key,
  input  logic                result_valid,
  output logic                result_ready,
  input  logic                result_save,
  input  logic                result_tag,
  input  logic [127:0]        result_hash,
  input  logic [127:0]        result_data,

  // saves and tags
  output logic                sv_push,
  input  logic                sv_space,
  output logic [7:0]          sv_conn,
  output logic [287:0]        sv_state,     // done, partial block and hash value
  output logic                tag_push,
  input  logic                tag_space,
  output logic [TAG_W-1:0]    tag_data
);

  // JOB TABLE

  // Three entries in ring order, enough for the job being hashed, the one
  // being encrypted and the next one loading. Each stage keeps its own
  // pointer with a wrap bit, so a stage that has caught up reads as empty.
  localparam int JOBS = 3;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer[1:0] == 2'(JOBS - 1)) ? {~pointer[2], 2'd0} : pointer + 3'd1;
  endfunction

  logic [DESC_W-1:0] job_table [JOBS];
  logic [JOBS-1:0]   key_ok;
  logic [1:0]        key_slot [JOBS];
  logic [JOBS-1:0]   entry_valid;
  logic [2:0]        alloc_ptr;
  logic [2:0]        load_ptr;
  logic [2:0]        issue_ptr;
  logic [2:0]        ct_ptr;
  logic [2:0]        hash_ptr;
  logic [2:0]        free_ptr;
  logic [1:0]        used;
  logic [1:0]        used_next;
  logic              capture;
  logic              release_job;

  assign capture   = job_valid & job_ready;
  assign used_next = used + {1'b0, capture} - {1'b0, release_job};

  for (genvar entry = 0; entry < JOBS; entry++) begin : g_table
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (capture && alloc_ptr[1:0] == entry[1:0]),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    logic [DESC_W-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= job_data;
    end

    assign job_table[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 3'd0;
      free_ptr  <= 3'd0;
      used      <= 2'd0;
      job_ready <= 1'b0;
    end else begin
      alloc_ptr <= capture ? advance(alloc_ptr) : alloc_ptr;
      free_ptr  <= release_job ? advance(free_ptr) : free_ptr;
      used      <= used_next;
      job_ready <= (used_next != 2'(JOBS));
    end
  end

  // FIELD ACCESS

  function automatic logic ends_message(input logic [1:0] kind, input logic retx);
    return ~retx & (kind == KIND_SINGLE | kind == KIND_LAST);
  endfunction

  // Entries are read through one-hot AND-OR selects, which map onto single
  // AO222 cells where a binary-coded mux takes two or three levels.
  function automatic logic [DESC_W-1:0] pick(input logic [1:0] index, input logic [DESC_W-1:0] table_in [JOBS]);
    logic [DESC_W-1:0] result;
    result = '0;
    for (int entry = 0; entry < JOBS; entry++) begin
      result = result | (table_in[entry] & {DESC_W{index == 2'(entry)}});
    end
    return result;
  endfunction

  logic [DESC_W-1:0] load_job;
  logic [DESC_W-1:0] issue_job;
  logic [DESC_W-1:0] ct_job;
  logic [DESC_W-1:0] hash_job;

  assign load_job  = pick(load_ptr[1:0], job_table);
  assign issue_job = pick(issue_ptr[1:0], job_table);
  assign ct_job    = pick(ct_ptr[1:0], job_table);
  assign hash_job  = pick(hash_ptr[1:0], job_table);

  // KEY CACHE

  logic [3:0]   tag_valid;
  logic [7:0]   tag_conn [4];
  logic [3:0]   tag_aes256;
  logic [127:0] slot_hash [4];
  logic [3:0]   hit;
  logic [1:0]   hit_slot;
  logic [3:0]   referenced;
  logic [3:0]   spare_slot;
  logic [1:0]   victim;
  logic [1:0]   victim_reg;
  logic         key_loaded;

  always_comb begin
    referenced = 4'd0;
    for (int entry = 0; entry < JOBS; entry++) begin
      if (entry_valid[entry] && key_ok[entry]) begin
        referenced[key_slot[entry]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = tag_valid[slot]
                & (tag_conn[slot] == load_job[D_CONN +: 8])
                & (tag_aes256[slot] == load_job[D_AES256]);
    end
  end

  assign hit_slot  = hit[0] ? 2'd0 : hit[1] ? 2'd1 : hit[2] ? 2'd2 : 2'd3;
  assign spare_slot = ~referenced;

  // An empty slot is taken first, then the lowest spare one.
  always_comb begin
    victim = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (spare_slot[slot]) begin
        victim = 2'(slot);
      end
    end
    for (int slot = 3; slot >= 0; slot--) begin
      if (spare_slot[slot] && !tag_valid[slot]) begin
        victim = 2'(slot);
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_hash
    logic slot_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (key_loaded && victim_reg == slot[1:0]),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    logic [127:0] hash_q;

    always_ff @(posedge slot_clk) begin
      hash_q <= ld_data[383:256];
    end

    assign slot_hash[slot] = hash_q;
  end

  // LOADS

  typedef enum logic [1:0] {
    LOAD_LOOKUP,
    LOAD_KEY_WAIT,
    LOAD_STATE,
    LOAD_STATE_WAIT
  } load_state_t;

  load_state_t load_state;
  logic        load_present;
  logic        request_free;
  logic        key_request;
  logic        state_request;
  logic        ld_is_state;

  assign load_present = (load_ptr != alloc_ptr);
  assign request_free = ~ld_valid & ldreq_space;
  assign key_request   = (load_state == LOAD_LOOKUP) & load_present & ~(|hit) & request_free;
  assign state_request = (load_state == LOAD_STATE) & ~load_job[D_RETX] & request_free;
  assign key_loaded    = (load_state == LOAD_KEY_WAIT) & ld_valid & kl_ready;

  assign ldreq_push = key_request | state_request;
  assign ldreq_data = {state_request ? load_job[D_OFFSET +: 32] : 32'd0, state_request, load_job[D_CONN +: 8]};

  assign kl_valid  = (load_state == LOAD_KEY_WAIT) & ld_valid;
  assign kl_slot   = victim_reg;
  assign kl_aes256 = load_job[D_AES256];
  assign kl_key    = ld_data[255:0];

  assign state_valid   = ld_valid & ld_is_state;
  assign state_hash    = ld_data[127:0];
  assign state_partial = ld_data[255:128];
  assign ld_take       = key_loaded | state_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state  <= LOAD_LOOKUP;
      load_ptr    <= 3'd0;
      ld_is_state <= 1'b0;
    end else begin
      if (ldreq_push) begin
        ld_is_state <= state_request;
      end
      case (load_state)
        LOAD_LOOKUP: begin
          if (load_present && |hit) begin
            load_state <= LOAD_STATE;
          end else if (key_request) begin
            load_state <= LOAD_KEY_WAIT;
          end
        end
        LOAD_KEY_WAIT: begin
          if (key_loaded) begin
            load_state <= LOAD_STATE;
          end
        end
        LOAD_STATE: begin
          if (load_job[D_RETX]) begin
            load_state <= LOAD_LOOKUP;
            load_ptr   <= advance(load_ptr);
          end else if (state_request) begin
            load_state <= LOAD_STATE_WAIT;
          end
        end
        LOAD_STATE_WAIT: begin
          if (ld_valid) begin
            load_state <= LOAD_LOOKUP;
            load_ptr   <= advance(load_ptr);
          end
        end
        default: begin
          load_state <= LOAD_LOOKUP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (key_request) begin
      victim_reg <= victim;
    end
  end

  // Invalidates clear every slot of the connection. A slot chosen for a new
  // key is emptied when its request leaves and tagged once the cipher takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (kinv_valid && tag_conn[slot] == kinv_conn) begin
          tag_valid[slot] <= 1'b0;
        end
      end
      if (key_request) begin
        tag_valid[victim] <= 1'b0;
      end
      if (key_loaded) begin
        tag_valid[victim_reg] <= 1'b1;
      end
    end
  end

  // Keystream runs well ahead of the payload, so a job keeps its slot
  // referenced until its result leaves, long after its last block issues.
  // The check starts at the first reset, as the others do.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && key_loaded) begin
      assert (!referenced[victim_reg])
        else $error("key slot %0d reloaded while a job still uses it", victim_reg);
    end
  end

  always_ff @(posedge clk) begin
    if (key_loaded) begin
      tag_conn[victim_reg]   <= load_job[D_CONN +: 8];
      tag_aes256[victim_reg] <= load_job[D_AES256];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ok      <= '0;
      entry_valid <= '0;
    end else begin
      if (capture) begin
        entry_valid[alloc_ptr[1:0]] <= 1'b1;
        key_ok[alloc_ptr[1:0]]      <= 1'b0;
      end
      if (load_state == LOAD_LOOKUP && load_present && |hit) begin
        key_ok[load_ptr[1:0]] <= 1'b1;
      end
      if (key_loaded) begin
        key_ok[load_ptr[1:0]] <= 1'b1;
      end
      if (release_job) begin
        entry_valid[free_ptr[1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_LOOKUP && load_present && |hit) begin
      key_slot[load_ptr[1:0]] <= hit_slot;
    end else if (key_loaded) begin
      key_slot[load_ptr[1:0]] <= victim_reg;
    end
  end

  // STAGE POINTERS

  logic issue_present;

  assign issue_present = (issue_ptr != alloc_ptr);

  assign issue_job_valid        = issue_present & key_ok[issue_ptr[1:0]] & slot_ready[key_slot[issue_ptr[1:0]]];
  assign issue_job_nonce        = issue_job[D_NONCE +: 96];
  assign issue_job_offset       = issue_job[D_OFFSET +: 32];
  assign issue_job_length       = issue_job[D_LENGTH +: 16];
  assign issue_job_ends_message = ends_message(issue_job[D_KIND +: 2], issue_job[D_RETX]);
  assign issue_job_slot         = key_slot[issue_ptr[1:0]];
  assign issue_job_aes256       = issue_job[D_AES256];

  assign ct_job_valid        = (ct_ptr != alloc_ptr);
  assign ct_job_phase        = ct_job[D_OFFSET +: 4];
  assign ct_job_length       = ct_job[D_LENGTH +: 16];
  assign ct_job_ends_message = ends_message(ct_job[D_KIND +: 2], ct_job[D_RETX]);

  assign hash_job_valid   = (hash_ptr != alloc_ptr);
  assign hash_job_phase   = hash_job[D_OFFSET +: 4];
  assign hash_job_last_byte = hash_job[D_LENGTH +: 4] - 4'd1;
  assign hash_job_kind    = hash_job[D_KIND +: 2];
  assign hash_job_retx    = hash_job[D_RETX];
  assign hash_job_nonce   = hash_job[D_NONCE +: 96];
  assign hash_job_msg_len = hash_job[D_MSG_LEN +: 32];
  assign hash_job_session = hash_job[D_SESSION +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= 3'd0;
      ct_ptr    <= 3'd0;
      hash_ptr  <= 3'd0;
    end else begin
      issue_ptr <= issue_job_take ? advance(issue_ptr) : issue_ptr;
      ct_ptr    <= ct_job_take ? advance(ct_ptr) : ct_ptr;
      hash_ptr  <= hash_job_done ? advance(hash_ptr) : hash_ptr;
    end
  end

  // SAVES AND TAGS

  // The closing job's fields are copied a cycle after the free pointer moves,
  // which is in time because a job that saves or tags pops its START entry
  // first. The END entry itself says whether the job saves, tags or neither.
  logic [7:0]  free_conn;
  logic [7:0]  free_msg_slot;
  logic [31:0] free_offset;
  logic [15:0] free_length;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < JOBS; entry++) begin
      if (free_ptr[1:0] == 2'(entry)) begin
        free_conn     <= job_table[entry][D_CONN +: 8];
        free_msg_slot <= job_table[entry][D_SLOT +: 8];
        free_offset   <= job_table[entry][D_OFFSET +: 32];
        free_length   <= job_table[entry][D_LENGTH +: 16];
      end
    end
  end

  always_comb begin
    hash_key = '0;
    for (int slot = 0; slot < 4; slot++) begin
      hash_key = hash_key | (slot_hash[slot] & {128{key_slot[free_ptr[1:0]] == 2'(slot)}});
    end
  end

  assign result_ready = result_save ? sv_space : (~result_tag | tag_space);
  assign release_job  = result_valid & result_ready;
  assign sv_push      = result_valid & result_save & sv_space;
  assign tag_push     = result_valid & result_tag & tag_space;

  assign sv_conn  = free_conn;
  assign sv_state = {free_offset + {16'd0, free_length}, result_data, result_hash};
  assign tag_data = {free_conn, free_msg_slot, result_hash ^ result_data};

endmodule
