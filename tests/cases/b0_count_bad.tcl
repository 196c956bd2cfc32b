# ----------------------------------------------------------------------------
# b0_count_bad.tcl : A0 database with changes over the B0 budget
# ----------------------------------------------------------------------------
source flow/settings_b0.tcl

read_db $::env(XFB_B0_COUNT_BEFORE)
set block [ord::get_db_block]

# Cells as the count sees them, and the placed ones among them in name order
set cells 0
set names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set physical 0
  foreach pattern $xfb_b0(physical_cells) {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {$physical} {
    continue
  }
  incr cells
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend names [$inst getName]
  }
}
set names  [lsort $names]
set budget [expr {int(floor($xfb_b0(budget_percent) / 100.0 * $cells))}]

# Added and moved cells together exceed the budget by two
set add_count    [expr {$budget / 2 + 1}]
set move_count   [expr {$budget - $budget / 2 + 1}]
set resize_count 10
set remove_count 5

# Moved by one micron to the east
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach name [lrange $names 0 [expr {$move_count - 1}]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dbu}] $y
}
set index $move_count

# Swapped from LVT to RVT in place
set resized 0
while {$resized < $resize_count} {
  set inst   [$block findInst [lindex $names $index]]
  set master [[$inst getMaster] getName]
  incr index
  if {![string match *_ASAP7_75t_L $master]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]R]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr resized
  }
}

foreach name [lrange $names $index [expr {$index + $remove_count - 1}]] {
  odb::dbInst_destroy [$block findInst $name]
}

# New buffers on the places of existing cells, unconnected
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < $add_count} {incr i} {
  set inst [odb::dbInst_create $block $buffer count_bad_$i]
  lassign [[$block findInst [lindex $names end-$i]] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

write_db $::env(XFB_B0_COUNT_BAD)

set handle [open $::env(XFB_B0_COUNT_EXPECTED) w]
puts $handle [format "%-24s %8d" "added" $add_count]
puts $handle [format "%-24s %8d" "removed" $remove_count]
puts $handle [format "%-24s %8d" "resized in place" $resize_count]
puts $handle [format "%-24s %8d" "moved" $move_count]
close $handle
puts "b0_count_bad: budget $budget, $add_count added and $move_count moved written to $::env(XFB_B0_COUNT_BAD)"
