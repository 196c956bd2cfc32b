# ----------------------------------------------------------------------------
# own_checks_bad_cells.tcl : block over the SLVT and hold buffer limits
# ----------------------------------------------------------------------------
# own_checks.tcl sources this file after reading the database and must then
# fail on both limits. Every RVT cell takes its SLVT twin, and unplaced
# buffers named as repair_timing -hold names its own are added until they
# hold 12% of the cell area.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name {_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]
set count [expr {int(ceil(0.12 * $area / 0.88 / $buffer_area))}]
set index 0
for {set added 0} {$added < $count} {incr index} {
  if {[$block findInst hold$index] eq "NULL"} {
    odb::dbInst_create $block $buffer hold$index
    incr added
  }
}
puts "own_checks_bad_cells: RVT cells swapped to SLVT, $count hold buffers added"
