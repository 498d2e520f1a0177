// Memory encryption slice

module mee_slice #(
  parameter int ROUND_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_write,
  input  logic [25:0]  fab_req_addr,
  input  logic [1:0]   fab_req_key,
  input  logic [255:0] fab_req_data,
  input  logic         fab_req_last,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_write,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last,
  output logic         fab_rsp_error,

  output logic         ctl_req_valid,
  input  logic         ctl_req_ready,
  output logic         ctl_req_write,
  output logic [26:0]  ctl_req_addr,
  output logic [255:0] ctl_req_data,
  output logic [55:0]  ctl_req_tag,
  output logic         ctl_req_last,

  input  logic         ctl_rsp_valid,
  output logic         ctl_rsp_ready,
  input  logic         ctl_rsp_write,
  input  logic [255:0] ctl_rsp_data,
  input  logic [55:0]  ctl_rsp_tag,
  input  logic         ctl_rsp_last,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
  input  logic [2:0]   reg_slice_id,

  output logic         reenc_req,
  input  logic         reenc_gnt,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CTL_REQUEST_WIDTH = 1 + 27 + 256 + 56 + 1;
  localparam int CTL_RESPONSE_WIDTH = 1 + 256 + 56 + 1;

  logic reset_n;
  logic scan_en_delayed;

  // Register the reset once at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Delayed shift enable for the key-material chains
  always_ff @(posedge clk) begin
    scan_en_delayed <= scan_en;
  end

  // The chains are stitched in layout
  assign scan_out = '0;

  // Fabric port
  logic         fab_hold;
  logic         req_valid;
  logic         req_write;
  logic [25:0]  req_addr;
  logic [1:0]   req_key;
  logic [255:0] req_data;
  logic         req_last;
  logic         req_pop;
  logic         rsp_push;
  logic         rsp_write;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic         rsp_error;
  logic         rsp_ready;

  fab_if u_fab_if (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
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
    .hold          (fab_hold),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_key       (req_key),
    .req_data      (req_data),
    .req_last      (req_last),
    .req_pop       (req_pop),
    .rsp_push      (rsp_push),
    .rsp_write     (rsp_write),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_error     (rsp_error),
    .rsp_ready     (rsp_ready)
  );

  // Controller port
  logic                          controller_req_push;
  logic                          controller_req_write;
  logic [26:0]                   controller_req_addr;
  logic [255:0]                  controller_req_data;
  logic [55:0]                   controller_req_tag;
  logic                          controller_req_last;
  logic                          controller_req_ready;
  logic                          controller_rsp_valid;
  logic                          controller_rsp_write;
  logic [255:0]                  controller_rsp_data;
  logic [55:0]                   controller_rsp_tag;
  logic                          controller_rsp_last;
  logic                          controller_rsp_pop;
  logic                          controller_rsp_arrival;
  logic [CTL_RESPONSE_WIDTH-1:0] controller_rsp_arrival_data;

  send_port #(
    .WIDTH (CTL_REQUEST_WIDTH)
  ) u_ctl_request (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (controller_req_push),
    .push_data  ({controller_req_write, controller_req_addr, controller_req_data, controller_req_tag, controller_req_last}),
    .push_ready (controller_req_ready),
    .pin_valid  (ctl_req_valid),
    .pin_data   ({ctl_req_write, ctl_req_addr, ctl_req_data, ctl_req_tag, ctl_req_last}),
    .pin_ready  (ctl_req_ready)
  );

  skid_buffer #(
    .WIDTH (CTL_RESPONSE_WIDTH)
  ) u_ctl_response (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .accept       (1'b1),
    .pin_valid    (ctl_rsp_valid),
    .pin_data     ({ctl_rsp_write, ctl_rsp_data, ctl_rsp_tag, ctl_rsp_last}),
    .pin_ready    (ctl_rsp_ready),
    .arrival      (controller_rsp_arrival),
    .arrival_data (controller_rsp_arrival_data),
    .head_valid   (controller_rsp_valid),
    .head_data    ({controller_rsp_write, controller_rsp_data, controller_rsp_tag, controller_rsp_last}),
    .pop          (controller_rsp_pop)
  );

  // Counter cache
  logic         lookup_valid;
  logic         lookup_write;
  logic [25:0]  lookup_addr;
  logic         cache_start;
  logic         cache_hit;
  logic         cache_done;
  logic [63:0]  cache_major;
  logic [6:0]   cache_minor;
  logic         cache_track_alloc;
  logic         cache_track_data;
  logic [26:0]  cache_track_addr;
  logic         cache_probe_active;
  logic [26:0]  cache_probe_addr;
  logic         cache_request_valid;
  logic         cache_request_write;
  logic [26:0]  cache_request_addr;
  logic [3:0]   cache_request_entry;
  logic [511:0] cache_request_block;
  logic         cache_request_taken;
  logic         fill_valid;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         cache_failed;
  logic         block_tag_request;
  logic [19:0]  block_page;
  logic         block_checked;
  logic         block_good;
  logic         cache_overflow;
  logic [19:0]  overflow_page;
  logic         reenc_granted;
  logic         reenc_start;
  logic [511:0] reenc_block;
  logic         reenc_done;
  logic         cache_miss;
  logic         cache_idle;
  logic         invalidate;
  logic [5:0]   ctr_base;

  // Write tracker
  logic         track_alloc;
  logic [26:0]  track_addr;
  logic         track_slot_owned;
  logic [2:0]   track_slot;
  logic [3:0]   track_index;
  logic         tracker_full;
  logic         track_release;
  logic [3:0]   track_release_index;
  logic [26:0]  read_check_addr;
  logic [2:0]   read_check_slot;
  logic [2:0]   head_slot;
  logic [26:0]  query_addr;
  logic         query_read;
  logic         query_hit;
  logic         query_was_read;
  logic         seq_probe_active;
  logic         tracker_empty;

  // Lookup key slot of the triggering write
  logic [1:0]   lookup_key;

  ctr_cache u_ctr_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .ctr_base      (ctr_base),
    .invalidate    (invalidate),
    .lookup_valid  (lookup_valid),
    .lookup_write  (lookup_write),
    .lookup_addr   (lookup_addr),
    .lookup_start  (cache_start),
    .lookup_hit    (cache_hit),
    .lookup_done   (cache_done),
    .done_major    (cache_major),
    .done_minor    (cache_minor),
    .done_failed   (cache_failed),
    .tracker_full  (tracker_full),
    .tracker_index (track_index),
    .track_alloc   (cache_track_alloc),
    .track_data    (cache_track_data),
    .track_addr    (cache_track_addr),
    .probe_active  (cache_probe_active),
    .probe_addr    (cache_probe_addr),
    .probe_hit     (query_hit),
    .request_valid (cache_request_valid),
    .request_write (cache_request_write),
    .request_addr  (cache_request_addr),
    .request_entry (cache_request_entry),
    .request_block (cache_request_block),
    .request_taken (cache_request_taken),
    .fill_valid    (fill_valid),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .block_tag_request (block_tag_request),
    .block_page    (block_page),
    .block_checked (block_checked),
    .block_good    (block_good),
    .overflow      (cache_overflow),
    .overflow_page (overflow_page),
    .reenc_granted (reenc_granted),
    .reenc_start   (reenc_start),
    .reenc_block   (reenc_block),
    .reenc_done    (reenc_done),
    .miss          (cache_miss),
    .idle          (cache_idle)
  );

  // Re-encryption sequencer
  logic               reads_pending;
  logic               seq_busy;
  logic [26:0]        seq_probe_addr;
  logic               seq_offer_valid;
  logic [127:0]       seq_offer_block;
  logic               seq_offer_taken;
  logic               seq_pad_valid;
  logic [255:0]       update_data;
  logic               seq_clear_request;
  logic               seq_clear_grant;
  logic               seq_cipher_valid;
  logic               seq_cipher_buffer;
  logic               seq_cipher_half;
  logic               seq_hash_request;
  logic               seq_hash_buffer;
  logic               seq_hash_queued;
  logic               seq_hash_queued_buffer;
  logic               seq_result_valid;
  logic               seq_result_new;
  logic               seq_result_buffer;
  logic [55:0]        seq_mask_bus;
  logic               seq_read_valid;
  logic [26:0]        seq_read_addr;
  logic               seq_read_buffer;
  logic               seq_read_taken;
  logic               seq_write_valid;
  logic [26:0]        seq_write_addr;
  logic               seq_write_buffer;
  logic [55:0]        seq_write_tag;
  logic               seq_write_taken;
  logic               seq_write_acked;
  logic [1:0][511:0]  seq_buffer_data;
  logic [1:0][5:0]    seq_buffer_line;
  logic [1:0][6:0]    seq_buffer_minor;
  logic [19:0]        seq_page;
  logic [63:0]        seq_major_old;
  logic [63:0]        seq_major_new;
  logic [1:0]         seq_key;
  logic               seq_line_failed;
  logic [6:0]         seq_line_pointer;

  // Cipher and hash
  logic               cipher_valid;
  logic               cipher_ready;
  logic [127:0]       cipher_block;
  logic [5:0]         cipher_id;
  logic [2:0]         cipher_key_select;
  logic [127:0]       cipher_key;
  logic               pad_valid;
  logic [127:0]       pad_block;
  logic [5:0]         pad_id;
  logic               step_valid;
  logic               step_ready;
  logic               step_first;
  logic               step_last;
  logic [63:0]        step_word;
  logic [5:0]         step_id;
  logic [2:0]         hash_key_select;
  logic [63:0]        hash_key;
  logic               hash_done;
  logic [63:0]        hash_value;
  logic [5:0]         hash_done_id;

  // Registers
  logic [20:0]        init_pages;
  logic               init_start;
  logic               load_pending;
  logic               drained;
  logic               slots_clear;
  logic               init_busy;
  logic [1:0]         fail_events;
  logic               read_done;
  logic               write_done;

  // One tracker question a cycle: the cache fetch, the sequencer's line or the next slot read.
  // The cache and the sequencer never ask at once.
  assign query_addr = cache_probe_active ? cache_probe_addr : (seq_probe_active ? seq_probe_addr : read_check_addr);
  assign query_read = !cache_probe_active && !seq_probe_active;

  wr_tracker u_wr_tracker (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .alloc            (track_alloc),
    .alloc_addr       (track_addr),
    .alloc_slot_owned (track_slot_owned),
    .alloc_slot       (track_slot),
    .alloc_index      (track_index),
    .full             (tracker_full),
    .release_entry    (track_release),
    .release_index    (track_release_index),
    .query_addr       (query_addr),
    .query_read       (query_read),
    .read_slot        (read_check_slot),
    .head_slot        (head_slot),
    .query_hit        (query_hit),
    .query_was_read   (query_was_read),
    .empty            (tracker_empty)
  );

  reenc_seq u_reenc_seq (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .slice_id           (reg_slice_id),
    .overflow           (cache_overflow),
    .granted            (reenc_granted),
    .start              (reenc_start),
    .start_page         (overflow_page),
    .start_key          (lookup_key),
    .start_block        (reenc_block),
    .done               (reenc_done),
    .busy               (seq_busy),
    .reenc_req          (reenc_req),
    .reenc_gnt          (reenc_gnt),
    .reads_pending      (reads_pending),
    .probe_active       (seq_probe_active),
    .probe_addr         (seq_probe_addr),
    .probe_hit          (query_hit),
    .offer_valid        (seq_offer_valid),
    .offer_block        (seq_offer_block),
    .offer_taken        (seq_offer_taken),
    .pad_valid          (seq_pad_valid),
    .mask_bus           (seq_mask_bus),
    .update_data        (update_data),
    .clear_request      (seq_clear_request),
    .clear_grant        (seq_clear_grant),
    .cipher_valid       (seq_cipher_valid),
    .cipher_buffer      (seq_cipher_buffer),
    .cipher_half        (seq_cipher_half),
    .hash_request       (seq_hash_request),
    .hash_buffer        (seq_hash_buffer),
    .hash_queued        (seq_hash_queued),
    .hash_queued_buffer (seq_hash_queued_buffer),
    .result_valid       (seq_result_valid),
    .result_new         (seq_result_new),
    .result_buffer      (seq_result_buffer),
    .read_valid         (seq_read_valid),
    .read_addr          (seq_read_addr),
    .read_buffer        (seq_read_buffer),
    .read_taken         (seq_read_taken),
    .write_valid        (seq_write_valid),
    .write_addr         (seq_write_addr),
    .write_buffer       (seq_write_buffer),
    .write_tag          (seq_write_tag),
    .write_taken        (seq_write_taken),
    .write_acked        (seq_write_acked),
    .buffer_data        (seq_buffer_data),
    .buffer_line        (seq_buffer_line),
    .buffer_minor       (seq_buffer_minor),
    .page               (seq_page),
    .major_old          (seq_major_old),
    .major_new          (seq_major_new),
    .key                (seq_key),
    .line_failed        (seq_line_failed),
    .line_pointer       (seq_line_pointer)
  );

  slice_ctrl u_slice_ctrl (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .slice_id               (reg_slice_id),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_key                (req_key),
    .req_data               (req_data),
    .req_pop                (req_pop),
    .fab_hold               (fab_hold),
    .rsp_push               (rsp_push),
    .rsp_write              (rsp_write),
    .rsp_data               (rsp_data),
    .rsp_last               (rsp_last),
    .rsp_error              (rsp_error),
    .rsp_ready              (rsp_ready),
    .controller_req_push    (controller_req_push),
    .controller_req_write   (controller_req_write),
    .controller_req_addr    (controller_req_addr),
    .controller_req_data    (controller_req_data),
    .controller_req_tag     (controller_req_tag),
    .controller_req_last    (controller_req_last),
    .controller_req_ready   (controller_req_ready),
    .controller_rsp_valid   (controller_rsp_valid),
    .controller_rsp_write   (controller_rsp_write),
    .controller_rsp_data    (controller_rsp_data),
    .controller_rsp_tag     (controller_rsp_tag),
    .controller_rsp_last    (controller_rsp_last),
    .controller_rsp_pop     (controller_rsp_pop),
    .lookup_valid           (lookup_valid),
    .lookup_write           (lookup_write),
    .lookup_addr            (lookup_addr),
    .lookup_key             (lookup_key),
    .cache_start            (cache_start),
    .cache_hit              (cache_hit),
    .cache_done             (cache_done),
    .cache_major            (cache_major),
    .cache_minor            (cache_minor),
    .cache_failed           (cache_failed),
    .cache_overflow         (cache_overflow),
    .cache_idle             (cache_idle),
    .cache_track_alloc      (cache_track_alloc),
    .cache_track_data       (cache_track_data),
    .cache_track_addr       (cache_track_addr),
    .cache_request_valid    (cache_request_valid),
    .cache_request_write    (cache_request_write),
    .cache_request_addr     (cache_request_addr),
    .cache_request_entry    (cache_request_entry),
    .cache_request_block    (cache_request_block),
    .cache_request_taken    (cache_request_taken),
    .fill_valid             (fill_valid),
    .fill_beat              (fill_beat),
    .fill_data              (fill_data),
    .invalidate             (invalidate),
    .block_tag_request      (block_tag_request),
    .block_page             (block_page),
    .block_checked          (block_checked),
    .block_good             (block_good),
    .track_alloc            (track_alloc),
    .track_addr             (track_addr),
    .track_slot_owned       (track_slot_owned),
    .track_slot             (track_slot),
    .track_index            (track_index),
    .tracker_full           (tracker_full),
    .track_release          (track_release),
    .track_release_index    (track_release_index),
    .read_check_addr        (read_check_addr),
    .read_check_slot        (read_check_slot),
    .head_slot              (head_slot),
    .read_blocked           (query_hit),
    .read_answered          (query_was_read),
    .reads_pending          (reads_pending),
    .seq_busy               (seq_busy),
    .seq_offer_valid        (seq_offer_valid),
    .seq_offer_block        (seq_offer_block),
    .seq_offer_taken        (seq_offer_taken),
    .seq_pad_valid          (seq_pad_valid),
    .update_data            (update_data),
    .seq_clear_request      (seq_clear_request),
    .seq_clear_grant        (seq_clear_grant),
    .seq_cipher_valid       (seq_cipher_valid),
    .seq_cipher_buffer      (seq_cipher_buffer),
    .seq_cipher_half        (seq_cipher_half),
    .seq_hash_request       (seq_hash_request),
    .seq_hash_buffer        (seq_hash_buffer),
    .seq_hash_queued        (seq_hash_queued),
    .seq_hash_queued_buffer (seq_hash_queued_buffer),
    .seq_result_valid       (seq_result_valid),
    .seq_result_new         (seq_result_new),
    .seq_result_buffer      (seq_result_buffer),
    .seq_mask_bus           (seq_mask_bus),
    .seq_read_valid         (seq_read_valid),
    .seq_read_addr          (seq_read_addr),
    .seq_read_buffer        (seq_read_buffer),
    .seq_read_taken         (seq_read_taken),
    .seq_write_valid        (seq_write_valid),
    .seq_write_addr         (seq_write_addr),
    .seq_write_buffer       (seq_write_buffer),
    .seq_write_tag          (seq_write_tag),
    .seq_write_taken        (seq_write_taken),
    .seq_write_acked        (seq_write_acked),
    .seq_buffer_data        (seq_buffer_data),
    .seq_buffer_line        (seq_buffer_line),
    .seq_buffer_minor       (seq_buffer_minor),
    .seq_page               (seq_page),
    .seq_major_old          (seq_major_old),
    .seq_major_new          (seq_major_new),
    .seq_key                (seq_key),
    .seq_line_failed        (seq_line_failed),
    .cipher_valid           (cipher_valid),
    .cipher_ready           (cipher_ready),
    .cipher_block           (cipher_block),
    .cipher_id              (cipher_id),
    .cipher_key_select      (cipher_key_select),
    .pad_valid              (pad_valid),
    .pad_block              (pad_block),
    .pad_id                 (pad_id),
    .step_valid             (step_valid),
    .step_ready             (step_ready),
    .step_first             (step_first),
    .step_last              (step_last),
    .step_word              (step_word),
    .step_id                (step_id),
    .hash_key_select        (hash_key_select),
    .hash_done              (hash_done),
    .hash_value             (hash_value),
    .ctr_base               (ctr_base),
    .init_pages             (init_pages),
    .init_start             (init_start),
    .load_pending           (load_pending),
    .drained                (drained),
    .slots_clear            (slots_clear),
    .init_busy              (init_busy),
    .fail_events            (fail_events),
    .read_done              (read_done),
    .write_done             (write_done)
  );

  aes_pad #(
    .ROUND_STAGES (ROUND_STAGES)
  ) u_aes_pad (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (cipher_valid),
    .in_ready  (cipher_ready),
    .in_block  (cipher_block),
    .in_key    (cipher_key),
    .in_id     (cipher_id),
    .out_valid (pad_valid),
    .out_block (pad_block),
    .out_id    (pad_id)
  );

  line_hash u_line_hash (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_first (step_first),
    .step_last  (step_last),
    .step_word  (step_word),
    .hash_key   (hash_key),
    .step_id    (step_id),
    .done_valid (hash_done),
    .done_hash  (hash_value),
    .done_id    (hash_done_id)
  );

  slice_regs u_slice_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rvalid        (reg_rvalid),
    .reg_rdata         (reg_rdata),
    .cipher_key_select (cipher_key_select),
    .cipher_key        (cipher_key),
    .hash_key_select   (hash_key_select),
    .hash_key          (hash_key),
    .ctr_base          (ctr_base),
    .init_pages        (init_pages),
    .init_start        (init_start),
    .load_pending      (load_pending),
    .drained           (drained),
    .slots_clear       (slots_clear),
    .init_busy         (init_busy),
    .reenc_busy        (seq_busy),
    .fail_events       (fail_events),
    .read_done         (read_done),
    .write_done        (write_done),
    .miss_event        (cache_miss),
    .reenc_done        (reenc_done)
  );

endmodule
