package gcm_ref_pkg;

  typedef logic [127:0] block_t;
  typedef block_t round_keys_t [15];
  typedef logic [7:0] byte_q [$];

  // S-BOX
  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  // AES PRIMITIVES
  // Every function is marked no_inline_task. Verilator otherwise copies each body into every call site, and
  // the bench then takes many minutes to compile.
  function automatic logic [7:0] xtime(logic [7:0] value);
    /*verilator no_inline_task*/
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    /*verilator no_inline_task*/
    logic [31:0] result;
    for (int i = 0; i < 4; i++)
      result[8*i +: 8] = SBOX[word[8*i +: 8]];
    return result;
  endfunction

  function automatic block_t mix_columns(block_t state);
    /*verilator no_inline_task*/
    block_t result;
    for (int column = 0; column < 4; column++) begin
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      a0 = state[32*column +: 8];
      a1 = state[32*column + 8 +: 8];
      a2 = state[32*column + 16 +: 8];
      a3 = state[32*column + 24 +: 8];
      result[32*column +: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      result[32*column + 8 +: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      result[32*column + 16 +: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      result[32*column + 24 +: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
    return result;
  endfunction

  // Key bytes 0..31 sit in bits 8i+7:8i, as on the key registers.
  function automatic round_keys_t expand_key(logic [255:0] key, bit aes256);
    /*verilator no_inline_task*/
    logic [31:0] words [60];
    logic [7:0] rcon;
    logic [31:0] temp;
    round_keys_t round_keys;
    int key_words;
    int total_words;
    key_words = aes256 ? 8 : 4;
    total_words = aes256 ? 60 : 44;
    rcon = 8'h01;
    for (int i = 0; i < key_words; i++)
      words[i] = key[32*i +: 32];
    for (int i = key_words; i < total_words; i++) begin
      temp = words[i-1];
      if (i % key_words == 0) begin
        temp = sub_word({temp[7:0], temp[31:8]}) ^ {24'h0, rcon};
        rcon = xtime(rcon);
      end else if (aes256 && i % key_words == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i-key_words] ^ temp;
    end
    for (int round = 0; round < 15; round++) begin
      if (4*round + 3 < total_words)
        round_keys[round] = {words[4*round+3], words[4*round+2], words[4*round+1], words[4*round]};
      else
        round_keys[round] = '0;
    end
    return round_keys;
  endfunction

  function automatic block_t aes_encrypt_rk(round_keys_t round_keys, bit aes256, block_t plain);
    /*verilator no_inline_task*/
    block_t state;
    block_t shifted;
    int rounds;
    rounds = aes256 ? 14 : 10;
    state = plain ^ round_keys[0];
    for (int round = 1; round <= rounds; round++) begin
      for (int i = 0; i < 16; i++)
        shifted[8*i +: 8] = SBOX[state[8*((i % 4) + 4*(((i / 4) + (i % 4)) % 4)) +: 8]];
      if (round != rounds)
        shifted = mix_columns(shifted);
      state = shifted ^ round_keys[round];
    end
    return state;
  endfunction

  function automatic block_t aes_encrypt(logic [255:0] key, bit aes256, block_t plain);
    /*verilator no_inline_task*/
    return aes_encrypt_rk(expand_key(key, aes256), aes256, plain);
  endfunction

  // GHASH
  function automatic block_t byte_swap(block_t value);
    /*verilator no_inline_task*/
    block_t result;
    for (int i = 0; i < 16; i++)
      result[8*i +: 8] = value[8*(15-i) +: 8];
    return result;
  endfunction

  // Multiplication in GF(2^128) as in the GCM recommendation (Recommendation for Block Cipher Modes of
  // Operation: Galois/Counter Mode and GMAC), section 6.3, on blocks in bus byte order.
  function automatic block_t gf_mult(block_t x_bus, block_t y_bus);
    /*verilator no_inline_task*/
    block_t x;
    block_t z;
    block_t v;
    x = byte_swap(x_bus);
    v = byte_swap(y_bus);
    z = '0;
    for (int i = 127; i >= 0; i--) begin
      if (x[i])
        z = z ^ v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'h0};
      else
        v = v >> 1;
    end
    return byte_swap(z);
  endfunction

  function automatic block_t block_at(byte_q data, int index);
    /*verilator no_inline_task*/
    block_t result;
    result = '0;
    for (int i = 0; i < 16; i++)
      if (16*index + i < data.size())
        result[8*i +: 8] = data[16*index + i];
    return result;
  endfunction

  function automatic block_t ghash(block_t hash_key, byte_q aad, byte_q text);
    /*verilator no_inline_task*/
    block_t y;
    logic [63:0] aad_bits;
    logic [63:0] text_bits;
    y = '0;
    for (int i = 0; i < (aad.size() + 15) / 16; i++)
      y = gf_mult(y ^ block_at(aad, i), hash_key);
    for (int i = 0; i < (text.size() + 15) / 16; i++)
      y = gf_mult(y ^ block_at(text, i), hash_key);
    aad_bits = 64'(aad.size()) * 8;
    text_bits = 64'(text.size()) * 8;
    y = gf_mult(y ^ byte_swap({aad_bits, text_bits}), hash_key);
    return y;
  endfunction

  // COUNTER MODE
  function automatic block_t counter_block(logic [95:0] nonce, logic [31:0] index);
    /*verilator no_inline_task*/
    return {index[7:0], index[15:8], index[23:16], index[31:24], nonce};
  endfunction

  // Encrypts message bytes offset..offset+size-1 of a message under a 96-bit nonce.
  function automatic byte_q ctr_crypt(round_keys_t round_keys, bit aes256, logic [95:0] nonce, byte_q data, int offset);
    /*verilator no_inline_task*/
    byte_q result;
    block_t keystream;
    int block_index;
    block_index = -1;
    keystream = '0;
    foreach (data[i]) begin
      if ((offset + i) / 16 != block_index) begin
        block_index = (offset + i) / 16;
        keystream = aes_encrypt_rk(round_keys, aes256, counter_block(nonce, 32'(block_index + 2)));
      end
      result.push_back(data[i] ^ keystream[8*((offset + i) % 16) +: 8]);
    end
    return result;
  endfunction

  function automatic void gcm_seal(input logic [255:0] key, input bit aes256, input logic [95:0] nonce,
                                   input byte_q aad, input byte_q plain, output byte_q cipher, output block_t tag);
    /*verilator no_inline_task*/
    gcm_seal_hash(key, aes256, aes_encrypt(key, aes256, '0), nonce, aad, plain, cipher, tag);
  endfunction

  // The engine takes H as written, so an entry of key and H that do not belong together is sealed here.
  function automatic void gcm_seal_hash(input logic [255:0] key, input bit aes256, input block_t hash_key,
                                        input logic [95:0] nonce, input byte_q aad, input byte_q plain,
                                        output byte_q cipher, output block_t tag);
    /*verilator no_inline_task*/
    round_keys_t round_keys;
    round_keys = expand_key(key, aes256);
    cipher = ctr_crypt(round_keys, aes256, nonce, plain, 0);
    tag = ghash(hash_key, aad, cipher) ^ aes_encrypt_rk(round_keys, aes256, counter_block(nonce, 32'd1));
  endfunction

  // TRANSFORM HEADER
  function automatic byte_q transform_header(logic [95:0] nonce, logic [31:0] message_size, logic [63:0] session_id,
                                             block_t signature);
    /*verilator no_inline_task*/
    byte_q header;
    header = '{8'hfd, 8'h53, 8'h4d, 8'h42};
    for (int i = 0; i < 16; i++)
      header.push_back(signature[8*i +: 8]);
    for (int i = 0; i < 12; i++)
      header.push_back(nonce[8*i +: 8]);
    for (int i = 0; i < 4; i++)
      header.push_back(8'h00);
    for (int i = 0; i < 4; i++)
      header.push_back(message_size[8*i +: 8]);
    header.push_back(8'h00);
    header.push_back(8'h00);
    header.push_back(8'h01);
    header.push_back(8'h00);
    for (int i = 0; i < 8; i++)
      header.push_back(session_id[8*i +: 8]);
    return header;
  endfunction

  function automatic byte_q header_aad(byte_q header);
    /*verilator no_inline_task*/
    byte_q aad;
    for (int i = 20; i < 52; i++)
      aad.push_back(header[i]);
    return aad;
  endfunction

  // TEXT HELPERS
  function automatic byte_q hex_bytes(string text);
    /*verilator no_inline_task*/
    byte_q result;
    logic [7:0] value;
    int digit;
    if (text == ".")
      return result;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      value = '0;
      for (int j = 0; j < 2; j++) begin
        byte character;
        character = text[i+j];
        if (character >= "0" && character <= "9")
          digit = character - "0";
        else if (character >= "a" && character <= "f")
          digit = character - "a" + 10;
        else
          digit = character - "A" + 10;
        value = {value[3:0], 4'(digit)};
      end
      result.push_back(value);
    end
    return result;
  endfunction

  function automatic block_t bytes_to_block(byte_q data);
    /*verilator no_inline_task*/
    return block_at(data, 0);
  endfunction

  function automatic logic [255:0] bytes_to_key(byte_q data);
    /*verilator no_inline_task*/
    logic [255:0] key;
    key = '0;
    foreach (data[i])
      key[8*i +: 8] = data[i];
    return key;
  endfunction

endpackage
