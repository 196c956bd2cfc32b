# ----------------------------------------------------------------------------
# icg_split.tcl : leaf drivers of the clk tree, gates and buffers
# ----------------------------------------------------------------------------
# The tree is built to leaf drivers only: clones of the clock gates, and
# buffers for the registers that no gate covers. Gated and free registers
# then sit at one depth, and no tree grows below a gate. Clones share the
# original's clock, enable and test enable.

# Points split by halving along the longer side, into groups of equal count
# that hold at most size points and span at most span in x plus y
proc xfb_cluster {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil([llength $points] / double($size)))}]
  if {$count <= 1 && ($width + $height <= $span || [llength $points] == 1)} {
    set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]]
    return [list [list $points] [list $center]]
  }
  set count [expr {max(2, $count)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index $axis $points]
  set split [expr {max(1, int(round([llength $points] * double($count / 2) / $count)))}]
  lassign [xfb_cluster [lrange $ordered 0 [expr {$split - 1}]] $size $span] low_groups low_centers
  lassign [xfb_cluster [lrange $ordered $split end] $size $span] high_groups high_centers
  return [list [concat $low_groups $high_groups] [concat $low_centers $high_centers]]
}

# Input pins of a net with their instances' locations
proc xfb_sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

set block [ord::get_db_block]
set group_sinks $xfb(clock_leaf_sinks)
set group_span [expr {$xfb(clock_leaf_span) * [$block getDbUnitsPerMicron]}]

# Gate clones
set clones 0
set gate_master [[ord::get_db] findMaster $xfb(icg_cell)]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set points [xfb_sink_points $net]
  if {![llength $points]} {
    continue
  }
  lassign [xfb_cluster $points $group_sinks $group_span] groups centers
  set index 0
  foreach group $groups center $centers {
    if {$index == 0} {
      set target $gate
    } else {
      set name [$gate getName]_clone$index
      set target [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      $clone_net setSigType CLOCK
      [$target findITerm GCLK] connect $clone_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    $target setLocation {*}[lmap value $center {expr {int($value)}}]
    $target setPlacementStatus PLACED
    incr index
  }
}
puts "icg_split: $clones clock gate clones"

# Leaf buffers for the registers that no gate covers
set clock_net [[$block findBTerm clk] getNet]
set points {}
foreach point [xfb_sink_points $clock_net] {
  set master [[[lindex $point 0] getInst] getMaster]
  if {![regexp {^(ICG|BUF|INV)} [$master getName]]} {
    lappend points $point
  }
}
set buffer_master [[ord::get_db] findMaster $xfb(clock_leaf_buffer)]
set buffers 0
if {[llength $points]} {
  lassign [xfb_cluster $points $group_sinks $group_span] groups centers
  foreach group $groups center $centers {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_free_$buffers]
    set leaf_net [odb::dbNet_create $block clk_free_$buffers]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $leaf_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation {*}[lmap value $center {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "icg_split: $buffers leaf buffers for [llength $points] registers without a gate"
