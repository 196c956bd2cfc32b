# ----------------------------------------------------------------------------
# grt_repair2.tcl : second repair on the repaired global route
# ----------------------------------------------------------------------------
source flow/common.tcl

# The same steps as grt_repair.tcl, on its route. Run 19's first pass left
# setup at -116.7 ps and 1.6 ns of TNS after routing again, against -234.4
# ps and 47.0 ns before it: nets that the first pass changed are routed
# afresh, and this pass sees them with the route's own parasitics.
xfb_open grt_repair 1 1
foreach {layer resistance capacitance} $xfb(grt_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {V1 V2 V3 V4 V5 V6} {
  set_layer_rc -via $via -resistance $xfb(grt_via_resistance)
}
estimate_parasitics -global_routing
xfb_report_timing grt_repair2_before

# Electrical, then setup, then hold
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb(grt_slew_margin) -cap_margin $xfb(grt_cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $xfb(grt_setup_margin) -repair_tns $xfb(grt_repair_tns) \
  -max_iterations $xfb(grt_repair_iterations)
repair_timing -hold -hold_margin $xfb(grt_hold_margin) -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Route again
# Every net is routed afresh, so that detailed routing gets guides for the
# new buffers and for the nets whose pins moved.
foreach {layer adjustment} $xfb(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $xfb(grt_iterations) -verbose \
  -congestion_report_file $build/reports/grt_repair2.congestion.rpt
repair_antennas -iterations $xfb(antenna_iterations)
check_placement -verbose

estimate_parasitics -global_routing
xfb_report_timing grt_repair2
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_repair2.electrical.txt
xfb_save grt_repair2
