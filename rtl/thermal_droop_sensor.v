// Thermal and droop sensor hard macro, ports only
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
(* blackbox *)
module thermal_droop_sensor (
    input  wire        CLK,
    input  wire [8:0]  CTRL,
    output wire [12:0] READING
);
endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
