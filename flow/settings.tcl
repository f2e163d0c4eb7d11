# Layout settings for uop_cache, by stage

# Inputs
# Every level lays out module uop_cache. A derivative level's own file, sourced at the
# end, changes the outline and the places that follow from it.
set design_name uop_cache
set level_name [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : $design_name}]
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_64x256.lef \
  $::env(SENSOR_LEF)]

# Setup is repaired at SS and hold at FF. The SRAMs have a typical view only, which
# serves both corners. The kit's newer FF view of the RVT simple cells is left out so
# that every FF library comes from the same release.
set slow_libs [lsearch -all -inline -not [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] *FAKE*]
set fast_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_FF_nldm_2\[12\]*.lib*]]
set typical_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2\[12\]*.lib*]]
set sram_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib]
set sensor_slow_lib $::env(SENSOR_LIB)
set sensor_fast_lib $::env(SENSOR_FAST_LIB)

set sram_masters {fakeram_256x64 fakeram7_64x256}
set sensor_master thermal_droop_sensor
set sensor_instance u_sensor

# Floorplan
# The outline was sized from the first synthesis at 53% utilization and 1.6:1, and is
# frozen since RTL freeze. The two ratios stay for the record and for the floorplan check.
set core_utilization 0.53
set aspect_ratio 1.6
set core_size {175.392 280.800}
set core_rounding up
set core_margin 0.54
set site_name asap7sc7p5t

# Bands, west to east, as widths from the core's west edge
set west_band_width 38.0
set lookup_band_width 12.0
set east_band_min_width 18.0

# Bank field: two pairs of facing stacks, six positions each
# Stacked macros stand 0.48 um apart, because the lowest SRAM pins lie 48 nm above the
# macro's bottom edge, too close to the obstruction of an abutting macro for the router.
set stack_pitch 42.48
set tag_gap 0.48
set stack_positions 6
set bank_channel_width 12.0
set bank_pair_gap 1.0
set pair_a_stack {pool 0 slot 0 slot 1 pool 1 slot 2 slot 3}
set pair_b_stack {pool 2 slot 4 slot 5 sensor {} slot 6 slot 7}
# A stack east of pair B, with both halves of each pool word named, facing the east band
set east_stack {}
set east_stack_gap 0.0

# Macro keep-outs
set macro_row_halo 2.0
set tap_distance 25.0
set sensor_halo 4.0
set sensor_blocked_layers {M1 M2 M3 M4 M5}
set sensor_max_distance 30.0

# Pins
set pin_file uop_cache.pins
set pin_hor_layer M4
set pin_ver_layer M5
set op_lane_bits 152
set op_lanes 8
set west_pins {fetch_* fill_*}
set east_pins {op_*}
set south_pins {ring_*}
set north_pins {core_clk core_rst_n scan_*}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
# The M5 offset keeps every strap at least 0.5 um from the macro stacks' edges.
set m5_strap_offset 2.5
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# A checkerboard at 25 um puts the bumps of each rail 50 um apart along rows and columns.
set bump_pitch 25.0
set bump_pad_size 16.0
set sensor_strap_width 1.6
set sensor_via_pitch 0.2

# Scan
set scan_chains 16
set ring_scan_chain 15
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage_pattern {*stage1_q*}
set scan_column_width 10.0

# Placement
set place_density 0.68
set place_max_utilization 0.70
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* SDFL*}
set port_buffer BUFx2_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# Spare cells
# Every cluster holds the same cells, each kind under a short name, and two tie cells
# of its own that hold every spare input low.
set spare_prefix spare_
set spare_cells {
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nand3 NAND3x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  nor3 NOR3x1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 2
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties 2
set spare_cluster_rows 2
set spare_clusters 29

# Control register groups that get clusters of their own: name, register patterns and
# the patterns of their wide data registers, which are left out. Half of the clusters
# stand by these groups.
set spare_groups {
  packer {u_fill_packer.*} {u_fill_packer.u_line_queue.* *ops* *addr* *line_slots* *line_fields*}
  line_queue {u_fill_packer.u_line_queue.*} {*g_entry* *held_rows*}
  lookup {u_tag_lookup.s?_* u_tag_lookup.head_* u_tag_lookup.record_valid* u_tag_lookup.line_valid* u_tag_lookup.u_plru.*} {*addr* *row*}
  output_skid {u_output_skid.*} {*_ops*}
  ring_sensor {u_ring_node.* u_sensor_if.*} {}
}
set spare_group_clusters 15

# Late control groups, whose fixes land on paths with little setup to spare. In release
# 2.2 a small RVT gate 10 um from the drop counters cost 55 to 65 ps, and only one
# cluster stood that near. Each of these groups gets one of the first clusters, beside its
# middle register, from the same share of cells.
set spare_late_groups {
  line_queue {u_fill_packer.u_line_queue.*} {*g_entry* *held_rows*}
  packer_close {u_fill_packer.line_open* u_fill_packer.line_overflow* u_fill_packer.line_op_count* u_fill_packer.line_field_count* u_fill_packer.line_field_valid* u_fill_packer.f2_valid* u_fill_packer.f2_start* u_fill_packer.f2_end*} {}
  lookup_control {u_tag_lookup.s?_* u_tag_lookup.head_* u_tag_lookup.record_valid*} {*addr* *row*}
  ring_sensor {u_ring_node.* u_sensor_if.*} {}
}
# Largest distance, along x plus y, from the middle register of a late group to the
# nearest cell of a cluster, as the floorplan check measures it on the placed layout
set spare_late_reach 10.0
# Late groups whose registers all go into a region of this size, with their cluster
set spare_late_regions {}

# The first placement puts most of the line queue's control registers in pair A's bank
# channel, 36 to 52 um from the nearest possible cluster, where a fix on its counters
# failed setup by up to 103 ps. Those registers go to a region beside a cluster.
set spare_region_groups {line_queue}
set spare_region_size {6.0 24.0}
set spare_region_type INCLUSIVE

# A cluster's point keeps this far from macro halos, the sensor halo, the bank
# channels and the core edge, and from the point of any other cluster.
set spare_keepout 3.0
# No cluster stands in the strips of port registers along the west and east edges, so
# that none pushes a port register away from its pin. The F1 registers stand within
# about 11 um of the west edge and their 14 gate copies up to 20 um from it. The output
# lane registers stand within about 17 um of the east edge, and 95% of the skid
# registers within 25 um.
set spare_port_strips {21.0 21.0}
set spare_separation 10.0
set spare_grid_pitch 2.0
# Largest distance, along x plus y, to the nearest cluster from a register of a control
# group in the standard-cell area or in a bank channel, and from any point of the
# standard-cell area, as the floorplan check measures it on the placed layout
set spare_group_reach 30.0
set spare_channel_reach 60.0
set spare_area_reach 40.0

# Clock tree
# LVT clock buffers take the insertion delay from about 500 to 400 ps at SS. Every
# clock path that two branches don't share is derated by 5% each way, so a shorter tree
# costs fewer hold cells between gate branches and at the input ports.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# The F1 registers' lead of 90 ps is built by delaying the rest of the tree behind them,
# so the mean insertion is the F1 branch's own latency plus about 88 ps. A BUFx4 on the
# way to the west edge took 61 ps in one stage, so the levels above the leaves use no
# buffer under x8. The leaves keep the small sizes, since a tree of x8 and larger
# throughout took 0.5 mW more at TT.
set cts_tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaf clusters of up to 32 sinks at a clock slew of up to 45 ps at the registers. These
# are release 2.0's leaves, which the tree builder reached only because crowded rows in
# a bank channel eased its slew aim. Left to its own aim of 37.5 ps, it built release
# 2.1's tree with 1,197 buffers and 25 ps more insertion at SS.
set cts_leaf_sinks 32
set cts_leaf_slew 45
# No limit on a leaf cluster's span unless a level sets one
set cts_leaf_diameter {}
set cts_clock_wire_layer M5
set cts_max_skew 20
set region_gates {u_packer_gate.u_icg u_lookup_gate.u_icg u_output_gate.u_icg}
set sram_clock_pin clk
# Macro clocks come 70 ps ahead of the registers at SS, about 40 ps at FF.
set sram_clock_offset -70
# The gates of the F1 registers and of the output lanes are copied so that each copy
# drives at most 48 registers, about one buffer's cluster.
set split_gate_pattern {^u_fill_packer\.u_f1_gate\.|^u_output_skid\.g_lane\\?\[\d\\?\]\.u_(output|skid)_gate\.}
set split_gate_sinks 48
# The F1 group registers come 90 ps ahead at SS (section Clock tree of the specification).
set early_register_gate_pattern {^u_fill_packer\.u_f1_gate\.}
set early_register_offset -90
# Setup is repaired to a 20 ps margin, which the hold cells and the last routing eat into.
set setup_margin 20.0

# Hold, repaired on the extracted routes
# Sign-off read hold at FF at most 4.2 ps worse than the flow at the ends under 30 ps,
# and within 2.8 ps at 99% of them, on the folded RTL's layout (make hold-compare,
# run 016), and 4.1 ps on its first layout with release 1.2's 12 ps margin. The margin
# keeps twice that.
# Hold repair alone may use the delay cells, which the bar on *xp* cells keeps out of
# logic and setup repair. They are smaller than buffers of the same delay, and
# HB4xp67 gives about 40 ps at FF, nearly three BUFx2.
set routed_hold_margin 9.0
set routed_limit_margin 25
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_macro_driver BUFx2_ASAP7_75t_R

# Routing and finish
set route_min_layer M2
set route_max_layer M7
set route_layer_adjustment 0.25
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Picture
set picture_height 600
set picture_layers {M1 M2 M3 M4}

# Libraries and views, for every stage
proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::sram_libs [list $::sensor_slow_lib]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::sram_libs [list $::sensor_fast_lib]] {
    read_liberty -corner fast $lib
  }
}

# An SDC query that matches nothing is an error while the constraints are read, rather
# than the warning that the timer gives, so that a stale name stops the stage.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "constraints $sdc: $message"
  }
}

# Shift paths are timed at the functional clock as well during repair, with scan_en left
# free, so that hold repair also covers the scan inputs that stitching connected. scan_en
# itself is static in functional mode, and sign-off times its setup at the shift clock.
proc time_shift_paths {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# A delay cell may drive at most 23 fF, less than two SRAM pins and their wire. Hold
# repair prices new nets by estimate and can leave one on such a net, so each delay cell
# that drives a macro pin becomes a buffer, and a later hold repair makes up the delay.
proc strengthen_macro_drivers {} {
  set buffer [[ord::get_db] findMaster $::hold_macro_driver]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::hold_delay_cells [[$inst getMaster] getName]] < 0 || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        $inst swapMaster $buffer
        incr swapped
        break
      }
    }
  }
  puts "hold: $swapped delay cells before macro pins became $::hold_macro_driver"
}

proc set_layer_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc load_stage {stage} {
  read_views
  read_db $::results_dir/$stage.odb
  read_constraints $::env(SDC_FILE)
  set_layer_values
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# Steps that routers differ in
# The plain commands below build a tree without the planned skew and leave it as built,
# and time the timing model sessions with the timer's own defaults.
# The make include names a file that redefines them for the router in use.
proc build_clock_tree {} {
  set span [expr {$::cts_leaf_diameter eq "" ? {} : [list -sink_clustering_max_diameter $::cts_leaf_diameter]}]
  clock_tree_synthesis -root_buf $::cts_root_buffer -buf_list $::cts_buffers -sink_clustering_buffer $::cts_leaf_buffers \
    -sink_clustering_size $::cts_leaf_sinks {*}$span
}

proc balance_clock_tree {} {}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc prepare_model_timing {} {}

if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
