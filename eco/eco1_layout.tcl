source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_views
read_db $::env(START_DB)
read_constraints $::env(SDC_FILE)
set_layer_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [$block getInsts]
set start_nets [$block getNets]

# Lookups by name
# Registers keep their names through synthesis and layout, with a suffix for the flop
# type. Each query must match exactly one register.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[string equal -length [string length "$name\$"] $inst_name "$name\$"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# A new cell, its output on a new net named after it, placed at a point that legalizing
# then moves to the nearest free site.
set new_cells {}

proc add_cell {name cell inputs location} {
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $net
}

proc location_of {inst} {
  return [$inst getLocation]
}

# Moves a register's D pin behind a new gate, whose other inputs are given.
proc gate_d_pin {flop name cell d_pin inputs} {
  set d [$flop findITerm D]
  set old_net [$d getNet]
  $d disconnect
  set net [add_cell $name $cell [concat [list $d_pin $old_net] $inputs] [location_of $flop]]
  $d connect $net
  return $net
}

puts "eco: start [llength $start_insts] cells, [llength $start_nets] nets"

# The global router follows every change from here on, so that only the nets
# that the edits touch are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
remove_fillers
global_route -start_incremental

# Registers that the ECO reads or changes
set disable_name {u_sensor_if.cache_disable$_SDFF_PP0_}
set flush_flop [register u_sensor_if.flush]
set request_sync [register u_sensor_if.u_req_sync.stage2_q]
set acknowledge [register u_sensor_if.xack]
set core_reset [register u_core_reset.u_sync.stage2_q]
set read_data_1 [register {u_sensor_if.xrdata\[1\]}]
set grant_flop [register u_tag_lookup.grant_request]
set hit_flop [register u_tag_lookup.s2_hit_reg]
set occupied_flops [list [register {u_fill_packer.u_line_queue.occupied\[0\]}] [register {u_fill_packer.u_line_queue.occupied\[1\]}]]
set settle_flops [lmap bit {0 1 2 3} {register "u_sensor_if.settle_count\\\[$bit\\\]"}]

# The ring word arrives as {write_q, body_q[7:0], body_q[39:8]}: the address is
# body_q[7:0] and data bit 1 is body_q[9].
set write_flop [register u_ring_node.write_q]
set address_flops [lmap bit {0 1 2 3 4 5 6 7} {register "u_ring_node.body_q\\\[$bit\\\]"}]
set data_1_flop [register {u_ring_node.body_q\[9\]}]

# Scan flops have QN alone, so each register is read inverted.
set address_n [lmap flop $address_flops {output_net $flop}]
set write_n [output_net $write_flop]
set data_1_n [output_net $data_1_flop]
set request_n [output_net $request_sync]
set acknowledge_n [output_net $acknowledge]
set settle_n [lmap flop $settle_flops {output_net $flop}]
set reset_n [output_net $core_reset]

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Decode of a CACHE_CTRL write, beside the crossing's registers
set decode_site [centroid [concat $address_flops [list $write_flop $request_sync $acknowledge] $settle_flops]]
set address_low [add_cell eco_address_low AND5x1_ASAP7_75t_R \
  [list A [lindex $address_n 0] B [lindex $address_n 2] C [lindex $address_n 3] D [lindex $address_n 4] E [lindex $address_n 5]] $decode_site]
set address_bit_1 [add_cell eco_address_bit_1 INVx1_ASAP7_75t_R [list A [lindex $address_n 1]] $decode_site]
set cache_ctrl_address [add_cell eco_cache_ctrl_address AND4x1_ASAP7_75t_R \
  [list A $address_low B [lindex $address_n 6] C [lindex $address_n 7] D $address_bit_1] $decode_site]
set not_ready [add_cell eco_not_ready OR5x1_ASAP7_75t_R \
  [list A $write_n B $request_n C [lindex $settle_n 0] D [lindex $settle_n 1] E [lindex $settle_n 2]] $decode_site]
set write_ready [add_cell eco_write_ready NOR2x1_ASAP7_75t_R [list A $not_ready B [lindex $settle_n 3]] $decode_site]
set data_1 [add_cell eco_data_1 INVx1_ASAP7_75t_R [list A $data_1_n] $decode_site]

# DISABLE register, on the flush register's clock leaf and beside it
set disable_site [location_of $flush_flop]
set cache_ctrl_write [add_cell eco_cache_ctrl_write AND4x1_ASAP7_75t_R \
  [list A $cache_ctrl_address B $acknowledge_n C $write_ready D $reset_n] $disable_site]
set cache_ctrl_write_n [add_cell eco_cache_ctrl_write_n INVx1_ASAP7_75t_R [list A $cache_ctrl_write] $disable_site]

set disable_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $disable_name]
$disable_flop setLocation {*}$disable_site
$disable_flop setPlacementStatus PLACED
lappend new_cells $disable_flop
set disable_n [new_net eco_cache_disable_n]
[$disable_flop findITerm QN] connect $disable_n
set disable [add_cell eco_cache_disable INVx1_ASAP7_75t_R [list A $disable_n] $disable_site]

# Next value: the written bit on a CACHE_CTRL write, else the held one, and 0 in reset
set disable_next [add_cell eco_cache_disable_next AO32x1_ASAP7_75t_R \
  [list A1 $cache_ctrl_write_n A2 $disable A3 $reset_n B1 $cache_ctrl_write B2 $data_1] $disable_site]
set disable_next_n [add_cell eco_cache_disable_next_n INVx1_ASAP7_75t_R [list A $disable_next] $disable_site]
[$disable_flop findITerm D] connect $disable_next
[$disable_flop findITerm CLK] connect [[$flush_flop findITerm CLK] getNet]
[$disable_flop findITerm SE] connect [[$flush_flop findITerm SE] getNet]

# Read of CACHE_CTRL: bit 1 returns DISABLE
gate_d_pin $read_data_1 eco_read_data_1 AO21x1_ASAP7_75t_R B [list A1 $cache_ctrl_address A2 $disable]

# Lookups miss while DISABLE is 1
gate_d_pin $hit_flop eco_hit_mask AND2x2_ASAP7_75t_R A [list B $disable_n]

# No slot is granted in a cycle where DISABLE will be 1
gate_d_pin $grant_flop eco_grant_mask AND2x2_ASAP7_75t_R A [list B $disable_next_n]

# A closing line is not pushed while DISABLE is 1. A free entry's flag only rises
# by a push, so its next value is masked, and an occupied entry's is left alone.
foreach flop $occupied_flops entry {0 1} {
  set keep [add_cell eco_occupied_keep_$entry NAND2x1_ASAP7_75t_R [list A [output_net $flop] B $disable] [location_of $flop]]
  gate_d_pin $flop eco_occupied_mask_$entry AND2x2_ASAP7_75t_R A [list B $keep]
}

# Scan: the DISABLE register joins the flush register's chain right after it.
set chain_net [output_net $flush_flop]
set next_si {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend next_si $iterm
  }
}
if {[llength $next_si] != 1} {
  error "the flush register's output reaches [llength $next_si] scan inputs"
}
set next_si [lindex $next_si 0]
$next_si disconnect
$next_si connect $disable_n
[$disable_flop findITerm SI] connect $chain_net
puts "eco: DISABLE register stitched between [$flush_flop getName] and [[$next_si getInst] getName]"

# Chains as they now stand, traced from each scan input through buffers, inverters
# and hold cells to the next scan input, for the scan check's lengths.
proc next_stage {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found scan_out
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain $chain branches or breaks after net [$net getName]"
  }
  return [lindex $found 0]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set stage [next_stage $net $chain]] ne "scan_out"} {
    lappend flops $stage
    set net [output_net $stage]
  }
  puts [format "scan_stitch: chain %2d, %5d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
puts "eco: [llength $new_cells] cells added"

# Nets to reroute: every net that meets a new cell
set reroute_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $reroute_nets $net] < 0} {
      lappend reroute_nets $net
    }
  }
}
puts "eco: [llength $reroute_nets] nets to route"

# Placement
# Every cell of the release is locked while legalizing, so that only the new
# cells move to free sites.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %-40s %-22s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Routing
foreach net $reroute_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results_dir/8_route_congestion.rpt
detailed_route \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1
save_stage 8_route

# Timing of the changed registers, on extracted wires, in functional mode
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
# The stage stops if a changed register misses setup, or hold by less than the
# margin that the route stage keeps, since sign-off reads hold a few ps worse.
set eco_flops [list $disable_flop $read_data_1 $hit_flop $grant_flop {*}$occupied_flops]
set misses 0
foreach flop $eco_flops {
  set pin [get_pins "[$flop getName]/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco: %-50s setup %8.1f ps at SS, hold %8.1f ps at FF" [$flop getName] $setup $hold]
  if {$setup < 0 || $hold < $routed_hold_margin} {
    incr misses
  }
}
if {$misses > 0} {
  error "$misses changed registers miss setup, or hold by the margin of $routed_hold_margin ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -through [get_nets eco_cache_disable_n] -digits 1 > $results_dir/8_route_eco_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_cache_disable_n] -digits 1 > $results_dir/8_route_eco_hold.rpt
