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

# Clock tree
# With the base's settings the tree builder met its 45 ps aim here with smaller leaves
# than the base's, a median of 13 sinks against 20, and took 1,105 buffers. Leaves that
# may span 50 um, about the largest that the base's reached, bring the count back under
# the base's.
set cts_leaf_diameter 50
