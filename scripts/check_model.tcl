# Port timing of uop_cache at one corner, from the routed netlist or from its timing model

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
    create_clock -name core_clk -period 937.5 [get_ports core_clk]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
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
        if {[get_full_name $port] in {core_clk ring_clk scan_en}} {
            continue
        }
        set clock [expr {$port in $ring_side ? "ring_clk" : "core_clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock 0 $port
        } else {
            set_output_delay -clock $clock 0 $port
        }
    }
}

proc clock_of {name} {
    return [expr {[regexp {^(ring_|scan_(in|out)\[15\]$)} $name] ? "ring_clk" : "core_clk"}]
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
        fail "$::role at $::corner: no arrival of $clock at [get_full_name $pin]"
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
            fail "block at $corner: no latency of $clock in the timer's report"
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
            fail "block at $corner: no register on $clock"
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
} else {
    if {![file readable $::env(TABLE).block]} {
        fail "no block figures in $::env(TABLE).block"
    }
    set input [open $::env(TABLE).block]
    set block_rows [lsearch -all -inline -not [split [read $input] "\n"] {}]
    close $input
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
# earliest and latest arrival after the edge at the clock port, into 4 fF.
set rows {}
foreach name $ports {
    set port [get_ports $name]
    set clock [clock_of $name]
    lassign [arrival_window $port $clock] earliest latest
    if {[get_property $port direction] eq "input"} {
        set period [get_property [get_clocks $clock] period]
        lappend rows [list $name setup [expr {$period - $latest - [get_property $port slack_max]}]]
        lappend rows [list $name hold [expr {$earliest - [get_property $port slack_min]}]]
    } else {
        lappend rows [list $name early $earliest]
        lappend rows [list $name late $latest]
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

set output [open $::env(TABLE).$role w]
foreach row $rows {
    lassign $row name kind value
    puts $output [format "%s %s %.2f" $name $kind $value]
}
close $output
if {$role eq "block"} {
    puts "model: block at $corner, [llength $rows] figures in $::env(TABLE).block"
    exit 0
}

# Comparison
set block_figures [dict create]
foreach row $block_rows {
    lassign $row name kind value
    dict set block_figures "$name $kind" $value
}
set worst 0.0
set misses {}
puts [format "model: %-16s %-6s %9s %9s %7s" port figure block model diff]
foreach row $rows {
    lassign $row name kind value
    if {![dict exists $block_figures "$name $kind"]} {
        fail "$corner: no block figure for $kind at $name"
    }
    set reference [dict get $block_figures "$name $kind"]
    set difference [expr {$value - $reference}]
    puts [format "model: %-16s %-6s %9.2f %9.2f %7.2f" $name $kind $reference $value $difference]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    if {abs($difference) > $tolerance} {
        lappend misses "$kind at $name [format %.1f $reference] ps in the block, [format %.1f $value] in the model"
    }
}
if {[llength $misses] > 0} {
    fail "$corner: [llength $misses] of [llength $rows] figures differ by more than $tolerance ps, such as [lindex $misses 0]"
}
puts [format "MODEL PASS: %s, %d figures within %.1f ps of the block's own timing, worst %+.2f ps" \
    $corner [llength $rows] $tolerance $worst]
