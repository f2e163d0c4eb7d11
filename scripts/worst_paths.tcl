# Worst path of each path class, for one mode, corner and check of a sign-off run

proc fail {message} {
    puts "path report: $message"
    exit 1
}

foreach name {SIGNOFF_DIR MODE CORNER CHECK REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
if {$check ni {setup hold}} {
    fail "CHECK must be setup or hold, not $check"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set report_dir $::env(REPORT_DIR)
set timing_dir $::env(SIGNOFF_DIR)/timing/$mode/$corner

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}

# Inputs of the sign-off run
# Its timing script for this mode and corner names the Liberty files, the
# layout and the SPEF that it loaded, and the constraints as the timer held
# them are in effective.sdc beside it.
set sta_script $timing_dir/sta.tcl
set sdc $timing_dir/effective.sdc
set facts $timing_dir/sta.tsv
foreach path [list $sta_script $sdc $facts] {
    need $path
}

set channel [open $sta_script]
set script_text [read $channel]
close $channel

proc named_files {text name} {
    if {![regexp "\\nset ::so::$name (\[^\\n\]*)" $text -> value]} {
        fail "the sign-off timing script sets no $name"
    }
    set files [lmap quoted [regexp -all -inline {"[^"]*"} $value] { string trim $quoted \" }]
    set files [lsearch -all -inline -not -exact $files ""]
    if {[llength $files] == 0} {
        fail "the sign-off timing script gives no file for $name"
    }
    foreach path $files {
        need $path
    }
    return $files
}

set libraries [named_files $script_text libs]
set layout [named_files $script_text odb]
set spef [named_files $script_text spef]

# Figures that the sign-off run recorded
# The clock periods and the worst slack are compared with ours below, so that
# a load that differs from the sign-off run in any way stops the report.
array set signoff_period {}
set signoff_worst ""
set finished 0
set channel [open $facts]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock {
            set signoff_period([lindex $fields 1]) [lindex $fields 2]
        }
        worst {
            if {[lindex $fields 1] eq $side} {
                set signoff_worst [lindex $fields 2]
            }
        }
        end {
            set finished 1
        }
    }
}
close $channel
if {!$finished || $signoff_worst eq "" || [array size signoff_period] == 0} {
    fail "$facts is incomplete, so the sign-off timing run did not finish"
}

# Design
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $layout

# effective.sdc was written in ns and fF, while the ASAP7 cells count in ps, so
# the command units must be set before it is read.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Same timing as the sign-off run
foreach name [array names signoff_period] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "clock $name of the sign-off run is missing"
    }
    set period [get_property $clock period]
    if {abs($period - $signoff_period($name)) > 1e-4} {
        fail "clock $name has a period of $period ns, and the sign-off run had $signoff_period($name) ns"
    }
}
set worst [worst_slack -$side]
if {abs($worst - $signoff_worst) > 1e-4} {
    fail [format "worst %s slack is %.4f ns, and the sign-off run had %.4f ns" $check $worst $signoff_worst]
}

# Register groups by pipeline stage
# Stage Tk holds a slot in register Sk. The macros that a stage clocks belong
# to the next stage, like registers: the tag banks are read at the end of T0,
# and the op-slot and pool banks at the end of T3.
set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] $cell
}

proc registers {pattern} {
    set found [dict values [dict filter $::register_names script {name cell} { regexp $pattern $name }]]
    if {[llength $found] == 0} {
        fail "no register matches $pattern"
    }
    return $found
}

# Stage classes end at the D pins, because the scan hops between neighbouring
# stages would otherwise take the hold rows.
proc data_pins {cells} {
    lmap cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {$pin eq ""} {
            fail "register [get_full_name $cell] has no D pin"
        }
        set pin
    }
}

proc cells_of {pattern master count} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != $count} {
        fail "$pattern matches [llength $found] cells, not $count"
    }
    foreach cell $found {
        if {[get_property $cell ref_name] ne $master} {
            fail "[get_full_name $cell] is a [get_property $cell ref_name], not a $master"
        }
    }
    return $found
}

proc ports_of {patterns} {
    set found [get_ports -quiet $patterns]
    if {[llength $found] == 0} {
        fail "no port matches $patterns"
    }
    return $found
}

proc pins_of {pattern} {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
        fail "no pin matches $pattern"
    }
    return $found
}

# Classes
set classes {}

proc class {checks name args} {
    if {$::check in $checks} {
        lappend ::classes $name $args
    }
}

if {$mode eq "func"} {
    set s0 [registers {^u_tag_lookup\.s0_}]
    set s1 [registers {^u_tag_lookup\.s1_}]
    set s2 [registers {^u_tag_lookup\.s2_}]
    set s3 [registers {^u_bank_array\.(s3_|g_(slot|pool)\[\d+\]\.write_data\[)}]
    set s4 [registers {^u_bank_array\.(s4_|g_(slot|pool)\[\d+\]\.read_half\$)}]
    set s5 [registers {^u_bank_array\.(s5_|g_(slot|pool)\[\d+\]\.read_data\[)}]
    set s6 [registers {^u_field_crossbar\.(s6_|g_lane\[\d+\]\.lane_ops\[)}]
    set t7 [registers {^u_output_skid\.}]
    set tag_banks [cells_of {u_tag_lookup.g_tag*.u_tag_bank.u_macro} fakeram7_64x256 2]
    set data_banks [concat \
        [cells_of {u_bank_array.g_slot*.g_half*.u_slot_bank.u_macro} fakeram_256x64 16] \
        [cells_of {u_bank_array.g_pool*.g_half*.u_pool_bank.u_macro} fakeram_256x64 6]]
    cells_of u_sensor thermal_droop_sensor 1

    class {setup hold} "T0 S0 to S1, tag banks" -from $s0 -to [concat [data_pins $s1] $tag_banks]
    class {setup hold} "T1 S1, tag read to S2" -from [concat $s1 $tag_banks] -to [data_pins $s2]
    class {setup hold} "T2 S2 to S3" -from $s2 -to [data_pins $s3]
    class {setup hold} "T3 S3 to S4, data banks" -from $s3 -to [concat [data_pins $s4] $data_banks]
    class {setup hold} "T4 S4, bank read to S5" -from [concat $s4 $data_banks] -to [data_pins $s5]
    class {setup hold} "T5 S5 to S6 (crossbar)" -from $s5 -to [data_pins $s6]
    class {setup hold} "T6 S6 to output register" -from $s6 -to [data_pins $t7]
    class {setup hold} "SRAM read to S5" -from $data_banks -to [data_pins $s5]
    class {setup hold} "T7 output register to op_data" -to [ports_of {op_data[*]}]
    class {setup hold} "fetch inputs" -from [ports_of {fetch_valid fetch_addr[*]}]
    class {setup hold} "fill inputs" \
        -from [ports_of {fill_valid fill_addr[*] fill_start fill_end fill_count[*] fill_ops[*]}]
    class {setup hold} "op_ready input" -from [ports_of op_ready]
    class {setup hold} "ring_in inputs" -from [ports_of {ring_in[*]}]

    # Packer stages
    # The F2 update of the open line and its occupancy is the one-cycle loop.
    set f1 [registers {^u_fill_packer\.f1_}]
    set f2 [registers {^u_fill_packer\.f2_}]
    set open_line [registers {^u_fill_packer\.(line_|landed_|old_valid)}]
    set line_queue [registers {^u_fill_packer\.u_line_queue\.}]
    set plru [registers {^u_tag_lookup\.u_plru\.}]
    class {setup hold} "F1 to F2, group compare" -from $f1 -to [data_pins $f2]
    class {setup hold} "F2 packer loop" -from [concat $f2 $open_line] -to [data_pins $open_line]
    class {setup hold} "F2 to line queue" -from [concat $f2 $open_line] -to [data_pins $line_queue]
    class {setup hold} "line queue" -from $line_queue
    class {setup hold} "PLRU update" -to [data_pins $plru]
    class {setup hold} "clock gate enables" -to [pins_of {*u_icg/ENA}]

    # The crossings and reset pins are bounded for setup only. The constraints
    # remove their hold checks, so they have no hold row.
    class setup "crossing core_clk to ring_clk" -from [get_clocks core_clk] -to [get_clocks ring_clk]
    class setup "crossing ring_clk to core_clk" -from [get_clocks ring_clk] -to [get_clocks core_clk]
    class setup "reset pins" -from [ports_of {core_rst_n ring_rst_n}]

    class {setup hold} "sensor CTRL inputs" -to [pins_of {u_sensor/CTRL[*]}]
    class {setup hold} "sensor READING outputs" -through [pins_of {u_sensor/READING[*]}]

    set disable_register [get_cells {u_sensor_if.cache_disable*}]
    class {setup hold} "DISABLE register out" -from $disable_register
    class {setup hold} "DISABLE register in" -to [data_pins $disable_register]
}

if {$mode eq "shift"} {
    class {setup hold} "scan_in to first flop" -from [ports_of {scan_in[*]}]
    class {setup hold} "chain flop to flop" -from [all_registers -clock_pins] -to [pins_of */SI]
    class {setup hold} "last flop to scan_out" -to [ports_of {scan_out[*]}]
}

if {[llength $classes] == 0} {
    fail "no class is defined for mode $mode"
}

# Path figures
# The data path runs from the launching clock pin, or from an input port after
# its driver, to the endpoint. Depth counts the cells on it after the launch
# arc (clock to Q, or clock to output of a macro or the sensor). Wire delay is
# the sum of the increments at cell input pins and output ports.
proc instance_of {pin} {
    return [file dirname $pin]
}

proc path_figures {text start_pin end_pin} {
    set lines [split $text \n]
    set first [lsearch -regexp $lines {^-+$}]
    set last [lsearch -regexp $lines {^\s+-?\d+\.\d+\s+data arrival time$}]
    if {$first < 0 || $last < $first} {
        fail "no data path in the report:\n$text"
    }

    set points {}
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
        if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)$} $line -> increment time pin description]} {
            lappend points [list $pin $description $increment $time]
        } elseif {![regexp {^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+([v^]\s+)?(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency|input external delay)$} $line]} {
            fail "cannot read this report line: $line"
        }
    }

    set at [lsearch -exact -index 0 $points $start_pin]
    if {$at < 0 || [lindex $points end 0] ne $end_pin} {
        fail "the report does not run from $start_pin to $end_pin"
    }
    if {[lindex $points $at 1] eq "in"} {
        set launch_arcs 0
    } else {
        incr at -1
        if {$at < 0 || [instance_of [lindex $points $at 0]] ne [instance_of $start_pin]} {
            fail "no launching clock pin before $start_pin"
        }
        set launch_arcs 1
    }

    set data [lrange $points $at end]
    set delay [expr {[lindex $data end 3] - [lindex $data 0 3]}]
    set wire 0.0
    set cell 0.0
    set cells 0
    foreach point [lrange $data 1 end] {
        lassign $point pin description increment
        if {$description eq "out"} {
            set wire [expr {$wire + $increment}]
        } elseif {$description eq "in"} {
            fail "input port $pin inside the data path"
        } elseif {[get_property [get_pins $pin] direction] eq "input"} {
            set wire [expr {$wire + $increment}]
        } else {
            set cell [expr {$cell + $increment}]
            incr cells
        }
    }
    if {abs($wire + $cell - $delay) > 1e-4 * [llength $data]} {
        fail "wire and cell delays of $start_pin to $end_pin do not add up to the data path"
    }

    if {![regexp -line {^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
        fail "no slack in the report of $start_pin to $end_pin"
    }
    return [list [expr {$cells - $launch_arcs}] $wire $delay $slack]
}

proc short_name {pin} {
    regsub {\$_[A-Z0-9_]+_/} $pin / pin
    return $pin
}

# Worst path of each class
file mkdir $report_dir
set full_report $report_dir/paths.rpt
set single_report $report_dir/path.tmp
close [open $full_report w]
set rows {}
foreach {name options} $classes {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $ends] == 0} {
        fail "class \"$name\" matches no constrained path"
    }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} {
            set end $other
        }
    }
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    set search_slack [get_property $end slack]

    # The worst path is reported again between its own two pins, with any
    # -through of the class kept. That search frees the path ends found above.
    set through {}
    set at [lsearch -exact $options -through]
    if {$at >= 0} {
        set through [lrange $options $at [expr {$at + 1}]]
    }
    set start_object [expr {[llength [get_ports -quiet $start_pin]] ? [get_ports $start_pin] : [get_pins $start_pin]}]
    set end_object [expr {[llength [get_ports -quiet $end_pin]] ? [get_ports $end_pin] : [get_pins $end_pin]}]
    report_checks -path_delay $side -from $start_object {*}$through -to $end_object \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $single_report
    set channel [open $single_report]
    set text [read $channel]
    close $channel

    lassign [path_figures $text $start_pin $end_pin] depth wire delay slack
    if {abs($slack - $search_slack) > 1e-4} {
        fail "class \"$name\": the report gives $slack ns, the search $search_slack ns"
    }
    lappend rows [list $name [expr {$slack * 1000}] [expr {$delay * 1000}] \
        [expr {$delay > 0 ? 100 * $wire / $delay : 0}] $depth [short_name $start_pin] [short_name $end_pin]]

    set channel [open $full_report a]
    puts $channel "=== $name ($mode $corner $check)\n"
    puts $channel $text
    close $channel
}
file delete $single_report

# Table
set table $report_dir/table.txt
set channel [open $table w]
puts $channel "$mode $corner $check, worst path of each class (times in ps, wire as a share of the data path delay)"
puts $channel [format "%-30s %8s %8s %6s %5s  %s" class slack data wire depth "startpoint -> endpoint"]
foreach row $rows {
    lassign $row name slack delay wire depth start_pin end_pin
    puts $channel [format "%-30s %8.1f %8.1f %5.1f%% %5d  %s -> %s" $name $slack $delay $wire $depth $start_pin $end_pin]
}
puts $channel ""
close $channel
puts "path report: [llength $rows] classes in $table"

# Hold slack of each endpoint, for the comparison with the flow's own timing
if {$check eq "hold"} {
    report_checks -path_delay min -group_path_count 20000 -format end -digits 4 > $report_dir/ends.rpt
}
