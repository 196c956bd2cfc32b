# ----------------------------------------------------------------------------
# settings_eco.tcl : settings read only by the slew repair on the routed database
# ----------------------------------------------------------------------------
# Kept apart from settings_route.tcl, which every stage from the tree's repair
# on reads, so that a change here reruns only the repair on the routed
# database (eco_design) and the stages after it.

# Slew and capacitance margins of the repair on the routed database
# The repairs before routing aim at 110 ps (the 27% route_slew_margin), so
# that B0 finds little left. On the routed database the repair aims at A0's
# own limit instead, so that it adds a few hundred cells rather than
# thousands: run 17's ECO added about 10,000 buffers and its incremental route
# left 332,482 violations after one iteration. B0's own repair, tried on run
# 20's repaired global route under B0's constraints, added 2,409 cells against
# its budget of 4,140 (run record *Run 21: repairs on the global route,
# routing*, section 3), so B0 can take the pins between 110 and 150 ps
# itself. The 5% covers the step from the flow's extraction to the
# sign-off's: on run 17 the flow's routed report counted 1,838 pins over 150
# ps and the sign-off 1,832 (run record *Run 17: detailed routing and first
# sign-off*, section 2).
set xfb(eco_slew_margin) 5
set xfb(eco_cap_margin)  10
