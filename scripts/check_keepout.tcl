# Holds the routed wires and vias of M1 to M5 out of the sensor and its halo
source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Targets
set target_halo 4.0
set target_blocked_layers {M1 M2 M3 M4 M5}
set shown_shapes 20

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Sensor and halo
set sensor [$block findInst $sensor_instance]
if {$sensor eq "NULL"} {
  puts "KEEPOUT FAIL: no sensor instance $sensor_instance in $::env(LAYOUT_DEF)"
  exit 1
}
set sensor_box [$sensor getBBox]
set halo [expr {round($target_halo * $dbu)}]
set halo_x1 [expr {[$sensor_box xMin] - $halo}]
set halo_y1 [expr {[$sensor_box yMin] - $halo}]
set halo_x2 [expr {[$sensor_box xMax] + $halo}]
set halo_y2 [expr {[$sensor_box yMax] + $halo}]
puts "keepout: sensor and halo from ([um $halo_x1], [um $halo_y1]) to ([um $halo_x2], [um $halo_y2]) um"

# Checked layers
# A cut layer counts when both of its metals are blocked, so V1 to V4 are checked
# and of a V5 via only its M5 pad.
set checked [dict create]
foreach name $target_blocked_layers {
  dict set checked $name 1
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
      && [dict exists $checked [[$layer getLowerLayer] getName]] && [dict exists $checked [[$layer getUpperLayer] getName]]} {
    dict set checked [$layer getName] 1
  }
}
puts "keepout: checked layers [lsort [dict keys $checked]]"

set found {}
set by_layer [dict create]
set by_net [dict create]

proc record {net kind layer x1 y1 x2 y2} {
  if {![dict exists $::checked $layer]} {
    return
  }
  if {$x1 >= $::halo_x2 || $x2 <= $::halo_x1 || $y1 >= $::halo_y2 || $y2 <= $::halo_y1} {
    return
  }
  lappend ::found "net $net: $layer $kind from ([um $x1], [um $y1]) to ([um $x2], [um $y2]) um"
  dict incr ::by_layer $layer
  dict incr ::by_net $net
}

# A via's boxes on the checked layers, placed at its origin
proc record_via {net via x y} {
  foreach box [$via getBoxes] {
    record $net via [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

proc find_via {name} {
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [$::tech findVia $name]
  }
  return $via
}

# Special nets
# None is exempt. VDD_SENSOR and VSS reach the sensor's M7 pins from the M8 straps
# above it, and the M5 straps and the rails stop short of the halo.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        record_via [$net getName] $via $x $y
      } else {
        record [$net getName] wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Widths of the default and non-default rules
set default_width [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set default_width [$layer getName] [$layer getWidth]
  }
}
set rule_width [dict create]
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      dict set rule_width [$rule getName] [$layer getName] [$layer_rule getWidth]
    }
  }
}

# Signal nets
# The database gives no wire shapes to a script, so the routes are read from the
# DEF itself. Each statement has a layer, points and vias on one line, and a wire
# reaches half its width past each end point unless the point gives its own extension.
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
set statements 0
set net ""
set rule ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net]} {
    set net [string map {\\ {}} $net]
    set rule ""
  }
  regexp {\+ NONDEFAULTRULE (\S+)} $line -> rule
  if {![regexp {(?:^|\s)(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(.*)$} $line -> layer rest]} {
    continue
  }
  incr statements
  set taper [regexp {^ TAPER} $rest]
  set width [dict get $default_width $layer]
  if {$rule ne "" && !$taper && [dict exists $rule_width $rule $layer]} {
    set width [dict get $rule_width $rule $layer]
  }
  set half [expr {$width / 2}]
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $rest]
  set last {}
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set values {}
      while {[set token [lindex $tokens [incr index]]] ne ")"} {
        lappend values $token
      }
      lassign $values x y extension
      if {$x eq "*"} {
        set x [lindex $last 0]
      }
      if {$y eq "*"} {
        set y [lindex $last 1]
      }
      if {$extension eq ""} {
        set extension $half
      }
      set point [list $x $y $extension]
      if {[llength $last] > 0} {
        lassign $last x0 y0 extension0
        if {$x0 == $x} {
          record $net wire $layer [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $extension0 : $extension)}] \
            [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $extension0)}]
        } else {
          record $net wire $layer [expr {min($x0, $x) - ($x0 < $x ? $extension0 : $extension)}] [expr {$y - $half}] \
            [expr {max($x0, $x) + ($x0 < $x ? $extension : $extension0)}] [expr {$y + $half}]
        }
      }
      set last $point
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
      lassign $last x y
      record $net patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
      incr index 6
    } elseif {$token in {TAPER VIRTUAL ;} || [string is integer -strict $token]} {
      continue
    } elseif {$token in {MASK STYLE TAPERRULE}} {
      incr index
    } else {
      set via [find_via $token]
      if {$via eq "NULL"} {
        puts "KEEPOUT FAIL: net $net uses via $token, which the DEF and LEF do not define"
        exit 1
      }
      lassign $last x y
      record_via $net $via $x $y
    }
  }
}
close $def

# Verdict
puts "keepout: $statements routing statements read"
if {$statements == 0} {
  puts "KEEPOUT FAIL: $::env(LAYOUT_DEF) holds no routed signal wires"
  exit 1
}
foreach shape [lrange $found 0 [expr {$shown_shapes - 1}]] {
  puts "keepout: $shape"
}
if {[llength $found] > $shown_shapes} {
  puts "keepout: [expr {[llength $found] - $shown_shapes}] more shapes not listed"
}
dict for {net count} $by_net {
  puts "keepout: net $net has $count shapes in the halo"
}
if {[llength $found] > 0} {
  set layers {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend layers "$layer [dict get $by_layer $layer]"
  }
  puts "KEEPOUT FAIL: [llength $found] shapes of [llength [dict keys $by_net]] nets in the sensor halo ([join $layers {, }])"
  exit 1
}
puts "KEEPOUT PASS: no wire or via of [join $target_blocked_layers {, }] in the sensor or its $target_halo um halo"
