// Slice request control

module slice_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        slice_id,

  // Fabric port
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [25:0]       req_addr,
  input  logic [1:0]        req_key,
  input  logic [255:0]      req_data,
  output logic              req_pop,
  output logic              fab_hold,
  output logic              rsp_push,
  output logic              rsp_write,
  output logic [255:0]      rsp_data,
  output logic              rsp_last,
  output logic              rsp_error,
  input  logic              rsp_ready,

  // Controller port
  output logic              controller_req_push,
  output logic              controller_req_write,
  output logic [26:0]       controller_req_addr,
  output logic [255:0]      controller_req_data,
  output logic [55:0]       controller_req_tag,
  output logic              controller_req_last,
  input  logic              controller_req_ready,
  input  logic              controller_rsp_valid,
  input  logic              controller_rsp_write,
  input  logic [255:0]      controller_rsp_data,
  input  logic [55:0]       controller_rsp_tag,
  input  logic              controller_rsp_last,
  output logic              controller_rsp_pop,

  // Counter cache
  output logic              lookup_valid,
  output logic              lookup_write,
  output logic [25:0]       lookup_addr,
  output logic [1:0]        lookup_key,
  input  logic              cache_start,
  input  logic              cache_hit,
  input  logic              cache_done,
  input  logic [63:0]       cache_major,
  input  logic [6:0]        cache_minor,
  input  logic              cache_failed,
  input  logic              cache_overflow,
  input  logic              cache_idle,
  input  logic              cache_track_alloc,
  input  logic              cache_track_data,
  input  logic [26:0]       cache_track_addr,
  input  logic              cache_request_valid,
  input  logic              cache_request_write,
  input  logic [26:0]       cache_request_addr,
  input  logic [3:0]        cache_request_entry,
  input  logic [511:0]      cache_request_block,
  output logic              cache_request_taken,
  output logic              fill_valid,
  output logic              fill_beat,
  output logic [255:0]      fill_data,
  output logic              invalidate,
  input  logic              block_tag_request,
  input  logic [19:0]       block_page,
  output logic              block_checked,
  output logic              block_good,

  // Write tracker
  output logic              track_alloc,
  output logic [26:0]       track_addr,
  output logic              track_slot_owned,
  output logic [2:0]        track_slot,
  input  logic [3:0]        track_index,
  input  logic              tracker_full,
  output logic              track_release,
  output logic [3:0]        track_release_index,
  output logic [26:0]       read_check_addr,
  output logic [2:0]        read_check_slot,
  output logic [2:0]        head_slot,
  input  logic              read_blocked,
  input  logic              read_answered,

  // Re-encryption sequencer
  output logic              reads_pending,
  input  logic              seq_busy,
  input  logic              seq_offer_valid,
  input  logic [127:0]      seq_offer_block,
  output logic              seq_offer_taken,
  output logic              seq_pad_valid,
  output logic [255:0]      update_data,
  input  logic              seq_clear_request,
  output logic              seq_clear_grant,
  output logic              seq_cipher_valid,
  output logic              seq_cipher_buffer,
  output logic              seq_cipher_half,
  input  logic              seq_hash_request,
  input  logic              seq_hash_buffer,
  output logic              seq_hash_queued,
  output logic              seq_hash_queued_buffer,
  output logic              seq_result_valid,
  output logic              seq_result_new,
  output logic              seq_result_buffer,
  output logic [55:0]       seq_mask_bus,
  input  logic              seq_read_valid,
  input  logic [26:0]       seq_read_addr,
  input  logic              seq_read_buffer,
  output logic              seq_read_taken,
  input  logic              seq_write_valid,
  input  logic [26:0]       seq_write_addr,
  input  logic              seq_write_buffer,
  input  logic [55:0]       seq_write_tag,
  output logic              seq_write_taken,
  output logic              seq_write_acked,
  input  logic [1:0][511:0] seq_buffer_data,
  input  logic [1:0][5:0]   seq_buffer_line,
  input  logic [1:0][6:0]   seq_buffer_minor,
  input  logic [19:0]       seq_page,
  input  logic [63:0]       seq_major_old,
  input  logic [63:0]       seq_major_new,
  input  logic [1:0]        seq_key,
  input  logic              seq_line_failed,

  // Cipher
  output logic              cipher_valid,
  input  logic              cipher_ready,
  output logic [127:0]      cipher_block,
  output logic [5:0]        cipher_id,
  output logic [2:0]        cipher_key_select,
  input  logic              pad_valid,
  input  logic [127:0]      pad_block,
  input  logic [5:0]        pad_id,

  // Hash
  output logic              step_valid,
  input  logic              step_ready,
  output logic              step_first,
  output logic              step_last,
  output logic [63:0]       step_word,
  output logic [5:0]        step_id,
  output logic [2:0]        hash_key_select,
  input  logic              hash_done,
  input  logic [63:0]       hash_value,

  // Registers
  input  logic [5:0]        ctr_base,
  input  logic [20:0]       init_pages,
  input  logic              init_start,
  input  logic              load_pending,
  output logic              drained,
  output logic              slots_clear,
  output logic              init_busy,
  output logic [1:0]        fail_events,
  output logic              read_done,
  output logic              write_done
);

  localparam int SLOTS = 8;
  localparam logic [2:0] SEQ_BLOCK = 3'd7;
  localparam logic [2:0] COUNTER_BLOCK = 3'd5;
  localparam logic [2:0] COUNTER_KEY = 3'd4;
  localparam logic [3:0] COUNTER_OWNER = 4'b1010;

  // Outstanding request kinds
  localparam logic [2:0] KIND_SLOT_READ = 3'd0;
  localparam logic [2:0] KIND_SLOT_WRITE = 3'd1;
  localparam logic [2:0] KIND_FETCH = 3'd2;
  localparam logic [2:0] KIND_WRITE_BACK = 3'd3;
  localparam logic [2:0] KIND_SEQ_READ = 3'd4;
  localparam logic [2:0] KIND_SEQ_WRITE = 3'd5;
  localparam logic [2:0] KIND_INIT = 3'd6;

  // Sources of a second request beat
  localparam logic [1:0] FROM_CACHE = 2'd0;
  localparam logic [1:0] FROM_INIT = 2'd1;
  localparam logic [1:0] FROM_SLOT = 2'd2;
  localparam logic [1:0] FROM_SEQ = 2'd3;

  typedef enum logic [2:0] {
    BLOCK_IDLE,
    BLOCK_PUSH,
    BLOCK_HASH,
    BLOCK_CIPHER,
    BLOCK_PAD,
    BLOCK_DONE
  } block_state_t;

  typedef enum logic [2:0] {
    INIT_IDLE,
    INIT_DRAIN,
    INIT_CLEAR,
    INIT_WRITE,
    INIT_WAIT
  } init_state_t;

  // Slot state
  logic [SLOTS-1:0]  busy;
  logic [SLOTS-1:0]  is_write;
  logic [SLOTS-1:0]  has_data;
  logic [SLOTS-1:0]  counted;
  logic [SLOTS-1:0]  unwritten;
  logic [SLOTS-1:0]  first_beat_in;
  logic [SLOTS-1:0]  second_beat_in;
  logic [SLOTS-1:0]  hashed;
  logic [SLOTS-1:0]  hash_queued;
  logic [SLOTS-1:0]  sent;
  logic [SLOTS-1:0]  acked;
  logic [25:0]       slot_addr [SLOTS];
  logic [1:0]        slot_key [SLOTS];
  logic [63:0]       slot_major [SLOTS];
  logic [6:0]        slot_minor [SLOTS];
  logic [2:0]        issued [SLOTS];
  logic [2:0]        returned [SLOTS];
  logic [3:0]        slot_entry [SLOTS];
  logic [55:0]       slot_mask [SLOTS];
  logic [511:0]      slot_line [SLOTS];
  logic [SLOTS-1:0]  mask_set;
  logic [SLOTS-1:0]  failed;

  // Slot pointers
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [2:0]        lookup_pointer;
  logic [2:0]        cipher_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        write_pointer;
  logic [2:0]        hash_pointer;

  // Fabric intake
  logic              expect_second;
  logic [2:0]        second_slot;
  logic              take_first;
  logic              take_second;
  logic              alloc_hold;

  // Update bus
  logic              slot_pad;
  logic              seq_pad;
  logic [2:0]        pad_slot;
  logic [2:0]        pad_index;
  logic              data_beat;
  logic [255:0]      bus_value;

  // Cipher
  logic              slot_offer;
  logic [2:0]        offer_slot;
  logic              slot_issue;

  // Read port
  logic [255:0]      line_half [32];
  logic [4:0]        port_select;
  logic [255:0]      line_read_data;
  logic              port_for_request;
  logic              port_for_response;
  logic              port_for_hash;
  logic [3:0]        request_target;
  logic [3:0]        response_target;
  logic [3:0]        hash_target;
  logic              hash_half;

  // Hash feed
  logic              feed_push;
  logic [3:0]        feed_owner;
  logic [255:0]      feed_data;
  logic [55:0]       feed_tag;
  logic              feed_room;
  logic              feed_locked;
  logic              feed_from_port;
  logic [3:0]        feed_target;
  logic              feed_idle;
  logic [3:0]        job_owner;
  logic [63:0]       job_word;
  logic [63:0]       job_major;
  logic              result_valid;
  logic [3:0]        result_owner;
  logic [55:0]       result_value;
  logic              result_pending;
  logic              result_apply;
  logic [3:0]        pending_owner;
  logic [55:0]       result_mask;
  logic [55:0]       mask_bus;
  logic              slot_hash_ready;
  logic              port_hash_want;
  logic              port_hash_push;
  logic              hash_go;
  logic [3:0]        hash_go_target;
  logic              hash_go_half;
  logic              data_hash_push;

  // Controller requests
  logic              second_pending;
  logic [1:0]        second_source;
  logic [3:0]        second_target;
  logic [26:0]       second_addr;
  logic              issue_ok;
  logic              pick_cache;
  logic              pick_init;
  logic              pick_slot_read;
  logic              pick_seq_read;
  logic              pick_slot_write;
  logic              pick_seq_write;
  logic              slot_read_ready;
  logic              slot_write_ready;
  logic [SLOTS-1:0]  read_conflict;
  logic [2:0]        read_checked;
  logic [2:0]        write_checked;
  logic              write_blocked;
  logic [2:0]        write_age;
  logic              request_new;
  logic [2:0]        request_kind;
  logic [2:0]        request_index;
  logic [3:0]        request_entry;

  // Outstanding requests, answered in order
  logic [2:0]        pending_kind [16];
  logic [2:0]        pending_index [16];
  logic [3:0]        pending_entry [16];
  logic [3:0]        pending_write_pointer;
  logic [3:0]        pending_read_pointer;
  logic [4:0]        pending_count;
  logic [2:0]        head_kind;
  logic [2:0]        head_index;
  logic [3:0]        head_entry;
  logic              response_beat;
  logic              ack_pop;
  logic              read_beat_ok;
  logic              pending_pop;
  logic              slot_data_beat;
  logic              seq_data_beat;

  // Fabric responses
  logic              response_beat_two;
  logic              head_write_done;
  logic              head_zero_read;
  logic              head_read_done;
  logic              head_failed;
  logic              response_go;
  logic              response_final;

  // Counter-block tags
  block_state_t      block_state;
  logic              block_check;
  logic              block_zero;
  logic [19:0]       tag_page;
  logic [63:0]       block_hash;
  logic [55:0]       block_tag;
  logic [55:0]       fetched_tag;
  logic              block_hash_request;
  logic              block_offer;
  logic              block_pad;
  logic              block_result;
  logic              block_start;
  logic              fetch_start;
  logic              block_failed;
  logic              feed_beat;

  // Initialization
  init_state_t       init_state;
  logic [20:0]       init_page;
  logic              init_write_valid;
  logic              init_tag_start;
  logic              init_tag_ready;

  // Hold new requests during initialization and key loads
  assign alloc_hold = (init_state != INIT_IDLE) || load_pending;
  assign fab_hold = alloc_hold;

  // Pads leave the cipher with no back-pressure, so they own the update bus
  assign slot_pad = pad_valid && (pad_id[2:0] != SEQ_BLOCK) && (pad_id[2:0] != COUNTER_BLOCK);
  assign seq_pad = pad_valid && (pad_id[2:0] == SEQ_BLOCK);
  assign seq_pad_valid = seq_pad;
  assign pad_slot = pad_id[5:3];
  assign pad_index = pad_id[2:0];

  // Fabric intake: first beat takes a slot, a write's second beat fills it
  assign take_first = req_valid && !expect_second && !busy[tail] && !alloc_hold && !pad_valid && !data_beat;
  assign take_second = req_valid && expect_second && !pad_valid && !data_beat;
  assign req_pop = take_first || take_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      second_slot <= '0;
    end else if (take_first) begin
      expect_second <= req_write;
      second_slot <= tail;
    end else if (take_second) begin
      expect_second <= 1'b0;
    end
  end

  // Update bus shared by every line buffer
  always_comb begin
    if (pad_valid) begin
      bus_value = {pad_block, pad_block};
    end else if (data_beat) begin
      bus_value = controller_rsp_data;
    end else if (req_pop && req_write) begin
      bus_value = req_data;
    end else begin
      bus_value = '0;
    end
  end

  assign update_data = scan_en ? '0 : bus_value;

  // Mask bus: a pad of block 4 first, else a hash result, which waits in a register for a free cycle.
  // Allocations need the bus at zero, so a result also waits for them.
  assign result_apply = result_pending && !pad_valid && !take_first && !seq_clear_grant;
  assign mask_bus = scan_en ? '0 : (pad_valid ? pad_block[55:0] : (result_apply ? result_mask : 56'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (result_valid && !block_result) begin
      result_pending <= 1'b1;
    end else if (result_apply) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      result_mask <= '0;
    end else if (result_valid) begin
      result_mask <= result_value;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pending_owner <= result_owner;
    end
  end
  assign seq_clear_grant = seq_clear_request && !pad_valid && !data_beat && !req_pop;

  // Slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       allocate;
    logic       second;
    logic       pad_here;
    logic       beat_here;
    logic       result_here;
    logic        counter_load;
    logic        mask_load;
    logic        mask_keep;
    logic        mask_clk;
    logic        mask_nonzero;
    logic [55:0] tag_mask;
    logic        request_clk;
    logic        counter_clk;
    logic        request_write;
    logic [25:0] request_addr;
    logic [1:0]  request_key;
    logic [63:0] counter_major;
    logic [6:0]  counter_minor;
    logic [3:0]  counter_entry;
    logic [3:0] block_enable;
    logic [3:0] block_load;

    assign allocate = take_first && (tail == 3'(s));
    assign counter_load = cache_done && (lookup_pointer == 3'(s));
    assign second = take_second && (second_slot == 3'(s));
    assign pad_here = slot_pad && (pad_slot == 3'(s));
    assign beat_here = slot_data_beat && (head_index == 3'(s));
    assign result_here = result_apply && !pending_owner[3] && (pending_owner[2:0] == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
      end else if (allocate) begin
        busy[s] <= 1'b1;
      end else if (response_final && (head == 3'(s))) begin
        busy[s] <= 1'b0;
      end
    end

    // Request and counter fields load once, behind clock gates
    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_load),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge request_clk) begin
      request_write <= req_write;
      request_addr <= req_addr;
      request_key <= req_key;
    end

    always_ff @(posedge counter_clk) begin
      counter_major <= cache_major;
      counter_minor <= cache_minor;
      counter_entry <= track_index;
    end

    assign is_write[s] = request_write;
    assign slot_addr[s] = request_addr;
    assign slot_key[s] = request_key;
    assign slot_major[s] = counter_major;
    assign slot_minor[s] = counter_minor;
    assign slot_entry[s] = counter_entry;

    always_ff @(posedge clk) begin
      if (allocate) begin
        has_data[s] <= !req_write;
        counted[s] <= 1'b0;
        failed[s] <= 1'b0;
        unwritten[s] <= 1'b0;
        first_beat_in[s] <= 1'b0;
        second_beat_in[s] <= 1'b0;
        hashed[s] <= 1'b0;
        hash_queued[s] <= 1'b0;
        sent[s] <= 1'b0;
        acked[s] <= 1'b0;
        issued[s] <= '0;
        returned[s] <= '0;
      end else begin
        if (second) begin
          has_data[s] <= 1'b1;
        end
        if (counter_load) begin
          counted[s] <= 1'b1;
          unwritten[s] <= cache_failed || (!is_write[s] && (cache_major == 64'd0) && (cache_minor == 7'd0));
          failed[s] <= cache_failed;
        end
        if (slot_issue && (offer_slot == 3'(s))) begin
          issued[s] <= issued[s] + 3'd1;
        end
        if (pad_here) begin
          returned[s] <= returned[s] + 3'd1;
        end
        if (beat_here) begin
          first_beat_in[s] <= 1'b1;
          second_beat_in[s] <= first_beat_in[s];
        end
        if (result_here) begin
          hashed[s] <= 1'b1;
        end
        if (port_hash_push && !feed_locked && (hash_go_target == 4'(s))) begin
          hash_queued[s] <= 1'b1;
        end
        if (pick_slot_read && (read_pointer == 3'(s))) begin
          sent[s] <= 1'b1;
        end
        if (second_pending && controller_req_ready && (second_source == FROM_SLOT) && (second_target == 4'(s))) begin
          sent[s] <= 1'b1;
        end
        if (ack_pop && (head_kind == KIND_SLOT_WRITE) && (head_index == 3'(s))) begin
          acked[s] <= 1'b1;
        end
      end
    end

    // Tag mask: pad of block 4, then the hash folded in
    assign mask_load = allocate || (pad_here && (pad_index == 3'd4)) || result_here;
    assign mask_keep = !allocate && !scan_en;

    clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (mask_load),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      tag_mask <= (tag_mask & {56{mask_keep}}) ^ mask_bus;
    end

    assign slot_mask[s] = tag_mask;

    // Register whether the folded mask is nonzero, so the 56-bit OR stays off the response select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_nonzero <= 1'b0;
      end else if (mask_load) begin
        mask_nonzero <= |((tag_mask & {56{mask_keep}}) ^ mask_bus);
      end
    end

    assign mask_set[s] = mask_nonzero;

    // Line buffer updates
    always_comb begin
      block_enable = 4'b0000;
      block_load = 4'b0000;
      if (allocate) begin
        block_enable = req_write ? 4'b0011 : 4'b1111;
        block_load = req_write ? 4'b0011 : 4'b1111;
      end else if (second) begin
        block_enable = 4'b1100;
        block_load = 4'b1100;
      end else if (pad_here && (pad_index != 3'd4)) begin
        block_enable = 4'b0001 << pad_index[1:0];
      end else if (beat_here) begin
        block_enable = response_beat ? 4'b1100 : 4'b0011;
      end
    end

    line_store u_line (
      .clk          (clk),
      .scan_en      (scan_en),
      .block_enable (block_enable),
      .block_load   (block_load),
      .update_data  (update_data),
      .line_data    (slot_line[s])
    );

    assign line_half[2 * s] = slot_line[s][255:0];
    assign line_half[2 * s + 1] = slot_line[s][511:256];
  end

  for (genvar b = 0; b < 2; b++) begin : g_seq_half
    assign line_half[16 + 2 * b] = seq_buffer_data[b][255:0];
    assign line_half[17 + 2 * b] = seq_buffer_data[b][511:256];
  end

  // The victim's block, or a zero block for the initialization command
  assign line_half[20] = block_zero ? 256'd0 : cache_request_block[255:0];
  assign line_half[21] = block_zero ? 256'd0 : cache_request_block[511:256];

  // Fill the unused selections, so that no select reads past the end
  for (genvar spare = 22; spare < 32; spare++) begin : g_spare_half
    assign line_half[spare] = '0;
  end

  // Slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      lookup_pointer <= '0;
      cipher_pointer <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      hash_pointer <= '0;
    end else begin
      if (take_first) begin
        tail <= tail + 3'd1;
      end
      if (response_final) begin
        head <= head + 3'd1;
      end
      if (cache_done) begin
        lookup_pointer <= lookup_pointer + 3'd1;
      end
      if (busy[cipher_pointer] && counted[cipher_pointer] && (unwritten[cipher_pointer] || (issued[cipher_pointer] == 3'd5))) begin
        cipher_pointer <= cipher_pointer + 3'd1;
      end
      if (busy[read_pointer] && (is_write[read_pointer] || (counted[read_pointer] && (unwritten[read_pointer] || sent[read_pointer])))) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (busy[write_pointer] && (!is_write[write_pointer] || sent[write_pointer] || (counted[write_pointer] && unwritten[write_pointer]))) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (busy[hash_pointer] && (!is_write[hash_pointer] || hash_queued[hash_pointer] || (counted[hash_pointer] && unwritten[hash_pointer]))) begin
        hash_pointer <= hash_pointer + 3'd1;
      end
    end
  end

  // Counter lookups in slot order
  assign lookup_valid = busy[lookup_pointer] && !counted[lookup_pointer];
  assign lookup_write = is_write[lookup_pointer];
  assign lookup_addr = slot_addr[lookup_pointer];
  assign lookup_key = slot_key[lookup_pointer];

  // Cipher blocks in slot order, the sequencer only when no slot has one
  assign offer_slot = cipher_pointer;
  assign slot_offer = busy[offer_slot] && counted[offer_slot] && !unwritten[offer_slot] && (issued[offer_slot] != 3'd5) && (has_data[offer_slot] || (issued[offer_slot] < 3'd2));
  // A counter-block tag goes first, because every lookup waits for it
  assign block_offer = (block_state == BLOCK_CIPHER);
  assign cipher_valid = block_offer || slot_offer || seq_offer_valid;

  always_comb begin
    if (block_offer) begin
      cipher_block = {block_hash, 7'd0, ctr_base, tag_page, slice_id, COUNTER_BLOCK, 25'd0};
      cipher_id = {3'd0, COUNTER_BLOCK};
      cipher_key_select = COUNTER_KEY;
    end else if (slot_offer) begin
      cipher_block = {slot_major[offer_slot], slot_minor[offer_slot], slot_addr[offer_slot], slice_id, issued[offer_slot], 25'd0};
      cipher_id = {offer_slot, issued[offer_slot]};
      cipher_key_select = {1'b0, slot_key[offer_slot]};
    end else begin
      cipher_block = seq_offer_block;
      cipher_id = {3'd0, SEQ_BLOCK};
      cipher_key_select = {1'b0, seq_key};
    end
  end

  assign slot_issue = !block_offer && slot_offer && cipher_ready;
  assign seq_offer_taken = !block_offer && !slot_offer && seq_offer_valid && cipher_ready;

  // Read port: one line-buffer half a cycle
  always_comb begin
    if (port_for_request) begin
      port_select = {request_target, second_pending};
    end else if (port_for_response) begin
      port_select = {response_target, response_beat_two};
    end else begin
      port_select = {hash_go_target, hash_go_half};
    end
  end

  assign line_read_data = line_half[port_select];

  // Hash input from the controller's read data or from a line buffer
  assign slot_hash_ready = busy[hash_pointer] && is_write[hash_pointer] && (returned[hash_pointer] >= 3'd4) && !hash_queued[hash_pointer];

  always_comb begin
    if (feed_locked) begin
      hash_target = feed_target;
      hash_half = 1'b1;
    end else if (slot_hash_ready) begin
      hash_target = {1'b0, hash_pointer};
      hash_half = 1'b0;
    end else if (seq_hash_request) begin
      hash_target = {3'b100, seq_hash_buffer};
      hash_half = 1'b0;
    end else begin
      hash_target = COUNTER_OWNER;
      hash_half = 1'b0;
    end
  end

  assign port_hash_want = feed_locked ? feed_from_port : (slot_hash_ready || seq_hash_request || block_hash_request);

  // Choose the hash's line-buffer read a cycle ahead to keep the choice off the read port's select.
  // A choice is dropped if the input lock changed meanwhile, and none is made in a cycle that pushes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_go <= 1'b0;
    end else begin
      hash_go <= port_hash_want && !port_hash_push;
    end
  end

  always_ff @(posedge clk) begin
    hash_go_target <= hash_target;
    hash_go_half <= hash_half;
  end

  assign port_hash_push = hash_go && (feed_locked == hash_go_half) && feed_room && !feed_beat && port_for_hash;
  assign feed_beat = data_beat || fill_valid;
  assign data_hash_push = feed_beat;
  assign feed_push = port_hash_push || data_hash_push;
  assign seq_hash_queued = port_hash_push && !feed_locked && hash_go_target[3] && (hash_go_target != COUNTER_OWNER);
  assign seq_hash_queued_buffer = hash_go_target[0];

  always_comb begin
    if (scan_en) begin
      feed_owner = '0;
      feed_data = '0;
      feed_tag = '0;
    end else if (fill_valid) begin
      feed_owner = COUNTER_OWNER;
      feed_data = controller_rsp_data;
      feed_tag = 56'd0;
    end else if (data_beat) begin
      feed_owner = slot_data_beat ? {1'b0, head_index} : {3'b100, head_index[0]};
      feed_data = controller_rsp_data;
      feed_tag = response_beat ? controller_rsp_tag : 56'd0;
    end else if (hash_go_target == COUNTER_OWNER) begin
      feed_owner = COUNTER_OWNER;
      feed_data = line_read_data;
      feed_tag = 56'd0;
    end else begin
      feed_owner = hash_go_target[3] ? {3'b110, hash_go_target[0]} : hash_go_target;
      feed_data = line_read_data;
      feed_tag = 56'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_locked <= 1'b0;
      feed_from_port <= 1'b0;
      feed_target <= '0;
    end else if (feed_push) begin
      feed_locked <= !feed_locked;
      feed_from_port <= port_hash_push;
      if (!feed_locked) begin
        feed_target <= hash_go_target;
      end
    end
  end

  hash_feed u_hash_feed (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (feed_push),
    .push_owner   (feed_owner),
    .push_data    (feed_data),
    .push_tag     (feed_tag),
    .push_room    (feed_room),
    .step_valid   (step_valid),
    .step_ready   (step_ready),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_word    (step_word),
    .step_id      (step_id),
    .done_valid   (hash_done),
    .done_hash    (hash_value),
    .job_owner    (job_owner),
    .job_word     (job_word),
    .job_major    (job_major),
    .result_valid (result_valid),
    .result_owner (result_owner),
    .result_value (result_value),
    .idle         (feed_idle)
  );

  // Address word and major of the job in the hash
  always_comb begin
    if (job_owner == COUNTER_OWNER) begin
      job_word = {28'd0, slice_id, 7'd0, ctr_base, tag_page};
      job_major = 64'd0;
      hash_key_select = COUNTER_KEY;
    end else if (!job_owner[3]) begin
      job_word = {28'd0, slice_id, slot_minor[job_owner[2:0]], slot_addr[job_owner[2:0]]};
      job_major = slot_major[job_owner[2:0]];
      hash_key_select = {1'b0, slot_key[job_owner[2:0]]};
    end else if (job_owner[2]) begin
      job_word = {28'd0, slice_id, 7'd0, seq_page, seq_buffer_line[job_owner[0]]};
      job_major = seq_major_new;
      hash_key_select = {1'b0, seq_key};
    end else begin
      job_word = {28'd0, slice_id, seq_buffer_minor[job_owner[0]], seq_page, seq_buffer_line[job_owner[0]]};
      job_major = seq_major_old;
      hash_key_select = {1'b0, seq_key};
    end
  end

  assign seq_result_valid = result_apply && pending_owner[3] && (pending_owner != COUNTER_OWNER);
  assign seq_result_new = pending_owner[2];
  assign seq_result_buffer = pending_owner[0];
  assign seq_mask_bus = mask_bus;

  // Controller requests: cache first, then reads, then writes
  assign issue_ok = !second_pending && controller_req_ready && (pending_count != 5'd16);

  assign slot_read_ready = busy[read_pointer] && !is_write[read_pointer] && counted[read_pointer] && !unwritten[read_pointer] && !sent[read_pointer] && read_answered && !read_blocked && (read_checked == read_pointer);
  assign read_check_addr = {1'b0, slot_addr[read_pointer]};
  assign read_check_slot = read_pointer;
  assign head_slot = head;

  // A write waits for an older read of its line that has not been sent
  assign write_age = write_pointer - head;

  for (genvar s = 0; s < SLOTS; s++) begin : g_conflict
    logic [2:0] age;

    assign age = 3'(s) - head;
    assign read_conflict[s] = busy[s] && !is_write[s] && !unwritten[s] && !sent[s] && (age < write_age) && (slot_addr[s] == slot_addr[write_pointer]);
  end

  // Conflict and tracker answers are a cycle old, so they count only for the same pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_checked <= '0;
      write_checked <= '0;
      write_blocked <= 1'b1;
    end else begin
      read_checked <= read_pointer;
      write_checked <= write_pointer;
      write_blocked <= |read_conflict;
    end
  end

  assign slot_write_ready = busy[write_pointer] && is_write[write_pointer] && counted[write_pointer] && (returned[write_pointer] == 3'd5) && hashed[write_pointer] && !sent[write_pointer] && !write_blocked && (write_checked == write_pointer);

  assign init_write_valid = (init_state == INIT_WRITE) && (init_page != init_pages) && init_tag_ready;

  assign pick_cache = issue_ok && cache_request_valid;
  assign pick_init = issue_ok && !cache_request_valid && init_write_valid;
  assign pick_slot_read = issue_ok && !cache_request_valid && !init_write_valid && slot_read_ready;
  assign pick_seq_read = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && seq_read_valid;
  assign pick_slot_write = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && !seq_read_valid && slot_write_ready;
  assign pick_seq_write = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && !seq_read_valid && !slot_write_ready && seq_write_valid && !tracker_full;

  assign request_new = pick_cache || pick_init || pick_slot_read || pick_seq_read || pick_slot_write || pick_seq_write;
  assign port_for_request = pick_slot_write || pick_seq_write || (second_pending && controller_req_ready && ((second_source == FROM_SLOT) || (second_source == FROM_SEQ)));
  assign request_target = second_pending ? second_target : (pick_slot_write ? {1'b0, write_pointer} : {3'b100, seq_write_buffer});

  always_comb begin
    controller_req_push = 1'b0;
    controller_req_write = 1'b0;
    controller_req_addr = '0;
    controller_req_data = '0;
    controller_req_tag = '0;
    controller_req_last = 1'b1;
    request_kind = KIND_SLOT_READ;
    request_index = '0;
    request_entry = '0;
    if (second_pending) begin
      controller_req_push = controller_req_ready;
      controller_req_write = 1'b1;
      controller_req_addr = second_addr;
      case (second_source)
        FROM_CACHE: begin
          controller_req_data = cache_request_block[511:256];
          controller_req_tag = block_tag;
        end
        FROM_INIT: controller_req_tag = block_tag;
        FROM_SLOT: begin
          controller_req_data = line_read_data;
          controller_req_tag = slot_mask[second_target[2:0]];
        end
        FROM_SEQ: begin
          controller_req_data = line_read_data;
          controller_req_tag = seq_write_tag;
        end
      endcase
    end else if (pick_cache) begin
      controller_req_push = 1'b1;
      controller_req_write = cache_request_write;
      controller_req_addr = cache_request_addr;
      controller_req_data = cache_request_write ? cache_request_block[255:0] : 256'd0;
      controller_req_last = !cache_request_write;
      request_kind = cache_request_write ? KIND_WRITE_BACK : KIND_FETCH;
      request_entry = cache_request_entry;
    end else if (pick_init) begin
      controller_req_push = 1'b1;
      controller_req_write = 1'b1;
      controller_req_addr = {1'b1, ctr_base, init_page[19:0]};
      controller_req_last = 1'b0;
      request_kind = KIND_INIT;
    end else if (pick_slot_read) begin
      controller_req_push = 1'b1;
      controller_req_addr = {1'b0, slot_addr[read_pointer]};
      request_kind = KIND_SLOT_READ;
      request_index = read_pointer;
    end else if (pick_seq_read) begin
      controller_req_push = 1'b1;
      controller_req_addr = seq_read_addr;
      request_kind = KIND_SEQ_READ;
      request_index = {2'd0, seq_read_buffer};
    end else if (pick_slot_write) begin
      controller_req_push = 1'b1;
      controller_req_write = 1'b1;
      controller_req_addr = {1'b0, slot_addr[write_pointer]};
      controller_req_data = line_read_data;
      controller_req_last = 1'b0;
      request_kind = KIND_SLOT_WRITE;
      request_index = write_pointer;
      request_entry = slot_entry[write_pointer];
    end else if (pick_seq_write) begin
      controller_req_push = 1'b1;
      controller_req_write = 1'b1;
      controller_req_addr = seq_write_addr;
      controller_req_data = line_read_data;
      controller_req_last = 1'b0;
      request_kind = KIND_SEQ_WRITE;
      request_index = {2'd0, seq_write_buffer};
      request_entry = track_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (second_pending) begin
      if (controller_req_ready) begin
        second_pending <= 1'b0;
      end
    end else if ((pick_cache && cache_request_write) || pick_init || pick_slot_write || pick_seq_write) begin
      second_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_pending) begin
      second_addr <= controller_req_addr;
      if (pick_cache) begin
        second_source <= FROM_CACHE;
      end else if (pick_init) begin
        second_source <= FROM_INIT;
      end else if (pick_slot_write) begin
        second_source <= FROM_SLOT;
      end else begin
        second_source <= FROM_SEQ;
      end
      second_target <= pick_slot_write ? {1'b0, write_pointer} : {3'b100, seq_write_buffer};
    end
  end

  assign cache_request_taken = (pick_cache && !cache_request_write) || (second_pending && controller_req_ready && (second_source == FROM_CACHE));
  assign seq_read_taken = pick_seq_read;
  assign seq_write_taken = second_pending && controller_req_ready && (second_source == FROM_SEQ);

  // The sequencer's write takes its tracker entry when it is issued
  assign track_alloc = cache_track_alloc || pick_seq_write;
  assign track_addr = cache_track_alloc ? cache_track_addr : seq_write_addr;
  assign track_slot_owned = cache_track_alloc && cache_track_data;
  assign track_slot = lookup_pointer;

  // Outstanding request FIFO
  always_ff @(posedge clk) begin
    if (request_new) begin
      pending_kind[pending_write_pointer] <= request_kind;
      pending_index[pending_write_pointer] <= request_index;
      pending_entry[pending_write_pointer] <= request_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
      pending_count <= '0;
    end else begin
      if (request_new) begin
        pending_write_pointer <= pending_write_pointer + 4'd1;
      end
      if (pending_pop) begin
        pending_read_pointer <= pending_read_pointer + 4'd1;
      end
      pending_count <= pending_count + {4'd0, request_new} - {4'd0, pending_pop};
    end
  end

  assign head_kind = pending_kind[pending_read_pointer];
  assign head_index = pending_index[pending_read_pointer];
  assign head_entry = pending_entry[pending_read_pointer];

  // Controller responses
  assign ack_pop = controller_rsp_valid && (pending_count != 5'd0) && ((head_kind == KIND_SLOT_WRITE) || (head_kind == KIND_WRITE_BACK) || (head_kind == KIND_SEQ_WRITE) || (head_kind == KIND_INIT));
  assign read_beat_ok = !pad_valid && feed_room && !(feed_locked && feed_from_port);
  assign slot_data_beat = controller_rsp_valid && (pending_count != 5'd0) && (head_kind == KIND_SLOT_READ) && read_beat_ok;
  assign seq_data_beat = controller_rsp_valid && (pending_count != 5'd0) && (head_kind == KIND_SEQ_READ) && read_beat_ok;
  assign data_beat = slot_data_beat || seq_data_beat;
  assign fill_valid = controller_rsp_valid && (pending_count != 5'd0) && (head_kind == KIND_FETCH) && read_beat_ok;
  assign fill_beat = response_beat;
  assign fill_data = controller_rsp_data;
  assign controller_rsp_pop = ack_pop || data_beat || fill_valid;
  assign pending_pop = ack_pop || ((data_beat || fill_valid) && response_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_beat <= 1'b0;
    end else if (data_beat || fill_valid) begin
      response_beat <= !response_beat;
    end
  end

  assign track_release = ack_pop && (head_kind != KIND_INIT);
  assign track_release_index = head_entry;
  assign seq_write_acked = ack_pop && (head_kind == KIND_SEQ_WRITE);
  assign seq_cipher_valid = seq_data_beat;
  assign seq_cipher_buffer = head_index[0];
  assign seq_cipher_half = response_beat;

  // Fabric responses in slot order
  assign head_write_done = busy[head] && is_write[head] && (acked[head] || (counted[head] && failed[head] && has_data[head]));
  assign head_zero_read = busy[head] && !is_write[head] && counted[head] && unwritten[head];
  assign head_read_done = busy[head] && !is_write[head] && counted[head] && !unwritten[head] && (returned[head] == 3'd5) && second_beat_in[head] && hashed[head];
  assign head_failed = mask_set[head];

  assign response_target = {1'b0, head};
  assign port_for_response = !port_for_request && head_read_done && !head_failed && rsp_ready;
  assign port_for_hash = !port_for_request && !port_for_response;
  assign response_go = rsp_ready && (head_write_done || head_zero_read || (head_read_done && (head_failed || port_for_response)));
  assign response_final = response_go && (head_write_done || response_beat_two);

  assign rsp_push = response_go;
  assign rsp_write = head_write_done;
  assign rsp_last = head_write_done || response_beat_two;
  assign rsp_error = (head_read_done && head_failed) || ((head_write_done || head_zero_read) && failed[head]);
  assign rsp_data = port_for_response ? line_read_data : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_beat_two <= 1'b0;
    end else if (response_go && !head_write_done) begin
      response_beat_two <= !response_beat_two;
    end
  end

  assign read_done = response_final && !head_write_done;
  assign write_done = response_final && head_write_done;
  // The sequencer and a counter-block fetch never run at once, since the cache waits for the re-encryption
  assign fail_events = {1'b0, response_final && head_read_done && head_failed} + {1'b0, seq_line_failed || block_failed};

  // Older reads must reach the controller before the sequencer rewrites their lines
  always_comb begin
    reads_pending = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (busy[s] && !is_write[s] && counted[s] && !unwritten[s] && !sent[s]) begin
        reads_pending = 1'b1;
      end
    end
  end

  // Counter-block tag: the block's hash under the counter key, then the cipher on the hash.
  // A write-back or an initialization page pushes its block from the read port, and a fetch
  // feeds its response beats to the hash as they arrive.
  assign block_hash_request = (block_state == BLOCK_PUSH);
  assign block_result = result_valid && (result_owner == COUNTER_OWNER);
  assign block_pad = pad_valid && (pad_id[2:0] == COUNTER_BLOCK);
  assign fetch_start = pick_cache && !cache_request_write;
  assign block_start = (block_state == BLOCK_IDLE) && (block_tag_request || init_tag_start);
  assign init_tag_start = (init_state == INIT_WRITE) && (init_page != init_pages) && !init_tag_ready && !second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_state <= BLOCK_IDLE;
      block_check <= 1'b0;
      block_zero <= 1'b0;
    end else begin
      case (block_state)
        BLOCK_IDLE: begin
          if (fetch_start) begin
            block_state <= BLOCK_HASH;
            block_check <= 1'b1;
            block_zero <= 1'b0;
          end else if (block_start) begin
            block_state <= BLOCK_PUSH;
            block_check <= 1'b0;
            block_zero <= !block_tag_request;
          end
        end
        BLOCK_PUSH: begin
          if (port_hash_push && !feed_locked && (hash_go_target == COUNTER_OWNER)) begin
            block_state <= BLOCK_HASH;
          end
        end
        BLOCK_HASH: begin
          if (block_result) begin
            block_state <= BLOCK_CIPHER;
          end
        end
        BLOCK_CIPHER: begin
          if (cipher_ready) begin
            block_state <= BLOCK_PAD;
          end
        end
        BLOCK_PAD: begin
          if (block_pad) begin
            block_state <= BLOCK_DONE;
          end
        end
        default: begin
          block_state <= BLOCK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((block_state == BLOCK_IDLE) && (fetch_start || block_start)) begin
      tag_page <= (block_tag_request || fetch_start) ? block_page : init_page[19:0];
    end
    if (block_result) begin
      block_hash <= hash_value;
    end
    if (block_pad) begin
      block_tag <= pad_block[55:0];
    end
    if (fill_valid && response_beat) begin
      fetched_tag <= controller_rsp_tag;
    end
  end

  assign block_checked = (block_state == BLOCK_DONE);
  assign block_good = (block_tag == fetched_tag);
  assign block_failed = block_checked && block_check && !block_good;

  // Initialization command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_tag_ready <= 1'b0;
    end else if (init_state == INIT_IDLE) begin
      init_tag_ready <= 1'b0;
    end else if (block_checked && block_zero) begin
      init_tag_ready <= 1'b1;
    end else if (second_pending && controller_req_ready && (second_source == FROM_INIT)) begin
      init_tag_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state <= INIT_IDLE;
      init_page <= '0;
    end else begin
      case (init_state)
        INIT_IDLE: begin
          init_page <= '0;
          if (init_start) begin
            init_state <= INIT_DRAIN;
          end
        end
        INIT_DRAIN: begin
          if (drained) begin
            init_state <= INIT_CLEAR;
          end
        end
        INIT_CLEAR: begin
          init_state <= INIT_WRITE;
        end
        INIT_WRITE: begin
          if (second_pending && controller_req_ready && (second_source == FROM_INIT)) begin
            init_page <= init_page + 21'd1;
          end
          if ((init_page == init_pages) && !second_pending) begin
            init_state <= INIT_WAIT;
          end
        end
        default: begin
          if (pending_count == 5'd0) begin
            init_state <= INIT_IDLE;
          end
        end
      endcase
    end
  end

  assign init_busy = (init_state != INIT_IDLE);
  assign slots_clear = (init_state == INIT_CLEAR);
  assign invalidate = (init_state == INIT_CLEAR);
  assign drained = !(|busy) && !seq_busy && (pending_count == 5'd0) && cache_idle && feed_idle && !second_pending && (block_state == BLOCK_IDLE);

  // A hit delivers its counter to the slot register within six cycles of the lookup start
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !($past(cache_start, 5) && $past(cache_hit, 4)) || counted[$past(lookup_pointer, 4)] || cache_overflow);
  cover property (@(posedge clk) disable iff (!rst_n) $past(cache_start, 5) && $past(cache_hit, 4) && $past(lookup_write, 4) && counted[$past(lookup_pointer, 4)]);
  cover property (@(posedge clk) disable iff (!rst_n) $past(cache_start, 5) && $past(cache_hit, 4) && !$past(lookup_write, 4) && counted[$past(lookup_pointer, 4)]);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(cache_track_alloc && pick_seq_write));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(result_valid && result_pending && !result_apply));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !controller_rsp_valid || (pending_count != 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !ack_pop || (controller_rsp_write && controller_rsp_last));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(data_beat || fill_valid) || (!controller_rsp_write && (controller_rsp_last == response_beat)));

endmodule
