// Bench view of the engine's clocks, resets, APB and handshakes

`timescale 1ns/1ps

interface mee_bus_if;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Handshake bits of every slice, for tests that act on a given beat
  logic [7:0]  fab_req_valid;
  logic [7:0]  fab_req_write;
  logic [7:0]  fab_req_last;
  logic [7:0]  fab_rsp_valid;
  logic [7:0]  fab_rsp_write;
  logic [7:0]  fab_rsp_last;
  logic [7:0]  ctl_req_valid;
  logic [7:0]  ctl_req_write;
  logic [7:0]  ctl_req_last;
  logic [7:0]  ctl_rsp_valid;
  logic [7:0]  ctl_rsp_write;
  logic [7:0]  ctl_rsp_last;

endinterface
