# Spare cells of a layout, by cluster, with a list of every cell for the ECO stage

source $::env(FLOW_DIR)/settings.tcl

proc fail {message} {
  puts "spare report: $message"
  exit 1
}

foreach name {LAYOUT_DEF REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(LAYOUT_DEF)] || [file size $::env(LAYOUT_DEF)] == 0} {
  fail "cannot read $::env(LAYOUT_DEF)"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late groups, as name, patterns and excluded patterns
if {![info exists spare_late_groups] || [catch {llength $spare_late_groups} count] || $count == 0 || $count % 3 != 0} {
  fail "the settings give no late groups as name, patterns and excluded patterns"
}
if {![info exists spare_late_reach]} {
  fail "the settings have no spare_late_reach"
}

set kinds {}
foreach {kind master count} $spare_cells {
  lappend kinds $kind
}

# Cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp "^(${spare_prefix}c\\d+)_(\[a-z0-9\]+)_\\d+\$" $name -> cluster kind]} {
    fail "$name is not named as <cluster>_<kind>_<index>"
  }
  dict lappend clusters $cluster [list $name $inst $kind]
}
if {[dict size $clusters] == 0} {
  fail "$::env(LAYOUT_DEF) holds no spare cells"
}

# A spare is free while its inputs are on its own cluster's tie nets and its output
# is open.
proc is_free {inst ties} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set table [open $report_dir/spares.tsv w]
puts $table [join {name cluster kind master x_um y_um free} \t]
set lines {}
set header [format "%-10s %7s %7s %5s %4s" cluster x_um y_um cells free]
foreach kind $kinds {
  append header [format " %5s" $kind]
}
append header "  tie fanout"
lappend lines $header
set total_cells 0
set total_free 0
set free_cells {}
set total_kinds [dict create]
foreach cluster [lsort [dict keys $clusters]] {
  set cells [lsort -index 0 [dict get $clusters $cluster]]
  set ties {}
  set fanouts {}
  foreach cell $cells {
    lassign $cell name inst kind
    if {$kind eq "tie"} {
      set output [$inst findITerm L]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net eq "NULL"} {
        lappend fanouts "$name open"
        continue
      }
      lappend ties [$net getName]
      lappend fanouts [expr {[llength [$net getITerms]] - 1}]
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  set free_kinds [dict create]
  set free 0
  foreach cell $cells {
    lassign $cell name inst kind
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set is_free [expr {$kind ne "tie" && [is_free $inst $ties]}]
    if {$is_free} {
      dict incr free_kinds $kind
      dict incr total_kinds $kind
      incr free
      lappend free_cells [list $cluster $x $y]
    }
    puts $table [join [list $name $cluster $kind [[$inst getMaster] getName] \
      [format %.3f $x] [format %.3f $y] $is_free] \t]
  }
  set line [format "%-10s %7.1f %7.1f %5d %4d" $cluster [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] \
    [llength $cells] $free]
  foreach kind $kinds {
    append line [format " %5d" [expr {[dict exists $free_kinds $kind] ? [dict get $free_kinds $kind] : 0}]]
  }
  append line "  [join $fanouts { }]"
  lappend lines $line
  incr total_cells [llength $cells]
  incr total_free $free
}
close $table

set line [format "%-10s %7s %7s %5d %4d" total "" "" $total_cells $total_free]
foreach kind $kinds {
  append line [format " %5d" [expr {[dict exists $total_kinds $kind] ? [dict get $total_kinds $kind] : 0}]]
}
lappend lines $line

# Late groups
# A register belongs to the first late group that matches it, and the middle register
# has the least distance to the rest of its group. Distances run along x plus y to the
# nearest free spare cell, tie cells left out.
proc nearest_free {x y} {
  set best {}
  set best_cluster none
  foreach cell $::free_cells {
    lassign $cell cluster cell_x cell_y
    set d [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
    if {$best eq {} || $d < $best} {
      set best $d
      set best_cluster $cluster
    }
  }
  return [list $best_cluster $best]
}

set late_registers [dict create]
foreach {group patterns excluded} $spare_late_groups {
  dict set late_registers $group {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match ${spare_prefix}* $name]} {
    continue
  }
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
      set box [$inst getBBox]
      dict lappend late_registers $group [list [string map {\\ {}} $name] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
  }
}
set late_lines {}
lappend late_lines [format "%-20s %5s %8s %8s %-10s %8s %8s %8s  %s" group regs x_um y_um cluster distance median largest \
  "middle register"]
dict for {group registers} $late_registers {
  if {[llength $registers] == 0} {
    fail "no register matches the late group $group"
  }
  if {[llength $free_cells] == 0} {
    lappend late_lines [format "%-20s %5d %8s %8s %-10s" $group [llength $registers] - - none]
    continue
  }
  set middle {}
  set least {}
  foreach register $registers {
    lassign $register name x y
    set total 0.0
    foreach other $registers {
      set total [expr {$total + abs($x - [lindex $other 1]) + abs($y - [lindex $other 2])}]
    }
    if {$least eq {} || $total < $least} {
      set middle $register
      set least $total
    }
  }
  set distances [lsort -real [lmap register $registers {lindex [nearest_free [lindex $register 1] [lindex $register 2]] 1}]]
  set count [llength $distances]
  set half [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $distances $half]
  } else {
    set median [expr {([lindex $distances [expr {$half - 1}]] + [lindex $distances $half]) / 2.0}]
  }
  lassign $middle name x y
  lassign [nearest_free $x $y] cluster distance
  lappend late_lines [format "%-20s %5d %8.1f %8.1f %-10s %8.1f %8.1f %8.1f  %s" $group $count $x $y $cluster $distance \
    $median [lindex $distances end] $name]
}

set report [open $report_dir/clusters.txt w]
puts $report "Spare cells of [file tail $::env(LAYOUT_DEF)]: free cells by kind, at each cluster's centroid"
puts $report [join $lines \n]
puts $report ""
puts $report [format "Late groups: distance in um from the middle register (x_um, y_um) to the nearest free spare cell,\
  limit %.1f um, and its median and largest over the registers of the group" $spare_late_reach]
puts $report [join $late_lines \n]
close $report
puts "spare report: [dict size $clusters] clusters, $total_cells cells, $total_free free, in $report_dir"
