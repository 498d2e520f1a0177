// Counter cache

module ctr_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   ctr_base,
  input  logic         invalidate,

  input  logic         lookup_valid,
  input  logic         lookup_write,
  input  logic [25:0]  lookup_addr,
  output logic         lookup_start,
  output logic         lookup_hit,
  output logic         lookup_done,
  output logic [63:0]  done_major,
  output logic [6:0]   done_minor,
  output logic         done_failed,

  input  logic         tracker_full,
  input  logic [3:0]   tracker_index,
  output logic         track_alloc,
  output logic         track_data,
  output logic [26:0]  track_addr,
  output logic         probe_active,
  output logic [26:0]  probe_addr,
  input  logic         probe_hit,

  output logic         request_valid,
  output logic         request_write,
  output logic [26:0]  request_addr,
  output logic [3:0]   request_entry,
  output logic [511:0] request_block,
  input  logic         request_taken,
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,

  output logic         block_tag_request,
  output logic [19:0]  block_page,
  input  logic         block_checked,
  input  logic         block_good,

  output logic         overflow,
  output logic [19:0]  overflow_page,
  input  logic         reenc_granted,
  output logic         reenc_start,
  output logic [511:0] reenc_block,
  input  logic         reenc_done,

  output logic         miss,
  output logic         idle
);

  typedef enum logic [4:0] {
    IDLE,
    TAG,
    DATA,
    SELECT,
    DELIVER,
    VICTIM,
    BACK_READ,
    BACK_TAG,
    BACK_SEND,
    FETCH_WAIT,
    FETCH_SEND,
    FILL,
    CHECK,
    TAG_WRITE,
    FAILED,
    OVERFLOW,
    REENC
  } state_t;

  // Minor fields that overlap data macro k
  function automatic logic [63:0] minors_in_macro(input int k);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = ((64 + 7 * i) <= (128 * k + 127)) && ((64 + 7 * i + 6) >= (128 * k));
    end
    return result;
  endfunction

  state_t       state;
  logic         req_write;
  logic [19:0]  req_page;
  logic [5:0]   req_line;
  logic [5:0]   req_set;
  logic [13:0]  req_tag;
  logic [1:0]   hit_way;
  logic [1:0]   victim_way;
  logic [3:0]   back_entry;
  logic [63:0]  ctr_major;
  logic [6:0]   ctr_minor;
  logic [6:0]   next_minor;
  logic         minor_full;
  logic         write_pending;
  logic         probe_settled;

  logic [3:0]   valid_bits [64];
  logic [3:0]   dirty_bits [64];
  logic [2:0]   lru_bits [64];
  logic [3:0]   set_valid;
  logic [3:0]   set_dirty;
  logic [2:0]   set_lru;
  logic         set_update;
  logic         set_clear;
  logic [10:0]  set_next;
  logic [10:0]  set_word;

  logic [1:0]   tag_enable;
  logic         tag_write;
  logic [5:0]   tag_addr;
  logic [27:0]  tag_wdata [2];
  logic [27:0]  tag_rdata [2];
  logic [13:0]  way_tag [4];
  logic [3:0]   hit_vector;
  logic [1:0]   hit_index;
  logic [1:0]   free_way;
  logic [1:0]   lru_way;
  logic [1:0]   chosen_way;
  logic         victim_dirty;
  logic [19:0]  victim_page;

  logic [3:0]   data_enable;
  logic         data_read;
  logic         data_write;
  logic [7:0]   data_addr;
  logic [127:0] data_wdata [4];
  logic [127:0] data_rdata [4];
  logic [511:0] read_block;
  logic [511:0] updated_block;
  logic [511:0] renewed_block;
  logic [6:0]   minor_field [64];
  logic [63:0]  line_onehot;
  logic [3:0]   minor_macro;
  logic         minor_write;
  logic         fill_write;
  logic         renew_write;
  logic         victim_alloc;

  assign req_set = req_page[5:0];
  assign req_tag = req_page[19:6];

  // Start one lookup at a time, a write only with a free tracker entry
  assign lookup_start = (state == IDLE) && lookup_valid && !(lookup_write && tracker_full) && !invalidate;

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      req_write <= lookup_write;
      req_page <= lookup_addr[25:6];
      req_line <= lookup_addr[5:0];
    end
  end

  // Tag macros, two ways in each entry
  for (genvar m = 0; m < 2; m++) begin : g_tag
    assign tag_enable[m] = lookup_start || ((state == TAG_WRITE) && (victim_way[1] == 1'(m)));
    assign tag_wdata[m] = victim_way[0] ? {req_tag, tag_rdata[m][13:0]} : {tag_rdata[m][27:14], req_tag};
    assign way_tag[2 * m] = tag_rdata[m][13:0];
    assign way_tag[2 * m + 1] = tag_rdata[m][27:14];

    ram_64x28 u_tag_ram (
      .clk    (clk),
      .enable (tag_enable[m]),
      .write  (tag_write),
      .addr   (tag_addr),
      .wdata  (tag_wdata[m]),
      .rdata  (tag_rdata[m])
    );
  end

  assign tag_write = (state == TAG_WRITE);
  assign tag_addr = lookup_start ? lookup_addr[11:6] : req_set;

  // Compare the four ways
  assign set_valid = valid_bits[req_set];
  assign set_dirty = dirty_bits[req_set];
  assign set_lru = lru_bits[req_set];

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign hit_vector[w] = set_valid[w] && (way_tag[w] == req_tag);
  end

  assign hit_index = {hit_vector[3] || hit_vector[2], hit_vector[3] || hit_vector[1]};
  assign lookup_hit = (state == TAG) && (|hit_vector);
  assign miss = (state == TAG) && !(|hit_vector);

  // Choose a victim: an invalid way first, else pseudo-LRU
  always_comb begin
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!set_valid[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};
  assign chosen_way = (&set_valid) ? lru_way : free_way;
  assign victim_dirty = set_word[4 + victim_way];
  assign victim_page = {way_tag[victim_way], req_set};

  // Data macros, addressed by set and way
  assign read_block = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};

  for (genvar i = 0; i < 64; i++) begin : g_minor
    assign minor_field[i] = read_block[64 + 7 * i +: 7];
    assign line_onehot[i] = (req_line == 6'(i));
    assign updated_block[64 + 7 * i +: 7] = line_onehot[i] ? next_minor : minor_field[i];
  end

  assign updated_block[63:0] = read_block[63:0];
  assign renewed_block = {448'b0, ctr_major + 64'd1};

  assign next_minor = ctr_minor + 7'd1;
  // Register the overflow test with the minor, to keep it off the macro write path
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      minor_full <= req_write && (minor_field[req_line] == 7'h7f);
    end
  end

  assign data_read = (state == DATA) || (state == BACK_READ);
  assign minor_write = (state == DELIVER) && req_write && !minor_full;
  assign fill_write = (state == FILL) && fill_valid;
  assign renew_write = (state == OVERFLOW) && reenc_granted;
  assign data_write = minor_write || fill_write || renew_write;
  assign data_addr = {req_set, ((state == BACK_READ) || (state == FILL)) ? victim_way : hit_way};

  for (genvar k = 0; k < 4; k++) begin : g_data
    localparam logic [63:0] MINORS = minors_in_macro(k);

    // Write back only the macros that hold the changed minor
    assign minor_macro[k] = |(line_onehot & MINORS);
    assign data_enable[k] = data_read || renew_write || (minor_write && minor_macro[k]) || (fill_write && (fill_beat == 1'(k / 2)));

    always_comb begin
      if (fill_write) begin
        data_wdata[k] = fill_data[128 * (k % 2) +: 128];
      end else if (renew_write) begin
        data_wdata[k] = renewed_block[128 * k +: 128];
      end else begin
        data_wdata[k] = updated_block[128 * k +: 128];
      end
    end

    ram_256x128 u_data_ram (
      .clk    (clk),
      .enable (data_enable[k]),
      .write  (data_write),
      .addr   (data_addr),
      .wdata  (data_wdata[k]),
      .rdata  (data_rdata[k])
    );
  end

  // Lookup and miss sequence
  assign victim_alloc = (state == VICTIM) && victim_dirty && !tracker_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_pending <= 1'b0;
      probe_settled <= 1'b0;
    end else begin
      write_pending <= (state == SELECT) && req_write;
      probe_settled <= (state == FETCH_WAIT);
      case (state)
        IDLE: begin
          if (lookup_start) begin
            state <= TAG;
          end
        end
        TAG: begin
          state <= (|hit_vector) ? DATA : VICTIM;
        end
        DATA: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= DELIVER;
        end
        DELIVER: begin
          state <= minor_full ? OVERFLOW : IDLE;
        end
        VICTIM: begin
          if (!victim_dirty) begin
            state <= FETCH_WAIT;
          end else if (!tracker_full) begin
            state <= BACK_READ;
          end
        end
        BACK_READ: begin
          state <= BACK_TAG;
        end
        BACK_TAG: begin
          if (block_checked) begin
            state <= BACK_SEND;
          end
        end
        BACK_SEND: begin
          if (request_taken) begin
            state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (probe_settled && !probe_hit) begin
            state <= FETCH_SEND;
          end
        end
        FETCH_SEND: begin
          if (request_taken) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_valid && fill_beat) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (block_checked) begin
            state <= block_good ? TAG_WRITE : FAILED;
          end
        end
        TAG_WRITE: begin
          state <= IDLE;
        end
        FAILED: begin
          state <= IDLE;
        end
        OVERFLOW: begin
          if (reenc_granted) begin
            state <= REENC;
          end
        end
        REENC: begin
          if (reenc_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAG) begin
      hit_way <= hit_index;
      victim_way <= chosen_way;
    end
    if (victim_alloc) begin
      back_entry <= tracker_index;
    end
    if (state == SELECT) begin
      ctr_major <= read_block[63:0];
      ctr_minor <= minor_field[req_line];
    end
  end

  // Valid, dirty and LRU bits, one gated word a set. Only the set of the lookup changes, so its
  // new word is formed once and written through that set's gate.
  assign set_update = (state == DATA) || minor_write || renew_write || ((state == BACK_SEND) && request_taken) || (state == TAG_WRITE) || (state == FAILED);
  assign set_clear = !rst_n || invalidate;

  // Keep a copy of the lookup's set word, so the update does not wait on the set select
  always_ff @(posedge clk) begin
    if (state == TAG) begin
      set_word <= {set_lru, set_dirty, set_valid};
    end else if (set_update) begin
      set_word <= set_next;
    end
  end

  always_comb begin
    set_next = set_word;
    if (state == DATA) begin
      set_next[8] = !hit_way[1];
      if (hit_way[1]) begin
        set_next[10] = !hit_way[0];
      end else begin
        set_next[9] = !hit_way[0];
      end
    end
    if (minor_write || renew_write) begin
      set_next[4 + hit_way] = 1'b1;
    end
    if ((state == BACK_SEND) || (state == TAG_WRITE) || (state == FAILED)) begin
      set_next[{2'b00, victim_way}] = (state == TAG_WRITE);
      set_next[4 + victim_way] = 1'b0;
    end
    if (set_clear) begin
      set_next = '0;
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_set
    logic        gated_clk;
    logic [10:0] set_state;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (set_clear || (set_update && (req_set == 6'(e)))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      set_state <= set_next;
    end

    assign valid_bits[e] = set_state[3:0];
    assign dirty_bits[e] = set_state[7:4];
    assign lru_bits[e] = set_state[10:8];
  end

  // Deliver the counter, a write with its new minor, or the failed check of a fetched block
  assign lookup_done = ((state == DELIVER) && !minor_full) || (state == FAILED);
  assign done_failed = (state == FAILED);
  assign done_major = ctr_major;
  assign done_minor = req_write ? next_minor : ctr_minor;

  // Tracker entries and the fetch wait
  assign track_alloc = victim_alloc || minor_write;
  assign track_data = minor_write;
  assign track_addr = minor_write ? {1'b0, req_page, req_line} : {1'b1, ctr_base, victim_page};
  assign probe_active = (state == FETCH_WAIT);
  assign probe_addr = {1'b1, ctr_base, req_page};

  // Controller requests for the write-back and the fetch
  assign request_valid = (state == BACK_SEND) || (state == FETCH_SEND);
  assign request_write = (state == BACK_SEND);
  assign request_addr = {1'b1, ctr_base, (state == BACK_SEND) ? victim_page : req_page};
  assign request_entry = back_entry;
  assign request_block = read_block;

  // Tag of the victim's block before its write-back, check of the fetched block after its fill
  assign block_tag_request = (state == BACK_TAG);
  assign block_page = ((state == BACK_READ) || (state == BACK_TAG) || (state == BACK_SEND)) ? victim_page : req_page;

  // Re-encryption of the page
  assign overflow = (state == OVERFLOW);
  assign overflow_page = req_page;
  assign reenc_start = renew_write;
  assign reenc_block = read_block;

  assign idle = (state == IDLE);

  // Lookups are serialized, so the macro write of one lookup lands before the next reads
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !lookup_start || !write_pending);
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !track_alloc || !tracker_full);
  cover property (@(posedge clk) disable iff (!rst_n) $past(write_pending) && lookup_start);

endmodule
