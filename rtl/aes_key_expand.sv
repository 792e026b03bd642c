// AES-128 and AES-256 key expansion, one round key every two cycles.
module aes_key_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // KEY LOAD
  input  logic         kl_valid,
  output logic         kl_ready,
  input  logic [1:0]   kl_slot,
  input  logic         kl_aes256,
  input  logic [255:0] kl_key,
  output logic [3:0]   slot_ready,

  // ROUND KEY WRITES
  output logic         rk_wen,
  output logic [5:0]   rk_waddr,     // {key slot, round}
  output logic [127:0] rk_wdata,
  output logic         key0_wen,
  output logic [1:0]   key0_wslot,
  output logic [127:0] key0_wdata
);

  // CONTROL
  logic       ready_q;
  logic       busy_q;
  logic       first_q;        // cycle after the load, round key 0 is written
  logic       second_half_q;  // S-box output valid, window is updated
  logic       write_q;        // window[255:128] holds an unwritten round key
  logic [1:0] slot_q;
  logic       aes256_q;
  logic [3:0] round_q;        // round key in window[255:128]
  logic [7:0] rcon_q;
  logic [3:0] slot_ready_q;

  logic       accept;
  logic       rotate;
  logic       update;
  logic       finish;
  logic [3:0] last_round;

  assign kl_ready = ready_q && !busy_q;
  assign accept = kl_valid && kl_ready;

  // Only the AES-256 steps that make an odd round key skip RotWord and Rcon.
  assign rotate = !aes256_q || round_q[0];
  assign last_round = aes256_q ? 4'd14 : 4'd10;
  assign update = busy_q && second_half_q && round_q != last_round;
  assign finish = write_q && round_q == last_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      first_q <= 1'b0;
      second_half_q <= 1'b0;
      write_q <= 1'b0;
      slot_ready_q <= 4'b0;
    end else begin
      ready_q <= 1'b1;
      first_q <= accept;

      if (accept) begin
        busy_q <= 1'b1;
        second_half_q <= 1'b0;
        write_q <= kl_aes256;
        slot_ready_q[kl_slot] <= 1'b0;
      end else begin
        second_half_q <= busy_q && !second_half_q;
        write_q <= update;
        if (finish) begin
          busy_q <= 1'b0;
          slot_ready_q[slot_q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      aes256_q <= 1'b0;
      round_q <= 4'd0;
      rcon_q <= 8'h01;
    end else if (accept) begin
      slot_q <= kl_slot;
      aes256_q <= kl_aes256;
      round_q <= kl_aes256 ? 4'd1 : 4'd0;
      rcon_q <= 8'h01;
    end else if (update) begin
      round_q <= round_q + 4'd1;
      if (rotate) begin
        rcon_q <= {rcon_q[6:0], 1'b0} ^ (rcon_q[7] ? 8'h1b : 8'h00);
      end
    end
  end

  assign slot_ready = slot_ready_q;

  // KEY WINDOW
  // The window holds the last eight key words with the newest in bits 255:224. AES-128 uses
  // only the upper four.
  logic         window_clk;
  logic [255:0] window_q;
  logic [31:0]  substituted;
  logic [31:0]  transformed;
  logic [127:0] base;
  logic [127:0] prefix;
  logic [127:0] next_key;

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (accept || update),
    .test_en (test_mode),
    .gclk    (window_clk)
  );

  for (genvar column = 0; column < 4; column++) begin : g_sbox
    aes_sbox u_sbox (
      .clk      (clk),
      .in_byte  (window_q[224 + 8 * column +: 8]),
      .out_byte (substituted[8 * column +: 8])
    );
  end

  // RotWord is applied behind the S-boxes to keep its multiplexer out of the first half.
  // Rcon and the running XOR of the old words are ready early and join the S-box output last.
  assign transformed = rotate ? {substituted[7:0], substituted[31:8]} : substituted;
  assign base = aes256_q ? window_q[127:0] : window_q[255:128];

  assign prefix[31:0] = base[31:0] ^ {24'b0, rotate ? rcon_q : 8'h00};
  assign prefix[63:32] = base[63:32] ^ prefix[31:0];
  assign prefix[95:64] = base[95:64] ^ prefix[63:32];
  assign prefix[127:96] = base[127:96] ^ prefix[95:64];

  for (genvar word = 0; word < 4; word++) begin : g_word
    assign next_key[32 * word +: 32] = prefix[32 * word +: 32] ^ transformed;
  end

  always_ff @(posedge window_clk) begin
    if (accept) begin
      window_q <= {kl_aes256 ? kl_key[255:128] : kl_key[127:0], kl_key[127:0]};
    end else begin
      window_q <= {next_key, window_q[255:128]};
    end
  end

  // STORE WRITES
  assign rk_wen = write_q;
  assign rk_waddr = {slot_q, round_q};
  assign rk_wdata = window_q[255:128];

  assign key0_wen = first_q;
  assign key0_wslot = slot_q;
  assign key0_wdata = window_q[127:0];

endmodule
