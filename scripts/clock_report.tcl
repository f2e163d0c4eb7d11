# Clock branch insertion delays and hold cells by class, for one stage of the layout

source $::env(FLOW_DIR)/settings.tcl

proc fail {message} {
  puts "clock report: $message"
  exit 1
}

# Inputs
foreach name {STAGE REPORT_DIR SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage $::env(STAGE)
set report_dir $::env(REPORT_DIR)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set inputs [list $results_dir/$stage.odb $::env(SDC_FILE) $sensor_slow_lib $sensor_fast_lib]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}
file mkdir $report_dir

# Design
# Hold is timed as the route stage repaired it, with the shift paths free.
set ::clock_tree_built 1
load_stage $stage
time_shift_paths
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  read_constraints $::env(SDC_FILE)
  time_shift_paths
  set_propagated_clock [all_clocks]
  set parasitics "extracted, [file tail $spef]"
} else {
  set_wire_rc -clock -layer $cts_clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Timer names carry no escapes.
proc plain {name} {
  string map {\\ {}} $name
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock tree by gate
# Each clock is followed from its port through buffers and gates. A sink belongs
# to the nearest gate above it, or to the trunk where there is none.
array set branch_of {}
array set gate_parent {}
array set gate_children {}
set sinks {}
set other_loads {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      fail "clock $clock_name has no port [get_full_name $source]"
    }
    set trunk "$clock_name trunk"
    set queue [list [list [$bterm getNet] $trunk]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net branch
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
          lappend queue [list [[output_iterm $inst] getNet] $branch]
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
          set gate [$inst getName]
          set gate_parent($gate) $branch
          lappend gate_children($branch) $gate
          lappend queue [list [[$inst findITerm GCLK] getNet] $gate]
        } elseif {[$master getName] in $sram_masters} {
          lappend sinks [list [pin_name $iterm] SRAM $branch $clock_name]
        } elseif {[$master getName] eq $sensor_master} {
          lappend sinks [list [pin_name $iterm] sensor $branch $clock_name]
        } elseif {[get_property [get_pins [pin_name $iterm]] is_register_clock]} {
          lappend sinks [list [pin_name $iterm] flop $branch $clock_name]
        } else {
          lappend other_loads "[pin_name $iterm] ($branch)"
          continue
        }
        set branch_of([plain [$inst getName]]) $branch
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![info exists gate_parent([$inst getName])]} {
    fail "clock gate [$inst getName] is not reached from any clock port"
  }
}
if {[llength $sinks] == 0} {
  fail "no clock sinks found"
}

# Hold cells
# Repair names its cells hold*. Any delay cell is counted as well, since only hold
# repair may use them, but the spare cells are not.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match hold* [$inst getName]] || [string match HB*xp67_* [[$inst getMaster] getName]]} {
    lappend hold_cells $inst
  }
}

# Chain of each hold cell
# Back through buffers and delay cells to the driver, and forward through them
# to the sinks, which are the first other cell pins or output ports.
set class_names {
  input "input ports"
  sram "SRAM inputs"
  scan "scan inputs (SI)"
  branches "between branches"
  same "same branch"
  output "output ports"
  untimed "no hold path"
}
set class_order [dict keys $class_names]
foreach class $class_order {
  set class_cells($class) {}
  set class_any($class) 0
  set class_sinks($class) {}
}
set port_cells {}
set branch_pairs {}

# Worst hold path at FF through the given objects, as {slack options start end}
proc hold_path {options} {
  set ends [find_timing_paths -path_delay min -corner fast {*}$options]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] $options [get_property $end startpoint] [get_property $end endpoint]]
}

foreach inst $hold_cells {
  set out_pin [get_pins [pin_name [output_iterm $inst]]]

  set start_port ""
  set current $inst
  while {1} {
    set net [[input_iterm $current] getNet]
    if {[llength [$net getBTerms]] > 0} {
      set start_port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set current [$driver getInst]
  }

  set loads {}
  set queue [list [[output_iterm $inst] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[output_iterm [$iterm getInst]] getNet]
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }

  # Class of each sink
  # A chain from an input port serves that port alone, so one path through the cell
  # stands for all its sinks. Any other sink is classed by the worst hold path at FF
  # through the cell and that sink, which gives the launch and capture registers.
  set found {}
  if {$start_port ne ""} {
    set path [hold_path [list -through $out_pin]]
    foreach load $loads {
      lassign $load kind object
      set sink [expr {$kind eq "port" ? $object : [pin_name $object]}]
      dict lappend found input [list $sink $path $start_port]
    }
    set loads {}
  }
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      set sink $object
      set path [hold_path [list -through $out_pin -to [get_ports $object]]]
    } else {
      set sink [pin_name $object]
      set path [hold_path [list -through $out_pin -through [get_pins $sink]]]
    }
    set port ""
    if {[llength $path] == 0} {
      set class untimed
    } else {
      lassign $path slack options from to
      set to_name [get_full_name $to]
      if {[get_property $from is_port]} {
        set class input
        set port [get_full_name $from]
      } elseif {[get_property $to is_port]} {
        set class output
        set port $to_name
      } elseif {[get_property [get_property $to instance] ref_name] in $sram_masters} {
        set class sram
      } elseif {[lindex [split $to_name /] end] eq "SI"} {
        set class scan
      } else {
        set launch [plain [get_full_name [get_property $from instance]]]
        set capture [plain [get_full_name [get_property $to instance]]]
        if {![info exists branch_of($launch)] || ![info exists branch_of($capture)]} {
          fail "no clock branch for the hold path from $launch to $capture"
        }
        set class [expr {$branch_of($launch) eq $branch_of($capture) ? "same" : "branches"}]
        if {$class eq "branches"} {
          dict incr branch_pairs "$branch_of($launch) -> $branch_of($capture)"
        }
      }
    }
    dict lappend found $class [list $sink $path $port]
  }
  if {[dict size $found] == 0} {
    dict set found untimed [list [list "" {} ""]]
  }

  # The cell counts under its first class, and keeps the worst path of that class.
  set primary ""
  foreach class $class_order {
    if {![dict exists $found $class]} {
      continue
    }
    incr class_any($class)
    set worst {}
    foreach item [dict get $found $class] {
      lassign $item sink path port
      if {$sink ne ""} {
        lappend class_sinks($class) $sink
      }
      if {[llength $path] > 0 && ([llength $worst] == 0 || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
        set worst_port $port
      }
    }
    if {$primary eq ""} {
      set primary $class
      lappend class_cells($class) [list $inst {*}[lrange $worst 0 1]]
      if {$class in {input output} && [llength $worst] > 0} {
        regsub {\[[0-9]+\]$} $worst_port {} bus
        dict incr port_cells [list $class $bus]
      }
    }
  }
}

# Gate pairs of the cells between branches, most cells first
set out [open $report_dir/${stage}_branch_pairs.txt w]
puts $out "Launch and capture branches of the sinks between branches, $stage, written by scripts/clock_report.tcl"
foreach {pair cells} [lsort -stride 2 -index 1 -integer -decreasing $branch_pairs] {
  puts $out [format "%5d  %s" $cells $pair]
}
close $out

# Worst path of each class
set paths_file $report_dir/${stage}_hold_paths.txt
set out [open $paths_file w]
puts $out "Worst hold path at FF of each hold cell class, $stage, written by scripts/clock_report.tcl"
close $out
set worst_cell {}
foreach class $class_order {
  set worst {}
  foreach item $class_cells($class) {
    if {[llength $item] == 3 && ([llength $worst] == 0 || [lindex $item 1] < [lindex $worst 1])} {
      set worst $item
    }
  }
  dict set worst_cell $class $worst
  if {[llength $worst] == 0} {
    continue
  }
  lassign $worst inst slack options
  set out [open $paths_file a]
  puts $out "\n[dict get $class_names $class]: [plain [$inst getName]]"
  close $out
  report_checks -path_delay min -corner fast {*}$options -format full_clock_expanded -fields {fanout} -digits 1 >> $paths_file
}

# Hold table
set lines {}
lappend lines "Hold cells by the path that they serve, $stage ([llength $hold_cells] cells, parasitics $parasitics), written by scripts/clock_report.tcl"
lappend lines "Paths are timed at FF with scan_en free, as hold repair timed them."
lappend lines "A cell counts once, under the first class of its sinks in this order, and the next column counts"
lappend lines "every cell with a sink of the class. Sinks are distinct pins or ports. The worst slack is that of"
lappend lines "the hold path at FF through the cell and a sink of the class."
lappend lines ""
lappend lines [format "%-20s %7s %9s %7s  %-11s %s" class cells "any sink" sinks "worst slack" "worst cell"]
set total 0
foreach class $class_order {
  set count [llength $class_cells($class)]
  incr total $count
  set worst [dict get $worst_cell $class]
  set slack [expr {[llength $worst] == 0 ? "-" : [format %.1f [lindex $worst 1]]}]
  set name [expr {[llength $worst] == 0 ? "-" : [plain [[lindex $worst 0] getName]]}]
  lappend lines [format "%-20s %7d %9d %7d  %-11s %s" [dict get $class_names $class] $count \
    $class_any($class) [llength [lsort -unique $class_sinks($class)]] $slack $name]
}
lappend lines [format "%-20s %7d" total $total]
lappend lines ""
lappend lines "Cells of the port classes by port"
foreach key [lsort [dict keys $port_cells]] {
  lappend lines [format "  %-20s %-20s %7d" [dict get $class_names [lindex $key 0]] [lindex $key 1] [dict get $port_cells $key]]
}
set hold_table [join $lines \n]

# Clock arrivals
# Arrivals are nominal, without the OCV derates, so that a branch's range is its own
# spread and not the derate's. The rising edge is taken, since every sink is rising-edge.
unset_timing_derate
array set arrival {}
foreach sink $sinks {
  lassign $sink pin kind branch clock_name
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock_name \\^\\) r \\S+:(\[-0-9.\]+)" $text -> late]} {
      fail "no rising arrival of $clock_name at $pin in: $text"
    }
    set arrival($pin,$scene) $late
  }
}

# One row of figures over a list of sinks
proc branch_row {members} {
  set row {}
  foreach scene {slow fast} {
    set values [lmap sink $members {set ::arrival([lindex $sink 0],$scene)}]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend row [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
  }
  return $row
}

proc kinds_of {members} {
  set kinds {}
  foreach kind {flop SRAM sensor} name {flops SRAM sensor} {
    if {[lsearch -exact -index 1 $members $kind] >= 0} {
      lappend kinds $name
    }
  }
  return [join $kinds ", "]
}

set row_format "%-66s %-20s %6s %-14s %5s %7s %7s %7s %7s %7s %7s"
proc row_line {name parent members children} {
  set figures [lrepeat 6 -]
  if {[llength $members] > 0} {
    set figures [lmap value [branch_row $members] {format %.1f $value}]
  }
  set name [plain $name]
  set parent [plain $parent]
  return [format $::row_format $name $parent [llength $members] [kinds_of $members] $children {*}$figures]
}

set lines {}
lappend lines "Clock insertion delay by branch, $stage (parasitics $parasitics), written by scripts/clock_report.tcl"
lappend lines "Rising-edge arrivals at the sinks in ps, nominal (no OCV derate). SS is corner slow, FF corner fast."
lappend lines "A sink belongs to the nearest gate above it, or to the trunk where there is none."
lappend lines ""
set header [format $row_format gate parent sinks kinds gates "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
lappend lines $header

# Rows by gate
foreach gate [lsort [array names gate_parent]] {
  set members [lsearch -all -inline -index 2 -exact $sinks $gate]
  set children [expr {[info exists gate_children($gate)] ? [llength $gate_children($gate)] : 0}]
  lappend lines [row_line $gate $gate_parent($gate) $members $children]
}

# Rows by group
# The trunk's sinks are grouped by top-level instance, and the SRAM clock pins,
# which each have a gate of their own, by macro group.
lappend lines ""
lappend lines [format $row_format "ungated and SRAM groups" clock sinks kinds gates "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
set groups {}
foreach sink $sinks {
  lassign $sink pin kind branch clock_name
  if {$kind eq "SRAM"} {
    regsub -all {\\\[[0-9]+\\\]} [file dirname $pin] {[*]} group
    dict lappend groups [list "SRAM $group" $clock_name] $sink
  } elseif {$branch eq "$clock_name trunk"} {
    set top [lindex [split $pin ./] 0]
    dict lappend groups [list "trunk $top" $clock_name] $sink
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key group clock_name
  set members [dict get $groups $key]
  set figures [lmap value [branch_row $members] {format %.1f $value}]
  lappend lines [format $row_format [plain $group] $clock_name [llength $members] [kinds_of $members] - {*}$figures]
}

# Spread by clock
# The branch means are those of every gate with sinks of its own, and of the trunk.
lappend lines ""
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set members [lsearch -all -inline -index 3 -exact $sinks $clock_name]
  if {[llength $members] == 0} {
    continue
  }
  set overall [branch_row $members]
  set means {}
  foreach branch [lsort -unique [lmap sink $members {lindex $sink 2}]] {
    lappend means [list $branch {*}[branch_row [lsearch -all -inline -index 2 -exact $members $branch]]]
  }
  set register_means {}
  foreach mean $means {
    set branch_sinks [lsearch -all -inline -exact -index 2 $members [lindex $mean 0]]
    if {[lsearch -exact -index 1 $branch_sinks SRAM] < 0} {
      lappend register_means $mean
    }
  }
  set sets [list "branch means" $means]
  if {[llength $register_means] > 0 && $register_means ne $means} {
    lappend sets "branch means without SRAMs" $register_means
  }

  # A row of means leads with the branch name, so its mean sits where the row of
  # the whole clock has its maximum.
  foreach low_index {0 3} label {SS FF} {
    set high_index [expr {$low_index + 2}]
    set mean_index $high_index
    lappend lines [format "%s %s: %d sinks from %.1f to %.1f ps, spread %.1f ps" $clock_name $label [llength $members] \
      [lindex $overall $low_index] [lindex $overall $high_index] \
      [expr {[lindex $overall $high_index] - [lindex $overall $low_index]}]]
    foreach {what set} $sets {
      set by_mean [lsort -real -index $mean_index $set]
      set low [lindex $by_mean 0]
      set high [lindex $by_mean end]
      lappend lines [format "  %d %s from %.1f to %.1f ps, spread %.1f ps (%s to %s)" [llength $set] $what \
        [lindex $low $mean_index] [lindex $high $mean_index] [expr {[lindex $high $mean_index] - [lindex $low $mean_index]}] \
        [plain [lindex $low 0]] [plain [lindex $high 0]]]
    }
  }
}
if {[llength $other_loads] > 0} {
  lappend lines ""
  lappend lines "Clock nets also reach [llength $other_loads] pins that are no sinks: [join [lrange $other_loads 0 9] {, }]"
}
set branch_table [join $lines \n]

# Reports
foreach {name text} [list branches $branch_table hold $hold_table] {
  set out [open $report_dir/${stage}_$name.txt w]
  puts $out $text
  close $out
  puts $text
  puts ""
}
puts "clock report: $report_dir/${stage}_branches.txt, ${stage}_hold.txt, ${stage}_hold_paths.txt"
