// Fault 17 moved to option 0, which the ports show: the high half of op 2's immediate compared with field 1 without the added one
// Slot and pool allocation of one group against the open line, in a single cycle.
// Each value looks for a stored field that already holds it, and the items that find none ask for new
// fields, which are numbered by prefix counts in op order with the immediate first. A wide immediate can
// also reuse a pair that spans two earlier allocations, so its request waits for those of the wide
// immediates before it, and we evaluate that chain for every earlier outcome and select at the end.
module fill_occupancy #(
    parameter POOL_FIELDS = 6
) (
    input  wire                      start,
    input  wire [3:0]                present,
    input  wire [3:0]                imm_narrow,
    input  wire [3:0]                imm_wide,
    input  wire [3:0]                disp_used,
    input  wire [17:0]               imm_first,
    input  wire [25:0]               disp_first,
    input  wire [5:0]                pair_first,
    input  wire [11:0]               high_first_equal,
    input  wire [8:0]                low_last_equal,
    input  wire [607:0]              ops,
    input  wire [12*POOL_FIELDS-1:0] old_match,
    input  wire [143:0]              group_match,
    input  wire [POOL_FIELDS-1:0]    old_valid,
    input  wire [8*POOL_FIELDS-1:0]  landed_low,
    input  wire [4*POOL_FIELDS-5:0]  landed_high,
    input  wire [32*POOL_FIELDS-1:0] fields,
    input  wire [2:0]                field_count,
    input  wire [POOL_FIELDS-1:0]    field_valid,
    input  wire [3:0]                op_count,
    input  wire [503:0]              slots,
    output wire [32*POOL_FIELDS-1:0] fields_next,
    output wire [2:0]                field_count_next,
    output wire [POOL_FIELDS-1:0]    field_valid_next,
    output wire [3:0]                op_count_next,
    output wire [503:0]              slots_next,
    output wire [8*POOL_FIELDS-1:0]  landing_low,
    output wire [4*POOL_FIELDS-5:0]  landing_high,
    output wire                      overflow
);

    localparam [2:0] NO_FIELD = 3'd7;

    // Lowest set bit of a field match, as an index
    function [2:0] lowest_index;
        input [7:0] match;
        integer n;
        begin
            lowest_index = NO_FIELD;
            for (n = 7; n >= 0; n = n - 1) begin
                if (match[n]) begin
                    lowest_index = n[2:0];
                end
            end
        end
    endfunction

    // Pair of consecutive new-field requests (a, b) whose boundary holds (low, high)
    function spanning_pair;
        input [5:0] request;
        input [4:0] low_match;
        input [5:0] high_match;
        integer a;
        integer b;
        integer n;
        reg between;
        begin
            spanning_pair = 1'b0;
            for (a = 0; a < 5; a = a + 1) begin
                for (b = a + 1; b < 6; b = b + 1) begin
                    between = 1'b0;
                    for (n = a + 1; n < b; n = n + 1) begin
                        between = between | request[n];
                    end
                    if (request[a] & request[b] & ~between & low_match[a] & high_match[b]) begin
                        spanning_pair = 1'b1;
                    end
                end
            end
        end
    endfunction

    // The same, as a one-hot mark on the lowest first item a
    function [5:0] spanning_start;
        input [5:0] request;
        input [4:0] low_match;
        input [5:0] high_match;
        integer a;
        integer b;
        integer n;
        reg between;
        reg found;
        begin
            spanning_start = 6'd0;
            found = 1'b0;
            for (a = 0; a < 5; a = a + 1) begin
                for (b = a + 1; b < 6; b = b + 1) begin
                    between = 1'b0;
                    for (n = a + 1; n < b; n = n + 1) begin
                        between = between | request[n];
                    end
                    if (request[a] & request[b] & ~between & low_match[a] & high_match[b] & ~found) begin
                        spanning_start[a] = 1'b1;
                        found = 1'b1;
                    end
                end
            end
        end
    endfunction

    // The same, for a pair whose second item is 'last'
    function automatic spanning_into;
        input [5:0] request;
        input [4:0] low_match;
        input [5:0] high_match;
        input integer last;
        integer a;
        integer n;
        reg between;
        begin
            spanning_into = 1'b0;
            for (a = 0; a < 5; a = a + 1) begin
                if (a < last) begin
                    between = 1'b0;
                    for (n = a + 1; n < last; n = n + 1) begin
                        between = between | request[n];
                    end
                    if (request[a] & request[last] & ~between & low_match[a] & high_match[last]) begin
                        spanning_into = 1'b1;
                    end
                end
            end
        end
    endfunction

    // One-hot count of the set bits among the first 'limit' flags
    function [4:0] wide_count;
        input [3:0] flags;
        input integer limit;
        integer n;
        begin
            wide_count = 5'b00001;
            for (n = 0; n < 4; n = n + 1) begin
                if (n < limit && flags[n]) begin
                    wide_count = {wide_count[3:0], 1'b0};
                end
            end
        end
    endfunction

    // Number of set bits among the first 'limit' flags
    function [3:0] narrow_count;
        input [7:0] flags;
        input integer limit;
        integer n;
        begin
            narrow_count = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                if (n < limit) begin
                    narrow_count = narrow_count + {3'd0, flags[n]};
                end
            end
        end
    endfunction

    genvar i;
    genvar j;
    genvar m;
    genvar k;
    genvar s;
    genvar u;

    // Line state seen by this group
    wire [2:0] base_fields = start ? 3'd0 : field_count;
    wire [3:0] base_ops = start ? 4'd0 : op_count;

    wire [POOL_FIELDS-1:0] stored_valid;
    wire [POOL_FIELDS-1:0] tail_field;

    assign stored_valid = field_valid & {POOL_FIELDS{~start}};

    generate
        for (k = 0; k < POOL_FIELDS; k = k + 1) begin : g_stored
            if (k + 1 < POOL_FIELDS) begin : g_inner
                assign tail_field[k] = stored_valid[k] & ~stored_valid[k+1];
            end else begin : g_last
                assign tail_field[k] = stored_valid[k];
            end
        end
    endgenerate

    // Values, u = 3*i + t as in the first stage
    wire [31:0] value [0:11];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_value
            assign value[3*i] = ops[152*i+32 +: 32];
            assign value[3*i+1] = ops[152*i+64 +: 32];
            assign value[3*i+2] = ops[152*i +: 32];
        end
    endgenerate

    // Match against stored fields. A field either held its value before the previous group, or took
    // one of that group's values, and the first stage compared this group with both.
    wire [7:0] stored_match [0:11];

    generate
        for (u = 0; u < 12; u = u + 1) begin : g_match
            // Items of the group ahead: the first value of each item, and the high halves
            wire [7:0] item_match;
            wire [3:0] high_match;

            for (i = 0; i < 4; i = i + 1) begin : g_ahead
                assign item_match[2*i] = group_match[12*u+3*i];
                assign item_match[2*i+1] = group_match[12*u+3*i+2];
                assign high_match[i] = group_match[12*u+3*i+1];
            end

            for (k = 0; k < 8; k = k + 1) begin : g_field
                if (k == 0) begin : g_first
                    wire from_old = old_valid[k] & old_match[POOL_FIELDS*u+k];
                    wire from_group = |(landed_low[8*k +: 8] & item_match);
                    assign stored_match[u][k] = stored_valid[k] & (from_old | from_group);
                end else if (k < POOL_FIELDS) begin : g_real
                    wire from_old = old_valid[k] & old_match[POOL_FIELDS*u+k];
                    wire from_group = |(landed_low[8*k +: 8] & item_match) |
                                      |(landed_high[4*(k-1) +: 4] & high_match);
                    assign stored_match[u][k] = stored_valid[k] & (from_old | from_group);
                end else begin : g_absent
                    assign stored_match[u][k] = 1'b0;
                end
            end
        end
    endgenerate

    // Stored hits per op
    wire [3:0] imm_hit;
    wire [3:0] disp_hit;
    wire [3:0] pair_hit;
    wire [2:0] imm_hit_index [0:3];
    wire [2:0] disp_hit_index [0:3];
    wire [2:0] pair_hit_index [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_hit
            wire [7:0] pair_match = stored_match[3*i] & {1'b0, stored_match[3*i+1][7:1]};

            assign imm_hit[i] = |stored_match[3*i];
            assign disp_hit[i] = |stored_match[3*i+2];
            assign pair_hit[i] = |pair_match;
            assign imm_hit_index[i] = lowest_index(stored_match[3*i]);
            assign disp_hit_index[i] = lowest_index(stored_match[3*i+2]);
            assign pair_hit_index[i] = lowest_index(pair_match);
        end
    endgenerate

    // Items in allocation order: 2*i immediate of op i, 2*i+1 its displacement
    wire [7:0] item_wide;
    wire [5:0] item_new;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_item
            assign item_wide[2*i] = imm_wide[i];
            assign item_wide[2*i+1] = 1'b0;
            if (i < 3) begin : g_early
                assign item_new[2*i] = imm_wide[i] ? ~pair_hit[i] : imm_narrow[i] & ~imm_hit[i];
                assign item_new[2*i+1] = disp_used[i] & ~disp_hit[i];
            end
        end
    endgenerate

    // First item of the group that needs a new field
    wire [5:0] first_new = item_new & ~(item_new - 1'b1);

    // Copies of earlier values and pairs
    wire [3:0] imm_copy;
    wire [3:0] disp_copy;
    wire [3:0] pair_copy;
    wire [3:0] straddle;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_copy
            localparam DISP_BASE = 3 * i * (i - 1) / 2 + 2 * i;
            assign disp_copy[i] = |disp_first[DISP_BASE +: 3*i+2];
            if (i == 0) begin : g_first_op
                assign imm_copy[i] = 1'b0;
                assign pair_copy[i] = 1'b0;
                assign straddle[i] = 1'b0;
            end else begin : g_later_op
                localparam IMM_BASE = 3 * i * (i - 1) / 2;
                localparam PAIR_BASE = i * (i - 1) / 2;
                localparam ITEM_BASE = i * (i - 1);
                assign imm_copy[i] = |imm_first[IMM_BASE +: 3*i];
                assign pair_copy[i] = |pair_first[PAIR_BASE +: i];

                wire imm_tail = |(stored_match[3*i][POOL_FIELDS-1:0] & tail_field);

                // Last stored field and first new field of this group form the pair
                assign straddle[i] = imm_tail & (|(first_new[2*i-1:0] & high_first_equal[ITEM_BASE +: 2*i]));
            end
        end
    endgenerate

    // New-field requests of narrow values
    wire [3:0] imm_narrow_new = imm_narrow & ~imm_hit & ~imm_copy;
    wire [3:0] disp_new = disp_used & ~disp_hit & ~disp_copy;
    wire [3:0] wide_open = imm_wide & ~pair_hit & ~straddle & ~pair_copy;

    // Wide requests, each outcome of the earlier wide immediates in parallel
    wire [4:0] low_match [1:3];
    wire [5:0] high_match [1:3];

    assign low_match[1] = {4'd0, low_last_equal[0]};
    assign low_match[2] = {2'd0, low_last_equal[3:1]};
    assign low_match[3] = low_last_equal[8:4];
    assign high_match[1] = {4'd0, high_first_equal[1:0]};
    assign high_match[2] = {2'd0, high_first_equal[5:2]};
    assign high_match[3] = high_first_equal[11:6];

    wire request0 = imm_narrow_new[0] | wide_open[0];
    wire request1 = disp_new[0];
    wire request3 = disp_new[1];
    wire request5 = disp_new[2];
    wire request7 = disp_new[3];

    wire span1 = spanning_pair({4'd0, request1, request0}, low_match[1], high_match[1]);
    wire wide1 = wide_open[1] & ~span1;
    wire request2 = imm_narrow_new[1] | wide1;

    wire span2_if0 = spanning_pair({2'd0, request3, 1'b0, request1, request0}, low_match[2], high_match[2]);
    wire span2_if1 = spanning_pair({2'd0, request3, 1'b1, request1, request0}, low_match[2], high_match[2]);
    wire span2 = request2 ? span2_if1 : span2_if0;
    wire wide2 = wide_open[2] & ~span2;
    wire request4 = imm_narrow_new[2] | wide2;

    wire span3_if00 = spanning_pair({request5, 1'b0, request3, 1'b0, request1, request0}, low_match[3], high_match[3]);
    wire span3_if01 = spanning_pair({request5, 1'b0, request3, 1'b1, request1, request0}, low_match[3], high_match[3]);
    wire span3_if10 = spanning_pair({request5, 1'b1, request3, 1'b0, request1, request0}, low_match[3], high_match[3]);
    wire span3_if11 = spanning_pair({request5, 1'b1, request3, 1'b1, request1, request0}, low_match[3], high_match[3]);
    wire span3 = request4 ? (request2 ? span3_if11 : span3_if10) : (request2 ? span3_if01 : span3_if00);
    wire wide3 = wide_open[3] & ~span3;
    wire request6 = imm_narrow_new[3] | wide3;

    wire [7:0] request = {request7, request6, request5, request4, request3, request2, request1, request0};
    wire [7:0] narrow_request = {request7, imm_narrow_new[3], request5, imm_narrow_new[2],
                                 request3, imm_narrow_new[1], request1, imm_narrow_new[0]};
    wire [3:0] wide_request = {wide3, wide2, wide1, wide_open[0]};

    // New-field positions. Narrow requests are known early and wide ones late, so every position is
    // prepared for each count of wide requests before it, and that count picks one.
    wire [3:0] narrow_before [0:8];
    wire [4:0] wide_before [0:8];
    wire [4:0] position_option [0:8][0:4];
    wire [4:0] position [0:7];

    generate
        for (j = 0; j < 9; j = j + 1) begin : g_position
            assign narrow_before[j] = narrow_count(narrow_request, j);
            assign wide_before[j] = wide_count(wide_request, (j + 1) / 2);

            for (m = 0; m < 5; m = m + 1) begin : g_option
                localparam [4:0] WIDE_FIELDS = 2 * m;
                assign position_option[j][m] = {2'd0, base_fields} + {1'd0, narrow_before[j]} + WIDE_FIELDS;
            end

            if (j < 8) begin : g_item
                reg [4:0] picked;
                integer n;

                always @(*) begin
                    picked = 5'd0;
                    for (n = 0; n < 5; n = n + 1) begin
                        picked = picked | ({5{wide_before[j][n]}} & position_option[j][n]);
                    end
                end

                assign position[j] = picked;
            end
        end
    endgenerate

    // Landing of each item's values in the fields
    wire [7:0] low_lands [0:POOL_FIELDS-1];
    wire [3:0] high_lands [0:POOL_FIELDS-1];

    generate
        for (k = 0; k < POOL_FIELDS; k = k + 1) begin : g_land
            for (j = 0; j < 8; j = j + 1) begin : g_item
                wire [4:0] at_field;
                for (m = 0; m < 5; m = m + 1) begin : g_option
                    assign at_field[m] = wide_before[j][m] & (position_option[j][m] == k);
                end
                assign low_lands[k][j] = request[j] & (|at_field);
                assign landing_low[8*k+j] = low_lands[k][j];
            end
            for (i = 0; i < 4; i = i + 1) begin : g_high
                wire [4:0] at_field;
                for (m = 0; m < 5; m = m + 1) begin : g_option
                    assign at_field[m] = wide_before[2*i][m] & (position_option[2*i][m] + ((k == 1 && i == 1 && m == 0) ? 5'd0 : 5'd1) == k);
                end
                assign high_lands[k][i] = wide_request[i] & (|at_field);

                if (k > 0) begin : g_record
                    assign landing_high[4*(k-1)+i] = high_lands[k][i];
                end
            end
        end
    endgenerate

    // Field count after the group
    localparam [4:0] FIELD_LIMIT = POOL_FIELDS[4:0];
    reg [2:0] count_picked;
    reg fields_overflow;
    integer t;

    always @(*) begin
        count_picked = 3'd0;
        fields_overflow = 1'b0;
        for (t = 0; t < 5; t = t + 1) begin
            if (wide_before[8][t]) begin
                count_picked = count_picked | position_option[8][t][2:0];
                fields_overflow = fields_overflow | (position_option[8][t] > FIELD_LIMIT);
            end
        end
    end

    generate
        for (k = 0; k < POOL_FIELDS; k = k + 1) begin : g_valid_next
            localparam [4:0] FIELD = k;
            wire [4:0] beyond;
            for (m = 0; m < 5; m = m + 1) begin : g_option
                assign beyond[m] = wide_before[8][m] & (position_option[8][m] > FIELD);
            end
            assign field_valid_next[k] = |beyond;
        end
    endgenerate

    // Field of each value, when it was newly placed in this group
    wire [2:0] value_position [0:11];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_value_position
            assign value_position[3*i] = position[2*i][2:0];
            assign value_position[3*i+1] = position[2*i][2:0] + 3'd1;
            assign value_position[3*i+2] = position[2*i+1][2:0];
        end
    endgenerate

    // Field indices of each op
    wire [2:0] imm_index [0:3];
    wire [2:0] disp_index [0:3];
    wire [2:0] wide_index [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_index
            localparam DISP_BASE = 3 * i * (i - 1) / 2 + 2 * i;
            reg [2:0] disp_copy_index;
            integer v;

            always @(*) begin
                disp_copy_index = 3'd0;
                for (v = 0; v < 3 * i + 2; v = v + 1) begin
                    disp_copy_index = disp_copy_index | ({3{disp_first[DISP_BASE+v]}} & value_position[v]);
                end
            end

            // Index selects are one-hot, so that the late position only passes one AND-OR.
            assign disp_index[i] = ({3{~disp_used[i]}} & NO_FIELD) |
                                   ({3{disp_used[i] & disp_hit[i]}} & disp_hit_index[i]) |
                                   ({3{disp_used[i] & ~disp_hit[i] & disp_copy[i]}} & disp_copy_index) |
                                   ({3{disp_new[i]}} & position[2*i+1][2:0]);

            if (i == 0) begin : g_first_op
                assign wide_index[i] = pair_hit[i] ? pair_hit_index[i] : position[0][2:0];
                assign imm_index[i] = imm_wide[i] ? wide_index[i] :
                                      imm_narrow[i] ? (imm_hit[i] ? imm_hit_index[i] : position[0][2:0]) :
                                      NO_FIELD;
            end else begin : g_later_op
                localparam IMM_BASE = 3 * i * (i - 1) / 2;
                localparam PAIR_BASE = i * (i - 1) / 2;
                localparam [5:0] ITEM_MASK = (6'd1 << (2 * i)) - 6'd1;
                reg [2:0] imm_copy_index;
                reg [2:0] span_index;
                reg [2:0] pair_copy_index;
                wire [5:0] span_mark;
                reg copy_spanned;
                integer a;
                integer p;

                assign span_mark = spanning_start(request[5:0] & ITEM_MASK, low_match[i], high_match[i]);

                always @(*) begin
                    imm_copy_index = 3'd0;
                    for (a = 0; a < 3 * i; a = a + 1) begin
                        imm_copy_index = imm_copy_index | ({3{imm_first[IMM_BASE+a]}} & value_position[a]);
                    end
                    span_index = 3'd0;
                    for (a = 0; a < 2 * i; a = a + 1) begin
                        span_index = span_index | ({3{span_mark[a]}} & (position[a][2:0] + {2'd0, item_wide[a]}));
                    end
                    pair_copy_index = 3'd0;
                    copy_spanned = 1'b0;
                    for (p = 0; p < i; p = p + 1) begin
                        pair_copy_index = pair_copy_index | ({3{pair_first[PAIR_BASE+p]}} & wide_index[p]);
                        copy_spanned = copy_spanned | (pair_first[PAIR_BASE+p] &
                                       spanning_into(request[5:0] & ITEM_MASK, low_match[i], high_match[i], 2 * p));
                    end
                end

                wire span_found = |span_mark;
                wire [2:0] tail_index = base_fields - 3'd1;

                // An earlier identical pair is reused, unless a lower pair now matches. The copied
                // op's own allocation can form one, from the field before it and its low half.
                wire take_copy = pair_copy[i] & ~pair_hit[i] & ~straddle[i] & ~copy_spanned;

                assign wide_index[i] = ({3{pair_hit[i]}} & pair_hit_index[i]) |
                                       ({3{~pair_hit[i] & straddle[i]}} & tail_index) |
                                       ({3{~pair_hit[i] & ~straddle[i] & span_found}} & span_index) |
                                       ({3{~pair_hit[i] & ~straddle[i] & ~span_found}} & position[2*i][2:0]);
                assign imm_index[i] = ({3{~imm_wide[i] & ~imm_narrow[i]}} & NO_FIELD) |
                                      ({3{imm_narrow[i] & imm_hit[i]}} & imm_hit_index[i]) |
                                      ({3{imm_narrow[i] & ~imm_hit[i] & imm_copy[i]}} & imm_copy_index) |
                                      ({3{imm_narrow_new[i]}} & position[2*i][2:0]) |
                                      ({3{imm_wide[i] & take_copy}} & pair_copy_index) |
                                      ({3{imm_wide[i] & ~take_copy}} & wide_index[i]);
            end
        end
    endgenerate

    // Field writes
    generate
        for (k = 0; k < POOL_FIELDS; k = k + 1) begin : g_field_next
            reg [31:0] placed;
            integer n;

            always @(*) begin
                placed = stored_valid[k] ? fields[32*k +: 32] : 32'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    if (low_lands[k][2*n]) begin
                        placed = placed | value[3*n];
                    end
                    if (high_lands[k][n]) begin
                        placed = placed | value[3*n+1];
                    end
                    if (low_lands[k][2*n+1]) begin
                        placed = placed | value[3*n+2];
                    end
                end
            end

            assign fields_next[32*k +: 32] = placed;
        end
    endgenerate

    assign field_count_next = count_picked;

    // Op slots
    wire [2:0] op_total = {2'd0, present[0]} + {2'd0, present[1]} + {2'd0, present[2]} + {2'd0, present[3]};
    wire [4:0] op_end = {1'b0, base_ops} + {2'd0, op_total};
    wire [62:0] slot_data [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot_data
            assign slot_data[i] = {ops[152*i+96 +: 56], imm_index[i], imm_wide[i], disp_index[i]};
        end

        for (s = 0; s < 8; s = s + 1) begin : g_slot_next
            wire [3:0] take;
            reg [62:0] written;
            integer n;

            for (i = 0; i < 4; i = i + 1) begin : g_op
                if (i <= s) begin : g_reach
                    localparam [3:0] START = s - i;
                    assign take[i] = present[i] & (base_ops == START);
                end else begin : g_none
                    assign take[i] = 1'b0;
                end
            end

            always @(*) begin
                written = (base_ops > s) ? slots[63*s +: 63] : 63'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    if (take[n]) begin
                        written = written | slot_data[n];
                    end
                end
            end

            assign slots_next[63*s +: 63] = written;
        end
    endgenerate

    assign op_count_next = op_end[3:0];

    // Fit check
    assign overflow = fields_overflow | (op_end > 5'd8);

endmodule
