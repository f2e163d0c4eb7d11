source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1

set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Files are named after the level, but the cell and module inside stay uop_cache at
# every level, so that the chip instantiates the same module from either set.

# Shift model constraints
# The shift mode holds scan_en at 1, so a model timed in it has no arc at scan_en,
# which the chip must time on both clocks because scan_en falls before each capture
# and rises after it. The shift models and the level's shift_model.sdc take the shift
# constraints without that case analysis, and scan_en gets the ring_clk budget as well.
set scan_en_timing {
# scan_en on the ring clock
set_input_delay {*}$ring_io -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_io -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk] -comment "scan_en is timed to the ring_clk registers on its ring_clk budget"
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk] -comment "scan_en is timed to the core_clk registers on its core_clk budget"
}

# The mode files source common.sdc from their own folder, so every copy goes to a
# folder of its own, with shift_model.sdc beside them.
proc copy_constraints {dir strip_drivers} {
  file mkdir $dir
  foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set input [open $sdc]
    set text [read $input]
    close $input
    if {$strip_drivers} {
      regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    }
    set output [open $dir/[file tail $sdc] w]
    puts -nonewline $output $text
    close $output

    if {[file tail $sdc] eq "shift.sdc"} {
      if {[regsub -line {^\s*set_case_analysis 1 \[get_ports scan_en\]\s*$} $text {} text] != 1} {
        error "views: shift.sdc has no case analysis on scan_en to take out"
      }
      set output [open $dir/shift_model.sdc w]
      puts -nonewline $output $text
      puts -nonewline $output $::scan_en_timing
      close $output
    }
  }
}

# Timing views, one corner a session
# With several corners loaded, every model would get the slow corner's clock to output.
# The port drivers are left out of these constraints, because a model counts the
# driving cell into every arc and the integrating level adds its own.
# The shift models (views SHIFT_SS and so on) take the shift model constraints instead.
if {[regexp {^(SHIFT_)?(SS|TT|FF)$} $view -> shift corner]} {
  set corner [string tolower $corner]
  if {$shift eq ""} {
    set mode_sdc [file tail $::env(SDC_FILE)]
    set model ${level_name}_$corner
  } else {
    set mode_sdc shift_model.sdc
    set model ${level_name}_shift_$corner
  }
  prepare_model_timing
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set libs [dict get [dict create \
    ss [concat $slow_libs [list $sensor_slow_lib]] \
    tt [concat $typical_libs [list $::env(SENSOR_TYPICAL_LIB)]] \
    ff [concat $fast_libs [list $sensor_fast_lib]]] $corner]
  foreach lib [concat $libs $sram_libs] {
    read_liberty $lib
  }
  read_db $results_dir/9_finish.odb

  set constraints_dir $handoff_dir/constraints_[string tolower $view]
  copy_constraints $constraints_dir 1
  read_constraints $constraints_dir/$mode_sdc
  set_propagated_clock [all_clocks]
  set_layer_values

  # ASAP7 has one set of extraction rules, so the three SPEF files differ only in name.
  # A shift model is timed on the SPEF that the functional session of its corner wrote,
  # so that both models rest on the parasitics handed off.
  set spef $handoff_dir/${level_name}_$corner.spef
  if {$shift eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  } elseif {![file exists $spef]} {
    error "views: $view needs [file tail $spef], which the [string toupper $corner] view must write first"
  }
  read_spef $spef

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name $model -cell_name $design_name $handoff_dir/$model.lib
  file delete -force $constraints_dir
  if {$shift eq ""} {
    puts "views: wrote the $view timing model and parasitics"
  } else {
    puts "views: wrote the $view timing model"
  }
  exit
}

# Constraints, one mode a session
# Each mode is read on the extracted layout with both sign-off corners loaded, so that
# the register standing for the mean clock arrival suits both corners. The view
# shift_model writes the shift models' constraints for the chip and the read-back.
if {$view in {func shift shift_model}} {
  read_views
  read_db $results_dir/9_finish.odb
  set_layer_values
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set source_dir [file dirname $::env(SDC_FILE)]
  if {$view eq "shift_model"} {
    set source_dir $handoff_dir/constraints_shift_model
    copy_constraints $source_dir 0
  }
  read_constraints $source_dir/$view.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set mode_sdc $handoff_dir/${level_name}_$view.sdc
  write_sdc $mode_sdc

  # The writer names the slow corner's library in every driving cell, which the other
  # corners lack, so the name is dropped and the cell is found at any corner. Its
  # derates name each corner's sensor library too, so they are replaced by the lines
  # of the mode's source constraints, in their order.
  set input [open $mode_sdc]
  set text [read $input]
  close $input
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  regsub -all -line {^set_timing_derate\s.*\n} $text {} text
  set derates {}
  foreach sdc [list $source_dir/common.sdc $source_dir/$view.sdc] {
    set input [open $sdc]
    foreach line [split [read $input] "\n"] {
      if {[regexp {^\s*(set_timing_derate\s|set (sram|sensor)_cells\s)} $line]} {
        lappend derates $line
      }
    }
    close $input
  }
  if {[llength [lsearch -all $derates set_timing_derate*]] == 0} {
    error "no derates in the $view constraints"
  }
  set output [open $mode_sdc w]
  puts -nonewline $output $text
  puts $output "# Derates"
  puts $output [join $derates "\n"]
  close $output
  if {$view eq "shift_model"} {
    file delete -force $source_dir
  }
  puts "views: wrote the $view constraints"
  exit
}

# Layout views
read_views
read_db $results_dir/9_finish.odb
set block [ord::get_db_block]

# The layout keeps every port as a signal, but the abstract marks the clock ports so
# that the chip's router gives them its clock rules.
foreach clock_port {core_clk ring_clk} {
  [$block findBTerm $clock_port] setSigType CLOCK
}

file copy -force $results_dir/9_finish.gds $handoff_dir/$level_name.gds
write_abstract_lef -bloat_occupied_layers $handoff_dir/$level_name.lef
write_verilog $handoff_dir/$level_name.v

# Pin order
# Pins are numbered along each edge, from the south-west corner upwards on the west and
# east edges and eastwards on the north and south edges.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along $x
    } else {
      error "pin [$bterm getName] lies on no edge of the die"
    }
    lappend pins [list [$bterm getName] $edge $along [$layer getName] $x $y]
  }
}
set output [open $handoff_dir/$level_name.pins w]
puts $output "# $level_name signal pins: pin edge order layer x_um y_um, order counting from 0 along each edge"
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -real -index 2 [lsearch -all -inline -index 1 $pins $edge]] {
    lassign $pin name - - layer x y
    puts $output [format "%s %s %d %s %.3f %.3f" $name $edge $order $layer $x $y]
    incr order
  }
}
close $output
puts "views: wrote the GDS, abstract, netlist and pin order of $level_name"
