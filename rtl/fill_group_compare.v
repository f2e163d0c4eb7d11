// Value classes and equalities of one fill group, within it and against the line
module fill_group_compare #(
    parameter POOL_FIELDS = 6
) (
    input  wire [2:0]                count,
    input  wire [383:0]              operands,
    input  wire [32*POOL_FIELDS-1:0] fields,
    input  wire [383:0]              previous,
    output wire [3:0]                present,
    output wire [3:0]                imm_narrow,
    output wire [3:0]                imm_wide,
    output wire [3:0]                disp_used,
    output wire [17:0]               imm_first,
    output wire [25:0]               disp_first,
    output wire [5:0]                pair_first,
    output wire [11:0]               high_first_equal,
    output wire [8:0]                low_last_equal,
    output wire [12*POOL_FIELDS-1:0] old_match,
    output wire [143:0]              group_match
);

    // Value u = 3*i + t of op i: t = 0 immediate low half, 1 immediate high half, 2 displacement.
    wire [31:0] value [0:11];
    wire [10:0] value_used;

    genvar i;
    genvar k;
    genvar m;
    genvar u;
    genvar w;

    // Values of the group ahead, in the same order
    wire [31:0] previous_value [0:11];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_previous
            assign previous_value[3*i] = previous[96*i+32 +: 32];
            assign previous_value[3*i+1] = previous[96*i+64 +: 32];
            assign previous_value[3*i+2] = previous[96*i +: 32];
        end
    endgenerate

    // Classes
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_class
            wire [63:0] imm = operands[96*i+32 +: 64];
            wire [31:0] disp = operands[96*i +: 32];
            wire upper_equal = (&imm[63:31]) | ~(|imm[63:31]);

            assign present[i] = count > i;
            assign imm_narrow[i] = present[i] & upper_equal & (|imm);
            assign imm_wide[i] = present[i] & ~upper_equal;
            assign disp_used[i] = present[i] & (|disp);

            assign value[3*i] = imm[31:0];
            assign value[3*i+1] = imm[63:32];
            assign value[3*i+2] = disp;
            assign value_used[3*i] = imm_narrow[i] | imm_wide[i];
            assign value_used[3*i+1] = imm_wide[i];
            if (i < 3) begin : g_earlier_disp
                assign value_used[3*i+2] = disp_used[i];
            end
        end
    endgenerate

    // Against the line's fields and the group ahead, for the occupancy stage
    generate
        for (u = 0; u < 12; u = u + 1) begin : g_line
            for (k = 0; k < POOL_FIELDS; k = k + 1) begin : g_field
                assign old_match[POOL_FIELDS*u+k] = value[u] == fields[32*k +: 32];
            end
            for (w = 0; w < 12; w = w + 1) begin : g_ahead
                assign group_match[12*u+w] = value[u] == previous_value[w];
            end
        end
    endgenerate

    // Equality with every earlier value that is in use
    wire [11:0] same [0:11];

    generate
        for (u = 0; u < 12; u = u + 1) begin : g_same
            for (w = 0; w < 12; w = w + 1) begin : g_earlier
                if (w < u) begin : g_pair
                    assign same[u][w] = value_used[w] & (value[u] == value[w]);
                end else begin : g_none
                    assign same[u][w] = 1'b0;
                end
            end
        end
    endgenerate

    // First earlier equal value, one-hot
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_first
            localparam DISP_BASE = 3 * i * (i - 1) / 2 + 2 * i;
            localparam DISP_WIDTH = 3 * i + 2;
            wire [DISP_WIDTH-1:0] disp_match = same[3*i+2][DISP_WIDTH-1:0];

            assign disp_first[DISP_BASE +: DISP_WIDTH] = disp_match & ~(disp_match - 1'b1);

            if (i > 0) begin : g_later
                localparam IMM_BASE = 3 * i * (i - 1) / 2;
                localparam IMM_WIDTH = 3 * i;
                localparam PAIR_BASE = i * (i - 1) / 2;
                localparam ITEM_BASE = i * (i - 1);
                localparam LAST_BASE = (i - 1) * (i - 1);
                wire [IMM_WIDTH-1:0] imm_match = same[3*i][IMM_WIDTH-1:0];
                wire [i-1:0] pair_match;

                assign imm_first[IMM_BASE +: IMM_WIDTH] = imm_match & ~(imm_match - 1'b1);

                for (m = 0; m < i; m = m + 1) begin : g_op
                    assign pair_match[m] = same[3*i][3*m] & same[3*i+1][3*m+1];

                    // Items before op i: the immediate of op m starts with its low half, and
                    // ends with its high half only when wide. The displacement is one value.
                    assign high_first_equal[ITEM_BASE+2*m] = same[3*i+1][3*m];
                    assign high_first_equal[ITEM_BASE+2*m+1] = same[3*i+1][3*m+2];
                    assign low_last_equal[LAST_BASE+2*m] = imm_wide[m] ? same[3*i][3*m+1] : same[3*i][3*m];
                    if (m < i - 1) begin : g_inner
                        assign low_last_equal[LAST_BASE+2*m+1] = same[3*i][3*m+2];
                    end
                end

                assign pair_first[PAIR_BASE +: i] = pair_match & ~(pair_match - 1'b1);
            end
        end
    endgenerate

endmodule
