# Settings that the functional and shift modes share, read after their clocks and case analysis

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays are derated by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The sensor gives READING only as valid 250 ps after CLK, which its views
# carry at every corner. With no earliest time given, the output may change at
# the clock edge, so its early delay is derated to 0 for hold.
set sensor_cells [get_lib_cells */thermal_droop_sensor]
set_timing_derate -early 0.00 -cell_delay $sensor_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets are taken against the mean clock arrival at the registers once
# the tree is built, so the flow reads this file again after clock tree
# synthesis with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set ring_io [at_mean_arrival ring_clk]

# Crossings between core_clk and ring_clk
# The request and acknowledge go through two-flop synchronizers and the held
# words are read only once the synchronized handshake qualifies them. Bounding
# every crossing path to one core period keeps a held word settled before the
# second synchronizer stage on either side can pass the handshake on.
set crossing_limit 937.5

# Core side to ring node: acknowledge and read-data word
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring node to core side: request and request word
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Reset pins
# Both resets are asynchronous at the pins and enter a two-flop synchronizer
# of their own clock, so they are bounded like the crossings.
set reset_pins [get_ports {core_rst_n ring_rst_n}]

# Reset pins into their synchronizers
set_max_delay $crossing_limit -ignore_clock_latency -from $reset_pins
# A reset pin may change at any time, so it has no hold check.
set_false_path -hold -from $reset_pins

# The zero delays only tie each reset pin to its own clock, which keeps the
# timer from reporting it as an unclocked input. The bound above is its budget.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Scan chains by clock
# Chain 15 holds the ring_clk registers and chains 0 to 14 the core_clk ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
