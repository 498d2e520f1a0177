// Engine top level

module mee_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Fabric request
  input  logic [7:0]    fab_req_valid,
  output logic [7:0]    fab_req_ready,
  input  logic [7:0]    fab_req_write,
  input  logic [207:0]  fab_req_addr,
  input  logic [15:0]   fab_req_key,
  input  logic [2047:0] fab_req_data,
  input  logic [7:0]    fab_req_last,

  // Fabric response
  output logic [7:0]    fab_rsp_valid,
  input  logic [7:0]    fab_rsp_ready,
  output logic [7:0]    fab_rsp_write,
  output logic [2047:0] fab_rsp_data,
  output logic [7:0]    fab_rsp_last,
  output logic [7:0]    fab_rsp_error,

  // Controller request
  output logic [7:0]    ctl_req_valid,
  input  logic [7:0]    ctl_req_ready,
  output logic [7:0]    ctl_req_write,
  output logic [215:0]  ctl_req_addr,
  output logic [2047:0] ctl_req_data,
  output logic [447:0]  ctl_req_tag,
  output logic [7:0]    ctl_req_last,

  // Controller response
  input  logic [7:0]    ctl_rsp_valid,
  output logic [7:0]    ctl_rsp_ready,
  input  logic [7:0]    ctl_rsp_write,
  input  logic [2047:0] ctl_rsp_data,
  input  logic [447:0]  ctl_rsp_tag,
  input  logic [7:0]    ctl_rsp_last,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Test
  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  logic         core_reset_n;
  logic         apb_reset_n;
  logic         pclk_core_reset_n;
  logic         top_reset_n;

  logic         access_start;
  logic [9:0]   access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;

  logic [7:0]   reg_valid;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [7:0]   reg_rvalid;
  logic [255:0] reg_rdata;

  logic         load_start;
  logic [2:0]   load_slot;
  logic         load_busy;
  logic         load_request;
  logic [4:0]   load_addr;
  logic [31:0]  load_word;
  logic         load_ack;
  logic [31:0]  table_word;

  logic [3:0]   reenc_limit_value;
  logic [3:0]   grant_count;
  logic [7:0]   reenc_req;
  logic [7:0]   reenc_gnt;

  logic [7:0]   scan_chain [9];

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  // The core reset on pclk holds back APB completions while the core is in reset
  reset_sync u_core_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (pclk_core_reset_n)
  );

  // Pipeline the core reset, one flop for each slice and one for the top.
  // The nine flops carry the same value and must stay separate, so that each
  // can be placed at its own slice and all release in the same cycle.
  (* keep = "true" *)
  logic       top_reset_pipe;
  (* keep = "true" *)
  logic [7:0] slice_reset_pipe;

  always_ff @(posedge clk) begin : clk_reset_pipe
    if (!core_reset_n) begin
      top_reset_pipe <= 1'b0;
      slice_reset_pipe <= '0;
    end else begin
      top_reset_pipe <= 1'b1;
      slice_reset_pipe <= '1;
    end
  end

  assign top_reset_n = top_reset_pipe;

  // APB bridge
  apb_bridge u_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_reset_n),
    .clk          (clk),
    .core_rst_n   (top_reset_n),
    .pclk_core_rst_n (pclk_core_reset_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // Registers and slice register bus
  mee_regs u_regs (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .load_busy    (load_busy),
    .load_request (load_request),
    .load_addr    (load_addr),
    .load_word    (load_word),
    .load_ack     (load_ack),
    .table_word   (table_word),
    .reenc_limit  (reenc_limit_value),
    .grant_count  (grant_count),
    .granted      (reenc_gnt)
  );

  // Key loader
  key_loader u_loader (
    .clk        (clk),
    .rst_n      (top_reset_n),
    .scan_en    (scan_en),
    .start      (load_start),
    .slot       (load_slot),
    .busy       (load_busy),
    .request    (load_request),
    .word_addr  (load_addr),
    .table_word (table_word),
    .key_word   (load_word),
    .ack        (load_ack)
  );

  // Re-encryption grants
  reenc_limit u_reenc_limit (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .limit       (reenc_limit_value),
    .reenc_req   (reenc_req),
    .reenc_gnt   (reenc_gnt),
    .grant_count (grant_count)
  );

  // Scan chains through the slices, u_slice7 first
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[8];
  assign scan_out[9:8] = 2'b00;

  // Slices
  mee_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[0]),
    .fab_req_valid (fab_req_valid[0]),
    .fab_req_ready (fab_req_ready[0]),
    .fab_req_write (fab_req_write[0]),
    .fab_req_addr  (fab_req_addr[0*26 +: 26]),
    .fab_req_key   (fab_req_key[0*2 +: 2]),
    .fab_req_data  (fab_req_data[0*256 +: 256]),
    .fab_req_last  (fab_req_last[0]),
    .fab_rsp_valid (fab_rsp_valid[0]),
    .fab_rsp_ready (fab_rsp_ready[0]),
    .fab_rsp_write (fab_rsp_write[0]),
    .fab_rsp_data  (fab_rsp_data[0*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[0]),
    .fab_rsp_error (fab_rsp_error[0]),
    .ctl_req_valid (ctl_req_valid[0]),
    .ctl_req_ready (ctl_req_ready[0]),
    .ctl_req_write (ctl_req_write[0]),
    .ctl_req_addr  (ctl_req_addr[0*27 +: 27]),
    .ctl_req_data  (ctl_req_data[0*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[0*56 +: 56]),
    .ctl_req_last  (ctl_req_last[0]),
    .ctl_rsp_valid (ctl_rsp_valid[0]),
    .ctl_rsp_ready (ctl_rsp_ready[0]),
    .ctl_rsp_write (ctl_rsp_write[0]),
    .ctl_rsp_data  (ctl_rsp_data[0*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[0*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[0]),
    .reg_valid     (reg_valid[0]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[0]),
    .reg_rdata     (reg_rdata[0*32 +: 32]),
    .reg_slice_id  (3'd0),
    .reenc_req     (reenc_req[0]),
    .reenc_gnt     (reenc_gnt[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8])
  );

  mee_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[1]),
    .fab_req_valid (fab_req_valid[1]),
    .fab_req_ready (fab_req_ready[1]),
    .fab_req_write (fab_req_write[1]),
    .fab_req_addr  (fab_req_addr[1*26 +: 26]),
    .fab_req_key   (fab_req_key[1*2 +: 2]),
    .fab_req_data  (fab_req_data[1*256 +: 256]),
    .fab_req_last  (fab_req_last[1]),
    .fab_rsp_valid (fab_rsp_valid[1]),
    .fab_rsp_ready (fab_rsp_ready[1]),
    .fab_rsp_write (fab_rsp_write[1]),
    .fab_rsp_data  (fab_rsp_data[1*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[1]),
    .fab_rsp_error (fab_rsp_error[1]),
    .ctl_req_valid (ctl_req_valid[1]),
    .ctl_req_ready (ctl_req_ready[1]),
    .ctl_req_write (ctl_req_write[1]),
    .ctl_req_addr  (ctl_req_addr[1*27 +: 27]),
    .ctl_req_data  (ctl_req_data[1*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[1*56 +: 56]),
    .ctl_req_last  (ctl_req_last[1]),
    .ctl_rsp_valid (ctl_rsp_valid[1]),
    .ctl_rsp_ready (ctl_rsp_ready[1]),
    .ctl_rsp_write (ctl_rsp_write[1]),
    .ctl_rsp_data  (ctl_rsp_data[1*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[1*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[1]),
    .reg_valid     (reg_valid[1]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[1]),
    .reg_rdata     (reg_rdata[1*32 +: 32]),
    .reg_slice_id  (3'd1),
    .reenc_req     (reenc_req[1]),
    .reenc_gnt     (reenc_gnt[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7])
  );

  mee_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[2]),
    .fab_req_valid (fab_req_valid[2]),
    .fab_req_ready (fab_req_ready[2]),
    .fab_req_write (fab_req_write[2]),
    .fab_req_addr  (fab_req_addr[2*26 +: 26]),
    .fab_req_key   (fab_req_key[2*2 +: 2]),
    .fab_req_data  (fab_req_data[2*256 +: 256]),
    .fab_req_last  (fab_req_last[2]),
    .fab_rsp_valid (fab_rsp_valid[2]),
    .fab_rsp_ready (fab_rsp_ready[2]),
    .fab_rsp_write (fab_rsp_write[2]),
    .fab_rsp_data  (fab_rsp_data[2*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[2]),
    .fab_rsp_error (fab_rsp_error[2]),
    .ctl_req_valid (ctl_req_valid[2]),
    .ctl_req_ready (ctl_req_ready[2]),
    .ctl_req_write (ctl_req_write[2]),
    .ctl_req_addr  (ctl_req_addr[2*27 +: 27]),
    .ctl_req_data  (ctl_req_data[2*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[2*56 +: 56]),
    .ctl_req_last  (ctl_req_last[2]),
    .ctl_rsp_valid (ctl_rsp_valid[2]),
    .ctl_rsp_ready (ctl_rsp_ready[2]),
    .ctl_rsp_write (ctl_rsp_write[2]),
    .ctl_rsp_data  (ctl_rsp_data[2*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[2*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[2]),
    .reg_valid     (reg_valid[2]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[2]),
    .reg_rdata     (reg_rdata[2*32 +: 32]),
    .reg_slice_id  (3'd2),
    .reenc_req     (reenc_req[2]),
    .reenc_gnt     (reenc_gnt[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6])
  );

  mee_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[3]),
    .fab_req_valid (fab_req_valid[3]),
    .fab_req_ready (fab_req_ready[3]),
    .fab_req_write (fab_req_write[3]),
    .fab_req_addr  (fab_req_addr[3*26 +: 26]),
    .fab_req_key   (fab_req_key[3*2 +: 2]),
    .fab_req_data  (fab_req_data[3*256 +: 256]),
    .fab_req_last  (fab_req_last[3]),
    .fab_rsp_valid (fab_rsp_valid[3]),
    .fab_rsp_ready (fab_rsp_ready[3]),
    .fab_rsp_write (fab_rsp_write[3]),
    .fab_rsp_data  (fab_rsp_data[3*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[3]),
    .fab_rsp_error (fab_rsp_error[3]),
    .ctl_req_valid (ctl_req_valid[3]),
    .ctl_req_ready (ctl_req_ready[3]),
    .ctl_req_write (ctl_req_write[3]),
    .ctl_req_addr  (ctl_req_addr[3*27 +: 27]),
    .ctl_req_data  (ctl_req_data[3*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[3*56 +: 56]),
    .ctl_req_last  (ctl_req_last[3]),
    .ctl_rsp_valid (ctl_rsp_valid[3]),
    .ctl_rsp_ready (ctl_rsp_ready[3]),
    .ctl_rsp_write (ctl_rsp_write[3]),
    .ctl_rsp_data  (ctl_rsp_data[3*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[3*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[3]),
    .reg_valid     (reg_valid[3]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[3]),
    .reg_rdata     (reg_rdata[3*32 +: 32]),
    .reg_slice_id  (3'd3),
    .reenc_req     (reenc_req[3]),
    .reenc_gnt     (reenc_gnt[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

  mee_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[4]),
    .fab_req_valid (fab_req_valid[4]),
    .fab_req_ready (fab_req_ready[4]),
    .fab_req_write (fab_req_write[4]),
    .fab_req_addr  (fab_req_addr[4*26 +: 26]),
    .fab_req_key   (fab_req_key[4*2 +: 2]),
    .fab_req_data  (fab_req_data[4*256 +: 256]),
    .fab_req_last  (fab_req_last[4]),
    .fab_rsp_valid (fab_rsp_valid[4]),
    .fab_rsp_ready (fab_rsp_ready[4]),
    .fab_rsp_write (fab_rsp_write[4]),
    .fab_rsp_data  (fab_rsp_data[4*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[4]),
    .fab_rsp_error (fab_rsp_error[4]),
    .ctl_req_valid (ctl_req_valid[4]),
    .ctl_req_ready (ctl_req_ready[4]),
    .ctl_req_write (ctl_req_write[4]),
    .ctl_req_addr  (ctl_req_addr[4*27 +: 27]),
    .ctl_req_data  (ctl_req_data[4*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[4*56 +: 56]),
    .ctl_req_last  (ctl_req_last[4]),
    .ctl_rsp_valid (ctl_rsp_valid[4]),
    .ctl_rsp_ready (ctl_rsp_ready[4]),
    .ctl_rsp_write (ctl_rsp_write[4]),
    .ctl_rsp_data  (ctl_rsp_data[4*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[4*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[4]),
    .reg_valid     (reg_valid[4]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[4]),
    .reg_rdata     (reg_rdata[4*32 +: 32]),
    .reg_slice_id  (3'd4),
    .reenc_req     (reenc_req[4]),
    .reenc_gnt     (reenc_gnt[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  mee_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[5]),
    .fab_req_valid (fab_req_valid[5]),
    .fab_req_ready (fab_req_ready[5]),
    .fab_req_write (fab_req_write[5]),
    .fab_req_addr  (fab_req_addr[5*26 +: 26]),
    .fab_req_key   (fab_req_key[5*2 +: 2]),
    .fab_req_data  (fab_req_data[5*256 +: 256]),
    .fab_req_last  (fab_req_last[5]),
    .fab_rsp_valid (fab_rsp_valid[5]),
    .fab_rsp_ready (fab_rsp_ready[5]),
    .fab_rsp_write (fab_rsp_write[5]),
    .fab_rsp_data  (fab_rsp_data[5*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[5]),
    .fab_rsp_error (fab_rsp_error[5]),
    .ctl_req_valid (ctl_req_valid[5]),
    .ctl_req_ready (ctl_req_ready[5]),
    .ctl_req_write (ctl_req_write[5]),
    .ctl_req_addr  (ctl_req_addr[5*27 +: 27]),
    .ctl_req_data  (ctl_req_data[5*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[5*56 +: 56]),
    .ctl_req_last  (ctl_req_last[5]),
    .ctl_rsp_valid (ctl_rsp_valid[5]),
    .ctl_rsp_ready (ctl_rsp_ready[5]),
    .ctl_rsp_write (ctl_rsp_write[5]),
    .ctl_rsp_data  (ctl_rsp_data[5*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[5*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[5]),
    .reg_valid     (reg_valid[5]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[5]),
    .reg_rdata     (reg_rdata[5*32 +: 32]),
    .reg_slice_id  (3'd5),
    .reenc_req     (reenc_req[5]),
    .reenc_gnt     (reenc_gnt[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  mee_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[6]),
    .fab_req_valid (fab_req_valid[6]),
    .fab_req_ready (fab_req_ready[6]),
    .fab_req_write (fab_req_write[6]),
    .fab_req_addr  (fab_req_addr[6*26 +: 26]),
    .fab_req_key   (fab_req_key[6*2 +: 2]),
    .fab_req_data  (fab_req_data[6*256 +: 256]),
    .fab_req_last  (fab_req_last[6]),
    .fab_rsp_valid (fab_rsp_valid[6]),
    .fab_rsp_ready (fab_rsp_ready[6]),
    .fab_rsp_write (fab_rsp_write[6]),
    .fab_rsp_data  (fab_rsp_data[6*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[6]),
    .fab_rsp_error (fab_rsp_error[6]),
    .ctl_req_valid (ctl_req_valid[6]),
    .ctl_req_ready (ctl_req_ready[6]),
    .ctl_req_write (ctl_req_write[6]),
    .ctl_req_addr  (ctl_req_addr[6*27 +: 27]),
    .ctl_req_data  (ctl_req_data[6*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[6*56 +: 56]),
    .ctl_req_last  (ctl_req_last[6]),
    .ctl_rsp_valid (ctl_rsp_valid[6]),
    .ctl_rsp_ready (ctl_rsp_ready[6]),
    .ctl_rsp_write (ctl_rsp_write[6]),
    .ctl_rsp_data  (ctl_rsp_data[6*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[6*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[6]),
    .reg_valid     (reg_valid[6]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[6]),
    .reg_rdata     (reg_rdata[6*32 +: 32]),
    .reg_slice_id  (3'd6),
    .reenc_req     (reenc_req[6]),
    .reenc_gnt     (reenc_gnt[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  mee_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_reset_pipe[7]),
    .fab_req_valid (fab_req_valid[7]),
    .fab_req_ready (fab_req_ready[7]),
    .fab_req_write (fab_req_write[7]),
    .fab_req_addr  (fab_req_addr[7*26 +: 26]),
    .fab_req_key   (fab_req_key[7*2 +: 2]),
    .fab_req_data  (fab_req_data[7*256 +: 256]),
    .fab_req_last  (fab_req_last[7]),
    .fab_rsp_valid (fab_rsp_valid[7]),
    .fab_rsp_ready (fab_rsp_ready[7]),
    .fab_rsp_write (fab_rsp_write[7]),
    .fab_rsp_data  (fab_rsp_data[7*256 +: 256]),
    .fab_rsp_last  (fab_rsp_last[7]),
    .fab_rsp_error (fab_rsp_error[7]),
    .ctl_req_valid (ctl_req_valid[7]),
    .ctl_req_ready (ctl_req_ready[7]),
    .ctl_req_write (ctl_req_write[7]),
    .ctl_req_addr  (ctl_req_addr[7*27 +: 27]),
    .ctl_req_data  (ctl_req_data[7*256 +: 256]),
    .ctl_req_tag   (ctl_req_tag[7*56 +: 56]),
    .ctl_req_last  (ctl_req_last[7]),
    .ctl_rsp_valid (ctl_rsp_valid[7]),
    .ctl_rsp_ready (ctl_rsp_ready[7]),
    .ctl_rsp_write (ctl_rsp_write[7]),
    .ctl_rsp_data  (ctl_rsp_data[7*256 +: 256]),
    .ctl_rsp_tag   (ctl_rsp_tag[7*56 +: 56]),
    .ctl_rsp_last  (ctl_rsp_last[7]),
    .reg_valid     (reg_valid[7]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[7]),
    .reg_rdata     (reg_rdata[7*32 +: 32]),
    .reg_slice_id  (3'd7),
    .reenc_req     (reenc_req[7]),
    .reenc_gnt     (reenc_gnt[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

endmodule
