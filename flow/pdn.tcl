source $::env(FLOW_DIR)/settings.tcl
load_stage 3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set sensor_box [[$block findInst $sensor_instance] getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]

# Supply nets
foreach {name use} {VDD POWER VSS GROUND VDD_SENSOR POWER} {
  if {[set net [$block findNet $name]] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $use
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern "^${sensor_instance}\$" -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
# The M8 and M9 meshes are offset so that the sensor's centre falls midway between a VDD
# and a VSS strap, which leaves a gap for its own supply strap on each layer.
set mesh_x_offset [expr {fmod($sensor_x - $core_llx - $mesh_pitch / 4 + $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($sensor_y - $core_lly - $mesh_pitch / 4 + $mesh_pitch, $mesh_pitch)}]

set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset $m5_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset 3.0 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_y_offset -nets {VDD VSS} -starts_with POWER
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_x_offset -nets {VDD VSS} -starts_with POWER

# Vias
# ASAP7's default via arrays above M6 break the cut spacing rules, so the M6 to M7 and
# M8 to M9 connections get an explicit cut pitch.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM pins on M4
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo [list $macro_row_halo $macro_row_halo] \
  -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {M4 M5}

# Sensor pins on M7, for VSS from the mesh
define_pdn_grid -name sensor_grid -macro -instances "^${sensor_instance}\$" -voltage_domains CORE
add_pdn_connect -grid sensor_grid -layers {M7 M8}

pdngen

# Sensor supply
# VDD_SENSOR gets one M9 and one M8 strap of its own over the sensor, in the gaps left in
# the logic mesh, with vias down to the sensor's M7 pins and a pin under its bump. The grid
# generator made no straps for a net that feeds no cell row, so these are drawn here.
set tech [[ord::get_db] getTech]
set sensor_net [$block findNet VDD_SENSOR]
set sensor_wire [odb::dbSWire_create $sensor_net ROUTED]
set half_strap [expr {round($sensor_strap_width * $dbu / 2)}]
set center_x [expr {round($sensor_x * $dbu)}]
set center_y [expr {round($sensor_y * $dbu)}]
set half_pad [expr {round($bump_pad_size * $dbu / 2)}]
odb::dbSBox_create $sensor_wire [$tech findLayer M9] [expr {$center_x - $half_strap}] [expr {$center_y - $half_pad}] \
  [expr {$center_x + $half_strap}] [expr {$center_y + $half_pad}] STRIPE
odb::dbSBox_create $sensor_wire [$tech findLayer M8] [$sensor_box xMin] [expr {$center_y - $half_strap}] \
  [$sensor_box xMax] [expr {$center_y + $half_strap}] STRIPE

set sensor_term [odb::dbBTerm_create $sensor_net VDD_SENSOR]
$sensor_term setSigType POWER
$sensor_term setIoType INOUT
set sensor_pin [odb::dbBPin_create $sensor_term]
odb::dbBox_create $sensor_pin [$tech findLayer M9] [expr {$center_x - $half_strap}] [expr {$center_y - $half_pad}] \
  [expr {$center_x + $half_strap}] [expr {$center_y + $half_pad}]
$sensor_pin setPlacementStatus FIRM

set via_step [expr {round($sensor_via_pitch * $dbu)}]
set via89 [$tech findVia VIA89]
for {set x [expr {$center_x - $half_strap + $via_step / 2}]} {$x < $center_x + $half_strap} {incr x $via_step} {
  for {set y [expr {$center_y - $half_strap + $via_step / 2}]} {$y < $center_y + $half_strap} {incr y $via_step} {
    odb::dbSBox_create $sensor_wire $via89 $x $y STRIPE
  }
}

set via78 [$tech findVia VIA78]
set sensor_transform [[$block findInst $sensor_instance] getTransform]
foreach mterm [[[$block findInst $sensor_instance] getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD_SENSOR"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[[$pin_box getTechLayer] getName] ne "M7"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
      $sensor_transform apply $rect
      set pin_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      for {set y [expr {$center_y - $half_strap + $via_step / 2}]} {$y < $center_y + $half_strap} {incr y $via_step} {
        odb::dbSBox_create $sensor_wire $via78 $pin_x $y STRIPE
      }
    }
  }
}

# Bumps
# Logic bumps sit on a checkerboard of VDD and VSS at the bump pitch. Each is fed at three
# points on every M9 strap of its net under its pad, and the sensor's own bump sits over
# the sensor on the VDD_SENSOR strap.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set m9 [$tech findLayer M9]
set sources [open $results_dir/power_sources.toml w]
puts $sources "# Feed points of the bumps, layer M9, x and y in um"
foreach net_name {VDD VSS VDD_SENSOR} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set bumps {}
  if {$net_name eq "VDD_SENSOR"} {
    lappend bumps [list $sensor_x $sensor_y]
  } else {
    set row 0
    for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set column 0
      for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set is_vdd [expr {($row + $column) % 2 == 0}]
        set near_sensor [expr {abs($x - $sensor_x) < $bump_pad_size && abs($y - $sensor_y) < $bump_pad_size}]
        if {$is_vdd == ($net_name eq "VDD") && !$near_sensor} {
          lappend bumps [list $x $y]
        }
        incr column
      }
      incr row
    }
  }
  set points {}
  foreach bump $bumps {
    lassign $bump bump_x bump_y
    foreach strap_x [lsort -unique -real $straps] {
      if {abs($strap_x - $bump_x) <= $bump_pad_size / 2} {
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$bump_y + $dy}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no bump of $net_name lands on one of its M9 straps"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: $net_name fed by [llength $bumps] bumps at [llength $points] points"
}
close $sources

save_stage 4_pdn
