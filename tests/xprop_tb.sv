// Four-state check that no control output is unknown after both resets
`timescale 1ns / 1ps

module xprop_tb;

    localparam realtime CORE_PERIOD = 0.9375ns;
    localparam realtime RING_PERIOD = 5.0ns;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int RING_RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 300;
    localparam int LOOKUPS = 24;
    localparam int DRAIN_CYCLES = 100;
    localparam int REPORT_LIMIT = 10;

    logic          core_clk = 1'b0;
    logic          ring_clk = 1'b0;
    logic          core_rst_n = 1'b0;
    logic          ring_rst_n = 1'b0;
    logic          fetch_valid;
    logic [47:0]   fetch_addr;
    logic          fill_valid;
    logic [47:0]   fill_addr;
    logic          fill_start;
    logic          fill_end;
    logic [2:0]    fill_count;
    logic [607:0]  fill_ops;
    logic          op_ready;
    logic [7:0]    ring_in;
    logic          scan_en = 1'b0;
    logic [15:0]   scan_in;
    wire           fetch_ready;
    wire           fill_ready;
    wire           op_valid;
    wire           op_hit;
    wire [3:0]     op_count;
    wire [1215:0]  op_data;
    wire [7:0]     ring_out;
    wire [15:0]    scan_out;

    uop_cache dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .fetch_valid (fetch_valid),
        .fetch_addr  (fetch_addr),
        .fetch_ready (fetch_ready),
        .fill_valid  (fill_valid),
        .fill_addr   (fill_addr),
        .fill_start  (fill_start),
        .fill_end    (fill_end),
        .fill_count  (fill_count),
        .fill_ops    (fill_ops),
        .fill_ready  (fill_ready),
        .op_valid    (op_valid),
        .op_hit      (op_hit),
        .op_count    (op_count),
        .op_data     (op_data),
        .op_ready    (op_ready),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    // The ring clock starts a third of a core period late, since it has no
    // phase relation to the core clock.
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(CORE_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Unknown control outputs
    bit ring_checking = 1'b0;
    int core_cycles = 0;
    int ring_cycles = 0;
    int unknown_count = 0;

    task automatic note_unknown(input string name, input string value);
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT)
            $display("xprop: %s = %s at %.3f ns", name, value, $realtime);
    endtask

    always @(negedge ring_clk) begin
        if (ring_checking) begin
            ring_cycles++;
            if ($isunknown(ring_out))
                note_unknown("ring_out", $sformatf("%b", ring_out));
        end
    end

    // One core cycle
    // Outputs and the handshakes of the coming edge are read in mid-cycle,
    // before the inputs for that edge change, so nothing races the clock.
    int accepted = 0;
    int responses = 0;

    task automatic core_cycle(input logic lookup, input logic ready);
        @(negedge core_clk);
        core_cycles++;
        if ($isunknown(fetch_ready))
            note_unknown("fetch_ready", $sformatf("%b", fetch_ready));
        if ($isunknown(fill_ready))
            note_unknown("fill_ready", $sformatf("%b", fill_ready));
        if ($isunknown(op_valid))
            note_unknown("op_valid", $sformatf("%b", op_valid));
        if ($isunknown(op_hit))
            note_unknown("op_hit", $sformatf("%b", op_hit));
        if ($isunknown(op_count))
            note_unknown("op_count", $sformatf("%b", op_count));
        if (op_valid === 1'b1 && op_ready === 1'b1)
            responses++;
        if (fetch_valid === 1'b1 && fetch_ready === 1'b1)
            accepted++;
        fetch_valid = lookup && accepted < LOOKUPS;
        fetch_addr = fetch_valid ? {$urandom, $urandom} : 'x;
        op_ready = ready;
    endtask

    // Core stimulus
    // Inputs that nothing qualifies stay at X for the whole run, and every
    // input is X while the core is in reset.
    initial begin
        fetch_valid = 1'bx;
        fetch_addr = 'x;
        fill_valid = 1'bx;
        fill_addr = 'x;
        fill_start = 1'bx;
        fill_end = 1'bx;
        fill_count = 'x;
        fill_ops = 'x;
        op_ready = 1'bx;
        scan_in = 'x;

        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fetch_valid = 1'b0;
        fill_valid = 1'b0;
        op_ready = 1'b1;

        repeat (IDLE_CYCLES)
            core_cycle(1'b0, $urandom_range(1));

        while (accepted < LOOKUPS)
            core_cycle(1'b1, $urandom_range(3) != 0);

        repeat (DRAIN_CYCLES)
            core_cycle(1'b0, $urandom_range(1));
        repeat (20)
            core_cycle(1'b0, 1'b1);
        finish_run();
    end

    // Ring stimulus
    // Bytes with bit 7 low are idle outside a frame, so random ones keep the
    // ring moving without starting a transfer.
    initial begin
        ring_in = 'x;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        forever begin
            @(negedge ring_clk);
            ring_in = {1'b0, 7'($urandom)};
        end
    end

    // Watchdog
    initial begin
        #((CORE_RESET_CYCLES + IDLE_CYCLES + 40 * LOOKUPS + DRAIN_CYCLES + 100) * CORE_PERIOD);
        $display("xprop: only %0d of %0d lookups accepted when time ran out", accepted, LOOKUPS);
        finish_run();
    end

    task automatic finish_run;
        string label = "design";
        void'($value$plusargs("design=%s", label));
        if (unknown_count == 0 && responses == LOOKUPS && ring_cycles > 0) begin
            $display("XPROP PASS: %s, 0 unknown control outputs in %0d core and %0d ring cycles after reset, %0d of %0d lookups answered",
                     label, core_cycles, ring_cycles, responses, LOOKUPS);
            $finish;
        end
        $fatal(1, "XPROP FAIL: %s, %0d unknown control outputs in %0d core and %0d ring cycles after reset, %0d of %0d lookups answered",
               label, unknown_count, core_cycles, ring_cycles, responses, LOOKUPS);
    endtask

endmodule
