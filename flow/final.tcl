# ----------------------------------------------------------------------------
# final.tcl : fill, supplies, final database and reports
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open $::env(XFB_FINAL_FROM) 1 1

# Fill and supplies
filler_placement $xfb(fill_cells)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's patches
xfb_save final
write_def $build/final.def
write_verilog $build/final.v

# Extraction for the flow's own reports; sign-off extracts for itself
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $xfb(rcx_rules)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

xfb_report_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
