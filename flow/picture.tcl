source $::env(FLOW_DIR)/settings.tcl

# Display controls exist only in a session started with -gui, which the offscreen Qt
# platform allows without a display. Without them save_image draws every layer. In such
# a session an image saved before the view is fitted to the design comes out empty.
if {![gui::enabled]} {
  error "picture.tcl needs a session started with -gui"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set die_height [expr {double([$die dy]) / $dbu}]

gui::fit

# Cells, macros and the sensor by their pins and obstructions on the lower layers,
# without fill, power straps or routing
gui::set_display_controls "Layers/*" visible false
foreach layer $picture_layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
select -name $sensor_instance -type Inst

save_image -area $die_area -resolution [expr {$die_height / $picture_height}] $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
