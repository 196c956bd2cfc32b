# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on the built tree
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open cts 1 1
estimate_parasitics -placement

# Setup, then hold with the fast corner's margin
repair_timing -setup -setup_margin $xfb(cts_setup_margin) -repair_tns 0 \
  -max_iterations $xfb(cts_repair_iterations)
repair_timing -hold -hold_margin $xfb(cts_hold_margin) -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
xfb_report_timing cts_repair
report_clock_skew > $build/reports/cts_repair.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_repair.electrical.txt
xfb_save cts_repair
