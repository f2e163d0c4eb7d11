# Scan chains by location, after a first global placement

set block [ord::get_db_block]

# The clock port behind a register's clock pin, through buffers and clock gates
proc clock_source {iterm} {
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
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the tie and buffers that drove a port before stitching, once nothing reads them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[set input [$inst findITerm A]] ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The clock gate or port that drives a register's clock pin, through buffers
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock and by branch
set branches [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {core_clk ring_clk}} {
    error "scan flop [$inst getName] has no clock port behind it (found '$source')"
  }
  lassign [$inst getLocation] x y
  dict update branches $source clock {
    dict lappend clock [clock_branch [$inst findITerm CLK]] [list $inst $x $y]
  }
}

# Chain order
# Each clock gate's registers stay together, because a flop behind one gate and the
# next flop behind another differ by the two branches' insertion delays, and the
# direct QN to SI hop then needs hold buffers. The branches follow one another from
# west to east by their centroid, and the flops of a branch run up and down in
# columns of scan_column_width, so that each hop stays short. The order is then cut
# into chains of equal length.
proc branch_order {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set column_width [expr {round($::scan_column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {([lindex $flop 1] - $x_min) / $column_width}] $flop
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [dict get $columns $column]]
  }
  return $order
}

proc clock_order {branches} {
  set keyed {}
  dict for {branch flops} $branches {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend keyed [list $branch [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
    lappend order {*}[branch_order [dict get $branches [lindex $entry 0]]]
  }
  return $order
}

set core_flops [clock_order [dict get $branches core_clk]]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
dict set chains $ring_scan_chain [clock_order [dict get $branches ring_clk]]
puts [format "scan_stitch: %d core branches, %d ring branches" \
  [dict size [dict get $branches core_clk]] [dict size [dict get $branches ring_clk]]]

# Stitching
foreach chain [lsort -integer [dict keys $chains]] {
  set flops {}
  foreach entry [dict get $chains $chain] {
    lappend flops [lindex $entry 0]
  }
  if {[llength $flops] < 2} {
    error "scan chain $chain holds [llength $flops] flops"
  }

  # A chain that ends on a synchronizer's first stage would capture a metastable value
  # into scan_out, so such a flop trades places with the one before it.
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k > 0 && [string match $sync_first_stage_pattern [[lindex $flops $k] getName]]} {incr k -1} {}
  if {$k != $last} {
    set tail [lindex $flops $k]
    set flops [lreplace $flops $k $k]
    lappend flops $tail
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $input_net
    set input_net [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_drivers $old_net
  }
  $scan_out connect $input_net
  puts [format "scan_stitch: chain %2d, %5d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
