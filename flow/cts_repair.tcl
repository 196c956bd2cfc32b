# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on the built tree
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open cts 1 1
estimate_parasitics -placement

# Electrical repair first: the cloned gates gave their enables and the scan
# enable hundreds of new loads. Scan enable and scan mode are released from
# case analysis for it, as at placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb(route_slew_margin) -cap_margin $xfb(route_cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# Setup, then hold of both modes with the fast corner's margin
repair_timing -setup -setup_margin $xfb(cts_setup_margin) -repair_tns 0 \
  -max_iterations $xfb(cts_repair_iterations)
xfb_repair_hold $xfb(cts_hold_margin) 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
xfb_report_timing cts_repair
report_clock_skew > $build/reports/cts_repair.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_repair.electrical.txt
xfb_save cts_repair
