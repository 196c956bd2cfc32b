# ----------------------------------------------------------------------------
# settings_route.tcl : xfb flow settings from the clock tree on
# ----------------------------------------------------------------------------
# Kept apart from the placement settings so that a change here reruns only the
# stages from the tree on.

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

# Limits of the own clock check, from the plan's clocking targets
set xfb(clock_max_insertion) 350
set xfb(clock_max_skew)    80
set xfb(clock_max_slew)    80
set xfb(macro_clock_pins)  {rclk wclk}
set xfb(cts_setup_margin)  0
set xfb(cts_hold_margin)   10
# Setup repair after the tree is held to the worst paths: a pass slowed to
# minutes an iteration on the gate enables of a tree with -660 ps to go.
set xfb(cts_repair_iterations) 100

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
set xfb(grt_adjustment)    0.45
set xfb(grt_iterations)    30
set xfb(grt_setup_margin)  0
set xfb(grt_hold_margin)   5
set xfb(antenna_iterations) 3
set xfb(drt_end_iteration) 64
set xfb(fill_cells)        {DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set xfb(rcx_rules)         $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ------------------------------------------------------------------
# Supply feed
# ------------------------------------------------------------------
# The top's bumps, one a rail every 43.2 um, which is two M9 strap pitches
set xfb(bump_layer)        M9
set xfb(bump_pitch)        43.2
