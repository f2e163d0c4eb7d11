# Clock branch insertion delays, hold cells by class and place, and the tree leaves, for one stage of the layout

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
set tree_buffers {}
set leaf_nets {}
array set sink_level {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      fail "clock $clock_name has no port [get_full_name $source]"
    }
    set trunk "$clock_name trunk"
    set queue [list [list [$bterm getNet] $trunk 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net branch level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
          lappend tree_buffers [list $inst $branch]
          lappend queue [list [[output_iterm $inst] getNet] $branch [expr {$level + 1}]]
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
          set gate [$inst getName]
          set gate_parent($gate) $branch
          lappend gate_children($branch) $gate
          lappend queue [list [[$inst findITerm GCLK] getNet] $gate [expr {$level + 1}]]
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
        if {[info exists sink_level([pin_name $iterm])] || [is_buffer $inst] || [string match ICG* [$master getName]]} {
          continue
        }
        set sink_level([pin_name $iterm]) $level
        dict lappend leaf_nets $net [list $iterm $branch]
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
      set hold_class($inst) $class
      set hold_end($inst) [expr {[llength $worst] == 0 ? "" : [get_full_name [lindex $worst 3]]}]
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

# Areas of the floorplan
# Spare clusters and regions come from a DEF, this stage's own unless AREA_DEF names
# another, so that a layout without spares can be read against the areas of one with
# them. A cell is near a cluster within 5 um of the cluster's cells.
proc def_cells {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set scale 1.0
  if {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    set scale [expr {double($::dbu) / $units}]
  }
  set cells {}
  set regions {}
  foreach line [split $text \n] {
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
      lappend cells [list $name $master [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    } elseif {[regexp {^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> name x0 y0 x1 y1]} {
      lappend regions $name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    }
  }
  return [list $cells $regions]
}

proc master_size {name} {
  if {![info exists ::master_sizes($name)]} {
    set master [[ord::get_db] findMaster $name]
    set ::master_sizes($name) [expr {$master eq "NULL" ? {0 0} : [list [$master getWidth] [$master getHeight]]}]
  }
  return $::master_sizes($name)
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set area_def [expr {[info exists ::env(AREA_DEF)] && $::env(AREA_DEF) ne "" ? $::env(AREA_DEF) : "$results_dir/$stage.def"}]
if {![file readable $area_def]} {
  fail "cannot read $area_def"
}
lassign [def_cells $area_def] area_cells region_boxes
set spare_near [expr {5.0 * $dbu}]
set cluster_boxes {}
foreach cell $area_cells {
  lassign $cell name master x y
  if {![regexp "^${spare_prefix}(c\\d+)_" $name -> cluster]} {
    continue
  }
  lassign [master_size $master] width height
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x + $width)}] [expr {max($y1, $y + $height)}]]
  }
  dict set cluster_boxes $cluster $box
}
set core [$block getCoreArea]
lassign $spare_port_strips west_strip east_strip
set west_edge [expr {[$core xMin] + round($west_strip * $dbu)}]
set east_edge [expr {[$core xMax] - round($east_strip * $dbu)}]
set area_names [concat [dict keys $region_boxes] {"west port strip" "east port strip" "spare clusters" elsewhere}]

# Regions come first, since the line queue region stands beside a cluster.
proc area_of {x y} {
  foreach {name box} $::region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  if {$x < $::west_edge} {
    return "west port strip"
  }
  if {$x > $::east_edge} {
    return "east port strip"
  }
  foreach box [dict values $::cluster_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $::spare_near && $x <= $x1 + $::spare_near && $y >= $y0 - $::spare_near && $y <= $y1 + $::spare_near} {
      return "spare clusters"
    }
  }
  return elsewhere
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# Hold cells by place and by the register group of their worst path's end
proc register_group {pin} {
  if {$pin eq ""} {
    return "no hold path"
  }
  set pin [plain $pin]
  if {[string first / $pin] < 0} {
    regsub {\[[0-9]+\]$} $pin {} bus
    return "port $bus"
  }
  regsub {/[^/]*$} $pin {} inst
  set parts [split $inst .]
  if {[llength $parts] == 1} {
    return "top level"
  }
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set class_columns {input input sram SRAM scan scan branches branches same same output output untimed none}
set hold_by_area {}
set hold_by_group {}
foreach inst $hold_cells {
  set area [area_of {*}[centre_of $inst]]
  dict incr hold_by_area [list $area $hold_class($inst)]
  dict incr hold_by_area [list $area total]
  set group [register_group $hold_end($inst)]
  dict incr hold_by_group [list $group $area]
  dict incr hold_by_group [list $group total]
}
proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

lappend lines ""
lappend lines "Hold cells by place, by their centre. Port strips are [join $spare_port_strips { and }] um wide, and a cell near"
lappend lines "a spare cluster lies within [expr {$spare_near / $dbu}] um of its cells. Regions and clusters are those of [file tail $area_def]"
lappend lines "([dict size $cluster_boxes] clusters)."
set heading [format "  %-20s %7s" place total]
foreach {class column} $class_columns {
  append heading [format " %9s" $column]
}
lappend lines $heading
foreach area $area_names {
  set row [format "  %-20s %7d" $area [count_of $hold_by_area [list $area total]]]
  foreach {class column} $class_columns {
    append row [format " %9d" [count_of $hold_by_area [list $area $class]]]
  }
  lappend lines $row
}
lappend lines ""
lappend lines "Hold cells by the register group at the end of the worst hold path through them"
set short_areas [lmap area $area_names {string map {"port strip" strip "spare clusters" spares "_region" ""} $area}]
lappend lines [format "  %-28s %7s [join [lrepeat [llength $area_names] %11s]]" group total {*}$short_areas]
foreach group [lsort [lsort -unique [lmap key [dict keys $hold_by_group] {lindex $key 0}]]] {
  set counts [lmap area $area_names {count_of $hold_by_group [list $group $area]}]
  lappend lines [format "  %-28s %7d [join [lrepeat [llength $area_names] %11d]]" $group \
    [count_of $hold_by_group [list $group total]] {*}$counts]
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

# Free space near the leaves
# Cell area against row area in 2 um bins, at this stage and, where the placed DEF is
# there, as the tree builder found the rows before it placed its buffers.
set bin [expr {2 * $dbu}]
proc grid_add {name x0 y0 x1 y1} {
  upvar #0 $name grid
  set bin $::bin
  for {set i [expr {$x0 / $bin}]} {$i * $bin < $x1} {incr i} {
    set width [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
    for {set j [expr {$y0 / $bin}]} {$j * $bin < $y1} {incr j} {
      set height [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      set area [expr {double($width) * $height}]
      if {[info exists grid($i,$j)]} {
        set grid($i,$j) [expr {$grid($i,$j) + $area}]
      } else {
        set grid($i,$j) $area
      }
    }
  }
}

# Utilization in percent over the bins that a box touches
proc window_use {name x0 y0 x1 y1} {
  upvar #0 $name grid
  set cells 0.0
  set rows 0.0
  for {set i [expr {$x0 / $::bin}]} {$i * $::bin < $x1} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j * $::bin < $y1} {incr j} {
      if {[info exists ::row_grid($i,$j)]} {
        set rows [expr {$rows + $::row_grid($i,$j)}]
      }
      if {[info exists grid($i,$j)]} {
        set cells [expr {$cells + $grid($i,$j)}]
      }
    }
  }
  return [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
}

array set row_grid {}
foreach row [$block getRows] {
  set box [$row getBBox]
  grid_add row_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array set stage_grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  grid_add stage_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set place_def [expr {[info exists ::env(PLACE_DEF)] ? $::env(PLACE_DEF) : "$results_dir/6_place.def"}]
array set place_grid {}
set place_read [expr {$place_def ne "" && [file readable $place_def]}]
if {$place_read} {
  foreach cell [lindex [def_cells $place_def] 0] {
    lassign $cell name master x y
    lassign [master_size $master] width height
    set master_object [[ord::get_db] findMaster $master]
    if {$width == 0 || [$master_object isBlock]} {
      continue
    }
    grid_add place_grid $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
}

# Leaves
# A leaf is a net of the tree with register, macro or sensor clock pins on it. Its
# diameter is the half-perimeter of its sinks' bounding box, and its reach the largest
# x plus y distance from the driver's centre to a sink pin.
set window [expr {5 * $dbu}]
set leaves {}
set gate_leaves 0
set port_leaves 0
foreach {net members} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    incr port_leaves
    continue
  }
  set inst [$driver getInst]
  if {![is_buffer $inst]} {
    incr gate_leaves
    continue
  }
  lassign [centre_of $inst] driver_x driver_y
  set xs {}
  set ys {}
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set reach 0
  foreach x $xs y $ys {
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set centre_x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set centre_y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
  set box [list [expr {$driver_x - $window}] [expr {$driver_y - $window}] [expr {$driver_x + $window}] [expr {$driver_y + $window}]]
  lappend leaves [dict create name [plain [$inst getName]] branch [lindex $members 0 1] \
    area [area_of [expr {round($centre_x)}] [expr {round($centre_y)}]] driver_area [area_of $driver_x $driver_y] \
    sinks [llength $members] diameter [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] reach [expr {double($reach) / $dbu}] \
    offset [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}] \
    inside [expr {$driver_x >= $x0 && $driver_x <= $x1 && $driver_y >= $y0 && $driver_y <= $y1}] \
    stage_use [window_use stage_grid {*}$box] place_use [expr {$place_read ? [window_use place_grid {*}$box] : ""}] \
    x [expr {double($driver_x) / $dbu}] y [expr {double($driver_y) / $dbu}]]
}
if {[llength $leaves] == 0} {
  fail "no clock buffer drives a sink"
}

proc stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - - -]
  }
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $values $middle] : ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
  return [list $count [lindex $values 0] $median [expr {[tcl::mathop::+ {*}$values] / double($count)}] [lindex $values end]]
}

proc stats_line {label values} {
  lassign [stats $values] count low median mean high
  if {$count == 0} {
    return [format "%-44s %6d" $label 0]
  }
  return [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $median $mean $high]
}

proc field {items key} {
  lmap item $items {dict get $item $key}
}

proc leaves_where {key value} {
  lmap leaf $::leaves {expr {[dict get $leaf $key] eq $value ? $leaf : [continue]}}
}

set lines {}
lappend lines "Clock tree leaves, $stage, written by scripts/clock_report.tcl"
lappend lines "A leaf is a clock buffer that drives register, macro or sensor clock pins. The diameter is the"
lappend lines "half-perimeter of the bounding box of its sink pins, the reach the largest x plus y distance from"
lappend lines "the buffer to a sink, and the offset the x plus y distance from the buffer to its sinks' centroid,"
lappend lines "all in um. Levels count the buffers and gates from the clock port to a sink."
lappend lines "Use is cell area over row area in percent within 5 um of the buffer, at this stage and in the placed DEF"
lappend lines "([expr {$place_read ? [file tail $place_def] : "not read"}]). Places are those of the hold table, taken at the sinks' centroid."
lappend lines ""
lappend lines [format "clock buffers %d, leaf buffers %d, sinks on leaf buffers %d, leaves driven by a gate %d, by a port %d" \
  [llength $tree_buffers] [llength $leaves] [tcl::mathop::+ {*}[field $leaves sinks]] $gate_leaves $port_leaves]
lappend lines ""
lappend lines [format "%-44s %6s %8s %8s %8s %8s" figure leaves min median mean max]
lappend lines [stats_line "sinks per leaf" [field $leaves sinks]]
lappend lines [stats_line "diameter (half-perimeter of sinks)" [field $leaves diameter]]
lappend lines [stats_line "reach (buffer to farthest sink)" [field $leaves reach]]
lappend lines [stats_line "offset (buffer to sinks' centroid)" [field $leaves offset]]
lappend lines [stats_line "use around the buffer, $stage" [field $leaves stage_use]]
if {$place_read} {
  lappend lines [stats_line "use around the buffer, placed" [field $leaves place_use]]
}
lappend lines [format "buffers inside their sinks' bounding box: %d of %d" [tcl::mathop::+ {*}[field $leaves inside]] [llength $leaves]]

# Histogram
set bins {1 4 5 9 10 14 15 19 20 24 25 29 30 34 35 48 49 64 65 100000}
lappend lines ""
lappend lines "Sinks per leaf"
foreach {low high} $bins {
  set count [llength [lmap size [field $leaves sinks] {expr {$size >= $low && $size <= $high ? 1 : [continue]}}]]
  set label [expr {$high > 1000 ? "$low or more" : "$low to $high"}]
  lappend lines [format "  %-12s %6d  %s" $label $count [string repeat # [expr {($count + 4) / 5}]]]
}

# By place
lappend lines ""
lappend lines "Leaves by place of their sinks"
lappend lines [format "  %-20s %7s %7s %7s %7s %9s %9s %9s %9s %9s" place leaves buffers sinks "sinks/lf" "median" \
  diameter reach "use here" "use plcd"]
foreach area $area_names {
  set members [leaves_where area $area]
  set buffers [llength [lmap item $tree_buffers {expr {[area_of {*}[centre_of [lindex $item 0]]] eq $area ? 1 : [continue]}}]]
  if {[llength $members] == 0} {
    lappend lines [format "  %-20s %7d %7d" $area 0 $buffers]
    continue
  }
  set sizes [field $members sinks]
  set place_mean [expr {$place_read ? [format %9.1f [lindex [stats [field $members place_use]] 3]] : [format %9s -]}]
  lappend lines [format "  %-20s %7d %7d %7d %7.1f %9.1f %9.1f %9.1f %9.1f %s" $area [llength $members] $buffers \
    [tcl::mathop::+ {*}$sizes] [lindex [stats $sizes] 3] [lindex [stats $sizes] 2] \
    [lindex [stats [field $members diameter]] 3] [lindex [stats [field $members reach]] 3] \
    [lindex [stats [field $members stage_use]] 3] $place_mean]
}

# By gate branch
lappend lines ""
lappend lines "Buffers, leaves and levels by gate branch"
set branch_format "  %-66s %6s %7s %6s %8s %8s %6s %6s %6s"
lappend lines [format $branch_format branch sinks buffers leaves "sinks/lf" diameter "lv min" "lv mean" "lv max"]
set branches [lsort -unique [concat [lmap sink $sinks {lindex $sink 2}] [lmap item $tree_buffers {lindex $item 1}]]]
foreach branch $branches {
  set members [lsearch -all -inline -index 2 -exact $sinks $branch]
  set buffers [llength [lsearch -all -index 1 -exact $tree_buffers $branch]]
  set branch_leaves [leaves_where branch $branch]
  set levels [lmap sink $members {set sink_level([lindex $sink 0])}]
  set level_figures [lrepeat 3 -]
  if {[llength $levels] > 0} {
    lassign [stats $levels] count low median mean high
    set level_figures [list $low [format %.2f $mean] $high]
  }
  set leaf_figures [list - -]
  if {[llength $branch_leaves] > 0} {
    set leaf_figures [list [format %.1f [lindex [stats [field $branch_leaves sinks]] 3]] \
      [format %.1f [lindex [stats [field $branch_leaves diameter]] 3]]]
  }
  lappend lines [format $branch_format [plain $branch] [llength $members] $buffers [llength $branch_leaves] {*}$leaf_figures {*}$level_figures]
}
set leaf_table [join $lines \n]

# Every leaf, one line each
set out [open $report_dir/${stage}_leaf_list.txt w]
puts $out "Clock tree leaves of $stage, one a line, written by scripts/clock_report.tcl"
puts $out [format "%-28s %8s %8s %6s %9s %8s %8s %6s %7s %7s  %-20s %s" buffer x y sinks diameter reach offset inside "use" "placed" place branch]
foreach leaf [lsort -command {apply {{a b} {expr {[dict get $a sinks] - [dict get $b sinks]}}}} $leaves] {
  set placed [dict get $leaf place_use]
  puts $out [format "%-28s %8.2f %8.2f %6d %9.1f %8.1f %8.1f %6d %7.1f %7s  %-20s %s" [dict get $leaf name] \
    [dict get $leaf x] [dict get $leaf y] [dict get $leaf sinks] [dict get $leaf diameter] [dict get $leaf reach] \
    [dict get $leaf offset] [dict get $leaf inside] [dict get $leaf stage_use] \
    [expr {$placed eq "" ? "-" : [format %.1f $placed]}] [dict get $leaf area] [plain [dict get $leaf branch]]]
}
close $out

# Reports
foreach {name text} [list branches $branch_table hold $hold_table leaves $leaf_table] {
  set out [open $report_dir/${stage}_$name.txt w]
  puts $out $text
  close $out
  puts $text
  puts ""
}
puts "clock report: $report_dir/${stage}_branches.txt, ${stage}_hold.txt, ${stage}_hold_paths.txt, ${stage}_leaves.txt, ${stage}_leaf_list.txt"
