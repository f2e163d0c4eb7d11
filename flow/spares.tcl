# Spare cell clusters, for later metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um_to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Keep-out boxes
# Macros with their row halo, the sensor with its halo, the bank channels, which are
# the gaps between two macros that face each other at the same height, and the strips
# of port registers along the west and east edges
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq $sensor_master ? $sensor_halo : $macro_row_halo}]
  lappend keepouts [list [expr {[$box xMin] - [um_to_dbu $halo]}] [expr {[$box yMin] - [um_to_dbu $halo]}] \
    [expr {[$box xMax] + [um_to_dbu $halo]}] [expr {[$box yMax] + [um_to_dbu $halo]}]]
  if {[[$inst getMaster] getName] ne $sensor_master} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
set channel_boxes {}
foreach left $macros {
  foreach right $macros {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$ly0 == $ry0 && $gap > [um_to_dbu [expr {$bank_channel_width / 2}]] && $gap <= [um_to_dbu [expr {$bank_channel_width * 1.5}]]} {
      lappend channel_boxes [list $lx1 $ly0 $rx0 $ly1]
      incr channels
    }
  }
}

# Channels of stacked macros are joined across the gaps between the macros.
set joined 1
while {$joined} {
  set joined 0
  foreach box $channel_boxes {
    foreach other $channel_boxes {
      lassign $box x0 y0 x1 y1
      lassign $other ox0 oy0 ox1 oy1
      if {$box ne $other && $x0 == $ox0 && $x1 == $ox1 && $oy0 >= $y1 && $oy0 - $y1 <= [um_to_dbu $spare_keepout]} {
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
set keepouts [concat $keepouts $channel_boxes]
lassign $spare_port_strips west_strip east_strip
lappend keepouts [list [$core xMin] [$core yMin] [expr {[$core xMin] + [um_to_dbu $west_strip]}] [$core yMax]]
lappend keepouts [list [expr {[$core xMax] - [um_to_dbu $east_strip]}] [$core yMin] [$core xMax] [$core yMax]]
puts "spares: [llength $macros] macros, $channels bank channels in [llength $channel_boxes] columns, the sensor and the port register strips kept out"

# Candidate points
# A grid over the core, without the points near a keep-out or the core edge
set pitch [um_to_dbu $spare_grid_pitch]
set keepout [um_to_dbu $spare_keepout]
set candidates {}
for {set x [expr {[$core xMin] + $keepout}]} {$x <= [$core xMax] - $keepout} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $keepout}]} {$y <= [$core yMax] - $keepout} {incr y $pitch} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $keepout && $x < $x1 + $keepout && $y > $y0 - $keepout && $y < $y1 + $keepout} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spares: [llength $candidates] candidate points at $spare_grid_pitch um"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point points} {
  set best {}
  set best_distance {}
  foreach other $points {
    set d [distance $point $other]
    if {$best_distance eq {} || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc in_channel {point} {
  foreach box $::channel_boxes {
    lassign $box x0 y0 x1 y1
    if {[lindex $point 0] >= $x0 && [lindex $point 0] <= $x1 && [lindex $point 1] >= $y0 && [lindex $point 1] <= $y1} {
      return 1
    }
  }
  return 0
}

# The free point nearest to a point at which a region of the given half sizes overlaps
# no keep-out and no region placed before it
proc clear_region_centre {point half_width half_height} {
  foreach candidate [lsort -integer -index 0 [lmap other $::candidates {list [distance $point $other] $other}]] {
    lassign [lindex $candidate 1] x y
    set clear 1
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x $y]
    }
  }
  error "spares: no free place for a region of [expr {2.0 * $half_width / $::dbu}] x [expr {2.0 * $half_height / $::dbu}] um"
}

# Registers of each control group
set group_registers [dict create]
set group_instances [dict create]
foreach {group patterns excluded} $spare_groups {
  dict set group_registers $group {}
  dict set group_instances $group {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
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
      dict lappend group_registers $group [$inst getLocation]
      dict lappend group_instances $group $inst
      break
    }
  }
}

# Control registers out of the bank channels
# The registers of these groups that the first placement put in a bank channel move
# into a region of the standard-cell area at the nearest free point to their centroid,
# where a cluster can stand beside them. The timing-driven placement then keeps them
# in the region and places their logic around them.
foreach group $spare_region_groups {
  set inside {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $group_instances $group] point [dict get $group_registers $group] {
    if {[in_channel $point]} {
      lappend inside $inst
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
  }
  if {[llength $inside] == 0} {
    continue
  }
  lassign [nearest [list [expr {round($sum_x / [llength $inside])}] [expr {round($sum_y / [llength $inside])}]] $candidates] centre
  lassign $centre x y
  lassign $spare_region_size width height
  set half_width [expr {[um_to_dbu $width] / 2}]
  set half_height [expr {[um_to_dbu $height] / 2}]
  set region [odb::dbRegion_create $block ${group}_region]
  odb::dbBox_create $region [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]
  $region setRegionType $spare_region_type
  set members [odb::dbGroup_create $region ${group}_registers]
  foreach inst $inside {
    $members addInst $inst
    $inst setLocation $x $y
  }
  set points {}
  foreach inst [dict get $group_instances $group] {
    lappend points [$inst getLocation]
  }
  dict set group_registers $group $points
  puts [format "spares: %d %s registers moved out of the bank channels into a region at %.1f %.1f um" \
    [llength $inside] $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Takes the free candidate nearest to a point, and drops the candidates within the
# separation of it.
set separation [um_to_dbu $spare_separation]
proc take_place {point} {
  lassign [nearest $point $::candidates] place
  set free {}
  foreach other $::candidates {
    if {[distance $other $place] >= $::separation} {
      lappend free $other
    }
  }
  set ::candidates $free
  return $place
}

# Cluster places
# Each late group, and then each control group without a cluster near its centroid,
# gets a cluster at the centroid of its registers. Further
# clusters go, one by one, to the register of any group that lies farthest from every
# cluster, until the groups hold their share. A register in a bank channel counts only
# the distance beyond the nearest point outside the channel, since no cluster may come
# nearer to it than that. The rest go in the same way to the free
# point of the grid farthest from every cluster.
set places {}
set grid_points $candidates
set late_patterns [dict create]

# The placed registers that a late group's patterns match
proc late_group_registers {patterns excluded} {
  set registers {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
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
      lappend registers $inst
    }
  }
  return $registers
}

proc late_group_points {patterns excluded} {
  return [lmap inst [late_group_registers $patterns $excluded] {$inst getLocation}]
}

# The point with the least distance to all the others
proc middle_point {points} {
  set middle {}
  set least {}
  foreach point $points {
    set total 0
    foreach other $points {
      incr total [distance $point $other]
    }
    if {$least eq {} || $total < $least} {
      set middle $point
      set least $total
    }
  }
  return $middle
}

# Late control groups first
# Each takes the free point nearest to its middle register, the one with the least
# distance to all the others, so that the cluster stands beside most of the group even
# where the registers lie in two or three places.
foreach {group patterns excluded} $spare_late_groups {
  if {[dict exists $spare_late_regions $group]} {
    set registers [late_group_registers $patterns $excluded]
    if {[llength $registers] == 0} {
      error "spares: no register matches the $group late group"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [dict get $spare_late_regions $group] width height
    set half_width [expr {[um_to_dbu $width] / 2}]
    set half_height [expr {[um_to_dbu $height] / 2}]
    lassign [clear_region_centre [list [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]] \
      $half_width $half_height] x y
    set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
    lappend keepouts $box
    set region [odb::dbRegion_create $block ${group}_late_region]
    odb::dbBox_create $region {*}$box
    $region setRegionType $spare_region_type
    set members [odb::dbGroup_create $region ${group}_late_registers]
    foreach inst $registers {
      $members addInst $inst
      $inst setLocation $x $y
    }
    puts [format "spares: %d %s registers in a region of %.1f x %.1f um at %.1f %.1f um" [llength $registers] $group \
      $width $height [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set points [late_group_points $patterns $excluded]
  if {[llength $points] == 0} {
    error "spares: no register matches the $group late group"
  }
  set middle [middle_point $points]
  set place [take_place $middle]
  lappend places [list $group $place]
  dict set late_patterns $group [list $patterns $excluded]
  puts [format "spares: late group %s, %d registers, cluster %.1f um from the middle register" $group [llength $points] \
    [expr {double([distance $place $middle]) / $dbu}]]
}

set focus_registers {}
foreach {group patterns excluded} $spare_groups {
  set registers [dict get $group_registers $group]
  if {[llength $registers] == 0} {
    error "spares: no register matches the $group group"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $registers {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    set offset 0
    if {[in_channel $point]} {
      set offset [lindex [nearest $point $grid_points] 1]
    }
    lappend focus_registers [list $group $point $offset]
  }
  set centroid [list [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]]
  if {[lindex [nearest $centroid [lmap place $places {lindex $place 1}]] 1] > $separation} {
    lappend places [list $group [take_place $centroid]]
  }
}
while {[llength $places] < $spare_group_clusters} {
  set farthest {}
  set farthest_distance -1
  set cluster_points [lmap place $places {lindex $place 1}]
  foreach register $focus_registers {
    lassign $register group point offset
    set d [expr {[lindex [nearest $point $cluster_points] 1] - $offset}]
    if {$d > $farthest_distance} {
      set farthest $register
      set farthest_distance $d
    }
  }
  lappend places [list [lindex $farthest 0] [take_place [lindex $farthest 1]]]
}
while {[llength $places] < $spare_clusters} {
  set farthest {}
  set farthest_distance -1
  foreach point $candidates {
    set d [lindex [nearest $point [lmap place $places {lindex $place 1}]] 1]
    if {$d > $farthest_distance} {
      set farthest $point
      set farthest_distance $d
    }
  }
  if {$farthest eq {}} {
    error "spares: no free point left for cluster [llength $places]"
  }
  lappend places [list area [take_place $farthest]]
}

# Cells
# The cells of a cluster stand in a few rows from its point, on the sites, and stay fixed
# there while the logic is placed around them. Each input is tied low by one of the
# cluster's tie cells in turn, and the outputs stay open. Spares and their tie nets are
# kept from repair and resizing, and the chains were stitched before they were made.
set tie_master [$db findMaster $spare_tie_cell]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Fixed cells, the tap cells among them, along each row
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first x from the given one at which a cell of this width overlaps no fixed cell
proc free_x {x y width} {
  if {![dict exists $::fixed_spans $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::fixed_spans $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set x $x1
        set moved 1
      }
    }
  }
  return $x
}

proc row_orient {x y width} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return [$row getOrient]
    }
  }
  error "spares: no row holds a cell at [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] um"
}
# Puts a cluster's cells in rows from its point, clear of every fixed cell, and fixes them
proc place_cells {cells point} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign $point x0 y0
  set row_width [expr {$width / $::spare_cluster_rows}]
  set left [expr {[$::core xMin] + ($x0 - $row_width / 2 - [$::core xMin]) / $::site_width * $::site_width}]
  set bottom [expr {[$::core yMin] + ($y0 - [$::core yMin]) / $::row_height * $::row_height}]
  set x $left
  set y $bottom
  foreach inst $cells {
    if {$x - $left >= $row_width && $y < $bottom + ($::spare_cluster_rows - 1) * $::row_height} {
      set x $left
      set y [expr {$y + $::row_height}]
    }
    set cell_width [[$inst getMaster] getWidth]
    set x [free_x $x $y $cell_width]
    $inst setOrient [row_orient $x $y $cell_width]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend ::fixed_spans $y [list $x [expr {$x + $cell_width}]]
    incr x $cell_width
  }
}

set index 0
set late_clusters {}
foreach place $places {
  lassign $place group point
  set cluster [format "%sc%02d" $spare_prefix $index]
  set cells {}
  set ties {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${cluster}_tie_$tie]
    set net [odb::dbNet_create $block ${cluster}_low_$tie]
    [$inst findITerm L] connect $net
    lappend ties $net
    lappend cells $inst
  }
  set input 0
  foreach {kind cell count} $spare_cells {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties [expr {$input % $spare_ties}]]
          incr input
        }
      }
      lappend cells $inst
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }

  place_cells $cells $point
  if {$index < [dict size $late_patterns]} {
    lappend late_clusters [list $group $cluster $cells]
  }
  lassign $point x0 y0
  puts [format "spares: cluster %s for %s at %.1f %.1f um, %d cells" $cluster $group \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $cells]]
  incr index
}
global_connect

# Reach
# The distance along x plus y from each register of a group, and from each point of the
# grid, to the nearest cluster
set cluster_points [lmap place $places {lindex $place 1}]
foreach {group patterns excluded} $spare_groups {
  set reach {0 0}
  set counts {0 0}
  foreach point [dict get $group_registers $group] {
    set side [in_channel $point]
    lset reach $side [expr {max([lindex $reach $side], [lindex [nearest $point $cluster_points] 1])}]
    lset counts $side [expr {[lindex $counts $side] + 1}]
  }
  puts [format "spares: %s reach %.1f um over %d registers, %.1f um over %d in bank channels" $group \
    [expr {double([lindex $reach 0]) / $dbu}] [lindex $counts 0] [expr {double([lindex $reach 1]) / $dbu}] [lindex $counts 1]]
}
set reach 0
foreach point $grid_points {
  set reach [expr {max($reach, [lindex [nearest $point $cluster_points] 1])}]
}
puts [format "spares: standard-cell area reach %.1f um" [expr {double($reach) / $dbu}]]
puts "spares: [llength $places] clusters of [llength $cells] cells"
