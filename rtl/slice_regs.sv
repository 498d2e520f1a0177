// Slice registers and key slots

module slice_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  input  logic [2:0]   cipher_key_select,
  output logic [127:0] cipher_key,
  input  logic [2:0]   hash_key_select,
  output logic [63:0]  hash_key,

  output logic [5:0]   ctr_base,
  output logic [20:0]  init_pages,
  output logic         init_start,
  output logic         load_pending,
  input  logic         drained,
  input  logic         slots_clear,

  input  logic         init_busy,
  input  logic         reenc_busy,
  input  logic [1:0]   fail_events,
  input  logic         read_done,
  input  logic         write_done,
  input  logic         miss_event,
  input  logic         reenc_done
);

  localparam logic [5:0] COMMAND = 6'h20;
  localparam logic [5:0] CTR_BASE = 6'h21;
  localparam logic [5:0] INIT_PAGES = 6'h22;
  localparam logic [5:0] STATUS = 6'h28;
  localparam logic [5:0] READ_LINES = 6'h29;
  localparam logic [5:0] WRITE_LINES = 6'h2a;
  localparam logic [5:0] CTR_MISSES = 6'h2b;
  localparam logic [5:0] REENC_PAGES = 6'h2c;

  logic         access_valid;
  logic         access_write;
  logic [5:0]   access_addr;
  logic [31:0]  key_wdata;
  logic         key_word;
  logic [2:0]   access_slot;
  logic [2:0]   access_word;
  logic         last_word;
  logic         commit;
  logic [2:0]   load_slot;
  logic [31:0]  key_staging [6];
  logic         clear_all;
  logic         clear_held;
  logic [31:0]  staging_input;
  logic [191:0] staged_slot;
  logic [191:0] key_slot [5];
  logic [31:0]  read_value;
  logic [7:0]   fail_count;
  logic [8:0]   fail_sum;
  logic [31:0]  read_lines;
  logic [31:0]  write_lines;
  logic [31:0]  ctr_misses;
  logic [31:0]  reenc_pages;

  // Register the bus at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      key_wdata <= '0;
    end else if (reg_valid) begin
      key_wdata <= reg_wdata;
    end
  end

  // Decode slot and word of a key address
  always_comb begin
    if (access_addr >= 6'd24) begin
      access_slot = 3'd4;
    end else if (access_addr >= 6'd18) begin
      access_slot = 3'd3;
    end else if (access_addr >= 6'd12) begin
      access_slot = 3'd2;
    end else if (access_addr >= 6'd6) begin
      access_slot = 3'd1;
    end else begin
      access_slot = 3'd0;
    end
  end

  assign access_word = 3'(access_addr - 6'd6 * {3'd0, access_slot});
  assign key_word = access_valid && access_write && (access_addr < 6'd30);
  assign last_word = key_word && (access_word == 3'd5);

  // Hold the staged slot until the slice has drained. A load that arrives during the
  // initialization command waits for its end, so that the command's clear cannot undo it.
  assign commit = load_pending && drained && !init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_slot <= '0;
    end else if (last_word) begin
      load_pending <= 1'b1;
      load_slot <= access_slot;
    end else if (commit) begin
      load_pending <= 1'b0;
    end
  end

  // Zero the staging and every slot for reset and scan, and the data slots for initialization.
  // The initialization command keeps the staging, which can hold a load that waits for the
  // command's end, and the counter key, which tags the blocks that the command writes.
  assign clear_all = !rst_n || scan_en || slots_clear;
  assign clear_held = !rst_n || scan_en;
  assign staging_input = clear_held ? 32'd0 : key_wdata;
  assign staged_slot = clear_all ? 192'd0 : {key_staging[0], key_staging[1], key_staging[2], key_staging[3], key_staging[4], key_staging[5]};

  for (genvar w = 0; w < 6; w++) begin : g_staging
    logic        gated_clk;
    logic [31:0] key_word_stage;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (clear_held || (key_word && (access_word == 3'(w)))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_word_stage <= staging_input;
    end

    assign key_staging[w] = key_word_stage;
  end

  for (genvar k = 0; k < 5; k++) begin : g_slot
    logic         gated_clk;
    logic [191:0] key_material;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (((k == 4) ? clear_held : clear_all) || (commit && (load_slot == 3'(k)))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_material <= staged_slot;
    end

    assign key_slot[k] = key_material;
  end

  assign cipher_key = cipher_key_select[2] ? key_slot[4][191:64] : key_slot[{1'b0, cipher_key_select[1:0]}][191:64];
  assign hash_key = hash_key_select[2] ? key_slot[4][63:0] : key_slot[{1'b0, hash_key_select[1:0]}][63:0];

  // Configuration and command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctr_base <= '0;
      init_pages <= '0;
      init_start <= 1'b0;
    end else begin
      init_start <= access_valid && access_write && (access_addr == COMMAND) && key_wdata[0];
      if (access_valid && access_write && (access_addr == CTR_BASE)) begin
        ctr_base <= key_wdata[5:0];
      end
      if (access_valid && access_write && (access_addr == INIT_PAGES)) begin
        init_pages <= key_wdata[20:0];
      end
    end
  end

  // Status counters
  assign fail_sum = {1'b0, fail_count} + {7'd0, fail_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_count <= '0;
      read_lines <= '0;
      write_lines <= '0;
      ctr_misses <= '0;
      reenc_pages <= '0;
    end else begin
      fail_count <= fail_sum[8] ? 8'hff : fail_sum[7:0];
      if (read_done) begin
        read_lines <= read_lines + 32'd1;
      end
      if (write_done) begin
        write_lines <= write_lines + 32'd1;
      end
      if (miss_event) begin
        ctr_misses <= ctr_misses + 32'd1;
      end
      if (reenc_done) begin
        reenc_pages <= reenc_pages + 32'd1;
      end
    end
  end

  // Read data and acknowledge
  always_comb begin
    case (access_addr)
      CTR_BASE: read_value = {26'd0, ctr_base};
      INIT_PAGES: read_value = {11'd0, init_pages};
      STATUS: read_value = {21'd0, load_pending, reenc_busy, init_busy, fail_count};
      READ_LINES: read_value = read_lines;
      WRITE_LINES: read_value = write_lines;
      CTR_MISSES: read_value = ctr_misses;
      REENC_PAGES: read_value = reenc_pages;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= (access_valid && !last_word) || commit;
      reg_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

endmodule
