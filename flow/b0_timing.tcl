# ----------------------------------------------------------------------------
# b0_timing.tcl : B0 timing of one mode at SS, TT and FF
# ----------------------------------------------------------------------------
source flow/common.tcl

set mode   $::env(XFB_B0_TIMING_MODE)
set report $::env(XFB_B0_TIMING_REPORT)

read_db $::env(XFB_B0_TIMING_ODB)

# Three corners, each with the macros' typical view
define_corners slow typ fast
foreach {corner libraries} [list slow $::env(XFB_SLOW_CELL_LIBS) typ $::env(XFB_TYP_CELL_LIBS) fast $::env(XFB_FAST_CELL_LIBS)] {
  foreach lib [concat $libraries $::env(XFB_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
xfb_read_sdc b0_$mode 1

# The kit has one extraction rule set, so every corner reads the same SPEF
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(XFB_B0_TIMING_SPEF)
}

# Slack and slew by corner
set handle [open $report w]
puts $handle "B0 timing, mode $mode, [file tail $::env(XFB_B0_TIMING_ODB)] with [file tail $::env(XFB_B0_TIMING_SPEF)]"
puts $handle [format "%-6s %-5s %10s %12s %10s %12s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "slew pins"]
foreach corner {slow typ fast} {
  set slew_file [file rootname $report].$corner.slew.txt
  report_check_types -max_slew -violators -corner $corner > $slew_file
  set slew_pins [llength [regexp -all -inline -line {^\S+.*\(VIOLATED\)$} [read [set slew_handle [open $slew_file]]]]]
  close $slew_handle
  puts $handle [format "%-6s %-5s %10.1f %12.1f %10.1f %12.1f %10d" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] $slew_pins]
}
close $handle
report_checks -corner slow -path_delay max -digits 1 >> $report
report_checks -corner fast -path_delay min -digits 1 >> $report
puts [exec head -n 5 $report]
