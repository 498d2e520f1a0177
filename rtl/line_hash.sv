// GF(2^64) line hash

module line_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_valid,
  output logic        step_ready,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [63:0] step_word,
  input  logic [63:0] hash_key,
  input  logic [5:0]  step_id,
  output logic        done_valid,
  output logic [63:0] done_hash,
  output logic [5:0]  done_id
);

  // Carry-less product of a 32-bit half and the key
  function automatic logic [94:0] half_product(input logic [31:0] multiplier, input logic [63:0] factor);
    logic [94:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      result = result ^ (95'({64{multiplier[i]}} & factor) << i);
    end
    return result;
  endfunction

  // Multiply by x^64 mod p(x), which is x^4 + x^3 + x + 1
  function automatic logic [66:0] fold(input logic [62:0] high);
    return {4'b0, high} ^ {3'b0, high, 1'b0} ^ {1'b0, high, 3'b0} ^ {high, 4'b0};
  endfunction

  function automatic logic [63:0] reduce(input logic [126:0] value);
    logic [66:0] once;
    logic [6:0]  twice;
    once = fold(value[126:64]);
    twice = 7'(fold({60'b0, once[66:64]}));
    return value[63:0] ^ once[63:0] ^ {57'b0, twice};
  endfunction

  logic        step_taken;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [63:0] word;
  logic [5:0]  word_id;
  logic [63:0] key;
  logic [63:0] operand;
  logic [31:0] half;
  logic [94:0] product;
  logic        partial_valid;
  logic        partial_last;
  logic [63:0] partial;
  logic [5:0]  partial_id;
  logic [63:0] accumulator;

  // Take a word while the one before is in stage 2
  assign step_ready = !word_valid;
  assign step_taken = step_valid && step_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= step_taken;
    end
  end

  // Register the key with each word, so the caller may change it once the last step is taken
  always_ff @(posedge clk) begin
    if (scan_en) begin
      word <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_id <= '0;
      key <= '0;
    end else if (step_taken) begin
      word <= step_word;
      word_first <= step_first;
      word_last <= step_last;
      word_id <= step_id;
      key <= hash_key;
    end
  end

  // One 32 x 64 multiplier takes the high half of the operand in stage 1 and the low half in stage 2
  assign operand = word_first ? word : word ^ accumulator;
  assign half = word_valid ? operand[63:32] : operand[31:0];
  assign product = half_product(half, key);

  // Reduce the high half product in stage 1
  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      partial <= '0;
      partial_last <= 1'b0;
      partial_id <= '0;
    end else if (word_valid) begin
      partial <= reduce({product, 32'b0});
      partial_last <= word_last;
      partial_id <= word_id;
    end
  end

  // Add the reduced low half product in stage 2
  always_ff @(posedge clk) begin
    if (scan_en) begin
      accumulator <= '0;
    end else if (partial_valid) begin
      accumulator <= partial ^ reduce({32'b0, product});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= partial_valid && partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      done_id <= '0;
    end else if (partial_valid && partial_last) begin
      done_id <= partial_id;
    end
  end

  assign done_hash = accumulator;

  // Check that every step taken loads the accumulator at the second edge after it
  logic functional;

  assign functional = rst_n && !scan_en;

  property step_completes;
    @(posedge clk) disable iff (!functional) $past(step_taken && functional, 2) && $past(functional) |-> partial_valid && partial_last == $past(step_last, 2) && partial_id == $past(step_id, 2);
  endproperty

  assert property (step_completes);
  cover property (@(posedge clk) disable iff (!functional) step_taken ##2 partial_valid);

  // Cover a ten-step hash at full rate
  logic first_step;
  logic middle_step;
  logic last_step;

  assign first_step = step_taken && step_first && !step_last;
  assign middle_step = step_taken && !step_first && !step_last;
  assign last_step = step_taken && !step_first && step_last;

  cover property (@(posedge clk) disable iff (!functional) first_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 middle_step ##2 last_step ##3 done_valid);

endmodule
