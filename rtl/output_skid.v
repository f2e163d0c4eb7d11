// Output register E0 and skid entry E1. A response from S6 goes to E0 when E0 is empty or delivered
// in the same cycle, and otherwise to E1, which then moves to E0 when E0 is delivered. The stall
// that freezes S0 to S6 is the E1 valid register itself, so op_ready reaches only this module's
// enables and the pipeline sees a registered signal.
module output_skid (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          s6_resp,
    input  wire          s6_hit,
    input  wire [3:0]    s6_count,
    input  wire [1215:0] s6_ops,
    input  wire          op_ready,
    output wire          op_valid,
    output reg           op_hit,
    output reg  [3:0]    op_count,
    output wire [1215:0] op_data,
    output reg           stall,
    output wire          busy
);

    genvar lane;

    // Entry moves
    wire take = s6_resp & ~stall;
    reg  output_valid;
    wire output_free = ~output_valid | op_ready;
    wire load_output = (take & output_free) | (stall & op_ready);
    wire load_skid = take & ~output_free;

    // E1 entry
    reg       skid_hit;
    reg [3:0] skid_count;

    always @(posedge clk) begin
        if (rst)
            stall <= 1'b0;
        else if (load_skid)
            stall <= 1'b1;
        else if (op_ready)
            stall <= 1'b0;
    end

    always @(posedge clk) begin
        if (load_skid) begin
            skid_hit   <= s6_hit;
            skid_count <= s6_count;
        end
    end

    // E0 entry
    always @(posedge clk) begin
        if (rst)
            output_valid <= 1'b0;
        else if (load_output)
            output_valid <= 1'b1;
        else if (op_ready)
            output_valid <= 1'b0;
    end

    // The reset is synchronous, so E0 is masked in the first reset cycle too.
    assign op_valid = output_valid & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            op_hit   <= 1'b0;
            op_count <= 4'd0;
        end else if (load_output) begin
            op_hit   <= stall ? skid_hit : s6_hit;
            op_count <= stall ? skid_count : s6_count;
        end
    end

    assign busy = output_valid | stall;

    // Lane data
    // Each lane has its own pair of gates so that they sit with the lane's
    // registers at its pins on the east edge.
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire        output_clk;
            wire        skid_clk;
            reg [151:0] output_ops;
            reg [151:0] skid_ops;

            clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (load_skid),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk)
                skid_ops <= s6_ops[152*lane +: 152];

            clock_gate u_output_gate (
                .clk         (clk),
                .enable      (load_output),
                .test_enable (scan_en),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk)
                output_ops <= stall ? skid_ops : s6_ops[152*lane +: 152];

            assign op_data[152*lane +: 152] = output_ops;
        end
    endgenerate

endmodule
