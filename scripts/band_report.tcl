# West band density and M6 use across the bank field, for run records

source $::env(FLOW_DIR)/settings.tcl
read_views
read_db $::env(LAYOUT_DB)
read_constraints $::env(SDC_FILE)
set_layer_values

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $::env(REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
say "band report: $level_name, [file tail $::env(LAYOUT_DB)]"

# West band
# Cells and free area beside the tag banks, between the core's west edge and the band's
# east edge, without the macros and their row halos
set band_x2 [expr {[$core xMin] + round($west_band_width * $dbu)}]
set band_area [expr {[um [expr {$band_x2 - [$core xMin]}]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin], [$core xMin])}]
  set x2 [expr {min([$box xMax], $band_x2)}]
  if {$x2 <= $x1} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {round($macro_row_halo * $dbu)}]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set x2 [expr {min([$box xMax] + $halo, $band_x2)}]
    set macro_area [expr {$macro_area + [um [expr {$x2 - $x1}]] * [um [expr {[$box dy] + 2 * $halo}]]}]
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [expr {$x2 - $x1}]] * [um [$box dy]]}]
    incr cell_count
  }
}
set free_area [expr {$band_area - $macro_area}]
say [format "west band: %.1f um wide, %.0f um2 beside the tag banks, %d cells of %.0f um2, density %.1f%%" \
  $west_band_width $free_area $cell_count $cell_area [expr {100 * $cell_area / $free_area}]]

# M6 across the bank field
# The nets whose global routes cross a vertical line through the middle of each macro
# column on M6, against the M6 tracks over that column's macros. Global routing is run
# here as the route stage starts it, on the database given.
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -congestion_report_file [file rootname $::env(REPORT)]_congestion.rpt
  set guides [file rootname $::env(REPORT)].guide
  write_guides $guides

  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne [lindex $sram_masters 0]} {
      continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {![dict exists $columns $key]} {
      dict set columns $key [list [$box xMax] [$box yMin] [$box yMax] 0]
    }
    lassign [dict get $columns $key] x2 y1 y2 count
    dict set columns $key [list $x2 [expr {min($y1, [$box yMin])}] [expr {max($y2, [$box yMax])}] [incr count]]
  }
  set m6 [$tech findLayer M6]
  set m6_pitch [um [$m6 getPitch]]

  set crossings [dict create]
  set channel [open $guides]
  set net ""
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
      set net $line
      continue
    }
    if {[llength $fields] != 5 || [lindex $fields 4] ne "M6"} {
      continue
    }
    lassign $fields x1 y1 x2 y2
    dict for {key column} $columns {
      lassign $column column_x2 column_y1 column_y2
      set middle [expr {($key + $column_x2) / 2}]
      if {$x1 < $middle && $x2 > $middle && $y2 > $column_y1 && $y1 < $column_y2} {
        dict lappend crossings $key $net
      }
    }
  }
  close $channel

  foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] x2 y1 y2 count
    set tracks [expr {int([um [expr {$y2 - $y1}]] / $m6_pitch)}]
    set used [expr {[dict exists $crossings $key] ? [llength [dict get $crossings $key]] : 0}]
    set nets [expr {[dict exists $crossings $key] ? [llength [lsort -unique [dict get $crossings $key]]] : 0}]
    say [format "M6 over the column at x %.1f um (%d macros, %.1f um tall): %d guides of %d nets across %d tracks, %.1f%%" \
      [um $key] $count [um [expr {$y2 - $y1}]] $used $nets $tracks [expr {100.0 * $used / $tracks}]]
  }
}
close $report
