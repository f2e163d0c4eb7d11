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

# Clock balance on global routes
# Legalizing and the global routes spread the gated branches apart again, by about
# 15 ps at SS, so the tree is evened out before hold is repaired against it.
balance_clock_tree
estimate_parasitics -global_routing

# Repair on global routes
# Hold waits for the extracted routes. On global routes the clock tree reads up to
# 30 ps later at FF than once extracted, and a hold repair here padded the fill bus
# by about 70 ps a bit where 25 ps served.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/8_route_congestion_repair.rpt

# Detailed route
detailed_route \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1

# Hold on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route_unrepaired.spef
read_spef $results_dir/8_route_unrepaired.spef
file delete $results_dir/8_route_unrepaired.spef

# The port budgets' reference register and mean arrival are taken again on the
# extracted routes, as sign-off takes them. Kept from the placement, they put the
# port ends up to 6 ps ahead of sign-off's reading at FF.
read_constraints $::env(SDC_FILE)
time_shift_paths
set_propagated_clock [all_clocks]
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_hold $routed_hold_margin
set_dont_use $hold_delay_cells

# The new nets are priced by estimate, so the slew repair keeps a margin for extraction,
# and the hold repair after it uses buffers alone.
strengthen_macro_drivers
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_hold $routed_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/8_route_congestion_hold.rpt
detailed_route \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1

# The routed database is saved before extraction, which drops the router's patches.
save_stage 8_route

# Port buffers
# Every port net must join its port to exactly one buffer (or a tie cell on a constant
# output), and that buffer's pin must face the port.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set cells [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set iterm [lindex $iterms 0]
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && [regexp {^(BUF|TIE)} [lindex $cells 0]]} {
      continue
    }
  }
  lappend unbuffered "[$bterm getName] ([join $cells {, }])"
}
if {[llength $unbuffered] > 0} {
  puts [join $unbuffered \n]
  error "[llength $unbuffered] ports do not meet exactly one buffer"
}
puts "route: every port meets exactly one buffer"

# Cell counts
set cells 0
set hold_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
  }
}
puts "route: $cells cells, $hold_cells of them hold cells and $spare_cells spare cells"
report_design_area

# Report on extracted wires, in functional mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $results_dir/8_route_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $results_dir/8_route_hold.rpt
report_checks -path_delay min -corner fast -group_path_count 1000 -format end -digits 1 > $results_dir/8_route_hold_ends.rpt
