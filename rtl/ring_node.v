// Node of the register ring, in the ring clock domain. Every byte passes
// through one register stage, and a header whose hop count has run down to
// zero makes this node the target of its frame. An accepted write or read
// request is collected into a word and handed to the core domain with a
// four-phase request and acknowledge, and a read-data frame picks up the
// result of the last read on its way through.
module ring_node (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  ring_in,
    input  wire        xack,
    input  wire [31:0] xrdata,
    output reg  [7:0]  ring_out,
    output reg         xreq,
    output wire [40:0] xword
);

    localparam [1:0] OP_WRITE        = 2'b00;
    localparam [1:0] OP_READ_REQUEST = 2'b01;
    localparam [1:0] OP_READ_DATA    = 2'b10;
    localparam [1:0] OP_REFUSED      = 2'b11;

    localparam [2:0] POS_IDLE    = 3'd0;
    localparam [2:0] POS_ADDRESS = 3'd1;
    localparam [2:0] POS_DATA0   = 3'd2;
    localparam [2:0] POS_DATA1   = 3'd3;
    localparam [2:0] POS_DATA2   = 3'd4;
    localparam [2:0] POS_DATA3   = 3'd5;

    // Acknowledge synchronizer
    wire ack_sync;

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (xack),
        .q   (ack_sync)
    );

    // Header decode
    reg  [2:0] frame_pos;
    reg        capturing;
    reg        replacing;
    reg        issue_pending;
    reg        read_valid;
    reg        write_q;
    reg [31:0] rdata_q;

    wire       header      = (frame_pos == POS_IDLE) & ring_in[7];
    wire [1:0] header_op   = ring_in[6:5];
    wire       header_done = ring_in[4];
    wire [3:0] header_hop  = ring_in[3:0];
    wire       last_body   = (frame_pos == POS_DATA3);

    wire passing    = header & ~header_done & (header_hop != 4'd0);
    wire at_target  = header & ~header_done & (header_hop == 4'd0);
    wire is_access  = (header_op == OP_WRITE) | (header_op == OP_READ_REQUEST);
    wire busy       = xreq | ack_sync | issue_pending;
    wire accept     = at_target & is_access & ~busy;
    wire refuse     = at_target & is_access & busy;
    wire read_frame = at_target & (header_op == OP_READ_DATA);
    wire complete   = xreq & ack_sync;

    // Frame position
    always @(posedge clk) begin
        if (rst)
            frame_pos <= POS_IDLE;
        else if (header)
            frame_pos <= POS_ADDRESS;
        else if (last_body)
            frame_pos <= POS_IDLE;
        else if (frame_pos != POS_IDLE)
            frame_pos <= frame_pos + 3'd1;
    end

    always @(posedge clk) begin
        if (rst)
            capturing <= 1'b0;
        else if (accept)
            capturing <= 1'b1;
        else if (last_body)
            capturing <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            replacing <= 1'b0;
        else if (read_frame)
            replacing <= 1'b1;
        else if (last_body)
            replacing <= 1'b0;
    end

    // Forwarded byte
    reg [7:0] reply_byte;
    reg [7:0] ring_next;

    always @(*) begin
        case (frame_pos)
            POS_ADDRESS: reply_byte = {7'd0, read_valid};
            POS_DATA0:   reply_byte = rdata_q[7:0];
            POS_DATA1:   reply_byte = rdata_q[15:8];
            POS_DATA2:   reply_byte = rdata_q[23:16];
            default:     reply_byte = rdata_q[31:24];
        endcase
    end

    always @(*) begin
        if (passing)
            ring_next = {1'b1, header_op, 1'b0, header_hop - 4'd1};
        else if (refuse)
            ring_next = {1'b1, OP_REFUSED, 1'b1, header_hop};
        else if (at_target)
            ring_next = {1'b1, header_op, 1'b1, header_hop};
        else if (replacing)
            ring_next = reply_byte;
        else
            ring_next = ring_in;
    end

    always @(posedge clk) begin
        if (rst)
            ring_out <= 8'h00;
        else
            ring_out <= ring_next;
    end

    // Request word
    // The body bytes are shifted in from the top, so after the last byte the
    // address sits in the low byte and the data above it in wire order.
    reg [39:0] body_q;
    wire       body_clk;
    wire       body_load = capturing & ~xreq & ~ack_sync;

    clock_gate u_body_gate (
        .clk         (clk),
        .enable      (body_load),
        .test_enable (scan_en),
        .gated_clk   (body_clk)
    );

    always @(posedge body_clk) begin
        body_q <= {ring_in, body_q[39:8]};
    end

    always @(posedge clk) begin
        if (accept)
            write_q <= (header_op == OP_WRITE);
    end

    assign xword = {write_q, body_q[7:0], body_q[39:8]};

    // Request handshake
    // The request rises one cycle after the last byte is loaded, and only
    // while the acknowledge is low, so the word is settled before the core
    // domain can see the request.
    always @(posedge clk) begin
        if (rst)
            issue_pending <= 1'b0;
        else if (capturing & last_body)
            issue_pending <= 1'b1;
        else if (~ack_sync)
            issue_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            xreq <= 1'b0;
        else if (issue_pending & ~ack_sync)
            xreq <= 1'b1;
        else if (complete)
            xreq <= 1'b0;
    end

    // Read result
    wire rdata_clk;
    wire rdata_load = complete & ~write_q;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_q <= xrdata;
    end

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else if (accept & (header_op == OP_READ_REQUEST))
            read_valid <= 1'b0;
        else if (rdata_load)
            read_valid <= 1'b1;
    end

endmodule
