# Holds a placed layout and the layout settings to the floorplan and scan targets
source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Targets of the floorplan and scan plan
set target_utilization 0.53
set target_ratio 1.6
set frozen_core {175.392 280.800}
set frozen_die {176.472 281.880}
set target_halo 4.0
set target_blocked_layers {M1 M2 M3 M4 M5}
set target_distance 30.0
set target_chains 16
set target_top_layer M7

# Settings
if {$core_utilization != $target_utilization || $aspect_ratio != $target_ratio} {
  fail "the outline is set from $core_utilization utilization at $aspect_ratio:1, not $target_utilization at $target_ratio:1"
}
if {[llength $core_size] != 2 || [lindex $core_size 0] != [lindex $frozen_core 0] || [lindex $core_size 1] != [lindex $frozen_core 1]} {
  fail "the settings give a core of {$core_size}, not the frozen $frozen_core um"
}
if {$sensor_halo < $target_halo} {
  fail "sensor halo of $sensor_halo um is under $target_halo um"
}
foreach layer $target_blocked_layers {
  if {$layer ni $sensor_blocked_layers} {
    fail "the sensor halo is not blocked on $layer"
  }
}
if {$sensor_max_distance > $target_distance} {
  fail "the sensor may stand $sensor_max_distance um from the op-slot banks, over $target_distance um"
}
if {$scan_chains != $target_chains} {
  fail "$scan_chains scan chains, not $target_chains"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $target_ratio) > 0.01 * $target_ratio} {
  fail [format "die is %.1f x %.1f um, a ratio of %.3f, not %.2f" [um [$die dx]] [um [$die dy]] $ratio $target_ratio]
}
lassign $frozen_die frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.0005 || abs([um [$die dy]] - $frozen_height) > 0.0005} {
  fail [format "die is %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}
lassign $frozen_core frozen_width frozen_height
if {abs([um [$core dx]] - $frozen_width) > 0.0005 || abs([um [$core dy]] - $frozen_height) > 0.0005} {
  fail [format "core is %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
}
foreach margin [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  if {[um $margin] >= 1.0} {
    fail [format "core margin of %.2f um is not under 1 um" [um $margin]]
  }
}
set used 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$utilization > $place_max_utilization} {
  fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $place_max_utilization}]]
}

# Macros
set slot_x 0.0
set slot_y 0.0
set slot_count 0
set sensor "NULL"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY}} {
    fail "macro $name is rotated ($orient)"
  }
  if {[regexp {g_(slot|pool)\[\d+\].*g_half\[(\d)\]} $name -> kind half]} {
    set facing [expr {$half == 0 ? "MY" : "R0"}]
    if {$orient ne $facing} {
      fail "macro $name is $orient, so its pins do not face the channel"
    }
  }
  if {[string match *u_tag_bank* $name] && $orient ne "MY"} {
    fail "tag bank $name is $orient, so its pins do not face east"
  }
  set box [$inst getBBox]
  if {[string match *u_slot_bank* $name]} {
    set slot_x [expr {$slot_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set slot_y [expr {$slot_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr slot_count
  }
  if {$name eq $sensor_instance} {
    set sensor $inst
  }
}
if {$slot_count != 16} {
  fail "$slot_count op-slot banks found, not 16"
}
if {$sensor eq "NULL"} {
  fail "no sensor instance $sensor_instance"
  set sensor_box [odb::Rect]
} else {
  set sensor_box [$sensor getBBox]
  set distance [expr {hypot([um [expr {[$sensor_box xMin] + [$sensor_box xMax]}]] / 2 - $slot_x / max($slot_count, 1), \
    [um [expr {[$sensor_box yMin] + [$sensor_box yMax]}]] / 2 - $slot_y / max($slot_count, 1))}]
  puts [format "sensor %.2f um from the op-slot banks' centroid" $distance]
  if {$distance > $target_distance} {
    fail [format "sensor is %.2f um from the op-slot banks' centroid, over %.0f um" $distance $target_distance]
  }
}

# Sensor halo
set halo [expr {round($target_halo * $dbu)}]
set halo_x1 [expr {[$sensor_box xMin] - $halo}]
set halo_y1 [expr {[$sensor_box yMin] - $halo}]
set halo_x2 [expr {[$sensor_box xMax] + $halo}]
set halo_y2 [expr {[$sensor_box yMax] + $halo}]
proc covers {box} {
  return [expr {[$box xMin] <= $::halo_x1 && [$box yMin] <= $::halo_y1 && [$box xMax] >= $::halo_x2 && [$box yMax] >= $::halo_y2}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $halo_x2 && [$box xMax] > $halo_x1 && [$box yMin] < $halo_y2 && [$box yMax] > $halo_y1} {
    fail "cell [$inst getName] lies in the sensor halo"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no placement blockage covers the sensor halo"
}
foreach layer_name $target_blocked_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no routing blockage on $layer_name covers the sensor halo"
  }
}

# Pin sides
set sides [dict create left $west_pins right $east_pins bottom $south_pins top $north_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    fail "pin $name has no side or no shape"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set on_side [switch $side {
    left {expr {[$box xMin] == [$die xMin]}}
    right {expr {[$box xMax] == [$die xMax]}}
    bottom {expr {[$box yMin] == [$die yMin]}}
    top {expr {[$box yMax] == [$die yMax]}}
  }]
  if {!$on_side} {
    fail "pin $name is not on the $side edge"
  }
}

# Ops lanes, bottom to top
set previous -1
for {set bit 0} {$bit < $op_lanes * $op_lane_bits} {incr bit} {
  set bterm [$block findBTerm "op_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    fail "no port op_data\[$bit\]"
    break
  }
  set y [[lindex [$bterm getBPins] 0] getBBox]
  set y [$y yMin]
  if {$y <= $previous} {
    fail "op_data\[$bit\] is not above op_data\[[expr {$bit - 1}]\]"
    break
  }
  set previous $y
}

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
foreach layer [list $top_signal $max_signal_layer $route_max_layer [lindex [split $clock_layers -] 1]] {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
    fail "signals may route on $layer, above $target_top_layer"
  }
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
      set current $net_name
    }
    foreach layer $high_layers {
      if {[regexp "(ROUTED|NEW) $layer " $line]} {
        fail "net $current routes on $layer"
      }
    }
  }
}
close $def

# Scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      if {[set input [[$driver getInst] findITerm $pin]] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# The register or port that drives a net, through the buffers and inverters that repair
# put on scan nets
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set follower [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {[dict exists $follower $source]} {
      fail "[$inst getName] and [[dict get $follower $source] getName] both follow $source"
    }
    dict set follower $source $inst
  }
}

set on_chain [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set tail [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set current "scan_in\[$chain\]"
  set clocks {}
  set length 0
  set last ""
  while {$current ne $tail} {
    if {![dict exists $follower $current]} {
      fail "chain $chain breaks after $length flops, at $current"
      break
    }
    set flop [dict get $follower $current]
    set current [$flop getName]
    if {[dict exists $on_chain $current]} {
      fail "chain $chain runs into a loop at $current"
      break
    }
    dict set on_chain $current $chain
    lappend clocks [clock_port [$flop findITerm CLK]]
    set last $current
    incr length
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == $ring_scan_chain ? "ring_clk" : "core_clk"}]
  if {$clocks ne [list $expected]} {
    fail "chain $chain is clocked by {$clocks}, not $expected alone"
  }
  if {[string match $sync_first_stage_pattern $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  puts [format "chain %2d: %5d flops on %s" $chain $length $clocks]
}
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 4]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
