--- a/rtl/fill_line_queue.v
+++ b/rtl/fill_line_queue.v
@@ -201,11 +201,19 @@
     end
 
     // Status counters
+    // Each counter stops at 255, so that a driver polling STATUS can tell a
+    // large count from one that wrapped. The duplicate counter's double step
+    // from 254 also ends at 255.
     wire [7:0] installed_plus = installed + 8'd1;
     wire [7:0] drop_full_plus = drop_full + 8'd1;
     wire [7:0] drop_overflow_plus = drop_overflow + 8'd1;
     wire [7:0] drop_duplicate_plus = drop_duplicate + 8'd1;
     wire [7:0] drop_duplicate_plus_two = drop_duplicate + 8'd2;
+    wire installed_full = &installed;
+    wire drop_full_full = &drop_full;
+    wire drop_overflow_full = &drop_overflow;
+    wire drop_duplicate_full = &drop_duplicate;
+    wire drop_duplicate_high = &drop_duplicate[7:1];
 
     always @(posedge clk) begin
         if (rst) begin
@@ -214,18 +222,20 @@
             drop_overflow <= 8'd0;
             drop_duplicate <= 8'd0;
         end else begin
-            if (write_done & write_installed & ~flush) begin
+            if (write_done & write_installed & ~flush & ~installed_full) begin
                 installed <= installed_plus;
             end
-            if (close_full) begin
+            if (close_full & ~drop_full_full) begin
                 drop_full <= drop_full_plus;
             end
-            if (line_close & line_overflow) begin
+            if (line_close & line_overflow & ~drop_overflow_full) begin
                 drop_overflow <= drop_overflow_plus;
             end
-            if (close_duplicate & probe_drop) begin
+            if (close_duplicate & probe_drop & drop_duplicate_high) begin
+                drop_duplicate <= 8'd255;
+            end else if (close_duplicate & probe_drop) begin
                 drop_duplicate <= drop_duplicate_plus_two;
-            end else if (close_duplicate | probe_drop) begin
+            end else if ((close_duplicate | probe_drop) & ~drop_duplicate_full) begin
                 drop_duplicate <= drop_duplicate_plus;
             end
         end
