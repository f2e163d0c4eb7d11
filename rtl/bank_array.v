// Op-slot and pool banks from S3 to S5. A slot's S3 registers sit beside the bank field, and at the
// edge that ends its S3 cycle one macro of every column (depth half way[2], row {way[1:0], set}) is
// read for a hit or written for an install. In S4 the read data of the two halves are selected by
// way[2] and registered in S5 beside the columns. With stall asserted nothing moves and no macro
// sees an edge, so rd_out keeps the pending read.
module bank_array #(
    parameter POOL_FIELDS = 6
) (
    input  wire                                   clk,
    input  wire                                   rst,
    input  wire                                   scan_en,
    input  wire                                   stall,
    input  wire                                   s2_resp,
    input  wire                                   s2_hit,
    input  wire                                   s2_write,
    input  wire [2:0]                             s2_way,
    input  wire [5:0]                             s2_set,
    input  wire [3:0]                             s2_count,
    input  wire [511:0]                           wr_slots,
    input  wire [64*((POOL_FIELDS + 1) / 2)-1:0]  wr_pool,
    output reg                                    s5_resp,
    output reg                                    s5_hit,
    output reg  [3:0]                             s5_count,
    output wire [511:0]                           s5_slots,
    output wire [64*((POOL_FIELDS + 1) / 2)-1:0]  s5_pool,
    output wire                                   busy
);

    localparam POOL_WORDS = (POOL_FIELDS + 1) / 2;

    genvar s;
    genvar w;
    genvar h;

    // S3 slot registers
    reg       s3_resp;
    reg       s3_hit;
    reg       s3_write;
    reg [2:0] s3_way;
    reg [5:0] s3_set;
    reg [3:0] s3_count;

    always @(posedge clk) begin
        if (rst) begin
            s3_resp  <= 1'b0;
            s3_write <= 1'b0;
        end else if (!stall) begin
            s3_resp  <= s2_resp;
            s3_write <= s2_write;
        end
    end

    always @(posedge clk) begin
        if (!stall) begin
            s3_hit   <= s2_resp & s2_hit;
            s3_way   <= s2_way;
            s3_set   <= s2_set;
            s3_count <= s2_count;
        end
    end

    // Bank access at the end of S3
    wire       access = ~rst & ~stall & ((s3_resp & s3_hit) | s3_write);
    wire [1:0] half_enable = {access & s3_way[2], access & ~s3_way[2]};
    wire [7:0] row = {s3_way[1:0], s3_set};
    wire       load_s3_data = s2_write & ~stall;

    // S4 slot registers
    reg       s4_resp;
    reg       s4_hit;
    reg [3:0] s4_count;

    always @(posedge clk) begin
        if (rst)
            s4_resp <= 1'b0;
        else if (!stall)
            s4_resp <= s3_resp;
    end

    always @(posedge clk) begin
        if (!stall) begin
            s4_hit   <= s3_resp & s3_hit;
            s4_count <= s3_count;
        end
    end

    wire load_s5_data = s4_resp & s4_hit & ~stall;

    // S5 slot registers
    always @(posedge clk) begin
        if (rst)
            s5_resp <= 1'b0;
        else if (!stall)
            s5_resp <= s4_resp;
    end

    always @(posedge clk) begin
        if (!stall) begin
            s5_hit   <= s4_resp & s4_hit;
            s5_count <= s4_count;
        end
    end

    assign busy = s3_resp | s3_write | s4_resp | s5_resp;

    // Op-slot columns
    // Every column has its own gates and its own copy of the S4 half bit, so that
    // they sit with the column's registers between its two depth halves. One
    // shared half bit would drive all the depth selects across the bank field
    // and miss the 320 ps left after the macro read, so synthesis must keep these
    // equal registers apart.
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire        write_clk;
            wire        read_clk;
            reg  [63:0] write_data;
            reg         read_half;
            reg  [63:0] read_data;
            wire [63:0] half_data [0:1];

            clock_gate u_write_gate (
                .clk         (clk),
                .enable      (load_s3_data),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk)
                write_data <= wr_slots[64*s +: 64];

            for (h = 0; h < 2; h = h + 1) begin : g_half
                sram_256x64 u_slot_bank (
                    .clk     (clk),
                    .scan_en (scan_en),
                    .enable  (half_enable[h]),
                    .write   (s3_write),
                    .addr    (row),
                    .wdata   (write_data),
                    .rdata   (half_data[h])
                );
            end

            always @(posedge clk)
                if (!stall)
                    read_half <= s3_way[2];

            clock_gate u_read_gate (
                .clk         (clk),
                .enable      (load_s5_data),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk)
                read_data <= read_half ? half_data[1] : half_data[0];

            assign s5_slots[64*s +: 64] = read_data;
        end
    endgenerate

    // Pool columns
    generate
        for (w = 0; w < POOL_WORDS; w = w + 1) begin : g_pool
            wire        write_clk;
            wire        read_clk;
            reg  [63:0] write_data;
            reg         read_half;
            reg  [63:0] read_data;
            wire [63:0] half_data [0:1];

            clock_gate u_write_gate (
                .clk         (clk),
                .enable      (load_s3_data),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk)
                write_data <= wr_pool[64*w +: 64];

            for (h = 0; h < 2; h = h + 1) begin : g_half
                sram_256x64 u_pool_bank (
                    .clk     (clk),
                    .scan_en (scan_en),
                    .enable  (half_enable[h]),
                    .write   (s3_write),
                    .addr    (row),
                    .wdata   (write_data),
                    .rdata   (half_data[h])
                );
            end

            always @(posedge clk)
                if (!stall)
                    read_half <= s3_way[2];

            clock_gate u_read_gate (
                .clk         (clk),
                .enable      (load_s5_data),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk)
                read_data <= read_half ? half_data[1] : half_data[0];

            assign s5_pool[64*w +: 64] = read_data;
        end
    endgenerate

endmodule
