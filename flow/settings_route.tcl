# ----------------------------------------------------------------------------
# settings_route.tcl : xfb flow settings for repair and routing after the tree
# ----------------------------------------------------------------------------
# Kept apart from the placement and tree settings so that a change here reruns
# only the stages from the tree's repair on. The tree's settings come first.
source $::env(XFB_CTS_SETTINGS)

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------
# Margins from the B0 trial on run 11's repaired tree: B0's 110 ps transition
# limit would touch 15,107 pins and its 10 ps hold uncertainty 1,095
# endpoints, against a change budget of 3,867 instances. A0 therefore
# repairs slew to 110 ps (27% under the 150 ps limit) and hold with 10 ps of
# margin, so that B0 finds little left to change.
set xfb(route_slew_margin) 27
set xfb(route_cap_margin)  10
set xfb(cts_setup_margin)  0
set xfb(cts_hold_margin)   10
# Setup repair after the tree is held to the worst paths: a pass slowed to
# minutes an iteration on the gate enables of a tree with -660 ps to go.
set xfb(cts_repair_iterations) 100

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Capacity held back on each layer. Run 14 ended with single-track overflow
# in gcells over the store column, where only M6 crosses a macro, and at the
# queue's mouth, while M6 and M7 carried a quarter of their tracks. The upper
# layers, with few pins and wide pitches, give back most of their share.
set xfb(grt_adjustment)    {M2 0.25 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}
set xfb(grt_iterations)    30
# Repair on the global route's parasitics (grt_repair stage). Run 17 lost 91
# ps of setup from global route to the routed extraction on detoured packer
# nets, which the route's own parasitics see in part.
# Layer values fitted to run 17's extraction, net by net against its global
# route (run record *Run 17 routed*, wire estimates). With them the global
# route read -93.2 ps of setup where the extraction read -157.8 ps, against
# -66.7 ps with the platform's values.
set xfb(grt_layer_rc) {
  M2 3.015E-02 0.1682
  M3 3.133E-02 0.1755
  M4 1.773E-02 0.1670
  M5 1.814E-02 0.1935
  M6 1.009E-02 0.1971
  M7 1.121E-02 0.2118
}
set xfb(grt_via_resistance) 1.75E-02
set xfb(grt_slew_margin)   27
set xfb(grt_cap_margin)    10
# Run 17's extraction read 64.6 ps below its global route with the fitted
# values. The margin covers about half of that loss, and leaves the rest to
# the small ECO on the routed database rather than sizing every near path.
set xfb(grt_setup_margin)  30
set xfb(grt_hold_margin)   10
set xfb(grt_repair_tns)    100
set xfb(grt_repair_iterations) 2000
set xfb(antenna_iterations) 3
# Detailed routing in steps of the router's stepping interface
# (xfb_route_steps in flow/route_access.tcl), each step
#   {size offset mazeEndIter drcCost markerCost fixedShapeCost markerDecay
#    ripupMode followGuide}
# with ripup mode 1 for every net of a worker, 0 for workers at violations
# only, and 3 for a pass that keeps every wire and finds the violations.
# Steps 0 to 3 repeat the router's own first four iterations: on the
# platform's gcd design they gave 63, 9, 8 and 0 violations, as its own call
# did (run record *Run 22: the tree on the second repair, detailed routing*,
# section 6). The later steps follow the router's pattern of rising costs
# with a pass over every net between groups, as far as the project knows it;
# they were not compared with the router's own iterations. A route from a
# save, an ECO's and the antenna repair's route take the pass of mode 3
# first, then go on from their step.
set xfb(drt_steps) {
  {7  0 3 8 0 8 1.0 1 1}
  {7 -2 3 8 8 8 0.95 1 1}
  {7 -5 3 8 8 8 0.95 1 1}
}
foreach {drc marker maze every} {1 1 8 {}  2 1 8 -3  4 1 8 -5  8 2 8 -1  16 4 8 -2  16 4 16 -3  32 8 32 -5  64 16 64 {}} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend xfb(drt_steps) [list 7 $offset $maze [expr {8 * $drc}] [expr {32 * $marker}] 8 0.95 0 0]
  }
  if {$every ne ""} {
    lappend xfb(drt_steps) [list 7 $every 8 8 32 8 0.95 1 0]
  }
}
set xfb(drt_resume_step) {7 0 3 8 0 8 1.0 3 1}
# First step of the routes on a routed database (ECO, antenna repair, B0):
# the first at violations only
set xfb(drt_repair_step) 3

# Repair on the routed database, from its own extraction. Its margins only
# cover the step from the flow's extraction to the sign-off's, since the
# repair on the global route has taken the rest.
set xfb(eco_setup_margin)  5
set xfb(eco_hold_margin)   5
set xfb(eco_setup_iterations) 50
# The ECO is the only repair after the tree, and run 16's global route left
# hold at -58.3 ps with 13.5 ns of TNS at the ports and the packer.
set xfb(eco_hold_buffer_percent) 4
# Fill of every threshold flavour, since a gap takes the implant of the cells
# beside it (DPL-0050 with the LVT fill alone, run 17)
set xfb(fill_cells)        {}
foreach flavour {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend xfb(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}
set xfb(rcx_rules)         $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ------------------------------------------------------------------
# Supply feed
# ------------------------------------------------------------------
# The top's bumps, one a rail every 43.2 um, which is six M9 strap pitches
set xfb(bump_layer)        M9
set xfb(bump_pitch)        43.2
