# Idle power by kind of cell, and the load on the input port buffers, for reading an idle ratio

proc fail {message} {
    puts "idle detail: $message"
    exit 1
}

foreach name {LIBERTY NETLIST SDC SPEF IDLE_VCD VCD_SCOPE REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set lefs [expr {[info exists ::env(LEF)] ? $::env(LEF) : ""}]
foreach path [concat $lefs $::env(LIBERTY) $::env(NETLIST) $::env(SDC) $::env(SPEF) $::env(IDLE_VCD)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Design
foreach lef $lefs {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design uop_cache
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_vcd -scope $::env(VCD_SCOPE) $::env(IDLE_VCD)

# Kinds of cell
# The flow names port buffers input* and output*, hold cells hold*, clock
# buffers clkbuf* and spare cells spare_*.
proc kind_of {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    if {[string match fakeram* $master] || $master eq "thermal_droop_sensor"} {
        return macros
    }
    foreach {pattern kind} {input* "input buffers" output* "output buffers" hold* "hold cells" clkbuf* "clock buffers"} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[string match *DFF* $master] || [string match SDF* $master]} {
        return flip-flops
    }
    return "other logic"
}

file mkdir $::env(REPORT_DIR)
set instances $::env(REPORT_DIR)/idle_instances.rpt
report_power -instances [get_cells *] -digits 7 > $instances
set totals [dict create]
set counts [dict create]
set channel [open $instances]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set kind [kind_of [get_cells [lindex $line 4]]]
        dict incr counts $kind
        dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + [lindex $line 3]}]
    }
}
close $channel
if {[dict size $totals] == 0} {
    fail "no instance power in $instances"
}
foreach kind [lsort [dict keys $totals]] {
    puts [format "idle detail: %-15s %6d cells %8.3f mW" $kind [dict get $counts $kind] [expr {1e3 * [dict get $totals $kind]}]]
}

# Wire on the input port buffers' outputs, by port
set wire [dict create]
foreach port [get_ports -filter "direction == input"] {
    set buffer [get_cells -quiet -of_objects [get_nets -of_objects $port]]
    if {[llength $buffer] != 1} {
        continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set bus [regsub {\[\d+\]$} [get_full_name $port] {}]
    dict set wire $bus [expr {([dict exists $wire $bus] ? [dict get $wire $bus] : 0.0) + [$net wire_capacitance [sta::cmd_corner] max]}]
}
foreach bus [lsort [dict keys $wire]] {
    puts [format "idle detail: %-12s %8.1f fF of wire after the port buffers" $bus [expr {1e15 * [dict get $wire $bus]}]]
}
