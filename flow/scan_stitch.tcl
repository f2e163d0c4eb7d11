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

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  switch -- $source {
    core_clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it (found '$source')" }
  }
}

# Chain order
# Core flops are cut into vertical strips of equal count, one a chain. Each chain runs
# down the west half of its strip and up the east half, so that it starts and ends near
# the north edge, where the scan pins are.
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  dict set chains $chain [concat $down $up]
}
set half [expr {[llength $ring_flops] / 2}]
set ring_flops [lsort -real -index 1 $ring_flops]
dict set chains $ring_scan_chain [concat \
  [lsort -real -decreasing -index 2 [lrange $ring_flops 0 [expr {$half - 1}]]] \
  [lsort -real -increasing -index 2 [lrange $ring_flops $half end]]]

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
