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

# Targets of the outline, by level
# The base's outline was frozen at RTL freeze. The derivative's core is fixed on the
# grid below the base's area, and its die must not be larger than the base's.
set base_die {176.472 281.880}
set target_max_area [expr {[lindex $base_die 0] * [lindex $base_die 1]}]
switch -- $level_name {
  uop_cache {
    set target_utilization 0.53
    set target_ratio 1.6
    set target_ratio_tolerance 0.01
    set frozen_core {175.392 280.800}
    set frozen_die $base_die
    set target_east_stack {}
  }
  uop_cache_short {
    set target_utilization {}
    set target_ratio 1.25
    set target_ratio_tolerance 0.005
    set frozen_core {198.450 247.860}
    set frozen_die {199.530 248.940}
    set target_east_stack {pool.1.0 pool.1.1 pool.2.0 pool.2.1}
  }
  default {
    puts "FAIL there are no floorplan targets for the level $level_name"
    puts "check_floorplan: 1 failures"
    exit 1
  }
}

# Targets of the floorplan and scan plan
set target_halo 4.0
set target_blocked_layers {M1 M2 M3 M4 M5}
set target_distance 30.0
set target_chains 16
set target_top_layer M7

# Targets of the spare cells
set target_spare_prefix spare_
set target_spare_clusters 29
set target_spare_mix {
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nand3 NAND3x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  nor3 NOR3x1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 2
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set target_spare_tie TIELOx1_ASAP7_75t_R
set target_spare_ties 2
set target_spare_cells 580
# The 47 inputs of a cluster are shared by its two tie cells.
set target_tie_fanout 24
set target_macro_halo 2.0
set target_bank_channel 12.0
set target_port_strips {21.0 21.0}
set target_group_reach 30.0
set target_channel_reach 60.0
set target_area_reach 40.0
set target_area_pitch 2.0
set target_late_reach 10.0

# Settings
if {$target_utilization ne ""} {
  if {$core_utilization != $target_utilization || $aspect_ratio != $target_ratio} {
    fail "the outline is set from $core_utilization utilization at $aspect_ratio:1, not $target_utilization at $target_ratio:1"
  }
} elseif {$aspect_ratio != $target_ratio} {
  fail "the outline is set at $aspect_ratio:1, not $target_ratio:1"
}
if {[llength $core_size] != 2 || [lindex $core_size 0] != [lindex $frozen_core 0] || [lindex $core_size 1] != [lindex $frozen_core 1]} {
  set message "the settings give a core of {$core_size}, not the frozen $frozen_core um"

  # Off the frozen core by whole sites and rows
  if {[llength $core_size] == 2 && [string is double -strict [lindex $core_size 0]] && [string is double -strict [lindex $core_size 1]]} {
    set site [[lindex [$block getRows] 0] getSite]
    set sites [expr {round(([lindex $core_size 0] - [lindex $frozen_core 0]) * $dbu / [$site getWidth])}]
    set rows [expr {round(([lindex $core_size 1] - [lindex $frozen_core 1]) * $dbu / [$site getHeight])}]
    set errors {}
    if {$sites != 0} {
      lappend errors [format "%d site%s too %s" [expr {abs($sites)}] [expr {abs($sites) == 1 ? "" : "s"}] \
        [expr {$sites > 0 ? "wide" : "narrow"}]]
    }
    if {$rows != 0} {
      lappend errors [format "%d row%s too %s" [expr {abs($rows)}] [expr {abs($rows) == 1 ? "" : "s"}] \
        [expr {$rows > 0 ? "tall" : "short"}]]
    }
    if {[llength $errors] > 0} {
      append message ": [join $errors { and }]"
    }
  }
  fail $message
}

# Outline limits that the floorplan stage holds a derivative to
if {$level_name ne $design_name} {
  foreach name {outline_max_area outline_ratio outline_ratio_tolerance} {
    if {![info exists $name]} {
      fail "the settings have no $name"
      set $name {}
    }
  }
  if {![string is double -strict $outline_max_area] || $outline_max_area > $target_max_area * (1 + 1e-9)} {
    fail [format "the settings let the die grow to {%s} um2, over the base's %.1f um2" $outline_max_area $target_max_area]
  }
  if {$outline_ratio != $target_ratio || ![string is double -strict $outline_ratio_tolerance] \
      || $outline_ratio_tolerance > $target_ratio_tolerance} {
    fail "the settings hold the die to $outline_ratio:1 within {$outline_ratio_tolerance}, not $target_ratio:1 within $target_ratio_tolerance"
  }
}

# East stack, pool words with both halves
set east_stack_given {}
foreach {kind index} $east_stack {
  lappend east_stack_given $kind.$index
}
if {[lsort $east_stack_given] ne [lsort $target_east_stack]} {
  fail "the settings put {$east_stack_given} in the east stack, not {$target_east_stack}"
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
if {$macro_row_halo < $target_macro_halo} {
  fail "macro row halo of $macro_row_halo um is under $target_macro_halo um"
}

# Spare settings
set spare_settings {spare_prefix spare_cells spare_tie_cell spare_ties spare_clusters spare_port_strips
  spare_group_reach spare_channel_reach spare_area_reach spare_groups spare_late_groups spare_late_reach}
set missing {}
foreach name $spare_settings {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "the settings have no [join $missing {, }]"
  set spare_groups {}
  set spare_late_groups {}
  set spare_late_reach $target_late_reach
} else {
  if {$spare_prefix ne $target_spare_prefix} {
    fail "spare cells are named $spare_prefix*, not $target_spare_prefix*"
  }
  set given [dict create]
  foreach {kind master count} $spare_cells {
    dict set given $kind "$master $count"
  }
  set wanted [dict create]
  foreach {kind master count} $target_spare_mix {
    dict set wanted $kind "$master $count"
  }
  set differences {}
  dict for {kind entry} $wanted {
    if {![dict exists $given $kind]} {
      lappend differences "no $kind"
    } elseif {[dict get $given $kind] ne $entry} {
      lappend differences "$kind as [dict get $given $kind], not $entry"
    }
  }
  foreach kind [dict keys $given] {
    if {![dict exists $wanted $kind]} {
      lappend differences "$kind, which is not in the mix"
    }
  }
  if {[llength $differences] > 0 || [llength $spare_cells] != [llength $target_spare_mix]} {
    fail "the settings give a spare mix other than the target: [join $differences {, }]"
  }
  if {$spare_tie_cell ne $target_spare_tie || $spare_ties != $target_spare_ties} {
    fail "the settings tie each cluster with $spare_ties $spare_tie_cell, not $target_spare_ties $target_spare_tie"
  }
  if {$spare_clusters != $target_spare_clusters} {
    fail "the settings ask for $spare_clusters spare clusters, not $target_spare_clusters"
  }
  foreach side {west east} width $spare_port_strips target $target_port_strips {
    if {$width eq "" || $width < $target} {
      fail "the $side port strip kept free of spares is {$width} um wide, under $target um"
    }
  }
  if {$spare_group_reach > $target_group_reach} {
    fail "the settings give a spare reach of $spare_group_reach um for the control groups, over $target_group_reach um"
  }
  if {$spare_channel_reach > $target_channel_reach} {
    fail "the settings give a spare reach of $spare_channel_reach um for the control registers in bank channels, over $target_channel_reach um"
  }
  if {$spare_area_reach > $target_area_reach} {
    fail "the settings give a spare reach of $spare_area_reach um over the standard-cell area, over $target_area_reach um"
  }
  if {[llength $spare_groups] == 0 || [llength $spare_groups] % 3 != 0} {
    fail "the settings give no control groups for the spares, as name, patterns and excluded patterns"
    set spare_groups {}
  }
  if {![string is double -strict $spare_late_reach] || $spare_late_reach <= 0 || $spare_late_reach > $target_late_reach} {
    fail "the settings give a spare reach of {$spare_late_reach} um for the late groups, not a figure from 0 to $target_late_reach um"
    set spare_late_reach $target_late_reach
  }

  # Late groups, as name, patterns and excluded patterns
  set problems {}
  if {[catch {llength $spare_late_groups} count] || $count == 0 || $count % 3 != 0} {
    lappend problems "not a list of name, patterns and excluded patterns"
  } else {
    set names {}
    foreach {group patterns excluded} $spare_late_groups {
      if {![regexp {^[a-z0-9_]+$} $group] || $group in $names} {
        lappend problems "the name {$group} is empty, repeated or not a word"
      }
      if {[catch {llength $patterns} count] || $count == 0 || [catch {llength $excluded}]} {
        lappend problems "$group has no list of patterns"
      }
      lappend names $group
    }
  }
  if {[llength $problems] > 0} {
    fail "the settings give no usable late groups for the spares: [join $problems {, }]"
    set spare_late_groups {}
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $target_ratio) > $target_ratio_tolerance * $target_ratio} {
  fail [format "die is %.1f x %.1f um, a ratio of %.3f, not %.2f" [um [$die dx]] [um [$die dy]] $ratio $target_ratio]
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$level_name ne $design_name} {
  puts [format "die %.3f x %.3f um, %.1f um2 at %.4f:1, against the base's %.1f um2" \
    [um [$die dx]] [um [$die dy]] $die_area $ratio $target_max_area]
}
if {$die_area > $target_max_area * (1 + 1e-9)} {
  fail [format "die of %.3f x %.3f um is %.1f um2, larger than the base's %.1f um2" \
    [um [$die dx]] [um [$die dy]] $die_area $target_max_area]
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
set east_stack_found 0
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
  if {[regexp {g_(slot|pool)\[(\d+)\].*g_half\[(\d)\]} $name -> kind word half]} {
    if {"$kind.$word.$half" in $target_east_stack} {
      incr east_stack_found
      if {$orient ne "MY"} {
        fail "macro $name is $orient, so its pins do not face the east band"
      }
    } elseif {$orient ne [expr {$half == 0 ? "MY" : "R0"}]} {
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
if {$east_stack_found != [llength $target_east_stack]} {
  fail "$east_stack_found macros of the east stack found, not [llength $target_east_stack]"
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

# Nets that the scan enable holds in shift mode: its port's net, and the output of
# every cell whose inputs all lie on such nets
set scan_enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $scan_enable_nets $net]} {
    continue
  }
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set held 1
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        if {[$other getNet] eq "NULL" || ![dict exists $scan_enable_nets [$other getNet]] && [$other getNet] ne $net} {
          set held 0
        }
      } elseif {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$held && $output ne "NULL"} {
      lappend pending $output
    }
  }
}

# The register or port that drives a net, through the buffers and inverters that repair
# put on scan nets, and through the gates that an ECO put on them, whose inputs all lie
# on nets that the scan enable holds but one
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
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $::scan_enable_nets [$iterm getNet]] && [$iterm getNet] ni $inputs} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

proc is_spare {inst} {
  return [string match "$::target_spare_prefix*" [$inst getName]]
}

# A spare is free while every input is on a spare tie net. One that an ECO has
# connected is logic like any other, and a connected spare flop must be on a chain.
proc is_free_spare {inst} {
  if {![is_spare $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "$::target_spare_prefix*_low_*" [$net getName]])} {
      return 0
    }
  }
  return 1
}

# A flop whose scan input comes from no register or port, as a tied spare's does,
# follows nothing.
set follower [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      continue
    }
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
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[is_free_spare $inst]} {
    if {[dict exists $on_chain $name]} {
      fail "spare flop $name is on chain [dict get $on_chain $name]"
    } else {
      incr spare_flops
    }
  } elseif {![dict exists $on_chain $name]} {
    lappend unchained $name
  }
}
puts "$spare_flops free spare flops left out of the chains"
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 4]"
}

# Spare cells
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The largest distance from any of the points to the nearest of the places
proc reach {points places} {
  set largest 0
  foreach point $points {
    set nearest {}
    foreach place $places {
      set d [distance $point $place]
      if {$nearest eq {} || $d < $nearest} {
        set nearest $d
      }
    }
    set largest [expr {max($largest, $nearest)}]
  }
  return $largest
}

# Keep-outs
# The halos of the macros and of the sensor, the bank channels between two macros that
# face each other at the same height, and the port register strips along the west and
# east core edges
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $sensor_instance} {
    set halo [to_dbu $target_halo]
    set label "the sensor halo"
  } else {
    set halo [to_dbu $target_macro_halo]
    set label "the halo of $name"
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend keepouts [list $label [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
set channel_boxes {}
foreach left $macro_boxes {
  foreach right $macro_boxes {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$ly0 == $ry0 && $gap >= [to_dbu [expr {$target_bank_channel / 2}]] && $gap <= [to_dbu [expr {$target_bank_channel * 1.5}]]} {
      lappend channel_boxes [list $lx1 $ly0 $rx0 $ly1]
    }
  }
}
set channels [llength $channel_boxes]

# A stacked column of channels is one channel, since the gaps between the stacked
# macros are narrower than their halos.
set joined 1
while {$joined} {
  set joined 0
  foreach box $channel_boxes {
    foreach other $channel_boxes {
      lassign $box x0 y0 x1 y1
      lassign $other ox0 oy0 ox1 oy1
      if {$box ne $other && $x0 == $ox0 && $x1 == $ox1 && $oy0 >= $y1 && $oy0 - $y1 <= [to_dbu [expr {2 * $target_macro_halo}]]} {
        set channel_boxes [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $channel_boxes $box] $other]
        lappend channel_boxes [list $x0 $y0 $x1 $oy1]
        set joined 1
        break
      }
    }
    if {$joined} {
      break
    }
  }
}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [format "the bank channel at x %.1f to %.1f um" [um $x0] [um $x1]] $box]
}
lassign $target_port_strips west_strip east_strip
lappend keepouts [list "the west port strip" [list [$core xMin] [$core yMin] [expr {[$core xMin] + [to_dbu $west_strip]}] [$core yMax]]]
lappend keepouts [list "the east port strip" [list [expr {[$core xMax] - [to_dbu $east_strip]}] [$core yMin] [$core xMax] [$core yMax]]]
puts "spares: [llength $macro_boxes] macros and $channels bank channels in [llength $channel_boxes] columns"

# Clusters and their cells
set kinds [dict create]
foreach {kind master count} $target_spare_mix {
  dict set kinds $kind [list $master $count]
}
dict set kinds tie [list $target_spare_tie $target_spare_ties]
set clusters [dict create]
set spare_count 0
set unfixed {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  incr spare_count
  set name [$inst getName]
  if {![regexp "^(${target_spare_prefix}c\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> cluster kind index]} {
    fail "spare cell $name is not named as <cluster>_<kind>_<index>"
    continue
  }
  dict lappend clusters $cluster [list $inst $kind $index]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unfixed $name
  }
}
puts "spares: $spare_count cells in [dict size $clusters] clusters"
if {$spare_count != $target_spare_cells} {
  fail "$spare_count spare cells, not $target_spare_cells"
}
for {set index 0} {$index < $target_spare_clusters} {incr index} {
  set cluster [format "%sc%02d" $target_spare_prefix $index]
  if {![dict exists $clusters $cluster]} {
    fail "no spare cluster $cluster"
  }
}
if {[dict size $clusters] != $target_spare_clusters} {
  fail "[dict size $clusters] spare clusters, not $target_spare_clusters"
}
if {[llength $unfixed] > 0} {
  fail "[llength $unfixed] spare cells are not fixed, such as [lrange $unfixed 0 4]"
}

# A spare is free while its inputs are on its own cluster's tie nets and its output
# is open.
set free_places [dict create]
set cluster_places [dict create]
set free_cells {}
set free_count 0
set used_spares {}
dict for {cluster cells} $clusters {
  set ties {}
  for {set tie 0} {$tie < $target_spare_ties} {incr tie} {
    lappend ties ${cluster}_low_$tie
  }

  # Mix
  set wrong {}
  set found {}
  foreach cell $cells {
    lassign $cell inst kind index
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $kind] || $index >= [lindex [dict get $kinds $kind] 1]} {
      lappend wrong "$name is no cell of the mix"
    } elseif {$master ne [lindex [dict get $kinds $kind] 0]} {
      lappend wrong "$name is a $master, not a [lindex [dict get $kinds $kind] 0]"
    }
    lappend found $name
  }
  dict for {kind entry} $kinds {
    for {set index 0} {$index < [lindex $entry 1]} {incr index} {
      if {"${cluster}_${kind}_$index" ni $found} {
        lappend wrong "${cluster}_${kind}_$index is missing"
      }
    }
  }
  if {[llength $wrong] > 0} {
    fail "cluster $cluster does not hold the mix: [join $wrong {, }]"
  }

  # Tie cells
  for {set tie 0} {$tie < $target_spare_ties} {incr tie} {
    set tie_cell [$block findInst ${cluster}_tie_$tie]
    set net [$block findNet [lindex $ties $tie]]
    set output [expr {$tie_cell eq "NULL" ? "NULL" : [$tie_cell findITerm L]}]
    if {$output eq "NULL" || $net eq "NULL" || [$output getNet] ne $net} {
      fail "${cluster}_tie_$tie does not drive [lindex $ties $tie]"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $tie_cell} {
        continue
      }
      incr loads
      if {![string match ${cluster}_* [$load getName]] || ![$iterm isInputSignal]} {
        fail "[lindex $ties $tie] reaches [$load getName]/[[$iterm getMTerm] getName], outside the spares of $cluster"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "[lindex $ties $tie] reaches a port"
    }
    if {$loads == 0 || $loads > $target_tie_fanout} {
      fail "[lindex $ties $tie] has a fanout of $loads, not 1 to $target_tie_fanout"
    }
  }

  # Connections and keep-outs
  set used {}
  set blocked [dict create]
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell inst kind
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout label area
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        dict incr blocked $label
      }
    }
    if {$kind eq "tie"} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      lappend used [$inst getName]
      continue
    }
    incr free_count
    dict set free_places $kind $cluster 1
    lappend free_cells [list $cluster [center $inst]]
  }
  dict set cluster_places $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set used_spares [concat $used_spares $used]
  dict for {label count} $blocked {
    fail "cluster $cluster has $count cells in $label"
  }
}
puts "spares: $free_count free spare cells"

# The base layout uses no spare. An ECO that uses some gives their number in
# SPARES_USED, and the others must still be free.
set allowed_used 0
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set allowed_used $::env(SPARES_USED)
}
if {[llength $used_spares] != $allowed_used} {
  fail "[llength $used_spares] spares are not tied and open, such as [lrange $used_spares 0 2], and $allowed_used may be used"
}

# Registers of the control groups, in the standard-cell area or in a bank channel
set group_points [dict create]
foreach {group patterns excluded} $spare_groups {
  dict set group_points $group {{} {}}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  foreach {group patterns excluded} $spare_groups {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set match 0
      }
    }
    if {$match} {
      set point [center $inst]
      set side 0
      foreach box $channel_boxes {
        if {[inside $point $box]} {
          set side 1
        }
      }
      set points [dict get $group_points $group]
      lset points $side [concat [lindex $points $side] [list $point]]
      dict set group_points $group $points
      break
    }
  }
}

# Grid over the standard-cell area, outside the keep-outs
set pitch [to_dbu $target_area_pitch]
set grid {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set outside 1
    foreach keepout $keepouts {
      if {[inside [list $x $y] [lindex $keepout 1]]} {
        set outside 0
        break
      }
    }
    if {$outside} {
      lappend grid [list $x $y]
    }
  }
}

# Reach
# For each kind, the distance along x plus y to the centroid of the nearest cluster
# that still holds a free cell of that kind. Kinds whose clusters are the same share
# one computation.
set rows {}
foreach {group patterns excluded} $spare_groups {
  lassign [dict get $group_points $group] area_points channel_points
  if {[llength $area_points] + [llength $channel_points] == 0} {
    fail "no register matches the control group $group"
  }
  lappend rows [list $group "cell area" $area_points $target_group_reach "$group registers in the standard-cell area"]
  lappend rows [list $group "channel" $channel_points $target_channel_reach "$group registers in bank channels"]
}
lappend rows [list grid "cell area" $grid $target_area_reach "points of the standard-cell area"]
set kind_names {}
foreach {kind master count} $target_spare_mix {
  lappend kind_names $kind
}
set cache [dict create]
set eco_misses {}
set header [format "%-12s %-9s %6s" group place points]
foreach kind $kind_names {
  append header [format " %6s" $kind]
}
puts "spares: reach in um to the nearest cluster with a free cell of each kind"
puts $header
foreach row $rows {
  lassign $row group place points limit description
  set line [format "%-12s %-9s %6d" $group $place [llength $points]]
  set missed {}
  set worst 0
  foreach kind $kind_names {
    set holding [expr {[dict exists $free_places $kind] ? [lsort [dict keys [dict get $free_places $kind]]] : {}}]
    if {[llength $holding] == 0} {
      append line [format " %6s" none]
      continue
    }
    if {[llength $points] == 0} {
      append line [format " %6s" -]
      continue
    }
    set key [list $group $place $holding]
    if {![dict exists $cache $key]} {
      dict set cache $key [reach $points [lmap cluster $holding {dict get $cluster_places $cluster}]]
    }
    set figure [um [dict get $cache $key]]
    append line [format " %6.1f" $figure]
    if {$figure > $limit} {
      lappend missed $kind
      set worst [expr {max($worst, $figure)}]
    }
  }
  puts $line
  if {[llength $missed] > 0 && $allowed_used > 0} {
    lappend eco_misses [format "%s lie up to %.1f um from a free %s, over %.0f um" $description $worst [join $missed {, }] $limit]
  } elseif {[llength $missed] > 0} {
    fail [format "%s lie up to %.1f um from a free %s, over %.0f um" $description $worst [join $missed {, }] $limit]
  }
}

# Late groups
# A register belongs to the first late group that matches it. The middle register has
# the least distance to the rest of its group, and the nearest free spare cell to it
# must lie within the late reach. Tie cells can serve no fix, so they are left out.
set late_registers [dict create]
foreach {group patterns excluded} $spare_late_groups {
  dict set late_registers $group {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  foreach {group patterns excluded} $spare_late_groups {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set match 0
      }
    }
    if {$match} {
      dict lappend late_registers $group [list [string map {\\ {}} $name] [center $inst]]
      break
    }
  }
}
puts [format "spares: late groups, distance in um from the middle register to the nearest free spare cell, limit %.1f um" \
  $spare_late_reach]
puts [format "%-20s %9s %8s %8s %-10s %8s  %s" group registers x_um y_um cluster distance "middle register"]
dict for {group registers} $late_registers {
  if {[llength $registers] == 0} {
    fail "no register matches the late group $group"
    continue
  }
  set middle {}
  set least {}
  foreach register $registers {
    set total 0
    foreach other $registers {
      incr total [distance [lindex $register 1] [lindex $other 1]]
    }
    if {$least eq {} || $total < $least} {
      set middle $register
      set least $total
    }
  }
  lassign $middle name point
  set nearest {}
  set nearest_cluster none
  foreach cell $free_cells {
    set d [distance $point [lindex $cell 1]]
    if {$nearest eq {} || $d < $nearest} {
      set nearest $d
      set nearest_cluster [lindex $cell 0]
    }
  }
  if {$nearest eq {}} {
    puts [format "%-20s %9d %8.1f %8.1f %-10s %8s  %s" $group [llength $registers] [um [lindex $point 0]] [um [lindex $point 1]] \
      none - $name]
    continue
  }
  puts [format "%-20s %9d %8.1f %8.1f %-10s %8.1f  %s" $group [llength $registers] [um [lindex $point 0]] [um [lindex $point 1]] \
    $nearest_cluster [um $nearest] $name]
  if {[um $nearest] > $spare_late_reach} {
    set miss [format "late group %s: the middle register %s lies %.1f um from the nearest free spare cell, in %s, over %.1f um" \
      $group $name [um $nearest] $nearest_cluster $spare_late_reach]
    if {$allowed_used > 0} {
      lappend eco_misses $miss
    } else {
      fail $miss
    }
  }
}

# The limits hold the places of the spares as the release placed them. After an ECO
# the table shows what the next fix still has, and a miss is listed without failing.
foreach miss $eco_misses {
  puts "spares left after the ECO: $miss"
}
foreach kind $kind_names {
  if {![dict exists $free_places $kind]} {
    fail "no cluster holds a free $kind"
  }
}
puts [format "spares: limits %.0f um for registers in the standard-cell area, %.0f um in bank channels, %.0f um over the grid" \
  $target_group_reach $target_channel_reach $target_area_reach]

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
