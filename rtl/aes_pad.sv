// AES-128 pad generator

module aes_pad #(
  parameter int ROUND_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_block,
  input  logic [127:0] in_key,
  input  logic [5:0]   in_id,
  output logic         out_valid,
  output logic [127:0] out_block,
  output logic [5:0]   out_id
);

  localparam int LAST_STAGE = ROUND_STAGES - 1;
  localparam logic [3:0] FINAL_ROUND = 4'd10;

  // Map a field byte into GF((2^4)^2) with y^2 + y + 12 over x^4 + x + 1
  function automatic logic [7:0] to_composite(input logic [7:0] a);
    logic [7:0] c;
    c[0] = a[0] ^ a[4] ^ a[7];
    c[1] = a[2] ^ a[3] ^ a[4] ^ a[5] ^ a[7];
    c[2] = a[1] ^ a[3] ^ a[6];
    c[3] = a[2] ^ a[6] ^ a[7];
    c[4] = a[1] ^ a[2] ^ a[3] ^ a[5] ^ a[7];
    c[5] = a[1] ^ a[4] ^ a[5] ^ a[6];
    c[6] = a[2] ^ a[3];
    c[7] = a[5] ^ a[7];
    return c;
  endfunction

  // Map back and apply the affine transform
  function automatic logic [7:0] from_composite_affine(input logic [7:0] c);
    logic [7:0] s;
    s[0] = ~(c[0] ^ c[1] ^ c[4] ^ c[5]);
    s[1] = ~(c[0] ^ c[5]);
    s[2] = c[0] ^ c[1] ^ c[2] ^ c[7];
    s[3] = c[0] ^ c[1] ^ c[4] ^ c[6];
    s[4] = c[0] ^ c[2] ^ c[3];
    s[5] = ~(c[1] ^ c[2] ^ c[3] ^ c[6]);
    s[6] = ~(c[4] ^ c[5] ^ c[7]);
    s[7] = c[1] ^ c[2] ^ c[4] ^ c[7];
    return s;
  endfunction

  // Multiply modulo x^4 + x + 1
  function automatic logic [3:0] nibble_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (7'({4{b[i]}} & a) << i);
    end
    return {product[3] ^ product[6], product[2] ^ product[5] ^ product[6], product[1] ^ product[4] ^ product[5], product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] nibble_square(input logic [3:0] a);
    return {a[3], a[1] ^ a[3], a[2], a[0] ^ a[2]};
  endfunction

  // Square and scale by 12
  function automatic logic [3:0] nibble_square_scaled(input logic [3:0] a);
    return {a[0] ^ a[3], a[0] ^ a[1] ^ a[2] ^ a[3], a[2] ^ a[3], a[1] ^ a[2] ^ a[3]};
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    logic [3:0] r;
    case (a)
      4'h0: r = 4'h0;
      4'h1: r = 4'h1;
      4'h2: r = 4'h9;
      4'h3: r = 4'he;
      4'h4: r = 4'hd;
      4'h5: r = 4'hb;
      4'h6: r = 4'h7;
      4'h7: r = 4'h6;
      4'h8: r = 4'hf;
      4'h9: r = 4'h2;
      4'ha: r = 4'hc;
      4'hb: r = 4'h5;
      4'hc: r = 4'ha;
      4'hd: r = 4'h4;
      4'he: r = 4'h3;
      default: r = 4'h8;
    endcase
    return r;
  endfunction

  // Invert in the composite field, then map back with the affine transform
  function automatic logic [7:0] sub_byte(input logic [7:0] a);
    logic [7:0] c;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] delta;
    logic [3:0] delta_inverse;
    c = to_composite(a);
    high = c[7:4];
    low = c[3:0];
    delta = nibble_square_scaled(high) ^ nibble_multiply(high, low) ^ nibble_square(low);
    delta_inverse = nibble_inverse(delta);
    return from_composite_affine({nibble_multiply(high, delta_inverse), nibble_multiply(high ^ low, delta_inverse)});
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Substitute and shift rows. Byte 0 is bits 127:120 and column c holds bytes 4c to 4c+3.
  function automatic logic [127:0] sub_shift(input logic [127:0] block);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127 - 8 * (4 * column + row) -: 8] = sub_byte(block[127 - 8 * (4 * ((column + row) % 4) + row) -: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3, xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0, xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1, xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2};
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] block);
    return {mix_column(block[127:96]), mix_column(block[95:64]), mix_column(block[63:32]), mix_column(block[31:0])};
  endfunction

  function automatic logic [7:0] round_constant(input logic [3:0] number);
    logic [7:0] rcon;
    case (number)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      4'd10: rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
    return rcon;
  endfunction

  function automatic logic [127:0] key_step(input logic [127:0] previous, input logic [7:0] rcon);
    logic [31:0] rotated;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    rotated = {previous[23:0], previous[31:24]};
    word0 = previous[127:96] ^ {sub_byte(rotated[31:24]) ^ rcon, sub_byte(rotated[23:16]), sub_byte(rotated[15:8]), sub_byte(rotated[7:0])};
    word1 = previous[95:64] ^ word0;
    word2 = previous[63:32] ^ word1;
    word3 = previous[31:0] ^ word2;
    return {word0, word1, word2, word3};
  endfunction

  // Stage registers, where key holds the round key added last
  logic [127:0] state [ROUND_STAGES];
  logic [127:0] key [ROUND_STAGES];
  logic [3:0]   round [ROUND_STAGES];
  logic [5:0]   stage_id [ROUND_STAGES];
  logic         stage_valid [ROUND_STAGES];

  // Round logic of each stage
  logic [127:0] round_key [ROUND_STAGES];
  logic [127:0] shifted [ROUND_STAGES];
  logic [127:0] round_result [ROUND_STAGES];

  logic accept;
  logic finish;

  // Take a block when the last stage is free or finishing
  assign finish = stage_valid[LAST_STAGE] && (round[LAST_STAGE] == FINAL_ROUND);
  assign in_ready = !stage_valid[LAST_STAGE] || finish;
  assign accept = in_valid && in_ready;

  for (genvar s = 0; s < ROUND_STAGES; s++) begin : g_stage
    localparam int PREVIOUS = (s + ROUND_STAGES - 1) % ROUND_STAGES;

    logic load;

    // Step the key during the round that adds it, so in_key reaches the registers through a mux only
    assign round_key[s] = key_step(key[s], round_constant(round[s]));
    assign shifted[s] = sub_shift(state[s]);
    assign round_result[s] = mix_columns(shifted[s]) ^ round_key[s];

    // Load from the stage before, or take a new block at the entry
    if (s == 0) begin : g_entry
      assign load = accept || (stage_valid[PREVIOUS] && !finish);

      always_ff @(posedge clk) begin
        if (!rst_n || scan_en) begin
          stage_valid[s] <= 1'b0;
          round[s] <= '0;
        end else begin
          stage_valid[s] <= load;
          if (accept) begin
            round[s] <= 4'd1;
          end else if (load) begin
            round[s] <= round[PREVIOUS] + 4'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (scan_en) begin
          state[s] <= '0;
          key[s] <= '0;
          stage_id[s] <= '0;
        end else if (accept) begin
          state[s] <= in_block ^ in_key;
          key[s] <= in_key;
          stage_id[s] <= in_id;
        end else if (load) begin
          state[s] <= round_result[PREVIOUS];
          key[s] <= round_key[PREVIOUS];
          stage_id[s] <= stage_id[PREVIOUS];
        end
      end
    end else begin : g_inner
      assign load = stage_valid[PREVIOUS];

      always_ff @(posedge clk) begin
        if (!rst_n || scan_en) begin
          stage_valid[s] <= 1'b0;
          round[s] <= '0;
        end else begin
          stage_valid[s] <= load;
          if (load) begin
            round[s] <= round[PREVIOUS] + 4'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (scan_en) begin
          state[s] <= '0;
          key[s] <= '0;
          stage_id[s] <= '0;
        end else if (load) begin
          state[s] <= round_result[PREVIOUS];
          key[s] <= round_key[PREVIOUS];
          stage_id[s] <= stage_id[PREVIOUS];
        end
      end
    end
  end

  // Register the final round, which has no column mix
  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      out_block <= '0;
      out_id <= '0;
    end else if (finish) begin
      out_block <= shifted[LAST_STAGE] ^ round_key[LAST_STAGE];
      out_id <= stage_id[LAST_STAGE];
    end
  end

  // Round 10 must fall on the last stage, which holds for 1 and 2 stages only
  assert property (@(posedge clk) ROUND_STAGES == 1 || ROUND_STAGES == 2);

endmodule
