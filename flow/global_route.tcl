# ----------------------------------------------------------------------------
# global_route.tcl : global route and antennas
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

# No repair here
# With global-route parasitics every buffer that the resizer inserts reroutes
# its net through the whole router, and run 16's repair_design had not ended
# its first progress step after 35 minutes, inside incremental routing or out
# of it. Slew, setup and hold are repaired on the routed database from its
# own extraction (eco.tcl).

# Antennas
repair_antennas -iterations $xfb(antenna_iterations)
check_placement -verbose

estimate_parasitics -global_routing
xfb_report_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route.electrical.txt
xfb_save global_route
