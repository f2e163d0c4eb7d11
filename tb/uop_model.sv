`timescale 1ns/1ps

// Cycle-level reference model of the micro-op cache, seen from its ports
package uop_model_pkg;

  localparam int POOL_FIELDS = 6;
  localparam int QUEUE_DEPTH = 2;
  localparam int RECORDS = 2;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int STAGES = 7;

  // STATUS fields, by byte
  localparam int COUNT_INSTALLED = 0;
  localparam int COUNT_DROP_FULL = 1;
  localparam int COUNT_DROP_OVERFLOW = 2;
  localparam int COUNT_DROP_DUPLICATE = 3;
  localparam int COUNT_MAX = 255;

  typedef enum int {SLOT_NONE, SLOT_LOOKUP, SLOT_PROBE, SLOT_WRITE} slot_kind_t;
  typedef enum int {HEAD_NEW, HEAD_WANT_PROBE, HEAD_PROBING, HEAD_HAVE_ROWS, HEAD_ISSUED} head_state_t;

  // Install state when a CACHE_CTRL write is performed
  localparam int CONTEXT_WRITE_GRANTED = 0;
  localparam int CONTEXT_PROBE_GRANTED = 1;
  localparam int CONTEXT_WRITE_IN_FLIGHT = 2;
  localparam int CONTEXT_PROBE_IN_FLIGHT = 3;
  localparam int CONTEXT_HEAD_WAITING = 4;
  localparam int CONTEXT_CLOSED = 5;
  localparam int CONTEXT_CLOSING = 6;
  localparam int CONTEXTS = 7;

  typedef struct {
    bit        known;
    bit [41:0] tag;
    bit [3:0]  count;
  } tag_entry_t;

  typedef struct {
    slot_kind_t kind;
    bit [47:0]  addr;
    int         entry;
    bit [2:0]   way;
    bit         hit;
    bit [3:0]   count;
    bit         cancelled;
    tag_entry_t rows [WAYS];
    int         line_id;
    bit         line_known;
  } slot_t;

  typedef struct {
    bit       valid;
    bit       hit;
    bit [3:0] count;
    int       line_id;
    bit       line_known;
  } response_t;

  typedef struct {
    bit          occupied;
    longint      order;
    bit [47:0]   addr;
    bit [3:0]    count;
    int          line_id;
    head_state_t state;
    tag_entry_t  rows [WAYS];
  } queue_entry_t;

  typedef struct {
    bit         valid;
    longint     age;
    bit [47:0]  addr;
    tag_entry_t rows [WAYS];
  } record_t;

  typedef struct {
    bit         valid;
    bit         start;
    bit         stop;
    bit [2:0]   count;
    bit [47:0]  addr;
    bit [607:0] ops;
  } group_t;

  typedef struct {
    bit         rst;
    bit         fetch_valid;
    bit [47:0]  fetch_addr;
    group_t     fill;
    bit         op_ready;
  } inputs_t;

  typedef struct {
    bit        fetch_ready;
    bit        fill_ready;
    bit        op_valid;
    bit        op_hit;
    bit [3:0]  op_count;
    int        line_id;
    bit        line_known;
  } outputs_t;

  function automatic bit [5:0] set_of(bit [47:0] addr);
    return addr[10:5];
  endfunction

  function automatic bit [41:0] tag_of(bit [47:0] addr);
    return {addr[47:11], addr[4:0]};
  endfunction

  // Closed lines, shared by all copies
class line_store;
    bit [1215:0] data [$];

    // Copies that close the same line get the same id, or they could never be merged again.
    function int add(bit [1215:0] line);
      for (int i = data.size() - 1; i >= 0 && i >= data.size() - 64; i--)
        if (data[i] == line)
          return i;
      data.push_back(line);
      return data.size() - 1;
    endfunction

    function bit [1215:0] get(int id);
      return data[id];
    endfunction
  endclass

  class uop_model;
    line_store store;

    bit           valid_bits [SETS][WAYS];
    bit [6:0]     plru [SETS];
    bit [6:0]     plru_known [SETS];
    tag_entry_t   tag_mem [SETS][WAYS];
    int           bank_line [SETS][WAYS];
    bit           bank_known [SETS][WAYS];
    record_t      records [RECORDS];
    longint       record_clock;
    queue_entry_t queue [QUEUE_DEPTH];
    longint       push_clock;
    slot_t        stage [STAGES];
    response_t    e0;
    response_t    e1;
    group_t       f1;
    group_t       f2;

    bit           open;
    bit [47:0]    open_addr;
    int           open_ops;
    int           open_field_count;
    bit [31:0]    open_fields [8];
    bit           open_overflow;
    bit [1215:0]  open_data;

    // CACHE_CTRL
    bit           cache_disabled;
    bit           flush_next;
    bit [CONTEXTS-1:0] write_context;
    bit [CONTEXTS-1:0] set_context;
    longint       set_at;
    bit           pushed;
    int           disabled_drops;
    int           disabled_counted;

    int           installed;
    int           drop_full;
    int           drop_overflow;
    int           drop_duplicate;
    bit [31:0]    status_others [$];
    int           counted [4];

    // Write window bookkeeping
    bit           window_written;
    longint       written_at;
    string        error;

    function new(line_store shared_store);
      store = shared_store;
      error = "";
      window_written = 0;
      written_at = -1;
      disabled_drops = 0;
      disabled_counted = 0;
      set_context = 0;
      set_at = -1;
      for (int s = 0; s < SETS; s++) begin
        plru[s] = 0;
        plru_known[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          valid_bits[s][w] = 0;
          tag_mem[s][w].known = 0;
          tag_mem[s][w].tag = 0;
          tag_mem[s][w].count = 0;
          bank_line[s][w] = -1;
          bank_known[s][w] = 0;
        end
      end
      record_clock = 0;
      push_clock = 0;
      clear_core();
    endfunction

    function void clear_slot(int k);
      stage[k].kind = SLOT_NONE;
      stage[k].addr = 0;
      stage[k].entry = -1;
      stage[k].way = 0;
      stage[k].hit = 0;
      stage[k].count = 0;
      stage[k].cancelled = 0;
      stage[k].line_id = -1;
      stage[k].line_known = 0;
      for (int w = 0; w < WAYS; w++) begin
        stage[k].rows[w].known = 0;
        stage[k].rows[w].tag = 0;
        stage[k].rows[w].count = 0;
      end
    endfunction

    // Core reset, SRAM contents kept
    function void clear_core();
      for (int s = 0; s < SETS; s++) begin
        plru[s] = 0;
        plru_known[s] = 7'h7f;
        for (int w = 0; w < WAYS; w++)
          valid_bits[s][w] = 0;
      end
      for (int r = 0; r < RECORDS; r++) begin
        records[r].valid = 0;
        records[r].age = 0;
        records[r].addr = 0;
        for (int w = 0; w < WAYS; w++)
          records[r].rows[w].known = 0;
      end
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue[q].occupied = 0;
        queue[q].order = 0;
        queue[q].addr = 0;
        queue[q].count = 0;
        queue[q].line_id = -1;
        queue[q].state = HEAD_NEW;
        for (int w = 0; w < WAYS; w++)
          queue[q].rows[w].known = 0;
      end
      for (int k = 0; k < STAGES; k++)
        clear_slot(k);
      e0 = '{default: 0};
      e1 = '{default: 0};
      f1 = '{default: 0};
      f2 = '{default: 0};
      open = 0;
      open_ops = 0;
      open_field_count = 0;
      open_overflow = 0;
      open_data = 0;
      installed = 0;
      drop_full = 0;
      drop_overflow = 0;
      drop_duplicate = 0;
      status_others.delete();
      counted = '{default: 0};
      cache_disabled = 0;
      flush_next = 0;
      pushed = 0;
    endfunction

    // A CACHE_CTRL write performed in this cycle, after its edge
    function void write_ctrl(bit [31:0] word);
      write_context = 0;
      write_context[CONTEXT_WRITE_GRANTED] = stage[0].kind == SLOT_WRITE;
      write_context[CONTEXT_PROBE_GRANTED] = stage[0].kind == SLOT_PROBE;
      write_context[CONTEXT_WRITE_IN_FLIGHT] = stage[1].kind == SLOT_WRITE || stage[2].kind == SLOT_WRITE;
      write_context[CONTEXT_PROBE_IN_FLIGHT] = stage[1].kind == SLOT_PROBE;
      write_context[CONTEXT_HEAD_WAITING] = head() >= 0;
      write_context[CONTEXT_CLOSED] = pushed;
      write_context[CONTEXT_CLOSING] = f2.valid && f2.stop && (open || f2.start);
      if (word[1] && !cache_disabled) begin
        set_context = write_context;
        set_at = written_at;
      end
      cache_disabled = word[1];
      flush_next = word[0];
    endfunction

    // Merged copies keep only what both had when DISABLE was set.
    function void join_context(uop_model other);
      write_context &= other.write_context;
      set_context &= other.set_context;
      if (set_at != other.set_at)
        set_at = -1;
    endfunction

    // Queries

    function int head();
      int best;
      best = -1;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        if (queue[q].occupied && queue[q].state != HEAD_ISSUED)
          if (best < 0 || queue[q].order < queue[best].order)
            best = q;
      return best;
    endfunction

    function bit want();
      int head_entry;
      head_entry = head();
      if (head_entry < 0)
        return 0;
      return queue[head_entry].state == HEAD_WANT_PROBE || queue[head_entry].state == HEAD_HAVE_ROWS;
    endfunction

    // Cancelled writes count too
    function bit set_busy(bit [5:0] set);
      for (int k = 0; k < 3; k++)
        if (stage[k].kind == SLOT_WRITE && set_of(stage[k].addr) == set)
          return 1;
      return 0;
    endfunction

    function int record_match(bit [47:0] addr);
      for (int r = 0; r < RECORDS; r++)
        if (records[r].valid && records[r].addr == addr)
          return r;
      return -1;
    endfunction

    function int occupied_count();
      int n;
      n = 0;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        n += queue[q].occupied;
      return n;
    endfunction

    // Queued lines wait while the cache is disabled.
    function bit fill_quiet();
      if (f1.valid || f2.valid || open)
        return 0;
      if (occupied_count() != 0 && !cache_disabled)
        return 0;
      for (int k = 0; k < 3; k++)
        if (stage[k].kind == SLOT_WRITE)
          return 0;
      return 1;
    endfunction

    function bit pipeline_empty();
      for (int k = 0; k < STAGES; k++)
        if (stage[k].kind != SLOT_NONE)
          return 0;
      return !e0.valid && !e1.valid;
    endfunction

    function bit [31:0] status_word();
      return {drop_duplicate[7:0], drop_overflow[7:0], drop_full[7:0], installed[7:0]};
    endfunction

    // Each counter stops at 255 and stays there until a core reset.
    function void count_event(int field);
      counted[field]++;
      case (field)
        COUNT_INSTALLED: installed = installed < COUNT_MAX ? installed + 1 : COUNT_MAX;
        COUNT_DROP_FULL: drop_full = drop_full < COUNT_MAX ? drop_full + 1 : COUNT_MAX;
        COUNT_DROP_OVERFLOW: drop_overflow = drop_overflow < COUNT_MAX ? drop_overflow + 1 : COUNT_MAX;
        default: drop_duplicate = drop_duplicate < COUNT_MAX ? drop_duplicate + 1 : COUNT_MAX;
      endcase
      foreach (status_others[i])
        if (status_others[i][8*field +: 8] != 8'(COUNT_MAX))
          status_others[i][8*field +: 8] = status_others[i][8*field +: 8] + 8'd1;
    endfunction

    // Merged copies may disagree on the counters, so each copy also keeps the words of the copies
    // merged into it. They all see the same events from then on.
    function bit status_matches(bit [31:0] value);
      if (status_word() == value)
        return 1;
      foreach (status_others[i])
        if (status_others[i] == value)
          return 1;
      return 0;
    endfunction

    function void settle_status(bit [31:0] value);
      installed = value[7:0];
      drop_full = value[15:8];
      drop_overflow = value[23:16];
      drop_duplicate = value[31:24];
      status_others.delete();
    endfunction

    function void add_status(bit [31:0] value);
      if (status_matches(value))
        return;
      status_others.push_back(value);
    endfunction

    function void join_status(uop_model other);
      add_status(other.status_word());
      foreach (other.status_others[i])
        add_status(other.status_others[i]);
    endfunction

    function bit [1215:0] expected_data(response_t r);
      bit [1215:0] line;
      line = 0;
      if (r.hit && r.line_known) begin
        line = store.get(r.line_id);
        for (int lane = 0; lane < 8; lane++)
          if (lane >= r.count)
            line[152*lane +: 152] = 0;
      end
      return line;
    endfunction

    function outputs_t predict(bit rst);
      outputs_t ports;
      bit stall;
      bit grant;
      stall = e1.valid;
      grant = !rst && !stall && !cache_disabled && want();
      ports.fill_ready = !rst;
      ports.fetch_ready = !rst && !stall && !grant;
      ports.op_valid = !rst && e0.valid;
      ports.op_hit = e0.hit;
      ports.op_count = e0.hit ? e0.count : 4'd0;
      ports.line_id = e0.line_id;
      ports.line_known = e0.line_known;
      return ports;
    endfunction

    // Pseudo-LRU

    function bit [2:0] plru_victim(bit [5:0] set);
      bit [6:0] bits;
      bit [2:0] way;
      bits = plru[set];
      if (!plru_known[set][0])
        error = $sformatf("PLRU root of set %0d unknown at a victim choice", set);
      way[2] = bits[0];
      if (!way[2]) begin
        if (!plru_known[set][1])
          error = $sformatf("PLRU node 2 of set %0d unknown at a victim choice", set);
        way[1] = bits[1];
      end else begin
        if (!plru_known[set][2])
          error = $sformatf("PLRU node 3 of set %0d unknown at a victim choice", set);
        way[1] = bits[2];
      end
      if (!plru_known[set][3 + way[2:1]])
        error = $sformatf("PLRU leaf of set %0d unknown at a victim choice", set);
      way[0] = bits[3 + way[2:1]];
      return way;
    endfunction

    function void plru_touch(bit [5:0] set, bit [2:0] way);
      plru[set][0] = !way[2];
      plru_known[set][0] = 1;
      plru[set][1 + way[2]] = !way[1];
      plru_known[set][1 + way[2]] = 1;
      plru[set][3 + way[2:1]] = !way[0];
      plru_known[set][3 + way[2:1]] = 1;
    endfunction

    // Packing of the open line

    function void pack_narrow(bit [31:0] value);
      for (int k = 0; k < open_field_count; k++)
        if (open_fields[k] == value)
          return;
      if (open_field_count >= POOL_FIELDS) begin
        open_overflow = 1;
        return;
      end
      open_fields[open_field_count] = value;
      open_field_count++;
    endfunction

    function void pack_wide(bit [31:0] low, bit [31:0] high);
      for (int k = 0; k + 1 < open_field_count; k++)
        if (open_fields[k] == low && open_fields[k + 1] == high)
          return;
      if (open_field_count + 2 > POOL_FIELDS) begin
        open_overflow = 1;
        return;
      end
      open_fields[open_field_count] = low;
      open_fields[open_field_count + 1] = high;
      open_field_count += 2;
    endfunction

    function void pack_op(bit [151:0] op);
      bit [63:0] imm;
      bit [31:0] disp;
      imm = op[95:32];
      disp = op[31:0];
      if (open_ops >= 8) begin
        open_overflow = 1;
        return;
      end
      open_data[152*open_ops +: 152] = op;
      open_ops++;
      if (open_overflow)
        return;
      if (imm != 0) begin
        if (imm[63:31] == '0 || imm[63:31] == '1)
          pack_narrow(imm[31:0]);
        else
          pack_wide(imm[31:0], imm[63:32]);
      end
      if (open_overflow)
        return;
      if (disp != 0)
        pack_narrow(disp);
    endfunction

    // Slot builders

    function slot_t lookup_slot(bit [47:0] addr, slot_kind_t kind);
      slot_t s;
      s.kind = kind;
      s.addr = addr;
      s.entry = -1;
      s.way = 0;
      s.hit = 0;
      s.count = 0;
      s.cancelled = 0;
      s.line_id = -1;
      s.line_known = 0;
      for (int w = 0; w < WAYS; w++)
        s.rows[w] = '{known: 0, tag: 0, count: 0};
      return s;
    endfunction

    function slot_t write_slot(int q);
      slot_t s;
      bit [5:0] set;
      bit [2:0] victim;
      bit found;
      s = lookup_slot(queue[q].addr, SLOT_WRITE);
      set = set_of(queue[q].addr);
      found = 0;
      for (int w = 0; w < WAYS; w++)
        if (!found && !valid_bits[set][w]) begin
          victim = w;
          found = 1;
        end
      if (!found)
        victim = plru_victim(set);
      s.entry = q;
      s.way = victim;
      s.count = queue[q].count;
      s.line_id = queue[q].line_id;
      s.line_known = 1;
      s.rows = queue[q].rows;
      s.rows[victim] = '{known: 1, tag: tag_of(queue[q].addr), count: queue[q].count};
      return s;
    endfunction

    // S1 compare with forwarding
    function void compare(int k, bit flush, output bit hit, output bit [2:0] way, output bit [3:0] count);
      bit [5:0] set;
      bit valid_now;
      set = set_of(stage[k].addr);
      hit = 0;
      way = 0;
      count = 0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        valid_now = valid_bits[set][w];
        if (stage[2].kind == SLOT_WRITE && !stage[2].cancelled && set_of(stage[2].addr) == set && stage[2].way == w)
          valid_now = 1;
        if (flush)
          valid_now = 0;
        if (valid_now) begin
          if (!stage[k].rows[w].known)
            error = $sformatf("tag entry of valid way %0d in set %0d unknown at a compare", w, set);
          else if (stage[k].rows[w].tag == tag_of(stage[k].addr)) begin
            hit = 1;
            way = w;
            count = stage[k].rows[w].count;
          end
        end
      end
    endfunction

    function void write_record(bit [47:0] addr, tag_entry_t rows [WAYS], int target);
      records[target].valid = 1;
      records[target].addr = addr;
      records[target].rows = rows;
    endfunction

    // A rewrite of the same address keeps the record's age.
    function int record_target(bit [47:0] addr, output bit allocate);
      int target;
      allocate = 0;
      target = record_match(addr);
      if (target >= 0)
        return target;
      allocate = 1;
      for (int r = 0; r < RECORDS; r++)
        if (target < 0 && !records[r].valid)
          target = r;
      if (target >= 0)
        return target;
      target = 0;
      for (int r = 1; r < RECORDS; r++)
        if (records[r].age < records[target].age)
          target = r;
      return target;
    endfunction

    // One clock edge
    function void advance(inputs_t in);
      bit stall;
      bit grant;
      bit fetch_accept;
      bit delivered;
      bit flush;
      int head_entry;
      bit head_to_rows;
      bit head_to_probe;
      tag_entry_t head_rows [WAYS];
      slot_t new_slot;
      bit closing;
      int close_kind;
      int push_entry;
      bit s1_hit;
      bit [2:0] s1_way;
      bit [3:0] s1_count;
      bit record_write;
      int record_index;
      bit record_allocate;
      bit probe_hit;
      int probe_entry;
      group_t group;

      counted = '{default: 0};
      if (in.rst) begin
        clear_core();
        return;
      end

      stall = e1.valid;
      grant = !stall && !cache_disabled && want();
      fetch_accept = in.fetch_valid && !stall && !grant;
      delivered = e0.valid && in.op_ready;
      flush = flush_next;
      flush_next = 0;
      pushed = 0;
      head_entry = head();

      // Head leaves NEW
      head_to_rows = 0;
      head_to_probe = 0;
      if (head_entry >= 0 && queue[head_entry].state == HEAD_NEW && !set_busy(set_of(queue[head_entry].addr))) begin
        int r;
        r = record_match(queue[head_entry].addr);
        if (r >= 0) begin
          head_to_rows = 1;
          head_rows = records[r].rows;
        end else
          head_to_probe = 1;
      end

      // Slot for S0
      new_slot = lookup_slot(0, SLOT_NONE);
      if (grant) begin
        if (queue[head_entry].state == HEAD_WANT_PROBE) begin
          new_slot = lookup_slot(queue[head_entry].addr, SLOT_PROBE);
          new_slot.entry = head_entry;
        end else
          new_slot = write_slot(head_entry);
      end else if (fetch_accept)
        new_slot = lookup_slot(in.fetch_addr, SLOT_LOOKUP);

      // Line close in F2
      group = f2;
      closing = 0;
      close_kind = 0;
      push_entry = -1;
      if (group.valid && !flush) begin
        if (group.start) begin
          open = 1;
          open_addr = group.addr;
          open_ops = 0;
          open_field_count = 0;
          open_overflow = 0;
          open_data = 0;
        end
        if (open) begin
          for (int i = 0; i < group.count; i++)
            pack_op(group.ops[152*i +: 152]);
          if (group.stop) begin
            closing = 1;
            if (open_overflow)
              close_kind = 1;
            else begin
              for (int q = 0; q < QUEUE_DEPTH; q++)
                if (queue[q].occupied && queue[q].addr == open_addr)
                  close_kind = 2;
              if (close_kind == 0 && occupied_count() == QUEUE_DEPTH)
                close_kind = 3;
              if (close_kind == 0 && cache_disabled)
                close_kind = 4;
              if (close_kind == 0)
                for (int q = QUEUE_DEPTH - 1; q >= 0; q--)
                  if (!queue[q].occupied)
                    push_entry = q;
            end
          end
        end
      end

      // Skid buffer
      if (stall) begin
        if (delivered) begin
          e0 = e1;
          e1.valid = 0;
        end
      end else begin
        if (stage[6].kind == SLOT_LOOKUP) begin
          response_t r;
          r.valid = 1;
          r.hit = stage[6].hit;
          r.count = stage[6].hit ? stage[6].count : 4'd0;
          r.line_id = stage[6].line_id;
          r.line_known = stage[6].line_known;
          if (!e0.valid || delivered)
            e0 = r;
          else
            e1 = r;
        end else if (delivered)
          e0.valid = 0;
      end

      // Pipeline stages
      record_write = 0;
      probe_hit = 0;
      probe_entry = -1;
      if (!stall) begin
        // S1 compare
        if (stage[1].kind == SLOT_LOOKUP || stage[1].kind == SLOT_PROBE) begin
          compare(1, flush, s1_hit, s1_way, s1_count);
          if (stage[1].kind == SLOT_LOOKUP) begin
            stage[1].hit = s1_hit && !cache_disabled;
            stage[1].way = s1_way;
            stage[1].count = s1_count;
            if (!s1_hit && !flush) begin
              record_write = 1;
              record_index = record_target(stage[1].addr, record_allocate);
            end
          end else if (!flush && !stage[1].cancelled) begin
            probe_entry = stage[1].entry;
            probe_hit = s1_hit;
          end
        end

        // S3 bank access
        if (stage[3].kind == SLOT_WRITE) begin
          bank_line[set_of(stage[3].addr)][stage[3].way] = stage[3].line_id;
          bank_known[set_of(stage[3].addr)][stage[3].way] = 1;
        end else if (stage[3].kind == SLOT_LOOKUP && stage[3].hit) begin
          stage[3].line_id = bank_line[set_of(stage[3].addr)][stage[3].way];
          stage[3].line_known = bank_known[set_of(stage[3].addr)][stage[3].way];
          if (!stage[3].line_known)
            error = $sformatf("bank line %0d of set %0d unknown at a hit", stage[3].way, set_of(stage[3].addr));
        end

        // S2 effects
        if (stage[2].kind == SLOT_LOOKUP && stage[2].hit)
          plru_touch(set_of(stage[2].addr), stage[2].way);
        if (stage[2].kind == SLOT_WRITE) begin
          bit [5:0] set;
          set = set_of(stage[2].addr);
          if (!stage[2].cancelled && !flush) begin
            valid_bits[set][stage[2].way] = 1;
            plru_touch(set, stage[2].way);
            count_event(COUNT_INSTALLED);
            for (int r = 0; r < RECORDS; r++)
              if (records[r].valid) begin
                if (records[r].addr == stage[2].addr)
                  records[r].valid = 0;
                else if (set_of(records[r].addr) == set)
                  records[r].rows[stage[2].way] = stage[2].rows[stage[2].way];
              end
          end
          // A cancelled write frees nothing, because its flush freed its entry and a newer line may hold it.
          if (stage[2].entry >= 0 && !stage[2].cancelled)
            queue[stage[2].entry].occupied = 0;
        end

        // S1 results
        if (record_write) begin
          if (record_allocate) begin
            record_clock++;
            records[record_index].age = record_clock;
          end
          write_record(stage[1].addr, stage[1].rows, record_index);
        end
        if (probe_entry >= 0) begin
          // A probe that hits frees its entry at the end of S1.
          if (probe_hit) begin
            count_event(COUNT_DROP_DUPLICATE);
            queue[probe_entry].occupied = 0;
          end else begin
            queue[probe_entry].rows = stage[1].rows;
            queue[probe_entry].state = HEAD_HAVE_ROWS;
          end
        end

        // S0 tag access
        if (stage[0].kind == SLOT_LOOKUP || stage[0].kind == SLOT_PROBE)
          stage[0].rows = tag_mem[set_of(stage[0].addr)];
        else if (stage[0].kind == SLOT_WRITE)
          for (int k = 0; k < 4; k++)
            tag_mem[set_of(stage[0].addr)][4*stage[0].way[2] + k] = stage[0].rows[4*stage[0].way[2] + k];

        // Shift
        for (int k = STAGES - 1; k > 0; k--)
          stage[k] = stage[k - 1];
        stage[0] = new_slot;
      end

      // A flush also cancels the install slot granted in its own cycle, because that line has just been
      // freed.
      if (flush)
        for (int k = 0; k < 3; k++)
          if (stage[k].kind == SLOT_WRITE || stage[k].kind == SLOT_PROBE)
            stage[k].cancelled = 1;

      // Head state
      if (head_to_rows) begin
        queue[head_entry].rows = head_rows;
        queue[head_entry].state = HEAD_HAVE_ROWS;
      end else if (head_to_probe)
        queue[head_entry].state = HEAD_WANT_PROBE;
      if (grant) begin
        if (queue[head_entry].state == HEAD_WANT_PROBE)
          queue[head_entry].state = HEAD_PROBING;
        else
          queue[head_entry].state = HEAD_ISSUED;
      end

      // Line queue push and drop counters
      if (closing) begin
        open = 0;
        if (cache_disabled && close_kind != 0 && close_kind != 4)
          disabled_counted++;
        case (close_kind)
          1: count_event(COUNT_DROP_OVERFLOW);
          2: count_event(COUNT_DROP_DUPLICATE);
          3: count_event(COUNT_DROP_FULL);
          4: disabled_drops++;
          default: begin
            pushed = 1;
            push_clock++;
            queue[push_entry].occupied = 1;
            queue[push_entry].order = push_clock;
            queue[push_entry].addr = open_addr;
            queue[push_entry].count = open_ops;
            queue[push_entry].line_id = store.add(open_data);
            queue[push_entry].state = HEAD_NEW;
          end
        endcase
      end

      // Fill input stages
      f2 = f1;
      f1 = in.fill;

      // Flush
      if (flush) begin
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            valid_bits[s][w] = 0;
        for (int r = 0; r < RECORDS; r++)
          records[r].valid = 0;
        for (int q = 0; q < QUEUE_DEPTH; q++)
          queue[q].occupied = 0;
        open = 0;
      end
    endfunction

    // Fingerprint for merging copies
    function longint unsigned mix(longint unsigned hash, longint unsigned value);
      hash = hash ^ value;
      hash = hash * 64'h0000_0100_0000_01b3;
      hash = hash ^ (hash >> 29);
      return hash;
    endfunction

    function longint unsigned mix_entry(longint unsigned hash, tag_entry_t entry);
      return mix(hash, {entry.known, 17'd0, entry.count, entry.tag});
    endfunction

    function longint unsigned digest();
      longint unsigned hash;
      hash = 64'hcbf2_9ce4_8422_2325;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (valid_bits[s][w]) begin
            hash = mix(hash, s * 8 + w);
            hash = mix_entry(hash, tag_mem[s][w]);
            hash = mix(hash, bank_line[s][w]);
          end
      hash = mix(hash, records[0].age < records[1].age);
      for (int r = 0; r < RECORDS; r++)
        if (records[r].valid) begin
          hash = mix(hash, {records[r].addr, 8'(r)});
          for (int w = 0; w < WAYS; w++)
            if (valid_bits[set_of(records[r].addr)][w])
              hash = mix_entry(hash, records[r].rows[w]);
        end
      for (int q = 0; q < QUEUE_DEPTH; q++)
        if (queue[q].occupied) begin
          hash = mix(hash, {queue[q].addr, 4'(queue[q].state), queue[q].count, 8'(q)});
          hash = mix(hash, queue[q].order < queue[1 - q].order);
          hash = mix(hash, queue[q].line_id);
          for (int w = 0; w < WAYS; w++)
            hash = mix_entry(hash, queue[q].rows[w]);
        end
      for (int k = 0; k < STAGES; k++) begin
        hash = mix(hash, {4'(stage[k].kind), stage[k].hit, stage[k].cancelled, stage[k].way, stage[k].count, stage[k].addr});
        if (stage[k].kind != SLOT_NONE) begin
          hash = mix(hash, {stage[k].entry, stage[k].line_id});
          for (int w = 0; w < WAYS; w++)
            hash = mix_entry(hash, stage[k].rows[w]);
        end
      end
      hash = mix(hash, {e0.valid, e0.hit, e0.count, e1.valid, e1.hit, e1.count});
      hash = mix(hash, {e0.line_id, e1.line_id});
      hash = mix(hash, {f1.valid, f1.start, f1.stop, f1.count, f1.addr});
      hash = mix(hash, {f2.valid, f2.start, f2.stop, f2.count, f2.addr});
      hash = mix(hash, {open, open_overflow, 6'(open_ops), 6'(open_field_count), open_addr});
      for (int k = 0; k < 8; k++)
        hash = mix(hash, open_fields[k]);
      hash = mix(hash, {cache_disabled, flush_next});
      hash = mix(hash, window_written);
      if (window_written)
        hash = mix(hash, written_at);
      return hash;
    endfunction

    // Bits that two copies disagree on become unknown.
    function void join_plru(uop_model other);
      for (int s = 0; s < SETS; s++)
        plru_known[s] = plru_known[s] & other.plru_known[s] & ~(plru[s] ^ other.plru[s]);
    endfunction
  endclass

endpackage
