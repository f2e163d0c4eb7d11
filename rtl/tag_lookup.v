// Head of the slot pipeline: arbitration, tag banks, compare and line state.
// A slot (lookup, install probe or install write) enters S0 from the fetch port
// or, with priority, from the install controller, and reads or writes the tag
// banks at the end of S0. S1 compares the eight ways and records misses, and the
// end of S2 sets valid bits, touches the pseudo-LRU and patches the records. An
// install write picks its victim and builds its tag row in its grant cycle.
module tag_lookup (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         stall,
    input  wire         flush,
    input  wire         cache_disable,
    input  wire         cache_disable_next,

    input  wire         fetch_valid,
    input  wire [47:0]  fetch_addr,
    output wire         fetch_ready,

    input  wire         want_next,
    input  wire         head_valid,
    input  wire         head_state_new,
    input  wire         inst_probe,
    input  wire [47:0]  inst_addr,
    input  wire [3:0]   inst_count,
    input  wire [511:0] inst_rows,
    input  wire         inst_entry,

    output wire         grant,
    output wire         set_busy,
    output wire         rec_match,
    output wire [511:0] rec_rows,
    output wire         probe_done,
    output wire         probe_hit,
    output wire         probe_entry,
    output wire [511:0] s1_rows,
    output wire         write_done,
    output wire         write_installed,
    output wire         s2_entry,

    output wire         s2_resp,
    output wire         s2_hit,
    output wire         s2_write,
    output wire [2:0]   s2_way,
    output wire [5:0]   s2_set,
    output wire [3:0]   s2_count,

    output wire         busy
);

    integer i;
    genvar  v;
    genvar  b;
    genvar  r;

    // Slot arbitration
    reg grant_request;

    always @(posedge free_clk) begin
        if (rst)
            grant_request <= 1'b0;
        else
            grant_request <= want_next & ~cache_disable_next;
    end

    assign grant = grant_request & ~stall & ~rst;
    assign fetch_ready = ~grant_request & ~stall & ~rst;

    wire lookup_accept = fetch_valid & fetch_ready;
    wire s0_load = lookup_accept | grant;

    // S2 registers
    reg         s2_valid;
    reg         s2_cancel;
    reg  [47:0] s2_addr;
    reg         s2_is_probe;
    reg         s2_is_write;
    reg         s2_entry_reg;
    reg  [2:0]  s2_way_reg;
    reg  [3:0]  s2_count_reg;
    reg         s2_hit_reg;

    wire [5:0]  s2_set_reg = s2_addr[10:5];
    wire [41:0] s2_tag = {s2_addr[47:11], s2_addr[4:0]};

    // Set state of the head line
    // The head waits at least one cycle before its first grant, and no other
    // install of its set is in flight, so its set's valid and pseudo-LRU bits
    // are copied a cycle early to keep the 64-way selection out of the grant cycle.
    reg  [511:0] line_valid;
    wire [5:0]   inst_set = inst_addr[10:5];
    wire [41:0]  inst_tag = {inst_addr[47:11], inst_addr[4:0]};
    wire [7:0]   inst_valid_next;
    wire [6:0]   plru_next;
    wire         head_clk;
    reg  [7:0]   head_ways_valid;
    reg  [6:0]   head_plru;
    wire         valid_set_write;

    generate
        for (v = 0; v < 8; v = v + 1) begin : g_inst_valid
            assign inst_valid_next[v] = ~rst & ~flush & (line_valid[v * 64 + inst_set] | (valid_set_write & (s2_way_reg == v)));
        end
    endgenerate

    clock_gate u_head_gate (
        .clk         (free_clk),
        .enable      (head_valid),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_ways_valid <= inst_valid_next;
        head_plru <= plru_next;
    end

    // Victim choice for a granted write
    reg  [2:0] free_way;
    reg        free_found;
    wire [2:0] plru_victim;
    wire [2:0] plru_bottom = {1'b0, plru_victim[2:1]} + 3'd3;

    always @(*) begin
        free_way = 3'd0;
        free_found = 1'b0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!head_ways_valid[i]) begin
                free_way = i[2:0];
                free_found = 1'b1;
            end
        end
    end

    assign plru_victim[2] = head_plru[0];
    assign plru_victim[1] = plru_victim[2] ? head_plru[2] : head_plru[1];
    assign plru_victim[0] = head_plru[plru_bottom];

    wire [2:0] victim = free_found ? free_way : plru_victim;

    // Tag row for the write
    wire [255:0] held_row = victim[2] ? inst_rows[511:256] : inst_rows[255:0];
    wire [63:0]  inst_entry_word = {inst_tag, inst_count, 18'd0};
    wire [255:0] install_row;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_install_row
            assign install_row[64 * v +: 64] = (victim[1:0] == v) ? inst_entry_word : held_row[64 * v +: 64];
        end
    endgenerate

    // S0 valid and cancel
    reg s0_valid;
    reg s0_cancel;

    always @(posedge free_clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s0_cancel <= 1'b0;
        end else if (!stall) begin
            s0_valid <= s0_load;
            s0_cancel <= grant & flush;
        end else begin
            s0_cancel <= s0_cancel | flush;
        end
    end

    // S0 payload
    wire        s0_clk;
    wire        s0_row_clk;
    reg  [47:0] s0_addr;
    reg         s0_is_probe;
    reg         s0_is_write;
    reg         s0_entry;
    reg  [2:0]  s0_way;
    reg  [3:0]  s0_count;
    reg [255:0] s0_row;

    clock_gate u_s0_gate (
        .clk         (free_clk),
        .enable      (s0_load),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    always @(posedge s0_clk) begin
        s0_addr <= grant ? inst_addr : fetch_addr;
        s0_is_probe <= grant & inst_probe;
        s0_is_write <= grant & ~inst_probe;
        s0_entry <= inst_entry;
        s0_way <= victim;
        s0_count <= inst_count;
    end

    clock_gate u_s0_row_gate (
        .clk         (free_clk),
        .enable      (grant & ~inst_probe),
        .test_enable (scan_en),
        .gated_clk   (s0_row_clk)
    );

    always @(posedge s0_row_clk) begin
        s0_row <= install_row;
    end

    wire [5:0] s0_set = s0_addr[10:5];

    // Tag banks
    wire tag_access = s0_valid & ~stall;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_tag
            sram_64x256 u_tag_bank (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (tag_access & (~s0_is_write | (s0_way[2] == b))),
                .write   (s0_is_write),
                .addr    (s0_set),
                .wdata   (s0_row),
                .rdata   (s1_rows[256 * b +: 256])
            );
        end
    endgenerate

    // S1 valid and cancel
    reg s1_valid;
    reg s1_cancel;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_cancel <= 1'b0;
        end else if (!stall) begin
            s1_valid <= s0_valid;
            s1_cancel <= s0_cancel | flush;
        end else begin
            s1_cancel <= s1_cancel | flush;
        end
    end

    // S1 payload
    wire        s1_clk;
    reg  [47:0] s1_addr;
    reg         s1_is_probe;
    reg         s1_is_write;
    reg         s1_entry;
    reg  [2:0]  s1_way;
    reg  [3:0]  s1_count;

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s0_valid & ~stall),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_addr <= s0_addr;
        s1_is_probe <= s0_is_probe;
        s1_is_write <= s0_is_write;
        s1_entry <= s0_entry;
        s1_way <= s0_way;
        s1_count <= s0_count;
    end

    // Valid bits of the S1 set
    // They are taken at the edge that loads S1, with the install that leaves S2
    // at that edge and the write that moves to S2 (forwarding), because the
    // write one slot ahead sets its valid bit only at the end of the compare
    // cycle while its tag is already in the row that is read.
    reg  [7:0]  s1_ways_valid;
    wire [7:0]  s0_ways_valid_next;
    wire        forward_write = s1_valid & s1_is_write & ~s1_cancel & (s1_addr[10:5] == s0_set);

    generate
        for (v = 0; v < 8; v = v + 1) begin : g_s0_valid
            assign s0_ways_valid_next[v] = line_valid[v * 64 + s0_set] |
                                           (write_installed & (s2_set_reg == s0_set) & (s2_way_reg == v)) |
                                           (forward_write & (s1_way == v));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | flush)
            s1_ways_valid <= 8'd0;
        else if (!stall)
            s1_ways_valid <= s0_ways_valid_next;
    end

    wire [5:0]  s1_set = s1_addr[10:5];
    wire [41:0] s1_tag = {s1_addr[47:11], s1_addr[4:0]};
    wire        s1_lookup = s1_valid & ~s1_is_probe & ~s1_is_write;

    // Compare
    wire [7:0]  way_match;
    wire [7:0]  lowest_match;
    wire [3:0]  match_count [0:7];

    generate
        for (v = 0; v < 8; v = v + 1) begin : g_compare
            assign way_match[v] = s1_ways_valid[v] & (s1_rows[64 * v + 22 +: 42] == s1_tag);
            if (v == 0) begin : g_lowest
                assign lowest_match[v] = way_match[v];
            end else begin : g_higher
                assign lowest_match[v] = way_match[v] & ~|way_match[v - 1:0];
            end
            assign match_count[v] = lowest_match[v] ? s1_rows[64 * v + 18 +: 4] : 4'd0;
        end
    endgenerate

    wire       s1_any_match = |way_match;
    wire [2:0] hit_way;
    wire [3:0] hit_count = match_count[0] | match_count[1] | match_count[2] | match_count[3] | match_count[4] | match_count[5] | match_count[6] | match_count[7];

    assign hit_way[0] = lowest_match[1] | lowest_match[3] | lowest_match[5] | lowest_match[7];
    assign hit_way[1] = lowest_match[2] | lowest_match[3] | lowest_match[6] | lowest_match[7];
    assign hit_way[2] = lowest_match[4] | lowest_match[5] | lowest_match[6] | lowest_match[7];

    // Probe result
    // Every probe reports once, cancelled or not, so that the install controller
    // can count the probes still in flight after a flush.
    assign probe_done = s1_valid & s1_is_probe & ~stall;
    assign probe_hit = s1_any_match;
    assign probe_entry = s1_entry;

    // S2 valid and cancel
    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_cancel <= 1'b0;
        end else if (!stall) begin
            s2_valid <= s1_valid;
            s2_cancel <= s1_cancel | flush;
        end else begin
            s2_cancel <= s2_cancel | flush;
        end
    end

    // S2 payload
    wire s2_clk;

    clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid & ~stall),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_addr <= s1_addr;
        s2_is_probe <= s1_is_probe;
        s2_is_write <= s1_is_write;
        s2_entry_reg <= s1_entry;
        s2_way_reg <= s1_is_write ? s1_way : hit_way;
        s2_count_reg <= s1_is_write ? s1_count : hit_count;
        s2_hit_reg <= s1_lookup & s1_any_match & ~flush & ~cache_disable;
    end

    // S2 outputs
    assign s2_resp = s2_valid & ~s2_is_probe & ~s2_is_write;
    assign s2_hit = s2_hit_reg;
    assign s2_write = s2_valid & s2_is_write;
    assign s2_way = s2_way_reg;
    assign s2_set = s2_set_reg;
    assign s2_count = s2_count_reg;
    assign s2_entry = s2_entry_reg;

    assign write_done = s2_valid & s2_is_write & ~stall;
    assign write_installed = write_done & ~s2_cancel & ~flush;

    // Valid bits
    wire valid_clk;

    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (write_installed | flush | rst),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    assign valid_set_write = write_installed & (s2_set_reg == inst_set);

    always @(posedge valid_clk) begin
        if (rst | flush)
            line_valid <= 512'd0;
        else
            line_valid[{s2_way_reg, s2_set_reg}] <= 1'b1;
    end

    // Pseudo-LRU
    wire plru_touch = s2_valid & ~stall & ((s2_is_write & ~s2_cancel & ~flush) | (~s2_is_write & s2_hit_reg));

    plru_tree u_plru (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .touch     (plru_touch),
        .touch_set (s2_set_reg),
        .touch_way (s2_way_reg),
        .read_set  (inst_set),
        .read_next (plru_next)
    );

    // Miss record choice
    reg  [1:0]  record_valid;
    reg         record_older;
    wire [95:0] record_addr;
    wire [1023:0] record_rows;
    wire [1:0]  record_same;
    wire [1:0]  record_head;
    wire [1:0]  record_patch;
    wire [1:0]  record_delete;
    wire [1:0]  record_alloc;

    generate
        for (r = 0; r < 2; r = r + 1) begin : g_record_match
            assign record_same[r] = record_valid[r] & (record_addr[48 * r +: 48] == s1_addr);
            assign record_head[r] = record_valid[r] & (record_addr[48 * r +: 48] == inst_addr);
            assign record_patch[r] = write_installed & record_valid[r] & (record_addr[48 * r + 5 +: 6] == s2_set_reg);
            assign record_delete[r] = write_installed & record_valid[r] & (record_addr[48 * r +: 48] == s2_addr);
        end
    endgenerate

    wire record_target = record_same[0] ? 1'b0 :
                         record_same[1] ? 1'b1 :
                         ~record_valid[0] ? 1'b0 :
                         ~record_valid[1] ? 1'b1 :
                         record_older;
    wire record_write = s1_lookup & ~s1_any_match & ~flush & ~stall;

    assign record_alloc[0] = record_write & ~record_target;
    assign record_alloc[1] = record_write & record_target;

    // Miss record state
    always @(posedge clk) begin
        if (rst | flush) begin
            record_valid <= 2'b00;
            record_older <= 1'b0;
        end else begin
            record_valid <= record_alloc | (record_valid & ~record_delete);
            if (record_write & ~|record_same)
                record_older <= ~record_target;
        end
    end

    // Miss record payload
    // Rows are taken as read, then patched by each install of the same set, so
    // a record written one slot ahead of an install still gets its entry.
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_record
            wire          address_clk;
            wire          rows_clk;
            reg  [47:0]   address;
            reg  [511:0]  rows;
            wire [511:0]  patched_rows;

            clock_gate u_address_gate (
                .clk         (clk),
                .enable      (record_alloc[r]),
                .test_enable (scan_en),
                .gated_clk   (address_clk)
            );

            always @(posedge address_clk) begin
                address <= s1_addr;
            end

            for (v = 0; v < 8; v = v + 1) begin : g_patch
                assign patched_rows[64 * v +: 64] = (s2_way_reg == v) ? {s2_tag, s2_count_reg, 18'd0} : rows[64 * v +: 64];
            end

            clock_gate u_rows_gate (
                .clk         (clk),
                .enable      (record_alloc[r] | record_patch[r]),
                .test_enable (scan_en),
                .gated_clk   (rows_clk)
            );

            always @(posedge rows_clk) begin
                rows <= record_alloc[r] ? s1_rows : patched_rows;
            end

            assign record_addr[48 * r +: 48] = address;
            assign record_rows[512 * r +: 512] = rows;
        end
    endgenerate

    // Install controller view
    wire [5:0] head_set = inst_addr[10:5];

    assign rec_match = head_valid & head_state_new & |record_head;
    assign rec_rows = record_head[1] ? record_rows[1023:512] : record_rows[511:0];
    assign set_busy = head_valid & ((s0_valid & s0_is_write & (s0_set == head_set)) |
                                    (s1_valid & s1_is_write & (s1_set == head_set)) |
                                    (s2_valid & s2_is_write & (s2_set_reg == head_set)));

    assign busy = s0_valid | s1_valid | s2_valid;

endmodule
