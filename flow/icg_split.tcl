# ----------------------------------------------------------------------------
# icg_split.tcl : clock gates cloned by location ahead of the tree
# ----------------------------------------------------------------------------
# A gate whose registers spread over the die would need a full tree of its own
# below it, on top of the tree above it. Each gate is cloned once for every
# group of nearby registers, so that gates sit at the leaves of one tree.
# Clones share the original's clock, enable and test enable.

proc xfb_cluster {points count} {
  set centers {}
  set step [expr {max(1, [llength $points] / $count)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend centers [lrange [lindex $points [expr {$i * $step}]] 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centers {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centers {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $groups $centers]
}

set block [ord::get_db_block]
set clones 0
set gate_master [[ord::get_db] findMaster $xfb(icg_cell)]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  set count [expr {int(ceil([llength $points] / double($xfb(icg_group_sinks))))}]
  if {$count < 2} {
    continue
  }
  lassign [xfb_cluster $points $count] groups centers
  set index 0
  foreach group $groups center $centers {
    if {![llength $group]} {
      continue
    }
    if {$index == 0} {
      set target $gate
      $gate swapMaster $gate_master
    } else {
      set name [$gate getName]_clone$index
      set target [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      [$target findITerm GCLK] connect $clone_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    $target setLocation {*}$center
    $target setPlacementStatus PLACED
    incr index
  }
}
puts "icg_split: $clones clock gate clones"
