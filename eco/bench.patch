--- a/tb/uop_model.sv
+++ b/tb/uop_model.sv
@@ -10,6 +10,13 @@
   localparam int WAYS = 8;
   localparam int STAGES = 7;
 
+  // STATUS fields, by byte
+  localparam int COUNT_INSTALLED = 0;
+  localparam int COUNT_DROP_FULL = 1;
+  localparam int COUNT_DROP_OVERFLOW = 2;
+  localparam int COUNT_DROP_DUPLICATE = 3;
+  localparam int COUNT_MAX = 255;
+
   typedef enum int {SLOT_NONE, SLOT_LOOKUP, SLOT_PROBE, SLOT_WRITE} slot_kind_t;
   typedef enum int {HEAD_NEW, HEAD_WANT_PROBE, HEAD_PROBING, HEAD_HAVE_ROWS, HEAD_ISSUED} head_state_t;
 
@@ -161,7 +168,8 @@
     int           drop_full;
     int           drop_overflow;
     int           drop_duplicate;
-    bit [31:0]    status_offsets [$];
+    bit [31:0]    status_others [$];
+    int           counted [4];
 
     // Write window bookkeeping
     bit           window_written;
@@ -251,7 +259,8 @@
       drop_full = 0;
       drop_overflow = 0;
       drop_duplicate = 0;
-      status_offsets = '{32'd0};
+      status_others.delete();
+      counted = '{default: 0};
       cache_disabled = 0;
       flush_next = 0;
       pushed = 0;
@@ -349,17 +358,27 @@
       return {drop_duplicate[7:0], drop_overflow[7:0], drop_full[7:0], installed[7:0]};
     endfunction
 
-    function bit [31:0] add_bytes(bit [31:0] a, bit [31:0] b);
-      bit [31:0] sum;
-      for (int i = 0; i < 4; i++)
-        sum[8*i +: 8] = a[8*i +: 8] + b[8*i +: 8];
-      return sum;
+    // Each counter stops at 255 and stays there until a core reset.
+    function void count_event(int field);
+      counted[field]++;
+      case (field)
+        COUNT_INSTALLED: installed = installed < COUNT_MAX ? installed + 1 : COUNT_MAX;
+        COUNT_DROP_FULL: drop_full = drop_full < COUNT_MAX ? drop_full + 1 : COUNT_MAX;
+        COUNT_DROP_OVERFLOW: drop_overflow = drop_overflow < COUNT_MAX ? drop_overflow + 1 : COUNT_MAX;
+        default: drop_duplicate = drop_duplicate < COUNT_MAX ? drop_duplicate + 1 : COUNT_MAX;
+      endcase
+      foreach (status_others[i])
+        if (status_others[i][8*field +: 8] != 8'(COUNT_MAX))
+          status_others[i][8*field +: 8] = status_others[i][8*field +: 8] + 8'd1;
     endfunction
 
-    // Merged copies may disagree on the counters, so each copy keeps the offsets it may be off by.
+    // Merged copies may disagree on the counters, so each copy also keeps the words of the copies
+    // merged into it. They all see the same events from then on.
     function bit status_matches(bit [31:0] value);
-      foreach (status_offsets[i])
-        if (add_bytes(status_word(), status_offsets[i]) == value)
+      if (status_word() == value)
+        return 1;
+      foreach (status_others[i])
+        if (status_others[i] == value)
           return 1;
       return 0;
     endfunction
@@ -369,28 +388,19 @@
       drop_full = value[15:8];
       drop_overflow = value[23:16];
       drop_duplicate = value[31:24];
-      status_offsets = '{32'd0};
+      status_others.delete();
     endfunction
 
-    function void join_status(uop_model other);
-      bit [31:0] offset;
-      bit known;
-      foreach (other.status_offsets[i]) begin
-        offset = subtract_bytes(add_bytes(other.status_word(), other.status_offsets[i]), status_word());
-        known = 0;
-        foreach (status_offsets[j])
-          if (status_offsets[j] == offset)
-            known = 1;
-        if (!known)
-          status_offsets.push_back(offset);
-      end
+    function void add_status(bit [31:0] value);
+      if (status_matches(value))
+        return;
+      status_others.push_back(value);
     endfunction
 
-    function bit [31:0] subtract_bytes(bit [31:0] a, bit [31:0] b);
-      bit [31:0] difference;
-      for (int i = 0; i < 4; i++)
-        difference[8*i +: 8] = a[8*i +: 8] - b[8*i +: 8];
-      return difference;
+    function void join_status(uop_model other);
+      add_status(other.status_word());
+      foreach (other.status_others[i])
+        add_status(other.status_others[i]);
     endfunction
 
     function bit [1215:0] expected_data(response_t r);
@@ -626,6 +636,7 @@
       int probe_entry;
       group_t group;
 
+      counted = '{default: 0};
       if (in.rst) begin
         clear_core();
         return;
@@ -766,7 +777,7 @@
           if (!stage[2].cancelled && !flush) begin
             valid_bits[set][stage[2].way] = 1;
             plru_touch(set, stage[2].way);
-            installed++;
+            count_event(COUNT_INSTALLED);
             for (int r = 0; r < RECORDS; r++)
               if (records[r].valid) begin
                 if (records[r].addr == stage[2].addr)
@@ -791,7 +802,7 @@
         if (probe_entry >= 0) begin
           // A probe that hits frees its entry at the end of S1.
           if (probe_hit) begin
-            drop_duplicate++;
+            count_event(COUNT_DROP_DUPLICATE);
             queue[probe_entry].occupied = 0;
           end else begin
             queue[probe_entry].rows = stage[1].rows;
@@ -838,9 +849,9 @@
         if (cache_disabled && close_kind != 0 && close_kind != 4)
           disabled_counted++;
         case (close_kind)
-          1: drop_overflow++;
-          2: drop_duplicate++;
-          3: drop_full++;
+          1: count_event(COUNT_DROP_OVERFLOW);
+          2: count_event(COUNT_DROP_DUPLICATE);
+          3: count_event(COUNT_DROP_FULL);
           4: disabled_drops++;
           default: begin
             pushed = 1;
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -50,6 +50,12 @@
   realtime   ctrl_request_ns = 0;
   int        request_edges_left = 0;
 
+  // Ring edge that raises the request of the last read
+  bit        frame_read = 0;
+  int        read_requests = 0;
+  realtime   read_request_ns = 0;
+  int        read_edges_left = 0;
+
   initial begin
     ring_rst_n = 0;
     ring_in = 8'h00;
@@ -151,6 +157,7 @@
       end
       ring_in = 8'h00;
       request_edges_left = 0;
+      read_edges_left = 0;
       last_checked = 0;
       last_position = -1;
       last_byte = 8'h00;
@@ -171,6 +178,8 @@
         // The node takes the last byte at the next rising edge and raises its request one edge later.
         if (frame_position == 5 && frame_ctrl && accepted)
           request_edges_left = 2;
+        if (frame_position == 5 && frame_read && accepted)
+          read_edges_left = 2;
         frame_position = frame_position == 5 ? -1 : frame_position + 1;
       end else begin
         ring_in = idle_byte();
@@ -184,7 +193,7 @@
     pin_low_history[0] = pin_low;
   end
 
-  always @(posedge ring_clk)
+  always @(posedge ring_clk) begin
     if (request_edges_left > 0) begin
       request_edges_left--;
       if (request_edges_left == 0) begin
@@ -192,6 +201,14 @@
         ctrl_requests++;
       end
     end
+    if (read_edges_left > 0) begin
+      read_edges_left--;
+      if (read_edges_left == 0) begin
+        read_request_ns = $realtime;
+        read_requests++;
+      end
+    end
+  end
 
   // Tasks start at a rising edge so that the process above picks them up at the next falling one.
 
@@ -224,6 +241,7 @@
     frame_bytes[4] = data[23:16];
     frame_bytes[5] = data[31:24];
     frame_ctrl = header[6:5] == OP_WRITE && header[4] == 0 && header[3:0] == 0 && address == 8'h02;
+    frame_read = header[6:5] == OP_READ && header[4] == 0 && header[3:0] == 0;
     frame_aborted = 0;
     frame_done = 0;
     frame_pending = 1;
@@ -235,6 +253,7 @@
     address_back = returned[1];
     data_back = {returned[5], returned[4], returned[3], returned[2]};
     frame_ctrl = 0;
+    frame_read = 0;
   endtask
 
   // Status 0 done, 1 ended by a ring reset
--- a/tb/uop_cache_tb.sv
+++ b/tb/uop_cache_tb.sv
@@ -401,6 +401,30 @@
         ctrl_due = last_reset_cycle + 1 + HOLD_OFF_CYCLES;
     end
 
+  // Cycle that performs a register read, found in the same way
+  int        reads_seen = 0;
+  longint    read_due = -1;
+  bit [31:0] read_values [$];
+  bit        counter_watch = 0;
+
+  always @(posedge core_clk)
+    if (ring.read_requests != reads_seen && ring.read_request_ns < $realtime) begin
+      reads_seen = ring.read_requests;
+      read_due = core_cycle + 2;
+      if (read_due < last_reset_cycle + 1 + HOLD_OFF_CYCLES)
+        read_due = last_reset_cycle + 1 + HOLD_OFF_CYCLES;
+    end
+
+  // STATUS words that the copies hold in the cycle that performs the read
+  function automatic void note_read_values();
+    read_values.delete();
+    foreach (copies[i]) begin
+      read_values.push_back(copies[i].status_word());
+      foreach (copies[i].status_others[j])
+        read_values.push_back(copies[i].status_others[j]);
+    end
+  endfunction
+
   // Copies that took the write in another cycle are dropped.
   function automatic void check_ctrl_cycle();
     uop_model kept [$];
@@ -574,6 +598,7 @@
   always @(negedge core_clk) begin
     inputs_t in;
     bit pin_low;
+    bit [31:0] counters_before;
     core_cycle++;
     rst_now = core_pin_history[1];
     if (rst_now) begin
@@ -618,8 +643,14 @@
     drive_inputs(in);
     if (core_cycle >= 2)
       track_responses(rst_now, in.op_ready);
+    if (core_cycle == read_due)
+      note_read_values();
+    if (counter_watch && copies.size() == 1)
+      counters_before = copies[0].status_word();
     if (core_cycle >= 1)
       advance_copies(in);
+    if (counter_watch)
+      watch_counters(counters_before);
 
     pin_low = core_reset_left > 0;
     if (core_reset_left > 0)
@@ -2227,6 +2258,10 @@
       int ring_edges;
       word_set = round % 4 == 3 ? 32'h3 : 32'h2;
       word_clear = round % 4 == 1 ? 32'h1 : 32'h0;
+      // The installed count stops at 255, so a core reset starts each round to keep the round's
+      // count below it. The flush before it has already emptied the cache, so the traffic meets the
+      // same state.
+      core_reset(8);
       warm(kept, 1, 4, PROFILE_MIXED);
       check_status(earlier);
       aim_ctrl_write(DISABLE_LEAD + round, ring_edges);
@@ -2683,6 +2718,304 @@
       fail("lookups starved during fills");
   endtask
 
+  // Saturating STATUS counters
+  // A unit of traffic gives one event from an idle queue. We measure once, at low counts, how many
+  // cycles after its first cycle the event comes, and aim a STATUS read at the cycle in which a count
+  // reaches 255. The two-event step of drop_duplicate needs a line that closes as a duplicate of a
+  // queued line in the cycle in which that line's probe hits, and the gap between the two blocks is
+  // found at low counts too.
+  localparam int UNIT_DOUBLE = 4;
+
+  longint    count_cycle [4] = '{default: -1};
+  longint    saturate_cycle [4] = '{default: -1};
+  longint    double_cycle = -1;
+  int        events_at_255 [4] = '{default: 0};
+  int        double_from = -1;
+  int        fresh_lines = 0;
+  bit [47:0] duplicate_addr;
+  int        duplicate_gap = -1;
+  int        unit_delay [5] = '{default: -1};
+
+  function automatic string count_name(int field);
+    case (field)
+      COUNT_INSTALLED: return "installed";
+      COUNT_DROP_FULL: return "drop_full";
+      COUNT_DROP_OVERFLOW: return "drop_overflow";
+      default: return "drop_duplicate";
+    endcase
+  endfunction
+
+  function automatic string met_word(bit met);
+    if (met)
+      return "met";
+    return "missed";
+  endfunction
+
+  function automatic void watch_counters(bit [31:0] earlier);
+    bit [31:0] later;
+    int events;
+    if (copies.size() != 1)
+      return;
+    later = copies[0].status_word();
+    for (int field = 0; field < 4; field++) begin
+      events = copies[0].counted[field];
+      if (events == 0)
+        continue;
+      count_cycle[field] = core_cycle;
+      if (earlier[8*field +: 8] == 8'hff)
+        events_at_255[field] += events;
+      if (earlier[8*field +: 8] != 8'hff && later[8*field +: 8] == 8'hff)
+        saturate_cycle[field] = core_cycle;
+      if (field == COUNT_DROP_DUPLICATE && events == 2) begin
+        double_cycle = core_cycle;
+        double_from = earlier[8*field +: 8];
+      end
+    end
+  endfunction
+
+  function automatic int count_of(int field);
+    bit [31:0] word;
+    word = copies[0].status_word();
+    return word[8*field +: 8];
+  endfunction
+
+  function automatic bit [47:0] fresh_line();
+    fresh_lines++;
+    return line_addr(fresh_lines % 64, 3200 + fresh_lines / 64);
+  endfunction
+
+  // Traffic that gives one event of the kind from an idle queue. A full queue needs two lines ahead
+  // of the one that is dropped, and a line is installed when it is filled cold five cycles apart.
+  function automatic void queue_unit(int kind);
+    case (kind)
+      COUNT_INSTALLED: begin
+        queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
+        queue_gaps(5);
+      end
+      COUNT_DROP_FULL:
+        for (int b = 0; b < 3; b++)
+          queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
+      COUNT_DROP_OVERFLOW:
+        queue_overflow_block(fresh_line());
+      COUNT_DROP_DUPLICATE:
+        queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
+      default: begin
+        queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
+        queue_gaps(duplicate_gap);
+        queue_block(duplicate_addr, 3, 1, PROFILE_MIXED);
+      end
+    endcase
+  endfunction
+
+  // At most the given number of events, and at least one. Blocks of a full queue run back to back,
+  // where two of every five lines or so are installed rather than dropped.
+  function automatic void queue_events(int field, int events);
+    if (field == COUNT_DROP_FULL) begin
+      for (int b = 0; b < events + 2; b++)
+        queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
+    end else
+      for (int u = 0; u < events; u++)
+        queue_unit(field);
+  endfunction
+
+  task automatic count_up(int field, int target);
+    for (int round = 0; round < 20 && count_of(field) < target; round++) begin
+      queue_events(field, target - count_of(field));
+      wait_drained();
+    end
+    if (count_of(field) != target)
+      fail($sformatf("%s reached %0d on its way to %0d", count_name(field), count_of(field), target));
+  endtask
+
+  task automatic install_duplicate_line();
+    duplicate_addr = line_addr(9, 3190);
+    queue_block(duplicate_addr, 1, 1, PROFILE_MIXED);
+    wait_drained();
+  endtask
+
+  // Reads STATUS with the traffic drained, and names the first counter that differs from the model
+  // or from the value that the case needs.
+  task automatic saturate_read(string point, int field, int expected, output bit [31:0] status);
+    bit [31:0] word;
+    wait_drained();
+    ring_read(REG_STATUS, status);
+    ring_values_checked++;
+    word = copies[0].status_word();
+    for (int f = 0; f < 4; f++)
+      if (status[8*f +: 8] != word[8*f +: 8]) begin
+        fail($sformatf("STATUS %s read %0d %s, expected %0d", count_name(f), status[8*f +: 8], point, word[8*f +: 8]));
+        finish_run();
+      end
+    if (field >= 0 && status[8*field +: 8] != expected)
+      fail($sformatf("STATUS %s read %0d %s, the case needs %0d", count_name(field), status[8*field +: 8], point, expected));
+  endtask
+
+  // Cycle of the event that a unit gives, counted from the first cycle of its traffic
+  task automatic measure_unit(int kind);
+    longint start;
+    int field;
+    field = kind == UNIT_DOUBLE ? COUNT_DROP_DUPLICATE : kind;
+    wait_drained();
+    start = core_cycle + 4;
+    traffic_from = start;
+    double_cycle = -1;
+    count_cycle[field] = -1;
+    queue_unit(kind);
+    wait_drained();
+    unit_delay[kind] = int'((kind == UNIT_DOUBLE ? double_cycle : count_cycle[field]) - start);
+    if (unit_delay[kind] < 0)
+      fail($sformatf("a unit of traffic for %s gave no event", count_name(field)));
+  endtask
+
+  // A STATUS read aimed at the cycle of the event that the unit gives. The read samples the counters
+  // in that cycle, so it returns the count from before the event.
+  task automatic aimed_read(int kind, output bit [31:0] status, output bit met);
+    int ring_edges;
+    int field;
+    bit known;
+    field = kind == UNIT_DOUBLE ? COUNT_DROP_DUPLICATE : kind;
+    wait_drained();
+    ring_settle();
+    aim_ctrl_write(unit_delay[kind], ring_edges);
+    queue_unit(kind);
+    repeat (ring_edges) @(posedge ring_clk);
+    ring_read(REG_STATUS, status);
+    ring_values_checked++;
+    wait_drained();
+    if (read_due != aimed_cycle)
+      fail($sformatf("STATUS read aimed at cycle %0d is due in cycle %0d", aimed_cycle, read_due));
+    known = 0;
+    foreach (read_values[i])
+      if (read_values[i] == status)
+        known = 1;
+    if (!known) begin
+      fail($sformatf("STATUS %s read %0d in cycle %0d, expected %0d", count_name(field), status[8*field +: 8], read_due,
+                     read_values.size() > 0 ? read_values[0][8*field +: 8] : -1));
+      finish_run();
+    end
+    met = read_due == saturate_cycle[field];
+  endtask
+
+  task automatic test_status_saturate();
+    bit [31:0] status;
+    bit [31:0] at_254 [4];
+    bit [31:0] at_sat [4];
+    bit [31:0] at_255 [4];
+    bit [31:0] past_255 [4];
+    longint sat_cycle [4];
+    bit sat_read [4];
+    bit double_253;
+    bit double_254;
+    bit [31:0] double_253_sat;
+    bit double_253_sat_read;
+    longint double_253_cycle;
+    bit [31:0] double_253_read;
+    int hits;
+    bit [31:0] all_full;
+    bit [31:0] cleared;
+    string missed;
+
+    core_reset(8);
+    counter_watch = 1;
+    sat_read = '{default: 0};
+    double_253 = 0;
+    double_254 = 0;
+
+    // Units and their event cycles at low counts
+    install_duplicate_line();
+    lookup_all(list_of(duplicate_addr), hits);
+    if (hits != 1)
+      fail("the line for duplicates does not hit");
+    for (int gap = 0; gap < 12 && duplicate_gap < 0; gap++) begin
+      double_cycle = -1;
+      queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
+      queue_gaps(gap);
+      queue_block(duplicate_addr, 3, 1, PROFILE_MIXED);
+      wait_drained();
+      if (double_cycle >= 0)
+        duplicate_gap = gap;
+    end
+    if (duplicate_gap < 0) begin
+      fail("no gap between two blocks of one line made drop_duplicate take two events in one cycle");
+      return;
+    end
+    for (int kind = 0; kind <= UNIT_DOUBLE; kind++)
+      measure_unit(kind);
+    $display("status_saturate: duplicate gap %0d cycles, unit event cycles %0d %0d %0d %0d, double %0d",
+             duplicate_gap, unit_delay[0], unit_delay[1], unit_delay[2], unit_delay[3], unit_delay[UNIT_DOUBLE]);
+
+    // drop_duplicate, two events from 253
+    count_up(COUNT_DROP_DUPLICATE, 253);
+    saturate_read("at 253", COUNT_DROP_DUPLICATE, 253, status);
+    aimed_read(UNIT_DOUBLE, double_253_sat, double_253_sat_read);
+    double_253 = double_from == 253;
+    double_253_cycle = double_cycle;
+    saturate_read("after two events from 253", COUNT_DROP_DUPLICATE, 255, double_253_read);
+
+    // drop_duplicate, two events from 254
+    core_reset(8);
+    saturate_read("after a core reset", COUNT_DROP_DUPLICATE, 0, status);
+    install_duplicate_line();
+    count_up(COUNT_DROP_DUPLICATE, 254);
+    saturate_read("at 254", COUNT_DROP_DUPLICATE, 254, at_254[COUNT_DROP_DUPLICATE]);
+    aimed_read(UNIT_DOUBLE, status, sat_read[COUNT_DROP_DUPLICATE]);
+    sat_read[COUNT_DROP_DUPLICATE] &= double_from == 254;
+    double_254 = double_from == 254;
+    at_sat[COUNT_DROP_DUPLICATE] = status;
+    sat_cycle[COUNT_DROP_DUPLICATE] = saturate_cycle[COUNT_DROP_DUPLICATE];
+    saturate_read("after two events from 254", COUNT_DROP_DUPLICATE, 255, at_255[COUNT_DROP_DUPLICATE]);
+    queue_events(COUNT_DROP_DUPLICATE, 3);
+    queue_unit(UNIT_DOUBLE);
+    saturate_read("after further events", COUNT_DROP_DUPLICATE, 255, past_255[COUNT_DROP_DUPLICATE]);
+
+    // The other three, one event at a time
+    for (int field = COUNT_DROP_OVERFLOW; field >= COUNT_INSTALLED; field--) begin
+      count_up(field, 254);
+      saturate_read("at 254", field, 254, at_254[field]);
+      aimed_read(field, at_sat[field], sat_read[field]);
+      sat_cycle[field] = saturate_cycle[field];
+      saturate_read("at 255", field, 255, at_255[field]);
+      queue_events(field, 3);
+      saturate_read("after further events", field, 255, past_255[field]);
+    end
+
+    // Core reset with every counter at 255
+    saturate_read("with every counter at 255", -1, 0, all_full);
+    if (all_full != 32'hffff_ffff)
+      fail($sformatf("STATUS %h before the core reset, expected ffffffff", all_full));
+    core_reset(8);
+    saturate_read("after a core reset", -1, 0, cleared);
+    if (cleared != 32'd0)
+      fail($sformatf("STATUS %h after a core reset from ffffffff", cleared));
+    counter_watch = 0;
+
+    for (int field = 0; field < 4; field++)
+      $display("status_saturate: %s read %0d at 254, %0d in cycle %0d where it reached 255 (%s), %0d at 255, %0d after %0d more events",
+               count_name(field), at_254[field][8*field +: 8], at_sat[field][8*field +: 8], sat_cycle[field],
+               met_word(sat_read[field]), at_255[field][8*field +: 8], past_255[field][8*field +: 8], events_at_255[field]);
+    $display("status_saturate: drop_duplicate two events in cycle %0d from 253 (%s), read %0d in that cycle (%s), %0d after it",
+             double_253_cycle, met_word(double_253), double_253_sat[31:24], met_word(double_253_sat_read),
+             double_253_read[31:24]);
+    $display("status_saturate: drop_duplicate two events in cycle %0d from 254 (%s), read %0d in that cycle, %0d after it",
+             sat_cycle[COUNT_DROP_DUPLICATE], met_word(double_254), at_sat[COUNT_DROP_DUPLICATE][31:24],
+             at_255[COUNT_DROP_DUPLICATE][31:24]);
+    $display("status_saturate: STATUS %h with every counter at 255, %h after a core reset", all_full, cleared);
+
+    missed = "";
+    for (int field = 0; field < 4; field++)
+      if (!sat_read[field])
+        missed = {missed, " ", count_name(field), " read in the cycle it reaches 255;"};
+    for (int field = 0; field < 4; field++)
+      if (events_at_255[field] == 0)
+        missed = {missed, " ", count_name(field), " events at 255;"};
+    if (!double_253 || !double_253_sat_read)
+      missed = {missed, " drop_duplicate two events from 253, read in their cycle;"};
+    if (!double_254)
+      missed = {missed, " drop_duplicate two events from 254;"};
+    if (missed != "")
+      fail({"status_saturate cases not met:", missed});
+  endtask
+
   // Run
 
   initial begin
@@ -2708,7 +3041,11 @@
       "workload": test_workload();
       "idle": test_idle();
       "fill": test_fill();
-      "dedup": test_dedup();
+      // The bench has no room for a thirteenth run, so the saturation test follows the packing cases.
+      "dedup": begin
+        test_dedup();
+        test_status_saturate();
+      end
       "sameset": test_sameset();
       "stall": test_stall();
       "random": test_random();
@@ -2716,6 +3053,7 @@
       "resets": test_resets();
       "ring_resets": test_ring_resets();
       "fill_lookup": test_fill_lookup();
+      "status_saturate": test_status_saturate();
       default: fail({"unknown test ", test_name});
     endcase
     wait_drained();
