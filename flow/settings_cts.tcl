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
# The trunk and the roots drive 15 to 25 fF, where BUFx12f is faster than
# BUFx16f. Four leaf drivers to a cluster buffer keep the builder at six
# levels with about 700 sinks; at three it nears 960 and starts a seventh.
# An unbalance ratio of 0.8 instead of the builder's 0.6 sends fewer sinks of
# the dense west band to a distant branch point.
# A last-level net of more than 12 loads is split among copies of its buffer.
set xfb(cts_buffers)          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set xfb(cts_root_buffer)      BUFx16f_ASAP7_75t_SL
set xfb(cts_trunk_buffer)     BUFx12f_ASAP7_75t_SL
set xfb(cts_wire_layer)       M5
set xfb(cts_cluster_size)     4
set xfb(cts_cluster_diameter) 20
set xfb(cts_cluster_buffer)   BUFx12f_ASAP7_75t_SL
set xfb(cts_unbalance_ratio)  0.8
set xfb(cts_trunk_segment)    80
set xfb(cts_last_level_sinks) 12
set xfb(cts_last_level_span)  80

# Leaf drivers
# Gate clones and leaf buffers each drive up to 28 registers within 40 um of
# x plus y. Groups of 60 um gave a gate up to 46 ps against 27 ps for a
# compact group and set the late end of the spread. The builder takes the
# leaf drivers as its sinks.
set xfb(clock_leaf_sinks)     28
set xfb(clock_leaf_span)      40
set xfb(icg_cell)             ICGx8DC_ASAP7_75t_SL
set xfb(clock_leaf_buffer)    BUFx12f_ASAP7_75t_SL
set xfb(macro_clock_buffer)   BUFx12f_ASAP7_75t_SL
set xfb(macro_clock_pins)     {rclk wclk}

# Limits of the own clock check, from the plan's clocking targets
set xfb(clock_max_insertion) 350
set xfb(clock_max_skew)    80
set xfb(clock_max_slew)    80
