source $::env(FLOW_DIR)/settings.tcl

# Close-up of the ECO: the DISABLE register and its gates, selected, over the cells around
# them. Display controls exist only in a session started with -gui.
if {![gui::enabled]} {
  error "eco1_picture.tcl needs a session started with -gui"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area around the new cells
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {u_sensor_if.cache_disable*} [$inst getName]]} {
    lappend eco_cells $inst
  }
}
if {[llength $eco_cells] == 0} {
  error "the layout has no ECO cells"
}
set x_values {}
set y_values {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend x_values [$box xMin] [$box xMax]
  lappend y_values [$box yMin] [$box yMax]
}
set margin 5.0
set area [list \
  [expr {double([tcl::mathfunc::min {*}$x_values]) / $dbu - $margin}] \
  [expr {double([tcl::mathfunc::min {*}$y_values]) / $dbu - $margin}] \
  [expr {double([tcl::mathfunc::max {*}$x_values]) / $dbu + $margin}] \
  [expr {double([tcl::mathfunc::max {*}$y_values]) / $dbu + $margin}]]

gui::fit
gui::set_display_controls "Layers/*" visible false
foreach layer $picture_layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
foreach inst $eco_cells {
  select -name [$inst getName] -type Inst -highlight 0
}

set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE)
puts "picture: wrote $::env(PICTURE), [llength $eco_cells] ECO cells selected"
