`timescale 1ns/1ps

// Self-checking top-level testbench of the micro-op cache
module uop_cache_tb;
  import uop_model_pkg::*;

  localparam int FLUSH_WINDOW = 32;
  localparam int MAX_COPIES = 160;
  localparam int WATCHDOG_CYCLES = 60000;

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
    forever #2.5 ring_clk = ~ring_clk;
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

  int  flush_seen = 0;
  int  flush_window_left = 0;
  longint flush_window_start = -1;
  int  most_copies = 1;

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
          $display("trace %0d: copy %0d (flushed %b at %0d) dropped: %s", core_cycle, i, copies[i].window_flushed, copies[i].flushed_at, problem);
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
      fail($sformatf("%0d model copies, the flush can no longer be bracketed", copies.size()));
  endfunction

  // A flush crosses from the ring at a cycle the ports do not show. Each cycle of the window forks a
  // copy that takes the flush there, so a lookup near it may hit with the old data or miss, and
  // copies that disagree with later responses are dropped.
  function automatic void advance_copies(inputs_t in);
    uop_model next [$];
    uop_model fork_copy;
    bit window;
    bit last;
    window = flush_window_left > 0 && !in.rst;
    last = flush_window_left == 1;
    foreach (copies[i]) begin
      if (window && !copies[i].window_flushed) begin
        if (!last) begin
          fork_copy = new copies[i];
          fork_copy.window_flushed = 1;
          fork_copy.flushed_at = core_cycle;
          in.flush = 1;
          fork_copy.advance(in);
          next.push_back(fork_copy);
          in.flush = 0;
          copies[i].advance(in);
          next.push_back(copies[i]);
        end else begin
          copies[i].window_flushed = 1;
          copies[i].flushed_at = core_cycle;
          in.flush = 1;
          copies[i].advance(in);
          in.flush = 0;
          next.push_back(copies[i]);
        end
      end else begin
        in.flush = 0;
        copies[i].advance(in);
        next.push_back(copies[i]);
      end
    end
    copies = next;
    if (flush_window_left > 0) begin
      flush_window_left--;
      if (flush_window_left == 0) begin
        foreach (copies[i])
          copies[i].window_flushed = 0;
      end
    end
    merge_copies();
  endfunction

  function automatic void drive_inputs(output inputs_t in);
    group_t group;
    bit ready;
    in.rst = rst_now;
    in.flush = 0;

    // Lookup port
    in.fetch_valid = 0;
    in.fetch_addr = random64();
    if (fetch_queue.size() > 0) begin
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
    if (fill_queue.size() > 0 && (fill_wait[0] < 0 || fetch_accepts > fill_wait[0])) begin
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
        if (copies[i].flushed_at == trace_copy)
          shown = copies[i];
      line = {line, $sformatf(" | at %0d head %0d", shown.flushed_at, shown.head())};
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
    core_cycle++;
    rst_now = core_pin_history[1];
    if (rst_now) begin
      last_reset_cycle = core_cycle;
      first_fetch_after_reset = -1;
      first_fill_after_reset = -1;
    end

    if (ring.flush_writes != flush_seen) begin
      flush_seen = ring.flush_writes;
      if (flush_window_left > 0)
        fail("a second flush was written inside the window of the first");
      flush_window_left = FLUSH_WINDOW;
      flush_window_start = core_cycle;
    end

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
    if (core_cycle >= 1)
      advance_copies(in);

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
      $display("model copies at most %0d around flushes", most_copies);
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
    end while (fetch_queue.size() > 0 || fill_queue.size() > 0 || !copies_quiet() || flush_window_left > 0);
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

  task automatic flush_cache();
    ring_write(REG_CACHE_CTRL, 32'h1);
    while (flush_window_left > 0 || flush_seen != ring.flush_writes)
      @(posedge core_clk);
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
    bit [31:0] status;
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
    check_status(status);
  endtask

  // Random traffic
  task automatic random_traffic(int cycles, bit with_flush);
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
        while (core_cycle < stop_cycle) begin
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
      begin
        // Delays of their own, so that the order of the two processes does not change the traffic.
        int flush_index;
        bit [63:0] delay;
        flush_index = seed;
        if (with_flush)
          while (core_cycle < stop_cycle - 600) begin
            flush_index++;
            delay = mix64(64'(flush_index));
            wait_cycles(400 + int'(delay % 800));
            if (core_cycle < stop_cycle - 600)
              flush_cache();
          end
      end
    join
    ready_mode = 0;
  endtask

  task automatic test_random();
    bit [31:0] status;
    random_traffic(7000, 1);
    wait_drained();
    check_status(status);
  endtask

  task automatic test_ring_flush();
    bit [47:0] lines [$];
    bit [47:0] stream [$];
    bit [31:0] status;
    int hits;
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
    // has a write in each of S0, S1 and S2 when it lands.
    for (int round = 0; round < 16; round++) begin
      stream.delete();
      for (int b = 0; b < 32; b++) begin
        stream.push_back(line_addr(b + 16 * (round % 2), 1000 + 10 * round + b / 64));
        queue_block(stream[b], 1, round < 8 ? 1 + (b % 4) : 1 + (b % 8), PROFILE_MIXED, b % 3);
        if (round % 3 == 1)
          queue_lookup(stream[b]);
      end
      wait_cycles(8 + round);
      flush_cache();
      wait_drained();
      lookup_all(stream, hits);
      foreach (stream[b])
        if (result_hit[stream[b]] && start_cycle[stream[b]] <= flush_window_start)
          fail($sformatf("block %h started before the flush hits after it", stream[b]));
      check_status(status);
    end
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
  task automatic core_reset_checked(int cycles);
    longint released;
    core_reset(cycles);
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
        core_reset_checked(8);
        wait_cycles(300);
        ring_expect(REG_SENSOR_CTRL, 32'h0);
        ring_write(REG_SENSOR_CTRL, 32'h0d2);

        // Ring reset alone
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
        wait_cycles(200);

        // Both together
        fork
          ring.pulse_reset(4);
          core_reset_checked(8);
        join
        ring.wait_out_of_reset();
        ring_expect(REG_SENSOR_CTRL, 32'h0);
        wait_cycles(300);

        // Core reset during a write
        fork
          ring_write(REG_SENSOR_CTRL, 32'h155);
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
    lookup_all(list_of(kept), hits);
    if (hits != 0)
      fail("a line installed before the resets still hits");
    check_status(status);
  endtask

  // Four wide immediates need eight fields, so the block closes as an overflow.
  localparam int OVERFLOW_STREAM = 40;
  localparam int HOLD_OFF_CYCLES = 15;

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
    for (int t = 0; t < 4; t++)
      lines.push_back(line_addr(12 + t, 1200 + t));
    warm(lines, 1, 8, PROFILE_MIXED);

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
    for (int offset = 0; offset < 56; offset += 1) begin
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

    // Core reset against a read
    for (int offset = 0; offset < 56; offset += 1) begin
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
    for (int offset = 0; offset < 56; offset++) begin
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

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_copy=%d", trace_copy));
    random_state = mix64(64'(seed) ^ 64'h2545_f491_4f6c_dd1d) | 64'h1;

    // Power-up reset
    wait_cycles(20);
    ring.wait_out_of_reset();
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "fill": test_fill();
      "dedup": test_dedup();
      "sameset": test_sameset();
      "stall": test_stall();
      "random": test_random();
      "ring_flush": test_ring_flush();
      "resets": test_resets();
      "ring_resets": test_ring_resets();
      "fill_lookup": test_fill_lookup();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained();
    finish_run();
  end

endmodule
