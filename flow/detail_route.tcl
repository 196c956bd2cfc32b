# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route in steps, with a save where it stops; antenna repair
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/route_access.tcl

# The router holds up to 48 GB for this block on fourteen threads and its
# first iterations take about an hour each (run 22), so the whole route is
# longer than a working session. It runs in steps (xfb_route_steps); with
# XFB_ROUTE_STOP set, it stops before a step that would end after that time,
# saves, and the stage fails with the step to go on from. A later run of the
# stage goes on from the save where its origin matches: the checksum of the
# global route that it was made from, then the next step. A route that went
# on from a save takes one pass more than one that did not (the pass that
# finds the violations on a routed database), and is not identical to it.
set partial $build/detail_route.partial.odb
set origin  [lindex [exec sha256sum $build/grt_repair2.odb] 0]
set saved   {}
set from    -1
if {[file exists $partial.origin]} {
  set handle [open $partial.origin]
  set words  [read $handle]
  close $handle
  set saved  [lindex $words 0]
  if {[string is integer -strict [lindex $words 1]]} {
    set from [lindex $words 1]
  }
}
if {[file exists $partial] && $saved eq $origin && $from >= 0} {
  puts "detail_route: going on from $partial at step $from"
  xfb_open detail_route.partial 1 1
  set routed 1
} else {
  file delete -force $partial $partial.origin
  set from 0
  set routed 0
  xfb_open grt_repair2 1 1
}

# Clock trunk nets at the layers' own width
# The global route gives the clock trunk nets twice the width and spacing
# (stage global_route). Detailed, the double width breaks the kit's
# rectangles-only rule on M2 to M6 wherever a via's enclosure reaches past
# the end of a wide wire (VIA56's 54 nm on M5 against a 48 nm wire, whose
# end reaches 24 nm past the via's centre) and where the router tapers a
# wide wire to the default width next to a pin: after step 11 of run 25's
# route, 2,516 of its 4,909 violations were Rect Only, every one on a clock
# trunk net (381 of 824), over 148 of the block's 20 um tiles, falling by
# about 5% a step (run record *Run 25: pointer wrap mend and hold of both
# modes*, section "Detailed route, second session"). The detailed route
# keeps the double spacing and takes the layers' own width, as the tree
# builder's own rule on the root nets does. Routed wires keep their paths
# and narrow to the new width (a save's wires included); their ends keep
# the wide wire's extension.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "detail_route: the database has no non-default rule clock_trunk"
}
set narrowed 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
    $layer_rule setWidth [$layer getWidth]
    incr narrowed
  }
}
puts "detail_route: clock_trunk at the layers' own width on $narrowed layers, spacing kept"

# Nets of a save with the router's short patches lose their wires
# Each pin that stopped run 25's route from a save with DRT-1231 (six
# stops at five pins) is a pin of a scan flop whose shape lies on M2. The
# first stopping net whose wires a save kept held that save's one 15 nm
# patch at the pin; the next stop came at a net without one
# (flow/short_shapes.py; run record *Run 25: pointer wrap mend and hold of
# both modes*, section "Detailed route, third session"). A stop costs the
# router's set-up and a pass over the database, about 70 min. On a save,
# every net whose wires hold a shape under its layer's width (133 nets on
# the save of 16:25) loses them before the pass, which routes them.
proc xfb_remove_short_nets {} {
  global build partial
  set shorts $build/detail_route.short_nets.txt
  exec openroad -python -exit flow/short_shapes.py $partial $shorts >@ stdout 2>@ stderr
  set handle [open $shorts]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set removed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "detail_route: $shorts names $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "detail_route: wires of $removed nets with short patches removed before the pass over the save"
}
if {$routed} {
  xfb_remove_short_nets
}

proc xfb_route_save {next} {
  global partial origin
  write_db $partial
  set handle [open $partial.origin w]
  puts $handle "$origin $next"
  close $handle
  puts "detail_route: saved to $partial, to go on at step $next"
}
set log $build/logs/detail_route.log
set route_args [list -output_drc $build/reports/detail_route.drc.rpt -verbose 1]
set next [xfb_route_steps $log 5 $from $routed 1 {*}$route_args]
if {$next >= 0} {
  xfb_route_save $next
  # flow.mk starts the stage again after a stop on DRT-1231
  error "detail_route: stopped $xfb(route_stop_reason) before step $next with [detailed_route_num_drvs] violations; saved to $partial, and a later run of the stage goes on from it"
}
file delete -force $partial $partial.origin

# Antennas left by the router, then a route of the repaired nets
for {set round 0} {$round < $xfb(antenna_iterations)} {incr round} {
  if {![check_antennas -report_file $build/reports/detail_route.antenna.$round.txt]} {
    break
  }
  repair_antennas
  xfb_route_steps $log 3 $xfb(drt_repair_step) 1 0 {*}$route_args
}
check_antennas -report_file $build/reports/detail_route.antenna.txt

xfb_save detail_route
