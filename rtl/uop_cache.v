// Micro-op cache: 512 lines of up to eight ops with a per-line pool of shared fields.
// Lookups and install slots share one in-order pipeline from the tag banks
// through the op-slot and pool banks to the field crossbar and the output skid
// buffer. Each of the three regions (packer, lookup and banks, crossbar and
// output) runs on its own gated branch of core_clk, opened only while it has work.
module uop_cache #(
    parameter POOL_FIELDS = 6
) (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          fetch_valid,
    input  wire [47:0]   fetch_addr,
    output wire          fetch_ready,
    input  wire          fill_valid,
    input  wire [47:0]   fill_addr,
    input  wire          fill_start,
    input  wire          fill_end,
    input  wire [2:0]    fill_count,
    input  wire [607:0]  fill_ops,
    output wire          fill_ready,
    output wire          op_valid,
    output wire          op_hit,
    output wire [3:0]    op_count,
    output wire [1215:0] op_data,
    input  wire          op_ready,
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire [7:0]    ring_in,
    output wire [7:0]    ring_out,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chains are stitched in the layout, so scan_in has no load here.
    input  wire [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]   scan_out
);

    localparam POOL_WORDS = (POOL_FIELDS + 1) / 2;

    // Resets
    wire core_rst;
    wire ring_rst;

    reset_sync u_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst)
    );

    reset_sync u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    // Unit status for the region gates
    wire packer_busy;
    wire lookup_busy;
    wire bank_busy;
    wire crossbar_busy;
    wire skid_busy;
    wire flush;
    wire cache_disable;
    wire cache_disable_next;
    wire ring_pending;

    // Region clock gates
    // Each enable is an OR of registers of the same cycle, so the edge that ends
    // the cycle reaches every register that has to change. The port input
    // registers sit on core_clk behind their own gates and need no term here.
    wire packer_clk;
    wire lookup_clk;
    wire output_clk;

    clock_gate u_packer_gate (
        .clk         (core_clk),
        .enable      (core_rst | flush | ring_pending | packer_busy),
        .test_enable (scan_en),
        .gated_clk   (packer_clk)
    );

    clock_gate u_lookup_gate (
        .clk         (core_clk),
        .enable      (core_rst | flush | ring_pending | lookup_busy | bank_busy),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (core_rst | bank_busy | crossbar_busy | skid_busy),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Packer and tag lookup handshake
    wire         want_next;
    wire         head_valid;
    wire         head_state_new;
    wire         inst_probe;
    wire [47:0]  inst_addr;
    wire [3:0]   inst_count;
    wire [511:0] inst_rows;
    wire         inst_entry;
    wire         grant;
    wire         set_busy;
    wire         rec_match;
    wire [511:0] rec_rows;
    wire         probe_done;
    wire         probe_hit;
    wire         probe_entry;
    wire [511:0] s1_rows;
    wire         write_done;
    wire         write_installed;
    wire         s2_entry;
    wire [31:0]  status;

    // Pipeline between units
    wire                    stall;
    wire                    s2_resp;
    wire                    s2_hit;
    wire                    s2_write;
    wire [2:0]              s2_way;
    wire [5:0]              s2_set;
    wire [3:0]              s2_count;
    wire [511:0]            wr_slots;
    wire [64*POOL_WORDS-1:0] wr_pool;
    wire                    s5_resp;
    wire                    s5_hit;
    wire [3:0]              s5_count;
    wire [511:0]            s5_slots;
    wire [64*POOL_WORDS-1:0] s5_pool;
    wire                    s6_resp;
    wire                    s6_hit;
    wire [3:0]              s6_count;
    wire [1215:0]           s6_ops;

    // Fill packer
    fill_packer #(
        .POOL_FIELDS (POOL_FIELDS)
    ) u_fill_packer (
        .clk             (packer_clk),
        .free_clk        (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .cache_disable   (cache_disable),
        .fill_valid      (fill_valid),
        .fill_addr       (fill_addr),
        .fill_start      (fill_start),
        .fill_end        (fill_end),
        .fill_count      (fill_count),
        .fill_ops        (fill_ops),
        .fill_ready      (fill_ready),
        .want_next       (want_next),
        .head_valid      (head_valid),
        .head_state_new  (head_state_new),
        .inst_probe      (inst_probe),
        .inst_addr       (inst_addr),
        .inst_count      (inst_count),
        .inst_rows       (inst_rows),
        .inst_entry      (inst_entry),
        .wr_slots        (wr_slots),
        .wr_pool         (wr_pool),
        .status          (status),
        .busy            (packer_busy),
        .grant           (grant),
        .set_busy        (set_busy),
        .rec_match       (rec_match),
        .rec_rows        (rec_rows),
        .probe_done      (probe_done),
        .probe_hit       (probe_hit),
        .probe_entry     (probe_entry),
        .s1_rows         (s1_rows),
        .write_done      (write_done),
        .write_installed (write_installed),
        .s2_entry        (s2_entry)
    );

    // Tag lookup
    tag_lookup u_tag_lookup (
        .clk             (lookup_clk),
        .free_clk        (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .stall           (stall),
        .flush           (flush),
        .cache_disable      (cache_disable),
        .cache_disable_next (cache_disable_next),
        .fetch_valid     (fetch_valid),
        .fetch_addr      (fetch_addr),
        .fetch_ready     (fetch_ready),
        .want_next       (want_next),
        .head_valid      (head_valid),
        .head_state_new  (head_state_new),
        .inst_probe      (inst_probe),
        .inst_addr       (inst_addr),
        .inst_count      (inst_count),
        .inst_rows       (inst_rows),
        .inst_entry      (inst_entry),
        .grant           (grant),
        .set_busy        (set_busy),
        .rec_match       (rec_match),
        .rec_rows        (rec_rows),
        .probe_done      (probe_done),
        .probe_hit       (probe_hit),
        .probe_entry     (probe_entry),
        .s1_rows         (s1_rows),
        .write_done      (write_done),
        .write_installed (write_installed),
        .s2_entry        (s2_entry),
        .s2_resp         (s2_resp),
        .s2_hit          (s2_hit),
        .s2_write        (s2_write),
        .s2_way          (s2_way),
        .s2_set          (s2_set),
        .s2_count        (s2_count),
        .busy            (lookup_busy)
    );

    // Op-slot and pool banks
    bank_array #(
        .POOL_FIELDS (POOL_FIELDS)
    ) u_bank_array (
        .clk      (lookup_clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .stall    (stall),
        .s2_resp  (s2_resp),
        .s2_hit   (s2_hit),
        .s2_write (s2_write),
        .s2_way   (s2_way),
        .s2_set   (s2_set),
        .s2_count (s2_count),
        .wr_slots (wr_slots),
        .wr_pool  (wr_pool),
        .s5_resp  (s5_resp),
        .s5_hit   (s5_hit),
        .s5_count (s5_count),
        .s5_slots (s5_slots),
        .s5_pool  (s5_pool),
        .busy     (bank_busy)
    );

    // Field crossbar
    field_crossbar #(
        .POOL_FIELDS (POOL_FIELDS)
    ) u_field_crossbar (
        .clk      (output_clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .stall    (stall),
        .s5_resp  (s5_resp),
        .s5_hit   (s5_hit),
        .s5_count (s5_count),
        .s5_slots (s5_slots),
        .s5_pool  (s5_pool),
        .s6_resp  (s6_resp),
        .s6_hit   (s6_hit),
        .s6_count (s6_count),
        .s6_ops   (s6_ops),
        .busy     (crossbar_busy)
    );

    // Output skid buffer
    output_skid u_output_skid (
        .clk      (output_clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .s6_resp  (s6_resp),
        .s6_hit   (s6_hit),
        .s6_count (s6_count),
        .s6_ops   (s6_ops),
        .op_ready (op_ready),
        .op_valid (op_valid),
        .op_hit   (op_hit),
        .op_count (op_count),
        .op_data  (op_data),
        .stall    (stall),
        .busy     (skid_busy)
    );

    // Ring crossing
    wire        xreq;
    wire [40:0] xword;
    wire        xack;
    wire [31:0] xrdata;

    ring_node u_ring_node (
        .clk      (ring_clk),
        .rst      (ring_rst),
        .scan_en  (scan_en),
        .ring_in  (ring_in),
        .xack     (xack),
        .xrdata   (xrdata),
        .ring_out (ring_out),
        .xreq     (xreq),
        .xword    (xword)
    );

    // Sensor and its registers on the ungated branch
    wire [8:0]  sensor_ctrl;
    wire [12:0] sensor_reading;

    sensor_if u_sensor_if (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .xreq           (xreq),
        .xword          (xword),
        .sensor_reading (sensor_reading),
        .status         (status),
        .xack           (xack),
        .xrdata         (xrdata),
        .sensor_ctrl    (sensor_ctrl),
        .flush          (flush),
        .cache_disable  (cache_disable),
        .cache_disable_next (cache_disable_next),
        .ring_pending   (ring_pending)
    );

    thermal_droop_sensor u_sensor (
        .CLK     (core_clk),
        .CTRL    (sensor_ctrl),
        .READING (sensor_reading)
    );

    assign scan_out = 16'd0;

endmodule
