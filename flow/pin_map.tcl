# ----------------------------------------------------------------------------
# pin_map.tcl : signal pins, cell area and masters of each 10 um tile
# ----------------------------------------------------------------------------
# A report for finding why the detailed router is slow where it is, not a
# check. For each 10 um tile of the core it writes one line: the tile's
# column and row, the signal pins of the standard cells whose centres lie
# in it, their area in um2, and the tile's six most used masters with
# their counts. flow/drc_map.py joins it with the router's violations.
# Environment: XFB_CHECK_ODB, XFB_PIN_MAP (the file written).
read_db $::env(XFB_CHECK_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set tile  10.0
array set pins {}
array set area {}
array set masters {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $tile)}] [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile)}]"
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  if {![info exists pins($key)]} {
    set pins($key) 0
    set area($key) 0.0
    set masters($key) [dict create]
  }
  incr pins($key) $count
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  regsub {_ASAP7_75t_.*} [$master getName] {} short
  dict incr masters($key) $short
}
if {!$cells} {
  puts "pin_map: no standard cell in [$::env(XFB_CHECK_ODB)]"
  exit 1
}
set handle [open $::env(XFB_PIN_MAP) w]
puts $handle "# column row signal_pins cell_area_um2 masters (tiles of $tile um)"
foreach key [lsort -dictionary [array names pins]] {
  set ranked {}
  dict for {name count} $masters($key) {
    lappend ranked [list $name $count]
  }
  set top {}
  foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 5] {
    lappend top "[lindex $entry 0]:[lindex $entry 1]"
  }
  puts $handle "$key $pins($key) [format %.1f $area($key)] [join $top ,]"
}
close $handle
puts "pin_map: $cells cells in [array size pins] tiles"
