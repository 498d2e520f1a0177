diff --git a/rtl/mee_slice.sv b/rtl/mee_slice.sv
index c8b9015..bdf29cd 100644
--- a/rtl/mee_slice.sv
+++ b/rtl/mee_slice.sv
@@ -347,6 +347,8 @@ module mee_slice #(
   logic               slots_clear;
   logic               init_busy;
   logic [1:0]         fail_events;
+  logic [5:0]         fail_line;
+  logic [1:0]         fail_key;
   logic               read_done;
   logic               write_done;
 
@@ -570,6 +572,8 @@ module mee_slice #(
     .slots_clear            (slots_clear),
     .init_busy              (init_busy),
     .fail_events            (fail_events),
+    .fail_line              (fail_line),
+    .fail_key               (fail_key),
     .read_done              (read_done),
     .write_done             (write_done)
   );
@@ -629,6 +633,8 @@ module mee_slice #(
     .init_busy         (init_busy),
     .reenc_busy        (seq_busy),
     .fail_events       (fail_events),
+    .fail_line         (fail_line),
+    .fail_key          (fail_key),
     .read_done         (read_done),
     .write_done        (write_done),
     .miss_event        (cache_miss),
diff --git a/rtl/slice_ctrl.sv b/rtl/slice_ctrl.sv
index 35833e7..20a75ee 100644
--- a/rtl/slice_ctrl.sv
+++ b/rtl/slice_ctrl.sv
@@ -152,6 +152,8 @@ module slice_ctrl (
   output logic              slots_clear,
   output logic              init_busy,
   output logic [1:0]        fail_events,
+  output logic [5:0]        fail_line,
+  output logic [1:0]        fail_key,
   output logic              read_done,
   output logic              write_done
 );
@@ -337,6 +339,7 @@ module slice_ctrl (
   logic              head_failed;
   logic              response_go;
   logic              response_final;
+  logic              read_failed;
 
   // Counter-block tags
   block_state_t      block_state;
@@ -1088,8 +1091,13 @@ module slice_ctrl (
 
   assign read_done = response_final && !head_write_done;
   assign write_done = response_final && head_write_done;
+  assign read_failed = response_final && head_read_done && head_failed;
   // The sequencer and a counter-block fetch never run at once, since the cache waits for the re-encryption
-  assign fail_events = {1'b0, response_final && head_read_done && head_failed} + {1'b0, seq_line_failed || block_failed};
+  assign fail_events = {1'b0, read_failed} + {1'b0, seq_line_failed || block_failed};
+
+  // Choose the failure to record: the read's, then the fetching lookup's, then the sequencer's line
+  assign fail_line = read_failed ? slot_addr[head][5:0] : (block_failed ? lookup_addr[5:0] : seq_write_addr[5:0]);
+  assign fail_key = read_failed ? slot_key[head] : (block_failed ? lookup_key : seq_key);
 
   // Older reads must reach the controller before the sequencer rewrites their lines
   always_comb begin
diff --git a/rtl/slice_regs.sv b/rtl/slice_regs.sv
index c4f33e2..049ff49 100644
--- a/rtl/slice_regs.sv
+++ b/rtl/slice_regs.sv
@@ -27,6 +27,8 @@ module slice_regs (
   input  logic         init_busy,
   input  logic         reenc_busy,
   input  logic [1:0]   fail_events,
+  input  logic [5:0]   fail_line,
+  input  logic [1:0]   fail_key,
   input  logic         read_done,
   input  logic         write_done,
   input  logic         miss_event,
@@ -61,6 +63,11 @@ module slice_regs (
   logic [31:0]  read_value;
   logic [7:0]   fail_count;
   logic [8:0]   fail_sum;
+  logic         record_clear;
+  logic         record_load;
+  logic         record_seen;
+  logic [5:0]   record_line;
+  logic [1:0]   record_slot;
   logic [31:0]  read_lines;
   logic [31:0]  write_lines;
   logic [31:0]  ctr_misses;
@@ -216,12 +223,33 @@ module slice_regs (
     end
   end
 
+  // Record the first failure since the last clear
+  // A failure counted in the cycle of a clear is recorded, as if the clear came first.
+  assign record_clear = access_valid && access_write && (access_addr == STATUS) && key_wdata[16];
+  assign record_load = (fail_events != 2'd0) && (!record_seen || record_clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_seen <= 1'b0;
+      record_line <= '0;
+      record_slot <= '0;
+    end else if (record_load) begin
+      record_seen <= 1'b1;
+      record_line <= fail_line;
+      record_slot <= fail_key;
+    end else if (record_clear) begin
+      record_seen <= 1'b0;
+      record_line <= '0;
+      record_slot <= '0;
+    end
+  end
+
   // Read data and acknowledge
   always_comb begin
     case (access_addr)
       CTR_BASE: read_value = {26'd0, ctr_base};
       INIT_PAGES: read_value = {11'd0, init_pages};
-      STATUS: read_value = {21'd0, load_pending, reenc_busy, init_busy, fail_count};
+      STATUS: read_value = {7'd0, record_slot, record_line, record_seen, 5'd0, load_pending, reenc_busy, init_busy, fail_count};
       READ_LINES: read_value = read_lines;
       WRITE_LINES: read_value = write_lines;
       CTR_MISSES: read_value = ctr_misses;
