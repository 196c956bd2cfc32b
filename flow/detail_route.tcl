# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route and antenna repair
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open global_route 1 1

set route_args [list -output_drc $build/reports/detail_route.drc.rpt \
  -droute_end_iter $xfb(drt_end_iteration) -verbose 1]
detailed_route {*}$route_args

# Antennas left by the router, then a route of the repaired nets
for {set round 0} {$round < $xfb(antenna_iterations)} {incr round} {
  if {![check_antennas -report_file $build/reports/detail_route.antenna.$round.txt]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/detail_route.antenna.txt

xfb_save detail_route
