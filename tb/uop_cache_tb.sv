`timescale 1ns/1ps

// Self-checking top-level testbench of the micro-op cache
module uop_cache_tb;
  import uop_model_pkg::*;

  localparam int CTRL_WINDOW = 40;
  localparam int HOLD_OFF_CYCLES = 15;
  localparam int MAX_COPIES = 240;
  localparam int WATCHDOG_CYCLES = 120000;

  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_SPREAD = 1;
  localparam int PROFILE_ZERO = 2;
  localparam int PROFILE_PAIRS = 3;

  localparam bit [7:0] REG_SENSOR_CTRL = 8'h00;
  localparam bit [7:0] REG_SENSOR_READING = 8'h01;
  localparam bit [7:0] REG_CACHE_CTRL = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;

  // Clocks
  real  core_period_ns = 1.041667;
  real  ring_period_ns = 5.0;
  logic core_clk = 0;
  logic ring_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.041667;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core grid so that the two clocks drift against each other.
  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Design under test
  logic           core_rst_n = 0;
  logic           fetch_valid = 0;
  logic [47:0]    fetch_addr = 0;
  wire            fetch_ready;
  logic           fill_valid = 0;
  logic [47:0]    fill_addr = 0;
  logic           fill_start = 0;
  logic           fill_end = 0;
  logic [2:0]     fill_count = 0;
  logic [607:0]   fill_ops = 0;
  wire            fill_ready;
  wire            op_valid;
  wire            op_hit;
  wire [3:0]      op_count;
  wire [1215:0]   op_data;
  logic           op_ready = 0;
  wire            ring_rst_n;
  wire [7:0]      ring_in;
  wire [7:0]      ring_out;
  logic           scan_en = 0;
  logic [15:0]    scan_in = 0;
  wire [15:0]     scan_out;

  uop_cache dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fetch_valid (fetch_valid),
    .fetch_addr  (fetch_addr),
    .fetch_ready (fetch_ready),
    .fill_valid  (fill_valid),
    .fill_addr   (fill_addr),
    .fill_start  (fill_start),
    .fill_end    (fill_end),
    .fill_count  (fill_count),
    .fill_ops    (fill_ops),
    .fill_ready  (fill_ready),
    .op_valid    (op_valid),
    .op_hit      (op_hit),
    .op_count    (op_count),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ring_master ring (
    .ring_clk   (ring_clk),
    .ring_out   (ring_out),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in)
  );

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  longint core_cycle = -1;
  int     errors = 0;
  bit     verbose = 0;
  longint trace_from = -1;
  longint trace_copy = -1;

  int     responses_checked = 0;
  int     hits_seen = 0;
  int     misses_seen = 0;
  int     cycles_checked = 0;
  int     ring_values_checked = 0;

  // Last rising edges, and the core period as simulated after rounding to the time precision
  realtime core_rise_ns = 0;
  realtime core_step_ns = 0;
  longint  core_rise_cycle = -1;
  realtime ring_rise_ns = 0;

  always @(posedge core_clk) begin
    if (core_rise_ns > 0)
      core_step_ns = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
    core_rise_cycle = core_cycle;
  end

  always @(posedge ring_clk)
    ring_rise_ns = $realtime;

  // Random numbers of our own, so that both simulators see the same traffic.
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    bit [63:0] value;
    value = random64();
    return int'(value % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hbf58_476d_1ce4_e5b9;
    value = value ^ (value >> 27);
    value = value * 64'h94d0_49bb_1331_11eb;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors >= 10)
      finish_run();
  endfunction

  // Model copies

  line_store store = new();
  uop_model  copies [$];

  int  core_reset_left = 16;
  bit  core_pin_history [2] = '{1'b1, 1'b1};
  bit  rst_now = 1;

  // CACHE_CTRL writes
  int        ctrl_seen = 0;
  int        ctrl_window_left = 0;
  longint    ctrl_window_start = -1;
  bit [31:0] ctrl_word = 0;
  bit        ctrl_optional = 0;
  longint    ctrl_cycles [$];
  bit        disable_now = 0;
  int        most_copies = 1;
  int        requests_seen = 0;
  longint    ctrl_due = -1;
  int        ctrl_writes_timed = 0;

  initial begin
    uop_model first;
    first = new(store);
    copies.push_back(first);
  end

  // Stimulus queues
  typedef struct {
    bit        gap;
    bit [47:0] addr;
  } fetch_item_t;

  fetch_item_t fetch_queue [$];
  group_t      fill_queue [$];
  int          fill_wait [$];
  int          ready_mode = 0;
  int          ready_percent = 100;
  bit          ready_script [$];
  longint      traffic_from = 0;

  longint fetch_accepts = 0;
  longint fill_refusals = 0;
  longint first_fill_cycle = -1;
  longint last_fill_cycle = -1;
  longint last_reset_cycle = -1;
  longint first_fetch_after_reset = -1;
  longint first_fill_after_reset = -1;
  longint start_cycle [bit [47:0]];

  // Responses and lookups
  longint accept_cycles [$];
  bit [47:0] accept_addrs [$];
  bit     last_op_valid = 0;
  bit     last_delivered = 0;
  bit     result_hit [bit [47:0]];
  bit     accept_hit [longint];
  int     latency_min = 1000;
  int     latency_max = 0;
  int     responses_fresh = 0;

  bit     measuring = 0;
  int     window_lines = 0;
  int     window_ops = 0;

  bit     fetch_gap_check = 0;
  int     fetch_low_run = 0;
  int     fetch_gap_worst = 0;

  function automatic string lane_difference(bit [1215:0] expected);
    for (int lane = 0; lane < 8; lane++)
      if (op_data[152*lane +: 152] !== expected[152*lane +: 152])
        return $sformatf("op_data lane %0d is %h, expected %h", lane, op_data[152*lane +: 152], expected[152*lane +: 152]);
    return "op_data differs";
  endfunction

  function automatic string compare_copy(uop_model model, bit rst);
    outputs_t expected;
    bit [1215:0] data;
    if (model.error != "")
      return {"model cannot predict: ", model.error};
    expected = model.predict(rst);
    if (fill_ready !== expected.fill_ready)
      return $sformatf("fill_ready %b, expected %b", fill_ready, expected.fill_ready);
    if (fetch_ready !== expected.fetch_ready)
      return $sformatf("fetch_ready %b, expected %b", fetch_ready, expected.fetch_ready);
    if (op_valid !== expected.op_valid)
      return $sformatf("op_valid %b, expected %b", op_valid, expected.op_valid);
    if (expected.op_valid) begin
      if (op_hit !== expected.op_hit)
        return $sformatf("op_hit %b, expected %b", op_hit, expected.op_hit);
      if (op_count !== expected.op_count)
        return $sformatf("op_count %0d, expected %0d", op_count, expected.op_count);
      data = model.expected_data(model.e0);
      if (op_data !== data)
        return lane_difference(data);
    end
    return "";
  endfunction

  // Port check
  function automatic void check_ports(bit rst);
    uop_model survivors [$];
    string problems [$];
    string problem;
    cycles_checked++;
    if ($isunknown({fetch_ready, fill_ready, op_valid}))
      fail($sformatf("unknown control output: fetch_ready %b fill_ready %b op_valid %b", fetch_ready, fill_ready, op_valid));
    if (op_valid === 1'b1 && $isunknown({op_hit, op_count, op_data}))
      fail("unknown op_hit, op_count or op_data with op_valid");
    foreach (copies[i]) begin
      problem = compare_copy(copies[i], rst);
      if (problem == "")
        survivors.push_back(copies[i]);
      else begin
        problems.push_back(problem);
        if (trace_from >= 0 && core_cycle >= trace_from)
          $display("trace %0d: copy %0d (written %b at %0d) dropped: %s", core_cycle, i, copies[i].window_written, copies[i].written_at, problem);
      end
    end
    if (survivors.size() == 0) begin
      for (int i = 0; i < problems.size() && i < 3; i++)
        $display("ERROR cycle %0d: mismatch (%0d of %0d model copies): %s", core_cycle, i + 1, copies.size(), problems[i]);
      errors++;
      finish_run();
    end
    copies = survivors;
  endfunction

  // Copies that differ only in pseudo-LRU bits or counters are merged, keeping what they share.
  function automatic void merge_copies();
    uop_model kept [$];
    longint unsigned keys [$];
    longint unsigned key;
    bit merged;
    if (copies.size() < 2)
      return;
    foreach (copies[i]) begin
      key = copies[i].digest();
      merged = 0;
      foreach (kept[j])
        if (!merged && keys[j] == key) begin
          kept[j].join_plru(copies[i]);
          kept[j].join_status(copies[i]);
          kept[j].join_context(copies[i]);
          merged = 1;
        end
      if (!merged) begin
        kept.push_back(copies[i]);
        keys.push_back(key);
      end
    end
    copies = kept;
    if (copies.size() > most_copies)
      most_copies = copies.size();
    if (copies.size() > MAX_COPIES)
      fail($sformatf("%0d model copies, the CACHE_CTRL write can no longer be bracketed", copies.size()));
  endfunction

  // A CACHE_CTRL write is performed in a core cycle that the ports do not show. Each cycle of the window
  // forks a copy that takes the write there, so a lookup near it may hit or miss, and copies that
  // disagree with later responses are dropped. A reset inside the window may repeat the write or
  // lose it, so the copies then take it at most once after the last reset.
  function automatic void advance_copies(inputs_t in);
    uop_model next [$];
    uop_model fork_copy;
    bit window;
    bit last;
    if (in.rst && ctrl_window_left > 0) begin
      ctrl_optional = 1;
      if (ctrl_window_left < CTRL_WINDOW)
        ctrl_window_left = CTRL_WINDOW;
      foreach (copies[i])
        copies[i].window_written = 0;
    end
    window = ctrl_window_left > 0 && !in.rst;
    last = ctrl_window_left == 1 && !ctrl_optional;
    foreach (copies[i]) begin
      copies[i].advance(in);
      if (window && !copies[i].window_written) begin
        if (!last) begin
          fork_copy = new copies[i];
          take_ctrl_write(fork_copy);
          next.push_back(fork_copy);
        end else
          take_ctrl_write(copies[i]);
      end
      next.push_back(copies[i]);
    end
    copies = next;
    if (ctrl_window_left > 0) begin
      ctrl_window_left--;
      if (ctrl_window_left == 0)
        close_ctrl_window();
    end
    merge_copies();
  endfunction

  // After a reset the cycle no longer matters, and copies that differ only in it are merged.
  function automatic void take_ctrl_write(uop_model model);
    model.window_written = 1;
    model.written_at = ctrl_optional ? -1 : core_cycle;
    model.write_ctrl(ctrl_word);
  endfunction

  // The cycles that the surviving copies give for the write
  function automatic void close_ctrl_window();
    bit known;
    ctrl_cycles.delete();
    foreach (copies[i]) begin
      if (copies[i].window_written) begin
        known = 0;
        foreach (ctrl_cycles[j])
          if (ctrl_cycles[j] == copies[i].written_at)
            known = 1;
        if (!known)
          ctrl_cycles.push_back(copies[i].written_at);
      end
      copies[i].window_written = 0;
    end
    if (!ctrl_optional)
      check_ctrl_cycle();
  endfunction

  // Cycle that performs a CACHE_CTRL write
  // The first synchronizer stage takes the request at the first core edge after the ring edge that
  // raises it, and the access is performed in the cycle that starts one edge later, or once the
  // hold-off after a core reset has passed. Without delays in the simulation this is exact, so a write
  // that lands a cycle early or late fails here even where no port has shown it yet. At a rising edge
  // core_cycle still holds the cycle that the edge ends.
  always @(posedge core_clk)
    if (ring.ctrl_requests != requests_seen && ring.ctrl_request_ns < $realtime) begin
      requests_seen = ring.ctrl_requests;
      ctrl_due = core_cycle + 2;
      if (ctrl_due < last_reset_cycle + 1 + HOLD_OFF_CYCLES)
        ctrl_due = last_reset_cycle + 1 + HOLD_OFF_CYCLES;
    end

  // Cycle that performs a register read, found in the same way
  int        reads_seen = 0;
  longint    read_due = -1;
  bit [31:0] read_values [$];
  bit        counter_watch = 0;

  always @(posedge core_clk)
    if (ring.read_requests != reads_seen && ring.read_request_ns < $realtime) begin
      reads_seen = ring.read_requests;
      read_due = core_cycle + 2;
      if (read_due < last_reset_cycle + 1 + HOLD_OFF_CYCLES)
        read_due = last_reset_cycle + 1 + HOLD_OFF_CYCLES;
    end

  // STATUS words that the copies hold in the cycle that performs the read
  function automatic void note_read_values();
    read_values.delete();
    foreach (copies[i]) begin
      read_values.push_back(copies[i].status_word());
      foreach (copies[i].status_others[j])
        read_values.push_back(copies[i].status_others[j]);
    end
  endfunction

  // Copies that took the write in another cycle are dropped.
  function automatic void check_ctrl_cycle();
    uop_model kept [$];
    string taken;
    if (ctrl_due < 0) begin
      fail("a CACHE_CTRL write raised no request on the ring");
      return;
    end
    ctrl_writes_timed++;
    taken = "";
    foreach (ctrl_cycles[j])
      taken = {taken, j > 0 ? " or " : "", $sformatf("%0d", ctrl_cycles[j])};
    foreach (copies[i])
      if (copies[i].written_at == ctrl_due)
        kept.push_back(copies[i]);
    if (kept.size() == 0) begin
      fail($sformatf("CACHE_CTRL write performed in cycle %s, expected %0d from its request edge at %.3f ns",
                     taken, ctrl_due, ring.ctrl_request_ns));
      return;
    end
    copies = kept;
    ctrl_cycles = '{ctrl_due};
  endfunction

  function automatic void drive_inputs(output inputs_t in);
    group_t group;
    bit ready;
    in.rst = rst_now;

    // Lookup port
    in.fetch_valid = 0;
    in.fetch_addr = random64();
    if (fetch_queue.size() > 0 && core_cycle >= traffic_from) begin
      if (fetch_queue[0].gap)
        void'(fetch_queue.pop_front());
      else begin
        in.fetch_valid = 1;
        in.fetch_addr = fetch_queue[0].addr;
        if (fetch_ready === 1'b1) begin
          accept_cycles.push_back(core_cycle);
          accept_addrs.push_back(fetch_queue[0].addr);
          void'(fetch_queue.pop_front());
          fetch_accepts++;
          if (first_fetch_after_reset < 0)
            first_fetch_after_reset = core_cycle;
        end
      end
    end
    fetch_valid = in.fetch_valid;
    fetch_addr = in.fetch_addr;

    // Fill port
    // Inputs that the port ignores carry garbage.
    group = '{default: 0};
    for (int i = 0; i < 10; i++)
      group.ops[64*i +: 64] = random64();
    group.addr = random64();
    group.count = 3'(random_below(8));
    if (fill_queue.size() > 0 && core_cycle >= traffic_from && (fill_wait[0] < 0 || fetch_accepts > fill_wait[0])) begin
      if (!fill_queue[0].valid) begin
        void'(fill_queue.pop_front());
        void'(fill_wait.pop_front());
      end else begin
        group = fill_queue[0];
        if (fill_ready === 1'b1) begin
          void'(fill_queue.pop_front());
          void'(fill_wait.pop_front());
          if (first_fill_cycle < 0)
            first_fill_cycle = core_cycle;
          last_fill_cycle = core_cycle;
          if (first_fill_after_reset < 0)
            first_fill_after_reset = core_cycle;
          if (group.start)
            start_cycle[group.addr] = core_cycle;
        end else if (!rst_now)
          fill_refusals++;
      end
    end
    fill_valid = group.valid;
    fill_addr = group.addr;
    fill_start = group.valid ? group.start : random64() & 1;
    fill_end = group.valid ? group.stop : random64() & 1;
    fill_count = group.count;
    fill_ops = group.ops;
    in.fill = group;

    // Output port
    case (ready_mode)
      0: ready = 1;
      1: ready = chance(ready_percent);
      default: begin
        ready = 1;
        if (ready_script.size() > 0)
          ready = ready_script.pop_front();
      end
    endcase
    op_ready = ready;
    in.op_ready = ready;
  endfunction

  function automatic void track_responses(bit rst, bit ready);
    bit fresh;
    int latency;
    if (rst) begin
      accept_cycles.delete();
      accept_addrs.delete();
      last_op_valid = 0;
      last_delivered = 0;
      return;
    end
    fresh = op_valid === 1'b1 && (!last_op_valid || last_delivered);
    if (fresh) begin
      responses_fresh++;
      if (accept_cycles.size() == 0)
        fail("response without a lookup");
      else begin
        latency = int'(core_cycle - accept_cycles[0]) - 1;
        result_hit[accept_addrs[0]] = op_hit;
        accept_hit[accept_cycles[0]] = op_hit;
        if (verbose)
          $display("cycle %0d: lookup %h from cycle %0d: hit %b count %0d", core_cycle, accept_addrs[0], accept_cycles[0], op_hit, op_count);
        if (op_hit === 1'b1) begin
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        void'(accept_cycles.pop_front());
        void'(accept_addrs.pop_front());
      end
    end
    if (op_valid === 1'b1 && ready) begin
      responses_checked++;
      if (op_hit === 1'b1)
        hits_seen++;
      else
        misses_seen++;
      if (measuring) begin
        if (op_hit === 1'b1) begin
          window_lines++;
          window_ops += op_count;
        end
      end
    end
    last_op_valid = op_valid === 1'b1;
    last_delivered = op_valid === 1'b1 && ready;
  endfunction

  function automatic void trace_cycle();
    string line;
    line = $sformatf("trace %0d rst %b | fetch v%b r%b %h | fill v%b r%b s%b e%b n%0d %h | op v%b r%b h%b n%0d | copies %0d",
                     core_cycle, rst_now, fetch_valid, fetch_ready, fetch_addr, fill_valid, fill_ready, fill_start, fill_end,
                     fill_count, fill_addr, op_valid, op_ready, op_hit, op_count, copies.size());
    if (copies.size() > 0) begin
      uop_model shown;
      shown = copies[0];
      foreach (copies[i])
        if (copies[i].written_at == trace_copy)
          shown = copies[i];
      line = {line, $sformatf(" | at %0d dis %b head %0d", shown.written_at, shown.cache_disabled, shown.head())};
      for (int q = 0; q < QUEUE_DEPTH; q++)
        line = {line, $sformatf(" q%0d:%0d/%0d/%h", q, shown.queue[q].occupied, shown.queue[q].state, shown.queue[q].addr)};
      line = {line, " | S"};
      for (int k = 0; k < STAGES; k++)
        line = {line, $sformatf(" %0d%s", shown.stage[k].kind, shown.stage[k].cancelled ? "c" : "")};
      line = {line, $sformatf(" | e0 %b e1 %b | rec %b%b", shown.e0.valid, shown.e1.valid, shown.records[0].valid, shown.records[1].valid)};
    end
    $display("%s", line);
  endfunction

  always @(negedge core_clk) begin
    inputs_t in;
    bit pin_low;
    bit [31:0] counters_before;
    core_cycle++;
    rst_now = core_pin_history[1];
    if (rst_now) begin
      last_reset_cycle = core_cycle;
      first_fetch_after_reset = -1;
      first_fill_after_reset = -1;
    end

    if (ring.ctrl_writes != ctrl_seen) begin
      ctrl_seen = ring.ctrl_writes;
      if (ctrl_window_left > 0)
        fail("a second CACHE_CTRL write inside the window of the first");
      ctrl_window_left = CTRL_WINDOW;
      ctrl_window_start = core_cycle;
      ctrl_word = ring.ctrl_word;
      ctrl_optional = 0;
      ctrl_due = -1;
    end
    if (ctrl_window_left > 0 && !ctrl_optional && (ring_rst_n !== 1'b1 || ring.reset_left > 0)) begin
      ctrl_optional = 1;
      foreach (copies[i])
        copies[i].written_at = -1;
    end
    if (rst_now)
      disable_now = 0;

    if (trace_from >= 0 && core_cycle >= trace_from && core_cycle < trace_from + 60)
      trace_cycle();

    // Nothing is judged until the reset synchronizer has been filled from the pin.
    if (core_cycle >= 2)
      check_ports(rst_now);

    if (fetch_gap_check && !rst_now) begin
      fetch_low_run = fetch_ready === 1'b1 ? 0 : fetch_low_run + 1;
      if (fetch_low_run > fetch_gap_worst)
        fetch_gap_worst = fetch_low_run;
      if (fetch_low_run > 1)
        fail("fetch_ready low for two cycles in a row during fills");
    end

    drive_inputs(in);
    if (core_cycle >= 2)
      track_responses(rst_now, in.op_ready);
    if (core_cycle == read_due)
      note_read_values();
    if (counter_watch && copies.size() == 1)
      counters_before = copies[0].status_word();
    if (core_cycle >= 1)
      advance_copies(in);
    if (counter_watch)
      watch_counters(counters_before);

    pin_low = core_reset_left > 0;
    if (core_reset_left > 0)
      core_reset_left--;
    core_rst_n = !pin_low;
    core_pin_history[1] = core_pin_history[0];
    core_pin_history[0] = pin_low;

    if (core_cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog", core_cycle);
      errors++;
      finish_run();
    end
  end

  // Run end

  function automatic void finish_run();
    $display("CHECKED responses %0d (hits %0d, misses %0d), port cycles %0d, ring bytes %0d, ring values %0d",
             responses_checked, hits_seen, misses_seen, cycles_checked, ring.checks, ring_values_checked);
    $display("FIGURE cycles %0d", core_cycle);
    if (most_copies > 1)
      $display("model copies at most %0d around CACHE_CTRL writes", most_copies);
    if (ctrl_seen > 0)
      $display("CACHE_CTRL writes %0d, of which %0d performed in the cycle that their request edge gives", ctrl_seen, ctrl_writes_timed);
    if (ring.errors > 0)
      errors += ring.errors;
    if (responses_checked == 0 || cycles_checked == 0 || ring.checks == 0) begin
      $display("ERROR: the run checked nothing on one of its ports");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  // Ops, blocks and addresses

  function automatic bit [47:0] line_addr(int set, int tag);
    bit [63:0] upper;
    upper = mix64(64'(tag) + 64'h51);
    return {upper[36:0] ^ 37'(tag), 6'(set), 5'(tag * 7)};
  endfunction

  function automatic bit [151:0] make_op(bit [47:0] addr, int version, int index, int profile);
    bit [63:0] op_hash;
    bit [63:0] palette [4];
    bit [63:0] imm;
    bit [31:0] disp;
    bit [63:0] choice;
    op_hash = mix64({addr, 16'(index)} ^ (64'(version) << 40));
    choice = mix64(op_hash);
    for (int i = 0; i < 4; i++)
      palette[i] = mix64({addr[31:0], 16'(version), 16'(i)});
    imm = 0;
    disp = 0;
    case (profile)
      PROFILE_MIXED: begin
        // A line never needs more than five fields, so it always fits.
        case (choice[1:0])
          0: imm = 0;
          1: imm = {33'd0, palette[0][30:0] | 31'h100};
          2: imm = {{33{1'b1}}, palette[1][30:0]};
          3: imm = {(palette[2][63:32] | 32'h0000_0010) & 32'h7fff_ffff, palette[2][31:0]};
        endcase
        case (choice[3:2])
          0: disp = 0;
          1: disp = {1'b0, palette[0][30:0] | 31'h100};
          default: disp = palette[3][31:0] | 32'h1;
        endcase
      end
      PROFILE_SPREAD: begin
        case (choice[2:0])
          0, 1: imm = 0;
          2: imm = {32'd0, 1'b0, choice[40:10]};
          3: imm = {{33{1'b1}}, palette[1][30:0]};
          4: imm = {palette[2][63:32] | 32'h4000_0000, palette[2][31:0]};
          5: imm = {choice[63:33] | 31'h1, 1'b0, palette[3][31:0]};
          default: imm = {33'd0, palette[0][30:0]};
        endcase
        disp = choice[4] ? 32'd0 : (choice[5] ? palette[3][31:0] : 32'(choice[60:41]));
      end
      PROFILE_PAIRS: begin
        // Three values, so that wide pairs often match fields taken one at a time
        bit [31:0] value [3];
        for (int i = 0; i < 3; i++)
          value[i] = {1'b0, palette[i][30:0] | 31'h8};
        case (choice[1:0])
          0: imm = 0;
          1: imm = {32'd0, value[choice[5:4] % 3]};
          default: imm = {value[choice[7:6] % 3], value[choice[9:8] % 3]};
        endcase
        disp = choice[2] ? value[choice[11:10] % 3] : 32'd0;
      end
      default: begin
        imm = 0;
        disp = 0;
      end
    endcase
    return {op_hash[55:0] | 56'h1, imm, disp};
  endfunction

  function automatic bit [151:0] custom_op(bit [47:0] addr, int index, bit [63:0] imm, bit [31:0] disp);
    bit [63:0] op_hash;
    op_hash = mix64({addr, 16'(index)} ^ 64'h5a5a_0000_0000_0000);
    return {op_hash[55:0] | 56'h1, imm, disp};
  endfunction

  // Block groups
  // The first group waits until lookup number wait_for has been accepted.
  function automatic void queue_groups(bit [47:0] addr, bit [151:0] ops [$], int sizes [$], int wait_for = -1);
    int position;
    group_t group;
    position = 0;
    foreach (sizes[g]) begin
      group.valid = 1;
      group.start = g == 0;
      group.stop = g == sizes.size() - 1;
      group.count = 3'(sizes[g]);
      group.addr = g == 0 ? addr : 48'(random64());
      for (int i = 0; i < 10; i++)
        group.ops[64*i +: 64] = random64();
      for (int i = 0; i < sizes[g]; i++) begin
        group.ops[152*i +: 152] = ops[position];
        position++;
      end
      fill_queue.push_back(group);
      fill_wait.push_back(g == 0 ? wait_for : -1);
    end
  endfunction

  // Split 0 groups of four, 1 random sizes, 2 one op a group
  function automatic void queue_block(bit [47:0] addr, int version, int count, int profile, int split = 0, int wait_for = -1);
    bit [151:0] ops [$];
    int sizes [$];
    int left;
    int size;
    for (int i = 0; i < count; i++)
      ops.push_back(make_op(addr, version, i, profile));
    left = count;
    while (left > 0) begin
      case (split)
        0: size = left > 4 ? 4 : left;
        1: size = 1 + random_below(left > 4 ? 4 : left);
        default: size = 1;
      endcase
      sizes.push_back(size);
      left -= size;
    end
    queue_groups(addr, ops, sizes, wait_for);
  endfunction

  function automatic void queue_gaps(int cycles);
    group_t group;
    group = '{default: 0};
    for (int i = 0; i < cycles; i++) begin
      fill_queue.push_back(group);
      fill_wait.push_back(-1);
    end
  endfunction

  function automatic void queue_lookup(bit [47:0] addr);
    fetch_queue.push_back('{gap: 0, addr: addr});
  endfunction

  function automatic void queue_fetch_gaps(int cycles);
    for (int i = 0; i < cycles; i++)
      fetch_queue.push_back('{gap: 1, addr: 0});
  endfunction

  typedef bit [47:0] addr_list_t [$];

  function automatic addr_list_t list_of(bit [47:0] a, bit [47:0] b = 0, bit [47:0] c = 0, int count = 1);
    addr_list_t list;
    list.push_back(a);
    if (count > 1)
      list.push_back(b);
    if (count > 2)
      list.push_back(c);
    return list;
  endfunction

  // Waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit copies_quiet();
    foreach (copies[i])
      if (!copies[i].pipeline_empty() || !copies[i].fill_quiet())
        return 0;
    return 1;
  endfunction

  task automatic wait_drained();
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("traffic did not drain");
        finish_run();
      end
    end while (fetch_queue.size() > 0 || fill_queue.size() > 0 || !copies_quiet() || ctrl_window_left > 0);
    wait_cycles(2);
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_reset_left = cycles;
    wait_cycles(cycles + 3);
  endtask

  // Lookups and hit count
  task automatic lookup_all(bit [47:0] addrs [$], output int hits);
    foreach (addrs[i])
      queue_lookup(addrs[i]);
    wait_drained();
    hits = 0;
    foreach (addrs[i])
      if (result_hit.exists(addrs[i]) && result_hit[addrs[i]])
        hits++;
  endtask

  // Ring access

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    int status;
    ring.write_register(address, data, status);
    if (status != 0)
      fail($sformatf("ring write of %h ended with status %0d", address, status));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    int status;
    ring.read_register(address, data, status);
    if (status != 0)
      fail($sformatf("ring read of %h ended with status %0d", address, status));
  endtask

  task automatic ring_expect(bit [7:0] address, bit [31:0] expected);
    bit [31:0] data;
    ring_read(address, data);
    ring_values_checked++;
    if (data !== expected)
      fail($sformatf("register %h read %h, expected %h", address, data, expected));
  endtask

  function automatic bit [31:0] reading_for(int ctrl);
    return {19'd0, 9'(ctrl), 4'b1010};
  endfunction

  task automatic ctrl_write(bit [31:0] word);
    ring_write(REG_CACHE_CTRL, word);
    while (ctrl_window_left > 0 || ctrl_seen != ring.ctrl_writes)
      @(posedge core_clk);
    disable_now = word[1];
  endtask

  // Aimed CACHE_CTRL writes
  // A frame started at a ring edge raises its request eight ring cycles later: one edge to start,
  // six bytes, and one edge more. With the last edges of both clocks this gives the cycle that will
  // perform a write started at any later ring edge. The traffic queued next is held back until lead
  // cycles before that cycle, so that the write lands at the same point of the traffic at any clock
  // ratio.
  localparam int REQUEST_RING_CYCLES = 8;
  localparam int FLUSH_LEAD = 44;
  localparam int DISABLE_LEAD = 30;

  longint aimed_cycle = -1;

  task automatic aim_ctrl_write(int lead, output int ring_edges);
    realtime request_ns;
    longint first_edge;
    @(posedge core_clk);
    ring_edges = 0;
    do begin
      ring_edges++;
      request_ns = ring_rise_ns + (ring_edges + REQUEST_RING_CYCLES) * ring_period_ns;
      first_edge = core_rise_cycle + longint'($floor((request_ns - core_rise_ns) / core_step_ns)) + 1;
      aimed_cycle = first_edge + 2;
    end while (aimed_cycle - lead <= core_cycle);
    traffic_from = aimed_cycle - lead;
  endtask

  task automatic aimed_ctrl_write(bit [31:0] word, int ring_edges);
    repeat (ring_edges) @(posedge ring_clk);
    ctrl_write(word);
    if (ctrl_due != aimed_cycle)
      fail($sformatf("CACHE_CTRL write aimed at cycle %0d is due in cycle %0d", aimed_cycle, ctrl_due));
  endtask

  // Keeps DISABLE as it is
  task automatic flush_cache();
    ctrl_write({30'd0, disable_now, 1'b1});
  endtask

  // CACHE_CTRL reads back DISABLE in bit 1. Copies that disagree with it are dropped.
  task automatic check_ctrl(bit [31:0] expected, bit [31:0] alternative = 32'hffff_ffff);
    uop_model survivors [$];
    bit [31:0] data;
    while (ctrl_window_left > 0)
      @(posedge core_clk);
    ring_read(REG_CACHE_CTRL, data);
    ring_values_checked++;
    if (data !== expected && data !== alternative)
      fail($sformatf("CACHE_CTRL read %h, expected %h", data, expected));
    foreach (copies[i])
      if (data === {30'd0, copies[i].cache_disabled, 1'b0})
        survivors.push_back(copies[i]);
    if (survivors.size() == 0) begin
      fail($sformatf("CACHE_CTRL read %h, which no model copy gives", data));
      finish_run();
    end
    copies = survivors;
    disable_now = data[1];
  endtask

  // Without stalls or install slots the first lookup to miss after DISABLE is set is the one taken in
  // cycle w-1, and after a clear it is the first to hit again.
  int lookup_edges = 0;

  task automatic check_lookup_edge(bit set);
    longint cycle;
    if (ctrl_cycles.size() != 1) begin
      fail($sformatf("%0d model copies with different write cycles remain after a DISABLE write", ctrl_cycles.size()));
      return;
    end
    cycle = ctrl_cycles[0];
    repeat (20)
      if (!accept_hit.exists(cycle - 1))
        @(posedge core_clk);
    if (!accept_hit.exists(cycle - 2) || !accept_hit.exists(cycle - 1))
      fail($sformatf("no lookups taken in cycles %0d and %0d, before the DISABLE write in %0d", cycle - 2, cycle - 1, cycle));
    else if (accept_hit[cycle - 2] != set || accept_hit[cycle - 1] != !set)
      fail($sformatf("lookups of cycles %0d and %0d gave hits %b and %b around a DISABLE write of %b in %0d",
                     cycle - 2, cycle - 1, accept_hit[cycle - 2], accept_hit[cycle - 1], set, cycle));
    else
      lookup_edges++;
  endtask

  // The counters are read with no fill in flight, because the read lands at a cycle the ports do not show.
  task automatic check_status(output bit [31:0] status);
    uop_model survivors [$];
    wait_drained();
    ring_read(REG_STATUS, status);
    ring_values_checked++;
    foreach (copies[i])
      if (copies[i].status_matches(status)) begin
        copies[i].settle_status(status);
        survivors.push_back(copies[i]);
      end
    if (survivors.size() == 0) begin
      fail($sformatf("STATUS read %h, expected %h", status, copies[0].status_word()));
      finish_run();
    end
    copies = survivors;
  endtask

  function automatic int status_installed(bit [31:0] status);
    return status[7:0];
  endfunction

  // Warm lines
  task automatic warm(bit [47:0] addrs [$], int version, int count, int profile);
    int hits;
    bit [47:0] missing [$];
    foreach (addrs[i]) begin
      queue_lookup(addrs[i]);
      queue_block(addrs[i], version, count, profile, 0, int'(fetch_accepts) + fetch_queue.size() - 1);
      queue_gaps(3);
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      lookup_all(addrs, hits);
      if (hits == addrs.size())
        return;
      missing.delete();
      foreach (addrs[i])
        if (!result_hit[addrs[i]])
          missing.push_back(addrs[i]);
      foreach (missing[i]) begin
        queue_block(missing[i], version, count, profile);
        queue_gaps(6);
      end
      wait_drained();
    end
    fail("warm lines were not installed");
  endtask

  // Tests

  task automatic test_workload();
    bit [47:0] lines [$];
    bit [31:0] status;
    longint start_ns;
    int responses_before;
    for (int s = 0; s < 16; s++)
      for (int t = 0; t < 8; t++)
        lines.push_back(line_addr((s * 5) % 64, 100 + t));
    warm(lines, 1, 8, PROFILE_MIXED);
    check_status(status);

    // Sustained hits
    latency_min = 1000;
    latency_max = 0;
    responses_before = responses_fresh;
    for (int c = 0; c < 1300; c++)
      queue_lookup(lines[(c * 37) % lines.size()]);
    while (responses_fresh < responses_before + 50)
      @(posedge core_clk);
    measuring = 1;
    start_ns = $time;
    wait_cycles(1000);
    measuring = 0;
    $display("FIGURE hit_window_start_ns %0d", start_ns);
    $display("FIGURE hit_window_end_ns %0d", $time);
    wait_drained();
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("FIGURE hit_lines_per_kcycle %0d", window_lines);
    $display("FIGURE hit_ops_per_kcycle %0d", window_ops);
    if (latency_min != latency_max)
      fail($sformatf("hit latency varied from %0d to %0d cycles without back-pressure", latency_min, latency_max));
    if (window_lines != 1000 || window_ops != 8000)
      fail($sformatf("hit window delivered %0d lines and %0d ops", window_lines, window_ops));
  endtask

  task automatic test_idle();
    bit [47:0] lines [$];
    bit [31:0] status;
    longint idle_start;
    int hits;
    for (int t = 0; t < 8; t++)
      lines.push_back(line_addr(3 + 9 * t, 200 + t));
    warm(lines, 1, 8, PROFILE_MIXED);
    ring_write(REG_SENSOR_CTRL, 32'h0b5);
    ring_expect(REG_SENSOR_READING, reading_for(9'h0b5));
    wait_drained();
    wait_cycles(50);

    // Idle window
    $display("FIGURE idle_start_ns %0d", $time);
    idle_start = core_cycle;
    ring.idle_pattern = 1;
    while (core_cycle < idle_start + 2000) begin
      ring.pass_frame(3, 0, 2'b00, 8'h5c, 32'hdead_beef);
      ring.pass_frame(0, 1, 2'b10, 8'h01, 32'h1234_5678);
      ring_expect(REG_SENSOR_READING, reading_for(9'h0b5));
      repeat (40) @(posedge ring_clk);
    end
    $display("FIGURE idle_end_ns %0d", $time);
    ring.idle_pattern = 0;

    lookup_all(lines, hits);
    if (hits != lines.size())
      fail($sformatf("%0d of %0d lines hit after idle", hits, lines.size()));
    check_status(status);
  endtask

  // Block stream from an empty cache
  task automatic fill_phase(string name, int blocks, int groups, bit after_miss, int tag_base);
    bit [47:0] addrs [$];
    bit [31:0] status;
    longint cycles;
    int hits;
    int installed;
    int count;
    core_reset(8);
    first_fill_cycle = -1;
    fill_refusals = 0;
    for (int b = 0; b < blocks; b++)
      addrs.push_back(line_addr(b % 64, tag_base + b / 64));
    foreach (addrs[b]) begin
      int block_groups;
      block_groups = groups > 0 ? groups : 1 + (b % 2);
      count = block_groups == 1 ? 1 + (b % 4) : 5 + (b % 4);
      if (after_miss) begin
        queue_lookup(addrs[b]);
        queue_block(addrs[b], 1, count, PROFILE_MIXED, 0, int'(fetch_accepts) + fetch_queue.size() - 1);
      end else
        queue_block(addrs[b], 1, count, PROFILE_MIXED);
    end
    wait_drained();
    cycles = last_fill_cycle - first_fill_cycle + 1;
    if (fill_refusals != 0)
      fail($sformatf("%0d fill groups were refused", fill_refusals));
    check_status(status);
    installed = status_installed(status);
    $display("FIGURE lines_installed_per_kcycle_%s %0d", name, installed * 1000 / cycles);
    $display("phase %s: %0d blocks in %0d cycles, installed %0d, dropped full %0d, overflow %0d, duplicate %0d",
             name, blocks, cycles, installed, status[15:8], status[23:16], status[31:24]);
    lookup_all(addrs, hits);
    if (hits != installed)
      fail($sformatf("phase %s: %0d lines hit, STATUS counts %0d installed", name, hits, installed));
  endtask

  task automatic test_fill();
    fill_phase("single_after_miss", 96, 1, 1, 1000);
    fill_phase("single_cold", 128, 1, 0, 2000);
    fill_phase("double_after_miss", 96, 2, 1, 3000);
    fill_phase("double_cold", 128, 2, 0, 4000);
    fill_phase("mixed_cold", 128, 0, 0, 5000);
  endtask

  // Packing cases
  typedef struct {
    bit [63:0] imm [$];
    bit [31:0] disp [$];
    int        sizes [$];
    bit        fits;
  } pack_case_t;

  pack_case_t pack_cases [$];

  function automatic void add_case(bit [63:0] imm [$], bit [31:0] disp [$], int sizes [$], bit fits);
    pack_case_t c;
    c.imm = imm;
    c.disp = disp;
    c.sizes = sizes;
    c.fits = fits;
    pack_cases.push_back(c);
  endfunction

  function automatic void build_pack_cases();
    bit [63:0] wide_a;
    bit [63:0] wide_b;
    bit [63:0] wide_c;
    wide_a = 64'h0000_1234_8765_4321;
    wide_b = 64'h7fff_0000_0000_0001;
    wide_c = 64'h8000_0000_0000_0000;
    // All zero
    add_case('{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{4, 4}, 1);
    // One shared narrow value
    add_case('{5, 5, 5, 5, 5, 5, 5, 5}, '{0, 5, 0, 5, 0, 5, 0, 5}, '{4, 4}, 1);
    // Reuse across groups
    add_case('{11, 22, 33, 0, 11, 22, 33, 11}, '{0, 0, 0, 11, 22, 33, 0, 0}, '{4, 4}, 1);
    // Sign boundary, six fields
    add_case('{64'h0000_0000_7fff_ffff, 64'hffff_ffff_8000_0000, 64'h0000_0000_8000_0000, 64'hffff_ffff_7fff_ffff},
             '{0, 0, 0, 0}, '{4}, 1);
    // Sign boundary, seven fields
    add_case('{64'h0000_0000_7fff_ffff, 64'hffff_ffff_8000_0000, 64'h0000_0000_8000_0000, 64'hffff_ffff_7fff_ffff, 0},
             '{0, 0, 0, 0, 32'h0000_0099}, '{4, 1}, 0);
    // Minus one shared
    add_case('{64'hffff_ffff_ffff_ffff, 0, 64'hffff_ffff_8000_0000}, '{32'hffff_ffff, 32'h8000_0000, 0}, '{3}, 1);
    // Wide pair and its halves
    add_case('{wide_a, wide_a, 64'h8765_4321, 64'h1234, wide_a}, '{32'h8765_4321, 0, 32'h1234, 0, 0}, '{2, 3}, 1);
    // Wide pair from two narrow fields
    add_case('{64'h0000_0000_0000_0aaa, 64'h0000_0000_0000_0bbb, 64'h0000_0bbb_0000_0aaa, wide_b, wide_c},
             '{0, 0, 0, 0, 0}, '{1, 1, 3}, 1);
    // Wide pair at an odd field
    add_case('{64'h0000_0000_0000_0001, 64'h0000_0000_0000_0aaa, 64'h0000_0bbb_0000_0000, 64'h0000_0bbb_0000_0aaa},
             '{0, 0, 32'h0bbb, 0}, '{4}, 1);
    // Three wide pairs
    add_case('{wide_a, wide_b, wide_c, wide_a, wide_b, wide_c}, '{0, 0, 0, 0, 0, 32'h1234}, '{4, 2}, 1);
    // Three wide pairs and one more
    add_case('{wide_a, wide_b, wide_c, 64'h77}, '{0, 0, 0, 0}, '{4}, 0);
    // No room for a pair
    add_case('{1, 2, 3, 4, 5, wide_a}, '{0, 0, 0, 0, 0, 0}, '{3, 3}, 0);
    // Six and seven displacements
    add_case('{0, 0, 0, 0, 0, 0, 0, 0}, '{1, 2, 3, 4, 5, 6, 1, 2}, '{2, 2, 4}, 1);
    add_case('{0, 0, 0, 0, 0, 0, 0}, '{1, 2, 3, 4, 5, 6, 7}, '{4, 3}, 0);
    // Nine ops
    add_case('{0, 0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0, 0}, '{4, 4, 1}, 0);
    // Uneven groups
    add_case('{1, 0, 2, 0, 3, 0, 4, 0}, '{0, 9, 0, 9, 0, 9, 0, 9}, '{1, 3, 4}, 1);
    // Wide pair from fields taken earlier in its own group
    add_case('{64'h0aaa, 64'h0bbb, 64'h0000_0bbb_0000_0aaa, 64'h0000_0aaa_0000_0bbb}, '{0, 0, 0, 0}, '{4}, 1);
    add_case('{64'h0ccc, 64'h0000_0ddd_0000_0ccc, wide_a, wide_b}, '{32'h0ddd, 0, 0, 0}, '{4}, 1);
    add_case('{64'h0eee, 64'h0fff, 64'h0000_0fff_0000_0eee}, '{0, 0, 32'h0eee}, '{1, 2}, 1);
    add_case('{64'h0111, 0, 64'h0000_0333_0000_0222, 64'h0000_0222_0000_0111}, '{0, 32'h0222, 0, 0}, '{2, 2}, 1);
    // Immediate equal to displacement
    add_case('{64'h0000_0000_0042_0000}, '{32'h0042_0000}, '{1}, 1);
  endfunction

  // Pools filled across groups

  // Never zero or all ones, so that any two of them also form a wide pair
  function automatic bit [31:0] pool_value();
    bit [31:0] value;
    do
      value = 32'(random64());
    while (value == 32'd0 || value == 32'hffff_ffff);
    return value;
  endfunction

  function automatic bit [63:0] narrow(bit [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  // Codes per op, immediate then displacement: 0 none, 1 one field, 2 wide pair
  function automatic void pool_layout(int fields, int choice, output int codes [$]);
    if (fields == 6)
      case (choice % 4)
        0: codes = '{2, 1, 2, 1};
        1: codes = '{1, 1, 2, 0, 1, 1};
        2: codes = '{0, 1, 1, 1, 2, 0, 0, 1};
        default: codes = '{2, 0, 1, 1, 2, 0};
      endcase
    else
      case (choice % 3)
        0: codes = '{2, 1, 1, 1};
        1: codes = '{1, 0, 0, 1, 2, 1};
        default: codes = '{0, 1, 1, 1, 1, 0, 0, 1};
      endcase
  endfunction

  // First group, taking the fields in order
  function automatic void first_group(bit [47:0] addr, int codes [$], bit [31:0] fields [6], output bit [151:0] ops [$]);
    int next;
    bit [63:0] imm;
    bit [31:0] disp;
    ops.delete();
    next = 0;
    for (int i = 0; i < codes.size() / 2; i++) begin
      imm = 0;
      disp = 0;
      if (codes[2 * i] == 1) begin
        imm = narrow(fields[next]);
        next++;
      end else if (codes[2 * i] == 2) begin
        imm = {fields[next + 1], fields[next]};
        next += 2;
      end
      if (codes[2 * i + 1] == 1) begin
        disp = fields[next];
        next++;
      end
      ops.push_back(custom_op(addr, i, imm, disp));
    end
  endfunction

  // Second group of four ops that uses each of the six fields once. Plans 0 to 7 spread single values
  // over the eight immediate and displacement slots, so that every slot meets every field once, and
  // plans 8 to 15 put a wide pair at every field of every op.
  function automatic void reuse_group(bit [47:0] addr, int plan, int offset, bit [31:0] fields [6], output bit [151:0] ops [$]);
    bit [63:0] imm [4];
    bit [31:0] disp [4];
    int slot;
    int r;
    for (int i = 0; i < 4; i++) begin
      imm[i] = 0;
      disp[i] = 0;
    end
    r = plan % 4;
    if (plan < 8) begin
      for (int t = 0; t < 6; t++) begin
        slot = (plan + t) % 8;
        if (slot % 2 == 0)
          imm[slot / 2] = narrow(fields[(t + offset) % 6]);
        else
          disp[slot / 2] = fields[(t + offset) % 6];
      end
    end else if (plan < 12) begin
      imm[r] = {fields[1], fields[0]};
      imm[(r + 1) % 4] = {fields[3], fields[2]};
      imm[(r + 2) % 4] = {fields[5], fields[4]};
    end else begin
      imm[r] = {fields[2], fields[1]};
      imm[(r + 1) % 4] = {fields[4], fields[3]};
      disp[(r + 2) % 4] = fields[0];
      imm[(r + 3) % 4] = narrow(fields[5]);
    end
    ops.delete();
    for (int i = 0; i < 4; i++)
      ops.push_back(custom_op(addr, 4 + i, imm[i], disp[i]));
  endfunction

  function automatic bit pool_exact(bit [151:0] first [$], bit [151:0] second [$]);
    uop_model scratch;
    scratch = new(store);
    foreach (first[i])
      scratch.pack_op(first[i]);
    foreach (second[i])
      scratch.pack_op(second[i]);
    return !scratch.open_overflow && scratch.open_field_count == POOL_FIELDS;
  endfunction

  function automatic void queue_two_groups(bit [47:0] addr, bit [151:0] first [$], bit [151:0] second [$], int gap);
    queue_groups(addr, first, '{first.size()});
    fill_queue[fill_queue.size() - 1].stop = 0;
    queue_gaps(gap);
    queue_groups(addr, second, '{second.size()});
    fill_queue[fill_queue.size() - 1].start = 0;
  endfunction

  task automatic test_dedup();
    bit [47:0] addrs [$];
    bit [31:0] status;
    int hits;
    int fits;
    int overflows;
    bit [151:0] ops [$];
    bit [47:0] open_addr;
    bit [47:0] second_addr;
    bit [47:0] pool_lines [$];
    group_t group;
    build_pack_cases();
    fits = 0;
    overflows = 0;
    foreach (pack_cases[c]) begin
      bit [47:0] addr;
      addr = line_addr(c, 300 + c);
      addrs.push_back(addr);
      ops.delete();
      for (int i = 0; i < pack_cases[c].imm.size(); i++)
        ops.push_back(custom_op(addr, i, pack_cases[c].imm[i], pack_cases[c].disp[i]));
      queue_groups(addr, ops, pack_cases[c].sizes);
      queue_gaps(6);
      if (pack_cases[c].fits)
        fits++;
      else
        overflows++;
    end
    wait_drained();
    foreach (addrs[c]) begin
      queue_lookup(addrs[c]);
    end
    wait_drained();
    foreach (addrs[c])
      if (result_hit[addrs[c]] != pack_cases[c].fits)
        fail($sformatf("packing case %0d: hit %b, expected %b", c, result_hit[addrs[c]], pack_cases[c].fits));
    check_status(status);
    if (status[7:0] != fits || status[23:16] != overflows)
      fail($sformatf("STATUS %h after %0d fitting and %0d overflowing lines", status, fits, overflows));

    // Open block restarted, stray group
    open_addr = line_addr(40, 400);
    second_addr = line_addr(41, 401);
    ops.delete();
    for (int i = 0; i < 3; i++)
      ops.push_back(make_op(open_addr, 1, i, PROFILE_MIXED));
    queue_groups(open_addr, ops, '{3});
    fill_queue[fill_queue.size() - 1].stop = 0;
    queue_block(second_addr, 1, 4, PROFILE_MIXED);
    group = '{default: 0};
    group.valid = 1;
    group.stop = 1;
    group.count = 2;
    group.addr = open_addr;
    fill_queue.push_back(group);
    fill_wait.push_back(-1);
    queue_gaps(8);
    wait_drained();
    lookup_all(list_of(open_addr, second_addr, 0, 2), hits);
    if (result_hit[open_addr] || !result_hit[second_addr])
      fail("a block opened inside another, or a stray group, was handled wrongly");
    check_status(status);

    // Pools filled across groups
    // The first group takes all six fields and the second only reuses them, so one compare that misses
    // overflows the line and its lookups miss. Idle cycles between the groups make the second one meet
    // the stored fields instead of the group ahead. Lines come in pairs with complemented values, so
    // every field bit is compared both set and clear.
    pool_lines.delete();
    for (int sweep = 0; sweep < 2; sweep++)
      for (int plan = 0; plan < 16; plan++) begin
        bit [31:0] base [6];
        bit [31:0] fields [6];
        int codes [$];
        bit [151:0] first [$];
        bit [151:0] second [$];
        bit [47:0] addr;
        for (int k = 0; k < 6; k++)
          base[k] = pool_value();
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < 6; k++)
            fields[k] = half ? ~base[k] : base[k];
          addr = line_addr(pool_lines.size() % 64, 1700 + pool_lines.size());
          pool_layout(6, plan + sweep, codes);
          first_group(addr, codes, fields, first);
          reuse_group(addr, plan, 3 * sweep, fields, second);
          if (!pool_exact(first, second))
            fail($sformatf("pool line %h does not fill the pool exactly", addr));
          queue_two_groups(addr, first, second, sweep == 0 ? 1 + plan % 2 : 0);
          queue_gaps(8);
          pool_lines.push_back(addr);
        end
      end

    // Values one bit away from a field
    // The second group adds a sixth field one bit away from a stored one. A compare that takes it for
    // that field returns the wrong value on the hit.
    for (int n = 0; n < 16; n++) begin
      bit [31:0] base [6];
      bit [31:0] fields [6];
      int codes [$];
      bit [151:0] first [$];
      bit [151:0] second [$];
      bit [47:0] addr;
      bit [63:0] imm;
      bit [31:0] disp;
      int near_op;
      for (int k = 0; k < 5; k++)
        base[k] = pool_value();
      base[5] = base[n % 5] ^ (32'd1 << ((n * 13 + 5) % 32));
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 6; k++)
          fields[k] = half ? ~base[k] : base[k];
        addr = line_addr(pool_lines.size() % 64, 1700 + pool_lines.size());
        pool_layout(5, n, codes);
        first_group(addr, codes, fields, first);
        second.delete();
        near_op = (n / 2) % 4;
        for (int i = 0; i < 4; i++) begin
          imm = n % 2 ? narrow(fields[(n + i) % 5]) : 64'd0;
          disp = n % 2 ? 32'd0 : fields[(n + i) % 5];
          if (i == near_op) begin
            imm = n % 2 ? 64'd0 : narrow(fields[5]);
            disp = n % 2 ? fields[5] : 32'd0;
          end
          second.push_back(custom_op(addr, 4 + i, imm, disp));
        end
        if (!pool_exact(first, second))
          fail($sformatf("pool line %h does not fill the pool exactly", addr));
        queue_two_groups(addr, first, second, 1);
        queue_gaps(8);
        pool_lines.push_back(addr);
      end
    end
    wait_drained();
    lookup_all(pool_lines, hits);
    if (hits != pool_lines.size())
      fail($sformatf("%0d of %0d lines with exactly full pools hit", hits, pool_lines.size()));
    check_status(status);
  endtask

  // Pseudo-LRU tree of one set
  function automatic bit [6:0] tree_touch(bit [6:0] nodes, bit [2:0] way);
    nodes[0] = !way[2];
    nodes[1 + way[2]] = !way[1];
    nodes[3 + way[2:1]] = !way[0];
    return nodes;
  endfunction

  function automatic int tree_victim(bit [6:0] nodes);
    bit [2:0] way;
    way[2] = nodes[0];
    way[1] = nodes[1 + way[2]];
    way[0] = nodes[3 + way[2:1]];
    return way;
  endfunction

  task automatic test_sameset();
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    bit [47:0] loop_lines [$];
    bit [47:0] set_lines [$];
    bit [31:0] status;
    int hits;
    int victim_sets [7];
    int hit_order [7][8];
    int victims [7];
    bit [6:0] tree;

    // Same-set pairs and a triple
    for (int variant = 0; variant < 4; variant++) begin
      a = line_addr(10 + variant, 500);
      b = line_addr(10 + variant, 501);
      queue_block(a, 1, variant[0] ? 7 : 3, PROFILE_MIXED);
      queue_block(b, 1, variant[1] ? 6 : 2, PROFILE_MIXED);
      wait_drained();
      lookup_all(list_of(a, b, 0, 2), hits);
      if (hits != 2)
        fail($sformatf("same-set pair %0d: %0d of 2 hit", variant, hits));
    end
    a = line_addr(20, 510);
    b = line_addr(20, 511);
    c = line_addr(20, 512);
    queue_block(a, 1, 4, PROFILE_MIXED);
    queue_block(b, 1, 2, PROFILE_MIXED);
    queue_block(c, 1, 1, PROFILE_MIXED);
    wait_drained();
    lookup_all(list_of(a, b, c, 3), hits);

    // Block filled twice
    a = line_addr(21, 520);
    queue_block(a, 1, 3, PROFILE_MIXED);
    queue_block(a, 1, 3, PROFILE_MIXED);
    queue_gaps(2);
    queue_block(a, 2, 5, PROFILE_MIXED);
    wait_drained();
    lookup_all(list_of(a), hits);
    if (hits != 1)
      fail("a block filled twice does not hit");

    // Loop of blocks in one set
    for (int t = 0; t < 3; t++)
      loop_lines.push_back(line_addr(22, 530 + t));
    for (int pass = 0; pass < 4; pass++)
      foreach (loop_lines[i]) begin
        queue_lookup(loop_lines[i]);
        queue_block(loop_lines[i], 1, 2 + i, PROFILE_MIXED);
      end
    wait_drained();
    lookup_all(loop_lines, hits);
    if (hits != 3)
      fail($sformatf("loop of three blocks: %0d hit", hits));

    // Stale record row
    for (int variant = 0; variant < 3; variant++) begin
      a = line_addr(30 + variant, 540);
      b = line_addr(30 + variant, 541);
      queue_lookup(a);
      wait_drained();
      queue_block(b, 1, 2, PROFILE_MIXED);
      queue_gaps(variant);
      queue_block(a, 1, 3, PROFILE_MIXED);
      wait_drained();
      lookup_all(list_of(a, b, 0, 2), hits);
      if (hits != 2)
        fail($sformatf("stale record case %0d: %0d of 2 hit", variant, hits));
    end

    // Leftover record
    a = line_addr(40, 550);
    queue_lookup(a);
    wait_drained();
    queue_block(a, 1, 3, PROFILE_MIXED);
    wait_drained();
    set_lines.push_back(a);
    for (int t = 0; t < 8; t++) begin
      set_lines.push_back(line_addr(40, 560 + t));
      queue_block(line_addr(40, 560 + t), 1, 2, PROFILE_MIXED);
      queue_gaps(6);
    end
    wait_drained();
    queue_block(a, 2, 4, PROFILE_MIXED);
    queue_gaps(6);
    wait_drained();
    lookup_all(set_lines, hits);
    if (hits != 8 || !result_hit[a])
      fail($sformatf("leftover record case: %0d of 9 hit, refilled line hit %b", hits, result_hit[a]));

    // Record patched in each way
    // After a flush the miss takes record 0. A line of the same set installs into way j and patches
    // the record, and the missed block then installs from it into way j+1, so its tag write carries
    // the patched entry of way j and the entries below it.
    for (int j = 0; j < 7; j++) begin
      bit [47:0] filled [$];
      flush_cache();
      for (int t = 0; t < j; t++) begin
        filled.push_back(line_addr(25, 600 + 10 * j + t));
        queue_block(filled[t], 1, 2, PROFILE_MIXED);
        queue_gaps(6);
      end
      wait_drained();
      a = line_addr(25, 608 + 10 * j);
      b = line_addr(25, 609 + 10 * j);
      queue_lookup(a);
      wait_drained();
      queue_block(b, 1, 2, PROFILE_MIXED);
      queue_gaps(6);
      wait_drained();
      queue_block(a, 1, 3, PROFILE_MIXED);
      queue_gaps(6);
      wait_drained();
      filled.push_back(b);
      filled.push_back(a);
      lookup_all(filled, hits);
      if (hits != j + 2)
        fail($sformatf("record patched in way %0d: %0d of %0d lines hit", j, hits, j + 2));
    end

    // Record patched in a full set
    // Eight lines fill the set in way order, so B evicts way 0 and its patch is the only change to the
    // record. A then installs from the record into way 4, or into way 2 after a hit of way 4, and its
    // tag write carries the record's entries of the other three ways of that bank.
    for (int variant = 0; variant < 2; variant++) begin
      bit [47:0] filled [$];
      int victim;
      flush_cache();
      for (int t = 0; t < 8; t++) begin
        filled.push_back(line_addr(26 + variant, 680 + 10 * variant + t));
        queue_block(filled[t], 1, 2, PROFILE_MIXED);
        queue_gaps(6);
      end
      wait_drained();
      a = line_addr(26 + variant, 688 + 10 * variant);
      b = line_addr(26 + variant, 689 + 10 * variant);
      queue_lookup(a);
      wait_drained();
      queue_block(b, 1, 2, PROFILE_MIXED);
      queue_gaps(6);
      wait_drained();
      if (variant == 1) begin
        queue_lookup(filled[4]);
        wait_drained();
      end
      queue_block(a, 1, 3, PROFILE_MIXED);
      queue_gaps(6);
      wait_drained();
      victim = variant == 0 ? 4 : 2;
      lookup_all(filled, hits);
      lookup_all(list_of(a, b, 0, 2), hits);
      foreach (filled[t])
        if (result_hit[filled[t]] != (t != 0 && t != victim))
          fail($sformatf("full set %0d: line of way %0d hit %b after the installs from a patched record", 26 + variant, t, result_hit[filled[t]]));
      if (hits != 2)
        fail($sformatf("full set %0d: %0d of the two new lines hit", 26 + variant, hits));
    end

    // Victims of full sets
    // A base set and its neighbour in each index bit are filled to all eight ways, line t in way t,
    // and then reordered by hits so that each set has its own victim and none is way 0. A touch that
    // lands in another set moves that set's victim, and the next install there evicts the wrong line.
    victim_sets = '{55, 54, 53, 51, 63, 39, 23};
    set_lines.delete();
    for (int t = 0; t < 8; t++)
      foreach (victim_sets[j]) begin
        set_lines.push_back(line_addr(victim_sets[j], 1800 + 10 * j + t));
        queue_block(set_lines[$], 1, 1 + t % 4, PROFILE_MIXED);
        queue_gaps(6);
      end
    wait_drained();
    lookup_all(set_lines, hits);
    if (hits != set_lines.size())
      fail($sformatf("%0d of %0d lines of the full sets hit", hits, set_lines.size()));

    foreach (victim_sets[j]) begin
      bit taken;
      do begin
        for (int t = 0; t < 8; t++)
          hit_order[j][t] = t;
        for (int t = 7; t > 0; t--) begin
          int other;
          int kept;
          other = random_below(t + 1);
          kept = hit_order[j][t];
          hit_order[j][t] = hit_order[j][other];
          hit_order[j][other] = kept;
        end
        tree = 0;
        for (int t = 0; t < 8; t++)
          tree = tree_touch(tree, 3'(hit_order[j][t]));
        victims[j] = tree_victim(tree);
        taken = victims[j] == 0;
        for (int i = 0; i < j; i++)
          if (victims[i] == victims[j])
            taken = 1;
      end while (taken);
    end
    for (int t = 0; t < 8; t++)
      foreach (victim_sets[j])
        queue_lookup(line_addr(victim_sets[j], 1800 + 10 * j + hit_order[j][t]));
    wait_drained();
    foreach (victim_sets[j])
      if (copies[0].plru_victim(6'(victim_sets[j])) != victims[j])
        fail($sformatf("set %0d: the model's victim is way %0d, expected %0d", victim_sets[j], copies[0].plru_victim(6'(victim_sets[j])), victims[j]));

    foreach (victim_sets[j]) begin
      set_lines.push_back(line_addr(victim_sets[j], 1800 + 10 * j + 8));
      queue_block(set_lines[$], 1, 3, PROFILE_MIXED);
      queue_gaps(6);
    end
    wait_drained();
    lookup_all(set_lines, hits);
    foreach (victim_sets[j])
      for (int t = 0; t < 9; t++)
        if (result_hit[line_addr(victim_sets[j], 1800 + 10 * j + t)] != (t != victims[j]))
          fail($sformatf("set %0d: line of way %0d hit %b after the install that should evict way %0d",
                         victim_sets[j], t, result_hit[line_addr(victim_sets[j], 1800 + 10 * j + t)], victims[j]));
    check_status(status);
  endtask

  task automatic test_stall();
    bit [47:0] lines [$];
    bit [47:0] set_lines [$];
    bit [47:0] held [$];
    bit [47:0] newcomer;
    bit [31:0] status;
    bit [31:0] earlier;
    bit [31:0] cleared;
    int hits;
    // Adjacent sets sharing a tag
    lines = '{48'h1000, 48'h1020, 48'h1040, 48'h1060, 48'h1800, 48'h1820};
    warm(lines, 1, 8, PROFILE_MIXED);

    // Back-pressure at every position
    ready_mode = 2;
    for (int offset = 0; offset < 12; offset++)
      for (int length = 1; length <= 3; length++) begin
        for (int i = 0; i < 24; i++)
          queue_lookup(lines[i % 4]);
        for (int i = 0; i < offset + 8; i++)
          ready_script.push_back(1);
        for (int i = 0; i < length; i++)
          ready_script.push_back(0);
        wait_drained();
      end

    // Alternating ready
    for (int i = 0; i < 200; i++) begin
      queue_lookup(lines[random_below(lines.size())]);
      ready_script.push_back(i % 2);
    end
    wait_drained();

    // Random back-pressure
    ready_mode = 1;
    ready_percent = 55;
    for (int i = 0; i < 1500; i++) begin
      if (chance(85))
        queue_lookup(lines[random_below(lines.size())]);
      else if (chance(50))
        queue_lookup(line_addr(random_below(64), 600 + random_below(4)));
      else
        queue_fetch_gaps(1);
    end
    wait_drained();
    ready_mode = 0;
    lookup_all(lines, hits);
    if (hits != lines.size())
      fail("warm lines were lost under back-pressure");

    // DISABLE set and cleared under back-pressure
    ready_mode = 1;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 30 + 20 * round;
      for (int i = 0; i < 300; i++)
        queue_lookup(lines[random_below(lines.size())]);
      wait_cycles(5 + 7 * round);
      ctrl_write(32'h2);
      wait_cycles(10 + round);
      ctrl_write(32'h0);
      wait_drained();
    end
    ready_mode = 0;
    lookup_all(lines, hits);
    if (hits != lines.size())
      fail("warm lines were lost across DISABLE writes under back-pressure");

    // Lines held by a stall while DISABLE is set
    // With op_ready low the pipeline stalls and grants nothing, so both closed lines are still queued
    // when the write lands. While they wait, a second line of one of them counts as a duplicate and any
    // other line as a full queue.
    held = list_of(line_addr(50, 1650), line_addr(51, 1651), line_addr(52, 1652), 3);
    ready_mode = 1;
    ready_percent = 0;
    for (int i = 0; i < 3; i++)
      queue_lookup(lines[i]);
    wait_cycles(12);
    queue_block(held[0], 1, 4, PROFILE_MIXED);
    queue_block(held[1], 1, 3, PROFILE_MIXED);
    queue_gaps(4);
    wait_cycles(10);
    ctrl_write(32'h2);
    ready_mode = 0;
    check_status(earlier);
    queue_block(held[0], 2, 2, PROFILE_MIXED);
    queue_gaps(2);
    queue_block(held[2], 1, 2, PROFILE_MIXED);
    queue_gaps(2);
    queue_overflow_block(line_addr(53, 1653));
    queue_gaps(4);
    check_status(status);
    if (status != {8'(earlier[31:24] + 8'd1), 8'(earlier[23:16] + 8'd1), 8'(earlier[15:8] + 8'd1), earlier[7:0]})
      fail($sformatf("STATUS %h after a duplicate, a full queue and an overflow while disabled, %h before", status, earlier));
    lookup_all(held, hits);
    if (hits != 0)
      fail($sformatf("%0d held lines hit while the cache is disabled", hits));
    ctrl_write(32'h0);
    wait_drained();
    check_status(cleared);
    if (cleared[7:0] != 8'(status[7:0] + 8'd2))
      fail($sformatf("STATUS %h after the clear, %h before it: the two held lines were not installed", cleared, status));
    lookup_all(held, hits);
    if (!result_hit[held[0]] || !result_hit[held[1]] || result_hit[held[2]])
      fail($sformatf("held lines hit %b%b, and the line closed while they waited hit %b", result_hit[held[0]], result_hit[held[1]], result_hit[held[2]]));

    // Install granted as a stall ends
    // Set 33 is filled in way order, so its victim is way 0. A hit of way 0 is frozen in S2 while a
    // line of the set waits with rows from its miss record. The line is granted in the first cycle
    // after the stall, before the touch of the hit takes effect, and so it must evict way 0.
    for (int t = 0; t < 8; t++) begin
      set_lines.push_back(line_addr(33, 1600 + t));
      queue_block(set_lines[t], 1, 2 + t % 3, PROFILE_MIXED);
      queue_gaps(6);
    end
    wait_drained();
    lookup_all(set_lines, hits);
    newcomer = line_addr(33, 1608);
    queue_lookup(newcomer);
    wait_drained();
    ready_mode = 2;
    for (int i = 0; i < 9; i++)
      queue_lookup(i == 6 ? set_lines[0] : lines[i % 4]);
    queue_block(newcomer, 1, 3, PROFILE_MIXED, 0, int'(fetch_accepts) + fetch_queue.size() - 1);
    for (int i = 0; i < 20; i++)
      ready_script.push_back(i < 8);
    wait_drained();
    ready_mode = 0;
    set_lines.push_back(newcomer);
    lookup_all(set_lines, hits);
    if (hits != 8 || result_hit[set_lines[0]])
      fail($sformatf("install after a stall: %0d of 9 lines hit, way 0 hit %b", hits, result_hit[set_lines[0]]));
    check_status(status);
  endtask

  // Random traffic
  bit events_running = 0;

  task automatic random_traffic(int cycles);
    bit [47:0] working [$];
    int version;
    longint stop_cycle;
    for (int t = 0; t < 12; t++)
      working.push_back(line_addr(7, 700 + t));
    for (int t = 0; t < 5; t++) begin
      working.push_back(line_addr(8, 720 + t));
      working.push_back(line_addr(9, 730 + t));
      working.push_back(line_addr(40, 740 + t));
    end
    for (int t = 0; t < 4; t++)
      working.push_back(line_addr(3 + 16 * t, 750 + t));
    version = 1;
    stop_cycle = core_cycle + cycles;
    fork
      begin
        while (core_cycle < stop_cycle || events_running) begin
          @(posedge core_clk);
          if ((core_cycle % 500) == 0) begin
            case (random_below(4))
              0: ready_mode = 0;
              1: begin ready_mode = 1; ready_percent = 90; end
              2: begin ready_mode = 1; ready_percent = 60; end
              default: begin ready_mode = 1; ready_percent = 30; end
            endcase
          end
          if (fetch_queue.size() < 4) begin
            if (chance(70))
              queue_lookup(working[random_below(working.size())]);
            else if (chance(20))
              queue_lookup(line_addr(random_below(64), 800 + random_below(50)));
            else
              queue_fetch_gaps(1);
          end
          if (fill_queue.size() < 2 && chance(30)) begin
            bit [47:0] addr;
            int profile;
            addr = working[random_below(working.size())];
            profile = chance(65) ? PROFILE_MIXED : (chance(50) ? PROFILE_PAIRS : (chance(70) ? PROFILE_SPREAD : PROFILE_ZERO));
            version++;
            queue_block(addr, version, 1 + random_below(chance(20) ? 9 : 8), profile, random_below(3));
            if (chance(10))
              queue_block(addr, version, 1 + random_below(8), profile, 0);
          end
        end
      end
      random_events(stop_cycle);
    join
    ready_mode = 0;
  endtask

  // Flushes and resets in random traffic
  // No reset meets a ring transfer, so SENSOR_CTRL and the flush each have one outcome. The draws are
  // their own, so that the order of the two processes does not change the traffic.
  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int EVENT_FLUSH = 0;
  localparam int EVENT_CORE = 1;
  localparam int EVENT_RING = 2;
  localparam int EVENT_BOTH = 3;

  int        events_done [4] = '{0, 0, 0, 0};
  int        events_disabled [4] = '{0, 0, 0, 0};
  bit [31:0] sensor_ctrl_now = 0;

  // Reset pin edges, to confirm the lengths and the overlap of each event
  realtime core_pin_fell = 0;
  realtime core_pin_rose = 0;
  realtime ring_pin_fell = 0;
  realtime ring_pin_rose = 0;

  always @(negedge core_rst_n)
    core_pin_fell = $realtime;
  always @(posedge core_rst_n)
    core_pin_rose = $realtime;
  always @(negedge ring_rst_n)
    ring_pin_fell = $realtime;
  always @(posedge ring_rst_n)
    ring_pin_rose = $realtime;

  function automatic void check_reset_pins(int kind);
    realtime core_low;
    realtime ring_low;
    core_low = core_pin_rose - core_pin_fell;
    ring_low = ring_pin_rose - ring_pin_fell;
    if (kind != EVENT_RING && (core_low < 0.99 * CORE_RESET_MIN * core_step_ns || core_low > 1.01 * CORE_RESET_MIN * core_step_ns))
      fail($sformatf("core_rst_n was low for %.3f ns", core_low));
    if (kind != EVENT_CORE && (ring_low < 0.99 * RING_RESET_MIN * ring_period_ns || ring_low > 1.01 * RING_RESET_MIN * ring_period_ns))
      fail($sformatf("ring_rst_n was low for %.3f ns", ring_low));
    if (kind == EVENT_BOTH && (core_pin_fell >= ring_pin_rose || ring_pin_fell >= core_pin_rose))
      fail($sformatf("resets did not overlap: core low %.3f to %.3f ns, ring low %.3f to %.3f ns",
                     core_pin_fell, core_pin_rose, ring_pin_fell, ring_pin_rose));
  endfunction

  // The crossing finishes its handshake some ring cycles after the frame has come back.
  task automatic ring_settle();
    repeat (20) @(posedge ring_clk);
  endtask

  // A frame whose header is in the first ring cycle after the ring reset
  task automatic ring_first_access(int choice, bit [63:0] draw);
    bit valid;
    bit [31:0] data;
    int status;
    ring.wait_out_of_reset();
    case (choice)
      0: begin
        ring.fetch_read_data(valid, data, status);
        ring_values_checked++;
        if (status != 0 || valid)
          fail($sformatf("read-data frame after a ring reset: status %0d, valid %b", status, valid));
      end
      1: ring_expect(REG_SENSOR_CTRL, sensor_ctrl_now);
      3: check_ctrl({30'd0, disable_now, 1'b0});
      default: begin
        ring_write(REG_SENSOR_CTRL, {draw[63:41], 9'(draw[40:32] | 9'h001)});
        sensor_ctrl_now = 32'(9'(draw[40:32] | 9'h001));
      end
    endcase
  endtask

  // Events go on past the end of the traffic until every kind has met DISABLE at 0 and at 1, and
  // three times in all, because a faster core clock fits fewer ring accesses into the same cycles.
  function automatic bit events_complete();
    foreach (events_done[kind])
      if (events_done[kind] < 3 || events_disabled[kind] == 0 || events_disabled[kind] == events_done[kind])
        return 0;
    return 1;
  endfunction

  task automatic random_events(longint stop_cycle);
    int index;
    int kind;
    bit [63:0] draw;
    index = 0;
    events_running = 1;
    while (core_cycle < stop_cycle - 600 || !events_complete()) begin
      bit target;
      index++;
      draw = mix64(64'(index) ^ (64'(seed) << 32));
      kind = (index + seed) % 4;

      // DISABLE alternates between rounds of the four events, so that each kind finds it at 0 and at 1,
      // and a random write before that makes it change at random points.
      target = ((index + seed) / 4) % 2;
      if (draw[56])
        ctrl_write({30'd0, draw[57], 1'b0});
      wait_cycles(50 + int'(draw[15:0] % 200));
      if (disable_now != target)
        ctrl_write({30'd0, target, 1'b0});
      wait_cycles(50 + int'(draw[63:58]) * 3);
      if (core_cycle >= stop_cycle - 600 && events_complete())
        break;
      if (disable_now)
        events_disabled[kind]++;
      if (kind == EVENT_FLUSH) begin
        ctrl_write({30'd0, draw[59], 1'b1});
        events_done[kind]++;
        continue;
      end

      // A value of SENSOR_CTRL that a core reset must clear
      ring_write(REG_SENSOR_CTRL, {draw[31:16], 7'd0, 9'(draw[24:16] | 9'h100)});
      sensor_ctrl_now = 32'(9'(draw[24:16] | 9'h100));
      ring_settle();

      // Reset at a random cycle, with the first access after it
      if (kind != EVENT_RING)
        sensor_ctrl_now = 0;
      case (kind)
        EVENT_CORE: core_reset_checked(CORE_RESET_MIN);
        EVENT_RING: begin
          ring.pulse_reset(RING_RESET_MIN);
          ring_first_access(int'(draw[47:46]), draw);
        end
        default: begin
          // The ring pin is low for 20 ns, and the core pin falls at most 17.5 core cycles after it
          // (18.2 ns at 1.041667 ns). The core pin is low for eight core cycles (7.5 ns at 0.9375 ns),
          // and the ring pin falls at the first ring falling edge after it, at most half a core cycle
          // and a ring cycle later (5.5 ns).
          if (draw[48])
            fork
              begin
                ring.pulse_reset(RING_RESET_MIN);
                ring_first_access(int'(draw[47:46]), draw);
              end
              begin
                while (ring_rst_n)
                  @(posedge core_clk);
                wait_cycles(int'(draw[53:50]));
                core_reset_checked(CORE_RESET_MIN);
              end
            join
          else
            fork
              core_reset_checked(CORE_RESET_MIN);
              begin
                while (core_rst_n)
                  @(posedge core_clk);
                ring.pulse_reset_next(RING_RESET_MIN);
                ring_first_access(int'(draw[47:46]), draw);
              end
            join
        end
      endcase
      check_reset_pins(kind);
      events_done[kind]++;

      // Registers after the reset
      ring_expect(REG_SENSOR_CTRL, sensor_ctrl_now);
      ring_expect(REG_SENSOR_READING, reading_for(int'(sensor_ctrl_now)));
      check_ctrl({30'd0, disable_now, 1'b0});
      ring_settle();
    end
    events_running = 0;
  endtask

  task automatic test_random();
    bit [31:0] status;
    random_traffic(12000);
    wait_drained();
    check_status(status);
    $display("events in random traffic: %0d flushes, %0d core resets, %0d ring resets, %0d overlapping resets",
             events_done[EVENT_FLUSH], events_done[EVENT_CORE], events_done[EVENT_RING], events_done[EVENT_BOTH]);
    $display("events with DISABLE at 1: %0d flushes, %0d core resets, %0d ring resets, %0d overlapping resets",
             events_disabled[EVENT_FLUSH], events_disabled[EVENT_CORE], events_disabled[EVENT_RING], events_disabled[EVENT_BOTH]);
    foreach (events_done[kind]) begin
      if (events_done[kind] < 3)
        fail($sformatf("%0d events of kind %0d in random traffic, fewer than 3", events_done[kind], kind));
      if (events_disabled[kind] == 0 || events_disabled[kind] == events_done[kind])
        fail($sformatf("events of kind %0d found DISABLE at only one value", kind));
    end
  endtask

  task automatic test_ring_flush();
    bit [47:0] lines [$];
    bit [47:0] stream [$];
    bit [31:0] status;
    bit [31:0] earlier;
    int hits;
    bit [CONTEXTS-1:0] contexts_seen;
    bit [CONTEXTS-1:0] round_context;
    bit [47:0] kept [$];
    bit placed;
    int rounds_placed;
    int waiting_installed;
    contexts_seen = 0;
    rounds_placed = 0;
    waiting_installed = 0;
    for (int t = 0; t < 16; t++)
      lines.push_back(line_addr(4 * t, 900 + t));
    warm(lines, 1, 6, PROFILE_MIXED);
    wait_cycles(300);

    // Registers in idle
    ring_write(REG_SENSOR_CTRL, 32'h1c3);
    ring_expect(REG_SENSOR_CTRL, 32'h1c3);
    ring_expect(REG_SENSOR_READING, reading_for(9'h1c3));
    ring_write(REG_SENSOR_CTRL, 32'hffff_f04e);
    ring_expect(REG_SENSOR_CTRL, 32'h04e);
    ring_expect(REG_SENSOR_READING, reading_for(9'h04e));
    ring_expect(REG_CACHE_CTRL, 32'h0);
    ring_write(8'h37, 32'h1234_5678);
    ring_expect(8'h37, 32'h0);
    ring_expect(REG_SENSOR_CTRL, 32'h04e);
    // Accesses at every spacing after the last one
    for (int gap = 0; gap < 12; gap++) begin
      ring.retry_gap = 1 + gap % 4;
      ring_write(REG_SENSOR_CTRL, 32'(9'h100 + gap * 9));
      repeat (gap) @(posedge ring_clk);
      ring_expect(REG_SENSOR_CTRL, 32'(9'h100 + gap * 9));
      repeat (gap) @(posedge ring_clk);
      ring_write(REG_SENSOR_CTRL, 32'(9'h011 + gap * 5));
      repeat (gap) @(posedge ring_clk);
      ring_write(REG_SENSOR_CTRL, 32'(9'h0e0 + gap));
      repeat (gap) @(posedge ring_clk);
      ring_expect(REG_SENSOR_READING, reading_for(9'h0e0 + gap));
    end
    ring.retry_gap = 2;
    ring.pass_frame(5, 0, 2'b00, REG_CACHE_CTRL, 32'h1);
    ring.pass_frame(0, 1, 2'b00, REG_CACHE_CTRL, 32'h1);
    lookup_all(lines, hits);
    if (hits != lines.size())
      fail("frames for other nodes changed the cache");

    // CACHE_CTRL bits
    ctrl_write(32'h2);
    check_ctrl(32'h2);
    ctrl_write(32'hffff_fffc);
    check_ctrl(32'h0);
    ctrl_write(32'h8000_0002);
    check_ctrl(32'h2);
    lookup_all(lines, hits);
    if (hits != 0)
      fail($sformatf("%0d lines hit while the cache is disabled", hits));
    ctrl_write(32'h0);
    check_ctrl(32'h0);
    lookup_all(lines, hits);
    if (hits != lines.size())
      fail($sformatf("%0d of %0d lines hit after DISABLE was cleared", hits, lines.size()));

    // DISABLE set and cleared during lookups
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 240; i++)
        queue_lookup(lines[(7 * i + round) % lines.size()]);
      wait_cycles(1 + 3 * round);
      ctrl_write(32'h2);
      check_lookup_edge(1);
      wait_cycles(round);
      ctrl_write(32'h0);
      check_lookup_edge(0);
      wait_drained();
    end
    if (lookup_edges != 12)
      fail($sformatf("%0d of 12 DISABLE writes checked at the first lookup that they change", lookup_edges));
    lookup_all(lines, hits);
    if (hits != lines.size())
      fail($sformatf("%0d of %0d lines hit after DISABLE was set and cleared", hits, lines.size()));

    // Flush in idle
    wait_cycles(300);
    flush_cache();
    wait_cycles(100);
    lookup_all(lines, hits);
    if (hits != 0)
      fail($sformatf("%0d lines hit after a flush in idle", hits));
    check_status(status);

    // Core reset in idle
    warm(lines, 2, 6, PROFILE_MIXED);
    wait_cycles(300);
    core_reset(8);
    wait_cycles(100);
    lookup_all(lines, hits);
    if (hits != 0)
      fail($sformatf("%0d lines hit after a core reset in idle", hits));
    ring_expect(REG_SENSOR_CTRL, 32'h0);
    ring_expect(REG_SENSOR_READING, reading_for(0));

    // Lines in flight at a flush
    // The flush is stepped against the install slots, which come every few cycles, so that some round
    // has a write in each of S0, S1 and S2 when it lands. Each round aims it one cycle later into a
    // stream whose draws are its own, so the rounds are the same at any clock ratio.
    for (int round = 0; round < 16; round++) begin
      int ring_edges;
      aim_ctrl_write(FLUSH_LEAD + round, ring_edges);
      random_state = mix64(64'(round) ^ 64'h3c5a_0f96_1e2d_4b78) | 64'h1;
      stream.delete();
      for (int b = 0; b < 32; b++) begin
        stream.push_back(line_addr(b + 16 * (round % 2), 1000 + 10 * round + b / 64));
        queue_block(stream[b], 1, round < 8 ? 1 + (b % 4) : 1 + (b % 8), PROFILE_MIXED, b % 3);
        if (round % 3 == 1)
          queue_lookup(stream[b]);
      end
      aimed_ctrl_write({30'd0, disable_now, 1'b1}, ring_edges);
      wait_drained();
      lookup_all(stream, hits);
      foreach (stream[b])
        if (result_hit[stream[b]] && start_cycle[stream[b]] <= ctrl_window_start)
          fail($sformatf("block %h started before the flush hits after it", stream[b]));
      check_status(status);
    end

    // Counts while disabled with the queue empty
    // Lines that fit are dropped without a count, and an overflow still counts.
    flush_cache();
    ctrl_write(32'h2);
    check_status(earlier);
    stream.delete();
    for (int b = 0; b < 6; b++) begin
      stream.push_back(line_addr(5 * b, 2050 + b));
      queue_block(stream[b], 1, 1 + b, PROFILE_MIXED, b % 3);
      queue_gaps(b % 3);
    end
    queue_overflow_block(line_addr(31, 2060));
    queue_gaps(4);
    check_status(status);
    if (status != {earlier[31:24], 8'(earlier[23:16] + 8'd1), earlier[15:0]})
      fail($sformatf("STATUS %h after five lines and an overflow while disabled, %h before", status, earlier));
    ctrl_write(32'h0);
    lookup_all(stream, hits);
    if (hits != 0)
      fail($sformatf("%0d lines closed while disabled hit after the clear", hits));

    // DISABLE stepped against fills and install slots
    // Blocks close about every other cycle while the write lands, so that some round sets DISABLE with
    // a write or probe granted in w, slots in flight, a head waiting and lines closing in w and w+1.
    // Lookups of warm lines in every free slot show the cycle w. Every fourth round sets FLUSH in the
    // same word, and every fourth clears with FLUSH. As for the flushes above, w is aimed one cycle
    // later in each round, and the streams take draws of their own.
    for (int t = 0; t < 4; t++)
      kept.push_back(line_addr(1 + 16 * t, 2090 + t));
    for (int round = 0; round < 16; round++) begin
      bit [31:0] word_set;
      bit [31:0] word_clear;
      int waiting;
      int ring_edges;
      word_set = round % 4 == 3 ? 32'h3 : 32'h2;
      word_clear = round % 4 == 1 ? 32'h1 : 32'h0;
      // The installed count stops at 255, so a core reset starts each round to keep the round's
      // count below it. The flush before it has already emptied the cache, so the traffic meets the
      // same state.
      core_reset(8);
      warm(kept, 1, 4, PROFILE_MIXED);
      check_status(earlier);
      aim_ctrl_write(DISABLE_LEAD + round, ring_edges);
      random_state = mix64(64'(round) ^ 64'h7d3e_91c4_a5f0_2b68) | 64'h1;
      stream.delete();
      for (int b = 0; b < 48; b++) begin
        stream.push_back(line_addr((b + 16 * (round % 2)) % 64, 2100 + 10 * round + b / 64));
        if ((round / 2) % 2 == 1 && b % 3 != 2) begin
          queue_lookup(stream[b]);
          queue_block(stream[b], 1, 1 + (b % 6), PROFILE_MIXED, b % 3, int'(fetch_accepts) + fetch_queue.size() - 1);
        end else
          queue_block(stream[b], 1, 1 + (b % 6), PROFILE_MIXED, b % 3);
        if (b % 8 == 5)
          queue_block(stream[b], 2, 2, PROFILE_MIXED);
      end
      for (int i = 0; i < 250; i++)
        queue_lookup(kept[i % kept.size()]);
      aimed_ctrl_write(word_set, ring_edges);
      wait_drained();
      check_status(status);
      waiting = copies[0].occupied_count();
      lookup_all(stream, hits);
      if (hits != 0)
        fail($sformatf("round %0d: %0d blocks hit while the cache is disabled", round, hits));
      ctrl_write(word_clear);
      wait_drained();
      check_status(status);
      lookup_all(stream, hits);
      if ((word_set[0] || word_clear[0]) && hits != 0)
        fail($sformatf("round %0d: %0d blocks hit after a flush with DISABLE", round, hits));
      if (!word_set[0] && !word_clear[0] && hits != 8'(status[7:0] - earlier[7:0]))
        fail($sformatf("round %0d: %0d blocks hit, STATUS counts %0d installed", round, hits, 8'(status[7:0] - earlier[7:0])));

      // What the surviving copies agree was in flight when DISABLE was set
      round_context = '1;
      placed = 1;
      foreach (copies[i]) begin
        round_context &= copies[i].set_context;
        if (copies[i].set_at < 0 || copies[i].set_at != copies[0].set_at)
          placed = 0;
      end
      contexts_seen |= round_context;
      rounds_placed += placed;
      if (waiting > 0 && !word_set[0] && !word_clear[0])
        waiting_installed++;
      flush_cache();
    end
    $display("DISABLE against installs: %0d rounds with one write cycle left, contexts %b, %0d rounds with lines waiting, %0d lines dropped and %0d counted while disabled",
             rounds_placed, contexts_seen, waiting_installed, copies[0].disabled_drops, copies[0].disabled_counted);
    if (contexts_seen != '1)
      fail($sformatf("DISABLE writes met only install contexts %b", contexts_seen));
    if (waiting_installed == 0)
      fail("no line waited through DISABLE to be installed after the clear");
    if (copies[0].disabled_counted == 0)
      fail("no line was counted as dropped while disabled");
  endtask

  // Traffic across resets
  bit background_on = 0;
  int background_version = 1;

  task automatic background_traffic();
    while (background_on) begin
      @(posedge core_clk);
      if (fetch_queue.size() < 6)
        queue_lookup(line_addr(random_below(8), 1100 + random_below(3)));
      if (fill_queue.size() < 6) begin
        background_version++;
        queue_block(line_addr(random_below(8), 1100 + random_below(3)), background_version, 1 + random_below(8), PROFILE_MIXED, random_below(2));
      end
    end
  endtask

  // Core reset and first transfer
  // A lookup and a fill group wait at the ports through the reset, so both must be taken in the
  // first cycle after it.
  int first_offers = 0;

  function automatic void offer_first_transfers();
    bit [63:0] draw;
    bit [47:0] addr;
    group_t group;
    first_offers++;
    draw = mix64(64'(first_offers) ^ (64'(seed) << 40) ^ 64'h0f0f_3c3c);
    if (fetch_queue.size() == 0 || fetch_queue[0].gap)
      fetch_queue.push_front('{gap: 0, addr: line_addr(int'(draw[5:0]), 1900 + int'(draw[8:6]))});
    if (fill_queue.size() == 0 || !fill_queue[0].valid || fill_wait[0] >= 0) begin
      addr = line_addr(int'(draw[14:9]), 1950 + int'(draw[17:15]));
      group.valid = 1;
      group.start = 1;
      group.stop = 1;
      group.count = 3'(1 + draw[19:18]);
      group.addr = addr;
      for (int i = 0; i < 10; i++)
        group.ops[64*i +: 64] = mix64(draw + 64'(i));
      for (int i = 0; i < group.count; i++)
        group.ops[152*i +: 152] = make_op(addr, first_offers, i, PROFILE_MIXED);
      fill_queue.push_front(group);
      fill_wait.push_front(-1);
    end
  endfunction

  task automatic core_reset_checked(int cycles);
    longint released;
    @(posedge core_clk);
    core_reset_left = cycles;
    while (!rst_now)
      @(posedge core_clk);
    offer_first_transfers();
    while (rst_now || core_pin_history[0] || core_pin_history[1])
      @(posedge core_clk);
    released = last_reset_cycle + 1;
    wait_cycles(3);
    if (first_fetch_after_reset != released)
      fail($sformatf("first lookup after reset accepted in cycle %0d, reset ended in cycle %0d", first_fetch_after_reset, released));
    if (first_fill_after_reset != released)
      fail($sformatf("first fill group after reset accepted in cycle %0d, reset ended in cycle %0d", first_fill_after_reset, released));
  endtask


  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] status;
    int ring_status;
    bit valid;
    bit [47:0] kept;
    int hits;

    ring_write(REG_SENSOR_CTRL, 32'h0d2);
    kept = line_addr(50, 1150);
    warm(list_of(kept), 1, 4, PROFILE_MIXED);

    background_on = 1;
    fork
      background_traffic();
      begin
        // Core reset alone
        wait_cycles(400);
        ctrl_write(32'h2);
        core_reset_checked(8);
        wait_cycles(300);
        ring_expect(REG_SENSOR_CTRL, 32'h0);
        check_ctrl(32'h0);
        ring_write(REG_SENSOR_CTRL, 32'h0d2);

        // Ring reset alone
        ctrl_write(32'h2);
        fork
          ring.read_register(REG_SENSOR_READING, data, ring_status);
          begin
            repeat (3) @(posedge ring_clk);
            ring.pulse_reset(4);
          end
        join
        ring.wait_out_of_reset();
        ring.fetch_read_data(valid, data, ring_status);
        if (valid)
          fail("read data still valid after a ring reset");
        ring_expect(REG_SENSOR_READING, reading_for(9'h0d2));
        check_ctrl(32'h2);
        wait_cycles(200);

        // Ring reset during a DISABLE write
        for (int offset = 0; offset < 12; offset++) begin
          bit [31:0] previous;
          previous = {30'd0, disable_now, 1'b0};
          fork
            ring.write_register(REG_CACHE_CTRL, previous ^ 32'h2, ring_status);
            begin
              repeat (offset) @(posedge ring_clk);
              ring.pulse_reset(4);
            end
          join
          ring.wait_out_of_reset();
          check_ctrl(previous, previous ^ 32'h2);
          wait_cycles(40);
        end
        if (!disable_now)
          ctrl_write(32'h2);

        // Both together
        fork
          ring.pulse_reset(4);
          core_reset_checked(8);
        join
        ring.wait_out_of_reset();
        ring_expect(REG_SENSOR_CTRL, 32'h0);
        check_ctrl(32'h0);
        wait_cycles(300);

        // Core reset during a write
        fork
          ring_write(REG_SENSOR_CTRL, 32'h155);
          core_reset_checked(8);
        join
        wait_cycles(100);

        // Core reset during a DISABLE and FLUSH write
        fork
          ring_write(REG_CACHE_CTRL, 32'h3);
          core_reset_checked(8);
        join
        wait_cycles(100);
        background_on = 0;
      end
    join
    wait_drained();
    ring_read(REG_SENSOR_CTRL, data);
    ring_values_checked++;
    if (data != 32'h155 && data != 32'h0)
      fail($sformatf("SENSOR_CTRL %h after a core reset during its write", data));
    check_ctrl(32'h2, 32'h0);
    if (disable_now)
      ctrl_write(32'h0);
    lookup_all(list_of(kept), hits);
    if (hits != 0)
      fail("a line installed before the resets still hits");
    check_status(status);
  endtask

  // Four wide immediates need eight fields, so the block closes as an overflow.
  localparam int OVERFLOW_STREAM = 40;
  localparam int TRANSFER_RING_CYCLES = 12;

  function automatic void queue_overflow_block(bit [47:0] addr);
    bit [151:0] ops [$];
    for (int i = 0; i < 4; i++)
      ops.push_back(custom_op(addr, i, {pool_value(), pool_value()}, 32'd0));
    queue_groups(addr, ops, '{4});
  endfunction

  // Resets across ring transfers
  task automatic test_ring_resets();
    bit [31:0] data;
    bit [31:0] reading_before;
    int ring_status;
    bit valid;
    bit [31:0] status;
    int hits;
    bit [47:0] lines [$];
    string outcomes;
    int fewest_overflows;
    int reset_steps;
    for (int t = 0; t < 4; t++)
      lines.push_back(line_addr(12 + t, 1200 + t));
    warm(lines, 1, 8, PROFILE_MIXED);

    // The core resets below are stepped a core cycle at a time through the twelve ring cycles from the
    // call until the core side has dropped its acknowledge, so that they cover the whole transfer at
    // any clock ratio.
    reset_steps = int'($ceil(TRANSFER_RING_CYCLES * ring_period_ns / core_step_ns));

    // Ring reset against a write
    for (int offset = 0; offset < 16; offset++) begin
      ring_write(REG_SENSOR_CTRL, 32'h0a5);
      fork
        ring.write_register(REG_SENSOR_CTRL, 32'h15a, ring_status);
        begin
          repeat (offset) @(posedge ring_clk);
          ring.pulse_reset(4);
        end
      join
      ring.wait_out_of_reset();
      ring_read(REG_SENSOR_CTRL, data);
      ring_values_checked++;
      if (data != 32'h0a5 && data != 32'h15a)
        fail($sformatf("ring reset %0d cycles into a write left SENSOR_CTRL %h", offset, data));
    end

    // Ring reset against a read
    ring_write(REG_SENSOR_CTRL, 32'h0c7);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        ring.read_register(REG_SENSOR_READING, data, ring_status);
        begin
          repeat (offset) @(posedge ring_clk);
          ring.pulse_reset(4);
        end
      join
      ring.wait_out_of_reset();
      if (ring_status == 0 && data != reading_for(9'h0c7))
        fail($sformatf("read finished across a ring reset returned %h", data));
      ring.fetch_read_data(valid, data, ring_status);
      if (valid)
        fail($sformatf("read data valid after a ring reset %0d cycles into a read", offset));
      ring_expect(REG_SENSOR_READING, reading_for(9'h0c7));
    end

    // Core reset against a write
    // The write is done after the reset, or it was done before and the reset cleared it.
    for (int offset = 0; offset < reset_steps; offset++) begin
      ring_write(REG_SENSOR_CTRL, 32'h0a5);
      fork
        ring.write_register(REG_SENSOR_CTRL, 32'h15a, ring_status);
        begin
          wait_cycles(offset);
          core_reset(8);
        end
      join
      wait_cycles(40);
      ring_read(REG_SENSOR_CTRL, data);
      ring_values_checked++;
      if (data != 32'h15a && data != 32'h0)
        fail($sformatf("core reset %0d cycles into a write left SENSOR_CTRL %h", offset, data));
      if (offset < 20 && data != 32'h15a)
        fail($sformatf("core reset %0d cycles into a write lost it", offset));
    end

    // Core reset against a CACHE_CTRL write
    // Lookups run around it, every other word also flushes, and a block filled afterwards hits only if
    // DISABLE ended at 0.
    for (int offset = 0; offset < reset_steps; offset++) begin
      bit [47:0] marker;
      marker = line_addr(46, 1270 + offset);
      for (int i = 0; i < 60; i++)
        queue_lookup(i % 5 == 4 ? marker : lines[i % 4]);
      fork
        ring.write_register(REG_CACHE_CTRL, offset % 2 ? 32'h3 : 32'h2, ring_status);
        begin
          wait_cycles(offset);
          core_reset(8);
        end
      join
      wait_cycles(40);
      check_ctrl(32'h2, 32'h0);
      if (offset < 20 && !disable_now)
        fail($sformatf("core reset %0d cycles into a DISABLE write lost it", offset));
      wait_drained();
      queue_block(marker, 1, 3, PROFILE_MIXED);
      queue_gaps(6);
      wait_drained();
      lookup_all(list_of(marker), hits);
      if (hits == disable_now)
        fail($sformatf("block filled with DISABLE at %b hit %b", disable_now, hits));
      if (disable_now)
        ctrl_write(32'h0);
    end

    // Ring reset against a CACHE_CTRL write
    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] previous;
      previous = {30'd0, disable_now, 1'b0};
      fork
        ring.write_register(REG_CACHE_CTRL, previous ^ 32'h2, ring_status);
        begin
          repeat (offset) @(posedge ring_clk);
          ring.pulse_reset(4);
        end
      join
      ring.wait_out_of_reset();
      check_ctrl(previous, previous ^ 32'h2);
    end
    if (disable_now)
      ctrl_write(32'h0);

    // Core reset against a read
    for (int offset = 0; offset < reset_steps; offset++) begin
      ring_write(REG_SENSOR_CTRL, 32'h0c7);
      reading_before = reading_for(9'h0c7);
      fork
        ring.read_register(REG_SENSOR_READING, data, ring_status);
        begin
          wait_cycles(offset);
          core_reset(8);
        end
      join
      ring_values_checked++;
      if (ring_status != 0)
        fail("read across a core reset did not finish");
      else if (data != reading_before && data != reading_for(0))
        fail($sformatf("core reset %0d cycles into a read returned %h", offset, data));
    end

    // Core reset against a STATUS read
    // The reset is stepped through every cycle of the read, the acknowledge included. One overflowing
    // block a cycle from the end of the reset makes STATUS count the cycles since then, and a block
    // taken in cycle a is counted at the end of a+2, so a read performed inside the hold-off returns
    // fewer than HOLD_OFF_CYCLES - 2 overflows.
    outcomes = "";
    fewest_overflows = 255;
    for (int offset = 0; offset < reset_steps; offset++) begin
      bit [31:0] earlier;
      longint released;
      // One installed line marks the value from before the reset
      queue_block(line_addr(44, 1250 + offset), 1, 1, PROFILE_MIXED);
      check_status(earlier);
      fork
        ring.read_register(REG_STATUS, data, ring_status);
        begin
          wait_cycles(offset + 1);
          core_reset_left = 8;
          while (!rst_now)
            @(posedge core_clk);
          for (int b = 0; b < OVERFLOW_STREAM; b++)
            queue_overflow_block(line_addr(45, 1260 + b));
          while (rst_now)
            @(posedge core_clk);
          released = last_reset_cycle + 1;
        end
      join
      wait_drained();
      ring_values_checked++;
      if (first_fill_after_reset != released)
        fail($sformatf("first overflowing block after reset taken in cycle %0d, reset ended in cycle %0d", first_fill_after_reset, released));
      if (ring_status != 0)
        fail("STATUS read across a core reset did not finish");
      else if (data == earlier)
        outcomes = {outcomes, "b"};
      else if (data[31:24] == 0 && data[15:0] == 0 && data[23:16] >= HOLD_OFF_CYCLES - 2 && data[23:16] <= OVERFLOW_STREAM) begin
        outcomes = {outcomes, "a"};
        if (data[23:16] < fewest_overflows)
          fewest_overflows = data[23:16];
      end else
        fail($sformatf("core reset %0d cycles into a STATUS read returned %h, %h before the reset", offset, data, earlier));
    end
    $display("STATUS reads across a core reset by offset (b before, a after): %s, fewest overflows after %0d", outcomes, fewest_overflows);

    lookup_all(lines, hits);
    if (hits != 0)
      fail("lines hit after core resets");
    check_status(status);
  endtask

  task automatic test_fill_lookup();
    bit [47:0] lines [$];
    bit [31:0] status;
    longint start;
    longint accepted;
    for (int t = 0; t < 16; t++)
      lines.push_back(line_addr(2 * t + 1, 1300 + t));
    warm(lines, 1, 8, PROFILE_MIXED);
    wait_drained();

    // Fills without records
    for (int kind = 0; kind < 2; kind++) begin
      for (int b = 0; b < 400; b++)
        queue_block(line_addr(b % 64, 1400 + 10 * kind + b / 64), 1, kind == 0 ? 1 + (b % 4) : 5 + (b % 4), PROFILE_MIXED);
      for (int c = 0; c < 1200; c++)
        queue_lookup(chance(75) ? lines[random_below(lines.size())] : line_addr(random_below(64), 1500 + random_below(8)));
      wait_cycles(4);
      fetch_gap_check = 1;
      fetch_low_run = 0;
      start = core_cycle;
      accepted = fetch_accepts;
      while (fill_queue.size() > 0)
        @(posedge core_clk);
      fetch_gap_check = 0;
      $display("FIGURE lookups_per_kcycle_during_fills_%s %0d", kind == 0 ? "single" : "double",
               (fetch_accepts - accepted) * 1000 / (core_cycle - start));
      wait_drained();
      check_status(status);
    end
    if (fetch_gap_worst > 1)
      fail("lookups starved during fills");
  endtask

  // Saturating STATUS counters
  // A unit of traffic gives one event from an idle queue. We measure once, at low counts, how many
  // cycles after its first cycle the event comes, and aim a STATUS read at the cycle in which a count
  // reaches 255. The two-event step of drop_duplicate needs a line that closes as a duplicate of a
  // queued line in the cycle in which that line's probe hits, and the gap between the two blocks is
  // found at low counts too.
  localparam int UNIT_DOUBLE = 4;

  longint    count_cycle [4] = '{default: -1};
  longint    saturate_cycle [4] = '{default: -1};
  longint    double_cycle = -1;
  int        events_at_255 [4] = '{default: 0};
  int        double_from = -1;
  int        fresh_lines = 0;
  bit [47:0] duplicate_addr;
  int        duplicate_gap = -1;
  int        unit_delay [5] = '{default: -1};

  function automatic string count_name(int field);
    case (field)
      COUNT_INSTALLED: return "installed";
      COUNT_DROP_FULL: return "drop_full";
      COUNT_DROP_OVERFLOW: return "drop_overflow";
      default: return "drop_duplicate";
    endcase
  endfunction

  function automatic string met_word(bit met);
    if (met)
      return "met";
    return "missed";
  endfunction

  function automatic void watch_counters(bit [31:0] earlier);
    bit [31:0] later;
    int events;
    if (copies.size() != 1)
      return;
    later = copies[0].status_word();
    for (int field = 0; field < 4; field++) begin
      events = copies[0].counted[field];
      if (events == 0)
        continue;
      count_cycle[field] = core_cycle;
      if (earlier[8*field +: 8] == 8'hff)
        events_at_255[field] += events;
      if (earlier[8*field +: 8] != 8'hff && later[8*field +: 8] == 8'hff)
        saturate_cycle[field] = core_cycle;
      if (field == COUNT_DROP_DUPLICATE && events == 2) begin
        double_cycle = core_cycle;
        double_from = earlier[8*field +: 8];
      end
    end
  endfunction

  function automatic int count_of(int field);
    bit [31:0] word;
    word = copies[0].status_word();
    return word[8*field +: 8];
  endfunction

  function automatic bit [47:0] fresh_line();
    fresh_lines++;
    return line_addr(fresh_lines % 64, 3200 + fresh_lines / 64);
  endfunction

  // Traffic that gives one event of the kind from an idle queue. A full queue needs two lines ahead
  // of the one that is dropped, and a line is installed when it is filled cold five cycles apart.
  function automatic void queue_unit(int kind);
    case (kind)
      COUNT_INSTALLED: begin
        queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
        queue_gaps(5);
      end
      COUNT_DROP_FULL:
        for (int b = 0; b < 3; b++)
          queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
      COUNT_DROP_OVERFLOW:
        queue_overflow_block(fresh_line());
      COUNT_DROP_DUPLICATE:
        queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
      default: begin
        queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
        queue_gaps(duplicate_gap);
        queue_block(duplicate_addr, 3, 1, PROFILE_MIXED);
      end
    endcase
  endfunction

  // At most the given number of events, and at least one. Blocks of a full queue run back to back,
  // where two of every five lines or so are installed rather than dropped.
  function automatic void queue_events(int field, int events);
    if (field == COUNT_DROP_FULL) begin
      for (int b = 0; b < events + 2; b++)
        queue_block(fresh_line(), 1, 1, PROFILE_MIXED);
    end else
      for (int u = 0; u < events; u++)
        queue_unit(field);
  endfunction

  task automatic count_up(int field, int target);
    for (int round = 0; round < 20 && count_of(field) < target; round++) begin
      queue_events(field, target - count_of(field));
      wait_drained();
    end
    if (count_of(field) != target)
      fail($sformatf("%s reached %0d on its way to %0d", count_name(field), count_of(field), target));
  endtask

  task automatic install_duplicate_line();
    duplicate_addr = line_addr(9, 3190);
    queue_block(duplicate_addr, 1, 1, PROFILE_MIXED);
    wait_drained();
  endtask

  // Reads STATUS with the traffic drained, and names the first counter that differs from the model
  // or from the value that the case needs.
  task automatic saturate_read(string point, int field, int expected, output bit [31:0] status);
    bit [31:0] word;
    wait_drained();
    ring_read(REG_STATUS, status);
    ring_values_checked++;
    word = copies[0].status_word();
    for (int f = 0; f < 4; f++)
      if (status[8*f +: 8] != word[8*f +: 8]) begin
        fail($sformatf("STATUS %s read %0d %s, expected %0d", count_name(f), status[8*f +: 8], point, word[8*f +: 8]));
        finish_run();
      end
    if (field >= 0 && status[8*field +: 8] != expected)
      fail($sformatf("STATUS %s read %0d %s, the case needs %0d", count_name(field), status[8*field +: 8], point, expected));
  endtask

  // Cycle of the event that a unit gives, counted from the first cycle of its traffic
  task automatic measure_unit(int kind);
    longint start;
    int field;
    field = kind == UNIT_DOUBLE ? COUNT_DROP_DUPLICATE : kind;
    wait_drained();
    start = core_cycle + 4;
    traffic_from = start;
    double_cycle = -1;
    count_cycle[field] = -1;
    queue_unit(kind);
    wait_drained();
    unit_delay[kind] = int'((kind == UNIT_DOUBLE ? double_cycle : count_cycle[field]) - start);
    if (unit_delay[kind] < 0)
      fail($sformatf("a unit of traffic for %s gave no event", count_name(field)));
  endtask

  // A STATUS read aimed at the cycle of the event that the unit gives. The read samples the counters
  // in that cycle, so it returns the count from before the event.
  task automatic aimed_read(int kind, output bit [31:0] status, output bit met);
    int ring_edges;
    int field;
    bit known;
    field = kind == UNIT_DOUBLE ? COUNT_DROP_DUPLICATE : kind;
    wait_drained();
    ring_settle();
    aim_ctrl_write(unit_delay[kind], ring_edges);
    queue_unit(kind);
    repeat (ring_edges) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    ring_values_checked++;
    wait_drained();
    if (read_due != aimed_cycle)
      fail($sformatf("STATUS read aimed at cycle %0d is due in cycle %0d", aimed_cycle, read_due));
    known = 0;
    foreach (read_values[i])
      if (read_values[i] == status)
        known = 1;
    if (!known) begin
      fail($sformatf("STATUS %s read %0d in cycle %0d, expected %0d", count_name(field), status[8*field +: 8], read_due,
                     read_values.size() > 0 ? read_values[0][8*field +: 8] : -1));
      finish_run();
    end
    met = read_due == saturate_cycle[field];
  endtask

  task automatic test_status_saturate();
    bit [31:0] status;
    bit [31:0] at_254 [4];
    bit [31:0] at_sat [4];
    bit [31:0] at_255 [4];
    bit [31:0] past_255 [4];
    longint sat_cycle [4];
    bit sat_read [4];
    bit double_253;
    bit double_254;
    bit [31:0] double_253_sat;
    bit double_253_sat_read;
    longint double_253_cycle;
    bit [31:0] double_253_read;
    int hits;
    bit [31:0] all_full;
    bit [31:0] cleared;
    string missed;

    core_reset(8);
    counter_watch = 1;
    sat_read = '{default: 0};
    double_253 = 0;
    double_254 = 0;

    // Units and their event cycles at low counts
    install_duplicate_line();
    lookup_all(list_of(duplicate_addr), hits);
    if (hits != 1)
      fail("the line for duplicates does not hit");
    for (int gap = 0; gap < 12 && duplicate_gap < 0; gap++) begin
      double_cycle = -1;
      queue_block(duplicate_addr, 2, 1, PROFILE_MIXED);
      queue_gaps(gap);
      queue_block(duplicate_addr, 3, 1, PROFILE_MIXED);
      wait_drained();
      if (double_cycle >= 0)
        duplicate_gap = gap;
    end
    if (duplicate_gap < 0) begin
      fail("no gap between two blocks of one line made drop_duplicate take two events in one cycle");
      return;
    end
    for (int kind = 0; kind <= UNIT_DOUBLE; kind++)
      measure_unit(kind);
    $display("status_saturate: duplicate gap %0d cycles, unit event cycles %0d %0d %0d %0d, double %0d",
             duplicate_gap, unit_delay[0], unit_delay[1], unit_delay[2], unit_delay[3], unit_delay[UNIT_DOUBLE]);

    // drop_duplicate, two events from 253
    count_up(COUNT_DROP_DUPLICATE, 253);
    saturate_read("at 253", COUNT_DROP_DUPLICATE, 253, status);
    aimed_read(UNIT_DOUBLE, double_253_sat, double_253_sat_read);
    double_253 = double_from == 253;
    double_253_cycle = double_cycle;
    saturate_read("after two events from 253", COUNT_DROP_DUPLICATE, 255, double_253_read);

    // drop_duplicate, two events from 254
    core_reset(8);
    saturate_read("after a core reset", COUNT_DROP_DUPLICATE, 0, status);
    install_duplicate_line();
    count_up(COUNT_DROP_DUPLICATE, 254);
    saturate_read("at 254", COUNT_DROP_DUPLICATE, 254, at_254[COUNT_DROP_DUPLICATE]);
    aimed_read(UNIT_DOUBLE, status, sat_read[COUNT_DROP_DUPLICATE]);
    sat_read[COUNT_DROP_DUPLICATE] &= double_from == 254;
    double_254 = double_from == 254;
    at_sat[COUNT_DROP_DUPLICATE] = status;
    sat_cycle[COUNT_DROP_DUPLICATE] = saturate_cycle[COUNT_DROP_DUPLICATE];
    saturate_read("after two events from 254", COUNT_DROP_DUPLICATE, 255, at_255[COUNT_DROP_DUPLICATE]);
    queue_events(COUNT_DROP_DUPLICATE, 3);
    queue_unit(UNIT_DOUBLE);
    saturate_read("after further events", COUNT_DROP_DUPLICATE, 255, past_255[COUNT_DROP_DUPLICATE]);

    // The other three, one event at a time
    for (int field = COUNT_DROP_OVERFLOW; field >= COUNT_INSTALLED; field--) begin
      count_up(field, 254);
      saturate_read("at 254", field, 254, at_254[field]);
      aimed_read(field, at_sat[field], sat_read[field]);
      sat_cycle[field] = saturate_cycle[field];
      saturate_read("at 255", field, 255, at_255[field]);
      queue_events(field, 3);
      saturate_read("after further events", field, 255, past_255[field]);
    end

    // Core reset with every counter at 255
    saturate_read("with every counter at 255", -1, 0, all_full);
    if (all_full != 32'hffff_ffff)
      fail($sformatf("STATUS %h before the core reset, expected ffffffff", all_full));
    core_reset(8);
    saturate_read("after a core reset", -1, 0, cleared);
    if (cleared != 32'd0)
      fail($sformatf("STATUS %h after a core reset from ffffffff", cleared));
    counter_watch = 0;

    for (int field = 0; field < 4; field++)
      $display("status_saturate: %s read %0d at 254, %0d in cycle %0d where it reached 255 (%s), %0d at 255, %0d after %0d more events",
               count_name(field), at_254[field][8*field +: 8], at_sat[field][8*field +: 8], sat_cycle[field],
               met_word(sat_read[field]), at_255[field][8*field +: 8], past_255[field][8*field +: 8], events_at_255[field]);
    $display("status_saturate: drop_duplicate two events in cycle %0d from 253 (%s), read %0d in that cycle (%s), %0d after it",
             double_253_cycle, met_word(double_253), double_253_sat[31:24], met_word(double_253_sat_read),
             double_253_read[31:24]);
    $display("status_saturate: drop_duplicate two events in cycle %0d from 254 (%s), read %0d in that cycle, %0d after it",
             sat_cycle[COUNT_DROP_DUPLICATE], met_word(double_254), at_sat[COUNT_DROP_DUPLICATE][31:24],
             at_255[COUNT_DROP_DUPLICATE][31:24]);
    $display("status_saturate: STATUS %h with every counter at 255, %h after a core reset", all_full, cleared);

    missed = "";
    for (int field = 0; field < 4; field++)
      if (!sat_read[field])
        missed = {missed, " ", count_name(field), " read in the cycle it reaches 255;"};
    for (int field = 0; field < 4; field++)
      if (events_at_255[field] == 0)
        missed = {missed, " ", count_name(field), " events at 255;"};
    if (!double_253 || !double_253_sat_read)
      missed = {missed, " drop_duplicate two events from 253, read in their cycle;"};
    if (!double_254)
      missed = {missed, " drop_duplicate two events from 254;"};
    if (missed != "")
      fail({"status_saturate cases not met:", missed});
  endtask

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_copy=%d", trace_copy));
    random_state = mix64(64'(seed) ^ 64'h2545_f491_4f6c_dd1d) | 64'h1;

    // Power-up reset
    // Random traffic starts the design from its power-up state with both resets at their minimum
    // lengths.
    if (test_name == "random") begin
      core_reset_left = CORE_RESET_MIN;
      ring.reset_left = RING_RESET_MIN;
    end
    wait_cycles(20);
    ring.wait_out_of_reset();
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "fill": test_fill();
      // The bench has no room for a thirteenth run, so the saturation test follows the packing cases.
      "dedup": begin
        test_dedup();
        test_status_saturate();
      end
      "sameset": test_sameset();
      "stall": test_stall();
      "random": test_random();
      "ring_flush": test_ring_flush();
      "resets": test_resets();
      "ring_resets": test_ring_resets();
      "fill_lookup": test_fill_lookup();
      "status_saturate": test_status_saturate();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained();
    finish_run();
  end

endmodule
