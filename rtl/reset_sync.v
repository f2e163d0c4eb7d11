// Reset synchronizer, asserting and releasing two edges after the pin
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // The scan flops have no asynchronous reset, so both edges of the reset
    // are synchronous and the domain needs its clock running during reset.
    sync_2ff u_sync (
        .clk (clk),
        .d   (~rst_n),
        .q   (rst)
    );

endmodule
