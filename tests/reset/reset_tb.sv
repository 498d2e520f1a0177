// Reset from an unknown state

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_PCLK_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Start pclk off the clk grid, as the two are asynchronous
  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Phase of the run, as seen by the checkers
  typedef enum {RESET, RUN, DONE} phase_t;
  phase_t phase = RESET;
  int core_edges_in_reset = 0;
  int pclk_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  int errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  // Count edges while each reset is asserted
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      pclk_edges_in_reset++;
    end
    if (!presetn) begin
      apb_edges_in_reset++;
    end
  end

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("RESET FAIL at %t: %s", $time, text);
    end
  endtask

  // Check the core ports between edges
  always @(negedge clk) begin
    if (phase == RESET && !rst_n && core_edges_in_reset >= 4) begin
      clk_checks++;
      if ({fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready} !== '0) begin
        report($sformatf("core port not 0 in reset: fab_req_ready %b fab_rsp_valid %b ctl_req_valid %b ctl_rsp_ready %b",
                         fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready));
      end
    end else if (phase == RUN) begin
      clk_checks++;
      if ($isunknown({fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready})) begin
        report($sformatf("core port unknown: fab_req_ready %b fab_rsp_valid %b ctl_req_valid %b ctl_rsp_ready %b",
                         fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready));
      end
    end
  end

  // Check the APB ports between edges
  always @(negedge pclk) begin
    if (phase == RESET && !presetn && apb_edges_in_reset >= 2) begin
      pclk_checks++;
      if (apb_pready !== 1'b0 || $isunknown(apb_pslverr)) begin
        report($sformatf("APB port in reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end else if (phase == RUN) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report($sformatf("APB port unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // Hold the design's assertions off until the reset has passed the
    // synchronizer, the top's pipeline stage and the slices' input register.
    // Before that, their disable conditions are unknown.
    $assertoff(0, dut);
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        $asserton(0, dut);
      end
    join_none
    $display("reset_tb: both resets asserted");

    // Release each after its minimum length
    fork
      begin
        wait (apb_edges_in_reset >= APB_RESET_CYCLES);
        #1 presetn = 1'b1;
        $display("reset_tb: presetn released at %t after %0d pclk edges", $time, apb_edges_in_reset);
      end
      begin
        wait (core_edges_in_reset >= CORE_RESET_CYCLES && pclk_edges_in_reset >= CORE_RESET_PCLK_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset_tb: rst_n released at %t after %0d clk and %0d pclk edges",
                 $time, core_edges_in_reset, pclk_edges_in_reset);
      end
    join

    // Run idle and check every cycle
    phase = RUN;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    phase = DONE;

    $display("reset_tb: %0d clk and %0d pclk samples checked, %0d errors", clk_checks, pclk_checks, errors);
    if (errors != 0 || clk_checks < RUN_CYCLES) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
