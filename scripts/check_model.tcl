# Port timing of uop_cache in one mode and corner, from the routed netlist or its timing model

proc fail {message} {
    puts "MODEL FAIL: $message"
    exit 1
}

foreach name {ROLE CORNER LIBERTY LEF NETLIST TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set role $::env(ROLE)
set corner $::env(CORNER)
if {$role ni {block model}} {
    fail "ROLE is $role, not block or model"
}
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
    fail "MODE is $mode, not func or shift"
}
set label [expr {$mode eq "func" ? $corner : "shift $corner"}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]

# Ports compared
# A few fixed bits of each interface, and in the block the input bit of each bus with
# the least setup and the least hold slack, which the model session then reads too.
# The reset pins are left out: the block bounds them by a maximum delay without clock
# latency, and the model gives them an ordinary setup check on their clock.
set fixed_ports {
    fetch_valid fetch_addr[0] fetch_addr[47] fetch_ready
    fill_valid fill_count[0] fill_ops[0] fill_ops[607] fill_ready
    op_ready op_valid op_data[0] op_data[1215]
    ring_in[0] ring_in[7] ring_out[0] ring_out[7]
    scan_in[0] scan_in[15] scan_out[0] scan_out[15]
}
set input_buses {fetch_addr fill_addr fill_ops ring_in}
set reset_bound 937.5
set ring_ports {ring_rst_n ring_in[*] ring_out[*] scan_in[15] scan_out[15]}

# Design
foreach path [concat $::env(LEF) $::env(LIBERTY) $::env(NETLIST)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach lef $::env(LEF) {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}

if {$role eq "block"} {
    foreach name {SPEF SDC} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            fail "$name is not set or cannot be read"
        }
    }
    read_verilog $::env(NETLIST)
    link_design uop_cache
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    # Wrapper
    # The model stands alone in a wrapper whose ports repeat the netlist's, as it
    # would in the chip, so a port that the model lacks stops the link.
    if {![info exists ::env(WRAPPER)] || $::env(WRAPPER) eq ""} {
        fail "WRAPPER is not set"
    }
    set input [open $::env(NETLIST)]
    set declarations {}
    set names {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            append declarations "$line\n"
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $input
    if {[llength $names] == 0} {
        fail "no port declarations in $::env(NETLIST)"
    }
    set output [open $::env(WRAPPER) w]
    puts $output "module model_top ([join $names {, }]);"
    puts -nonewline $output $declarations
    puts $output " uop_cache u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $::env(WRAPPER)
    link_design model_top

    # Constraints
    # The block's clocks, derates, drivers, loads and uncertainty, as the chip would
    # apply them. The clocks are propagated: with ideal clocks the timer takes the
    # model's own clock insertion delay out as well.
    set periods [dict get {func {937.5 5000} shift {10000 10000}} $mode]
    create_clock -name core_clk -period [lindex $periods 0] [get_ports core_clk]
    create_clock -name ring_clk -period [lindex $periods 1] [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set skipped {core_clk ring_clk}
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
        lappend skipped scan_en
    }
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
    set ring_side [get_ports $ring_ports]
    foreach port [get_ports *] {
        if {[get_full_name $port] in $skipped} {
            continue
        }
        set clock [expr {$port in $ring_side ? "ring_clk" : "core_clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock 0 $port
        } else {
            set_output_delay -clock $clock 0 $port
        }
    }

    # In shift mode scan_en is timed on both clocks, each to its own registers, as the
    # shift model constraints time it in the block.
    if {$mode eq "shift"} {
        set scan_en [get_ports scan_en]
        set_input_delay -clock ring_clk -add_delay 0 $scan_en
        set_false_path -from [get_clocks core_clk] -through $scan_en -to [get_clocks ring_clk]
        set_false_path -from [get_clocks ring_clk] -through $scan_en -to [get_clocks core_clk]
    }
}

proc clock_of {name} {
    return [expr {[regexp {^(ring_|scan_(in|out)\[15\]$)} $name] ? "ring_clk" : "core_clk"}]
}

proc clocks_of {name} {
    if {$::mode eq "shift" && $name eq "scan_en"} {
        return {core_clk ring_clk}
    }
    return [list [clock_of $name]]
}

# A figure of a port on two clocks is listed under the port and the clock.
proc figure_name {name clock} {
    return [expr {[llength [clocks_of $name]] > 1 ? "$name/$clock" : $name}]
}

# Earliest and latest arrival of a clock's rising edge at a pin, from the timer's
# arrival report, whose lines read "(clock ^) r early:late f early:late".
proc arrival_window {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set early {}
    set late {}
    foreach line [split $text "\n"] {
        if {![string match "($clock ^)*" $line]} {
            continue
        }
        foreach {- times} [regexp -all -inline {[rf] (\S+)} $line] {
            lassign [split $times :] first second
            if {[string is double -strict $first]} {
                lappend early $first
            }
            if {[string is double -strict $second]} {
                lappend late $second
            }
        }
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
        fail "$::role at $::label: no arrival of $clock at [get_full_name $pin]"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Clock insertion
# The range over every sink, macros included, and the mean over the registers, midway
# between early and late, which the port budgets count from.
if {$role eq "block"} {
    foreach clock {core_clk ring_clk} {
        with_output_to_variable text {report_clock_latency -clock $clock -digits 1}
        if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $text -> earliest latest]} {
            fail "block at $label: no latency of $clock in the timer's report"
        }
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} {
                continue
            }
            lassign [arrival_window $pin $clock] early late
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
        if {$count == 0} {
            fail "block at $label: no register on $clock"
        }
        set mean [expr {$sum / $count}]
        puts [format "model: %s insertion at %s from %.1f to %.1f ps, mean %.1f ps at the registers" \
            $clock $corner $earliest $latest $mean]
    }
    lassign [arrival_window [get_pins u_sensor/CLK] core_clk] earliest latest
    puts [format "model: sensor clock at %s from %.1f to %.1f ps" $corner $earliest $latest]
}

# Port list
set ports $fixed_ports
if {$role eq "block"} {
    foreach bus $input_buses {
        set bits [get_ports "$bus\[*\]"]
        foreach kind {slack_max slack_min} {
            set worst [lindex [lsort -real -index 0 [lmap bit $bits {list [get_property $bit $kind] [get_full_name $bit]}]] 0 1]
            if {$worst ni $ports} {
                lappend ports $worst
            }
        }
    }

    # Every scan port in shift mode
    if {$mode eq "shift"} {
        set scan_ports [get_ports -quiet {scan_in[*] scan_out[*]}]
        if {[llength $scan_ports] == 0} {
            fail "block at $label: the netlist has no scan_in or scan_out port"
        }
        foreach port [concat $scan_ports [get_ports scan_en]] {
            if {[get_full_name $port] ni $ports} {
                lappend ports [get_full_name $port]
            }
        }
    }
} else {
    if {![file readable $::env(TABLE).block]} {
        fail "no block figures in $::env(TABLE).block"
    }
    set input [open $::env(TABLE).block]
    set block_rows [lsearch -all -inline -not [split [read $input] "\n"] {}]
    close $input
    if {[llength $block_rows] == 0} {
        fail "no block figures in $::env(TABLE).block"
    }
    foreach row $block_rows {
        if {[lindex $row 0] ni $ports} {
            lappend ports [lindex $row 0]
        }
    }
}

# Figures
# For an input, setup is the time before the next edge at the clock port by which the
# data must stand at the driving cell's input, and hold the time after the edge for
# which it must stay, both with the uncertainty. For an output, the figures are the
# earliest and latest arrival after the edge at the clock port, into 4 fF. An input
# without a setup or a hold check fails, in the block and in the model alike.
proc input_slack {port clock delay} {
    set name [get_full_name $port]
    if {[llength [clocks_of $name]] == 1} {
        set slack [get_property $port slack_$delay]
    } else {
        set slack INF
        foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay] {
            set slack [expr {$slack eq "INF" ? [get_property $end slack] : min($slack, [get_property $end slack])}]
        }
    }
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
        fail "$::role at $::label: no [dict get {max setup min hold} $delay] check at $name on $clock"
    }
    return $slack
}

set rows {}
foreach name $ports {
    set port [get_ports $name]
    foreach clock [clocks_of $name] {
        if {[get_property $port direction] eq "input"} {
            set setup_slack [input_slack $port $clock max]
            set hold_slack [input_slack $port $clock min]
            lassign [arrival_window $port $clock] earliest latest
            set period [get_property [get_clocks $clock] period]
            lappend rows [list $name setup [expr {$period - $latest - $setup_slack}] $clock]
            lappend rows [list $name hold [expr {$earliest - $hold_slack}] $clock]
        } else {
            lassign [arrival_window $port $clock] earliest latest
            lappend rows [list $name early $earliest $clock]
            lappend rows [list $name late $latest $clock]
        }
    }
}

# Reset pins, listed only
foreach name {core_rst_n ring_rst_n} {
    set port [get_ports $name]
    set clock [clock_of $name]
    if {$role eq "block"} {
        puts [format "model: %s uses %.1f ps of its %.1f ps bound to the synchronizer at %s" \
            $name [expr {$reset_bound - [get_property $port slack_max]}] $reset_bound $corner]
    } else {
        set latest [lindex [arrival_window $port $clock] 1]
        set setup [expr {[get_property [get_clocks $clock] period] - $latest - [get_property $port slack_max]}]
        puts [format "model: %s has a setup of %.1f ps on %s in the model at %s, not compared" $name $setup $clock $corner]
    }
}

set figures [llength $rows]
set output [open $::env(TABLE).$role w]
foreach row $rows {
    puts $output [format "%s %s %.2f %s" {*}$row]
}
close $output
if {$role eq "block"} {
    set two_clock_inputs [dict create]
    foreach row $rows {
        lassign $row name kind value clock
        if {[llength [clocks_of $name]] > 1} {
            dict set two_clock_inputs $name $clock $kind $value
        }
    }
    dict for {name clocks} $two_clock_inputs {
        dict for {clock checks} $clocks {
            puts [format "model: %s has a setup of %.1f ps and a hold of %.1f ps on %s at %s" \
                $name [dict get $checks setup] [dict get $checks hold] $clock $corner]
        }
    }
    puts "model: block at $corner, $figures figures in $::env(TABLE).block"
    exit 0
}

# Comparison
set block_figures [dict create]
foreach row $block_rows {
    lassign $row name kind value clock
    dict set block_figures [list $name $kind $clock] $value
}
set worst 0.0
set misses {}
puts [format "model: %-16s %-6s %9s %9s %7s" port figure block model diff]
set model_figures [dict create]
foreach row $rows {
    lassign $row name kind value clock
    set key [list $name $kind $clock]
    dict set model_figures $key $value
    if {![dict exists $block_figures $key]} {
        fail "$label: the model has $kind at [figure_name $name $clock], the block does not"
    }
    set reference [dict get $block_figures $key]
    set difference [expr {$value - $reference}]
    puts [format "model: %-16s %-6s %9.2f %9.2f %7.2f" [figure_name $name $clock] $kind $reference $value $difference]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    if {abs($difference) > $tolerance} {
        lappend misses "$kind at [figure_name $name $clock] [format %.1f $reference] ps in the block, [format %.1f $value] in the model"
    }
}
dict for {key value} $block_figures {
    lassign $key name kind clock
    if {![dict exists $model_figures $key]} {
        fail "$label: the block has $kind at [figure_name $name $clock], the model does not"
    }
}
if {[llength $misses] > 0} {
    fail "$label: [llength $misses] of $figures figures differ by more than $tolerance ps, such as [lindex $misses 0]"
}
puts [format "MODEL PASS: %s, %d figures within %.1f ps of the block's own timing, worst %+.2f ps" \
    $label $figures $tolerance $worst]
