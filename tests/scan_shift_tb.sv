// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int CHECK_BITS = 96;
    localparam realtime SHIFT_PERIOD = 10.0ns;

    logic          shift_clk = 1'b0;
    logic          core_rst_n;
    logic          ring_rst_n;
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
    logic          scan_en = 1'b1;
    logic [15:0]   scan_in = '0;
    wire           fetch_ready;
    wire           fill_ready;
    wire           op_valid;
    wire           op_hit;
    wire [3:0]     op_count;
    wire [1215:0]  op_data;
    wire [7:0]     ring_out;
    wire [15:0]    scan_out;

    // Both clocks run at the shift period from one source, as in shift mode.
    uop_cache dut (
        .core_clk    (shift_clk),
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
        .ring_clk    (shift_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

    // Chain table
    int length [CHAINS];
    bit inverted [CHAINS];
    bit listed [CHAINS];
    int total_flops = 0;
    int longest = 0;

    task automatic read_chains;
        string path;
        int file;
        int index;
        int stages;
        int inversion;
        int count = 0;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "SCAN FAIL: no chain table given (+chains=FILE)");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "SCAN FAIL: cannot open chain table %s", path);
        while ($fscanf(file, "%d %d %d", index, stages, inversion) == 3) begin
            if (index < 0 || index >= CHAINS || stages < 1 || listed[index])
                $fatal(1, "SCAN FAIL: bad row in %s: %0d %0d %0d", path, index, stages, inversion);
            listed[index] = 1'b1;
            length[index] = stages;
            inverted[index] = inversion[0];
            total_flops += stages;
            if (stages > longest)
                longest = stages;
            count++;
        end
        $fclose(file);
        if (count != CHAINS)
            $fatal(1, "SCAN FAIL: %s lists %0d chains, not %0d", path, count, CHAINS);
    endtask

    // Shift
    // Functional inputs stay at X, so any path from them into a chain in
    // shift mode shows up as a wrong bit at scan_out.
    bit pattern [CHAINS][$];
    int checked [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];

    initial begin
        int seed;
        int shifts;
        int bad_chains;
        int checked_total;
        int bit_index;
        logic expected;

        {core_rst_n, ring_rst_n, fetch_valid, fill_valid, fill_start, fill_end, op_ready} = 'x;
        {fetch_addr, fill_addr, fill_count, fill_ops, ring_in} = 'x;
        if ($value$plusargs("seed=%d", seed))
            process::self().srandom(seed);
        read_chains();
        shifts = longest + CHECK_BITS;

        for (int cycle = 0; cycle <= shifts; cycle++) begin
            @(negedge shift_clk);
            for (int c = 0; c < CHAINS; c++) begin
                // A bit driven L cycles ago has passed the L stages of its chain.
                bit_index = cycle - length[c];
                if (bit_index >= 0) begin
                    expected = pattern[c][bit_index] ^ inverted[c];
                    checked[c]++;
                    if (scan_out[c] !== expected) begin
                        if (wrong[c] == 0)
                            first_wrong[c] = bit_index;
                        wrong[c]++;
                    end
                end
                pattern[c].push_back($urandom_range(1));
                scan_in[c] = pattern[c][cycle];
            end
        end

        bad_chains = 0;
        checked_total = 0;
        for (int c = 0; c < CHAINS; c++) begin
            checked_total += checked[c];
            if (wrong[c] != 0) begin
                bad_chains++;
                $display("scan: chain %0d (%0d stages): %0d of %0d bits wrong, the first at bit %0d",
                         c, length[c], wrong[c], checked[c], first_wrong[c]);
            end
        end
        if (bad_chains != 0 || checked_total == 0)
            $fatal(1, "SCAN FAIL: %0d of %0d chains broken or mis-ordered, %0d flops", bad_chains, CHAINS, total_flops);
        $display("SCAN PASS: %0d chains, %0d flops, %0d bits checked, each at scan_out after exactly its chain length",
                 CHAINS, total_flops, checked_total);
        $finish;
    end

endmodule
