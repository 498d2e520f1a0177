// Top register file

module mee_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_start,
  input  logic [9:0]   access_addr,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_error,

  output logic [7:0]   reg_valid,
  output logic         reg_write,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [7:0]   reg_rvalid,
  input  logic [255:0] reg_rdata,

  output logic         load_start,
  output logic [2:0]   load_slot,
  input  logic         load_busy,
  input  logic         load_request,
  input  logic [4:0]   load_addr,
  input  logic [31:0]  load_word,
  output logic         load_ack,
  output logic [31:0]  table_word,

  output logic [3:0]   reenc_limit,
  input  logic [3:0]   grant_count,
  input  logic [7:0]   granted
);

  localparam logic [31:0] BLOCK_ID = 32'h4D45_4531;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMAND = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_REENC_LIMIT = 10'h003;
  localparam logic [9:0] ADDR_CTR_BASE = 10'h004;
  localparam logic [9:0] ADDR_INIT_PAGES = 10'h005;

  localparam logic [5:0] SLICE_COMMAND = 6'h20;
  localparam logic [5:0] SLICE_CTR_BASE = 6'h21;
  localparam logic [5:0] SLICE_INIT_PAGES = 6'h22;

  logic [31:0] key_table [30];
  logic [3:0]  limit_q;
  logic [5:0]  ctr_base;
  logic [20:0] init_pages;

  logic        pending;
  logic        access_on_bus;
  logic        loader_on_bus;
  logic [2:0]  bus_slice;
  logic [7:0]  bus_waiting;
  logic [7:0]  valid_q;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [7:0]  rvalid_q;
  logic [31:0] key_slice_rdata [8];
  logic        start_q;
  logic [2:0]  slot_q;

  logic        is_id;
  logic        is_command;
  logic        is_status;
  logic        is_limit;
  logic        is_ctr_base;
  logic        is_init_pages;
  logic        is_key;
  logic        is_slice;
  logic        mapped;
  logic [3:0]  window;
  logic [2:0]  slice_index;
  logic [4:0]  table_index;
  logic        command_init;
  logic        init_refused;
  logic        counter_key_armed;
  logic        command_load;
  logic        bus_access;
  logic        load_blocks;
  logic        needs_bus;
  logic        waits_for_loader;
  logic [29:0] table_write;
  logic        execute;
  logic        launch_access;
  logic        launch_loader;
  logic [7:0]  still_waiting;
  logic        bus_done;
  logic        table_clear;
  logic [31:0] top_rdata;

  // Decode
  assign window = access_addr[9:6];
  assign slice_index = 3'(window - 4'd4);
  assign table_index = 5'(access_addr[5:3] * 3'd6) + 5'(access_addr[2:0]);

  assign is_id = access_addr == ADDR_ID;
  assign is_command = access_addr == ADDR_COMMAND;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_limit = access_addr == ADDR_REENC_LIMIT;
  assign is_ctr_base = access_addr == ADDR_CTR_BASE;
  assign is_init_pages = access_addr == ADDR_INIT_PAGES;
  assign is_key = access_addr[9:6] == 4'b0001 && access_addr[5:3] <= 3'd4 && access_addr[2:0] < 3'd6;
  // Refuse APB writes of slice key words and SLICE_COMMAND, so that keys and
  // the initialization command reach the slices only together with the top's
  // own key table.
  assign is_slice = window >= 4'd4 && window <= 4'd11 && !(access_write && access_addr[5:0] <= 6'h20);
  assign mapped = is_id || is_command || is_status || is_limit || is_ctr_base || is_init_pages || is_key || is_slice;

  // The initialization command tags its counter blocks under slot 4, so it is refused unless
  // slot 4 was loaded with a nonzero hash key since the last command or reset.
  assign command_init = access_write && is_command && access_wdata[0] && counter_key_armed;
  assign init_refused = access_write && is_command && access_wdata[0] && !counter_key_armed;
  assign command_load = access_write && is_command && access_wdata[1] && (access_wdata[6:4] <= 3'd4) && !init_refused;

  // Slice accesses and broadcasts use the register bus. They, key writes and
  // commands wait for a running key load, so that the slot being sent cannot
  // change under it. Reads of the top registers go ahead, so STATUS can be
  // polled during a load.
  assign bus_access = is_slice || command_init || (access_write && (is_ctr_base || is_init_pages));
  assign load_blocks = bus_access || (access_write && (is_key || is_command));

  // Register the decode that steers wide enables
  always_ff @(posedge clk) begin : clk_decode
    if (!rst_n) begin
      needs_bus <= 1'b0;
      waits_for_loader <= 1'b0;
      table_write <= '0;
    end else if (access_start) begin
      needs_bus <= bus_access;
      waits_for_loader <= load_blocks;
      for (int index = 0; index < 30; index++) begin
        table_write[index] <= access_write && is_key && table_index == 5'(index);
      end
    end
  end

  assign execute = pending && !(waits_for_loader && load_busy);
  assign launch_access = execute && needs_bus;
  assign launch_loader = load_request && !loader_on_bus && !access_on_bus;

  assign still_waiting = bus_waiting & ~rvalid_q;
  assign bus_done = bus_waiting != 8'h00 && still_waiting == 8'h00;

  assign table_clear = execute && command_init;

  // Access sequencing
  always_ff @(posedge clk) begin : clk_access
    if (!rst_n) begin
      pending <= 1'b0;
      access_on_bus <= 1'b0;
      loader_on_bus <= 1'b0;
      start_q <= 1'b0;
      slot_q <= 3'd0;
    end else begin
      start_q <= 1'b0;
      if (access_start) begin
        pending <= 1'b1;
      end else if (execute) begin
        pending <= 1'b0;
      end

      if (launch_access) begin
        access_on_bus <= 1'b1;
      end else if (bus_done) begin
        access_on_bus <= 1'b0;
      end

      if (launch_loader) begin
        loader_on_bus <= 1'b1;
      end else if (bus_done) begin
        loader_on_bus <= 1'b0;
      end

      // Start a load at once, or after the initialization broadcast
      if (command_load && ((execute && !command_init) || (access_on_bus && bus_done))) begin
        start_q <= 1'b1;
        slot_q <= access_wdata[6:4];
      end
    end
  end

  always_ff @(posedge clk) begin : clk_counter_key
    if (!rst_n || table_clear) begin
      counter_key_armed <= 1'b0;
    end else if (start_q && (slot_q == 3'd4) && ((key_table[28] != 32'd0) || (key_table[29] != 32'd0))) begin
      counter_key_armed <= 1'b1;
    end
  end

  assign load_start = start_q;
  assign load_slot = slot_q;
  assign load_ack = loader_on_bus && bus_done;

  // Top registers
  always_ff @(posedge clk) begin : clk_registers
    if (!rst_n) begin
      limit_q <= 4'd1;
      ctr_base <= '0;
      init_pages <= '0;
    end else if (execute && access_write) begin
      if (is_limit) begin
        limit_q <= access_wdata[3:0];
      end
      if (is_ctr_base) begin
        ctr_base <= access_wdata[5:0];
      end
      if (is_init_pages) begin
        init_pages <= access_wdata[20:0];
      end
    end
  end

  assign reenc_limit = limit_q;

  // Key table. The initialization command keeps the counter key (slot 4), which tags the
  // counter blocks that the command writes.
  always_ff @(posedge clk) begin : clk_key_table
    for (int index = 0; index < 30; index++) begin
      if (!rst_n || scan_en || (table_clear && (index < 24))) begin
        key_table[index] <= '0;
      end else if (execute && table_write[index]) begin
        key_table[index] <= access_wdata;
      end
    end
  end

  always_comb begin : table_read
    table_word = '0;
    for (int index = 0; index < 30; index++) begin
      if (load_addr == 5'(index)) begin
        table_word = key_table[index];
      end
    end
  end

  // Register bus, request side
  always_ff @(posedge clk) begin : clk_bus_request
    if (!rst_n) begin
      valid_q <= '0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_slice <= '0;
    end else begin
      valid_q <= '0;
      if (launch_loader) begin
        valid_q <= 8'hFF;
        bus_write <= 1'b1;
        bus_addr <= {1'b0, load_addr};
        bus_slice <= '0;
      end else if (launch_access) begin
        bus_slice <= slice_index;
        if (is_slice) begin
          valid_q <= 8'(1) << slice_index;
          bus_write <= access_write;
          bus_addr <= access_addr[5:0];
        end else begin
          valid_q <= 8'hFF;
          bus_write <= 1'b1;
          if (command_init) begin
            bus_addr <= SLICE_COMMAND;
          end else if (is_ctr_base) begin
            bus_addr <= SLICE_CTR_BASE;
          end else begin
            bus_addr <= SLICE_INIT_PAGES;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin : clk_bus_wdata
    if (!rst_n || scan_en) begin
      bus_wdata <= '0;
    end else if (launch_loader) begin
      bus_wdata <= load_word;
    end else if (launch_access) begin
      if (is_slice) begin
        bus_wdata <= access_wdata;
      end else if (command_init) begin
        bus_wdata <= 32'd1;
      end else if (is_ctr_base) begin
        bus_wdata <= {26'd0, access_wdata[5:0]};
      end else begin
        bus_wdata <= {11'd0, access_wdata[20:0]};
      end
    end
  end

  assign reg_valid = valid_q;
  assign reg_write = bus_write;
  assign reg_addr = bus_addr;
  assign reg_wdata = bus_wdata;

  // Register bus, answer side
  always_ff @(posedge clk) begin : clk_bus_answer
    if (!rst_n) begin
      rvalid_q <= '0;
      bus_waiting <= '0;
    end else begin
      rvalid_q <= reg_rvalid;
      if (launch_loader || launch_access) begin
        bus_waiting <= launch_loader || !is_slice ? 8'hFF : 8'(1) << slice_index;
      end else begin
        bus_waiting <= still_waiting;
      end
    end
  end

  always_ff @(posedge clk) begin : clk_bus_rdata
    for (int slice = 0; slice < 8; slice++) begin
      if (!rst_n || scan_en) begin
        key_slice_rdata[slice] <= '0;
      end else if (reg_rvalid[slice]) begin
        key_slice_rdata[slice] <= reg_rdata[32*slice +: 32];
      end
    end
  end

  // Read data
  always_comb begin : top_read
    top_rdata = '0;
    if (is_id) begin
      top_rdata = BLOCK_ID;
    end
    if (is_status) begin
      top_rdata = {8'd0, granted, 4'd0, grant_count, 7'd0, load_busy};
    end
    if (is_limit) begin
      top_rdata = {28'd0, limit_q};
    end
    if (is_ctr_base) begin
      top_rdata = {26'd0, ctr_base};
    end
    if (is_init_pages) begin
      top_rdata = {11'd0, init_pages};
    end
  end

  assign access_done = (execute && !needs_bus) || (access_on_bus && bus_done);
  assign access_rdata = access_on_bus ? key_slice_rdata[bus_slice] : top_rdata;
  assign access_error = execute && (!mapped || init_refused);

  // One register bus access at a time
  one_bus_owner : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) |-> !(access_on_bus && loader_on_bus)
  );

  waiting_for_load : cover property (
    @(posedge clk) disable iff (!rst_n)
    pending && waits_for_loader && load_busy
  );

endmodule
