// Simulation model of the thermal and droop sensor
module thermal_droop_sensor (
    input  wire        CLK,
    input  wire [8:0]  CTRL,
    output reg  [12:0] READING
);

    always @(posedge CLK) begin
        READING <= {CTRL, 4'b1010};
    end

endmodule
