# ----------------------------------------------------------------------------
# settings_cts.tcl : xfb clock tree settings
# ----------------------------------------------------------------------------
# Kept apart from the other settings so that a change here reruns only the
# stages from the tree on, and a change of repair or routing leaves the tree.

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# SLVT buffers keep the insertion delay of a 36,000-sink tree under 350 ps.
# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's 51 ohm/um average.
set xfb(cts_buffers)          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set xfb(cts_root_buffer)      BUFx16f_ASAP7_75t_SL
set xfb(cts_wire_layer)       M5
set xfb(cts_cluster_size)     3
set xfb(cts_cluster_diameter) 20
set xfb(cts_cluster_buffer)   BUFx12f_ASAP7_75t_SL
set xfb(cts_trunk_segment)    80

# Leaf drivers
# Gate clones and leaf buffers each drive up to 28 registers within 60 um of
# x plus y, near 30 fF, where the gate and the buffer below have about the
# same delay. The builder takes the leaf drivers as its sinks and clusters
# them three to a buffer.
set xfb(clock_leaf_sinks)     28
set xfb(clock_leaf_span)      60
set xfb(icg_cell)             ICGx8DC_ASAP7_75t_SL
set xfb(clock_leaf_buffer)    BUFx12f_ASAP7_75t_SL
set xfb(macro_clock_buffer)   BUFx12f_ASAP7_75t_SL
set xfb(macro_clock_pins)     {rclk wclk}

# Limits of the own clock check, from the plan's clocking targets
set xfb(clock_max_insertion) 350
set xfb(clock_max_skew)    80
set xfb(clock_max_slew)    80
