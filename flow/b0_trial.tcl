# ----------------------------------------------------------------------------
# b0_trial.tcl : B0 timing trial on the A0 routed database
# ----------------------------------------------------------------------------
# Times the routed A0 layout under B0's margins (hold uncertainty 10 ps, data
# transition 110 ps) and counts what a B0 ECO would have to touch, against the
# change budget of 2% of instances.
source flow/common.tcl

read_db $::env(XFB_CHECK_ODB)
xfb_read_libs
xfb_read_sdc func 1
if {$::env(XFB_CHECK_SPEF) ne ""} {
  read_spef -corner slow $::env(XFB_CHECK_SPEF)
  read_spef -corner fast $::env(XFB_CHECK_SPEF)
} else {
  xfb_wires
  set_wire_rc -clock -layer $xfb(cts_wire_layer)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]] \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr instances
  }
}

# Endpoints with negative hold slack at the fast corner, and nets over a slew
# limit at the slow corner
proc xfb_slew_pins {limit} {
  return [sta::max_slew_violation_count]
}

set handle [open $::env(XFB_B0_REPORT) w]
puts $handle "B0 trial on $::env(XFB_CHECK_ODB), $instances instances (fill, decap and taps aside)"

foreach {stepping hold_uncertainty transition} {A0 5 150 B0 10 110} {
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk ring_clk}]
  set_max_transition $transition [current_design]
  set hold_wns [sta::worst_slack -corner fast -min]
  set hold_tns [sta::total_negative_slack -corner fast -min]
  set hold_endpoints 0
  foreach group [find_timing_paths -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr hold_endpoints
  }
  set slew_pins [xfb_slew_pins $transition]
  puts $handle [format "%s  hold uncertainty %2d ps  hold WNS %7.1f ps  TNS %9.1f ps  endpoints below zero %6d  pins over %d ps slew %6d" \
    $stepping $hold_uncertainty $hold_wns $hold_tns $hold_endpoints $transition $slew_pins]
  set counts($stepping) [list $hold_endpoints $slew_pins]
}

# One hold buffer an endpoint and one new or resized driver a slew pin is the
# estimate of what B0 adds or moves
lassign $counts(B0) hold_endpoints slew_pins
set touched [expr {$hold_endpoints + $slew_pins}]
set budget [expr {int(0.02 * $instances)}]
puts $handle [format "B0 estimate: %d cells added or moved against a budget of %d (2%% of instances), %.2f%%" \
  $touched $budget [expr {100.0 * $touched / $instances}]]
close $handle
puts [exec cat $::env(XFB_B0_REPORT)]
