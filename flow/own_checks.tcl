# ----------------------------------------------------------------------------
# own_checks.tcl : SLVT share and hold buffer area of a block
# ----------------------------------------------------------------------------
set database [expr {[info exists ::env(XFB_OWN_ODB)] ? $::env(XFB_OWN_ODB) : "build/xfb/final.odb"}]

if {![file exists $database]} {
  puts "OWN CHECKS FAILED: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "OWN CHECKS FAILED: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# A test case may alter the block in memory before it is judged
if {[info exists ::env(XFB_OWN_CASE)]} {
  source $::env(XFB_OWN_CASE)
}

# ------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------
# Macros, fill, decaps and taps are left out. Both SLVT and hold buffers are
# judged against what is left.
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set hold_masters {}
set other_holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }

  # repair_timing -hold names the buffers it inserts hold<N> at the top level.
  # Registers whose RTL name starts with hold sit inside a unit, so their
  # names carry its prefix.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    } else {
      lappend other_holds "[$inst getName] [$master getName]"
    }
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
# The specification's limits
set slvt_limit_pct 28
set hold_limit_pct 10

set failed 0
proc own_result {pass text} {
  puts [format "%-5s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
  if {!$pass} {
    incr ::failed
  }
}

puts "own checks on $database"
if {$cells == 0} {
  own_result 0 "cells: the block holds no standard cells"
} else {
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  own_result [expr {$slvt_pct <= $slvt_limit_pct}] [format "slvt: %d SLVT of %d standard cells, %.2f%%, limit %s%%" \
    $slvt $cells $slvt_pct $slvt_limit_pct]
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  own_result [expr {$hold_pct < $hold_limit_pct}] [format "hold: %d hold buffers of %.1f um2 in %.1f um2 of cells, %.2f%%, limit under %s%%" \
    $hold $hold_area $cell_area $hold_pct $hold_limit_pct]
  dict for {name count} $hold_masters {
    puts [format "      %-24s %6d" $name $count]
  }
  own_result [expr {![llength $other_holds]}] "hold: [llength $other_holds] instances named hold<N> that are no buffer[expr {[llength $other_holds] ? ": [join [lrange $other_holds 0 3] {, }]" : ""}]"
}

if {$failed} {
  puts "OWN CHECKS FAILED: $failed items"
  exit 1
}
puts "OWN CHECKS PASSED"
