// AES pad unit testbench

module aes_pad_tb #(
  parameter int ROUND_STAGES = 1
);

  localparam int RANDOM_BLOCKS = 2000;
  localparam int LATENCY = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_block = '0;
  logic [127:0] in_key = '0;
  logic [5:0]   in_id = '0;
  logic         out_valid;
  logic [127:0] out_block;
  logic [5:0]   out_id;

  aes_pad #(
    .ROUND_STAGES(ROUND_STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_block(in_block),
    .in_key(in_key),
    .in_id(in_id),
    .out_valid(out_valid),
    .out_block(out_block),
    .out_id(out_id)
  );

  always #5 clk = ~clk;

  // Reference model, written from FIPS-197 with its own S-box
  logic [7:0] sbox [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = (a[7]) ? ({a[6:0], 1'b0} ^ 8'h1b) : {a[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] a, input int count);
    return (a << count) | (a >> (8 - count));
  endfunction

  task automatic build_sbox();
    logic [7:0] inverse;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h01;
      // Raise to the power 254, which is the inverse for x != 0
      for (int i = 0; i < 254; i++) begin
        inverse = gf_multiply(inverse, 8'(x));
      end
      if (x == 0) begin
        inverse = 8'h00;
      end
      sbox[x] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endtask

  function automatic logic [127:0] reference_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [7:0] state [16];
    logic [7:0] mixed [16];
    logic [7:0] words [44][4];
    logic [7:0] temp [4];
    logic [7:0] rcon;
    logic [127:0] result;

    // Expand the key
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        words[i][j] = key[127 - 8 * (4 * i + j) -: 8];
      end
    end
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      for (int j = 0; j < 4; j++) begin
        temp[j] = words[i - 1][j];
      end
      if (i % 4 == 0) begin
        temp = '{sbox[words[i - 1][1]] ^ rcon, sbox[words[i - 1][2]], sbox[words[i - 1][3]], sbox[words[i - 1][0]]};
        rcon = gf_multiply(rcon, 8'h02);
      end
      for (int j = 0; j < 4; j++) begin
        words[i][j] = words[i - 4][j] ^ temp[j];
      end
    end

    // Run ten rounds
    for (int b = 0; b < 16; b++) begin
      state[b] = block[127 - 8 * b -: 8] ^ words[b / 4][b % 4];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int b = 0; b < 16; b++) begin
        mixed[b] = sbox[state[4 * ((b / 4 + b % 4) % 4) + b % 4]];
      end
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            state[4 * c + r] = gf_multiply(mixed[4 * c + r], 8'h02) ^ gf_multiply(mixed[4 * c + (r + 1) % 4], 8'h03) ^ mixed[4 * c + (r + 2) % 4] ^ mixed[4 * c + (r + 3) % 4];
          end
        end
      end else begin
        state = mixed;
      end
      for (int b = 0; b < 16; b++) begin
        state[b] = state[b] ^ words[4 * round + b / 4][b % 4];
      end
    end
    for (int b = 0; b < 16; b++) begin
      result[127 - 8 * b -: 8] = state[b];
    end
    return result;
  endfunction

  // Scoreboard
  typedef struct {
    logic [127:0] block;
    logic [5:0]   id;
    longint       edge_taken;
  } expected_t;

  expected_t expected [$];
  longint edge_count = 0;
  int errors = 0;
  int checked = 0;
  int accepted = 0;

  // Report the first errors only
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // Count edges, log accepted blocks and check each one that leaves
  always @(posedge clk) begin
    expected_t entry;
    edge_count++;
    if (rst_n && !scan_en && in_valid && in_ready) begin
      entry.block = reference_encrypt(in_key, in_block);
      entry.id = in_id;
      entry.edge_taken = edge_count;
      expected.push_back(entry);
      accepted++;
    end
    // The sample at this edge shows what the previous edge registered
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail("block left with none expected");
      end else begin
        entry = expected.pop_front();
        if (out_block !== entry.block) begin
          fail($sformatf("block %h expected %h", out_block, entry.block));
        end
        if (out_id !== entry.id) begin
          fail($sformatf("id %0d expected %0d", out_id, entry.id));
        end
        if (edge_count - 1 - entry.edge_taken != longint'(LATENCY)) begin
          fail($sformatf("block left %0d edges after it was taken", edge_count - 1 - entry.edge_taken));
        end
        checked++;
      end
    end
  end

  // Offer one block and hold it until taken
  task automatic offer(input logic [127:0] key, input logic [127:0] block, input logic [5:0] id);
    @(negedge clk);
    in_valid = 1'b1;
    in_key = key;
    in_block = block;
    in_id = id;
    do begin
      @(posedge clk);
    end while (!in_ready);
  endtask

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_block = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 4 * LATENCY) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d blocks never left", expected.size()));
      expected.delete();
    end
  endtask

  // Stream blocks with random keys, ids and gaps
  task automatic stream(input int count, input int gap_percent, input bit same_key);
    logic [127:0] key;
    key = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int n = 0; n < count; n++) begin
      if (!same_key) begin
        key = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      while ($urandom_range(99) < gap_percent) begin
        idle();
      end
      offer(key, {$urandom(), $urandom(), $urandom(), $urandom()}, 6'($urandom()));
    end
    idle();
  endtask

  // Keep a block offered in every cycle and count what is taken
  task automatic measure_rate();
    int start;
    int cycles;
    start = accepted;
    cycles = 100;
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      in_valid = 1'b1;
      in_key = {$urandom(), $urandom(), $urandom(), $urandom()};
      in_block = {$urandom(), $urandom(), $urandom(), $urandom()};
      in_id = 6'($urandom());
      @(negedge clk);
    end
    in_valid = 1'b0;
    if (accepted - start != cycles * ROUND_STAGES / LATENCY) begin
      fail($sformatf("%0d blocks taken in %0d cycles", accepted - start, cycles));
    end
    $display("rate: %0d blocks taken in %0d cycles", accepted - start, cycles);
  endtask

  // Raise scan enable with blocks in flight and look at every register
  task automatic check_scan_clear();
    stream(ROUND_STAGES, 0, 1'b0);
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    for (int s = 0; s < ROUND_STAGES; s++) begin
      if (dut.state[s] !== '0 || dut.key[s] !== '0 || dut.stage_id[s] !== '0 || dut.round[s] !== '0 || dut.stage_valid[s] !== 1'b0) begin
        fail($sformatf("stage %0d not cleared by scan enable", s));
      end
    end
    if (out_block !== '0 || out_id !== '0 || out_valid !== 1'b0) begin
      fail("output register not cleared by scan enable");
    end
    scan_en = 1'b0;
    expected.delete();
    @(negedge clk);
    if (in_ready !== 1'b1) begin
      fail("loop not empty after scan enable");
    end
  endtask

  // Reset in mid-traffic drops every block
  task automatic check_reset();
    stream(ROUND_STAGES, 0, 1'b0);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
      fail("reset left a block in the loop");
    end
    repeat (2 * LATENCY) @(negedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("aes_pad unit test, ROUND_STAGES=%0d, seed %0d", ROUND_STAGES, seed);

    build_sbox();
    if (sbox[8'h00] !== 8'h63 || sbox[8'h53] !== 8'hed) begin
      fail("reference S-box is wrong");
    end
    if (reference_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff) !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      fail("reference model misses FIPS-197 C.1");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (in_ready !== 1'b1 || out_valid !== 1'b0) begin
      fail("control outputs unknown or wrong after reset");
    end

    $display("FIPS-197 C.1 vector");
    offer(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff, 6'd5);
    idle();
    do begin
      @(posedge clk);
    end while (!out_valid);
    if (out_block !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      fail($sformatf("C.1 gave %h", out_block));
    end
    drain();

    $display("back-to-back blocks, one key");
    stream(RANDOM_BLOCKS / 4, 0, 1'b1);
    drain();

    $display("back-to-back blocks, new key every block");
    stream(RANDOM_BLOCKS / 4, 0, 1'b0);
    drain();

    $display("random gaps and keys");
    stream(RANDOM_BLOCKS / 2, 60, 1'b0);
    drain();

    $display("rate with a block always offered");
    measure_rate();
    drain();

    $display("scan enable clears the state");
    check_scan_clear();
    stream(RANDOM_BLOCKS / 8, 30, 1'b0);
    drain();

    $display("reset in mid-traffic");
    check_reset();
    stream(RANDOM_BLOCKS / 8, 30, 1'b0);
    drain();

    $display("%0d blocks checked, %0d errors", checked, errors);
    if (errors == 0 && checked > RANDOM_BLOCKS) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "aes_pad unit test failed");
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("UNIT FAIL");
    $fatal(1, "aes_pad unit test timed out");
  end

endmodule
