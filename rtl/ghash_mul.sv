// GHASH accumulator taking sixteen operand bits a cycle.
module ghash_mul (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic         push_load,      // data is the starting hash value
  input  logic         push_end,       // closes the job, data comes back with the result
  input  logic         push_save,      // closing job saves its state
  input  logic         push_tag,       // closing job ends its message
  input  logic [127:0] push_data,

  input  logic [127:0] hash_key,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_save,
  output logic         result_tag,
  output logic [127:0] result_hash,
  output logic [127:0] result_data
);

  // BIT ORDER

  // Bus bit 8i+7 is the x^(8i) coefficient, so each byte is mirrored to
  // get a vector whose bit n is the coefficient of x^n.
  function automatic logic [127:0] mirror_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int n = 0; n < 128; n++) begin
      result[n] = value[(n & ~7) | (7 - (n & 7))];
    end
    return result;
  endfunction

  // BLOCK QUEUE

  // Two entries with the head always in the front register, so the multiply
  // loop starts from flops and not from a read mux.
  logic         front_valid;
  logic [127:0] front_data;
  logic [3:0]   front_flags;   // tag, save, end, load
  logic         back_valid;
  logic [127:0] back_data;
  logic [3:0]   back_flags;    // tag, save, end, load
  logic         push;
  logic         pop;
  logic         front_load;
  logic         back_load;
  logic         front_clk;
  logic         back_clk;

  assign push_ready = ~back_valid;
  assign push       = push_valid & push_ready;
  assign front_load = push & (~front_valid | pop) | pop & back_valid;
  assign back_load  = push & front_valid & ~(pop & ~back_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      front_valid <= push | back_valid | (front_valid & ~pop);
      back_valid  <= back_load | (back_valid & ~pop);
    end
  end

  clock_gate u_front_gate (
    .clk     (clk),
    .en      (front_load),
    .test_en (test_mode),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_data  <= (pop & back_valid) ? back_data : push_data;
    front_flags <= (pop & back_valid) ? back_flags : {push_tag, push_save, push_end, push_load};
  end

  clock_gate u_back_gate (
    .clk     (clk),
    .en      (back_load),
    .test_en (test_mode),
    .gclk    (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_data  <= push_data;
    back_flags <= {push_tag, push_save, push_end, push_load};
  end

  // HEAD DECODE

  logic [2:0] steps_left;
  logic       idle;
  logic       load_pop;
  logic       block_start;

  assign idle = (steps_left == 3'd0);

  assign load_pop     = front_valid & idle & front_flags[0];
  assign block_start  = front_valid & idle & ~front_flags[0] & ~front_flags[1];
  assign result_valid = front_valid & idle & front_flags[1];
  assign result_save  = front_flags[2];
  assign result_tag   = front_flags[3];
  assign pop          = load_pop | block_start | (result_valid & result_ready);

  // DIGIT-SERIAL MULTIPLY

  // The subkey is read straight from the slot of the job being hashed, which
  // stays put until that job's result is taken. The first digit of a block
  // comes straight from Y xor X, so blocks follow each other every 8 cycles.
  logic [127:0] subkey;
  logic [127:0] accumulator;
  logic [111:0] operand_rest;
  logic [127:0] operand;
  logic [15:0]  digit;
  logic [143:0] wide;
  logic [127:0] product;
  logic         multiply_step;
  logic         accumulator_clk;
  logic         operand_clk;

  assign subkey        = mirror_bytes(hash_key);
  assign operand       = accumulator ^ mirror_bytes(front_data);
  assign digit         = block_start ? operand[127:112] : operand_rest[111:96];
  assign multiply_step = block_start | ~idle;

  // Z x^16 + d H is formed unreduced over 144 bits, then the 16 bits above
  // x^127 fold back through x^128 = x^7 + x^2 + x + 1. This needs no table of
  // reduced multiples of H, at the cost of two XOR levels on the low 23 bits.
  always_comb begin
    wide = block_start ? 144'd0 : {accumulator, 16'd0};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      wide = wide ^ ({16'd0, subkey & {128{digit[bit_index]}}} << bit_index);
    end
    product = wide[127:0];
    for (int high = 0; high < 16; high++) begin
      product = product ^ ({120'd0, wide[128 + high], 4'd0, {3{wide[128 + high]}}} << high);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= 3'd0;
    end else if (block_start) begin
      steps_left <= 3'd7;
    end else if (!idle) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  clock_gate u_accumulator_gate (
    .clk     (clk),
    .en      (load_pop | multiply_step),
    .test_en (test_mode),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= load_pop ? mirror_bytes(front_data) : product;
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (multiply_step),
    .test_en (test_mode),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_rest <= block_start ? operand[111:0] : {operand_rest[95:0], 16'd0};
  end

  // RESULT

  assign result_hash = mirror_bytes(accumulator);
  assign result_data = front_data;

endmodule
