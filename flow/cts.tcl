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

# SRAM clocks
# Every SRAM input needs 50 ps of hold, but the tree clocks each SRAM's own gate like a
# register, so the macro's clock pin came a gate and a buffer after the registers that
# drive it. Each SRAM gate moves one level up the tree, which brings the macro clock in
# about level with those registers. The buffer behind the gate stays, because the gate
# alone is too weak for the macro's clock pin. Setup into the SRAMs has most of the
# period to spare.
set block [ord::get_db_block]
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set driver [[[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match ICG* [[$driver getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked through a gate of its own"
  }
  set gate_clock [$driver findITerm CLK]
  set upper [[[$gate_clock getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    $gate_clock disconnect
    $gate_clock connect [[$upper findITerm A] getNet]
    incr lifted
  }
}
puts "cts: $lifted SRAM gates clocked one level up the tree"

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
detailed_placement
check_placement -verbose

# Hold is left to routing, where the clock wires are priced by their global routes.
# Repairing it here as well cost about 2,000 more hold cells in all.

# Report, in functional mode
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $results_dir/7_cts_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $results_dir/7_cts_hold.rpt

save_stage 7_cts
