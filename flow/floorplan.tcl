source $::env(FLOW_DIR)/settings.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints $::env(SDC_FILE)

# Outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
}
# A derivative outline that must not outgrow the base is rounded down to the grid.
if {$core_rounding eq "down"} {
  set core_width [expr {floor($core_width / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor($core_height / $row_height + 1e-6) * $row_height}]
} else {
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Outline limits of a derivative level
if {[info exists outline_max_area] && $die_width * $die_height > $outline_max_area} {
  error [format "die of %.3f x %.3f um is %.1f um2, larger than the base's %.1f um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $outline_max_area]
}
if {[info exists outline_ratio] && abs($die_height / $die_width / $outline_ratio - 1) > $outline_ratio_tolerance} {
  error [format "die of %.3f x %.3f um has a ratio of %.4f, more than %.1f%% from %.2f" \
    $die_width $die_height [expr {$die_height / $die_width}] [expr {100 * $outline_ratio_tolerance}] $outline_ratio]
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: die area %.1f um2, ratio %.4f" [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]

set slot_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
set stack_width [expr {double([$slot_master getWidth]) / $dbu}]
set bank_field_width [expr {4 * $stack_width + 2 * $bank_channel_width + $bank_pair_gap}]
if {[llength $east_stack] > 0} {
  set bank_field_width [expr {$bank_field_width + $east_stack_gap + $stack_width}]
}
set east_band_width [expr {$core_width - $west_band_width - $lookup_band_width - $bank_field_width}]
if {$east_band_width < $east_band_min_width} {
  error [format "east band is %.1f um wide, under the %.1f um that the crossbar needs" \
    $east_band_width $east_band_min_width]
}
set tallest_stack [expr {max($stack_positions, [llength $east_stack] / 2)}]
if {$core_height < $tallest_stack * $stack_pitch + 2 * $macro_row_halo} {
  error [format "core height %.2f um does not hold the macro stacks" $core_height]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
