# Standard-cell power in the idle window against the hit workload, on one netlist

set limit_percent 15.0

proc fail {message} {
    puts "IDLE FAIL: $message"
    exit 1
}

foreach name {CORNER LIBERTY NETLIST SDC IDLE_VCD WORKLOAD_VCD VCD_SCOPE REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set lefs [expr {[info exists ::env(LEF)] ? $::env(LEF) : ""}]
foreach path [concat $lefs $::env(LIBERTY) $::env(NETLIST) $::env(SDC) $::env(IDLE_VCD) $::env(WORKLOAD_VCD)] {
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

# Parasitics
# A trial before routing may leave them out, and the verdict then says so.
set parasitics "no parasitics"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        fail "cannot read $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "parasitics from [file tail $::env(SPEF)]"
}

# Standard-cell power under one dump, in mW
proc cell_power {dump name} {
    read_vcd -scope $::env(VCD_SCOPE) $dump

    # Annotation
    # A pin that the dump misses keeps a default or an earlier activity, so a
    # dump of another scope or netlist is refused here.
    set path [file join $::env(REPORT_DIR) $name.annotation.rpt]
    report_activity_annotation > $path
    set in [open $path r]
    set annotated 0
    set unannotated -1
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
            incr annotated $count
        }
    }
    close $in
    if {$unannotated < 0 || $annotated == 0} {
        fail "no pin took its activity from [file tail $dump] (see $path)"
    }
    set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$share < 95.0} {
        fail [format "only %.1f%% of the pins took their activity from %s" $share [file tail $dump]]
    }

    return [group_power $name]
}

# Groups
# Macros and pads are left out, since the limit is on standard cells.
proc group_power {name} {
    set path [file join $::env(REPORT_DIR) $name.power.rpt]
    report_power -digits 6 > $path
    set in [open $path r]
    set lines [split [read $in] "\n"]
    close $in

    set total 0.0
    set groups {}
    foreach line $lines {
        if {![regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            continue
        }
        if {![string is double -strict $watts]} {
            fail "unreadable line in $path: $line"
        }
        lappend groups $group
        if {$group ni {Macro Pad}} {
            set total [expr {$total + $watts}]
        }
    }
    if {[llength $groups] != 5 || $total <= 0.0} {
        fail "no standard-cell power in $path (groups: $groups)"
    }
    return [expr {1e3 * $total}]
}

# Gates taken as running in idle
# RUNNING_GATES names clock gates whose output tree is to toggle in every cycle
# of the idle window, for a state in which their enable stays high while the
# registers behind them hold. The tree is followed through buffers and
# inverters to the clock pins that it reaches, which include the clock inputs
# of other gates, and those gates stay as the dump has them.
proc clock_tree_pins {gate} {
    set pin [get_pins -quiet $gate/GCLK]
    if {$pin eq ""} {
        fail "no clock gate output $gate/GCLK"
    }
    set found {}
    set drivers [list $pin]
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        lappend found $driver
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            lappend found $load
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $found
}

set running_pins {}
if {[info exists ::env(RUNNING_GATES)]} {
    foreach gate $::env(RUNNING_GATES) {
        set running_pins [concat $running_pins [clock_tree_pins $gate]]
    }
}

set idle_mw [cell_power $::env(IDLE_VCD) idle]
if {[llength $running_pins] > 0} {
    set_power_activity -pins $running_pins -activity 2.0 -duty 0.5
    set idle_mw [group_power idle_running]
    puts "idle: $::env(RUNNING_GATES) taken as running, [llength $running_pins] pins of their trees toggle in every cycle"
}
set workload_mw [cell_power $::env(WORKLOAD_VCD) workload]

set ratio_percent [expr {100.0 * $idle_mw / $workload_mw}]
set verdict [expr {$ratio_percent <= $limit_percent ? "PASS" : "FAIL"}]
set idle_state [expr {[llength $running_pins] > 0 ? "idle with $::env(RUNNING_GATES) running" : "idle"}]
puts [format "IDLE %s: standard-cell power at %s %.3f mW %s against %.3f mW under the workload, %.1f%% (limit %g%%, %s)" \
    $verdict $::env(CORNER) $idle_mw $idle_state $workload_mw $ratio_percent $limit_percent $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
