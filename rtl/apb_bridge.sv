// APB to core bridge

module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pclk_core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_start,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // pclk domain
  logic        held_request;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [1:0]  settle;
  logic        ack_sync;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] key_prdata;

  // clk domain
  logic        request_sync;
  logic        core_busy;
  logic        core_ack;
  logic        start_q;
  logic [9:0]  core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] key_rdata;
  logic        core_error;

  logic        ready_to_start;
  logic        result_seen;
  logic        take_result;

  // APB side, on pclk

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // The acknowledge synchronizer restarts from 0 with this side's reset, while
  // the core side may still be finishing the transfer that the reset cut
  // short. Hold off new requests until both of its stages carry the true level.
  always_ff @(posedge pclk) begin : pclk_settle
    if (!apb_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign ready_to_start = apb_psel && settle[1] && !ack_sync && !held_request && !pready_q;
  assign result_seen = held_request && ack_sync && apb_penable && !pready_q;

  // Complete nothing from the start of a core reset until the core has left it. The acknowledge from before the
  // reset can stand in the synchronizer for two more pclk edges, and the transfer is carried out again afterwards.
  // pclk_core_rst_n asserts at once, so only pready_q and pslverr_q see it change near an edge. The request is
  // dropped on pready_q, so that it agrees with the completion that was given.
  assign take_result = result_seen && pclk_core_rst_n;

  // Request level and held fields
  always_ff @(posedge pclk) begin : pclk_request
    if (!apb_rst_n) begin
      held_request <= 1'b0;
      held_addr <= '0;
      held_write <= 1'b0;
    end else if (ready_to_start) begin
      held_request <= 1'b1;
      held_addr <= apb_paddr[11:2];
      held_write <= apb_pwrite;
    end else if (pready_q) begin
      held_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin : pclk_wdata
    if (!apb_rst_n || scan_en) begin
      held_wdata <= '0;
    end else if (ready_to_start) begin
      held_wdata <= apb_pwdata;
    end
  end

  // Completion
  always_ff @(posedge pclk) begin : pclk_response
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= take_result;
      pslverr_q <= take_result && core_error;
    end
  end

  // Read data is cleared on scan_en with the key registers and named as one
  always_ff @(posedge pclk) begin : pclk_prdata
    if (!apb_rst_n || scan_en) begin
      key_prdata <= '0;
    end else if (result_seen) begin
      key_prdata <= key_rdata;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = key_prdata;

  // Core side, on clk

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (held_request),
    .q     (request_sync)
  );

  // Accept, run and acknowledge one access.
  // A request that falls while the access still runs was cut short by the APB
  // reset. Raise the acknowledge at once so that the restarted APB side waits
  // for it to fall, which it does only after the access has finished.
  always_ff @(posedge clk) begin : clk_handshake
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (!core_busy && !core_ack && request_sync) begin
        core_busy <= 1'b1;
        start_q <= 1'b1;
      end
      if (core_busy && access_done) begin
        core_busy <= 1'b0;
      end
      if (core_busy && (access_done || !request_sync)) begin
        core_ack <= 1'b1;
      end else if (!core_busy && !request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Copy the held fields once the request is seen
  always_ff @(posedge clk) begin : clk_fields
    if (!core_rst_n) begin
      core_addr <= '0;
      core_write <= 1'b0;
    end else if (!core_busy && !core_ack && request_sync) begin
      core_addr <= held_addr;
      core_write <= held_write;
    end
  end

  always_ff @(posedge clk) begin : clk_wdata
    if (!core_rst_n || scan_en) begin
      core_wdata <= '0;
    end else if (!core_busy && !core_ack && request_sync) begin
      core_wdata <= held_wdata;
    end
  end

  // Hold the result until the next access.
  // The core reset leaves the result alone, because the APB side can still see the acknowledge from before the
  // reset for two pclk edges and load the read data then.
  always_ff @(posedge clk) begin : clk_result
    if (core_busy && access_done) begin
      core_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin : clk_rdata
    if (scan_en) begin
      key_rdata <= '0;
    end else if (core_busy && access_done) begin
      key_rdata <= access_rdata;
    end
  end

  assign access_start = start_q;
  assign access_addr = core_addr;
  assign access_write = core_write;
  assign access_wdata = core_wdata;

  // Held fields stay put while the core sees the request
  held_fields_stable : assert property (
    @(posedge clk) disable iff (!core_rst_n || !apb_rst_n || scan_en)
    $past(core_rst_n) && $past(core_rst_n, 2) && $past(apb_rst_n) && $past(apb_rst_n, 2) && request_sync && $past(request_sync) |-> $stable({held_addr, held_write, held_wdata})
  );

  // Result stays put while the APB side may sample it
  result_stable : assert property (
    @(posedge clk) disable iff (!core_rst_n || scan_en)
    $past(core_rst_n) && $past(core_rst_n, 2) && core_ack && $past(core_ack) && !core_busy && !$past(core_busy) |-> $stable({key_rdata, core_error})
  );

  request_cut_short : cover property (
    @(posedge clk) disable iff (!core_rst_n)
    core_busy && !request_sync
  );

endmodule
