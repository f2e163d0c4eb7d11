source $::env(FLOW_DIR)/settings.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Ops by lane
# Lanes run from the bottom of the east edge (lane 0) to the top (lane 7), and each lane's
# 152 bits stay together in bit order, so that its output register sits at its pins.
set lane_span [expr {$die_height / $op_lanes}]
for {set lane 0} {$lane < $op_lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < $op_lane_bits} {incr bit} {
    lappend names "op_data\[[expr {$lane * $op_lane_bits + $bit}]\]"
  }
  set low [expr {$lane * $lane_span + 1.0}]
  set high [expr {($lane + 1) * $lane_span - 1.0}]
  set_io_pin_constraint -pin_names $names -region right:$low-$high
  set_io_pin_constraint -pin_names $names -group -order
}
set_io_pin_constraint -pin_names [get_ports {op_valid op_hit op_count* op_ready}] -region right:*

# Fetch at mid-height beside the tag banks, fill along the rest of the west edge
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports {fetch_*}] -region left:[expr {$middle - 30}]-[expr {$middle + 30}]
set_io_pin_constraint -pin_names [get_ports {fill_*}] -region left:*

# Ring, clocks and test
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*

place_pins \
  -hor_layers $pin_hor_layer \
  -ver_layers $pin_ver_layer \
  -corner_avoidance 2 \
  -min_distance 2 \
  -min_distance_in_tracks

save_stage 3_pins
