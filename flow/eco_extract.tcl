# ----------------------------------------------------------------------------
# eco_extract.tcl : extraction of the routed database for the ECO
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open detail_route 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $xfb(rcx_rules)
write_spef $build/eco.spef
