// Field reassembly from S5 to S6. Each of the eight lanes decodes its slot's field indices into
// one-hot selects and takes its immediate and displacement straight from the pool fields, so a lane
// is one shallow AND-OR mux whatever POOL_FIELDS is. A narrow immediate is sign-extended from bit 31,
// a wide one is the pair k+1:k, and lanes at or above the op count, like every lane of a miss, are
// registered as zero.
module field_crossbar #(
    parameter POOL_FIELDS = 6
) (
    input  wire                                   clk,
    input  wire                                   rst,
    input  wire                                   scan_en,
    input  wire                                   stall,
    input  wire                                   s5_resp,
    input  wire                                   s5_hit,
    input  wire [3:0]                             s5_count,
    // Bit 0 of every slot is spare, and with an odd POOL_FIELDS the upper half
    // of the last pool word is never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0]                           s5_slots,
    input  wire [64*((POOL_FIELDS + 1) / 2)-1:0]  s5_pool,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                                    s6_resp,
    output reg                                    s6_hit,
    output reg  [3:0]                             s6_count,
    output wire [1215:0]                          s6_ops,
    output wire                                   busy
);

    genvar lane;
    genvar field;

    function [31:0] merge;
        input [32*POOL_FIELDS-1:0] terms;
        integer f;
        begin
            merge = 32'd0;
            for (f = 0; f < POOL_FIELDS; f = f + 1)
                merge = merge | terms[32*f +: 32];
        end
    endfunction

    // S6 slot registers
    wire line_hit = s5_resp & s5_hit;
    wire load_s6_data = s5_resp & ~stall;

    always @(posedge clk) begin
        if (rst)
            s6_resp <= 1'b0;
        else if (!stall)
            s6_resp <= s5_resp;
    end

    always @(posedge clk) begin
        if (!stall) begin
            s6_hit   <= line_hit;
            s6_count <= s5_count & {4{line_hit}};
        end
    end

    assign busy = s6_resp;

    // Lanes
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [3:0] LANE = lane;

            wire [55:0] slot_op = s5_slots[64*lane + 8 +: 56];
            wire [2:0]  imm_index = s5_slots[64*lane + 5 +: 3];
            wire        wide = s5_slots[64*lane + 4];
            wire [2:0]  disp_index = s5_slots[64*lane + 1 +: 3];
            wire        lane_on = line_hit & (s5_count > LANE);

            wire [32*POOL_FIELDS-1:0] low_terms;
            wire [32*POOL_FIELDS-1:0] high_terms;
            wire [32*POOL_FIELDS-1:0] disp_terms;
            wire [POOL_FIELDS-1:0]    sign_terms;

            // One-hot field select
            for (field = 0; field < POOL_FIELDS; field = field + 1) begin : g_field
                localparam [2:0] INDEX = field;

                wire [31:0] value = s5_pool[32*field +: 32];
                wire        imm_select = lane_on & (imm_index == INDEX);
                wire        disp_select = lane_on & (disp_index == INDEX);

                assign low_terms[32*field +: 32] = {32{imm_select}} & value;
                assign sign_terms[field] = imm_select & ~wide & value[31];
                assign disp_terms[32*field +: 32] = {32{disp_select}} & value;

                if (field + 1 < POOL_FIELDS) begin : g_pair
                    assign high_terms[32*field +: 32] = {32{imm_select & wide}} & s5_pool[32*(field + 1) +: 32];
                end else begin : g_last
                    assign high_terms[32*field +: 32] = 32'd0;
                end
            end

            wire [55:0] op = slot_op & {56{lane_on}};
            wire [31:0] imm_high = merge(high_terms) | {32{|sign_terms}};
            wire [31:0] imm_low = merge(low_terms);
            wire [31:0] disp = merge(disp_terms);

            // Lane register
            wire        lane_clk;
            reg [151:0] lane_ops;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (load_s6_data),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk)
                lane_ops <= {op, imm_high, imm_low, disp};

            assign s6_ops[152*lane +: 152] = lane_ops;
        end
    endgenerate

endmodule
