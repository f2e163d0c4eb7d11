source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
load_stage 7_cts

time_shift_paths
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_clock_wire_layer

# Global route
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $results_dir/8_route_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/8_route_congestion_repair.rpt

# Detailed route
detailed_route \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1

# The routed database is saved before extraction, which drops the router's patches.
save_stage 8_route

# Report, in functional mode
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $results_dir/8_route_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $results_dir/8_route_hold.rpt
