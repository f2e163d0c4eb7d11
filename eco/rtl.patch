diff -ruN a/rtl/fill_line_queue.v b/rtl/fill_line_queue.v
--- a/rtl/fill_line_queue.v
+++ b/rtl/fill_line_queue.v
@@ -10,6 +10,7 @@
     input  wire                        rst,
     input  wire                        scan_en,
     input  wire                        flush,
+    input  wire                        cache_disable,
     input  wire                        line_ending,
     input  wire                        line_close,
     input  wire                        line_overflow,
@@ -149,7 +150,9 @@
             assign push_into[e] = push & push_target[e];
             assign write_into[e] = issue_write & (head == e);
             assign freed[e] = (write_free & (s2_entry == e)) | (probe_drop & (head == e));
-            assign occupied_next[e] = ~flush & (push_into[e] | (occupied[e] & ~freed[e]));
+            // While the cache is disabled a line that would be pushed is dropped without a count.
+            // The duplicate and full checks ahead of it still count as usual.
+            assign occupied_next[e] = ~flush & ((push_into[e] & ~cache_disable) | (occupied[e] & ~freed[e]));
         end
     endgenerate
 
diff -ruN a/rtl/fill_packer.v b/rtl/fill_packer.v
--- a/rtl/fill_packer.v
+++ b/rtl/fill_packer.v
@@ -12,6 +12,7 @@
     input  wire                        rst,
     input  wire                        scan_en,
     input  wire                        flush,
+    input  wire                        cache_disable,
     input  wire                        fill_valid,
     input  wire [47:0]                 fill_addr,
     input  wire                        fill_start,
@@ -306,6 +307,7 @@
         .rst(rst),
         .scan_en(scan_en),
         .flush(flush),
+        .cache_disable(cache_disable),
         .line_ending(f2_valid & f2_end),
         .line_close(group_applies & f2_end),
         .line_overflow(overflow_next),
diff -ruN a/rtl/sensor_if.v b/rtl/sensor_if.v
--- a/rtl/sensor_if.v
+++ b/rtl/sensor_if.v
@@ -3,7 +3,9 @@
 // performed against the register map in the first cycle in which its
 // synchronized copy is high, and the acknowledge then stays high until the
 // request has fallen. Writing bit 0 of CACHE_CTRL sends a one-cycle flush
-// pulse to the cache.
+// pulse to the cache, and bit 1 of every CACHE_CTRL write is kept as DISABLE.
+// The grant register needs DISABLE a cycle early, so its next value goes out
+// beside it.
 module sensor_if (
     input  wire        clk,
     input  wire        rst,
@@ -19,6 +21,8 @@
     output reg  [31:0] xrdata,
     output reg  [8:0]  sensor_ctrl,
     output reg         flush,
+    output reg         cache_disable,
+    output wire        cache_disable_next,
     output wire        ring_pending
 );
 
@@ -91,6 +95,18 @@
             flush <= write_access & (address == ADDR_CACHE_CTRL) & xword[0];
     end
 
+    // Cache disable
+    wire cache_ctrl_write = write_access & (address == ADDR_CACHE_CTRL);
+
+    assign cache_disable_next = cache_ctrl_write ? xword[1] : cache_disable;
+
+    always @(posedge clk) begin
+        if (rst)
+            cache_disable <= 1'b0;
+        else
+            cache_disable <= cache_disable_next;
+    end
+
     // Read data
     reg [31:0] read_value;
     wire       read_clk;
@@ -99,6 +115,7 @@
         case (address)
             ADDR_SENSOR_CTRL:    read_value = {23'd0, sensor_ctrl};
             ADDR_SENSOR_READING: read_value = {19'd0, reading_q};
+            ADDR_CACHE_CTRL:     read_value = {30'd0, cache_disable, 1'b0};
             ADDR_STATUS:         read_value = status;
             default:             read_value = 32'd0;
         endcase
diff -ruN a/rtl/tag_lookup.v b/rtl/tag_lookup.v
--- a/rtl/tag_lookup.v
+++ b/rtl/tag_lookup.v
@@ -11,6 +11,8 @@
     input  wire         scan_en,
     input  wire         stall,
     input  wire         flush,
+    input  wire         cache_disable,
+    input  wire         cache_disable_next,
 
     input  wire         fetch_valid,
     input  wire [47:0]  fetch_addr,
@@ -59,7 +61,7 @@
         if (rst)
             grant_request <= 1'b0;
         else
-            grant_request <= want_next;
+            grant_request <= want_next & ~cache_disable_next;
     end
 
     assign grant = grant_request & ~stall & ~rst;
@@ -352,7 +354,7 @@
         s2_entry_reg <= s1_entry;
         s2_way_reg <= s1_is_write ? s1_way : hit_way;
         s2_count_reg <= s1_is_write ? s1_count : hit_count;
-        s2_hit_reg <= s1_lookup & s1_any_match & ~flush;
+        s2_hit_reg <= s1_lookup & s1_any_match & ~flush & ~cache_disable;
     end
 
     // S2 outputs
diff -ruN a/rtl/uop_cache.v b/rtl/uop_cache.v
--- a/rtl/uop_cache.v
+++ b/rtl/uop_cache.v
@@ -60,6 +60,8 @@
     wire crossbar_busy;
     wire skid_busy;
     wire flush;
+    wire cache_disable;
+    wire cache_disable_next;
     wire ring_pending;
 
     // Region clock gates
@@ -142,6 +144,7 @@
         .rst             (core_rst),
         .scan_en         (scan_en),
         .flush           (flush),
+        .cache_disable   (cache_disable),
         .fill_valid      (fill_valid),
         .fill_addr       (fill_addr),
         .fill_start      (fill_start),
@@ -182,6 +185,8 @@
         .scan_en         (scan_en),
         .stall           (stall),
         .flush           (flush),
+        .cache_disable      (cache_disable),
+        .cache_disable_next (cache_disable_next),
         .fetch_valid     (fetch_valid),
         .fetch_addr      (fetch_addr),
         .fetch_ready     (fetch_ready),
@@ -309,6 +314,8 @@
         .xrdata         (xrdata),
         .sensor_ctrl    (sensor_ctrl),
         .flush          (flush),
+        .cache_disable  (cache_disable),
+        .cache_disable_next (cache_disable_next),
         .ring_pending   (ring_pending)
     );
 
