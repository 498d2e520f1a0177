diff --git a/rtl/ctr_cache.sv b/rtl/ctr_cache.sv
index 4371256..d49ae1e 100644
--- a/rtl/ctr_cache.sv
+++ b/rtl/ctr_cache.sv
@@ -10,6 +10,7 @@ module ctr_cache (
   input  logic         lookup_valid,
   input  logic         lookup_write,
   input  logic [25:0]  lookup_addr,
+  input  logic [1:0]   lookup_key,
   output logic         lookup_start,
   output logic         lookup_hit,
   output logic         lookup_done,
@@ -22,9 +23,12 @@ module ctr_cache (
   output logic         track_alloc,
   output logic         track_data,
   output logic [26:0]  track_addr,
+  output logic         track_yield,
   output logic         probe_active,
   output logic [26:0]  probe_addr,
   input  logic         probe_hit,
+  output logic         page_query,
+  input  logic         page_hit,
 
   output logic         request_valid,
   output logic         request_write,
@@ -43,10 +47,13 @@ module ctr_cache (
 
   output logic         overflow,
   output logic [19:0]  overflow_page,
+  output logic [1:0]   overflow_key,
   input  logic         reenc_granted,
   output logic         reenc_start,
   output logic [511:0] reenc_block,
-  input  logic         reenc_done,
+  input  logic         reenc_busy,
+  input  logic [6:0]   reenc_line,
+  input  logic         drain_hold,
 
   output logic         miss,
   output logic         idle
@@ -68,8 +75,7 @@ module ctr_cache (
     CHECK,
     TAG_WRITE,
     FAILED,
-    OVERFLOW,
-    REENC
+    OVERFLOW
   } state_t;
 
   // Minor fields that overlap data macro k
@@ -85,6 +91,7 @@ module ctr_cache (
   logic         req_write;
   logic [19:0]  req_page;
   logic [5:0]   req_line;
+  logic [1:0]   req_key;
   logic [5:0]   req_set;
   logic [13:0]  req_tag;
   logic [1:0]   hit_way;
@@ -94,6 +101,10 @@ module ctr_cache (
   logic [6:0]   ctr_minor;
   logic [6:0]   next_minor;
   logic         minor_full;
+  logic         minor_high;
+  logic         early_start;
+  logic         stall_clear;
+  logic         reread;
   logic         write_pending;
   logic         probe_settled;
 
@@ -142,14 +153,28 @@ module ctr_cache (
   assign req_set = req_page[5:0];
   assign req_tag = req_page[19:6];
 
-  // Start one lookup at a time, a write only with a free tracker entry
-  assign lookup_start = (state == IDLE) && lookup_valid && !(lookup_write && tracker_full) && !invalidate;
+  // Start one lookup at a time, a write only with a free tracker entry, and during a re-encryption only
+  // on a line that the sequencer has passed. Outside a re-encryption the registered test is bypassed, so
+  // that a hit keeps its five cycles.
+  assign lookup_start = (state == IDLE) && lookup_valid && !(lookup_write && tracker_full) && !invalidate && (!reenc_busy || stall_clear);
 
   always_ff @(posedge clk) begin
     if (lookup_start) begin
       req_write <= lookup_write;
       req_page <= lookup_addr[25:6];
       req_line <= lookup_addr[5:0];
+      req_key <= lookup_key;
+    end
+  end
+
+  // Test the waiting request against the page and the sequencer's position a cycle ahead. Register a
+  // stall in every cycle that is not idle, the stop up to its renewal included, because the lookup
+  // pointer moves at a delivery and the position shows the last run's 64 until the renewal.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_clear <= 1'b0;
+    end else begin
+      stall_clear <= (state == IDLE) && lookup_valid && (lookup_addr[25:6] == req_page) && ({1'b0, lookup_addr[5:0]} < reenc_line);
     end
   end
 
@@ -221,7 +246,19 @@ module ctr_cache (
     end
   end
 
-  assign data_read = (state == DATA) || (state == BACK_READ);
+  // Ask the tracker about the write's page in cycle 4, for the early start in cycle 5
+  assign page_query = (state == SELECT) && req_write;
+
+  // Start the page early from minor 124, while another write to it is tracked and nothing holds the test
+  assign minor_high = (ctr_minor >= 7'd123);
+  assign early_start = req_write && minor_high && page_hit && !reenc_busy && !drain_hold;
+
+  // Read the block again after the trigger's own minor write, so that the renewal snapshots it
+  always_ff @(posedge clk) begin
+    reread <= (state == DELIVER);
+  end
+
+  assign data_read = (state == DATA) || (state == BACK_READ) || ((state == OVERFLOW) && reread);
   assign minor_write = (state == DELIVER) && req_write && !minor_full;
   assign fill_write = (state == FILL) && fill_valid;
   assign renew_write = (state == OVERFLOW) && reenc_granted;
@@ -282,7 +319,7 @@ module ctr_cache (
           state <= DELIVER;
         end
         DELIVER: begin
-          state <= minor_full ? OVERFLOW : IDLE;
+          state <= (minor_full || early_start) ? OVERFLOW : IDLE;
         end
         VICTIM: begin
           if (!victim_dirty) begin
@@ -332,11 +369,6 @@ module ctr_cache (
         end
         OVERFLOW: begin
           if (reenc_granted) begin
-            state <= REENC;
-          end
-        end
-        REENC: begin
-          if (reenc_done) begin
             state <= IDLE;
           end
         end
@@ -427,6 +459,9 @@ module ctr_cache (
   assign track_alloc = victim_alloc || minor_write;
   assign track_data = minor_write;
   assign track_addr = minor_write ? {1'b0, req_page, req_line} : {1'b1, ctr_base, victim_page};
+  // Leave the tracker to the sequencer's writes only while no lookup runs or can start, because a write
+  // lookup checks for a free entry at its start and takes it five cycles later
+  assign track_yield = ((state == IDLE) && !stall_clear) || (state == OVERFLOW);
   assign probe_active = (state == FETCH_WAIT);
   assign probe_addr = {1'b1, ctr_base, req_page};
 
@@ -444,6 +479,7 @@ module ctr_cache (
   // Re-encryption of the page
   assign overflow = (state == OVERFLOW);
   assign overflow_page = req_page;
+  assign overflow_key = req_key;
   assign reenc_start = renew_write;
   assign reenc_block = read_block;
 
@@ -454,4 +490,12 @@ module ctr_cache (
   assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !track_alloc || !tracker_full);
   cover property (@(posedge clk) disable iff (!rst_n) $past(write_pending) && lookup_start);
 
+  // The renewal snapshots the re-read words
+  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !renew_write || (!reread && !$past(reread)));
+
+  // Stall after the renewal, and admit only passed lines of the page during a run
+  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !$past(renew_write) || !stall_clear);
+  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(lookup_start && reenc_busy) || ((lookup_addr[25:6] == req_page) && ({1'b0, lookup_addr[5:0]} < reenc_line)));
+  cover property (@(posedge clk) disable iff (!rst_n) lookup_start && reenc_busy && lookup_write);
+
 endmodule
diff --git a/rtl/mee_slice.sv b/rtl/mee_slice.sv
index bdf29cd..ee9745e 100644
--- a/rtl/mee_slice.sv
+++ b/rtl/mee_slice.sv
@@ -180,8 +180,10 @@ module mee_slice #(
   logic         cache_track_alloc;
   logic         cache_track_data;
   logic [26:0]  cache_track_addr;
+  logic         cache_track_yield;
   logic         cache_probe_active;
   logic [26:0]  cache_probe_addr;
+  logic         cache_page_query;
   logic         cache_request_valid;
   logic         cache_request_write;
   logic [26:0]  cache_request_addr;
@@ -198,10 +200,13 @@ module mee_slice #(
   logic         block_good;
   logic         cache_overflow;
   logic [19:0]  overflow_page;
+  logic [1:0]   overflow_key;
   logic         reenc_granted;
   logic         reenc_start;
   logic [511:0] reenc_block;
   logic         reenc_done;
+  logic         seq_busy;
+  logic [6:0]   seq_line_pointer;
   logic         cache_miss;
   logic         cache_idle;
   logic         invalidate;
@@ -223,10 +228,11 @@ module mee_slice #(
   logic         query_read;
   logic         query_hit;
   logic         query_was_read;
+  logic         page_hit;
   logic         seq_probe_active;
   logic         tracker_empty;
 
-  // Lookup key slot of the triggering write
+  // Key slot of the lookup
   logic [1:0]   lookup_key;
 
   ctr_cache u_ctr_cache (
@@ -238,6 +244,7 @@ module mee_slice #(
     .lookup_valid  (lookup_valid),
     .lookup_write  (lookup_write),
     .lookup_addr   (lookup_addr),
+    .lookup_key    (lookup_key),
     .lookup_start  (cache_start),
     .lookup_hit    (cache_hit),
     .lookup_done   (cache_done),
@@ -249,9 +256,12 @@ module mee_slice #(
     .track_alloc   (cache_track_alloc),
     .track_data    (cache_track_data),
     .track_addr    (cache_track_addr),
+    .track_yield   (cache_track_yield),
     .probe_active  (cache_probe_active),
     .probe_addr    (cache_probe_addr),
     .probe_hit     (query_hit),
+    .page_query    (cache_page_query),
+    .page_hit      (page_hit),
     .request_valid (cache_request_valid),
     .request_write (cache_request_write),
     .request_addr  (cache_request_addr),
@@ -267,17 +277,19 @@ module mee_slice #(
     .block_good    (block_good),
     .overflow      (cache_overflow),
     .overflow_page (overflow_page),
+    .overflow_key  (overflow_key),
     .reenc_granted (reenc_granted),
     .reenc_start   (reenc_start),
     .reenc_block   (reenc_block),
-    .reenc_done    (reenc_done),
+    .reenc_busy    (seq_busy),
+    .reenc_line    (seq_line_pointer),
+    .drain_hold    (fab_hold),
     .miss          (cache_miss),
     .idle          (cache_idle)
   );
 
   // Re-encryption sequencer
   logic               reads_pending;
-  logic               seq_busy;
   logic [26:0]        seq_probe_addr;
   logic               seq_offer_valid;
   logic [127:0]       seq_offer_block;
@@ -315,7 +327,6 @@ module mee_slice #(
   logic [63:0]        seq_major_new;
   logic [1:0]         seq_key;
   logic               seq_line_failed;
-  logic [6:0]         seq_line_pointer;
 
   // Cipher and hash
   logic               cipher_valid;
@@ -352,10 +363,12 @@ module mee_slice #(
   logic               read_done;
   logic               write_done;
 
-  // One tracker question a cycle: the cache fetch, the sequencer's line or the next slot read.
-  // The cache and the sequencer never ask at once.
-  assign query_addr = cache_probe_active ? cache_probe_addr : (seq_probe_active ? seq_probe_addr : read_check_addr);
-  assign query_read = !cache_probe_active && !seq_probe_active;
+  // One tracker question a cycle: the cache fetch, the sequencer's line, the cache's page question or the
+  // next slot read. The cache and the sequencer never ask at once. The page question takes the cache's
+  // registered page, which it also sends to the sequencer, and leaves the read check's line offset on the
+  // port, since the tracker's page answer does not read it.
+  assign query_addr = cache_probe_active ? cache_probe_addr : (seq_probe_active ? seq_probe_addr : (cache_page_query ? {1'b0, overflow_page, read_check_addr[5:0]} : read_check_addr));
+  assign query_read = !cache_probe_active && !seq_probe_active && !cache_page_query;
 
   wr_tracker u_wr_tracker (
     .clk              (clk),
@@ -375,6 +388,7 @@ module mee_slice #(
     .head_slot        (head_slot),
     .query_hit        (query_hit),
     .query_was_read   (query_was_read),
+    .page_hit         (page_hit),
     .empty            (tracker_empty)
   );
 
@@ -387,7 +401,7 @@ module mee_slice #(
     .granted            (reenc_granted),
     .start              (reenc_start),
     .start_page         (overflow_page),
-    .start_key          (lookup_key),
+    .start_key          (overflow_key),
     .start_block        (reenc_block),
     .done               (reenc_done),
     .busy               (seq_busy),
@@ -482,6 +496,7 @@ module mee_slice #(
     .cache_track_alloc      (cache_track_alloc),
     .cache_track_data       (cache_track_data),
     .cache_track_addr       (cache_track_addr),
+    .cache_track_yield      (cache_track_yield),
     .cache_request_valid    (cache_request_valid),
     .cache_request_write    (cache_request_write),
     .cache_request_addr     (cache_request_addr),
@@ -641,4 +656,10 @@ module mee_slice #(
     .reenc_done        (reenc_done)
   );
 
+  // Keep the sequencer's write entries inside its busy state, since they hold data addresses and the
+  // trigger's page question would take them
+  for (genvar e = 0; e < 16; e++) begin : g_seq_entry
+    assert property (@(posedge clk) disable iff (!reset_n) $past(reset_n) && $past(reset_n, 2) |-> seq_busy || !u_wr_tracker.entry_valid[e] || u_wr_tracker.entry_slot_owned[e] || u_wr_tracker.entry_addr[e][26]);
+  end
+
 endmodule
diff --git a/rtl/slice_ctrl.sv b/rtl/slice_ctrl.sv
index 20a75ee..9c5f963 100644
--- a/rtl/slice_ctrl.sv
+++ b/rtl/slice_ctrl.sv
@@ -52,6 +52,7 @@ module slice_ctrl (
   input  logic              cache_track_alloc,
   input  logic              cache_track_data,
   input  logic [26:0]       cache_track_addr,
+  input  logic              cache_track_yield,
   input  logic              cache_request_valid,
   input  logic              cache_request_write,
   input  logic [26:0]       cache_request_addr,
@@ -247,7 +248,9 @@ module slice_ctrl (
   // Cipher
   logic              slot_offer;
   logic [2:0]        offer_slot;
+  logic              slot_pick;
   logic              slot_issue;
+  logic              seq_turn;
 
   // Read port
   logic [255:0]      line_half [32];
@@ -677,19 +680,32 @@ module slice_ctrl (
   assign lookup_addr = slot_addr[lookup_pointer];
   assign lookup_key = slot_key[lookup_pointer];
 
-  // Cipher blocks in slot order, the sequencer only when no slot has one
+  // Cipher blocks in slot order, taking turns with the sequencer
   assign offer_slot = cipher_pointer;
   assign slot_offer = busy[offer_slot] && counted[offer_slot] && !unwritten[offer_slot] && (issued[offer_slot] != 3'd5) && (has_data[offer_slot] || (issued[offer_slot] < 3'd2));
   // A counter-block tag goes first, because every lookup waits for it
   assign block_offer = (block_state == BLOCK_CIPHER);
   assign cipher_valid = block_offer || slot_offer || seq_offer_valid;
 
+  // Give the sequencer the next block after a slot's, so that requests during a run never starve it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seq_turn <= 1'b0;
+    end else if (seq_offer_taken) begin
+      seq_turn <= 1'b0;
+    end else if (slot_issue) begin
+      seq_turn <= 1'b1;
+    end
+  end
+
+  assign slot_pick = slot_offer && !(seq_offer_valid && seq_turn);
+
   always_comb begin
     if (block_offer) begin
       cipher_block = {block_hash, 7'd0, ctr_base, tag_page, slice_id, COUNTER_BLOCK, 25'd0};
       cipher_id = {3'd0, COUNTER_BLOCK};
       cipher_key_select = COUNTER_KEY;
-    end else if (slot_offer) begin
+    end else if (slot_pick) begin
       cipher_block = {slot_major[offer_slot], slot_minor[offer_slot], slot_addr[offer_slot], slice_id, issued[offer_slot], 25'd0};
       cipher_id = {offer_slot, issued[offer_slot]};
       cipher_key_select = {1'b0, slot_key[offer_slot]};
@@ -700,8 +716,8 @@ module slice_ctrl (
     end
   end
 
-  assign slot_issue = !block_offer && slot_offer && cipher_ready;
-  assign seq_offer_taken = !block_offer && !slot_offer && seq_offer_valid && cipher_ready;
+  assign slot_issue = !block_offer && slot_pick && cipher_ready;
+  assign seq_offer_taken = !block_offer && !slot_pick && seq_offer_valid && cipher_ready;
 
   // Read port: one line-buffer half a cycle
   always_comb begin
@@ -889,7 +905,7 @@ module slice_ctrl (
   assign pick_slot_read = issue_ok && !cache_request_valid && !init_write_valid && slot_read_ready;
   assign pick_seq_read = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && seq_read_valid;
   assign pick_slot_write = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && !seq_read_valid && slot_write_ready;
-  assign pick_seq_write = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && !seq_read_valid && !slot_write_ready && seq_write_valid && !tracker_full;
+  assign pick_seq_write = issue_ok && !cache_request_valid && !init_write_valid && !slot_read_ready && !seq_read_valid && !slot_write_ready && seq_write_valid && !tracker_full && cache_track_yield;
 
   assign request_new = pick_cache || pick_init || pick_slot_read || pick_seq_read || pick_slot_write || pick_seq_write;
   assign port_for_request = pick_slot_write || pick_seq_write || (second_pending && controller_req_ready && ((second_source == FROM_SLOT) || (second_source == FROM_SEQ)));
@@ -1092,7 +1108,7 @@ module slice_ctrl (
   assign read_done = response_final && !head_write_done;
   assign write_done = response_final && head_write_done;
   assign read_failed = response_final && head_read_done && head_failed;
-  // The sequencer and a counter-block fetch never run at once, since the cache waits for the re-encryption
+  // The sequencer and a counter-block fetch never run at once, since no lookup misses during a re-encryption
   assign fail_events = {1'b0, read_failed} + {1'b0, seq_line_failed || block_failed};
 
   // Choose the failure to record: the read's, then the fetching lookup's, then the sequencer's line
@@ -1244,6 +1260,7 @@ module slice_ctrl (
   cover property (@(posedge clk) disable iff (!rst_n) $past(cache_start, 5) && $past(cache_hit, 4) && !$past(lookup_write, 4) && counted[$past(lookup_pointer, 4)]);
 
   assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(cache_track_alloc && pick_seq_write));
+  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(seq_line_failed && block_failed));
   assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(result_valid && result_pending && !result_apply));
   assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !controller_rsp_valid || (pending_count != 5'd0));
   assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !ack_pop || (controller_rsp_write && controller_rsp_last));
diff --git a/rtl/wr_tracker.sv b/rtl/wr_tracker.sv
index d94d5b9..d8a23ea 100644
--- a/rtl/wr_tracker.sv
+++ b/rtl/wr_tracker.sv
@@ -21,6 +21,7 @@ module wr_tracker (
   input  logic [2:0]  head_slot,
   output logic        query_hit,
   output logic        query_was_read,
+  output logic        page_hit,
   output logic        empty
 );
 
@@ -31,6 +32,7 @@ module wr_tracker (
   logic [2:0]         entry_slot [ENTRIES];
   logic [26:0]        entry_addr [ENTRIES];
   logic [ENTRIES-1:0] query_match;
+  logic [ENTRIES-1:0] page_valid;
   logic [ENTRIES-1:0] query_counts;
   logic [2:0]         read_age;
 
@@ -90,7 +92,8 @@ module wr_tracker (
     // Compare the page and the line offset apart
     assign page_match = (entry_addr[e][26:6] == query_addr[26:6]);
     assign line_match = (entry_addr[e][5:0] == query_addr[5:0]);
-    assign query_match[e] = entry_valid[e] && page_match && line_match;
+    assign page_valid[e] = entry_valid[e] && page_match;
+    assign query_match[e] = page_valid[e] && line_match;
 
     // A slot's read waits only for writes that are older than itself
     assign owner_age = entry_slot[e] - head_slot;
@@ -103,9 +106,11 @@ module wr_tracker (
     if (!rst_n) begin
       query_hit <= 1'b1;
       query_was_read <= 1'b0;
+      page_hit <= 1'b0;
     end else begin
       query_hit <= |(query_match & query_counts);
       query_was_read <= query_read;
+      page_hit <= |page_valid;
     end
   end
 
