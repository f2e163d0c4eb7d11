// Bad design for the four-state check: a reset synchronizer whose output never asserts
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    assign rst = 1'b0;

endmodule
