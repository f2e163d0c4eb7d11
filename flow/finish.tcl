source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
load_stage 8_route
set_propagated_clock [all_clocks]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Netlist and layout
save_stage 9_finish
write_verilog $results_dir/$design_name.v
write_verilog -include_pwr_gnd $results_dir/${design_name}_power.v

# GDS merge
# The layout is streamed the way the open flow does it: KLayout reads the DEF with the
# LEFs named in a copy of the platform's technology file, and merges the cells' GDS.
# The SRAMs and the sensor ship no GDS, so their cells are allowed to stay empty.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub -all {<lef-files>[^<]*</lef-files>} $technology {} technology
regsub {<lefdef>} $technology "<lefdef>$lef_entries" technology
set layer_technology $results_dir/klayout.lyt
set output [open $layer_technology w]
puts -nonewline $output $technology
close $output

set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) "fakeram.*|$sensor_master"
exec $::env(KLAYOUT) -zz \
  -rd design_name=$design_name \
  -rd in_def=[file normalize $results_dir/9_finish.def] \
  -rd in_files=[join $cell_gds { }] \
  -rd seal_file= \
  -rd out_file=[file normalize $results_dir/9_finish.gds] \
  -rd tech_file=[file normalize $layer_technology] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $results_dir/9_finish.gds"
