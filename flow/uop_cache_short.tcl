# Layout settings of uop_cache_short, the short-outline derivative, over the base's

# Floorplan
# The die is 1.25:1 and no larger than the base's, so the sides are rounded down to the
# site and row grid: 3,675 sites by 918 rows. The floorplan stage stops on a die larger
# than the base's or a ratio more than 0.5% from 1.25.
set base_core_size $core_size
set outline_max_area [expr {([lindex $base_core_size 0] + 2 * $core_margin) * ([lindex $base_core_size 1] + 2 * $core_margin)}]
set outline_ratio 1.25
set outline_ratio_tolerance 0.005
set aspect_ratio 1.25
set core_size {198.450 247.860}
set core_rounding down

# Bank field: two pairs of five positions, then a stack of the two outer pool words
# The slot banks stand at positions 0, 1, 3 and 4 of both pairs, so their centroid lies
# at position 2 midway between the channels, and the sensor takes channel B's position 2.
set stack_positions 5
set pair_a_stack {slot 0 slot 1 pool 0 slot 2 slot 3}
set pair_b_stack {slot 4 slot 5 sensor {} slot 6 slot 7}
set east_stack {pool 1.0 pool 1.1 pool 2.0 pool 2.1}
set east_stack_gap 2.4

# Pins
# The base's order, sides and layers, spread along this outline's edges
set pin_file uop_cache_short.pins

# Spare cells
# Pair A's channel runs unbroken over five positions and pair B's from the south edge up
# to the sensor, so a late group whose middle register lands in a channel can be 25 to
# 30 um from any place that a cluster may take. Trial placements put the ring and sensor
# group, then the lookup control, then the packer's close registers there as other
# groups moved. Each late group therefore keeps all its registers in a region of its
# own, clear of every keep-out and nearest to their centroid, with its cluster inside.
set spare_region_groups {}
set spare_late_regions {
  line_queue {6.0 24.0}
  packer_close {6.0 12.0}
  lookup_control {8.0 24.0}
  ring_sensor {10.0 24.0}
}
# With the lookup control in the lookup band, the lookup group's farthest register in
# the cell area was 30.5 um from a spare, so the groups take one cluster more.
set spare_group_clusters 16

# Clock tree
# With the base's tree settings the tree builder met its 45 ps aim here with leaves of
# a median 12 or 13 sinks on half the trial placements, against the base's 20, and
# built 1,089 to 1,260 buffers. Leaves that aim at 50 ps and may span 50 um came out
# near the base's on four of the five placements tried. The F1 registers come 95 ps early, which
# took 107 hold cells off the first layout with these leaves.
set cts_leaf_slew 50
set cts_leaf_diameter 50
set early_register_offset -95
