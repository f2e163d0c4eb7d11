source $::env(FLOW_DIR)/settings.tcl
load_stage 2_macros

set block [ord::get_db_block]

# Pins
# The base's pins stand where releases 1.0 to 1.2 put them, so that the chip keeps
# its routes whatever the netlist, and a derivative's are spread from them along its
# own edges. Each line gives a pin's centre, and the pin is as wide as its layer and
# reaches 84 nm into the die.
set pin_file [file join $::env(FLOW_DIR) $pin_file]
set channel [open $pin_file]
set placed 0
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name edge order layer x y
  set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
  incr placed
}
close $channel

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "$pin_file places $placed pins, and the design has $signal_ports signal ports"
}
puts "pins: $placed pins placed from [file tail $pin_file]"

save_stage 3_pins
