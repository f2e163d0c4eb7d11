// Bad design for the bench: the core side of the ring crossing with DISABLE loaded one cycle before the write
module sensor_if (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        xreq,
    // Bits 31:9 of a write carry no register bits.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [40:0] xword,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [12:0] sensor_reading,
    input  wire [31:0] status,
    output reg         xack,
    output reg  [31:0] xrdata,
    output reg  [8:0]  sensor_ctrl,
    output reg         flush,
    output reg         cache_disable,
    output wire        cache_disable_next,
    output wire        ring_pending
);

    localparam [7:0] ADDR_SENSOR_CTRL    = 8'h00;
    localparam [7:0] ADDR_SENSOR_READING = 8'h01;
    localparam [7:0] ADDR_CACHE_CTRL     = 8'h02;
    localparam [7:0] ADDR_STATUS         = 8'h03;

    // Request synchronizer
    wire req_sync;

    sync_2ff u_req_sync (
        .clk (clk),
        .d   (xreq),
        .q   (req_sync)
    );

    // Hold-off after reset
    // Requests wait 15 cycles after a reset before they are performed. An
    // acknowledge cut short by the reset can still be taken by the ring side
    // about two ring cycles later, and the read-data word must not change
    // under it before then.
    reg  [3:0] settle_count;
    wire       settled = &settle_count;

    always @(posedge clk) begin
        if (rst)
            settle_count <= 4'd0;
        else if (~settled)
            settle_count <= settle_count + 4'd1;
    end

    // Request decode
    wire       is_write     = xword[40];
    wire [7:0] address      = xword[39:32];
    wire       perform      = req_sync & ~xack & settled & ~rst;
    wire       write_access = perform & is_write;
    wire       read_access  = perform & ~is_write;

    always @(posedge clk) begin
        if (rst)
            xack <= 1'b0;
        else if (perform)
            xack <= 1'b1;
        else if (~req_sync)
            xack <= 1'b0;
    end

    assign ring_pending = req_sync | xack;

    // Sensor registers
    reg [12:0] reading_q;

    always @(posedge clk) begin
        if (rst)
            sensor_ctrl <= 9'd0;
        else if (write_access & (address == ADDR_SENSOR_CTRL))
            sensor_ctrl <= xword[8:0];
    end

    always @(posedge clk) begin
        reading_q <= sensor_reading;
    end

    // Flush pulse
    always @(posedge clk) begin
        if (rst)
            flush <= 1'b0;
        else
            flush <= write_access & (address == ADDR_CACHE_CTRL) & xword[0];
    end

    // Cache disable, one cycle early
    // The first synchronizer stage shows the request a cycle before the access is performed.
    reg  req_early;

    always @(posedge clk) begin
        req_early <= xreq;
    end

    wire cache_ctrl_write = req_early & ~req_sync & ~xack & settled & ~rst & is_write & (address == ADDR_CACHE_CTRL);

    assign cache_disable_next = cache_ctrl_write ? xword[1] : cache_disable;

    always @(posedge clk) begin
        if (rst)
            cache_disable <= 1'b0;
        else
            cache_disable <= cache_disable_next;
    end

    // Read data
    reg [31:0] read_value;
    wire       read_clk;

    always @(*) begin
        case (address)
            ADDR_SENSOR_CTRL:    read_value = {23'd0, sensor_ctrl};
            ADDR_SENSOR_READING: read_value = {19'd0, reading_q};
            ADDR_CACHE_CTRL:     read_value = {30'd0, cache_disable, 1'b0};
            ADDR_STATUS:         read_value = status;
            default:             read_value = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        xrdata <= read_value;
    end

endmodule
