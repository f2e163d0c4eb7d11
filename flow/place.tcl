source $::env(FLOW_DIR)/settings.tcl
load_stage 5_scan_swap

time_shift_paths

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First global placement, for the scan order
# The pins stand at their frozen places from the start, so the placer takes them in.
global_placement -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# Spares
# Their places follow the first placement of the registers. They are made after the
# chains, so that no chain takes them, and stay fixed while the rest is placed again.
source $::env(FLOW_DIR)/spares.tcl

# Placement with the chains
global_placement -density $place_density -timing_driven -incremental
source $::env(FLOW_DIR)/spares_follow.tcl

# Port buffers
# Each port that switches keeps a buffer of its own to the end of the flow. Later
# repairs would resize, replace or remove these buffers, or put logic between a buffer
# and its port, so the buffers and the port nets are kept from repair.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The buffer command leaves out the clock inputs and the ports that it takes to be
# constant, and its choice of the latter changed with the netlist. Every other
# signal port without a buffer of its own gets one here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    puts "place: buffer added on [$bterm getName]"
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] eq $port_buffer} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept from repair"

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $tie_cells 0]/H
repair_tie_fanout -separation 1 [lindex $tie_cells 1]/L

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
optimize_mirroring

# Constraints
check_setup -unconstrained_endpoints -verbose > $results_dir/6_place_unconstrained.rpt
set report [open $results_dir/6_place_unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints, see 6_place_unconstrained.rpt"
}

# Macros
# Every macro must lie inside the core on the manufacturing grid, overlap no other, and
# only ever be mirrored, because the SRAM pins on M4 want horizontal access.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY}} {
    error "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Cells and supplies
check_placement -verbose
foreach net {VDD VSS VDD_SENSOR} {
  check_power_grid -net $net -error_file $results_dir/6_place_$net.rpt
}

# Report, in functional mode
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $results_dir/6_place_timing.rpt

# Netlist for the equivalence check in CI
write_verilog $results_dir/6_place.v

save_stage 6_place
