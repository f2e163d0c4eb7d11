# Late spare clusters after the timing-driven placement
# The registers move in the timing-driven placement, and a late group can leave its
# cluster behind when its logic pulls it apart. Each late cluster moves to the free
# point nearest to its group's middle register as now placed, and the legalization
# that follows makes room for it.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set index 0
foreach late $late_clusters {
  lassign $late group cluster cells
  lassign [dict get $late_patterns $group] patterns excluded
  set middle [middle_point [late_group_points $patterns $excluded]]

  foreach inst $cells {
    set box [$inst getBBox]
    set spans {}
    foreach span [dict get $fixed_spans [$box yMin]] {
      if {$span ne [list [$box xMin] [$box xMax]]} {
        lappend spans $span
      }
    }
    dict set fixed_spans [$box yMin] $spans
    $inst setPlacementStatus PLACED
  }

  set others [lreplace [lmap place $places {lindex $place 1}] $index $index]
  set free {}
  foreach point $grid_points {
    if {[lindex [nearest $point $others] 1] >= $separation} {
      lappend free $point
    }
  }
  lassign [nearest $middle $free] point distance
  place_cells $cells $point
  lset places $index 1 $point
  puts [format "spares: late cluster %s for %s at %.1f %.1f um, %.1f um from the middle register" $cluster $group \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] [expr {double($distance) / $dbu}]]

  # Stop where the floorplan check would fail: the nearest cell of the cluster other
  # than its ties, centre to centre, beyond the late reach of the middle register
  foreach register [late_group_registers $patterns $excluded] {
    if {[$register getLocation] eq $middle} {
      set middle_centre [center_of $register]
      break
    }
  }
  set reach {}
  foreach inst $cells {
    if {[string match *_tie_* [$inst getName]]} {
      continue
    }
    set d [distance $middle_centre [center_of $inst]]
    if {$reach eq {} || $d < $reach} {
      set reach $d
    }
  }
  if {$reach > [um_to_dbu $spare_late_reach]} {
    error [format "spares: the late cluster for %s stands %.1f um from its middle register, over %.1f um" $group \
      [expr {double($reach) / $dbu}] $spare_late_reach]
  }
  incr index
}
