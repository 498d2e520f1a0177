// Line hash unit testbench

module line_hash_tb;

  localparam int RANDOM_HASHES = 1500;
  localparam int LATENCY = 2;
  localparam int LINE_STEPS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        step_valid = 1'b0;
  logic        step_ready;
  logic        step_first = 1'b0;
  logic        step_last = 1'b0;
  logic [63:0] step_word = '0;
  logic [63:0] hash_key = '0;
  logic [5:0]  step_id = '0;
  logic        done_valid;
  logic [63:0] done_hash;
  logic [5:0]  done_id;

  line_hash dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_first(step_first),
    .step_last(step_last),
    .step_word(step_word),
    .hash_key(hash_key),
    .step_id(step_id),
    .done_valid(done_valid),
    .done_hash(done_hash),
    .done_id(done_id)
  );

  always #5 clk = ~clk;

  // Reference multiply, one bit of the key at a time, reducing as it goes
  function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    product = '0;
    for (int i = 63; i >= 0; i--) begin
      product = product[63] ? ({product[62:0], 1'b0} ^ 64'h1b) : {product[62:0], 1'b0};
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  // Scoreboard
  typedef struct {
    logic [63:0] hash;
    logic [5:0]  id;
    longint      edge_taken;
  } expected_t;

  expected_t expected [$];
  logic [63:0] model_accumulator;
  longint edge_count;
  longint last_taken_edge;
  longint first_taken_edge;
  longint hash_cycles;
  int errors;
  int checked;

  // Report the first errors only
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  initial begin
    edge_count = 0;
    last_taken_edge = -10;
    first_taken_edge = 0;
    hash_cycles = 0;
    errors = 0;
    checked = 0;
    model_accumulator = '0;
  end

  // Follow every step taken and check every hash that ends
  always @(posedge clk) begin
    expected_t entry;
    edge_count++;
    if (rst_n && !scan_en) begin
      if (step_ready !== (last_taken_edge != edge_count - 1)) begin
        fail($sformatf("step_ready %b one edge after a step", step_ready));
      end
    end
    if (rst_n && !scan_en && step_valid && step_ready) begin
      model_accumulator = gf_multiply((step_first ? 64'h0 : model_accumulator) ^ step_word, hash_key);
      last_taken_edge = edge_count;
      if (step_first) begin
        first_taken_edge = edge_count;
      end
      if (step_last) begin
        entry.hash = model_accumulator;
        entry.id = step_id;
        entry.edge_taken = edge_count;
        expected.push_back(entry);
      end
    end
    // The sample at this edge shows what the previous edge registered
    if (done_valid) begin
      if (expected.size() == 0) begin
        fail("hash ended with none expected");
      end else begin
        entry = expected.pop_front();
        if (done_hash !== entry.hash) begin
          fail($sformatf("hash %h expected %h", done_hash, entry.hash));
        end
        if (done_id !== entry.id) begin
          fail($sformatf("id %0d expected %0d", done_id, entry.id));
        end
        if (edge_count - 1 - entry.edge_taken != longint'(LATENCY)) begin
          fail($sformatf("hash ended %0d edges after its last step", edge_count - 1 - entry.edge_taken));
        end
        hash_cycles = edge_count - 1 - first_taken_edge;
        checked++;
      end
    end
  end

  // Offer one step and hold it until taken
  task automatic offer(input logic [63:0] word, input logic first, input logic last, input logic [5:0] id, input logic [63:0] key);
    @(negedge clk);
    step_valid = 1'b1;
    step_word = word;
    step_first = first;
    step_last = last;
    step_id = id;
    hash_key = key;
    do begin
      @(posedge clk);
    end while (!step_ready);
  endtask

  // Drop valid and scramble the step, but hold the key as a caller must
  task automatic idle();
    @(negedge clk);
    step_valid = 1'b0;
    step_word = {$urandom(), $urandom()};
    step_first = 1'($urandom());
    step_last = 1'($urandom());
    step_id = 6'($urandom());
  endtask

  task automatic drain();
    repeat (2 * LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d hashes never ended", expected.size()));
      expected.delete();
    end
  endtask

  // Hash one line of words, with a random gap before each step
  task automatic hash_words(input logic [63:0] words [], input logic [63:0] key, input logic [5:0] id, input int gap_percent);
    for (int n = 0; n < words.size(); n++) begin
      while ($urandom_range(99) < gap_percent) begin
        idle();
      end
      offer(words[n], n == 0, n == words.size() - 1, id, key);
    end
  endtask

  task automatic random_hash(input int steps, input int gap_percent);
    logic [63:0] words [];
    words = new[steps];
    foreach (words[n]) begin
      words[n] = {$urandom(), $urandom()};
    end
    hash_words(words, {$urandom(), $urandom()}, 6'($urandom()), gap_percent);
  endtask

  // Run one hash alone and compare with a value typed in
  task automatic fixed_vector(input string name, input logic [63:0] words [], input logic [63:0] key, input logic [63:0] hash);
    hash_words(words, key, 6'd9, 0);
    idle();
    do begin
      @(posedge clk);
    end while (!done_valid);
    if (done_hash !== hash) begin
      fail($sformatf("%s gave %h, expected %h", name, done_hash, hash));
    end
    drain();
  endtask

  // Raise scan enable with a hash in flight and look at every register
  task automatic check_scan_clear();
    logic [63:0] words [];
    words = new[3];
    foreach (words[n]) begin
      words[n] = {$urandom(), $urandom()};
    end
    hash_words(words, {$urandom(), $urandom()}, 6'd1, 0);
    idle();
    scan_en = 1'b1;
    @(negedge clk);
    if (dut.word !== '0 || dut.key !== '0 || dut.word_id !== '0 || dut.word_first !== 1'b0 || dut.word_last !== 1'b0 || dut.word_valid !== 1'b0) begin
      fail("input stage not cleared by scan enable");
    end
    if (dut.partial !== '0 || dut.partial_id !== '0 || dut.partial_last !== 1'b0 || dut.partial_valid !== 1'b0) begin
      fail("first stage not cleared by scan enable");
    end
    if (done_hash !== '0 || done_id !== '0 || done_valid !== 1'b0) begin
      fail("accumulator not cleared by scan enable");
    end
    scan_en = 1'b0;
    expected.delete();
    last_taken_edge = -10;
  endtask

  // Reset in mid-hash drops the hash
  task automatic check_reset();
    logic [63:0] words [];
    words = new[4];
    foreach (words[n]) begin
      words[n] = {$urandom(), $urandom()};
    end
    hash_words(words, {$urandom(), $urandom()}, 6'd2, 0);
    idle();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    last_taken_edge = -10;
    if (done_valid !== 1'b0 || step_ready !== 1'b1) begin
      fail("reset left a step in flight");
    end
    repeat (2 * LATENCY) @(negedge clk);
    if (expected.size() != 0 || done_valid !== 1'b0) begin
      fail("a hash ended after reset");
    end
  endtask

  initial begin
    int seed;
    logic [63:0] words [];
    logic [63:0] sum;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("line_hash unit test, seed %0d", seed);

    if (gf_multiply(64'h2, 64'h8000000000000000) !== 64'h1b) begin
      fail("reference multiply misses x * x^63");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (step_ready !== 1'b1 || done_valid !== 1'b0) begin
      fail("control outputs unknown or wrong after reset");
    end

    $display("fixed vectors");
    words = new[LINE_STEPS];
    sum = '0;
    foreach (words[n]) begin
      words[n] = {$urandom(), $urandom()};
      sum = sum ^ words[n];
    end
    fixed_vector("key 1 gives the XOR of the words", words, 64'h1, sum);
    fixed_vector("key 0 gives 0", words, 64'h0, 64'h0);
    words = new[1];
    words[0] = 64'h8000000000000000;
    fixed_vector("x * x^63", words, 64'h2, 64'h000000000000001b);
    fixed_vector("x^63 * x^63", words, 64'h8000000000000000, 64'hc00000000000005a);
    words = new[2];
    words[0] = 64'h1;
    words[1] = 64'h1;
    fixed_vector("(1 * x^63 + 1) * x^63", words, 64'h8000000000000000, 64'h8000000000000000 ^ 64'hc00000000000005a);

    $display("back-to-back ten-step hashes");
    for (int n = 0; n < RANDOM_HASHES / 3; n++) begin
      random_hash(LINE_STEPS, 0);
    end
    idle();
    drain();
    if (hash_cycles != longint'(2 * LINE_STEPS)) begin
      fail($sformatf("a ten-step hash took %0d cycles", hash_cycles));
    end
    $display("rate: ten steps in %0d cycles", hash_cycles);

    $display("hashes of 1 to 12 steps with random gaps");
    for (int n = 0; n < RANDOM_HASHES / 3; n++) begin
      random_hash($urandom_range(12, 1), 40);
    end
    idle();
    drain();

    $display("one-step hashes back to back");
    for (int n = 0; n < RANDOM_HASHES / 3; n++) begin
      random_hash(1, 10);
    end
    idle();
    drain();

    $display("scan enable clears the state");
    check_scan_clear();
    for (int n = 0; n < 10; n++) begin
      random_hash(LINE_STEPS, 20);
    end
    idle();
    drain();

    $display("reset in mid-hash");
    check_reset();
    for (int n = 0; n < 10; n++) begin
      random_hash(LINE_STEPS, 20);
    end
    idle();
    drain();

    $display("%0d hashes checked, %0d errors", checked, errors);
    if (errors == 0 && checked > RANDOM_HASHES) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "line_hash unit test failed");
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("UNIT FAIL");
    $fatal(1, "line_hash unit test timed out");
  end

endmodule
