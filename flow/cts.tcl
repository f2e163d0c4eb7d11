source $::env(FLOW_DIR)/settings.tcl
load_stage 6_place

time_shift_paths

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at the average signal resistance. The tree is routed
# on M4 and above, so it is estimated on M5 instead.
set_wire_rc -clock -layer $cts_clock_wire_layer

# Clock gates
# A gate stands at the centroid of its sinks, so that the tree behind it is short, and a
# macro's gate therefore beside the macro's clock pin. The region gates stand side by
# side, 3 um apart, at the centroid of all clock sinks, so that the trunk up to them is
# common to every region and only the trees behind them differ.
set block [ord::get_db_block]

proc clock_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Port register gates, split by location
# The enable of a gate is timed at the gate's own clock pin, which the tree builder puts
# ahead of the registers by the whole tree behind the gate. Behind one gate the 661 F1
# registers or the 152 registers of an output lane take two or three buffer levels, and
# the enables from fill_valid and op_ready lose that time. Each such gate is therefore
# copied until every copy drives one cluster of at most split_gate_sinks registers,
# found by halving the sinks along the longer side of their box.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set coordinates [expr {$width >= $height ? $xs : $ys}]
  set keyed {}
  foreach sink $sinks coordinate $coordinates {
    lappend keyed [list $coordinate $sink]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set clusters [expr {([llength $sinks] + $limit - 1) / $limit}]
  set cut [expr {(($clusters + 1) / 2) * [llength $sinks] / $clusters}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

set split_gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [regexp $split_gate_pattern [$gate getName]]} {
    lappend split_gates $gate
  }
}
set copies 0
foreach gate $split_gates {
  set clusters [split_sinks [clock_sinks $gate] $split_gate_sinks]
  set gated_net [[$gate findITerm GCLK] getNet]
  set copy 0
  foreach cluster [lrange $clusters 1 end] {
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copy"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
  }
  incr copies $copy
}
puts "cts: [llength $split_gates] port register gates split, $copies copies added"

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set region_x [expr {round($sum_x / $sinks)}]
set region_y [expr {round($sum_y / $sinks)}]

set placed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[$gate getName] in $region_gates} {
    $gate setLocation $region_x $region_y
    incr region_x 3000
  } else {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [clock_sinks $gate]
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [[$sink getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    incr placed
  }
  $gate setPlacementStatus PLACED
}
detailed_placement
puts "cts: [llength $region_gates] region gates at the centroid of the clock sinks, $placed gates at their own sinks"

# Clock tree
# Every macro input needs 50 ps of hold, so the macro clock pins are built early on
# purpose rather than padding some 2,200 macro inputs. The tree builder takes the pin
# latencies as the skew to build and then removes them. Reads from the macros gain the
# same time, and writes into them have the setup slack to give it.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == $sram_clock_pin"]
set_clock_latency -source 0 [get_clocks core_clk]
set_clock_latency $sram_clock_offset $sram_clock_pins

# The fill bus registers are built early in the same way. Their hold against the port
# budget's -min 0 then needs no delay cells, and their setup has the time to give.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![regexp $early_register_gate_pattern [$gate getName]]} {
    continue
  }
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -filter "direction == input"]
  puts "cts: [llength $pins] clock pins behind [$gate getName] at $early_register_offset ps"
  set_clock_latency $early_register_offset $pins
}
build_clock_tree
set_propagated_clock [all_clocks]
report_cts -out_file $results_dir/7_cts_tree.rpt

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
