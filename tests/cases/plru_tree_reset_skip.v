// Bad design for the PLRU reset check: the pseudo-LRU trees with set 35 left out of the reset
module plru_tree (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       touch,
    input  wire [5:0] touch_set,
    input  wire [2:0] touch_way,
    input  wire [5:0] read_set,
    output wire [6:0] read_next
);

    // Node i of a set (heap order, 1 to 7) is kept at bit i-1.
    reg  [6:0] node_bits [0:63];
    wire       plru_clk;
    wire [6:0] read_nodes;
    wire [6:0] touch_nodes;
    wire [2:0] touch_middle = {2'b00, touch_way[2]} + 3'd1;
    wire [2:0] touch_bottom = {1'b0, touch_way[2:1]} + 3'd3;
    integer    s;

    clock_gate u_plru_gate (
        .clk         (clk),
        .enable      (touch | rst),
        .test_enable (scan_en),
        .gated_clk   (plru_clk)
    );

    // Touch points every node on the path away from the way
    always @(posedge plru_clk) begin
        if (rst) begin
            for (s = 0; s < 64; s = s + 1) begin
                if (s != 35)
                    node_bits[s] <= 7'd0;
            end
        end else begin
            node_bits[touch_set][0] <= ~touch_way[2];
            node_bits[touch_set][touch_middle] <= ~touch_way[1];
            node_bits[touch_set][touch_bottom] <= ~touch_way[0];
        end
    end

    // Read port
    // The read gives the set as it will be after this edge, so that a copy
    // registered now already holds a touch of the same set.
    assign read_nodes = node_bits[read_set];
    assign touch_nodes[0] = ~touch_way[2];
    assign touch_nodes[1] = touch_way[2] ? read_nodes[1] : ~touch_way[1];
    assign touch_nodes[2] = touch_way[2] ? ~touch_way[1] : read_nodes[2];
    assign touch_nodes[3] = (touch_bottom == 3'd3) ? ~touch_way[0] : read_nodes[3];
    assign touch_nodes[4] = (touch_bottom == 3'd4) ? ~touch_way[0] : read_nodes[4];
    assign touch_nodes[5] = (touch_bottom == 3'd5) ? ~touch_way[0] : read_nodes[5];
    assign touch_nodes[6] = (touch_bottom == 3'd6) ? ~touch_way[0] : read_nodes[6];
    assign read_next = (touch & ~rst & (touch_set == read_set)) ? touch_nodes : (rst ? 7'd0 : read_nodes);

endmodule
