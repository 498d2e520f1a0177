// Engine tests

`timescale 1ns/1ps

package mee_test_pkg;

  import mee_ref_pkg::*;
  import mee_model_pkg::*;

  // Top registers
  localparam int ID          = 'h000;
  localparam int COMMAND     = 'h004;
  localparam int STATUS      = 'h008;
  localparam int REENC_LIMIT = 'h00c;
  localparam int CTR_BASE    = 'h010;
  localparam int INIT_PAGES  = 'h014;
  localparam logic [31:0] ID_VALUE = 32'h4d454531;

  // Slice registers, word addresses
  localparam int SLICE_COMMAND    = 'h20;
  localparam int SLICE_CTR_BASE   = 'h21;
  localparam int SLICE_INIT_PAGES = 'h22;
  localparam int SLICE_STATUS     = 'h28;
  localparam int READ_LINES       = 'h29;
  localparam int WRITE_LINES      = 'h2a;
  localparam int CTR_MISSES       = 'h2b;
  localparam int REENC_PAGES      = 'h2c;

  localparam int VECTOR_COUNT = 32;
  localparam int COUNTER_VECTOR_COUNT = 6;
  localparam int VECTOR_INIT_PAGES = 16;

  // Workload lines a slice: warm-up, measured window with a group at each end, and tail
  localparam int WORKLOAD_WARM_UP = 32;
  localparam int WORKLOAD_WINDOW = 300;
  localparam int WORKLOAD_EDGE = 32;
  localparam int WORKLOAD_TAIL = 16;
  localparam int WORKLOAD_LINES = WORKLOAD_WARM_UP + WORKLOAD_WINDOW + WORKLOAD_TAIL;
  localparam int SLOTS = 8;

  // Clock settings and monitors shared with the bench top
  realtime period_ns;
  realtime clk_high_ns;
  realtime clk_low_ns;
  realtime pclk_phase_ns;
  realtime watchdog_ns;
  longint  last_progress;
  bit      release_watch;
  int      release_edges;
  int      first_accept_edge [SLICES];
  int      presetn_low_edges;
  int      core_reset_pclk_edges;
  int      clk_edges_since_release;

  logic [1535:0] line_vectors [VECTOR_COUNT];
  logic [1023:0] counter_vectors [COUNTER_VECTOR_COUNT];

  class mee_test;

    virtual mee_bus_if bus;
    string             test;
    int unsigned       seed;
    int unsigned       random_state;
    logic [5:0]        top_ctr_base;
    logic [20:0]       top_init_pages;
    logic [25:0]       written [SLICES][$];
    bit                single_slot;
    logic [19:0]       next_fresh_page;
    int                load_busy_seen;

    function new(virtual mee_bus_if bus_handle);
      bus = bus_handle;
      top_ctr_base = '0;
      top_init_pages = '0;
      random_state = 1;
      single_slot = 0;
      next_fresh_page = 20'h00800;
      load_busy_seen = 0;
    endfunction

    // Bench random numbers

    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int unsigned random_below(input int unsigned limit);
      return random32() % limit;
    endfunction

    function automatic logic [511:0] random_line();
      logic [511:0] line;
      for (int i = 0; i < 16; i++) line[32 * i +: 32] = random32();
      return line;
    endfunction

    function automatic key_value_t fresh_key();
      key_value_t key;
      key.aes = {random32(), random32(), random32(), random32()};
      key.hash = {random32(), random32()};
      return key;
    endfunction

    function automatic void phase(input string name);
      $display("[tb] test=%s phase %s (cycle %0d, %0.1f ns)", test, name, cycle, $realtime);
    endfunction

    // APB master

    function automatic int slice_address(input int slice, input int register);
      return 'h400 + 'h100 * slice + 4 * register;
    endfunction

    function automatic int key_address(input int slot, input int word);
      return 'h100 + 'h20 * slot + 4 * word;
    endfunction

    function automatic logic [31:0] key_word(input key_value_t key, input int word);
      if (word < 4) return key.aes[127 - 32 * word -: 32];
      if (word == 4) return key.hash[63:32];
      return key.hash[31:0];
    endfunction

    function automatic key_value_t set_key_word(input key_value_t key, input int word, input logic [31:0] value);
      if (word < 4) key.aes[127 - 32 * word -: 32] = value;
      else if (word == 4) key.hash[63:32] = value;
      else key.hash[31:0] = value;
      return key;
    endfunction

    // With aligned set, the caller stands at a pclk edge and the setup phase starts at once
    task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted,
                              input bit aligned = 0);
      int waited;
      aborted = 0;
      rdata = '0;
      slverr = 0;
      if (!aligned) @(posedge bus.pclk);
      while (!bus.presetn) @(posedge bus.pclk);
      bus.apb_psel <= 1;
      bus.apb_penable <= 0;
      bus.apb_pwrite <= write;
      bus.apb_paddr <= 12'(addr);
      bus.apb_pwdata <= write ? wdata : random32();
      @(posedge bus.pclk);
      if (!bus.presetn) begin
        aborted = 1;
        return;
      end
      bus.apb_penable <= 1;
      waited = 0;
      forever begin
        @(posedge bus.pclk);
        if (!bus.presetn) begin
          aborted = 1;
          return;
        end
        if (bus.apb_pready) break;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("APB transfer at %h waits for apb_pready for 4000 cycles", addr));
          break;
        end
      end
      rdata = bus.apb_prdata;
      slverr = bus.apb_pslverr;
      bus.apb_psel <= 0;
      bus.apb_penable <= 0;
      last_progress = cycle;
    endtask

    function automatic bit slice_window(input int addr, output int slice, output int register);
      slice = (addr - 'h400) / 'h100;
      register = (addr % 'h100) / 4;
      return addr >= 'h400 && addr < 'hc00;
    endfunction

    // Model the effect of a write that is about to start, and return 1 if the engine must refuse it.
    // The initialization command is refused, with no effect, unless a counter key load armed it.
    function automatic bit write_starting(input int addr, input logic [31:0] data);
      if (addr == COMMAND && data[0]) begin
        if (!counter_key_armed) return 1;
        for (int k = 0; k < COUNTER_SLOT; k++) top_key[k] = '0;
        counter_key_armed = 0;
        for (int s = 0; s < SLICES; s++) init_begin(s);
      end
      if (addr == COMMAND && data[1] && data[6:4] <= 3'(COUNTER_SLOT)) key_load_begin(int'(data[6:4]), top_key[data[6:4]]);
      return 0;
    endfunction

    // Model the effect of a completed write
    function automatic void write_done(input int addr, input logic [31:0] data);
      int slice;
      int register;
      case (addr)
        REENC_LIMIT: reenc_limit = int'(data[3:0]);
        CTR_BASE: begin
          top_ctr_base = data[5:0];
          for (int s = 0; s < SLICES; s++) ctr_base[s] = data[5:0];
        end
        INIT_PAGES: begin
          top_init_pages = data[20:0];
          for (int s = 0; s < SLICES; s++) init_pages[s] = int'(data[20:0]);
        end
        default: ;
      endcase
      if (addr >= 'h100 && addr < 'h1a0 && (addr % 'h20) < 24) top_key[(addr - 'h100) / 'h20] =
        set_key_word(top_key[(addr - 'h100) / 'h20], (addr % 'h20) / 4, data);
      if (slice_window(addr, slice, register)) begin
        if (register == SLICE_CTR_BASE) ctr_base[slice] = data[5:0];
        if (register == SLICE_INIT_PAGES) init_pages[slice] = int'(data[20:0]);
      end
    endfunction

    task automatic apb_write(input int addr, input logic [31:0] data, input bit expect_error = 0,
                             input bit aligned = 0);
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      bit refused;
      refused = write_starting(addr, data);
      apb_access(1, addr, data, rdata, slverr, aborted, aligned);
      if (aborted) begin
        fail($sformatf("bench: APB write at %h cut by presetn", addr));
        return;
      end
      if (refused && !expect_error) fail($sformatf("bench: APB write of %h at %h expects no error, but the model refuses it", data, addr));
      if (slverr != (expect_error || refused))
        fail($sformatf("APB write of %h at %h gives pslverr %b, expected %b", data, addr, slverr, expect_error || refused));
      if (!refused) write_done(addr, data);
    endtask

    task automatic apb_read(input int addr, output logic [31:0] data, input bit expect_error = 0,
                            input bit aligned = 0);
      bit slverr;
      bit aborted;
      apb_access(0, addr, '0, data, slverr, aborted, aligned);
      if (aborted) begin
        fail($sformatf("bench: APB read at %h cut by presetn", addr));
        return;
      end
      if (slverr != expect_error) fail($sformatf("APB read at %h gives pslverr %b, expected %b", addr, slverr, expect_error));
      if (slverr && data != '0) fail($sformatf("APB read at %h with pslverr returns %h", addr, data));
    endtask

    task automatic expect_register(input int addr, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] value;
      apb_read(addr, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
    endtask

    // Engine set-up

    // With probe set, a slice window read is made while LOAD_BUSY is 1
    task automatic load_key(input int slot, input key_value_t key, input bit probe = 0);
      start_key_load(slot, key);
      finish_key_load(slot, probe);
    endtask

    // Write the key words and the load command
    task automatic start_key_load(input int slot, input key_value_t key);
      for (int w = 0; w < 6; w++) apb_write(key_address(slot, w), key_word(key, w));
      apb_write(COMMAND, 32'h2 | (slot << 4));
    endtask

    // Poll LOAD_BUSY, since top reads are answered while the load runs
    task automatic finish_key_load(input int slot, input bit probe = 0);
      logic [31:0] status;
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
        if (status[0]) load_busy_seen++;

        // Read a slice, which must wait until the load has finished
        if (status[0] && probe) begin
          apb_read(slice_address(SLICES - 1, SLICE_STATUS), value);
          if (value[10]) fail($sformatf("slice %0d: KEY_PENDING on the read that waited for the key load", SLICES - 1));
          apb_read(STATUS, status);
          if (status[0]) fail("a slice window read completes while STATUS.LOAD_BUSY is 1");
          probe = 0;
        end
      end while (status[0] && polls < 400);
      if (status[0]) fail($sformatf("STATUS.LOAD_BUSY stays 1 for %0d reads after a key load", polls));
      for (int s = 0; s < SLICES; s++) slot_changing[s][slot] = 0;
    endtask

    task automatic wait_slice_init(input int slice);
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        apb_read(slice_address(slice, SLICE_STATUS), value);
        polls++;
      end while (value[8] && polls < 400);
      if (value[8]) fail($sformatf("slice %0d: INIT_BUSY stays 1", slice));
      init_end(slice);
    endtask

    // A new counter key goes ahead of every initialization command, with no request in flight
    task automatic load_counter_key();
      key_value_t key;
      key = fresh_key();
      if (key.hash == '0) key.hash = 64'h1;
      load_key(COUNTER_SLOT, key);
    endtask

    // Every slice has taken the command when its write completes, so no fabric request may enter from here
    // until the slice's last zero counter block is acknowledged
    task automatic start_init();
      apb_write(COMMAND, 32'h1);
      repeat (2) @(posedge bus.clk);
      for (int s = 0; s < SLICES; s++) init_hold[s] = init_running[s] && init_acks[s] < zeroed_pages[s];
    endtask

    task automatic run_init();
      load_counter_key();
      start_init();
      for (int s = 0; s < SLICES; s++) wait_slice_init(s);
    endtask

    // A refused command must start nothing in the slices and write no counter block
    task automatic refused_init(input string what);
      logic [31:0] value;
      int blocks_before;
      int blocks_after;
      if (counter_key_armed) fail($sformatf("bench: %s, but the model would take the initialization command", what));
      blocks_before = 0;
      for (int s = 0; s < SLICES; s++) blocks_before += counter_writes[s];
      apb_write(COMMAND, 32'h1, 1);
      apb_read(slice_address(SLICES - 1, SLICE_STATUS), value);
      if (value[8]) fail($sformatf("%s: slice %0d shows INIT_BUSY after a refused initialization command", what, SLICES - 1));
      blocks_after = 0;
      for (int s = 0; s < SLICES; s++) blocks_after += counter_writes[s];
      if (blocks_after != blocks_before)
        fail($sformatf("%s: %0d counter blocks written after a refused initialization command", what, blocks_after - blocks_before));
    endtask

    // Poll the first and last slice only, and check the others once the keys are in
    task automatic start_up(input int page_count, input logic [5:0] base, input int slots);
      single_slot = slots == 1;
      apb_write(CTR_BASE, base);
      apb_write(INIT_PAGES, page_count);
      load_counter_key();
      start_init();
      wait_slice_init(0);
      wait_slice_init(SLICES - 1);
      for (int k = 0; k < slots; k++) load_key(k, fresh_key());
      for (int s = 1; s < SLICES - 1; s++) begin
        if (init_running[s]) init_end(s);
      end
    endtask

    // Traffic

    function automatic logic [1:0] page_slot(input logic [19:0] page);
      return single_slot ? 2'd0 : 2'(page[0]);
    endfunction

    function automatic logic [19:0] fresh_page();
      next_fresh_page++;
      return next_fresh_page;
    endfunction

    function automatic void push_write(input int slice, input logic [25:0] addr, input int slot = -1);
      push_line(slice, addr, random_line(), slot);
    endfunction

    function automatic void push_line(input int slice, input logic [25:0] addr, input logic [511:0] data,
                                      input int slot = -1);
      request_t request;
      request.write = 1;
      request.addr = addr;
      request.slot = slot < 0 ? page_slot(addr[25:6]) : 2'(slot);
      request.data = data;
      requests[slice].push_back(request);
      written[slice].push_back(addr);
    endfunction

    function automatic void push_read(input int slice, input logic [25:0] addr, input int slot = -1);
      request_t request;
      request.write = 0;
      request.addr = addr;
      request.slot = slot < 0 ? page_slot(addr[25:6]) : 2'(slot);
      request.data = '0;
      requests[slice].push_back(request);
    endfunction

    function automatic logic [25:0] written_line(input int slice);
      if (written[slice].size() == 0) return '0;
      return written[slice][random_below(written[slice].size())];
    endfunction

    // Random mix over a set of pages, with repeats to one line now and then
    function automatic void push_random(input int slice, input int count, input int first_page, input int page_count,
                                        input int write_percent);
      for (int i = 0; i < count; i++) begin
        logic [25:0] addr;
        addr = {20'(first_page + random_below(page_count)), 6'(random_below(64))};
        if (random_below(8) == 0 && written[slice].size() != 0) addr = written_line(slice);
        if (random_below(100) < write_percent) push_write(slice, addr);
        else push_read(slice, random_below(4) == 0 ? addr : written_line(slice));
      end
    endfunction

    // Writes and reads on a page that no earlier traffic touched
    function automatic void push_fresh(input int count);
      logic [19:0] page;
      page = fresh_page();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < count; i++) begin
          push_write(s, {page, 6'(random_below(64))}, 0);
          push_read(s, written_line(s), 0);
        end
      end
    endfunction

    function automatic bit all_sent();
      for (int s = 0; s < SLICES; s++) if (requests[s].size() != 0) return 0;
      return 1;
    endfunction

    function automatic bit traffic_idle();
      for (int s = 0; s < SLICES; s++) begin
        if (requests[s].size() != 0 || responses[s].size() != 0) return 0;
        if (owed_writes(s) != 0 || owed_reads(s) != 0) return 0;
      end
      return 1;
    endfunction

    // Requests take the eight line slots in turn from reset, so at idle the completed requests give the next
    function automatic int next_slot(input int slice);
      return (read_lines[slice] + write_lines[slice]) % SLOTS;
    endfunction

    task automatic wait_idle(input string what, input int limit = 40000);
      longint start;
      start = cycle;
      forever begin
        repeat (8) @(posedge bus.clk);
        if (traffic_idle()) break;
        if (cycle - start > limit) begin
          fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
          for (int s = 0; s < SLICES; s++)
            $display("[tb]   slice %0d: %0d to send, %0d responses, %0d writes and %0d reads owed", s,
                     requests[s].size(), responses[s].size(), owed_writes(s), owed_reads(s));
          break;
        end
      end
    endtask

    // Status and counters of the slices in a mask
    // With status_only set, only SLICE_STATUS is compared
    task automatic check_slice_registers(input string what, input logic [7:0] mask, input bit status_only = 0);
      logic [31:0] value;
      for (int s = 0; s < SLICES; s++) begin
        if (!mask[s]) continue;
        apb_read(slice_address(s, SLICE_STATUS), value);
        if (value[7:0] != 8'(fail_count[s] > 255 ? 255 : fail_count[s]))
          fail($sformatf("%s: slice %0d FAIL_COUNT %0d, expected %0d", what, s, value[7:0], fail_count[s]));
        if (value[31:8] != '0) fail($sformatf("%s: slice %0d SLICE_STATUS %h when idle", what, s, value));
        if (status_only) continue;
        expect_register(slice_address(s, READ_LINES), read_lines[s]);
        expect_register(slice_address(s, WRITE_LINES), write_lines[s]);
        expect_register(slice_address(s, REENC_PAGES), reenc_pages[s]);
      end
    endtask

    function automatic void set_agents(input int rsp_ready, input int gap, input int ctl_ready, input int latency,
                                       input int jitter);
      for (int s = 0; s < SLICES; s++) begin
        rsp_ready_percent[s] = rsp_ready;
        req_gap_percent[s] = gap;
        ctl_ready_percent[s] = ctl_ready;
        ctl_latency[s] = latency;
        ctl_jitter[s] = jitter;
      end
    endfunction

    // Resets

    task automatic core_reset_begin();
      bus.rst_n = 0;
      core_reset();
      top_ctr_base = '0;
      top_init_pages = '0;
      single_slot = 1;
      for (int s = 0; s < SLICES; s++) written[s].delete();
    endtask

    // Release between clock edges and count edges to the first acceptance
    task automatic core_reset_end();
      release_edges = 0;
      for (int s = 0; s < SLICES; s++) first_accept_edge[s] = 0;
      release_watch = 1;
      bus.rst_n = 1;
    endtask

    function automatic realtime core_reset_minimum();
      return 64 * period_ns > 40.0 ? 64 * period_ns : 40.0;
    endfunction

    task automatic core_reset_pulse(input realtime length);
      @(negedge bus.clk);
      core_reset_begin();
      #(length);
      core_reset_end();
      release_watch = 0;
    endtask

    // Top registers and the slices in a mask
    task automatic check_reset_values(input string what, input logic [7:0] mask);
      expect_register(ID, ID_VALUE);
      expect_register(COMMAND, 0);
      expect_register(STATUS, 0);
      expect_register(REENC_LIMIT, 1, 32'hf);
      expect_register(CTR_BASE, 0, 32'h3f);
      expect_register(INIT_PAGES, 0, 32'h1fffff);
      for (int s = 0; s < SLICES; s++) begin
        if (!mask[s]) continue;
        expect_register(slice_address(s, SLICE_STATUS), 0);
        expect_register(slice_address(s, SLICE_CTR_BASE), 0, 32'h3f);
        expect_register(slice_address(s, SLICE_INIT_PAGES), 0, 32'h1fffff);
        expect_register(slice_address(s, READ_LINES), read_lines[s]);
        expect_register(slice_address(s, WRITE_LINES), write_lines[s]);
        if (read_lines[s] == 0 && write_lines[s] == 0) expect_register(slice_address(s, CTR_MISSES), 0);
        expect_register(slice_address(s, REENC_PAGES), 0);
      end
    endtask

    // workload: sustained counter-cache hits on every slice

    task automatic test_workload();
      logic [31:0] misses [SLICES];
      int          base [SLICES];
      int          hundredths [SLICES];
      int          below [SLICES];
      int          worst_slice;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(64, 6'h2c, 1);

      phase("fill the counter cache");
      for (int s = 0; s < SLICES; s++) for (int page = 0; page < 16; page++) push_write(s, {20'(page), 6'd0});
      wait_idle("fill");
      for (int s = 0; s < SLICES; s++) apb_read(slice_address(s, CTR_MISSES), misses[s]);

      phase("measure");
      for (int s = 0; s < SLICES; s++) begin
        base[s] = completions[s].size();
        for (int i = 0; i < WORKLOAD_LINES; i++) begin
          logic [19:0] page;
          page = 20'(random_below(16));
          if (random_below(2) == 0) push_write(s, {page, 6'(1 + random_below(63))});
          else push_read(s, {page, 6'd0});
        end
      end
      wait_idle("measure");

      // Time the lower edge of the write completions. A write completes a fixed time after the cipher loop
      // finishes its line, or later while the hash is busy with a read's data, but never earlier. Reads
      // complete behind earlier writes, so they are left out.
      worst_slice = 0;
      for (int s = 0; s < SLICES; s++) begin
        int     start;
        int     stop;
        int     first;
        int     last;
        int     writes;
        int     on_edge;
        int     span;
        longint cycles;
        real    rate;
        real    above;
        start = base[s] + WORKLOAD_WARM_UP;
        stop = start + WORKLOAD_WINDOW - 1;
        hundredths[s] = 0;
        below[s] = 0;

        // Take the first write of each end group
        first = -1;
        last = -1;
        for (int i = start; i < start + WORKLOAD_EDGE; i++) if (first < 0 && completion_write[s][i]) first = i;
        for (int i = stop - WORKLOAD_EDGE + 1; i <= stop; i++) if (last < 0 && completion_write[s][i]) last = i;
        if (first < 0 || last < 0) begin
          fail($sformatf("bench: slice %0d has no write completion at an end of the window", s));
          continue;
        end

        // Move each end to its group's lowest write under the slope between them, until both stay. Ties go
        // to the outer write, for the longest span.
        for (int step = 0; step < 8; step++) begin
          int next_first;
          int next_last;
          rate = real'(completions[s][last] - completions[s][first]) / (last - first);
          next_first = first;
          next_last = last;
          for (int i = start + WORKLOAD_EDGE - 1; i >= start; i--)
            if (completion_write[s][i] && completions[s][i] - rate * i <= completions[s][next_first] - rate * next_first)
              next_first = i;
          for (int i = stop - WORKLOAD_EDGE + 1; i <= stop; i++)
            if (completion_write[s][i] && completions[s][i] - rate * i <= completions[s][next_last] - rate * next_last)
              next_last = i;
          if (next_first == first && next_last == last) break;
          first = next_first;
          last = next_last;
        end
        span = last - first;
        cycles = completions[s][last] - completions[s][first];
        rate = real'(cycles) / span;
        hundredths[s] = int'((cycles * 100 + longint'(span) / 2) / longint'(span));

        // Measure how far the window's writes lie from the edge
        writes = 0;
        on_edge = 0;
        above = 0;
        for (int i = start; i <= stop; i++) begin
          real offset;
          if (!completion_write[s][i]) continue;
          offset = real'(completions[s][i] - completions[s][first]) - rate * (i - first);
          writes++;
          if (offset < 1.0) on_edge++;
          if (offset > above) above = offset;
          if (offset < -1.0 && int'(-offset) > below[s]) below[s] = int'(-offset);
        end
        $display("[tb] slice %0d: %0d.%02d cycles per line, %0d cycles over %0d lines, %0d of %0d writes on the edge, up to %0.0f late",
                 s, hundredths[s] / 100, hundredths[s] % 100, cycles, span, on_edge, writes, above);
        if (hundredths[s] > hundredths[worst_slice]) worst_slice = s;
      end
      $display("[tb] worst slice %0d", worst_slice);
      $display("FIGURE cycles_per_line %0d.%02d", hundredths[worst_slice] / 100, hundredths[worst_slice] % 100);

      // Judge every slice against the goal. Below it the loop keeps an even pace, so a write more than a
      // cycle under the edge means that an end of the window was held back and the figure is too low.
      for (int s = 0; s < SLICES; s++) begin
        if (hundredths[s] > 5000)
          fail($sformatf("workload: slice %0d takes %0d.%02d cycles per line, above the goal of 50", s,
                         hundredths[s] / 100, hundredths[s] % 100));
        else if (below[s] != 0)
          fail($sformatf("bench: slice %0d has a write %0d cycles under the edge, so its figure is too low", s,
                         below[s]));
      end

      // Check that no counter miss fell in the window
      for (int s = 0; s < SLICES; s++) begin
        logic [31:0] value;
        apb_read(slice_address(s, CTR_MISSES), value);
        if (value != misses[s])
          fail($sformatf("workload: slice %0d counted %0d counter misses in the window", s, value - misses[s]));
      end
      check_slice_registers("workload", 8'h81);
    endtask

    // backpressure: random ready on fab_rsp_ready and ctl_req_ready in every cycle

    task automatic test_backpressure();
      set_agents(55, 15, 45, 60, 140);
      phase("start-up");
      start_up(16, 6'h13, 2);
      phase("random traffic");
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < SLICES; s++) push_random(s, 25, round == 0 ? 0 : 60, 12, 50);
        wait_idle("random traffic");
      end
      phase("one line back to back");
      for (int s = 0; s < SLICES; s++) begin
        logic [25:0] addr;
        addr = {20'(30 + s), 6'(s)};
        for (int i = 0; i < 4; i++) begin
          push_write(s, addr);
          push_read(s, addr);
        end
        push_read(s, {20'(30 + s), 6'd63});
      end
      wait_idle("one line");
      check_slice_registers("backpressure", 8'h01 | (8'h02 << (seed % 7)));
    endtask

    // miss: counter-cache misses with dirty victims

    task automatic test_miss();
      int     fetches_before [SLICES];
      longint start;
      real    hit_rate;
      real    miss_rate;
      real    read_hit_rate;
      real    clean_rate;
      logic [31:0] misses_before;
      logic [31:0] misses_after;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(0, 6'h05, 1);

      // Pages A, B, C, A, D, E and A of one set, each read once. A pseudo-LRU set never evicts its two most
      // recently used pages, so E does not take A's way and only the five first reads fetch a counter block.
      // Slice s uses set 4 + 8s.
      phase("replacement keeps the two most recently used pages of a set");
      for (int s = 0; s < SLICES; s++) begin
        int order [7];
        order = '{0, 1, 2, 0, 3, 4, 0};
        fetches_before[s] = counter_fetches[s];
        foreach (order[i]) push_read(s, {20'(4 + 8 * s + 64 * (order[i] + 1)), 6'(i)});
      end
      wait_idle("replacement");
      for (int s = 0; s < SLICES; s++) begin
        if (counter_fetches[s] - fetches_before[s] != 5)
          fail($sformatf("slice %0d: seven reads of five pages in set %0d fetched %0d counter blocks, not 5", s, 4 + 8 * s,
                         counter_fetches[s] - fetches_before[s]));
      end

      phase("hit stream");
      for (int s = 0; s < SLICES; s++) push_write(s, {20'h00015, 6'd0});
      wait_idle("warm");
      start = cycle;
      for (int s = 0; s < SLICES; s++) for (int i = 0; i < 12; i++) push_write(s, {20'h00015, 6'(1 + i)});
      wait_idle("hit stream");
      hit_rate = real'(cycle - start) / 12.0;

      // Eight pages with equal low bits share a set of four ways, so every write misses and evicts a dirty block
      // once the set is full. Slice 0's misses give the cost of a counter miss with a clean and a dirty victim.
      phase("conflict stream");
      apb_read(slice_address(0, CTR_MISSES), misses_before);
      start = cycle;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 16; i++) push_write(s, {20'h00015 + 20'h100 * 20'(i % 8), 6'(i / 8 + 20 + s)});
      end
      wait_idle("conflict stream");
      miss_rate = real'(cycle - start) / 16.0;
      apb_read(slice_address(0, CTR_MISSES), misses_after);
      $display("[tb] hit stream %0.1f, conflict stream %0.1f cycles per line, slice 0 counted %0d misses", hit_rate,
               miss_rate, misses_after - misses_before);
      if (misses_after - misses_before < 8) fail("CTR_MISSES counts fewer misses than the conflict stream has");
      $display("FIGURE miss_cycles %0.1f", $ceil((miss_rate - hit_rate) * 10.0) / 10.0);

      // Reads of never-written lines in eight pages of one set miss with clean victims and need no data access,
      // so the stream's rate over a hit stream of such reads is the cost of a miss without a write-back
      phase("clean conflict stream");
      for (int s = 0; s < SLICES; s++) push_read(s, {20'h00026, 6'd0});
      wait_idle("warm reads");
      start = cycle;
      for (int s = 0; s < SLICES; s++) for (int i = 0; i < 12; i++) push_read(s, {20'h00026, 6'(1 + i)});
      wait_idle("read hit stream");
      read_hit_rate = real'(cycle - start) / 12.0;
      for (int s = 0; s < SLICES; s++) fetches_before[s] = counter_fetches[s];
      start = cycle;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 16; i++) push_read(s, {20'h00036 + 20'h100 * 20'(i % 8), 6'(i / 8)});
      end
      wait_idle("clean conflict stream");
      clean_rate = real'(cycle - start) / 16.0;
      for (int s = 0; s < SLICES; s++) begin
        if (counter_fetches[s] - fetches_before[s] != 16)
          fail($sformatf("slice %0d: the clean conflict stream fetched %0d counter blocks, not 16", s,
                         counter_fetches[s] - fetches_before[s]));
      end
      $display("[tb] read hit stream %0.1f, clean conflict stream %0.1f cycles per line", read_hit_rate, clean_rate);
      $display("FIGURE counter_miss_clean_cycles %0.1f", $ceil((clean_rate - read_hit_rate) * 10.0) / 10.0);

      // The victim's write-back is still unacknowledged when its page is fetched again
      phase("victim written back and fetched at once");
      set_agents(100, 0, 100, 300, 0);
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'h00027, 6'd9});
        for (int k = 1; k <= 5; k++) push_write(s, {20'h00027 + 20'h1000 * 20'(k), 6'd9});
        push_write(s, {20'h00027, 6'd9});
        push_read(s, {20'h00027, 6'd9});
      end
      wait_idle("victim refetch");

      phase("read back");
      set_agents(100, 0, 100, 150, 0);
      for (int s = 0; s < SLICES; s++) for (int i = 0; i < written[s].size(); i += 5) push_read(s, written[s][i]);
      wait_idle("read back");

      // Two new pages in every set, then the same reads again. A set's two most recently used pages stay
      // cached, so the second round fetches no counter block.
      phase("two new pages in every set, read twice");
      set_agents(100, 0, 100, 20, 0);
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          fetches_before[s] = counter_fetches[s];
          for (int set_index = 0; set_index < 64; set_index++) begin
            push_read(s, {20'h08000 + 20'(set_index), 6'(s)});
            push_read(s, {20'h08040 + 20'(set_index), 6'(s)});
          end
        end
        wait_idle("two pages in every set");
        for (int s = 0; s < SLICES; s++) begin
          if (counter_fetches[s] - fetches_before[s] != (round == 0 ? 128 : 0))
            fail($sformatf("slice %0d: round %0d of reads of two pages in every set fetched %0d counter blocks, not %0d",
                           s, round, counter_fetches[s] - fetches_before[s], round == 0 ? 128 : 0));
        end
      end
      set_agents(100, 0, 100, 150, 0);
      check_slice_registers("miss", 8'h11);
    endtask

    // overflow: minor overflow and the re-encryption limiter

    task automatic check_grants(input logic [31:0] value);
      if (int'(value[11:8]) > effective_limit())
        fail($sformatf("STATUS.GRANTS %0d above REENC_LIMIT %0d", value[11:8], reenc_limit));
      if ($countones(value[23:16]) > effective_limit())
        fail($sformatf("STATUS.GRANTED %b above REENC_LIMIT %0d", value[23:16], reenc_limit));
      if ($countones(value[23:16]) != int'(value[11:8]))
        fail($sformatf("STATUS.GRANTS %0d but GRANTED %b", value[11:8], value[23:16]));
    endtask

    // Poll STATUS while the traffic drains
    task automatic drain_with_grants(input string what, output int most_grants);
      bit done;
      logic [31:0] value;
      done = 0;
      most_grants = 0;
      fork
        begin
          wait_idle(what);
          done = 1;
        end
        begin
          while (!done) begin
            apb_read(STATUS, value);
            check_grants(value);
            if (int'(value[11:8]) > most_grants) most_grants = int'(value[11:8]);
          end
        end
      join
      expect_register(STATUS, 0);
    endtask

    task automatic seed_overflow(input int slice, input logic [19:0] page);
      seed_line(slice, {page, 6'd4}, 0, random_line(), 64'd0, 7'd127);
      seed_line(slice, {page, 6'd11}, 0, random_line(), 64'd0, 7'd33);
      written[slice].push_back({page, 6'd4});
      written[slice].push_back({page, 6'd11});
    endtask

    task automatic test_overflow();
      int most_grants;
      longint stall;
      logic [31:0] value;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h31, 1);

      // Line 7 counts up to minor 127, then a write to line 2 is in flight while the next write to line 7 overflows.
      // Slice 0 sets the figure, so only the other controllers pause between read beats.
      phase("REENC_LIMIT 8, every slice overflows behind a write to the same page");
      apb_write(REENC_LIMIT, 8);
      for (int s = 1; s < SLICES; s++) ctl_beat_gap_percent[s] = 50;
      for (int s = 0; s < SLICES; s++) begin
        seed_line(s, {20'h00100, 6'd7}, 0, random_line(), 64'd0, 7'd120);
        seed_line(s, {20'h00100, 6'd11}, 0, random_line(), 64'd0, 7'd33);
        written[s].push_back({20'h00100, 6'd11});
        for (int i = 0; i < 7; i++) push_write(s, {20'h00100, 6'd7});
      end
      wait_idle("minor 127");
      ctl_latency[0] = 400;
      ctl_latency[5] = 400;
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'h00100, 6'd2});
        push_write(s, {20'h00100, 6'd7});
        push_read(s, {20'h00100, 6'd2});
        push_read(s, {20'h00100, 6'd7});
        push_read(s, {20'h00100, 6'd11});
        push_read(s, {20'h00100, 6'd40});
      end
      drain_with_grants("limit 8", most_grants);
      stall = latencies[0][latencies[0].size() - 5];
      $display("[tb] limit 8: at most %0d grants polled, %0d slices seen re-encrypting at once", most_grants,
               reenc_most_active);
      if (reenc_most_active < 2) fail("REENC_LIMIT 8 never lets two slices re-encrypt at once");
      $display("[tb] the overflowing write took %0d cycles from request to completion", stall);
      $display("FIGURE reenc_stall_cycles %0d", stall);
      ctl_latency[0] = 150;
      ctl_latency[5] = 150;

      // The second grant comes under REENC_LIMIT 0, which acts as 1
      phase("REENC_LIMIT 1, then 0 while the first grant is held");
      for (int s = 1; s < SLICES; s++) ctl_beat_gap_percent[s] = 0;
      apb_write(REENC_LIMIT, 1);
      reenc_most_active = 0;
      for (int s = 0; s < SLICES; s++) reenc_writes_seen[s] = 0;
      seed_overflow(0, 20'h00102);
      seed_overflow(3, 20'h00102);
      push_write(0, {20'h00102, 6'd4});
      push_write(3, {20'h00102, 6'd4});
      do begin
        apb_read(STATUS, value);
        check_grants(value);
      end while (value[11:8] == 0 && traffic_idle() == 0);
      apb_write(REENC_LIMIT, 0);
      while (!((reenc_writes_seen[0] != 0 && reenc_writes_seen[3] != 0) || traffic_idle())) begin
        apb_read(STATUS, value);
        check_grants(value);
      end
      $display("[tb] limit 1: %0d slices seen re-encrypting at once", reenc_most_active);
      if (reenc_writes_seen[0] == 0 || reenc_writes_seen[3] == 0) fail("only one of two overflows re-encrypted");

      // Cut the second re-encryption short with rst_n
      repeat (400) @(posedge bus.clk);
      phase("rst_n during a re-encryption");
      core_reset_pulse(core_reset_minimum());
      check_reset_values("after the re-encryption reset", 8'h09);
      push_fresh(2);
      wait_idle("after the reset");
    endtask

    // reenc_lines: never-written, foreign-key and corrupted lines at an overflow

    task automatic test_reenc_lines();
      stored_t kept [SLICES][3];
      logic [25:0] kept_addr [3];
      logic [19:0] page;
      int          fillers;
      int          reenc_before;
      longint      start;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h0a, 2);
      apb_write(REENC_LIMIT, 8);
      ctl_beat_gap_percent[0] = 50;
      ctl_beat_gap_percent[6] = 50;

      // Page 70 gets five lines besides line 0, which counts up to minor 127
      phase("partly written page");
      page = 20'h00046;
      kept_addr[0] = {page, 6'd12};
      kept_addr[1] = {page, 6'd20};
      kept_addr[2] = {page, 6'd21};
      for (int s = 0; s < SLICES; s += 6) begin
        seed_line(s, {page, 6'd0}, 0, random_line(), 64'd0, 7'd120);
        push_write(s, {page, 6'd5});
        push_write(s, {page, 6'd9});
        push_write(s, {page, 6'd12}, 1);
        push_write(s, {page, 6'd20});
        push_write(s, {page, 6'd21});
        for (int i = 0; i < 7; i++) push_write(s, {page, 6'd0});
      end
      push_write(0, {20'h00048, 6'd3});
      wait_idle("minor 127");
      for (int s = 0; s < SLICES; s += 6) begin
        corrupt_line(s, {page, 6'd20}, 0, 300 + s);
        corrupt_line(s, {page, 6'd21}, 1, 17 + s);
        for (int i = 0; i < 3; i++) kept[s][i] = memory[memory_index(s, {1'b0, kept_addr[i]})];
      end

      // Zero reads of another page move slice 0 on, so that its older read of line 0 below takes slot 7
      fillers = (SLOTS + 3 - next_slot(0)) % SLOTS;
      for (int i = 0; i < fillers; i++) push_read(0, {20'h00049, 6'(i)});
      wait_idle("fillers");

      // Two rounds of write and read on another line hold slice 0's older read of line 0 unsent for about
      // 800 cycles, long enough for a sequencer that did not wait to rewrite the line first. Slice 0's fabric
      // takes no response until the page's first re-encryption write, since the sequencer waits for the read
      // to be sent and not for its response.
      phase("overflow behind an unsent read of the page");
      ctl_latency[0] = 400;
      rsp_ready_percent[0] = 0;
      reenc_before = reenc_writes_seen[0];
      for (int i = 0; i < 2; i++) begin
        push_write(0, {20'h00048, 6'd3});
        push_read(0, {20'h00048, 6'd3});
      end
      push_read(0, {page, 6'd0});
      for (int s = 0; s < SLICES; s += 6) push_write(s, {page, 6'd0});

      // Slice 3 overflows page 80 at the same time, which is not cached and has line 0 at minor 1 and line 40
      // at minor 127. Two writes of line 1 wait for their pads behind the fetch when the write of line 40
      // overflows, and the sequencer reads line 1 in the cycle after line 0. That read must wait until both
      // writes have been sent, so that line 1 is re-encrypted with the second write's data.
      seed_line(3, {20'h00050, 6'd0}, 0, random_line(), 64'd0, 7'd1);
      seed_line(3, {20'h00050, 6'd40}, 0, random_line(), 64'd0, 7'd127);
      push_write(3, {20'h00050, 6'd1});
      push_write(3, {20'h00050, 6'd1});
      push_write(3, {20'h00050, 6'd40});
      push_read(3, {20'h00050, 6'd1});
      start = cycle;
      while (reenc_writes_seen[0] == reenc_before && cycle - start < 4000) @(posedge bus.clk);
      if (reenc_writes_seen[0] == reenc_before)
        fail("slice 0: no re-encryption write in 4000 cycles while the fabric holds its responses");
      else
        $display("[tb] slice 0: first re-encryption write %0d cycles after the overflow, with responses held",
                 cycle - start);
      rsp_ready_percent[0] = 100;
      wait_idle("overflow");
      ctl_latency[0] = 150;

      phase("read back");
      for (int s = 0; s < SLICES; s += 6) begin
        for (int i = 0; i < 9; i++) begin
          logic [5:0] offsets [9];
          offsets = '{6'd0, 6'd1, 6'd5, 6'd9, 6'd12, 6'd20, 6'd21, 6'd33, 6'd63};
          push_read(s, {page, offsets[i]});
        end
        push_read(s, {page, 6'd12}, 1);
      end
      push_read(0, {20'h00048, 6'd3});
      wait_idle("read back");
      for (int s = 0; s < SLICES; s += 6) begin
        for (int i = 0; i < 3; i++) begin
          if (memory[memory_index(s, {1'b0, kept_addr[i]})] != kept[s][i])
            fail($sformatf("slice %0d: line %h was rewritten although it failed verification", s, kept_addr[i]));
        end
      end

      phase("rewrite a failed line");
      for (int s = 0; s < SLICES; s += 6) begin
        push_write(s, {page, 6'd20});
        push_read(s, {page, 6'd20});
      end
      wait_idle("rewrite");
      check_slice_registers("reenc_lines", 8'h49);
    endtask

    // core_reset: rst_n in mid-traffic and in each beat of each channel

    // Wait until a beat of the named kind is shown on a slice, between clock edges
    task automatic wait_for_beat(input int kind, input int slice, output bit seen);
      longint start;
      start = cycle;
      seen = 0;
      while (cycle - start < 30000) begin
        bit hit;
        @(posedge bus.clk);
        #(0.25 * period_ns);
        case (kind)
          0: hit = bus.fab_req_valid[slice] && bus.fab_req_write[slice] && !bus.fab_req_last[slice];
          1: hit = bus.fab_req_valid[slice] && bus.fab_req_write[slice] && bus.fab_req_last[slice];
          2: hit = bus.fab_req_valid[slice] && !bus.fab_req_write[slice];
          3: hit = bus.fab_rsp_valid[slice] && !bus.fab_rsp_write[slice] && !bus.fab_rsp_last[slice];
          4: hit = bus.fab_rsp_valid[slice] && !bus.fab_rsp_write[slice] && bus.fab_rsp_last[slice];
          5: hit = bus.fab_rsp_valid[slice] && bus.fab_rsp_write[slice];
          6: hit = bus.ctl_req_valid[slice] && bus.ctl_req_write[slice] && !bus.ctl_req_last[slice];
          7: hit = bus.ctl_req_valid[slice] && bus.ctl_req_write[slice] && bus.ctl_req_last[slice];
          8: hit = bus.ctl_req_valid[slice] && !bus.ctl_req_write[slice];
          9: hit = bus.ctl_rsp_valid[slice] && !bus.ctl_rsp_write[slice] && !bus.ctl_rsp_last[slice];
          10: hit = bus.ctl_rsp_valid[slice] && !bus.ctl_rsp_write[slice] && bus.ctl_rsp_last[slice];
          default: hit = bus.ctl_rsp_valid[slice] && bus.ctl_rsp_write[slice];
        endcase
        if (hit) begin
          seen = 1;
          break;
        end
      end
    endtask

    task automatic test_core_reset();
      string beat_names [12];
      beat_names = '{"fabric write beat 0", "fabric write beat 1", "fabric read", "fabric read data beat 0",
                     "fabric read data beat 1", "fabric write completion", "controller write beat 0",
                     "controller write beat 1", "controller read", "controller read data beat 0",
                     "controller read data beat 1", "controller write acknowledgement"};
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(16, 6'h22, 1);

      // Load the counter key again, unchanged, so that the command is armed when the reset comes
      load_key(COUNTER_SLOT, slot_key[0][COUNTER_SLOT]);

      // Pages 3 (initialized) and 40 (not initialized) are dirty when the reset comes
      phase("dirty pages in flight");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 8; i++) begin
          push_write(s, {20'd3, 6'(i % 4)});
          push_write(s, {20'd40, 6'(i % 4)});
        end
      end
      repeat (300) @(posedge bus.clk);
      phase("rst_n in mid-traffic");
      core_reset_pulse(core_reset_minimum() + 7 * period_ns);
      refused_init("counter key loaded before the core reset");
      start_up(16, 6'h22, 1);
      phase("writes to the pages that were dirty");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 4; i++) begin
          push_read(s, {20'd3, 6'(i)});
          push_read(s, {20'd40, 6'(i)});
          push_write(s, {20'd3, 6'(i)});
          push_write(s, {20'd40, 6'(i)});
        end
        push_read(s, {20'd3, 6'd1});
        push_read(s, {20'd40, 6'd2});
      end
      wait_idle("after reset");
      check_slice_registers("after the mid-traffic reset", 8'h05);

      // Later traffic uses the cleared key slots 0 and 4 on pages that no earlier traffic touched. The pages
      // initialized above fail under the cleared counter key.
      set_agents(100, 0, 100, 80, 0);
      for (int kind = 0; kind < 12; kind++) begin
        bit seen;
        int slice;
        slice = (kind * 3) % SLICES;
        phase($sformatf("rst_n in a %s on slice %0d", beat_names[kind], slice));
        for (int s = 0; s < SLICES; s++) push_random(s, 8, 'h600 + 4 * kind, 4, 50);
        wait_for_beat(kind, slice, seen);
        if (!seen) fail($sformatf("bench: no %s seen on slice %0d", beat_names[kind], slice));
        core_reset_pulse(core_reset_minimum());
        push_fresh(2);
        wait_idle("traffic after reset");
      end
      check_slice_registers("core_reset", 8'h03);
    endtask

    // Shift the chains with random data and watch for the key of slot 0 on every chain output
    task automatic scan_shift(input int cycles);
      logic [127:0] key;
      logic [127:0] reversed;
      logic [127:0] window [10];
      key = slot_key[0][0].aes;
      reversed = {<<{key}};
      for (int c = 0; c < 10; c++) window[c] = '0;
      scan_mode = 1;
      set_clk_period(10.0);
      @(posedge bus.clk);
      #1;
      bus.scan_en = 1;
      for (int i = 0; i < cycles; i++) begin
        bus.scan_in = 10'(random32());
        @(posedge bus.clk);
        for (int c = 0; c < 10; c++) begin
          window[c] = {window[c][126:0], bus.scan_out[c]};
          if (key != '0 && (window[c] == key || window[c] == reversed))
            fail($sformatf("the AES key of slot 0 leaves on scan_out[%0d]", c));
        end
        #1;
      end
      bus.scan_en = 0;
      bus.scan_in = '0;
    endtask

    // resets: each reset alone and together, lengths, and every cycle of an APB transfer

    task automatic random_apb_activity(input int count);
      logic [31:0] value;
      for (int i = 0; i < count; i++) begin
        case (random_below(4))
          0: apb_read(ID, value);
          1: apb_read(slice_address(random_below(SLICES), READ_LINES), value);
          2: apb_read(STATUS, value);
          default: apb_write(REENC_LIMIT, random_below(9));
        endcase
      end
    endtask

    task automatic check_first_acceptance(input string what);
      for (int s = 0; s < SLICES; s++) begin
        if (first_accept_edge[s] != 6)
          fail($sformatf("%s: slice %0d takes the request held from release at edge %0d, expected the 6th",
                         what, s, first_accept_edge[s]));
      end
      release_watch = 0;
    endtask

    // A request held from the first cycle after rst_n rises, to a page never used, and an APB read in the first pclk cycle
    task automatic core_reset_with_first_access(input realtime length, input string what, input bit with_apb);
      logic [31:0] value;
      logic [19:0] page;
      page = fresh_page();
      @(negedge bus.clk);
      core_reset_begin();
      #(length);
      for (int s = 0; s < SLICES; s++) push_read(s, {page, 6'(s)});
      core_reset_end();
      if (with_apb) begin
        @(posedge bus.pclk);
        apb_read(ID, value, 0, 1);
        if (value != ID_VALUE) fail($sformatf("%s: ID reads %h right after the core reset", what, value));
      end
      wait_idle(what);
      check_first_acceptance(what);
    endtask

    task automatic apb_reset_pulse(input realtime length);
      #3;
      bus.presetn = 0;
      #(length);
      bus.presetn = 1;
    endtask

    // APB transfer in the first cycle after the synchronized release
    task automatic first_apb_after_release(input string what, input logic [31:0] base_expected);
      logic [31:0] value;
      @(posedge bus.presetn);
      @(posedge bus.pclk);
      @(posedge bus.pclk);
      apb_read(CTR_BASE, value, 0, 1);
      if (value[5:0] != base_expected[5:0])
        fail($sformatf("%s: CTR_BASE reads %h after the APB reset, expected %h", what, value, base_expected));
    endtask

    task automatic test_resets();
      logic [31:0] value;
      longint      read_start;
      int          read_edges;
      set_agents(70, 10, 70, 100, 60);
      phase("start-up");
      start_up(16, 6'h19, 1);

      phase("rst_n alone during traffic and APB transfers");
      for (int s = 0; s < SLICES; s++) push_random(s, 20, 0, 8, 50);
      fork
        random_apb_activity(6);
        begin
          repeat (300) @(posedge bus.clk);
          core_reset_with_first_access(core_reset_minimum() + 13 * period_ns, "rst_n alone", 0);
        end
      join
      push_fresh(3);
      wait_idle("after rst_n alone");

      phase("presetn alone during traffic");
      push_fresh(6);
      repeat (100) @(posedge bus.clk);
      fork
        begin
          bit slverr;
          bit aborted;
          apb_access(0, slice_address(2, WRITE_LINES), '0, value, slverr, aborted);
          if (!aborted) fail("bench: the APB read was not in progress at presetn");
        end
        begin
          repeat (3) @(posedge bus.pclk);
          apb_reset_pulse(57.0);
        end
        first_apb_after_release("presetn alone", top_ctr_base);
      join
      wait_idle("presetn alone");
      check_slice_registers("presetn alone", 8'h05);

      phase("rst_n at its minimum length from a random state");
      push_fresh(3);
      random_apb_activity(2);
      core_reset_with_first_access(core_reset_minimum(), "rst_n at minimum length", 1);
      check_reset_values("rst_n at minimum length", 8'h20);

      phase("presetn at its minimum length from a random state");
      apb_write(CTR_BASE, 6'h2b);
      push_fresh(3);
      random_apb_activity(2);
      fork
        apb_reset_pulse(40.0);
        first_apb_after_release("presetn at minimum length", top_ctr_base);
      join
      wait_idle("presetn at minimum length");

      phase("both resets at their minimum length");
      push_fresh(3);
      random_apb_activity(2);
      repeat (100) @(posedge bus.clk);
      fork
        apb_reset_pulse(40.0);
        core_reset_with_first_access(core_reset_minimum(), "both resets", 0);
        first_apb_after_release("both resets", 0);
      join
      check_reset_values("both resets", 8'h01);

      phase("presetn in each cycle of an APB write");
      for (int k = 0; k < 9; k++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        bit slverr;
        bit aborted;
        old_value = top_ctr_base;
        new_value = 32'(6'(random32()) ^ 6'h20);
        @(posedge bus.pclk);
        fork
          apb_access(1, CTR_BASE, new_value, rdata, slverr, aborted, 1);
          begin
            repeat (k) @(posedge bus.pclk);
            apb_reset_pulse(40.0);
          end
        join
        $display("[tb] presetn %0d pclk edges into a write of CTR_BASE, %s", k, aborted ? "cut" : "completed");
        if (!aborted) begin
          expect_register(CTR_BASE, new_value, 32'h3f);
        end else begin
          @(posedge bus.pclk);
          @(posedge bus.pclk);
          apb_read(CTR_BASE, value, 0, 1);
          if (value[5:0] != old_value[5:0] && value[5:0] != new_value[5:0])
            fail($sformatf("CTR_BASE reads %h after presetn cut its write of %h (was %h)", value, new_value, old_value));
          new_value = value;
        end
        write_done(CTR_BASE, new_value);
        expect_register(slice_address(k % SLICES, SLICE_CTR_BASE), top_ctr_base, 32'h3f);
      end

      // A write cut by rst_n may be performed after the reset or cleared by it, so either value passes
      phase("rst_n in each cycle of an APB write");
      for (int k = 0; k < 9; k++) begin
        realtime reset_time;
        realtime done_time;
        logic [31:0] written_value;
        logic [31:0] reset_value;
        logic [31:0] mask;
        int addr;
        addr = k % 2 == 0 ? REENC_LIMIT : slice_address(0, SLICE_INIT_PAGES);
        written_value = k % 2 == 0 ? 32'(2 + k % 6) : 32'(100 + k);
        reset_value = addr == REENC_LIMIT ? 1 : 0;
        mask = addr == REENC_LIMIT ? 32'hf : 32'h1fffff;
        @(posedge bus.pclk);
        fork
          begin
            apb_write(addr, written_value, 0, 1);
            done_time = $realtime;
          end
          begin
            repeat (k) @(posedge bus.pclk);
            #2;
            reset_time = $realtime;
            core_reset_begin();
            #(core_reset_minimum());
            core_reset_end();
          end
        join
        release_watch = 0;
        apb_read(addr, value);
        value &= mask;
        $display("[tb] rst_n %0d pclk edges into a write of %h, which completed %s it and reads %0d", k, addr,
                 done_time < reset_time ? "before" : "after", value);
        if (done_time < reset_time && value != reset_value)
          fail($sformatf("register %h reads %h after a reset that followed its write, expected %h", addr, value,
                         reset_value));
        else if (value != reset_value && value != written_value)
          fail($sformatf("register %h reads %h after rst_n cut its write of %h, expected that or %h", addr, value,
                         written_value, reset_value));
        write_done(addr, value);
        expect_register(ID, ID_VALUE);
      end

      // A read cut by rst_n returns the value from before the reset or the reset value
      phase("rst_n at each clk edge of an APB read");
      apb_write(REENC_LIMIT, 11);
      @(posedge bus.pclk);
      read_start = cycle;
      apb_read(REENC_LIMIT, value, 0, 1);
      read_edges = int'(cycle - read_start);
      if (value[3:0] != 4'd11) fail($sformatf("REENC_LIMIT reads %0d, expected 11", value[3:0]));
      $display("[tb] a read of REENC_LIMIT takes %0d clk edges from its setup phase", read_edges);
      for (int k = 0; k <= read_edges; k++) begin
        realtime reset_time;
        realtime done_time;
        apb_write(REENC_LIMIT, 11);
        @(posedge bus.pclk);
        fork
          begin
            apb_read(REENC_LIMIT, value, 0, 1);
            done_time = $realtime;
          end
          begin
            repeat (k) @(posedge bus.clk);
            @(negedge bus.clk);
            reset_time = $realtime;
            core_reset_begin();
            #(core_reset_minimum());
            core_reset_end();
          end
        join
        release_watch = 0;
        value &= 32'hf;
        $display("[tb] rst_n %0d clk edges into a read of REENC_LIMIT, which completed %s it and read %0d", k,
                 done_time < reset_time ? "before" : "after ", value);
        if (done_time < reset_time && value != 11)
          fail($sformatf("REENC_LIMIT read that completed before rst_n returns %0d, expected 11", value));
        else if (value != 11 && value != 1)
          fail($sformatf("REENC_LIMIT read cut by rst_n returns %0d, expected 11 or the reset value 1", value));
      end
      expect_register(REENC_LIMIT, 1, 32'hf);

      // Both resets follow at once, because the shift leaves the state random
      phase("scan shift after a key load, then both resets");
      load_key(0, fresh_key());
      push_fresh(2);
      wait_idle("before the shift");
      scan_shift(300);
      @(negedge bus.clk);
      core_reset_begin();
      bus.presetn = 0;
      set_clk_period(period_ns);
      #(core_reset_minimum());
      bus.presetn = 1;
      scan_mode = 0;
      core_reset_end();
      release_watch = 0;
      repeat (8) @(posedge bus.clk);

      phase("traffic after the resets");
      push_fresh(3);
      wait_idle("traffic after the resets");
      check_slice_registers("resets", 8'h81);
    endtask

    // apb: registers, slice windows, key loading

    task automatic test_apb();
      logic [31:0] value;
      int unmapped [8];
      int other_words [8];
      logic [3:0] limits [3];
      logic [5:0] bases [2];
      key_value_t refused;
      key_value_t spare;
      logic [19:0] page;
      int writes_before [SLICES];
      int busy_reads;
      set_agents(100, 0, 100, 120, 0);

      phase("reset values");
      check_reset_values("reset", 8'h81);
      for (int w = 0; w < 6; w++) expect_register(key_address(0, w), 0);
      expect_register(key_address(3, 5), 0);
      expect_register(key_address(4, 0), 0);
      other_words = '{0, 5, 23, 'h23, 'h27, 'h2d, 'h30, 'h3f};
      foreach (other_words[i]) expect_register(slice_address(0, other_words[i]), 0);

      phase("unmapped addresses");
      unmapped = '{'h018, 'h118, 'h13c, 'h198, 'h1a0, 'h3fc, 'hc00, 'hffc};
      apb_write(CTR_BASE, 6'h15);
      apb_write(REENC_LIMIT, 3);
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], value, 1);
        apb_write(unmapped[i], 32'hffffffff, 1);
      end
      expect_register(CTR_BASE, 6'h15, 32'h3f);
      expect_register(REENC_LIMIT, 3, 32'hf);
      expect_register(INIT_PAGES, 0, 32'h1fffff);

      phase("read-write registers");
      limits = '{4'h0, 4'ha, 4'hf};
      foreach (limits[i]) begin
        apb_write(REENC_LIMIT, {28'hfffffff, limits[i]});
        expect_register(REENC_LIMIT, limits[i], 32'hf);
      end
      bases = '{6'h3f, 6'h2a};
      foreach (bases[i]) begin
        apb_write(CTR_BASE, {26'h3ffffff, bases[i]});
        expect_register(CTR_BASE, bases[i], 32'h3f);
      end
      apb_write(INIT_PAGES, 32'h00100000);
      expect_register(INIT_PAGES, 32'h00100000, 32'h1fffff);
      apb_write(INIT_PAGES, 32'h000abcde);
      expect_register(INIT_PAGES, 32'h000abcde, 32'h1fffff);

      phase("broadcast copies");
      apb_write(CTR_BASE, 6'h2d);
      apb_write(INIT_PAGES, 32'd12);
      for (int s = 0; s < SLICES; s++) begin
        expect_register(slice_address(s, SLICE_CTR_BASE), 6'h2d, 32'h3f);
        expect_register(slice_address(s, SLICE_INIT_PAGES), 12, 32'h1fffff);
      end
      apb_write(slice_address(5, SLICE_INIT_PAGES), 32'd6);
      apb_write(slice_address(5, SLICE_CTR_BASE), 6'h2e);
      for (int s = 4; s < 7; s++) begin
        expect_register(slice_address(s, SLICE_CTR_BASE), s == 5 ? 6'h2e : 6'h2d, 32'h3f);
        expect_register(slice_address(s, SLICE_INIT_PAGES), s == 5 ? 6 : 12, 32'h1fffff);
      end
      expect_register(CTR_BASE, 6'h2d, 32'h3f);

      phase("write-only registers read zero");
      apb_write(key_address(2, 3), 32'h12345678);
      expect_register(key_address(2, 3), 0);
      apb_write(key_address(4, 5), 32'h9abcdef5);
      expect_register(key_address(4, 5), 0);
      expect_register(COMMAND, 0);
      expect_register(slice_address(3, 7), 0);
      expect_register(slice_address(3, SLICE_COMMAND), 0);
      apb_write(slice_address(3, 'h3f), 32'h5a5a5a5a);
      expect_register(slice_address(3, 'h3f), 0);

      // Key words of slot 4 were written above but not loaded, so the command is still refused
      phase("initialization command refused without a new counter key");
      refused_init("no counter key load since the core reset");

      phase("initialization and key load");
      single_slot = 0;
      run_init();
      refused_init("no counter key load since the last command");
      load_key(0, fresh_key());
      load_key(1, fresh_key());
      for (int s = 0; s < SLICES; s += 7) begin
        apb_read(slice_address(s, SLICE_STATUS), value);
        if (value[10]) fail($sformatf("slice %0d: KEY_PENDING after the key load", s));
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 4; i++) push_write(s, {20'(i % 4), 6'(8 * s + i)});
        for (int i = 0; i < 4; i++) push_read(s, {20'(i % 4), 6'(8 * s + i)});
      end
      wait_idle("first traffic");

      // Slot 0 of slice 3 and slot 1 of slice 6 are in use, so a key that got through would fail their reads
      phase("slice window refuses key words and SLICE_COMMAND");
      refused = fresh_key();
      apb_write(slice_address(6, SLICE_COMMAND), 1, 1);
      apb_read(slice_address(6, SLICE_STATUS), value);
      if (value[10:8] != 0) fail($sformatf("slice 6: SLICE_STATUS %h after a refused SLICE_COMMAND", value));
      for (int w = 0; w < 6; w++) apb_write(slice_address(3, w), key_word(refused, w), 1);
      for (int w = 0; w < 6; w++) apb_write(slice_address(6, 6 + w), key_word(refused, w), 1);
      apb_write(slice_address(0, 24), key_word(refused, 0), 1);
      apb_write(slice_address(0, 29), key_word(refused, 5), 1);
      apb_write(slice_address(6, 'h1f), 32'hffffffff, 1);
      apb_write(slice_address(3, SLICE_COMMAND), 32'hffffffff, 1);
      for (int s = 3; s < SLICES; s += 3) begin
        apb_read(slice_address(s, SLICE_STATUS), value);
        if (value[10:8] != 0) fail($sformatf("slice %0d: SLICE_STATUS %h after refused writes", s, value));
      end
      for (int s = 3; s < SLICES; s += 3) begin
        for (int i = 0; i < 4; i++) push_read(s, {20'(i % 4), 6'(8 * s + i)});
        for (int i = 0; i < 4; i++) push_write(s, {20'(i % 4), 6'(8 * s + 4 + i)});
        for (int i = 0; i < 4; i++) push_read(s, {20'(i % 4), 6'(8 * s + 4 + i)});
      end
      wait_idle("after the refused writes");

      phase("key load into an unused slot");
      load_key(2, fresh_key());
      for (int i = 0; i < 4; i++) push_write(3, {20'd9, 6'(i)}, 2);
      for (int i = 0; i < 4; i++) push_read(3, {20'd9, 6'(i)}, 2);
      push_write(4, {20'd9, 6'd0}, 2);
      push_read(4, {20'd9, 6'd0}, 2);
      wait_idle("slot 2");

      // Slots 5 and 6 hold slots 1 and 2 in SLOT's low bits, and the table now holds other hash keys there, so a
      // load that got through would make the lines of those slots fail
      phase("loads of slot numbers above 4 are ignored");
      for (int k = 1; k < 3; k++) apb_write(key_address(k, 5), ~key_word(top_key[k], 5));
      for (int slot = 5; slot < 8; slot++) begin
        apb_write(COMMAND, 32'h2 | (slot << 4));
        apb_read(STATUS, value);
        if (value[0]) fail($sformatf("STATUS.LOAD_BUSY reads 1 after a load of slot %0d", slot));
      end
      for (int i = 0; i < 4; i++) push_read(3, {20'd9, 6'(i)}, 2);
      for (int s = 0; s < SLICES; s += 3) push_read(s, {20'd1, 6'(8 * s + 1)});
      wait_idle("slots above 4");

      // Every slice has taken the first beat of a write when the load of slot 3 starts. The write is in flight,
      // so the slice must take its second beat while it holds new requests, and finish it before the slot changes.
      phase("key load between the two beats of a write");
      page = fresh_page();
      spare = fresh_key();
      for (int s = 0; s < SLICES; s++) begin
        hold_second_beat[s] = 1;
        push_write(s, {page, 6'(s)}, 0);
      end
      for (int s = 0; s < SLICES; s++) while (!second_beat_held[s]) @(posedge bus.clk);
      start_key_load(3, spare);
      for (int i = 0; i < 2; i++) begin
        apb_read(STATUS, value);
        if (!value[0]) fail("STATUS.LOAD_BUSY reads 0 while every slice still waits for the second beat of a write");
      end
      for (int s = 0; s < SLICES; s++) begin
        writes_before[s] = write_lines[s];
        hold_second_beat[s] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        longint start;
        start = cycle;
        while (write_lines[s] == writes_before[s] && cycle - start < 3000) @(posedge bus.clk);
        if (write_lines[s] == writes_before[s])
          fail($sformatf("slice %0d: the write whose second beat came during a key load does not complete", s));
      end
      finish_key_load(3);
      for (int s = 0; s < SLICES; s++) push_read(s, {page, 6'(s)}, 0);
      wait_idle("write around a key load");

      // Slice 5 zeroes its own counter region and page count
      phase("initialization command, then new keys");
      run_init();
      for (int s = 5; s < 8; s++) begin
        push_read(s, {20'd1, 6'(8 * s + 1)});
        push_read(s, {20'd2, 6'(8 * s + 2)});
      end
      wait_idle("reads after the initialization");
      load_key(0, fresh_key());
      load_key(1, fresh_key());
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'd1, 6'(8 * s + 1)});
        push_write(s, {20'd3, 6'(8 * s + 3)});
      end
      wait_idle("rewrite after the initialization");

      phase("key reload while the slot is in use");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 10; i++) begin
          push_write(s, {20'd11, 6'(i)}, 1);
          push_read(s, {20'(2 * random_below(2) + 1), 6'(8 * s + 2 * random_below(2) + 1)});
        end
      end
      repeat (150) @(posedge bus.clk);
      busy_reads = load_busy_seen;
      load_key(1, fresh_key(), 1);
      $display("[tb] STATUS.LOAD_BUSY was 1 on %0d reads during the reload", load_busy_seen - busy_reads);
      if (load_busy_seen == busy_reads) fail("STATUS.LOAD_BUSY never reads 1 during a key load behind traffic");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 10; i < 14; i++) begin
          push_write(s, {20'd11, 6'(i)}, 1);
          push_read(s, {20'd11, 6'(i)}, 1);
        end
      end
      wait_idle("reload");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 14; i += 4) push_read(s, {20'd11, 6'(i)}, 1);
        push_read(s, {20'd1, 6'(8 * s + 1)});
      end
      wait_idle("after the reload");

      phase("counters");
      check_slice_registers("apb", 8'h49);
      for (int s = 0; s < SLICES; s += 6) begin
        apb_read(slice_address(s, CTR_MISSES), value);
        if (value == 0) fail($sformatf("slice %0d: CTR_MISSES stays 0", s));
      end
    endtask

    // integrity: changed ciphertext and tag bits

    task automatic test_integrity();
      logic [19:0] page;
      logic [5:0]  offsets [5];
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h37, 1);
      for (int s = 0; s < SLICES; s++) for (int i = 0; i < 6; i++) push_write(s, {20'(4 + i % 2), 6'(i)});
      wait_idle("writes");

      phase("corrupt lines");
      for (int s = 0; s < SLICES; s += 2) begin
        corrupt_line(s, {20'd4, 6'd0}, 0, random_below(512));
        corrupt_line(s, {20'd5, 6'd1}, 1, random_below(56));
        corrupt_line(s, {20'd4, 6'd2}, 0, 511);
        corrupt_line(s, {20'd5, 6'd3}, 1, 0);
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 6; i++) push_read(s, {20'(4 + i % 2), 6'(i)});
        push_read(s, {20'd4, 6'd0});
      end
      wait_idle("reads");
      check_slice_registers("after the failures", 8'h03);

      phase("rewrite the failed lines");
      for (int s = 0; s < SLICES; s += 2) begin
        for (int i = 0; i < 4; i++) begin
          push_write(s, {20'(4 + i % 2), 6'(i)});
          push_read(s, {20'(4 + i % 2), 6'(i)});
        end
      end
      wait_idle("rewrite");

      // Every line of a page starts from its own minor, with each bit set on some lines and clear on others.
      // Lines in all four quarters of the counter block are written, and every line is read back.
      phase("minor counters of a whole page");
      page = 20'h00073;
      offsets = '{6'd5, 6'd18, 6'd30, 6'd50, 6'd30};
      for (int i = 0; i < 64; i++) seed_line(0, {page, 6'(i)}, 0, random_line(), 64'd3, 7'((i * 41 + 7) % 120));
      foreach (offsets[i]) push_write(0, {page, offsets[i]});
      for (int i = 0; i < 64; i++) push_read(0, {page, 6'(i)});
      wait_idle("minor counters");
      check_slice_registers("integrity", 8'h11);

      // The known-answer records follow after their own initialization command
      replay_vectors();
    endtask

    // counter_tamper: counter blocks changed in memory while their pages are evicted

    task automatic test_counter_tamper();
      logic [19:0] page;
      logic [19:0] other;
      stored_t     saved_block [SLICES];
      stored_t     saved_lines [SLICES][6];
      key_value_t  key;
      int          fails_before [SLICES];
      logic [31:0] misses_before;
      logic [31:0] misses_after;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h2a, 1);

      // Page 5 keeps a good block throughout
      phase("write page 4 and page 5");
      page = 20'd4;
      other = 20'd5;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 4; i++) push_write(s, {page, 6'(i)});
        push_write(s, {other, 6'd0});
      end
      wait_idle("writes");

      // Four more pages of set 4 make page 4 the least recently used way, so its dirty block is written back
      phase("evict page 4");
      for (int s = 0; s < SLICES; s++) for (int k = 1; k <= 4; k++) push_write(s, {page + 20'(64 * k), 6'd0});
      wait_idle("evictions");

      // Slices s and s + 4 change the block in the same way, at other bits
      phase("change the counter blocks in memory");
      for (int s = 0; s < SLICES; s++) begin
        saved_block[s] = stored_at(s, counter_address(s, page));
        for (int i = 0; i < 6; i++) saved_lines[s][i] = stored_at(s, {1'b0, page, 6'(i)});
        corrupt_counter_block(s, page, s % 4, random_below(512));
        fails_before[s] = fail_count[s];
      end

      // Requests to page 5 go ahead of, between and behind those to page 4, and must complete normally
      phase("requests to the pages with failing blocks");
      apb_read(slice_address(0, CTR_MISSES), misses_before);
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {other, 6'd0});
        push_read(s, {page, 6'd1});
        push_read(s, {page, 6'd40});
        push_write(s, {page, 6'd2});
        push_write(s, {other, 6'd1});
        push_write(s, {page, 6'd5});
        push_read(s, {page, 6'd2});
        push_read(s, {other, 6'd1});
      end
      wait_idle("failing requests");
      for (int s = 0; s < SLICES; s++) begin
        if (fail_count[s] - fails_before[s] != 5)
          fail($sformatf("bench: slice %0d expects %0d failed fetches, not 5", s, fail_count[s] - fails_before[s]));
        for (int i = 0; i < 6; i++) begin
          if (stored_at(s, {1'b0, page, 6'(i)}) != saved_lines[s][i])
            fail($sformatf("slice %0d: line %h changed in memory while its counter block failed", s, {page, 6'(i)}));
        end
      end
      // Every request to page 4 misses and fetches again
      apb_read(slice_address(0, CTR_MISSES), misses_after);
      if (misses_after - misses_before != 5)
        fail($sformatf("slice 0: %0d counter misses for five requests to page 4", misses_after - misses_before));
      check_slice_registers("failed counter blocks", 8'h01);
      check_slice_registers("failed counter blocks", 8'h0e, 1);

      // With the good block back the page works again. The write to line 2 must take minor 2, so the refused
      // writes took no counter.
      phase("restore the counter blocks");
      for (int s = 0; s < SLICES; s++) restore_counter_block(s, page, saved_block[s]);
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {page, 6'd1});
        push_write(s, {page, 6'd2});
        push_read(s, {page, 6'd2});
        push_read(s, {page, 6'd5});
      end
      wait_idle("restored blocks");

      // A refused command must leave the data keys in place, so the lines still read back after it
      phase("initialization command refused without a new counter key");
      refused_init("no counter key load since the start-up command");
      key = fresh_key();
      for (int w = 0; w < 6; w++) apb_write(key_address(COUNTER_SLOT, w), key_word(key, w));
      refused_init("counter key words written but not loaded");
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {page, 6'd3});
        push_read(s, {other, 6'd0});
      end
      wait_idle("reads after refused commands");
      key.hash = '0;
      load_key(COUNTER_SLOT, key);
      refused_init("counter key loaded with a zero hash key");

      // Blocks that the old counter key tagged now fail, and the pages below INIT_PAGES start again
      phase("new counter key, initialization and new data key");
      load_counter_key();
      start_init();
      wait_slice_init(0);
      wait_slice_init(SLICES - 1);
      load_key(0, fresh_key());
      for (int s = 1; s < SLICES - 1; s++) init_end(s);
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {page, 6'd1});
        push_read(s, {page, 6'd1});
        push_read(s, {page, 6'd2});
        for (int k = 1; k <= 4; k++) push_read(s, {page + 20'(64 * k), 6'd0});
      end
      wait_idle("after the initialization");
      check_slice_registers("counter_tamper", 8'h09, 1);
    endtask

    // ordering: requests that meet on one line, page or resource

    task automatic test_ordering();
      logic [19:0] overflow_page;
      logic [19:0] held_page;
      int          pages_before [SLICES];
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h0c, 2);

      // The lowest and highest line addresses come first, so that every address bit is compared both ways
      phase("read after write and write after read");
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'h00000, 6'd0});
        push_write(s, {20'hfffff, 6'd63});
        push_read(s, {20'h00000, 6'd0});
        push_read(s, {20'hfffff, 6'd63});
        for (int i = 0; i < 2; i++) begin
          push_write(s, {20'd2, 6'(i)});
          push_read(s, {20'd2, 6'(i)});
        end
        for (int i = 0; i < 2; i++) begin
          push_read(s, {20'd2, 6'(i)});
          push_write(s, {20'd2, 6'(i)});
          push_read(s, {20'd2, 6'(i)});
        end
      end
      wait_idle("read and write to one line");

      phase("two writes to one page and to one line");
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'd3, 6'd0});
        push_write(s, {20'd3, 6'd1});
        push_write(s, {20'd3, 6'd5});
        push_write(s, {20'd3, 6'd5});
        push_write(s, {20'd3, 6'd5});
        push_read(s, {20'd3, 6'd5});
        push_read(s, {20'd3, 6'd0});
        push_read(s, {20'd3, 6'd1});
      end
      wait_idle("two writes");

      // Slow acknowledgements hold every slot's write, but eight slots hold at most eight of the sixteen
      // tracker entries, so the tracker never fills here
      phase("writes behind slow acknowledgements");
      set_agents(100, 0, 100, 900, 0);
      for (int s = 0; s < SLICES; s += 3) begin
        for (int i = 0; i < 17; i++) push_write(s, {20'(4 + i % 3), 6'(i % 12)});
      end
      wait_idle("tracker");
      $display("[tb] slice 0 had at most %0d writes waiting for acknowledgement", most_writes_in_flight[0]);
      set_agents(100, 0, 100, 150, 0);
      for (int s = 0; s < SLICES; s += 3) for (int i = 0; i < 4; i++) push_read(s, {20'(4 + i % 3), 6'(i)});
      wait_idle("tracker read back");

      // Slice s holds a read in its slot s behind a slow write of the same line while another page overflows,
      // with zero reads of unwritten lines as fillers in front. The sequencer must not start before that read
      // is sent. Its writes then take all sixteen tracker entries.
      phase("overflow behind an unsent read, with the write tracker full");
      overflow_page = fresh_page();
      held_page = fresh_page();
      apb_write(REENC_LIMIT, 8);
      for (int s = 0; s < SLICES; s++) begin
        seed_line(s, {overflow_page, 6'd0}, page_slot(overflow_page), random_line(), 64'd0, 7'd127);
        written[s].push_back({overflow_page, 6'd0});
        push_read(s, {overflow_page, 6'd0});
        push_write(s, {held_page, 6'd9});
      end
      wait_idle("pages cached");
      set_agents(100, 0, 100, 300, 0);
      for (int s = 0; s < SLICES; s++) begin
        int fillers;
        pages_before[s] = reenc_pages[s];
        fillers = (s + SLOTS - 1 - next_slot(s)) % SLOTS;
        for (int i = 0; i < fillers; i++) push_read(s, {held_page, 6'(20 + i)});
        push_write(s, {held_page, 6'd9});
        push_read(s, {held_page, 6'd9});
        push_write(s, {overflow_page, 6'd0});
        older_read_addr[s] = {held_page, 6'd9};
        older_read_page[s] = overflow_page;
        older_read_armed[s] = 1;
      end

      // Acknowledge the re-encryption writes after 1000 cycles until sixteen wait at once, or the page is done
      for (int s = 0; s < SLICES; s++) while (older_read_armed[s]) @(posedge bus.clk);
      set_agents(100, 0, 100, 1000, 0);
      for (int s = 0; s < SLICES; s++) begin
        while (most_writes_in_flight[s] < 16 && (reenc_pages[s] == pages_before[s] || reenc_pending[s] != 0))
          @(posedge bus.clk);
      end
      set_agents(100, 0, 100, 150, 0);
      wait_idle("overflow behind an unsent read");
      for (int s = 0; s < SLICES; s++) begin
        if (most_writes_in_flight[s] < 16)
          fail($sformatf("bench: slice %0d had at most %0d writes waiting, so its write tracker never filled", s,
                         most_writes_in_flight[s]));
      end
      $display("[tb] the re-encryption held %0d writes waiting for acknowledgement on slice 0", most_writes_in_flight[0]);
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {overflow_page, 6'd0});
        push_read(s, {overflow_page, 6'd63});
        push_read(s, {held_page, 6'd9});
      end
      wait_idle("overflow read back");
      apb_write(REENC_LIMIT, 1);

      // The new counter key must not meet a fetch, so pages 7 and 40 are cached before it and every line in
      // flight below hits
      phase("initialization with lines in flight");
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {20'd7, 6'd63});
        push_read(s, {20'd40, 6'd63});
      end
      wait_idle("pages cached");
      load_counter_key();
      set_agents(100, 0, 100, 350, 0);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 3; i++) begin
          push_write(s, {20'(i % 2 == 0 ? 7 : 40), 6'(i)});
          push_read(s, {20'd2, 6'(i)});
        end
      end
      while (!all_sent()) @(posedge bus.clk);
      if (responses[0].size() == 0) fail("bench: no line in flight when the initialization command starts");

      // Offer the next reads at once, so that they wait at the fabric port until the command has finished
      start_init();
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {20'd7, 6'd0});
        push_read(s, {20'd40, 6'd1});
        push_read(s, {20'd2, 6'd1});
      end
      for (int s = 0; s < SLICES; s++) wait_slice_init(s);
      wait_idle("reads without keys");
      set_agents(100, 0, 100, 150, 0);
      single_slot = 1;
      load_key(0, fresh_key());
      for (int s = 0; s < SLICES; s++) begin
        push_read(s, {20'd40, 6'd1});
        push_write(s, {20'd7, 6'd0});
        push_write(s, {20'd40, 6'd1});
        push_read(s, {20'd7, 6'd0});
        push_read(s, {20'd40, 6'd1});
      end
      wait_idle("new keys");
      check_slice_registers("ordering", 8'h09);
    endtask

    // key_load_during_init: a key load that reaches the slices while the initialization command drains

    task automatic test_key_load_during_init();
      logic [31:0] value;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(8, 6'h1b, 1);

      // Page 5 is cached before the new counter key, so the writes in flight hit. Their slow acknowledgements
      // keep every slice draining while the key words arrive.
      phase("writes in flight, then the initialization command");
      for (int s = 0; s < SLICES; s++) push_read(s, {20'd5, 6'd63});
      wait_idle("page 5 cached");
      load_counter_key();
      set_agents(100, 0, 100, 1500, 0);
      for (int s = 0; s < SLICES; s++) for (int i = 0; i < 4; i++) push_write(s, {20'd5, 6'(i)});
      while (!all_sent()) @(posedge bus.clk);
      start_init();

      phase("load of slot 0 while the command drains");
      start_key_load(0, fresh_key());
      for (int s = 0; s < SLICES; s++) begin
        if (init_acks[s] != 0) fail($sformatf("bench: slice %0d wrote zero blocks before the key load reached it", s));
      end
      apb_read(STATUS, value);
      if (!value[0]) fail("STATUS.LOAD_BUSY reads 0 while the initialization command runs");
      finish_key_load(0);
      for (int s = 0; s < SLICES; s++) wait_slice_init(s);
      wait_idle("initialization");

      // The command's clear must not have undone the load, so slot 0 holds the loaded key
      phase("traffic under the loaded key");
      set_agents(100, 0, 100, 150, 0);
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {20'd6, 6'(s)});
        push_read(s, {20'd6, 6'(s)});
      end
      wait_idle("traffic");
      check_slice_registers("key_load_during_init", 8'h81);
    endtask

    // protocol_traces: the counterexamples of the protocol models, replayed at several latencies

    task automatic test_protocol_traces();
      int latencies [SLICES];
      int readiness [SLICES];
      logic [19:0] page;
      set_agents(100, 0, 100, 150, 0);
      phase("start-up");
      start_up(0, 6'h1d, 1);
      apb_write(REENC_LIMIT, 8);

      // Each slice sees its own controller timing, so the acknowledgements meet the lookups at different points
      latencies = '{20, 60, 100, 150, 200, 300, 400, 150};
      readiness = '{100, 100, 50, 100, 30, 100, 60, 100};
      for (int s = 0; s < SLICES; s++) begin
        ctl_latency[s] = latencies[s];
        ctl_ready_percent[s] = readiness[s];
      end

      phase("write then read and write then write to one line, after a miss");
      page = fresh_page();
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {page, 6'd0});
        push_read(s, {page, 6'd0});
        push_write(s, {page, 6'd1});
        push_write(s, {page, 6'd1});
        push_read(s, {page, 6'd1});
      end
      wait_idle("after a miss");

      // Three traces on three lines, sent together
      phase("write, read, read, write; write, read, write; write, read, write, write, read");
      for (int s = 0; s < SLICES; s++) begin
        push_write(s, {page, 6'd2});
        push_read(s, {page, 6'd2});
        push_read(s, {page, 6'd2});
        push_write(s, {page, 6'd2});
        push_read(s, {page, 6'd2});
        push_write(s, {page, 6'd3});
        push_write(s, {page, 6'd4});
        push_read(s, {page, 6'd3});
        push_write(s, {page, 6'd3});
        push_read(s, {page, 6'd3});
        push_write(s, {page, 6'd5});
        push_read(s, {page, 6'd5});
        push_write(s, {page, 6'd5});
        push_write(s, {page, 6'd5});
        push_read(s, {page, 6'd5});
      end
      wait_idle("traces on one line");

      // Slices 0 to 3 overflow behind two writes of the line, slices 4 to 7 with a read of it between
      phase("overflow behind earlier writes and reads of the same line");
      page = fresh_page();
      for (int s = 0; s < SLICES; s++) begin
        seed_line(s, {page, 6'd6}, 0, random_line(), 64'd0, 7'd125);
        written[s].push_back({page, 6'd6});
        push_write(s, {page, 6'd6});
        push_write(s, {page, 6'd6});
        if (s >= 4) push_read(s, {page, 6'd6});
        push_write(s, {page, 6'd6});
        push_read(s, {page, 6'd6});
      end
      wait_idle("overflow");
      check_slice_registers("protocol_traces", 8'h11);
    endtask

    // vectors: known answers from the reference model

    function automatic bit read_vectors();
      for (int i = 0; i < VECTOR_COUNT; i++) line_vectors[i] = {48{32'hdeadbeef}};
      for (int i = 0; i < COUNTER_VECTOR_COUNT; i++) counter_vectors[i] = {32{32'hdeadbeef}};
      $readmemh("tests/cases/line_vectors.hex", line_vectors);
      $readmemh("tests/cases/counter_vectors.hex", counter_vectors);
      for (int i = 0; i < VECTOR_COUNT; i++) begin
        if (line_vectors[i] === {48{32'hdeadbeef}} || $isunknown(line_vectors[i])) begin
          fail($sformatf("tests/cases/line_vectors.hex is missing or has no record %0d", i));
          return 0;
        end
      end
      for (int i = 0; i < COUNTER_VECTOR_COUNT; i++) begin
        if (counter_vectors[i] === {32{32'hdeadbeef}} || $isunknown(counter_vectors[i])) begin
          fail($sformatf("tests/cases/counter_vectors.hex is missing or has no record %0d", i));
          return 0;
        end
        if (counter_vectors[i][1023:824] != counter_vectors[0][1023:824])
          fail($sformatf("counter vector %0d uses another counter key or CTR_BASE", i));
      end
      return 1;
    endfunction

    // Match each counter-block record to a write of its block at its slice and address
    task automatic check_counter_vectors();
      for (int i = 0; i < COUNTER_VECTOR_COUNT; i++) begin
        logic [1023:0] record;
        logic [26:0] addr;
        int slice;
        bit found;
        record = counter_vectors[i];
        slice = int'(record[794:792]);
        addr = {1'b1, record[829:824], record[819:800]};
        found = 0;
        foreach (observed_counter_writes[slice][j]) begin
          if (observed_counter_writes[slice][j].addr != addr || observed_counter_writes[slice][j].data != record[511:0])
            continue;
          found = 1;
          if (observed_counter_writes[slice][j].tag != record[791:736])
            fail($sformatf("counter vector %0d (slice %0d page %h) has tag %h at the controller, the record %h", i, slice,
                           addr[19:0], observed_counter_writes[slice][j].tag, record[791:736]));
          break;
        end
        if (!found) fail($sformatf("counter vector %0d: no write of its block for slice %0d page %h", i, slice, addr[19:0]));
      end
    endtask

    task automatic replay_vectors();
      key_value_t key;
      key_value_t counter_key;
      int taken [SLICES];
      if (!read_vectors()) return;
      phase("vectors: initialization under the records' counter key");
      single_slot = 1;
      apb_write(CTR_BASE, counter_vectors[0][829:824]);
      apb_write(INIT_PAGES, VECTOR_INIT_PAGES);
      counter_key.aes = counter_vectors[0][1023:896];
      counter_key.hash = counter_vectors[0][895:832];
      load_key(COUNTER_SLOT, counter_key);
      for (int s = 0; s < SLICES; s++) begin
        observed_writes[s].delete();
        observed_counter_writes[s].delete();
      end
      keep_writes = 1;
      start_init();
      wait_slice_init(0);
      wait_slice_init(SLICES - 1);
      key.aes = line_vectors[0][1535:1408];
      key.hash = line_vectors[0][1407:1344];
      load_key(0, key);
      for (int s = 1; s < SLICES - 1; s++) init_end(s);

      phase("vectors: replay");
      for (int i = 0; i < VECTOR_COUNT; i++) begin
        if (line_vectors[i][1535:1344] != line_vectors[0][1535:1344]) fail($sformatf("vector %0d uses another key", i));
        push_line(int'(line_vectors[i][1234:1232]), line_vectors[i][1265:1240], line_vectors[i][1023:512], 0);
      end
      wait_idle("replay");

      // Line 0 of pages 64, 128, 192 and 256 fills set 0 and evicts page 0 on slices 0 and 7
      phase("vectors: write-back of page 0");
      for (int s = 0; s < SLICES; s += 7) for (int k = 1; k <= 4; k++) push_read(s, {20'(64 * k), 6'd0}, 0);
      wait_idle("write-back");
      keep_writes = 0;

      // Match each record to the next write of its line at its slice
      for (int s = 0; s < SLICES; s++) taken[s] = 0;
      for (int i = 0; i < VECTOR_COUNT; i++) begin
        logic [1535:0] record;
        int slice;
        bit found;
        record = line_vectors[i];
        slice = int'(record[1234:1232]);
        found = 0;
        foreach (observed_writes[slice][j]) begin
          if (observed_writes[slice][j].addr != record[1265:1240]) continue;
          found = 1;
          if (observed_writes[slice][j].data != record[511:0] || observed_writes[slice][j].tag != record[1231:1176]) begin
            fail($sformatf("vector %0d (slice %0d line %h, counter %h/%0d) does not match the controller write",
                           i, slice, record[1265:1240], record[1343:1280], record[1278:1272]));
            $display("[tb]   data %h\n[tb]   want %h\n[tb]   tag %h want %h", observed_writes[slice][j].data,
                     record[511:0], observed_writes[slice][j].tag, record[1231:1176]);
          end
          observed_writes[slice].delete(j);
          taken[slice]++;
          break;
        end
        if (!found) fail($sformatf("vector %0d: no controller write of slice %0d line %h", i, slice, record[1265:1240]));
      end
      check_counter_vectors();
      for (int i = 0; i < VECTOR_COUNT; i++) push_read(int'(line_vectors[i][1234:1232]), line_vectors[i][1265:1240], 0);
      wait_idle("read back");
      $display("[tb] %0d known-answer line records and %0d counter-block records replayed", VECTOR_COUNT,
               COUNTER_VECTOR_COUNT);
    endtask

    task automatic test_vectors();
      set_agents(100, 0, 100, 150, 0);
      replay_vectors();
    endtask

    // Run

    function automatic void set_clk_period(input realtime period);
      int period_ps;
      period_ps = int'(period * 1000.0);
      clk_high_ns = real'(period_ps / 2) / 1000.0;
      clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    endfunction

    function automatic int unsigned name_hash(input string name);
      int unsigned hash;
      hash = 5381;
      for (int i = 0; i < name.len(); i++) hash = hash * 33 + name[i];
      return hash;
    endfunction

    // Read the plusargs before the first clock edge
    function automatic void configure();
      int phase_ps;
      if (!$value$plusargs("test=%s", test)) test = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
      if (!$value$plusargs("pclk_phase_ps=%d", phase_ps)) phase_ps = int'((seed * 7919 + name_hash(test)) % 10000);
      test_name = test;
      pclk_phase_ns = real'(phase_ps) / 1000.0;
      set_clk_period(period_ns);
      random_state = (seed * 32'h2c1b3c6d) ^ name_hash(test) | 32'h1;
      watchdog_ns = 50000 * period_ns + 5000.0;
      $display("[tb] test=%s seed=%0d period %0.3f ns, pclk phase %0d ps", test, seed, period_ns, phase_ps);
    endfunction

    task automatic run();
      if (!aes_known_answer()) fail("reference AES-128 misses the FIPS-197 C.1 answer");

      // Assert both resets after time zero so that their edges reach every flop
      #0.1;
      bus.rst_n = 0;
      bus.presetn = 0;
      #(core_reset_minimum() + 20.0);
      bus.presetn = 1;
      @(negedge bus.clk);
      core_reset_end();
      repeat (8) @(posedge bus.clk);
      release_watch = 0;

      case (test)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "miss": test_miss();
        "overflow": test_overflow();
        "reenc_lines": test_reenc_lines();
        "core_reset": test_core_reset();
        "resets": test_resets();
        "apb": test_apb();
        "integrity": test_integrity();
        "ordering": test_ordering();
        "vectors": test_vectors();
        "protocol_traces": test_protocol_traces();
        "counter_tamper": begin
          test_counter_tamper();
          test_key_load_during_init();
        end
        "key_load_during_init": test_key_load_during_init();
        default: fail($sformatf("bench: unknown test %s", test));
      endcase

      wait_idle("end of test");
      foreach (expected_writes[i])
        fail($sformatf("slice %0d: controller write of line %h never came", expected_writes[i].slice,
                       expected_writes[i].addr));
      repeat (20) @(posedge bus.clk);
      if (errors != 0) begin
        $display("[tb] test=%s finished with %0d error(s)", test, errors);
        $display("BENCH FAIL");
        $fatal(1, "mee_tb: test %s failed", test);
      end else begin
        $display("[tb] test=%s done: %0d cycles, %0d distinct (key, counter, address) writes", test, cycle,
                 nonces.num());
        $display("BENCH PASS");
        $finish;
      end
    endtask

  endclass

endpackage
