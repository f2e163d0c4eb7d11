# Layout steps that use the router's own options

# Pin latencies are built as skew, so the macro clocks and the early port registers
# come ahead of the other registers by the amounts that the clock tree stage sets.
proc build_clock_tree {} {
  set span [expr {$::cts_leaf_diameter eq "" ? {} : [list -sink_clustering_max_diameter $::cts_leaf_diameter]}]
  clock_tree_synthesis {*}$span \
    -root_buf $::cts_root_buffer \
    -buf_list $::cts_buffers \
    -tree_buf $::cts_tree_buffers \
    -sink_clustering_buffer $::cts_leaf_buffers \
    -sink_clustering_size $::cts_leaf_sinks \
    -max_slew $::cts_leaf_slew \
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

# The model writer counts the inputs of a gate that one port reaches as switching
# together more often than the block's own timing does. At the output skid's AO332
# gates this asked 7.3 ps more hold at op_ready at SS, where the block's own check
# moves by 0.1 ps with the setting, so the model sessions time such inputs one by one.
proc prepare_model_timing {} {
  set_joint_inputs 0
}
