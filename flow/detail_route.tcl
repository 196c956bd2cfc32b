# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route in saved rounds, antenna repair
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/route_access.tcl

# Rounds with a save after each
# The router holds about 63 GB for this block and its first iterations take
# about an hour each (run 17), longer than a working session allows. Each
# round therefore ends with a save, and a later run goes on from it. Every
# round finds its pin access again, since a round without it left pins of
# run 17 without an access point (DRT-1231). A save counts only for the
# global route that it was made from, whose checksum leads its origin file;
# the round that it ended follows. A call of the router starts its iterations
# again from the first, so a later run skips the rounds that the save holds.
set partial $build/detail_route.partial.odb
set origin  [lindex [exec sha256sum $build/grt_repair2.odb] 0]
set saved   {}
set done    -1
if {[file exists $partial.origin]} {
  set handle [open $partial.origin]
  set words  [read $handle]
  close $handle
  set saved  [lindex $words 0]
  if {[string is integer -strict [lindex $words 1]]} {
    set done [lindex $words 1]
  }
}
if {[file exists $partial] && $saved eq $origin && $done >= 0} {
  puts "detail_route: going on from $partial, saved after a round to iteration $done"
  xfb_open detail_route.partial 1 1
} else {
  file delete -force $partial $partial.origin
  set done -1
  xfb_open grt_repair2 1 1
}

set route_args [list -output_drc $build/reports/detail_route.drc.rpt -verbose 1]
foreach end_iteration $xfb(drt_rounds) {
  if {$end_iteration <= $done} {
    continue
  }
  xfb_detailed_route $build/logs/detail_route.log 3 {*}$route_args -droute_end_iter $end_iteration
  write_db $partial
  set handle [open $partial.origin w]
  puts $handle "$origin $end_iteration"
  close $handle
  puts "detail_route: saved after a round to iteration $end_iteration, [detailed_route_num_drvs] violations"
  if {[detailed_route_num_drvs] == 0} {
    break
  }
}
lappend route_args -droute_end_iter [lindex $xfb(drt_rounds) end]

# Antennas left by the router, then a route of the repaired nets
for {set round 0} {$round < $xfb(antenna_iterations)} {incr round} {
  if {![check_antennas -report_file $build/reports/detail_route.antenna.$round.txt]} {
    break
  }
  repair_antennas
  xfb_detailed_route $build/logs/detail_route.log 3 {*}$route_args
}
check_antennas -report_file $build/reports/detail_route.antenna.txt

xfb_save detail_route
