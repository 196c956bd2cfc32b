# ----------------------------------------------------------------------------
# clock_pins.tcl : register clock pin slews, grouped by the tree cell driving them
# ----------------------------------------------------------------------------
# A report for finding where the tree is weak, not a check: it prints the
# spread of the slew at every register clock pin at one corner (5 ps bins),
# the worst pin, and each clock net that has a pin over XFB_CLOCK_PIN_LIMIT
# with its fanout, the box of its pins and its driver. It fails only when it
# can't read a slew or finds no register clock pin.
# Environment: XFB_CHECK_ODB, XFB_CHECK_SPEF (a SPEF file, or global_route
# for the router's own parasitics), XFB_CLOCK_CORNER (slow, typ or fast),
# XFB_CLOCK_PIN_LIMIT (ps), XFB_CLOCK_PIN_REPORT.
source $::env(XFB_SETTINGS)
source $::env(XFB_ROUTE_SETTINGS)
set_thread_count 1

set corner $::env(XFB_CLOCK_CORNER)
set limit  $::env(XFB_CLOCK_PIN_LIMIT)
read_db $::env(XFB_CHECK_ODB)
foreach lib [concat $::env(XFB_[string toupper $corner]_CELL_LIBS) $::env(XFB_MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/xfb_func.sdc
set spef $::env(XFB_CHECK_SPEF)
if {$spef eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal [join $xfb(signal_layers) -] -clock [join $xfb(clock_layers) -]
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set pins 0
set over 0
set worst 0
set worst_pin {}
set bins [dict create]
set nets [dict create]
set failures 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  incr pins
  set name "[$inst getName]/CLK"
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    puts "clock_pins: no slew at $name"
    incr failures
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  dict incr bins [expr {int($slew / 5) * 5}]
  if {$slew > $limit} {
    incr over
    dict lappend nets [[$iterm getNet] getName] $slew
  }
}
if {!$pins} {
  puts "clock_pins: no register clock pin found"
  incr failures
}

set handle [open $::env(XFB_CLOCK_PIN_REPORT) w]
puts $handle "clock pins: corner $corner, $pins register clock pins, $over over $limit ps"
puts $handle [format "worst %.1f ps at %s" $worst $worst_pin]
foreach bin [lsort -integer [dict keys $bins]] {
  puts $handle [format "  %3d to %3d ps: %6d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
set rows {}
dict for {net_name slews} $nets {
  set net [$block findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set box [$net getTermBBox]
  lappend rows [list [tcl::mathfunc::max {*}$slews] [llength $slews] [llength [$net getITerms]] \
    [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}] $net_name $driver]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $handle [format "%6.1f ps, %3d pins over, %3d pins on the net, pins within %.1f x %.1f um: %s driven by %s" {*}$row]
}
close $handle
puts [exec cat $::env(XFB_CLOCK_PIN_REPORT)]
exit [expr {$failures ? 1 : 0}]
