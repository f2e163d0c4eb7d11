// Closed lines waiting for their install, the head line's tag rows and the fill status counters.
// A closing line is pushed unless it overflowed, repeats the address of a queued line or finds both
// entries taken. The oldest entry that has not issued its write is the head, which takes its rows from
// a miss record or a probe and then asks for the install slot. Probe and write results that come back
// after a flush belong to lines that the flush removed, so we count them in flight and drop them.
module fill_line_queue #(
    parameter POOL_FIELDS = 6
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire                        scan_en,
    input  wire                        flush,
    input  wire                        cache_disable,
    input  wire                        line_ending,
    input  wire                        line_close,
    input  wire                        line_overflow,
    input  wire [47:0]                 line_addr,
    input  wire [3:0]                  line_count,
    input  wire [503:0]                line_slots,
    input  wire [32*POOL_FIELDS-1:0]   line_fields,
    input  wire                        grant,
    input  wire                        set_busy,
    input  wire                        rec_match,
    input  wire [511:0]                rec_rows,
    input  wire                        probe_done,
    input  wire                        probe_hit,
    input  wire                        probe_entry,
    input  wire [511:0]                s1_rows,
    input  wire                        write_done,
    input  wire                        write_installed,
    input  wire                        s2_entry,
    output wire                        want_next,
    output wire                        head_valid,
    output wire                        head_state_new,
    output wire                        inst_probe,
    output wire [47:0]                 inst_addr,
    output wire [3:0]                  inst_count,
    output wire [511:0]                inst_rows,
    output wire                        inst_entry,
    output wire [511:0]                wr_slots,
    output wire [64*((POOL_FIELDS+1)/2)-1:0] wr_pool,
    output wire [31:0]                 status,
    output wire                        busy
);

    localparam POOL_WORDS = (POOL_FIELDS + 1) / 2;

    localparam [1:0] HEAD_NEW = 2'd0;
    localparam [1:0] HEAD_WANT_PROBE = 2'd1;
    localparam [1:0] HEAD_PROBING = 2'd2;
    localparam [1:0] HEAD_HAVE_ROWS = 2'd3;

    reg [1:0] occupied;
    reg [1:0] issued;
    reg       older;
    reg [1:0] head_state;
    reg [1:0] probes_in_flight;
    reg [1:0] stale_probes;
    reg [1:0] writes_in_flight;
    reg [1:0] stale_writes;
    reg [7:0] installed;
    reg [7:0] drop_full;
    reg [7:0] drop_overflow;
    reg [7:0] drop_duplicate;

    wire [47:0] entry_addr [0:1];
    wire [3:0] entry_count [0:1];
    wire [503:0] entry_slots [0:1];
    wire [32*POOL_FIELDS-1:0] entry_fields [0:1];

    genvar e;
    genvar s;
    genvar w;

    // Head selection
    wire [1:0] waiting = occupied & ~issued;
    wire head = (&waiting) ? older : waiting[1];

    assign head_valid = |waiting;

    // Close decision
    wire [1:0] push_target = {occupied[0] & ~occupied[1], ~occupied[0]};
    wire [1:0] same_addr;

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_same
            assign same_addr[e] = occupied[e] & (entry_addr[e] == line_addr);
        end
    endgenerate

    wire close_kept = line_close & ~line_overflow;
    wire close_duplicate = close_kept & (|same_addr);
    wire close_full = close_kept & ~(|same_addr) & (&occupied);
    wire push = close_kept & ~(|same_addr) & ~(&occupied);

    // Head events
    wire probe_result = probe_done & (stale_probes == 2'd0) & head_valid & (head_state == HEAD_PROBING) &
                        (probe_entry == head) & ~flush;
    wire probe_drop = probe_result & probe_hit;
    wire probe_rows = probe_result & ~probe_hit;
    wire record_rows = head_valid & (head_state == HEAD_NEW) & ~set_busy & rec_match & ~flush;
    wire issue_probe = grant & (head_state == HEAD_WANT_PROBE);
    wire issue_write = grant & (head_state == HEAD_HAVE_ROWS);
    wire write_free = write_done & (stale_writes == 2'd0);

    reg [1:0] head_state_next;

    always @(*) begin
        head_state_next = head_state;
        case (head_state)
            HEAD_NEW: begin
                if (head_valid & ~set_busy) begin
                    head_state_next = rec_match ? HEAD_HAVE_ROWS : HEAD_WANT_PROBE;
                end
            end
            HEAD_WANT_PROBE: begin
                if (grant) begin
                    head_state_next = HEAD_PROBING;
                end
            end
            HEAD_PROBING: begin
                if (probe_result) begin
                    head_state_next = probe_hit ? HEAD_NEW : HEAD_HAVE_ROWS;
                end
            end
            default: begin
                if (grant) begin
                    head_state_next = HEAD_NEW;
                end
            end
        endcase
        if (flush) begin
            head_state_next = HEAD_NEW;
        end
    end

    assign want_next = (head_state_next == HEAD_WANT_PROBE) | (head_state_next == HEAD_HAVE_ROWS);
    assign head_state_new = head_valid & (head_state == HEAD_NEW);
    assign inst_probe = head_state == HEAD_WANT_PROBE;
    assign inst_entry = head;

    // Entry flags
    wire [1:0] freed;
    wire [1:0] occupied_next;
    wire [1:0] push_into;
    wire [1:0] write_into;

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_flags
            assign push_into[e] = push & push_target[e];
            assign write_into[e] = issue_write & (head == e);
            assign freed[e] = (write_free & (s2_entry == e)) | (probe_drop & (head == e));
            // While the cache is disabled a line that would be pushed is dropped without a count.
            // The duplicate and full checks ahead of it still count as usual.
            assign occupied_next[e] = ~flush & ((push_into[e] & ~cache_disable) | (occupied[e] & ~freed[e]));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            occupied <= 2'b00;
            issued <= 2'b00;
            older <= 1'b0;
            head_state <= HEAD_NEW;
        end else begin
            occupied <= occupied_next;
            issued <= (issued | write_into) & ~push_into;
            if (push) begin
                older <= occupied_next[~push_target[1]] ? ~push_target[1] : push_target[1];
            end
            head_state <= head_state_next;
        end
    end

    // Probes and writes in flight
    wire [1:0] probes_after = probes_in_flight + {1'b0, issue_probe} - {1'b0, probe_done};
    wire [1:0] writes_after = writes_in_flight + {1'b0, issue_write} - {1'b0, write_done};

    always @(posedge clk) begin
        if (rst) begin
            probes_in_flight <= 2'd0;
            stale_probes <= 2'd0;
            writes_in_flight <= 2'd0;
            stale_writes <= 2'd0;
        end else begin
            probes_in_flight <= probes_after;
            writes_in_flight <= writes_after;
            // A slot granted in the flush cycle is cancelled too, so it counts as stale.
            if (flush) begin
                stale_probes <= probes_after;
                stale_writes <= writes_after;
            end else begin
                if (probe_done && stale_probes != 2'd0) begin
                    stale_probes <= stale_probes - 2'd1;
                end
                if (write_done && stale_writes != 2'd0) begin
                    stale_writes <= stale_writes - 2'd1;
                end
            end
        end
    end

    // Status counters
    // Each counter stops at 255, so that a driver polling STATUS can tell a
    // large count from one that wrapped. The duplicate counter's double step
    // from 254 also ends at 255.
    wire [7:0] installed_plus = installed + 8'd1;
    wire [7:0] drop_full_plus = drop_full + 8'd1;
    wire [7:0] drop_overflow_plus = drop_overflow + 8'd1;
    wire [7:0] drop_duplicate_plus = drop_duplicate + 8'd1;
    wire [7:0] drop_duplicate_plus_two = drop_duplicate + 8'd2;
    wire installed_full = &installed;
    wire drop_full_full = &drop_full;
    wire drop_overflow_full = &drop_overflow;
    wire drop_duplicate_full = &drop_duplicate;
    wire drop_duplicate_high = &drop_duplicate[7:1];

    always @(posedge clk) begin
        if (rst) begin
            installed <= 8'd0;
            drop_full <= 8'd0;
            drop_overflow <= 8'd0;
            drop_duplicate <= 8'd0;
        end else begin
            if (write_done & write_installed & ~flush & ~installed_full) begin
                installed <= installed_plus;
            end
            if (close_full & ~drop_full_full) begin
                drop_full <= drop_full_plus;
            end
            if (line_close & line_overflow & ~drop_overflow_full) begin
                drop_overflow <= drop_overflow_plus;
            end
            if (close_duplicate & probe_drop & drop_duplicate_high) begin
                drop_duplicate <= 8'd255;
            end else if (close_duplicate & probe_drop) begin
                drop_duplicate <= drop_duplicate_plus_two;
            end else if ((close_duplicate | probe_drop) & ~drop_duplicate_full) begin
                drop_duplicate <= drop_duplicate_plus;
            end
        end
    end

    assign status = {drop_duplicate, drop_overflow, drop_full, installed};

    // Entry data
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [47:0] addr;
            reg [3:0] count;
            reg [503:0] slots;
            reg [32*POOL_FIELDS-1:0] fields;

            // Loaded by every ending group that finds this entry free. The flags decide later whether
            // the line was pushed.
            clock_gate u_entry_gate (
                .clk(clk),
                .enable(line_ending & push_target[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                addr <= line_addr;
                count <= line_count;
                slots <= line_slots;
                fields <= line_fields;
            end

            assign entry_addr[e] = addr;
            assign entry_count[e] = count;
            assign entry_slots[e] = slots;
            assign entry_fields[e] = fields;
        end
    endgenerate

    // Held rows
    wire rows_clk;
    reg [511:0] held_rows;

    clock_gate u_rows_gate (
        .clk(clk),
        .enable(record_rows | probe_rows),
        .test_enable(scan_en),
        .gated_clk(rows_clk)
    );

    always @(posedge rows_clk) begin
        held_rows <= (head_state == HEAD_NEW) ? rec_rows : s1_rows;
    end

    // Head outputs
    assign inst_addr = {48{head_valid}} & entry_addr[head];
    assign inst_count = {4{head_valid}} & entry_count[head];
    assign inst_rows = held_rows;

    // Install data of the write in S2
    wire [503:0] install_slots = entry_slots[s2_entry];
    wire [32*POOL_FIELDS-1:0] install_fields = entry_fields[s2_entry];

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_install_slot
            assign wr_slots[64*s +: 64] = {install_slots[63*s +: 63], 1'b0};
        end

        for (w = 0; w < POOL_WORDS; w = w + 1) begin : g_install_word
            if (2 * w + 1 < POOL_FIELDS) begin : g_full
                assign wr_pool[64*w +: 64] = install_fields[64*w +: 64];
            end else begin : g_half
                assign wr_pool[64*w +: 64] = {32'd0, install_fields[64*w +: 32]};
            end
        end
    endgenerate

    assign busy = (|occupied) | (probes_in_flight != 2'd0) | (writes_in_flight != 2'd0);

endmodule
