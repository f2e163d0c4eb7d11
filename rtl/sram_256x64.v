// 256 x 64 single-port SRAM with its own clock gate
module sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire macro_clk;

    // The macro sees an edge only in a cycle that starts an access, because an
    // edge without ce_in leaves rd_out unknown and would lose a read held by a stall.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (enable)
    );

endmodule
