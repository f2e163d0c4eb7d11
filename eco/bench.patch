diff -ruN a/tb/ring_master.sv b/tb/ring_master.sv
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -20,7 +20,7 @@
   bit        frame_done = 0;
   bit        frame_aborted = 0;
   bit [7:0]  returned [6];
-  bit        frame_flush = 0;
+  bit        frame_ctrl = 0;
 
   // Previous byte
   bit        last_checked = 0;
@@ -42,7 +42,8 @@
   int        retry_gap = 2;
   int        checks = 0;
   int        errors = 0;
-  int        flush_writes = 0;
+  int        ctrl_writes = 0;
+  bit [31:0] ctrl_word = 0;
 
   initial begin
     ring_rst_n = 0;
@@ -155,8 +156,12 @@
       if (frame_position >= 0) begin
         ring_in = frame_bytes[frame_position];
         last_position = frame_position;
-        if (frame_position == 5 && frame_flush && accepted)
-          flush_writes++;
+        // A CACHE_CTRL write counts from its first data byte, so that one cut short by a ring reset
+        // still opens a window.
+        if (frame_position == 2 && frame_ctrl && accepted) begin
+          ctrl_writes++;
+          ctrl_word = {frame_bytes[5], frame_bytes[4], frame_bytes[3], frame_bytes[2]};
+        end
         frame_position = frame_position == 5 ? -1 : frame_position + 1;
       end else begin
         ring_in = idle_byte();
@@ -195,7 +200,7 @@
     frame_bytes[3] = data[15:8];
     frame_bytes[4] = data[23:16];
     frame_bytes[5] = data[31:24];
-    frame_flush = header[6:5] == OP_WRITE && header[4] == 0 && header[3:0] == 0 && address == 8'h02 && data[0];
+    frame_ctrl = header[6:5] == OP_WRITE && header[4] == 0 && header[3:0] == 0 && address == 8'h02;
     frame_aborted = 0;
     frame_done = 0;
     frame_pending = 1;
@@ -206,7 +211,7 @@
     header_back = returned[0];
     address_back = returned[1];
     data_back = {returned[5], returned[4], returned[3], returned[2]};
-    frame_flush = 0;
+    frame_ctrl = 0;
   endtask
 
   // Status 0 done, 1 ended by a ring reset
diff -ruN a/tb/uop_cache_tb.sv b/tb/uop_cache_tb.sv
--- a/tb/uop_cache_tb.sv
+++ b/tb/uop_cache_tb.sv
@@ -4,9 +4,9 @@
 module uop_cache_tb;
   import uop_model_pkg::*;
 
-  localparam int FLUSH_WINDOW = 32;
-  localparam int MAX_COPIES = 160;
-  localparam int WATCHDOG_CYCLES = 60000;
+  localparam int CTRL_WINDOW = 40;
+  localparam int MAX_COPIES = 240;
+  localparam int WATCHDOG_CYCLES = 120000;
 
   localparam int PROFILE_MIXED = 0;
   localparam int PROFILE_SPREAD = 1;
@@ -153,10 +153,15 @@
   bit  core_pin_history [2] = '{1'b1, 1'b1};
   bit  rst_now = 1;
 
-  int  flush_seen = 0;
-  int  flush_window_left = 0;
-  longint flush_window_start = -1;
-  int  most_copies = 1;
+  // CACHE_CTRL writes
+  int        ctrl_seen = 0;
+  int        ctrl_window_left = 0;
+  longint    ctrl_window_start = -1;
+  bit [31:0] ctrl_word = 0;
+  bit        ctrl_optional = 0;
+  longint    ctrl_cycles [$];
+  bit        disable_now = 0;
+  int        most_copies = 1;
 
   initial begin
     uop_model first;
@@ -192,6 +197,7 @@
   bit     last_op_valid = 0;
   bit     last_delivered = 0;
   bit     result_hit [bit [47:0]];
+  bit     accept_hit [longint];
   int     latency_min = 1000;
   int     latency_max = 0;
   int     responses_fresh = 0;
@@ -252,7 +258,7 @@
       else begin
         problems.push_back(problem);
         if (trace_from >= 0 && core_cycle >= trace_from)
-          $display("trace %0d: copy %0d (flushed %b at %0d) dropped: %s", core_cycle, i, copies[i].window_flushed, copies[i].flushed_at, problem);
+          $display("trace %0d: copy %0d (written %b at %0d) dropped: %s", core_cycle, i, copies[i].window_written, copies[i].written_at, problem);
       end
     end
     if (survivors.size() == 0) begin
@@ -279,6 +285,7 @@
         if (!merged && keys[j] == key) begin
           kept[j].join_plru(copies[i]);
           kept[j].join_status(copies[i]);
+          kept[j].join_context(copies[i]);
           merged = 1;
         end
       if (!merged) begin
@@ -290,61 +297,76 @@
     if (copies.size() > most_copies)
       most_copies = copies.size();
     if (copies.size() > MAX_COPIES)
-      fail($sformatf("%0d model copies, the flush can no longer be bracketed", copies.size()));
+      fail($sformatf("%0d model copies, the CACHE_CTRL write can no longer be bracketed", copies.size()));
   endfunction
 
-  // A flush crosses from the ring at a cycle the ports do not show. Each cycle of the window forks a
-  // copy that takes the flush there, so a lookup near it may hit with the old data or miss, and
-  // copies that disagree with later responses are dropped.
+  // A CACHE_CTRL write is performed in a core cycle that the ports do not show. Each cycle of the window
+  // forks a copy that takes the write there, so a lookup near it may hit or miss, and copies that
+  // disagree with later responses are dropped. A reset inside the window may repeat the write or
+  // lose it, so the copies then take it at most once after the last reset.
   function automatic void advance_copies(inputs_t in);
     uop_model next [$];
     uop_model fork_copy;
     bit window;
     bit last;
-    window = flush_window_left > 0 && !in.rst;
-    last = flush_window_left == 1;
+    if (in.rst && ctrl_window_left > 0) begin
+      ctrl_optional = 1;
+      if (ctrl_window_left < CTRL_WINDOW)
+        ctrl_window_left = CTRL_WINDOW;
+      foreach (copies[i])
+        copies[i].window_written = 0;
+    end
+    window = ctrl_window_left > 0 && !in.rst;
+    last = ctrl_window_left == 1 && !ctrl_optional;
     foreach (copies[i]) begin
-      if (window && !copies[i].window_flushed) begin
+      copies[i].advance(in);
+      if (window && !copies[i].window_written) begin
         if (!last) begin
           fork_copy = new copies[i];
-          fork_copy.window_flushed = 1;
-          fork_copy.flushed_at = core_cycle;
-          in.flush = 1;
-          fork_copy.advance(in);
+          take_ctrl_write(fork_copy);
           next.push_back(fork_copy);
-          in.flush = 0;
-          copies[i].advance(in);
-          next.push_back(copies[i]);
-        end else begin
-          copies[i].window_flushed = 1;
-          copies[i].flushed_at = core_cycle;
-          in.flush = 1;
-          copies[i].advance(in);
-          in.flush = 0;
-          next.push_back(copies[i]);
-        end
-      end else begin
-        in.flush = 0;
-        copies[i].advance(in);
-        next.push_back(copies[i]);
+        end else
+          take_ctrl_write(copies[i]);
       end
+      next.push_back(copies[i]);
     end
     copies = next;
-    if (flush_window_left > 0) begin
-      flush_window_left--;
-      if (flush_window_left == 0) begin
-        foreach (copies[i])
-          copies[i].window_flushed = 0;
-      end
+    if (ctrl_window_left > 0) begin
+      ctrl_window_left--;
+      if (ctrl_window_left == 0)
+        close_ctrl_window();
     end
     merge_copies();
   endfunction
 
+  // After a reset the cycle no longer matters, and copies that differ only in it are merged.
+  function automatic void take_ctrl_write(uop_model model);
+    model.window_written = 1;
+    model.written_at = ctrl_optional ? -1 : core_cycle;
+    model.write_ctrl(ctrl_word);
+  endfunction
+
+  // The cycles that the surviving copies give for the write
+  function automatic void close_ctrl_window();
+    bit known;
+    ctrl_cycles.delete();
+    foreach (copies[i]) begin
+      if (copies[i].window_written) begin
+        known = 0;
+        foreach (ctrl_cycles[j])
+          if (ctrl_cycles[j] == copies[i].written_at)
+            known = 1;
+        if (!known)
+          ctrl_cycles.push_back(copies[i].written_at);
+      end
+      copies[i].window_written = 0;
+    end
+  endfunction
+
   function automatic void drive_inputs(output inputs_t in);
     group_t group;
     bit ready;
     in.rst = rst_now;
-    in.flush = 0;
 
     // Lookup port
     in.fetch_valid = 0;
@@ -435,6 +457,7 @@
       else begin
         latency = int'(core_cycle - accept_cycles[0]) - 1;
         result_hit[accept_addrs[0]] = op_hit;
+        accept_hit[accept_cycles[0]] = op_hit;
         if (verbose)
           $display("cycle %0d: lookup %h from cycle %0d: hit %b count %0d", core_cycle, accept_addrs[0], accept_cycles[0], op_hit, op_count);
         if (op_hit === 1'b1) begin
@@ -473,9 +496,9 @@
       uop_model shown;
       shown = copies[0];
       foreach (copies[i])
-        if (copies[i].flushed_at == trace_copy)
+        if (copies[i].written_at == trace_copy)
           shown = copies[i];
-      line = {line, $sformatf(" | at %0d head %0d", shown.flushed_at, shown.head())};
+      line = {line, $sformatf(" | at %0d dis %b head %0d", shown.written_at, shown.cache_disabled, shown.head())};
       for (int q = 0; q < QUEUE_DEPTH; q++)
         line = {line, $sformatf(" q%0d:%0d/%0d/%h", q, shown.queue[q].occupied, shown.queue[q].state, shown.queue[q].addr)};
       line = {line, " | S"};
@@ -497,13 +520,22 @@
       first_fill_after_reset = -1;
     end
 
-    if (ring.flush_writes != flush_seen) begin
-      flush_seen = ring.flush_writes;
-      if (flush_window_left > 0)
-        fail("a second flush was written inside the window of the first");
-      flush_window_left = FLUSH_WINDOW;
-      flush_window_start = core_cycle;
+    if (ring.ctrl_writes != ctrl_seen) begin
+      ctrl_seen = ring.ctrl_writes;
+      if (ctrl_window_left > 0)
+        fail("a second CACHE_CTRL write inside the window of the first");
+      ctrl_window_left = CTRL_WINDOW;
+      ctrl_window_start = core_cycle;
+      ctrl_word = ring.ctrl_word;
+      ctrl_optional = 0;
+    end
+    if (ctrl_window_left > 0 && !ctrl_optional && (ring_rst_n !== 1'b1 || ring.reset_left > 0)) begin
+      ctrl_optional = 1;
+      foreach (copies[i])
+        copies[i].written_at = -1;
     end
+    if (rst_now)
+      disable_now = 0;
 
     if (trace_from >= 0 && core_cycle >= trace_from && core_cycle < trace_from + 60)
       trace_cycle();
@@ -547,7 +579,7 @@
              responses_checked, hits_seen, misses_seen, cycles_checked, ring.checks, ring_values_checked);
     $display("FIGURE cycles %0d", core_cycle);
     if (most_copies > 1)
-      $display("model copies at most %0d around flushes", most_copies);
+      $display("model copies at most %0d around CACHE_CTRL writes", most_copies);
     if (ring.errors > 0)
       errors += ring.errors;
     if (responses_checked == 0 || cycles_checked == 0 || ring.checks == 0) begin
@@ -732,7 +764,7 @@
         fail("traffic did not drain");
         finish_run();
       end
-    end while (fetch_queue.size() > 0 || fill_queue.size() > 0 || !copies_quiet() || flush_window_left > 0);
+    end while (fetch_queue.size() > 0 || fill_queue.size() > 0 || !copies_quiet() || ctrl_window_left > 0);
     wait_cycles(2);
   endtask
 
@@ -781,10 +813,60 @@
     return {19'd0, 9'(ctrl), 4'b1010};
   endfunction
 
+  task automatic ctrl_write(bit [31:0] word);
+    ring_write(REG_CACHE_CTRL, word);
+    while (ctrl_window_left > 0 || ctrl_seen != ring.ctrl_writes)
+      @(posedge core_clk);
+    disable_now = word[1];
+  endtask
+
+  // Keeps DISABLE as it is
   task automatic flush_cache();
-    ring_write(REG_CACHE_CTRL, 32'h1);
-    while (flush_window_left > 0 || flush_seen != ring.flush_writes)
+    ctrl_write({30'd0, disable_now, 1'b1});
+  endtask
+
+  // CACHE_CTRL reads back DISABLE in bit 1. Copies that disagree with it are dropped.
+  task automatic check_ctrl(bit [31:0] expected, bit [31:0] alternative = 32'hffff_ffff);
+    uop_model survivors [$];
+    bit [31:0] data;
+    while (ctrl_window_left > 0)
       @(posedge core_clk);
+    ring_read(REG_CACHE_CTRL, data);
+    ring_values_checked++;
+    if (data !== expected && data !== alternative)
+      fail($sformatf("CACHE_CTRL read %h, expected %h", data, expected));
+    foreach (copies[i])
+      if (data === {30'd0, copies[i].cache_disabled, 1'b0})
+        survivors.push_back(copies[i]);
+    if (survivors.size() == 0) begin
+      fail($sformatf("CACHE_CTRL read %h, which no model copy gives", data));
+      finish_run();
+    end
+    copies = survivors;
+    disable_now = data[1];
+  endtask
+
+  // Without stalls or install slots the first lookup to miss after DISABLE is set is the one taken in
+  // cycle w-1, and after a clear it is the first to hit again.
+  int lookup_edges = 0;
+
+  task automatic check_lookup_edge(bit set);
+    longint cycle;
+    if (ctrl_cycles.size() != 1) begin
+      fail($sformatf("%0d model copies with different write cycles remain after a DISABLE write", ctrl_cycles.size()));
+      return;
+    end
+    cycle = ctrl_cycles[0];
+    repeat (20)
+      if (!accept_hit.exists(cycle - 1))
+        @(posedge core_clk);
+    if (!accept_hit.exists(cycle - 2) || !accept_hit.exists(cycle - 1))
+      fail($sformatf("no lookups taken in cycles %0d and %0d, before the DISABLE write in %0d", cycle - 2, cycle - 1, cycle));
+    else if (accept_hit[cycle - 2] != set || accept_hit[cycle - 1] != !set)
+      fail($sformatf("lookups of cycles %0d and %0d gave hits %b and %b around a DISABLE write of %b in %0d",
+                     cycle - 2, cycle - 1, accept_hit[cycle - 2], accept_hit[cycle - 1], set, cycle));
+    else
+      lookup_edges++;
   endtask
 
   // The counters are read with no fill in flight, because the read lands at a cycle the ports do not show.
@@ -1379,6 +1461,74 @@
     if (hits != 8 || !result_hit[a])
       fail($sformatf("leftover record case: %0d of 9 hit, refilled line hit %b", hits, result_hit[a]));
 
+    // Record patched in each way
+    // After a flush the miss takes record 0. A line of the same set installs into way j and patches
+    // the record, and the missed block then installs from it into way j+1, so its tag write carries
+    // the patched entry of way j and the entries below it.
+    for (int j = 0; j < 7; j++) begin
+      bit [47:0] filled [$];
+      flush_cache();
+      for (int t = 0; t < j; t++) begin
+        filled.push_back(line_addr(25, 600 + 10 * j + t));
+        queue_block(filled[t], 1, 2, PROFILE_MIXED);
+        queue_gaps(6);
+      end
+      wait_drained();
+      a = line_addr(25, 608 + 10 * j);
+      b = line_addr(25, 609 + 10 * j);
+      queue_lookup(a);
+      wait_drained();
+      queue_block(b, 1, 2, PROFILE_MIXED);
+      queue_gaps(6);
+      wait_drained();
+      queue_block(a, 1, 3, PROFILE_MIXED);
+      queue_gaps(6);
+      wait_drained();
+      filled.push_back(b);
+      filled.push_back(a);
+      lookup_all(filled, hits);
+      if (hits != j + 2)
+        fail($sformatf("record patched in way %0d: %0d of %0d lines hit", j, hits, j + 2));
+    end
+
+    // Record patched in a full set
+    // Eight lines fill the set in way order, so B evicts way 0 and its patch is the only change to the
+    // record. A then installs from the record into way 4, or into way 2 after a hit of way 4, and its
+    // tag write carries the record's entries of the other three ways of that bank.
+    for (int variant = 0; variant < 2; variant++) begin
+      bit [47:0] filled [$];
+      int victim;
+      flush_cache();
+      for (int t = 0; t < 8; t++) begin
+        filled.push_back(line_addr(26 + variant, 680 + 10 * variant + t));
+        queue_block(filled[t], 1, 2, PROFILE_MIXED);
+        queue_gaps(6);
+      end
+      wait_drained();
+      a = line_addr(26 + variant, 688 + 10 * variant);
+      b = line_addr(26 + variant, 689 + 10 * variant);
+      queue_lookup(a);
+      wait_drained();
+      queue_block(b, 1, 2, PROFILE_MIXED);
+      queue_gaps(6);
+      wait_drained();
+      if (variant == 1) begin
+        queue_lookup(filled[4]);
+        wait_drained();
+      end
+      queue_block(a, 1, 3, PROFILE_MIXED);
+      queue_gaps(6);
+      wait_drained();
+      victim = variant == 0 ? 4 : 2;
+      lookup_all(filled, hits);
+      lookup_all(list_of(a, b, 0, 2), hits);
+      foreach (filled[t])
+        if (result_hit[filled[t]] != (t != 0 && t != victim))
+          fail($sformatf("full set %0d: line of way %0d hit %b after the installs from a patched record", 26 + variant, t, result_hit[filled[t]]));
+      if (hits != 2)
+        fail($sformatf("full set %0d: %0d of the two new lines hit", 26 + variant, hits));
+    end
+
     // Victims of full sets
     // A base set and its neighbour in each index bit are filled to all eight ways, line t in way t,
     // and then reordered by hits so that each set has its own victim and none is way 0. A touch that
@@ -1445,8 +1595,11 @@
   task automatic test_stall();
     bit [47:0] lines [$];
     bit [47:0] set_lines [$];
+    bit [47:0] held [$];
     bit [47:0] newcomer;
     bit [31:0] status;
+    bit [31:0] earlier;
+    bit [31:0] cleared;
     int hits;
     // Adjacent sets sharing a tag
     lines = '{48'h1000, 48'h1020, 48'h1040, 48'h1060, 48'h1800, 48'h1820};
@@ -1489,6 +1642,61 @@
     if (hits != lines.size())
       fail("warm lines were lost under back-pressure");
 
+    // DISABLE set and cleared under back-pressure
+    ready_mode = 1;
+    for (int round = 0; round < 4; round++) begin
+      ready_percent = 30 + 20 * round;
+      for (int i = 0; i < 300; i++)
+        queue_lookup(lines[random_below(lines.size())]);
+      wait_cycles(5 + 7 * round);
+      ctrl_write(32'h2);
+      wait_cycles(10 + round);
+      ctrl_write(32'h0);
+      wait_drained();
+    end
+    ready_mode = 0;
+    lookup_all(lines, hits);
+    if (hits != lines.size())
+      fail("warm lines were lost across DISABLE writes under back-pressure");
+
+    // Lines held by a stall while DISABLE is set
+    // With op_ready low the pipeline stalls and grants nothing, so both closed lines are still queued
+    // when the write lands. While they wait, a second line of one of them counts as a duplicate and any
+    // other line as a full queue.
+    held = list_of(line_addr(50, 1650), line_addr(51, 1651), line_addr(52, 1652), 3);
+    ready_mode = 1;
+    ready_percent = 0;
+    for (int i = 0; i < 3; i++)
+      queue_lookup(lines[i]);
+    wait_cycles(12);
+    queue_block(held[0], 1, 4, PROFILE_MIXED);
+    queue_block(held[1], 1, 3, PROFILE_MIXED);
+    queue_gaps(4);
+    wait_cycles(10);
+    ctrl_write(32'h2);
+    ready_mode = 0;
+    check_status(earlier);
+    queue_block(held[0], 2, 2, PROFILE_MIXED);
+    queue_gaps(2);
+    queue_block(held[2], 1, 2, PROFILE_MIXED);
+    queue_gaps(2);
+    queue_overflow_block(line_addr(53, 1653));
+    queue_gaps(4);
+    check_status(status);
+    if (status != {8'(earlier[31:24] + 8'd1), 8'(earlier[23:16] + 8'd1), 8'(earlier[15:8] + 8'd1), earlier[7:0]})
+      fail($sformatf("STATUS %h after a duplicate, a full queue and an overflow while disabled, %h before", status, earlier));
+    lookup_all(held, hits);
+    if (hits != 0)
+      fail($sformatf("%0d held lines hit while the cache is disabled", hits));
+    ctrl_write(32'h0);
+    wait_drained();
+    check_status(cleared);
+    if (cleared[7:0] != 8'(status[7:0] + 8'd2))
+      fail($sformatf("STATUS %h after the clear, %h before it: the two held lines were not installed", cleared, status));
+    lookup_all(held, hits);
+    if (!result_hit[held[0]] || !result_hit[held[1]] || result_hit[held[2]])
+      fail($sformatf("held lines hit %b%b, and the line closed while they waited hit %b", result_hit[held[0]], result_hit[held[1]], result_hit[held[2]]));
+
     // Install granted as a stall ends
     // Set 33 is filled in way order, so its victim is way 0. A hit of way 0 is frozen in S2 while a
     // line of the set waits with rows from its miss record. The line is granted in the first cycle
@@ -1582,6 +1790,7 @@
   localparam int EVENT_BOTH = 3;
 
   int        events_done [4] = '{0, 0, 0, 0};
+  int        events_disabled [4] = '{0, 0, 0, 0};
   bit [31:0] sensor_ctrl_now = 0;
 
   // Reset pin edges, to confirm the lengths and the overlap of each event
@@ -1632,6 +1841,7 @@
           fail($sformatf("read-data frame after a ring reset: status %0d, valid %b", status, valid));
       end
       1: ring_expect(REG_SENSOR_CTRL, sensor_ctrl_now);
+      3: check_ctrl({30'd0, disable_now, 1'b0});
       default: begin
         ring_write(REG_SENSOR_CTRL, {draw[63:41], 9'(draw[40:32] | 9'h001)});
         sensor_ctrl_now = 32'(9'(draw[40:32] | 9'h001));
@@ -1645,14 +1855,26 @@
     bit [63:0] draw;
     index = 0;
     while (core_cycle < stop_cycle - 600) begin
+      bit target;
       index++;
       draw = mix64(64'(index) ^ (64'(seed) << 32));
-      wait_cycles(100 + int'(draw[15:0] % 400));
+      kind = (index + seed) % 4;
+
+      // DISABLE alternates between rounds of the four events, so that each kind finds it at 0 and at 1,
+      // and a random write before that makes it change at random points.
+      target = ((index + seed) / 4) % 2;
+      if (draw[56])
+        ctrl_write({30'd0, draw[57], 1'b0});
+      wait_cycles(50 + int'(draw[15:0] % 200));
+      if (disable_now != target)
+        ctrl_write({30'd0, target, 1'b0});
+      wait_cycles(50 + int'(draw[63:58]) * 3);
       if (core_cycle >= stop_cycle - 600)
         break;
-      kind = (index + seed) % 4;
+      if (disable_now)
+        events_disabled[kind]++;
       if (kind == EVENT_FLUSH) begin
-        flush_cache();
+        ctrl_write({30'd0, draw[59], 1'b1});
         events_done[kind]++;
         continue;
       end
@@ -1669,7 +1891,7 @@
         EVENT_CORE: core_reset_checked(CORE_RESET_MIN);
         EVENT_RING: begin
           ring.pulse_reset(RING_RESET_MIN);
-          ring_first_access(int'(draw[47:46]) % 3, draw);
+          ring_first_access(int'(draw[47:46]), draw);
         end
         default: begin
           // The ring pin is low for 20 ns, and a core pin that falls up to 18 ns after it overlaps. The
@@ -1678,7 +1900,7 @@
             fork
               begin
                 ring.pulse_reset(RING_RESET_MIN);
-                ring_first_access(int'(draw[47:46]) % 3, draw);
+                ring_first_access(int'(draw[47:46]), draw);
               end
               begin
                 while (ring_rst_n)
@@ -1694,7 +1916,7 @@
                 while (core_rst_n)
                   @(posedge core_clk);
                 ring.pulse_reset(RING_RESET_MIN);
-                ring_first_access(int'(draw[47:46]) % 3, draw);
+                ring_first_access(int'(draw[47:46]), draw);
               end
             join
         end
@@ -1705,6 +1927,7 @@
       // Registers after the reset
       ring_expect(REG_SENSOR_CTRL, sensor_ctrl_now);
       ring_expect(REG_SENSOR_READING, reading_for(int'(sensor_ctrl_now)));
+      check_ctrl({30'd0, disable_now, 1'b0});
       ring_settle();
     end
   endtask
@@ -1716,16 +1939,31 @@
     check_status(status);
     $display("events in random traffic: %0d flushes, %0d core resets, %0d ring resets, %0d overlapping resets",
              events_done[EVENT_FLUSH], events_done[EVENT_CORE], events_done[EVENT_RING], events_done[EVENT_BOTH]);
-    foreach (events_done[kind])
+    $display("events with DISABLE at 1: %0d flushes, %0d core resets, %0d ring resets, %0d overlapping resets",
+             events_disabled[EVENT_FLUSH], events_disabled[EVENT_CORE], events_disabled[EVENT_RING], events_disabled[EVENT_BOTH]);
+    foreach (events_done[kind]) begin
       if (events_done[kind] < 3)
         fail($sformatf("%0d events of kind %0d in random traffic, fewer than 3", events_done[kind], kind));
+      if (events_disabled[kind] == 0 || events_disabled[kind] == events_done[kind])
+        fail($sformatf("events of kind %0d found DISABLE at only one value", kind));
+    end
   endtask
 
   task automatic test_ring_flush();
     bit [47:0] lines [$];
     bit [47:0] stream [$];
     bit [31:0] status;
+    bit [31:0] earlier;
     int hits;
+    bit [CONTEXTS-1:0] contexts_seen;
+    bit [CONTEXTS-1:0] round_context;
+    bit [47:0] kept [$];
+    bit placed;
+    int rounds_placed;
+    int waiting_installed;
+    contexts_seen = 0;
+    rounds_placed = 0;
+    waiting_installed = 0;
     for (int t = 0; t < 16; t++)
       lines.push_back(line_addr(4 * t, 900 + t));
     warm(lines, 1, 6, PROFILE_MIXED);
@@ -1762,6 +2000,40 @@
     if (hits != lines.size())
       fail("frames for other nodes changed the cache");
 
+    // CACHE_CTRL bits
+    ctrl_write(32'h2);
+    check_ctrl(32'h2);
+    ctrl_write(32'hffff_fffc);
+    check_ctrl(32'h0);
+    ctrl_write(32'h8000_0002);
+    check_ctrl(32'h2);
+    lookup_all(lines, hits);
+    if (hits != 0)
+      fail($sformatf("%0d lines hit while the cache is disabled", hits));
+    ctrl_write(32'h0);
+    check_ctrl(32'h0);
+    lookup_all(lines, hits);
+    if (hits != lines.size())
+      fail($sformatf("%0d of %0d lines hit after DISABLE was cleared", hits, lines.size()));
+
+    // DISABLE set and cleared during lookups
+    for (int round = 0; round < 6; round++) begin
+      for (int i = 0; i < 240; i++)
+        queue_lookup(lines[(7 * i + round) % lines.size()]);
+      wait_cycles(1 + 3 * round);
+      ctrl_write(32'h2);
+      check_lookup_edge(1);
+      wait_cycles(round);
+      ctrl_write(32'h0);
+      check_lookup_edge(0);
+      wait_drained();
+    end
+    if (lookup_edges != 12)
+      fail($sformatf("%0d of 12 DISABLE writes checked at the first lookup that they change", lookup_edges));
+    lookup_all(lines, hits);
+    if (hits != lines.size())
+      fail($sformatf("%0d of %0d lines hit after DISABLE was set and cleared", hits, lines.size()));
+
     // Flush in idle
     wait_cycles(300);
     flush_cache();
@@ -1798,10 +2070,99 @@
       wait_drained();
       lookup_all(stream, hits);
       foreach (stream[b])
-        if (result_hit[stream[b]] && start_cycle[stream[b]] <= flush_window_start)
+        if (result_hit[stream[b]] && start_cycle[stream[b]] <= ctrl_window_start)
           fail($sformatf("block %h started before the flush hits after it", stream[b]));
       check_status(status);
     end
+
+    // Counts while disabled with the queue empty
+    // Lines that fit are dropped without a count, and an overflow still counts.
+    flush_cache();
+    ctrl_write(32'h2);
+    check_status(earlier);
+    stream.delete();
+    for (int b = 0; b < 6; b++) begin
+      stream.push_back(line_addr(5 * b, 2050 + b));
+      queue_block(stream[b], 1, 1 + b, PROFILE_MIXED, b % 3);
+      queue_gaps(b % 3);
+    end
+    queue_overflow_block(line_addr(31, 2060));
+    queue_gaps(4);
+    check_status(status);
+    if (status != {earlier[31:24], 8'(earlier[23:16] + 8'd1), earlier[15:0]})
+      fail($sformatf("STATUS %h after five lines and an overflow while disabled, %h before", status, earlier));
+    ctrl_write(32'h0);
+    lookup_all(stream, hits);
+    if (hits != 0)
+      fail($sformatf("%0d lines closed while disabled hit after the clear", hits));
+
+    // DISABLE stepped against fills and install slots
+    // Blocks close about every other cycle while the write lands, so that some round sets DISABLE with
+    // a write or probe granted in w, slots in flight, a head waiting and lines closing in w and w+1.
+    // Lookups of warm lines in every free slot show the cycle w. Every fourth round sets FLUSH in the
+    // same word, and every fourth clears with FLUSH.
+    for (int t = 0; t < 4; t++)
+      kept.push_back(line_addr(1 + 16 * t, 2090 + t));
+    for (int round = 0; round < 16; round++) begin
+      bit [31:0] word_set;
+      bit [31:0] word_clear;
+      int waiting;
+      word_set = round % 4 == 3 ? 32'h3 : 32'h2;
+      word_clear = round % 4 == 1 ? 32'h1 : 32'h0;
+      warm(kept, 1, 4, PROFILE_MIXED);
+      check_status(earlier);
+      stream.delete();
+      for (int b = 0; b < 48; b++) begin
+        stream.push_back(line_addr((b + 16 * (round % 2)) % 64, 2100 + 10 * round + b / 64));
+        if ((round / 2) % 2 == 1 && b % 3 != 2) begin
+          queue_lookup(stream[b]);
+          queue_block(stream[b], 1, 1 + (b % 6), PROFILE_MIXED, b % 3, int'(fetch_accepts) + fetch_queue.size() - 1);
+        end else
+          queue_block(stream[b], 1, 1 + (b % 6), PROFILE_MIXED, b % 3);
+        if (b % 8 == 5)
+          queue_block(stream[b], 2, 2, PROFILE_MIXED);
+      end
+      for (int i = 0; i < 250; i++)
+        queue_lookup(kept[i % kept.size()]);
+      wait_cycles(round);
+      ctrl_write(word_set);
+      wait_drained();
+      check_status(status);
+      waiting = copies[0].occupied_count();
+      lookup_all(stream, hits);
+      if (hits != 0)
+        fail($sformatf("round %0d: %0d blocks hit while the cache is disabled", round, hits));
+      ctrl_write(word_clear);
+      wait_drained();
+      check_status(status);
+      lookup_all(stream, hits);
+      if ((word_set[0] || word_clear[0]) && hits != 0)
+        fail($sformatf("round %0d: %0d blocks hit after a flush with DISABLE", round, hits));
+      if (!word_set[0] && !word_clear[0] && hits != 8'(status[7:0] - earlier[7:0]))
+        fail($sformatf("round %0d: %0d blocks hit, STATUS counts %0d installed", round, hits, 8'(status[7:0] - earlier[7:0])));
+
+      // What the surviving copies agree was in flight when DISABLE was set
+      round_context = '1;
+      placed = 1;
+      foreach (copies[i]) begin
+        round_context &= copies[i].set_context;
+        if (copies[i].set_at < 0 || copies[i].set_at != copies[0].set_at)
+          placed = 0;
+      end
+      contexts_seen |= round_context;
+      rounds_placed += placed;
+      if (waiting > 0 && !word_set[0] && !word_clear[0])
+        waiting_installed++;
+      flush_cache();
+    end
+    $display("DISABLE against installs: %0d rounds with one write cycle left, contexts %b, %0d rounds with lines waiting, %0d lines dropped and %0d counted while disabled",
+             rounds_placed, contexts_seen, waiting_installed, copies[0].disabled_drops, copies[0].disabled_counted);
+    if (contexts_seen != '1)
+      fail($sformatf("DISABLE writes met only install contexts %b", contexts_seen));
+    if (waiting_installed == 0)
+      fail("no line waited through DISABLE to be installed after the clear");
+    if (copies[0].disabled_counted == 0)
+      fail("no line was counted as dropped while disabled");
   endtask
 
   // Traffic across resets
@@ -1885,12 +2246,15 @@
       begin
         // Core reset alone
         wait_cycles(400);
+        ctrl_write(32'h2);
         core_reset_checked(8);
         wait_cycles(300);
         ring_expect(REG_SENSOR_CTRL, 32'h0);
+        check_ctrl(32'h0);
         ring_write(REG_SENSOR_CTRL, 32'h0d2);
 
         // Ring reset alone
+        ctrl_write(32'h2);
         fork
           ring.read_register(REG_SENSOR_READING, data, ring_status);
           begin
@@ -1903,8 +2267,27 @@
         if (valid)
           fail("read data still valid after a ring reset");
         ring_expect(REG_SENSOR_READING, reading_for(9'h0d2));
+        check_ctrl(32'h2);
         wait_cycles(200);
 
+        // Ring reset during a DISABLE write
+        for (int offset = 0; offset < 12; offset++) begin
+          bit [31:0] previous;
+          previous = {30'd0, disable_now, 1'b0};
+          fork
+            ring.write_register(REG_CACHE_CTRL, previous ^ 32'h2, ring_status);
+            begin
+              repeat (offset) @(posedge ring_clk);
+              ring.pulse_reset(4);
+            end
+          join
+          ring.wait_out_of_reset();
+          check_ctrl(previous, previous ^ 32'h2);
+          wait_cycles(40);
+        end
+        if (!disable_now)
+          ctrl_write(32'h2);
+
         // Both together
         fork
           ring.pulse_reset(4);
@@ -1912,6 +2295,7 @@
         join
         ring.wait_out_of_reset();
         ring_expect(REG_SENSOR_CTRL, 32'h0);
+        check_ctrl(32'h0);
         wait_cycles(300);
 
         // Core reset during a write
@@ -1920,6 +2304,13 @@
           core_reset_checked(8);
         join
         wait_cycles(100);
+
+        // Core reset during a DISABLE and FLUSH write
+        fork
+          ring_write(REG_CACHE_CTRL, 32'h3);
+          core_reset_checked(8);
+        join
+        wait_cycles(100);
         background_on = 0;
       end
     join
@@ -1928,6 +2319,9 @@
     ring_values_checked++;
     if (data != 32'h155 && data != 32'h0)
       fail($sformatf("SENSOR_CTRL %h after a core reset during its write", data));
+    check_ctrl(32'h2, 32'h0);
+    if (disable_now)
+      ctrl_write(32'h0);
     lookup_all(list_of(kept), hits);
     if (hits != 0)
       fail("a line installed before the resets still hits");
@@ -2016,6 +2410,53 @@
         fail($sformatf("core reset %0d cycles into a write lost it", offset));
     end
 
+    // Core reset against a CACHE_CTRL write
+    // Lookups run around it, every other word also flushes, and a block filled afterwards hits only if
+    // DISABLE ended at 0.
+    for (int offset = 0; offset < 56; offset++) begin
+      bit [47:0] marker;
+      marker = line_addr(46, 1270 + offset);
+      for (int i = 0; i < 60; i++)
+        queue_lookup(i % 5 == 4 ? marker : lines[i % 4]);
+      fork
+        ring.write_register(REG_CACHE_CTRL, offset % 2 ? 32'h3 : 32'h2, ring_status);
+        begin
+          wait_cycles(offset);
+          core_reset(8);
+        end
+      join
+      wait_cycles(40);
+      check_ctrl(32'h2, 32'h0);
+      if (offset < 20 && !disable_now)
+        fail($sformatf("core reset %0d cycles into a DISABLE write lost it", offset));
+      wait_drained();
+      queue_block(marker, 1, 3, PROFILE_MIXED);
+      queue_gaps(6);
+      wait_drained();
+      lookup_all(list_of(marker), hits);
+      if (hits == disable_now)
+        fail($sformatf("block filled with DISABLE at %b hit %b", disable_now, hits));
+      if (disable_now)
+        ctrl_write(32'h0);
+    end
+
+    // Ring reset against a CACHE_CTRL write
+    for (int offset = 0; offset < 16; offset++) begin
+      bit [31:0] previous;
+      previous = {30'd0, disable_now, 1'b0};
+      fork
+        ring.write_register(REG_CACHE_CTRL, previous ^ 32'h2, ring_status);
+        begin
+          repeat (offset) @(posedge ring_clk);
+          ring.pulse_reset(4);
+        end
+      join
+      ring.wait_out_of_reset();
+      check_ctrl(previous, previous ^ 32'h2);
+    end
+    if (disable_now)
+      ctrl_write(32'h0);
+
     // Core reset against a read
     for (int offset = 0; offset < 56; offset += 1) begin
       ring_write(REG_SENSOR_CTRL, 32'h0c7);
diff -ruN a/tb/uop_model.sv b/tb/uop_model.sv
--- a/tb/uop_model.sv
+++ b/tb/uop_model.sv
@@ -13,6 +13,16 @@
   typedef enum int {SLOT_NONE, SLOT_LOOKUP, SLOT_PROBE, SLOT_WRITE} slot_kind_t;
   typedef enum int {HEAD_NEW, HEAD_WANT_PROBE, HEAD_PROBING, HEAD_HAVE_ROWS, HEAD_ISSUED} head_state_t;
 
+  // Install state when a CACHE_CTRL write is performed
+  localparam int CONTEXT_WRITE_GRANTED = 0;
+  localparam int CONTEXT_PROBE_GRANTED = 1;
+  localparam int CONTEXT_WRITE_IN_FLIGHT = 2;
+  localparam int CONTEXT_PROBE_IN_FLIGHT = 3;
+  localparam int CONTEXT_HEAD_WAITING = 4;
+  localparam int CONTEXT_CLOSED = 5;
+  localparam int CONTEXT_CLOSING = 6;
+  localparam int CONTEXTS = 7;
+
   typedef struct {
     bit        known;
     bit [41:0] tag;
@@ -68,7 +78,6 @@
 
   typedef struct {
     bit         rst;
-    bit         flush;
     bit         fetch_valid;
     bit [47:0]  fetch_addr;
     group_t     fill;
@@ -138,21 +147,36 @@
     bit           open_overflow;
     bit [1215:0]  open_data;
 
+    // CACHE_CTRL
+    bit           cache_disabled;
+    bit           flush_next;
+    bit [CONTEXTS-1:0] write_context;
+    bit [CONTEXTS-1:0] set_context;
+    longint       set_at;
+    bit           pushed;
+    int           disabled_drops;
+    int           disabled_counted;
+
     int           installed;
     int           drop_full;
     int           drop_overflow;
     int           drop_duplicate;
     bit [31:0]    status_offsets [$];
 
-    // Flush window bookkeeping
-    bit           window_flushed;
-    longint       flushed_at;
+    // Write window bookkeeping
+    bit           window_written;
+    longint       written_at;
     string        error;
 
     function new(line_store shared_store);
       store = shared_store;
       error = "";
-      window_flushed = 0;
+      window_written = 0;
+      written_at = -1;
+      disabled_drops = 0;
+      disabled_counted = 0;
+      set_context = 0;
+      set_at = -1;
       for (int s = 0; s < SETS; s++) begin
         plru[s] = 0;
         plru_known[s] = 0;
@@ -228,6 +252,35 @@
       drop_overflow = 0;
       drop_duplicate = 0;
       status_offsets = '{32'd0};
+      cache_disabled = 0;
+      flush_next = 0;
+      pushed = 0;
+    endfunction
+
+    // A CACHE_CTRL write performed in this cycle, after its edge
+    function void write_ctrl(bit [31:0] word);
+      write_context = 0;
+      write_context[CONTEXT_WRITE_GRANTED] = stage[0].kind == SLOT_WRITE;
+      write_context[CONTEXT_PROBE_GRANTED] = stage[0].kind == SLOT_PROBE;
+      write_context[CONTEXT_WRITE_IN_FLIGHT] = stage[1].kind == SLOT_WRITE || stage[2].kind == SLOT_WRITE;
+      write_context[CONTEXT_PROBE_IN_FLIGHT] = stage[1].kind == SLOT_PROBE;
+      write_context[CONTEXT_HEAD_WAITING] = head() >= 0;
+      write_context[CONTEXT_CLOSED] = pushed;
+      write_context[CONTEXT_CLOSING] = f2.valid && f2.stop && (open || f2.start);
+      if (word[1] && !cache_disabled) begin
+        set_context = write_context;
+        set_at = written_at;
+      end
+      cache_disabled = word[1];
+      flush_next = word[0];
+    endfunction
+
+    // Merged copies keep only what both had when DISABLE was set.
+    function void join_context(uop_model other);
+      write_context &= other.write_context;
+      set_context &= other.set_context;
+      if (set_at != other.set_at)
+        set_at = -1;
     endfunction
 
     // Queries
@@ -273,10 +326,11 @@
       return n;
     endfunction
 
+    // Queued lines wait while the cache is disabled.
     function bit fill_quiet();
       if (f1.valid || f2.valid || open)
         return 0;
-      if (occupied_count() != 0)
+      if (occupied_count() != 0 && !cache_disabled)
         return 0;
       for (int k = 0; k < 3; k++)
         if (stage[k].kind == SLOT_WRITE)
@@ -356,7 +410,7 @@
       bit stall;
       bit grant;
       stall = e1.valid;
-      grant = !rst && !stall && want();
+      grant = !rst && !stall && !cache_disabled && want();
       ports.fill_ready = !rst;
       ports.fetch_ready = !rst && !stall && !grant;
       ports.op_valid = !rst && e0.valid;
@@ -578,10 +632,12 @@
       end
 
       stall = e1.valid;
-      grant = !stall && want();
+      grant = !stall && !cache_disabled && want();
       fetch_accept = in.fetch_valid && !stall && !grant;
       delivered = e0.valid && in.op_ready;
-      flush = in.flush;
+      flush = flush_next;
+      flush_next = 0;
+      pushed = 0;
       head_entry = head();
 
       // Head leaves NEW
@@ -635,6 +691,8 @@
                   close_kind = 2;
               if (close_kind == 0 && occupied_count() == QUEUE_DEPTH)
                 close_kind = 3;
+              if (close_kind == 0 && cache_disabled)
+                close_kind = 4;
               if (close_kind == 0)
                 for (int q = QUEUE_DEPTH - 1; q >= 0; q--)
                   if (!queue[q].occupied)
@@ -675,7 +733,7 @@
         if (stage[1].kind == SLOT_LOOKUP || stage[1].kind == SLOT_PROBE) begin
           compare(1, flush, s1_hit, s1_way, s1_count);
           if (stage[1].kind == SLOT_LOOKUP) begin
-            stage[1].hit = s1_hit;
+            stage[1].hit = s1_hit && !cache_disabled;
             stage[1].way = s1_way;
             stage[1].count = s1_count;
             if (!s1_hit && !flush) begin
@@ -777,11 +835,15 @@
       // Line queue push and drop counters
       if (closing) begin
         open = 0;
+        if (cache_disabled && close_kind != 0 && close_kind != 4)
+          disabled_counted++;
         case (close_kind)
           1: drop_overflow++;
           2: drop_duplicate++;
           3: drop_full++;
+          4: disabled_drops++;
           default: begin
+            pushed = 1;
             push_clock++;
             queue[push_entry].occupied = 1;
             queue[push_entry].order = push_clock;
@@ -863,7 +925,10 @@
       hash = mix(hash, {open, open_overflow, 6'(open_ops), 6'(open_field_count), open_addr});
       for (int k = 0; k < 8; k++)
         hash = mix(hash, open_fields[k]);
-      hash = mix(hash, window_flushed);
+      hash = mix(hash, {cache_disabled, flush_next});
+      hash = mix(hash, window_written);
+      if (window_written)
+        hash = mix(hash, written_at);
       return hash;
     endfunction
 
