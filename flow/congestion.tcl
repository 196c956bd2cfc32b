# ----------------------------------------------------------------------------
# congestion.tcl : global route of the placed block for its congestion map
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open detail_place

# The route is only judged here, so overflow is allowed and nothing is saved
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
xfb_report_timing congestion
