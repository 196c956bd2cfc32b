# ----------------------------------------------------------------------------
# b0_count.tcl : B0 change budget, cells added and moved
# ----------------------------------------------------------------------------
source flow/settings_b0.tcl

set before $::env(XFB_B0_COUNT_BEFORE)
set after  $::env(XFB_B0_COUNT_AFTER)
set report $::env(XFB_B0_COUNT_REPORT)

# Cells by name with master and location. Fill and decap are placed afresh
# after every change and taps never move, so none of them is counted.
proc xfb_b0_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $::xfb_b0(physical_cells) {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set old [xfb_b0_cells $before]
set new [xfb_b0_cells $after]

# Classes
set added   [dict keys [dict filter $new script {name value} {expr {![dict exists $old $name]}}]]
set removed [dict keys [dict filter $old script {name value} {expr {![dict exists $new $name]}}]]
set resized {}
set moved   {}
dict for {name value} $new {
  if {![dict exists $old $name]} {
    continue
  }
  lassign [dict get $old $name] old_master old_location
  lassign $value new_master new_location
  if {$old_location ne $new_location} {
    lappend moved $name
  } elseif {$old_master ne $new_master} {
    lappend resized $name
  }
}

set cells  [dict size $old]
set budget [expr {int(floor($xfb_b0(budget_percent) / 100.0 * $cells))}]
set total  [expr {[llength $added] + [llength $moved]}]

set handle [open $report w]
puts $handle "B0 change count, $before against $after"
puts $handle [format "%-24s %8d" "cells before" $cells]
puts $handle [format "%-24s %8d" "cells after" [dict size $new]]
puts $handle [format "%-24s %8d" "added" [llength $added]]
puts $handle [format "%-24s %8d" "removed" [llength $removed]]
puts $handle [format "%-24s %8d" "resized in place" [llength $resized]]
puts $handle [format "%-24s %8d" "moved" [llength $moved]]
puts $handle [format "%-24s %8d  (%.2f%% of cells)" "added and moved" $total [expr {100.0 * $total / $cells}]]
puts $handle [format "%-24s %8d  (%.1f%% of cells)" "budget" $budget $xfb_b0(budget_percent)]

# Added cells by master
set masters [dict create]
foreach name $added {
  dict incr masters [lindex [dict get $new $name] 0]
}
puts $handle "\nAdded by master"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $handle [format "  %-28s %8d" $master $count]
}
foreach {class names} [list added $added removed $removed resized $resized moved $moved] {
  puts $handle "\n[string totitle $class]"
  foreach name [lsort $names] {
    puts $handle "  $name"
  }
}
close $handle

puts [exec sed -n 1,9p $report]
if {$total > $budget} {
  puts "B0 COUNT FAIL: $total cells added or moved, over the budget of $budget"
  exit 1
}
puts "B0 COUNT PASS: $total cells added or moved, within the budget of $budget"
