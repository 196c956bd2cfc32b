# ----------------------------------------------------------------------------
# grt_repair.tcl : repair on global-route parasitics, then route again
# ----------------------------------------------------------------------------
source flow/common.tcl

# The second pass (grt_repair2.tcl) names its own start and stage
if {![info exists grt_pass]} {
  set grt_pass {global_route grt_repair}
}
lassign $grt_pass start stage

# The repair runs in a session of its own on the saved route. Unchanged nets
# keep their global-route parasitics, and a net that the resizer changes is
# estimated from placement, since no router is live to route it again. Run
# 18's repair_design took 83 s this way; with the router live in the same
# session every change was routed again and no progress step ended in 23 min.
xfb_open $start 1 1
foreach {layer resistance capacitance} $xfb(grt_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {V1 V2 V3 V4 V5 V6} {
  set_layer_rc -via $via -resistance $xfb(grt_via_resistance)
}
estimate_parasitics -global_routing
xfb_report_timing ${stage}_before

# Electrical, then setup, then hold of both modes
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb(grt_slew_margin) -cap_margin $xfb(grt_cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $xfb(grt_setup_margin) -repair_tns $xfb(grt_repair_tns) \
  -max_iterations $xfb(grt_repair_iterations)
xfb_repair_hold $xfb(grt_hold_margin) 10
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
  -congestion_report_file $build/reports/$stage.congestion.rpt
repair_antennas -iterations $xfb(antenna_iterations)
check_placement -verbose

estimate_parasitics -global_routing
xfb_report_timing $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.electrical.txt
xfb_save $stage
