# Layout steps that use the router's own options

# Pin latencies are built as skew, so the macro clocks and the early port registers
# come ahead of the other registers by the amounts that the clock tree stage sets.
proc build_clock_tree {} {
  clock_tree_synthesis \
    -root_buf $::cts_root_buffer \
    -buf_list $::cts_buffers \
    -latency_as_skew
}

proc balance_clock_tree {} {
  repair_clock_tree -max_skew $::cts_max_skew
}

# Without -hold_missed_only the repair also pads ends that already meet the margin,
# for coupling that sign-off does not time.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
