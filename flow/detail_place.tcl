# ----------------------------------------------------------------------------
# detail_place.tcl : legalization, setup repair and placement reports
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open repair

detailed_placement
optimize_mirroring

# Setup repair with ideal clocks
estimate_parasitics -placement
# At placement only the worst paths are worked on, since the tree and routing
# move every slack again and a full TNS pass takes hours at this size.
repair_timing -setup -setup_margin $xfb(setup_margin) -repair_tns $xfb(repair_tns) \
  -max_iterations $xfb(repair_iterations)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
xfb_report_timing detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/detail_place.electrical.txt
xfb_save detail_place
