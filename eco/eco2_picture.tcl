source $::env(FLOW_DIR)/settings.tcl

# Close-up of ECO 2: the counter registers and the spare cells that the fix connected,
# selected, with the nets of the fix highlighted. Display controls exist only in a
# session started with -gui.
if {![gui::enabled]} {
  error "eco2_picture.tcl needs a session started with -gui"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connected spares drive a net of the fix
set shown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match eco2_* [[$output getNet] getName]]} {
      lappend shown $inst
    }
  } elseif {[regexp {u_line_queue\.(installed|drop_full|drop_overflow|drop_duplicate)\\\[} $name]} {
    lappend shown $inst
  }
}
if {[llength $shown] == 0} {
  error "the layout has no connected spare cells"
}
set x_values {}
set y_values {}
foreach inst $shown {
  set box [$inst getBBox]
  lappend x_values [$box xMin] [$box xMax]
  lappend y_values [$box yMin] [$box yMax]
}
set margin 4.0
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
foreach inst $shown {
  select -name [$inst getName] -type Inst -highlight 0
}
set nets 0
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    select -name [$net getName] -type Net -highlight 1
    incr nets
  }
}

set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE)
puts "picture: wrote $::env(PICTURE), [llength $shown] cells selected, $nets nets of the fix highlighted"
