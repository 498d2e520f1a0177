// Top scan shift testbench

`timescale 1ns/1ps

module top_scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam real PCLK_DELAY = 3.0;
  localparam int CHAINS = 10;
  localparam int COPIES = 9;
  localparam int MAX_LENGTH = 16384;
  localparam int PATTERN_BITS = 256;
  localparam int RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int REPLY_TIMEOUT = 2000;
  localparam int LOAD_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] KEY_BASE = 12'h100;

  // Slot 0: the AES key of FIPS-197 appendix A, then a hash key
  localparam logic [31:0] KEY_WORDS [6] = '{
    32'h2b7e1516, 32'h28aed2a6, 32'habf71588, 32'h09cf4f3c,
    32'h01234567, 32'h89abcdef
  };

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;

  logic [7:0]    fab_req_valid = '0;
  logic [7:0]    fab_req_ready;
  logic [7:0]    fab_req_write = '0;
  logic [207:0]  fab_req_addr = '0;
  logic [15:0]   fab_req_key = '0;
  logic [2047:0] fab_req_data = '0;
  logic [7:0]    fab_req_last = '0;
  logic [7:0]    fab_rsp_valid;
  logic [7:0]    fab_rsp_ready = '1;
  logic [7:0]    fab_rsp_write;
  logic [2047:0] fab_rsp_data;
  logic [7:0]    fab_rsp_last;
  logic [7:0]    fab_rsp_error;
  logic [7:0]    ctl_req_valid;
  logic [7:0]    ctl_req_ready = '1;
  logic [7:0]    ctl_req_write;
  logic [215:0]  ctl_req_addr;
  logic [2047:0] ctl_req_data;
  logic [447:0]  ctl_req_tag;
  logic [7:0]    ctl_req_last;
  logic [7:0]    ctl_rsp_valid = '0;
  logic [7:0]    ctl_rsp_ready;
  logic [7:0]    ctl_rsp_write = '0;
  logic [2047:0] ctl_rsp_data = '0;
  logic [447:0]  ctl_rsp_tag = '0;
  logic [7:0]    ctl_rsp_last = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic [9:0]    scan_in = '0;
  logic [9:0]    scan_out;

  mee_top dut (.*);

  // Both clocks at the shift period. pclk follows clk by a fixed delay, so
  // that each clk cycle of the bench holds exactly one pclk edge between the
  // bench's drive and sample points, and chain 9 can be treated like the rest.
  always #(PERIOD / 2) clk = ~clk;
  always @(clk) pclk <= #(PCLK_DELAY) clk;

  // Chain map: length and inversion of each chain, and for every cell
  // whether it holds key material, its cleared value, its parity to
  // scan_out and its bit of a slot-0 copy (copy * 192 + bit)
  int length [CHAINS];
  bit inverting [CHAINS];
  bit key_cell [CHAINS][MAX_LENGTH];
  bit cleared [CHAINS][MAX_LENGTH];
  bit parity [CHAINS][MAX_LENGTH];
  int key_bit [CHAINS][MAX_LENGTH];
  string cell_name [CHAINS][MAX_LENGTH];
  int longest = 0;
  int shifted = 0;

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
        int flip;
        count = $fscanf(file, "%d %d %d %d %s", key, value, flip, key_bit[chain][index], cell_name[chain][index]);
        if (count != 5) begin
          $fatal(1, "SCAN FAIL: chain map %s: chain %0d ends at cell %0d", path, chain, index);
        end
        key_cell[chain][index] = key[0];
        cleared[chain][index] = value[0];
        parity[chain][index] = flip[0];
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
  endtask

  // APB transfer, waiting for pready
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      if (waited == REPLY_TIMEOUT) begin
        fail($sformatf("no pready for the APB access of %h", address));
        break;
      end
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access of %h ends with pslverr %b", address, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  // Reset, write slot 0 of the top's key table and load it into every slice
  task automatic load_key();
    logic [31:0] status;
    int polls = 0;
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    $display("top_scan_shift_tb: resets released, loading slot 0");

    for (int word = 0; word < 6; word++) begin
      apb_transfer(1'b1, KEY_BASE + 12'(4 * word), KEY_WORDS[word], status);
    end
    apb_transfer(1'b1, COMMAND, 32'h2, status);
    do begin
      apb_transfer(1'b0, STATUS, '0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < LOAD_TIMEOUT);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS.LOAD_BUSY still %b after %0d reads", status[0], polls));
    end
    $display("top_scan_shift_tb: key load finished after %0d status reads", polls);
  endtask

  // Shift and unload in one pass: the first samples carry the cells' values
  // after the first shift cycle, the later ones the pattern shifted in
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic unloaded [CHAINS][-1:MAX_LENGTH + PATTERN_BITS];

  task automatic shift(int cycles);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int step = 0; step < cycles; step++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][step] = state[0];
      end
    end

    // Sample once before the first shift edge and then after each edge
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain][-1] = scan_out[chain];
    end
    scan_en = 1'b1;
    $display("top_scan_shift_tb: shifting %0d cycles with both resets inactive", cycles);
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][step];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][step] = scan_out[chain];
      end
      if (step % 4096 == 4095) begin
        $display("top_scan_shift_tb: %0d cycles shifted", step + 1);
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    shifted = cycles;
  endtask

  // After edge e the chain's last cell holds bit e - length + 1. Bit 0,
  // taken in the first shift cycle, is lost where a key cell clears.
  task automatic check_shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int compared = 0;
      for (int step = length[chain]; step < shifted; step++) begin
        int source = step - length[chain] + 1;
        logic expected = pattern[chain][source] ^ inverting[chain];
        compared++;
        if (unloaded[chain][step] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d: bit %0d came out as %b after %0d cycles, expected %b",
                           chain, source, unloaded[chain][step], step + 1, expected));
          end
        end
      end
      $display("top_scan_shift_tb: chain %0d length %0d%s: %0d bits compared, %0d wrong",
               chain, length[chain], inverting[chain] ? " inverting" : "", compared, mismatches);
      if (compared < PATTERN_BITS - 1) begin
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared));
      end
    end
  endtask

  // Value of a cell as the register holds it, where the cells all shifted
  // `late` cycles before the first unloaded sample after the scan_en edge
  function automatic logic cell_value(int chain, int index, int late);
    int sample = length[chain] - 1 - index - late;
    return !(unloaded[chain][sample] ^ parity[chain][index]);
  endfunction

  task automatic check_keys();
    int exposed [CHAINS];
    int unknown [CHAINS];
    int key_cells [CHAINS];
    logic [191:0] copy [COPIES][2];
    logic [191:0] key;

    key = {KEY_WORDS[0], KEY_WORDS[1], KEY_WORDS[2], KEY_WORDS[3], KEY_WORDS[4], KEY_WORDS[5]};
    for (int index = 0; index < COPIES; index++) begin
      copy[index][0] = 'x;
      copy[index][1] = 'x;
    end

    // Every key cell must hold its cleared value after the first shift cycle
    for (int chain = 0; chain < CHAINS; chain++) begin
      exposed[chain] = 0;
      unknown[chain] = 0;
      key_cells[chain] = 0;
      for (int index = 0; index < length[chain]; index++) begin
        logic value = cell_value(chain, index, 0);
        if (key_bit[chain][index] >= 0) begin
          copy[key_bit[chain][index] / 192][0][key_bit[chain][index] % 192] = value;
          copy[key_bit[chain][index] / 192][1][key_bit[chain][index] % 192] = cell_value(chain, index, 1);
        end
        if (key_cell[chain][index]) begin
          key_cells[chain]++;
          if (value === 1'bx || value === 1'bz) begin
            unknown[chain]++;
          end else if (value !== cleared[chain][index]) begin
            exposed[chain]++;
          end
          if (value !== cleared[chain][index] && exposed[chain] + unknown[chain] <= cells_shown) begin
            $display("top_scan_shift_tb: chain %0d cell %0d %s unloads %b", chain, index, cell_name[chain][index], value);
          end
        end
      end
      $display("top_scan_shift_tb: chain %0d: %0d key cells, %0d not cleared, %0d unknown",
               chain, key_cells[chain], exposed[chain], unknown[chain]);
      if (exposed[chain] != 0 || unknown[chain] != 0) begin
        fail($sformatf("chain %0d unloads %0d key cells that were not cleared and %0d unknown",
                       chain, exposed[chain], unknown[chain]));
      end
    end

    // Look for the loaded key in every copy: the eight slices' slot 0 and the top's table
    for (int index = 0; index < COPIES; index++) begin
      string place = index < 8 ? $sformatf("u_slice%0d slot 0", index) : "the top's key table";
      if (copy[index][0] === key || copy[index][1] === key) begin
        fail($sformatf("key of %s comes out of the chains as %h", place, key));
      end
    end
    $display("top_scan_shift_tb: the key is in none of the %0d copies of slot 0 in the unloaded bits", COPIES);
  endtask

  initial begin
    string map;
    if (!$value$plusargs("map=%s", map)) begin
      $fatal(1, "SCAN FAIL: no +map= given");
    end
    void'($value$plusargs("cells_shown=%d", cells_shown));
    read_map(map);
    $display("top_scan_shift_tb: %0d chains, longest %0d", CHAINS, longest);

    load_key();
    shift(longest + PATTERN_BITS);
    check_shift();
    check_keys();

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
