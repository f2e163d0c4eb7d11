source $::env(FLOW_DIR)/settings.tcl
load_stage 6_place

time_shift_paths

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at the average signal resistance. The tree is routed
# on M4 and above, so it is estimated on M5 instead.
set_wire_rc -clock -layer $cts_clock_wire_layer

# Clock tree
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
time_shift_paths
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report, in functional mode
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $results_dir/7_cts_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $results_dir/7_cts_hold.rpt

save_stage 7_cts
