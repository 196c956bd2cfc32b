# ----------------------------------------------------------------------------
# global_route.tcl : global route, repair on its parasitics, antennas
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open cts_repair 1 1

# Route
foreach {layer adjustment} $xfb(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $xfb(grt_iterations) -verbose \
  -congestion_report_file $build/reports/global_route.congestion.rpt
estimate_parasitics -global_routing
xfb_report_timing global_route_first

# Repair on the routed parasitics
# The repairs run outside incremental routing, which would reroute after every
# inserted buffer (run 16 spent 35 minutes there without finishing its
# first progress step). A changed net is estimated from placement until the
# incremental route around detailed placement routes it again.
repair_design -slew_margin $xfb(route_slew_margin) -cap_margin $xfb(route_cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $xfb(grt_setup_margin) -repair_tns 0 \
  -max_iterations $xfb(cts_repair_iterations)
repair_timing -hold -hold_margin $xfb(grt_hold_margin) -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.repair_timing.rpt

# Antennas
repair_antennas -iterations $xfb(antenna_iterations)
check_placement -verbose

estimate_parasitics -global_routing
xfb_report_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route.electrical.txt
xfb_save global_route
