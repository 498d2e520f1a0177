// Slice scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;
  localparam int RESET_CYCLES = 64;
  localparam int REPLY_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 10;

  // Slot 0: the AES key of FIPS-197 appendix A, then a hash key
  localparam logic [31:0] KEY_WORDS [6] = '{
    32'h2b7e1516, 32'h28aed2a6, 32'habf71588, 32'h09cf4f3c,
    32'h01234567, 32'h89abcdef
  };

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic         fab_req_write = 1'b0;
  logic [25:0]  fab_req_addr = '0;
  logic [1:0]   fab_req_key = '0;
  logic [255:0] fab_req_data = '0;
  logic         fab_req_last = 1'b0;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b1;
  logic         fab_rsp_write;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_last;
  logic         fab_rsp_error;
  logic         ctl_req_valid;
  logic         ctl_req_ready = 1'b1;
  logic         ctl_req_write;
  logic [26:0]  ctl_req_addr;
  logic [255:0] ctl_req_data;
  logic [55:0]  ctl_req_tag;
  logic         ctl_req_last;
  logic         ctl_rsp_valid = 1'b0;
  logic         ctl_rsp_ready;
  logic         ctl_rsp_write = 1'b0;
  logic [255:0] ctl_rsp_data = '0;
  logic [55:0]  ctl_rsp_tag = '0;
  logic         ctl_rsp_last = 1'b0;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic [2:0]   reg_slice_id = '0;
  logic         reenc_req;
  logic         reenc_gnt = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mee_slice dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Chain map: length and inversion of each chain, and for every cell
  // whether it holds key material, its cleared value and its bit of slot 0
  int length [CHAINS];
  bit inverting [CHAINS];
  bit key_cell [CHAINS][MAX_LENGTH];
  bit cleared [CHAINS][MAX_LENGTH];
  int slot0_bit [CHAINS][MAX_LENGTH];
  string cell_name [CHAINS][MAX_LENGTH];
  int longest = 0;

  int errors = 0;
  int cells_shown = 3;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("SCAN FAIL: %s", text);
    end
  endtask

  task automatic read_map(string path);
    int file;
    int count;
    int chains;
    int inverts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open chain map %s", path);
    end
    count = $fscanf(file, "%d", chains);
    if (count != 1 || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: chain map %s names %0d chains", path, chains);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d", length[chain], inverts);
      if (count != 2 || length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain map %s: bad header of chain %0d", path, chain);
      end
      inverting[chain] = inverts[0];
      for (int index = 0; index < length[chain]; index++) begin
        int key;
        int value;
        count = $fscanf(file, "%d %d %d %s", key, value, slot0_bit[chain][index], cell_name[chain][index]);
        if (count != 4) begin
          $fatal(1, "SCAN FAIL: chain map %s: chain %0d ends at cell %0d", path, chain, index);
        end
        key_cell[chain][index] = key[0];
        cleared[chain][index] = value[0];
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
  endtask

  // Shift test: pseudo-random bits in, the same bits out one chain length later
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];

  task automatic shift_test();
    int cycles;
    int mismatches [CHAINS];
    int compared [CHAINS];
    logic [31:0] state;

    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int step = 0; step < cycles; step++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][step] = state[0];
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // Settle the delayed enable, then shift
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    $display("scan_shift_tb: shifting %0d cycles with rst_n inactive", cycles);
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][step];
      end
      @(negedge clk);

      // After edge e the chain's last cell holds bit e - length + 1. Bit 0,
      // taken in the first shift cycle, is lost where a key cell clears.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = step - length[chain] + 1;
        if (source >= 1) begin
          logic expected = pattern[chain][source] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              fail($sformatf("chain %0d: bit %0d came out as %b after %0d cycles, expected %b",
                             chain, source, scan_out[chain], step + 1, expected));
            end
          end
        end
      end
    end
    scan_en = 1'b0;
    scan_in = '0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d%s: %0d bits compared, %0d wrong",
               chain, length[chain], inverting[chain] ? " inverting" : "", compared[chain], mismatches[chain]);
      if (compared[chain] < PATTERN_BITS) begin
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
      end
    end
  endtask

  // Register bus write, waiting for its reply
  task automatic write_register(logic [5:0] address, logic [31:0] data);
    int waited;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    waited = 0;
    while (reg_rvalid !== 1'b1) begin
      if (waited == REPLY_TIMEOUT) begin
        fail($sformatf("no reply to the write of register %0d", address));
        return;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  // Key test: load slot 0, raise scan_en and unload every chain
  logic unloaded [CHAINS][-1:MAX_LENGTH];

  // Value of a cell as the register holds it, where the cells all shifted
  // `late` cycles before the first unloaded sample after the scan_en edge
  function automatic logic cell_value(int chain, int index, int late);
    int sample = length[chain] - 1 - index - late;
    logic parity = (length[chain] - 1 - index) % 2;
    return !(unloaded[chain][sample] ^ parity);
  endfunction

  task automatic key_test();
    int exposed [CHAINS];
    int unknown [CHAINS];
    int key_cells [CHAINS];
    logic [191:0] slot0 [2];
    logic [191:0] key;

    key = {KEY_WORDS[0], KEY_WORDS[1], KEY_WORDS[2], KEY_WORDS[3], KEY_WORDS[4], KEY_WORDS[5]};

    // Reset the slice and load the key
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    for (int word = 0; word < 6; word++) begin
      write_register(6'(word), KEY_WORDS[word]);
    end
    $display("scan_shift_tb: key loaded into slot 0, unloading the chains");

    // Sample once before the first shift edge and then after each edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain][-1] = scan_out[chain];
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int step = 0; step <= longest; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][step] = scan_out[chain];
      end
    end
    scan_en = 1'b0;

    // Every key cell must hold its cleared value after the first shift cycle
    slot0[0] = 'x;
    slot0[1] = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      exposed[chain] = 0;
      unknown[chain] = 0;
      key_cells[chain] = 0;
      for (int index = 0; index < length[chain]; index++) begin
        logic value = cell_value(chain, index, 0);
        if (slot0_bit[chain][index] >= 0) begin
          slot0[0][slot0_bit[chain][index]] = value;
          slot0[1][slot0_bit[chain][index]] = cell_value(chain, index, 1);
        end
        if (key_cell[chain][index]) begin
          key_cells[chain]++;
          if (value === 1'bx || value === 1'bz) begin
            unknown[chain]++;
          end else if (value !== cleared[chain][index]) begin
            exposed[chain]++;
          end
          if (value !== cleared[chain][index] && exposed[chain] + unknown[chain] <= cells_shown) begin
            $display("scan_shift_tb: chain %0d cell %0d %s unloads %b", chain, index, cell_name[chain][index], value);
          end
        end
      end
      $display("scan_shift_tb: chain %0d: %0d key cells, %0d not cleared, %0d unknown",
               chain, key_cells[chain], exposed[chain], unknown[chain]);
      if (exposed[chain] != 0 || unknown[chain] != 0) begin
        fail($sformatf("chain %0d unloads %0d key cells that were not cleared and %0d unknown",
                       chain, exposed[chain], unknown[chain]));
      end
    end

    // Look for the loaded key itself, as cleared cells or as cells that shifted
    if (slot0[0] === key || slot0[1] === key) begin
      fail($sformatf("key slot 0 comes out of the chains as %h", slot0[slot0[0] === key ? 0 : 1]));
    end else begin
      $display("scan_shift_tb: key slot 0 is not in the unloaded bits");
    end
  endtask

  initial begin
    string map;
    if (!$value$plusargs("map=%s", map)) begin
      $fatal(1, "SCAN FAIL: no +map= given");
    end
    void'($value$plusargs("cells_shown=%d", cells_shown));
    read_map(map);
    $display("scan_shift_tb: %0d chains, longest %0d", CHAINS, longest);

    shift_test();
    key_test();

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
