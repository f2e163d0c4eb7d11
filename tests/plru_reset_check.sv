// Pseudo-LRU trees after each core reset, beside the bench's top module
`timescale 1ns / 1ps

module plru_reset_check;

    localparam int SETS = 64;

    wire core_clk   = uop_cache_tb.dut.core_clk;
    wire core_reset = uop_cache_tb.dut.core_rst;

    function automatic logic [6:0] tree(input int set);
        return uop_cache_tb.dut.u_tag_lookup.u_plru.node_bits[set];
    endfunction

    // Counts
    int unsigned resets_checked = 0;
    int unsigned cycles_checked = 0;
    int unsigned failures = 0;
    int unsigned failed_resets = 0;
    int unsigned trees_cleared = 0;
    string       first_failure = "";
    bit          exercised [SETS];
    bit          pending [SETS];

    // Cycle by cycle
    // The synchronized reset is a register, so its value at a falling edge is
    // the one that the next rising edge samples. The trees are read before the
    // first edge in reset and checked after every edge in reset.
    logic reset_sampled = 1'b0;
    bit   reported = 1'b0;

    always @(negedge core_clk) begin
        logic [6:0] value;

        if (reset_sampled === 1'b1) begin
            cycles_checked++;
            for (int set = 0; set < SETS; set++) begin
                value = tree(set);
                if (value !== 7'd0) begin
                    failures++;
                    if (failures == 1)
                        first_failure = $sformatf("at %.3f ns set %0d holds %b", $realtime, set, value);
                    if (!reported) begin
                        failed_resets++;
                        $display("plru: reset %0d, set %0d holds %b at %.3f ns", resets_checked, set, value, $realtime);
                    end
                    reported = 1'b1;
                end
                else if (pending[set]) begin
                    exercised[set] = 1'b1;
                    trees_cleared++;
                end
                pending[set] = 1'b0;
            end
        end

        if (core_reset === 1'b1 && reset_sampled !== 1'b1) begin
            resets_checked++;
            reported = 1'b0;
            for (int set = 0; set < SETS; set++) begin
                value = tree(set);
                pending[set] = !$isunknown(value) && value != 7'd0;
            end
        end

        reset_sampled = core_reset;
    end

    // Verdict
    final begin
        string counts;
        string failure;
        string sets;
        int    exercised_count;

        exercised_count = 0;
        sets = "";
        for (int set = 0; set < SETS; set++) begin
            if (exercised[set]) begin
                exercised_count++;
                sets = {sets, (sets == "") ? "" : " ", $sformatf("%0d", set)};
            end
        end

        counts = $sformatf("%0d core resets, %0d cycles in reset checked, %0d nonzero trees cleared, %0d of %0d sets cleared from nonzero (%s)",
                           resets_checked, cycles_checked, trees_cleared, exercised_count, SETS,
                           (sets == "") ? "none" : sets);

        failure = "";
        if (failures > 0)
            failure = $sformatf("%0d trees not at zero in %0d resets, first %s", failures, failed_resets, first_failure);
        else if (cycles_checked == 0)
            failure = "no core reset in the run";
        else if (exercised_count == 0)
            failure = "no tree was nonzero before a core reset";
        else if (uop_cache_tb.errors != 0)
            failure = $sformatf("the bench run failed with %0d errors", uop_cache_tb.errors);

        if (failure == "") begin
            $display("PLRU PASS: %s", counts);
        end
        else begin
            $display("PLRU FAIL: %s. %s", failure, counts);
            $error("a core reset left a pseudo-LRU tree set");
        end
    end

endmodule
