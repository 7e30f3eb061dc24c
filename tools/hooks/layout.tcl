# Layout tool hooks

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Its -load_ratio scales
# the leaves' slew aim by the ratio over 0.6, from -max_slew where that is given and else from a
# pace that it takes from the libraries and the design.
proc build_clock_trees {buffers root_buffer max_skew slew_ratio base_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -load_ratio $slew_ratio \
        -max_slew $base_slew
}

# Pad only the ends that miss the margin. Without -hold_missed_only laypnr also pads ends that
# meet it narrowly, which cost about 1,900 buffers at 0 ps.
proc repair_hold_misses {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# laypnr times the inputs of a gate that carry one signal as switching together unless told
# otherwise, and its timing models then differ from the sign-off's one-input-at-a-time timing
proc time_inputs_singly {} {
    set_joint_inputs 0
}
