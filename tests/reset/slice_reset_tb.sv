// Slice netlist reset from an unknown state

`timescale 1ns/1ps

module slice_reset_tb;

  localparam real PERIOD = 0.909;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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

  logic running = 1'b0;
  int errors = 0;
  int checks = 0;

  // Check the control outputs between edges
  always @(negedge clk) begin
    if (running) begin
      checks++;
      if ($isunknown({fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready, reg_rvalid, reenc_req})) begin
        errors++;
        if (errors <= 20) begin
          $display("RESET FAIL at %t: unknown: fab_req_ready %b fab_rsp_valid %b ctl_req_valid %b ctl_rsp_ready %b reg_rvalid %b reenc_req %b",
                   $time, fab_req_ready, fab_rsp_valid, ctl_req_valid, ctl_rsp_ready, reg_rvalid, reenc_req);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 10);
    $display("slice_reset_tb: rst_n asserted from an unknown state");
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    $display("slice_reset_tb: rst_n released at %t", $time);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    running = 1'b0;
    $display("slice_reset_tb: %0d cycles checked, %0d errors", checks, errors);
    if (errors != 0 || checks < RUN_CYCLES) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
