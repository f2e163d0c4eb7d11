// Value-change dump of the design under the bench, for power analysis
module activity_dump;

    string path;

    initial begin
        if ($value$plusargs("dump=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, uop_cache_tb.dut);
        end
    end

endmodule
