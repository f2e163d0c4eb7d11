// Fill packer: builds cache lines from the decoders' groups and hands them to the install controller.
// A group is registered in F1, where its values are classified and compared with each other, with the
// line's fields and with the group ahead. In F2 it is packed into the open line in one cycle, so that
// the next group of the line can follow at once.
// A line closes with its last group and waits in a two-entry queue while its head gets the set's tag
// rows and an install slot from the tag lookup.
module fill_packer #(
    parameter POOL_FIELDS = 6
) (
    input  wire                        clk,
    input  wire                        free_clk,
    input  wire                        rst,
    input  wire                        scan_en,
    input  wire                        flush,
    input  wire                        cache_disable,
    input  wire                        fill_valid,
    input  wire [47:0]                 fill_addr,
    input  wire                        fill_start,
    input  wire                        fill_end,
    input  wire [2:0]                  fill_count,
    input  wire [607:0]                fill_ops,
    output wire                        fill_ready,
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

    genvar i;

    assign fill_ready = ~rst;

    reg [32*POOL_FIELDS-1:0] line_fields;
    reg [607:0] f2_ops;

    // F1 group register
    wire fill_take = fill_valid & fill_ready;
    wire f1_clk;
    reg f1_valid;
    reg [47:0] f1_addr;
    reg f1_start;
    reg f1_end;
    reg [2:0] f1_count;
    reg [607:0] f1_ops;

    // The gate opens on fill_valid alone, since its enable is the fill port's tightest
    // path. In reset the group is loaded but f1_valid stays low, so F2 never takes it.
    clock_gate u_f1_gate (
        .clk(free_clk),
        .enable(fill_valid),
        .test_enable(scan_en),
        .gated_clk(f1_clk)
    );

    always @(posedge free_clk) begin
        if (rst) begin
            f1_valid <= 1'b0;
        end else begin
            f1_valid <= fill_take;
        end
    end

    always @(posedge f1_clk) begin
        f1_addr <= fill_addr;
        f1_start <= fill_start;
        f1_end <= fill_end;
        f1_count <= fill_count;
        f1_ops <= fill_ops;
    end

    // Classes and equalities
    wire [383:0] f1_operands;
    wire [3:0] f1_present;
    wire [3:0] f1_imm_narrow;
    wire [3:0] f1_imm_wide;
    wire [3:0] f1_disp_used;
    wire [17:0] f1_imm_first;
    wire [25:0] f1_disp_first;
    wire [5:0] f1_pair_first;
    wire [11:0] f1_high_first_equal;
    wire [8:0] f1_low_last_equal;
    wire [12*POOL_FIELDS-1:0] f1_old_match;
    wire [143:0] f1_group_match;
    wire [383:0] f2_operands;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_operands
            assign f1_operands[96*i +: 96] = f1_ops[152*i +: 96];
            assign f2_operands[96*i +: 96] = f2_ops[152*i +: 96];
        end
    endgenerate

    fill_group_compare #(
        .POOL_FIELDS(POOL_FIELDS)
    ) u_group_compare (
        .count(f1_count),
        .operands(f1_operands),
        .fields(line_fields),
        .previous(f2_operands),
        .present(f1_present),
        .imm_narrow(f1_imm_narrow),
        .imm_wide(f1_imm_wide),
        .disp_used(f1_disp_used),
        .imm_first(f1_imm_first),
        .disp_first(f1_disp_first),
        .pair_first(f1_pair_first),
        .high_first_equal(f1_high_first_equal),
        .low_last_equal(f1_low_last_equal),
        .old_match(f1_old_match),
        .group_match(f1_group_match)
    );

    // F2 group register
    wire f2_clk;
    reg f2_valid;
    reg [47:0] f2_addr;
    reg f2_start;
    reg f2_end;
    reg [3:0] f2_present;
    reg [3:0] f2_imm_narrow;
    reg [3:0] f2_imm_wide;
    reg [3:0] f2_disp_used;
    reg [17:0] f2_imm_first;
    reg [25:0] f2_disp_first;
    reg [5:0] f2_pair_first;
    reg [11:0] f2_high_first_equal;
    reg [8:0] f2_low_last_equal;
    reg [12*POOL_FIELDS-1:0] f2_old_match;
    reg [143:0] f2_group_match;

    clock_gate u_f2_gate (
        .clk(clk),
        .enable(f1_valid),
        .test_enable(scan_en),
        .gated_clk(f2_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            f2_valid <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
        end
    end

    always @(posedge f2_clk) begin
        f2_addr <= f1_addr;
        f2_start <= f1_start;
        f2_end <= f1_end;
        f2_ops <= f1_ops;
        f2_present <= f1_present;
        f2_imm_narrow <= f1_imm_narrow;
        f2_imm_wide <= f1_imm_wide;
        f2_disp_used <= f1_disp_used;
        f2_imm_first <= f1_imm_first;
        f2_disp_first <= f1_disp_first;
        f2_pair_first <= f1_pair_first;
        f2_high_first_equal <= f1_high_first_equal;
        f2_low_last_equal <= f1_low_last_equal;
        f2_old_match <= f1_old_match;
        f2_group_match <= f1_group_match;
    end

    // Open line
    reg line_open;
    reg line_overflow;
    reg [2:0] line_field_count;
    reg [POOL_FIELDS-1:0] line_field_valid;
    reg [3:0] line_op_count;
    reg [47:0] line_addr;
    reg [503:0] line_slots;

    wire [32*POOL_FIELDS-1:0] fields_next;
    wire [2:0] field_count_next;
    wire [POOL_FIELDS-1:0] field_valid_next;
    wire [3:0] op_count_next;
    wire [503:0] slots_next;
    wire [8*POOL_FIELDS-1:0] landing_low;
    wire [4*POOL_FIELDS-5:0] landing_high;
    wire group_overflow;

    // Where the group ahead placed its values, and which fields it found
    reg [8*POOL_FIELDS-1:0] landed_low;
    reg [4*POOL_FIELDS-5:0] landed_high;
    reg [POOL_FIELDS-1:0] old_valid;

    fill_occupancy #(
        .POOL_FIELDS(POOL_FIELDS)
    ) u_occupancy (
        .start(f2_start),
        .present(f2_present),
        .imm_narrow(f2_imm_narrow),
        .imm_wide(f2_imm_wide),
        .disp_used(f2_disp_used),
        .imm_first(f2_imm_first),
        .disp_first(f2_disp_first),
        .pair_first(f2_pair_first),
        .high_first_equal(f2_high_first_equal),
        .low_last_equal(f2_low_last_equal),
        .ops(f2_ops),
        .old_match(f2_old_match),
        .group_match(f2_group_match),
        .old_valid(old_valid),
        .landed_low(landed_low),
        .landed_high(landed_high),
        .fields(line_fields),
        .field_count(line_field_count),
        .field_valid(line_field_valid),
        .op_count(line_op_count),
        .slots(line_slots),
        .fields_next(fields_next),
        .field_count_next(field_count_next),
        .field_valid_next(field_valid_next),
        .op_count_next(op_count_next),
        .slots_next(slots_next),
        .landing_low(landing_low),
        .landing_high(landing_high),
        .overflow(group_overflow)
    );

    wire group_applies = f2_valid & (f2_start | line_open) & ~flush;
    wire overflow_next = (line_overflow & ~f2_start) | group_overflow;
    wire [47:0] addr_next = f2_start ? f2_addr : line_addr;

    always @(posedge clk) begin
        if (rst) begin
            line_open <= 1'b0;
            line_overflow <= 1'b0;
            line_field_count <= 3'd0;
            line_field_valid <= {POOL_FIELDS{1'b0}};
            line_op_count <= 4'd0;
        end else if (flush) begin
            line_open <= 1'b0;
        end else if (group_applies) begin
            line_open <= ~f2_end;
            line_overflow <= overflow_next;
            line_field_count <= field_count_next;
            line_field_valid <= field_valid_next;
            line_op_count <= op_count_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            landed_low <= {8*POOL_FIELDS{1'b0}};
            landed_high <= {4*POOL_FIELDS-4{1'b0}};
            old_valid <= {POOL_FIELDS{1'b0}};
        end else begin
            landed_low <= group_applies ? landing_low : {8*POOL_FIELDS{1'b0}};
            landed_high <= group_applies ? landing_high : {4*POOL_FIELDS-4{1'b0}};
            old_valid <= (group_applies & f2_start) ? {POOL_FIELDS{1'b0}} : line_field_valid;
        end
    end

    // The line data takes every group in F2. Contents are only read while the line is open, and
    // an ignored group leaves no line open.
    wire line_clk;
    wire line_addr_clk;

    clock_gate u_line_gate (
        .clk(clk),
        .enable(f2_valid),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    clock_gate u_line_addr_gate (
        .clk(clk),
        .enable(f2_valid & f2_start),
        .test_enable(scan_en),
        .gated_clk(line_addr_clk)
    );

    always @(posedge line_clk) begin
        line_fields <= fields_next;
        line_slots <= slots_next;
    end

    always @(posedge line_addr_clk) begin
        line_addr <= f2_addr;
    end

    // Line queue and install controller
    wire queue_busy;

    fill_line_queue #(
        .POOL_FIELDS(POOL_FIELDS)
    ) u_line_queue (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .flush(flush),
        .cache_disable(cache_disable),
        .line_ending(f2_valid & f2_end),
        .line_close(group_applies & f2_end),
        .line_overflow(overflow_next),
        .line_addr(addr_next),
        .line_count(op_count_next),
        .line_slots(slots_next),
        .line_fields(fields_next),
        .grant(grant),
        .set_busy(set_busy),
        .rec_match(rec_match),
        .rec_rows(rec_rows),
        .probe_done(probe_done),
        .probe_hit(probe_hit),
        .probe_entry(probe_entry),
        .s1_rows(s1_rows),
        .write_done(write_done),
        .write_installed(write_installed),
        .s2_entry(s2_entry),
        .want_next(want_next),
        .head_valid(head_valid),
        .head_state_new(head_state_new),
        .inst_probe(inst_probe),
        .inst_addr(inst_addr),
        .inst_count(inst_count),
        .inst_rows(inst_rows),
        .inst_entry(inst_entry),
        .wr_slots(wr_slots),
        .wr_pool(wr_pool),
        .status(status),
        .busy(queue_busy)
    );

    assign busy = f1_valid | f2_valid | queue_busy;

endmodule
