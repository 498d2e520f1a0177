// Line cipher and hash reference

`timescale 1ns/1ps

package mee_ref_pkg;

  typedef struct packed {
    logic [511:0] data;
    logic [55:0]  tag;
  } sealed_line_t;

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left8(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Build the S-box from the field inverse and the affine map
  function automatic logic [2047:0] sbox_table();
    logic [2047:0] table_bits;
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse;
      logic [7:0] power;
      inverse = 8'h00;
      if (value != 0) begin
        // value^254 is the inverse
        power = 8'(value);
        inverse = 8'h01;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (bit_index != 0) inverse = gf8_multiply(inverse, power);
          power = gf8_multiply(power, power);
        end
      end
      table_bits[8 * value +: 8] = inverse ^ rotate_left8(inverse, 1) ^ rotate_left8(inverse, 2)
                                 ^ rotate_left8(inverse, 3) ^ rotate_left8(inverse, 4) ^ 8'h63;
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] SBOX = sbox_table();

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {SBOX[8 * word[31:24] +: 8], SBOX[8 * word[23:16] +: 8], SBOX[8 * word[15:8] +: 8], SBOX[8 * word[7:0] +: 8]};
  endfunction

  // Byte i of a block sits in bits [127-8i -: 8]
  function automatic logic [7:0] block_byte(input logic [127:0] block, input int index);
    return block[127 - 8 * index -: 8];
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    /* verilator no_inline_task */
    logic [31:0]  words [44];
    logic [7:0]   rcon;
    logic [127:0] state;
    logic [127:0] shifted;
    logic [127:0] mixed;

    // Expand the key
    for (int i = 0; i < 4; i++) words[i] = key[127 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temp;
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = gf8_multiply(rcon, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end

    state = plaintext ^ {words[0], words[1], words[2], words[3]};
    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[127 - 8 * (row + 4 * column) -: 8] = SBOX[8 * block_byte(state, row + 4 * ((column + row) % 4)) +: 8];
        end
      end

      // MixColumns
      if (round != 10) begin
        for (int column = 0; column < 4; column++) begin
          logic [7:0] a0, a1, a2, a3;
          a0 = block_byte(shifted, 4 * column);
          a1 = block_byte(shifted, 4 * column + 1);
          a2 = block_byte(shifted, 4 * column + 2);
          a3 = block_byte(shifted, 4 * column + 3);
          mixed[127 - 32 * column -: 32] = {
            gf8_multiply(a0, 8'h02) ^ gf8_multiply(a1, 8'h03) ^ a2 ^ a3,
            a0 ^ gf8_multiply(a1, 8'h02) ^ gf8_multiply(a2, 8'h03) ^ a3,
            a0 ^ a1 ^ gf8_multiply(a2, 8'h02) ^ gf8_multiply(a3, 8'h03),
            gf8_multiply(a0, 8'h03) ^ a1 ^ a2 ^ gf8_multiply(a3, 8'h02)};
        end
      end else begin
        mixed = shifted;
      end

      state = mixed ^ {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
    end
    return state;
  endfunction

  // Multiply in GF(2^64) modulo x^64 + x^4 + x^3 + x + 1, bit i being x^i
  function automatic logic [63:0] gf64_multiply(input logic [63:0] a, input logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] product;
    product = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) product ^= a;
      a = {a[62:0], 1'b0} ^ (a[63] ? 64'h1b : 64'h0);
    end
    return product;
  endfunction

  function automatic logic [127:0] cipher_input(input logic [63:0] major, input logic [6:0] minor,
                                                 input logic [25:0] addr, input logic [2:0] slice,
                                                 input logic [2:0] block);
    return {major, minor, addr, slice, block, 25'b0};
  endfunction

  function automatic logic [55:0] line_tag(input logic [127:0] key, input logic [63:0] hash_key,
                                           input logic [63:0] major, input logic [6:0] minor,
                                           input logic [25:0] addr, input logic [2:0] slice,
                                           input logic [511:0] ciphertext);
    /* verilator no_inline_task */
    logic [63:0] hash;
    logic [127:0] mask;
    hash = '0;
    for (int j = 0; j < 8; j++) hash = gf64_multiply(hash ^ ciphertext[64 * j +: 64], hash_key);
    hash = gf64_multiply(hash ^ {28'b0, slice, minor, addr}, hash_key);
    hash = gf64_multiply(hash ^ major, hash_key);
    mask = aes128_encrypt(key, cipher_input(major, minor, addr, slice, 3'd4));
    return 56'(hash ^ mask[63:0]);
  endfunction

  function automatic logic [511:0] line_pad(input logic [127:0] key, input logic [63:0] major,
                                            input logic [6:0] minor, input logic [25:0] addr,
                                            input logic [2:0] slice);
    /* verilator no_inline_task */
    logic [511:0] pad;
    for (int b = 0; b < 4; b++) pad[128 * b +: 128] = aes128_encrypt(key, cipher_input(major, minor, addr, slice, 3'(b)));
    return pad;
  endfunction

  function automatic sealed_line_t seal_line(input logic [127:0] key, input logic [63:0] hash_key,
                                             input logic [63:0] major, input logic [6:0] minor,
                                             input logic [25:0] addr, input logic [2:0] slice,
                                             input logic [511:0] plaintext);
    /* verilator no_inline_task */
    sealed_line_t sealed;
    sealed.data = plaintext ^ line_pad(key, major, minor, addr, slice);
    sealed.tag = line_tag(key, hash_key, major, minor, addr, slice, sealed.data);
    return sealed;
  endfunction

  // Counter-block tag under the counter key: the block's hash, then the cipher on the whole hash with block index 5
  function automatic logic [55:0] counter_block_tag(input logic [127:0] key, input logic [63:0] hash_key,
                                                    input logic [511:0] block, input logic [5:0] ctr_base,
                                                    input logic [19:0] page, input logic [2:0] slice);
    /* verilator no_inline_task */
    logic [63:0] hash;
    logic [127:0] result;
    hash = '0;
    for (int j = 0; j < 8; j++) hash = gf64_multiply(hash ^ block[64 * j +: 64], hash_key);
    hash = gf64_multiply(hash ^ {28'b0, slice, 7'b0, ctr_base, page}, hash_key);
    hash = gf64_multiply(hash, hash_key);
    result = aes128_encrypt(key, {hash, 7'b0, ctr_base, page, slice, 3'd5, 25'b0});
    return result[55:0];
  endfunction

  // Check the cipher against FIPS-197 Appendix C.1
  function automatic bit aes_known_answer();
    logic [127:0] result;
    result = aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    return result == 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  endfunction

endpackage
