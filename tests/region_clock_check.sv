// Region clock edges against their enable terms, beside the bench's top module
`timescale 1ns / 1ps

module region_clock_check;

    localparam int REGIONS = 3;
    localparam int PACKER = 0;
    localparam int LOOKUP = 1;
    localparam int OUTPUT = 2;
    localparam int REPORT_LIMIT = 10;

    function automatic string region_name(input int region);
        case (region)
            PACKER:  return "packer";
            LOOKUP:  return "lookup";
            default: return "output";
        endcase
    endfunction

    // Enable terms
    // The ring term is rebuilt from the crossing's own registers, so a fault
    // in the design's ring_pending shows as a mismatch.
    wire core_clk       = uop_cache_tb.dut.core_clk;
    wire scan_en        = uop_cache_tb.dut.scan_en;
    wire core_reset     = uop_cache_tb.dut.core_rst;
    wire flush_pulse    = uop_cache_tb.dut.flush;
    wire request_synced = uop_cache_tb.dut.u_sensor_if.u_req_sync.stage2_q;
    wire acknowledge    = uop_cache_tb.dut.u_sensor_if.xack;
    wire ring_access    = request_synced | acknowledge;

    wire packer_busy    = uop_cache_tb.dut.packer_busy;
    wire lookup_busy    = uop_cache_tb.dut.lookup_busy;
    wire bank_busy      = uop_cache_tb.dut.bank_busy;
    wire crossbar_busy  = uop_cache_tb.dut.crossbar_busy;
    wire skid_busy      = uop_cache_tb.dut.skid_busy;

    wire [REGIONS-1:0] enable;
    wire [REGIONS-1:0] enable_without_ring;

    assign enable_without_ring[PACKER] = core_reset | flush_pulse | packer_busy;
    assign enable_without_ring[LOOKUP] = core_reset | flush_pulse | lookup_busy | bank_busy;
    assign enable_without_ring[OUTPUT] = core_reset | bank_busy | crossbar_busy | skid_busy;

    assign enable[PACKER] = enable_without_ring[PACKER] | ring_access;
    assign enable[LOOKUP] = enable_without_ring[LOOKUP] | ring_access;
    assign enable[OUTPUT] = enable_without_ring[OUTPUT];

    // Gated clock edges
    int unsigned window_edges [REGIONS];
    bit          window_unknown [REGIONS];

    function automatic void note_clock(input int region, input logic value);
        if (value === 1'b1)
            window_edges[region]++;
        else if (value !== 1'b0)
            window_unknown[region] = 1'b1;
    endfunction

    always @(uop_cache_tb.dut.packer_clk)
        note_clock(PACKER, uop_cache_tb.dut.packer_clk);

    always @(uop_cache_tb.dut.lookup_clk)
        note_clock(LOOKUP, uop_cache_tb.dut.lookup_clk);

    always @(uop_cache_tb.dut.output_clk)
        note_clock(OUTPUT, uop_cache_tb.dut.output_clk);

    realtime edge_time;

    always @(posedge core_clk)
        edge_time = $realtime;

    // Cycle by cycle
    // Every term is a register on the core clock, so its value in mid-cycle
    // is the one that the gate's latch holds at the edge ending the cycle.
    // The comparison for that edge is made at the next falling edge.
    int unsigned cycles_checked = 0;
    int unsigned cycles_skipped = 0;
    int unsigned ring_cycles = 0;
    int unsigned mismatches = 0;
    int unsigned edges_seen [REGIONS];
    int unsigned cycles_enabled [REGIONS];
    int unsigned ring_edges [REGIONS];
    int unsigned ring_only_edges [REGIONS];
    string       first_mismatch = "";

    bit                 armed = 1'b0;
    logic [REGIONS-1:0] expected;
    logic [REGIONS-1:0] expected_without_ring;
    logic               expected_ring;

    initial begin
        foreach (edges_seen[region]) begin
            edges_seen[region] = 0;
            cycles_enabled[region] = 0;
            ring_edges[region] = 0;
            ring_only_edges[region] = 0;
            window_edges[region] = 0;
            window_unknown[region] = 1'b0;
        end
    end

    task automatic compare_cycle();
        string seen;
        string report;
        bit mismatch;
        cycles_checked++;
        if (expected_ring)
            ring_cycles++;

        for (int region = 0; region < REGIONS; region++) begin
            mismatch = window_unknown[region] || window_edges[region] != (expected[region] ? 1 : 0);
            if (expected[region])
                cycles_enabled[region]++;
            edges_seen[region] += window_edges[region];
            if (expected_ring) begin
                ring_edges[region] += window_edges[region];
                if (!expected_without_ring[region])
                    ring_only_edges[region] += window_edges[region];
            end

            if (mismatch) begin
                mismatches++;
                seen = window_unknown[region] ? "an unknown clock" : $sformatf("%0d", window_edges[region]);
                report = $sformatf("at %.3f ns %s expected %0d edges, saw %s (ring %b, reset %b, flush %b)",
                                   edge_time, region_name(region), expected[region], seen,
                                   expected_ring, core_reset, flush_pulse);
                if (mismatches == 1)
                    first_mismatch = report;
                if (mismatches <= REPORT_LIMIT)
                    $display("region: mismatch %s", report);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (armed)
            compare_cycle();
        else
            cycles_skipped++;

        // Cycles in scan shift or with an unknown term are not checked,
        // which leaves out the power-up cycles before the reset synchronizer fills.
        expected = enable;
        expected_without_ring = enable_without_ring;
        expected_ring = ring_access;
        armed = scan_en === 1'b0 && !$isunknown({expected, expected_without_ring, expected_ring});

        foreach (window_edges[region]) begin
            window_edges[region] = 0;
            window_unknown[region] = 1'b0;
        end
    end

    // Verdict
    final begin
        string counts;
        string failure;
        counts = $sformatf("%0d cycles checked (%0d with a ring access pending, %0d skipped), edges packer %0d (%0d during ring accesses, %0d on the ring term alone), lookup %0d (%0d, %0d), output %0d of %0d enabled cycles",
                           cycles_checked, ring_cycles, cycles_skipped,
                           edges_seen[PACKER], ring_edges[PACKER], ring_only_edges[PACKER],
                           edges_seen[LOOKUP], ring_edges[LOOKUP], ring_only_edges[LOOKUP],
                           edges_seen[OUTPUT], cycles_enabled[OUTPUT]);

        // The output region has no ring term, so only the packer and lookup
        // regions must show edges that the ring term alone enabled. Edges
        // that other terms give during a ring access show nothing of it.
        if (mismatches > 0)
            failure = $sformatf("%0d mismatches, first %s", mismatches, first_mismatch);
        else if (cycles_checked == 0)
            failure = "no cycle checked";
        else if (ring_cycles == 0)
            failure = "no ring access was pending in any checked cycle";
        else if (ring_only_edges[PACKER] == 0 || ring_only_edges[LOOKUP] == 0)
            failure = "no packer or lookup edge on the ring term alone";
        else if (edges_seen[OUTPUT] == 0)
            failure = "no output edge in the run";
        else if (uop_cache_tb.errors != 0)
            failure = $sformatf("the bench run failed with %0d errors", uop_cache_tb.errors);

        if (failure == "") begin
            $display("REGION PASS: %s", counts);
        end
        else begin
            $display("REGION FAIL: %s. %s", failure, counts);
            $error("region clocks do not follow their enables");
        end
    end

endmodule
