# gatesyn script for uop_cache at the slow corner
# Words: output folder, thread count, then the RTL files.
set out [lindex $argv 0]
set_thread_count [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

# Libraries
source tools/libraries.tcl
foreach library $libraries {
    read_liberty $library
}

# Cells barred from synthesis
# Flip-flops are limited to DFFHQN, whose scan twin SDFH is swapped in after
# the floorplan. DFFHQx4 has no twin, DFFASRHQN and DFFL have none of the
# same kind, and latches are not wanted. No clock gate is inferred, and
# ICGx1_ASAP7_75t_R is freed only for the gates that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers
set_reset_inputs {core_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top uop_cache {*}$rtl_files

# A gate whose enable synthesis can prove constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort high -stages $out/stages

# Netlist and reports
write_netlist $out/uop_cache.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt

# Cell summary
set registers 0
set gates 0
set macros 0
set logic 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![string match *_ASAP7_* $master]} {
        incr macros
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        incr logic
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set summary [open $out/summary.rpt w]
set cells [expr {$registers + $gates + $logic}]
puts $summary "standard cells $cells"
puts $summary "flip-flops $registers"
puts $summary "clock gates $gates"
puts $summary "logic cells $logic"
puts $summary "macros $macros"
puts $summary "slvt share [format %.1f%% [expr {100.0 * $slvt / $cells}]]"
close $summary
report_design_area >> $out/summary.rpt
