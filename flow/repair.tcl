# ----------------------------------------------------------------------------
# repair.tcl : port buffers and electrical repair after placement
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open scan_stitch
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out inputs under case analysis, so the scan controls get
# theirs by insert_buffer.
buffer_ports -buffer_cell $xfb(hold_buffer)
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell $xfb(hold_buffer) -net [$net getName] -buffer_name ${port}_port_buffer
  }
}

# Scan enable and scan mode are constants under case analysis, so the timer
# gives their nets no slew and repair would leave each chain's enable driving
# thousands of pins. They are released for repair and held again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb(slew_margin) -cap_margin $xfb(cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
xfb_report_timing repair
xfb_save repair
