source $::env(FLOW_DIR)/settings.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Macros by master and name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq [lindex $sram_masters 0] && [regexp {g_slot\[(\d+)\].*g_half\[(\d+)\].*u_slot_bank} $name -> s h]} {
    dict set macros slot.$s.$h $inst
  } elseif {$master eq [lindex $sram_masters 0] && [regexp {g_pool\[(\d+)\].*g_half\[(\d+)\].*u_pool_bank} $name -> w h]} {
    dict set macros pool.$w.$h $inst
  } elseif {$master eq [lindex $sram_masters 1] && [regexp {g_tag\[(\d+)\].*u_tag_bank} $name -> b]} {
    dict set macros tag.$b $inst
  } elseif {$master eq $sensor_master && $name eq $sensor_instance} {
    dict set macros sensor $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach key {slot.0.0 pool.0.0 pool.1.0 tag.0 tag.1 sensor} {
  if {![dict exists $macros $key]} {
    error "no macro found for $key"
  }
}

set slot_master [[dict get $macros slot.0.0] getMaster]
set stack_width [expr {double([$slot_master getWidth]) / $dbu}]
set slot_height [expr {double([$slot_master getHeight]) / $dbu}]
set bank_x [expr {$core_llx + $west_band_width + $lookup_band_width}]
set stack_y [expr {$core_lly + round(($core_height - $stack_positions * $stack_pitch) / 2 / $row_height) * $row_height}]

# Bank field
# The SRAM pins lie on the macro's west edge. Half 0 of each column is mirrored so that
# they face the channel east of it, and half 1 stands unmirrored on the far side.
set pair_x [list $bank_x [expr {$bank_x + 2 * $stack_width + $bank_channel_width + $bank_pair_gap}]]
foreach pair {0 1} stack [list $pair_a_stack $pair_b_stack] {
  set west_x [lindex $pair_x $pair]
  set east_x [expr {$west_x + $stack_width + $bank_channel_width}]
  set position 0
  foreach {kind index} $stack {
    set y [expr {$stack_y + $position * $stack_pitch}]
    if {$kind eq "sensor"} {
      set sensor_center_x [expr {$west_x + $stack_width + $bank_channel_width / 2}]
      set sensor_center_y [expr {$y + $slot_height / 2}]
    } elseif {[dict exists $macros $kind.$index.0]} {
      place_macro -macro_name [[dict get $macros $kind.$index.0] getName] -location [list $west_x $y] -orientation MY
      place_macro -macro_name [[dict get $macros $kind.$index.1] getName] -location [list $east_x $y] -orientation R0
    } else {
      puts "macros: no $kind $index in this netlist, position $position of pair $pair stays free"
    }
    incr position
  }
}

# East stack
# Its macros are all mirrored, so that their pins face the east band and the crossbar.
if {[llength $east_stack] > 0} {
  set east_stack_x [expr {[lindex $pair_x 1] + 2 * $stack_width + $bank_channel_width + $east_stack_gap}]
  set east_stack_y [expr {$core_lly + round(($core_height - [llength $east_stack] / 2 * $stack_pitch) / 2 / $row_height) * $row_height}]
  set position 0
  foreach {kind index} $east_stack {
    if {![dict exists $macros $kind.$index]} {
      error "no macro $kind $index for the east stack"
    }
    place_macro -macro_name [[dict get $macros $kind.$index] getName] -orientation MY \
      -location [list $east_stack_x [expr {$east_stack_y + $position * $stack_pitch}]]
    incr position
  }
}

# Tag banks
set tag_master [[dict get $macros tag.0] getMaster]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_y [expr {$core_lly + round(($core_height / 2 - $tag_height - $tag_gap / 2) / $row_height) * $row_height}]
place_macro -macro_name [[dict get $macros tag.0] getName] -location [list $core_llx $tag_y] -orientation MY
place_macro -macro_name [[dict get $macros tag.1] getName] -location [list $core_llx [expr {$tag_y + $tag_height + $tag_gap}]] -orientation MY

# Sensor
set sensor [dict get $macros sensor]
set sensor_width [expr {double([[$sensor getMaster] getWidth]) / $dbu}]
set sensor_height [expr {double([[$sensor getMaster] getHeight]) / $dbu}]
place_macro -macro_name [$sensor getName] -orientation R0 -location [list \
  [expr {$sensor_center_x - $sensor_width / 2}] [expr {$sensor_center_y - $sensor_height / 2}]]

foreach key [dict keys $macros] {
  [dict get $macros $key] setPlacementStatus FIRM
}

# Sensor halo
set sensor_box [$sensor getBBox]
set halo [expr {round($sensor_halo * $dbu)}]
set halo_x1 [expr {[$sensor_box xMin] - $halo}]
set halo_y1 [expr {[$sensor_box yMin] - $halo}]
set halo_x2 [expr {[$sensor_box xMax] + $halo}]
set halo_y2 [expr {[$sensor_box yMax] + $halo}]
create_blockage -region [list [expr {double($halo_x1) / $dbu}] [expr {double($halo_y1) / $dbu}] \
  [expr {double($halo_x2) / $dbu}] [expr {double($halo_y2) / $dbu}]]
set tech [[ord::get_db] getTech]
foreach layer_name $sensor_blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $halo_x1 $halo_y1 $halo_x2 $halo_y2
}

# Rows are taken out of the halo before the taps go in, so that no rail crosses it.
# One row beyond each side goes too, because its rail would end too close to the blockage.
set row_margin [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y1 - $row_margin || [$box yMin] >= $halo_y2 + $row_margin || [$box xMax] <= $halo_x1 || [$box xMin] >= $halo_x2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($halo_x1 - $row_x1) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $spacing
  }
  set east_start [expr {$row_x1 + int(ceil(double($halo_x2 - $row_x1) / $spacing)) * $spacing}]
  set east_sites [expr {($row_x2 - $east_start) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $spacing
  }
}

# Taps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# Report
set slot_x 0.0
set slot_y 0.0
set slot_count 0
foreach key [dict keys $macros slot.*] {
  set box [[dict get $macros $key] getBBox]
  set slot_x [expr {$slot_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slot_y [expr {$slot_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr slot_count
}
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set distance [expr {hypot($sensor_x - $slot_x / $slot_count, $sensor_y - $slot_y / $slot_count)}]
puts [format "macros: sensor at (%.2f, %.2f), %.2f um from the slot banks' centroid (%.2f, %.2f)" \
  $sensor_x $sensor_y $distance [expr {$slot_x / $slot_count}] [expr {$slot_y / $slot_count}]]

save_stage 2_macros
