// Sankuru-MEE top-level testbench

`timescale 1ns/1ps

module mee_tb;

  import mee_ref_pkg::*;
  import mee_model_pkg::*;
  import mee_test_pkg::*;

  mee_bus_if bus ();

  // Fabric and controller ports
  wire [7:0]    fab_req_valid;
  wire [7:0]    fab_req_ready;
  wire [7:0]    fab_req_write;
  wire [207:0]  fab_req_addr;
  wire [15:0]   fab_req_key;
  wire [2047:0] fab_req_data;
  wire [7:0]    fab_req_last;
  wire [7:0]    fab_rsp_valid;
  wire [7:0]    fab_rsp_ready;
  wire [7:0]    fab_rsp_write;
  wire [2047:0] fab_rsp_data;
  wire [7:0]    fab_rsp_last;
  wire [7:0]    fab_rsp_error;
  wire [7:0]    ctl_req_valid;
  wire [7:0]    ctl_req_ready;
  wire [7:0]    ctl_req_write;
  wire [215:0]  ctl_req_addr;
  wire [2047:0] ctl_req_data;
  wire [447:0]  ctl_req_tag;
  wire [7:0]    ctl_req_last;
  wire [7:0]    ctl_rsp_valid;
  wire [7:0]    ctl_rsp_ready;
  wire [7:0]    ctl_rsp_write;
  wire [2047:0] ctl_rsp_data;
  wire [447:0]  ctl_rsp_tag;
  wire [7:0]    ctl_rsp_last;
  int unsigned  seed;

  mee_top dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .pclk          (bus.pclk),
    .presetn       (bus.presetn),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (fab_req_write),
    .fab_req_addr  (fab_req_addr),
    .fab_req_key   (fab_req_key),
    .fab_req_data  (fab_req_data),
    .fab_req_last  (fab_req_last),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_write (fab_rsp_write),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_last  (fab_rsp_last),
    .fab_rsp_error (fab_rsp_error),
    .ctl_req_valid (ctl_req_valid),
    .ctl_req_ready (ctl_req_ready),
    .ctl_req_write (ctl_req_write),
    .ctl_req_addr  (ctl_req_addr),
    .ctl_req_data  (ctl_req_data),
    .ctl_req_tag   (ctl_req_tag),
    .ctl_req_last  (ctl_req_last),
    .ctl_rsp_valid (ctl_rsp_valid),
    .ctl_rsp_ready (ctl_rsp_ready),
    .ctl_rsp_write (ctl_rsp_write),
    .ctl_rsp_data  (ctl_rsp_data),
    .ctl_rsp_tag   (ctl_rsp_tag),
    .ctl_rsp_last  (ctl_rsp_last),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_paddr     (bus.apb_paddr),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fabric_agent u_fabric (
      .clk       (bus.clk),
      .rst_n     (bus.rst_n),
      .slice     (s),
      .seed      (seed),
      .req_valid (fab_req_valid[s]),
      .req_ready (fab_req_ready[s]),
      .req_write (fab_req_write[s]),
      .req_addr  (fab_req_addr[26 * s +: 26]),
      .req_key   (fab_req_key[2 * s +: 2]),
      .req_data  (fab_req_data[256 * s +: 256]),
      .req_last  (fab_req_last[s]),
      .rsp_valid (fab_rsp_valid[s]),
      .rsp_ready (fab_rsp_ready[s]),
      .rsp_write (fab_rsp_write[s]),
      .rsp_data  (fab_rsp_data[256 * s +: 256]),
      .rsp_last  (fab_rsp_last[s]),
      .rsp_error (fab_rsp_error[s])
    );

    controller_model u_controller (
      .clk       (bus.clk),
      .rst_n     (bus.rst_n),
      .slice     (s),
      .seed      (seed),
      .req_valid (ctl_req_valid[s]),
      .req_ready (ctl_req_ready[s]),
      .req_write (ctl_req_write[s]),
      .req_addr  (ctl_req_addr[27 * s +: 27]),
      .req_data  (ctl_req_data[256 * s +: 256]),
      .req_tag   (ctl_req_tag[56 * s +: 56]),
      .req_last  (ctl_req_last[s]),
      .rsp_valid (ctl_rsp_valid[s]),
      .rsp_ready (ctl_rsp_ready[s]),
      .rsp_write (ctl_rsp_write[s]),
      .rsp_data  (ctl_rsp_data[256 * s +: 256]),
      .rsp_tag   (ctl_rsp_tag[56 * s +: 56]),
      .rsp_last  (ctl_rsp_last[s])
    );
  end

  // Handshake bits for the tests
  assign bus.fab_req_valid = fab_req_valid;
  assign bus.fab_req_write = fab_req_write;
  assign bus.fab_req_last = fab_req_last;
  assign bus.fab_rsp_valid = fab_rsp_valid;
  assign bus.fab_rsp_write = fab_rsp_write;
  assign bus.fab_rsp_last = fab_rsp_last;
  assign bus.ctl_req_valid = ctl_req_valid;
  assign bus.ctl_req_write = ctl_req_write;
  assign bus.ctl_req_last = ctl_req_last;
  assign bus.ctl_rsp_valid = ctl_rsp_valid;
  assign bus.ctl_rsp_write = ctl_rsp_write;
  assign bus.ctl_rsp_last = ctl_rsp_last;

  // Clocks
  initial begin
    bus.clk = 0;
    #1;
    forever begin
      bus.clk = 1;
      #(clk_high_ns);
      bus.clk = 0;
      #(clk_low_ns);
    end
  end

  initial begin
    bus.pclk = 0;
    #1;
    #(pclk_phase_ns);
    forever begin
      bus.pclk = 1;
      #5;
      bus.pclk = 0;
      #5;
    end
  end

  always @(posedge bus.clk) cycle <= cycle + 1;

  // Stop at the first error, or later when debugging
  initial begin
    int max_errors;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    wait (errors >= max_errors);
    #(20 * period_ns);
    $display("[tb] test=%s stopped after %0d error(s)", test_name, errors);
    $display("BENCH FAIL");
    $fatal(1, "mee_tb: test %s failed", test_name);
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #(1000 * period_ns);
      if (cycle - last_progress > 20000) fail("watchdog: no response or APB transfer for 20000 cycles");
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: test still running at %0.0f ns", watchdog_ns));
    end
  end

  always @(posedge bus.clk) begin
    if ((fab_rsp_valid & fab_rsp_ready) != '0) last_progress = cycle;
  end

  // Reset port checks
  // The core has left reset at the 6th clk edge after rst_n rises, when it can take a fabric request. The first
  // pclk edge of a core reset can still show a completion that was set before rst_n fell.
  always @(posedge bus.clk) begin
    if (!bus.rst_n) clk_edges_since_release = 0;
    else if (clk_edges_since_release < 6) clk_edges_since_release++;
  end

  always @(posedge bus.pclk) begin
    presetn_low_edges <= bus.presetn ? 0 : presetn_low_edges + 1;
    if (!bus.presetn && presetn_low_edges >= 1 && bus.apb_pready) fail("apb_pready is 1 in APB reset");
    core_reset_pclk_edges = (!bus.rst_n || clk_edges_since_release < 6) ? core_reset_pclk_edges + 1 : 0;
    if (core_reset_pclk_edges >= 2 && bus.apb_pready)
      fail($sformatf("apb_pready is 1 at pclk edge %0d of a core reset", core_reset_pclk_edges));
  end

  // First fabric acceptance after a core reset
  always @(posedge bus.clk) begin
    if (release_watch && bus.rst_n) begin
      release_edges = release_edges + 1;
      for (int s = 0; s < SLICES; s++) begin
        if (fab_req_valid[s] && fab_req_ready[s] && first_accept_edge[s] == 0) first_accept_edge[s] = release_edges;
      end
    end
  end

  // APB master reset
  always @(negedge bus.presetn) begin
    bus.apb_psel <= 0;
    bus.apb_penable <= 0;
  end

  initial begin
    mee_test test;
    initialize();
    bus.rst_n = 1;
    bus.presetn = 1;
    bus.scan_en = 0;
    bus.scan_in = '0;
    bus.apb_psel = 0;
    bus.apb_penable = 0;
    bus.apb_pwrite = 0;
    bus.apb_paddr = '0;
    bus.apb_pwdata = '0;
    release_watch = 0;
    release_edges = 0;
    last_progress = 0;
    presetn_low_edges = 0;
    core_reset_pclk_edges = 0;
    clk_edges_since_release = 6;
    for (int s = 0; s < SLICES; s++) first_accept_edge[s] = 0;
    test = new(bus);
    test.configure();
    seed = test.seed;
    test.run();
  end

endmodule
