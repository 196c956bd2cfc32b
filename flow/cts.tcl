# ----------------------------------------------------------------------------
# cts.tcl : clock trees and macro clock pins
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open detail_place
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Macro clock pins off the tree builder
# The builder would put the register files on a macro tree of their own, whose
# arrival then differs from the flops' by over 100 ps. Their pins are taken off
# here and get a leaf buffer of their own once the gates are cloned.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $xfb(macro_clock_pins) {
    set iterm [$inst findITerm $name]
    dict lappend macro_pins $inst [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength [dict values $macro_pins]] macros' clock pins taken off the tree"

source flow/icg_split.tcl

# One buffer at each macro clock pin
# The two clock pins of a register file lie far apart, and a buffer between
# them would drive the wire to both.
set buffer_master [[ord::get_db] findMaster $xfb(macro_clock_buffer)]
dict for {macro pins} $macro_pins {
  foreach entry $pins {
    lassign $entry iterm clock_net
    set buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} [$macro getName] _]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement

# Tree
# Only the port nets get a tree, to the leaf drivers, so nothing is built
# below a gate or a leaf buffer. Without -repair_clock_nets the port's wire
# to the root gets no buffers ahead of the tree.
set_wire_rc -clock -layer $xfb(cts_wire_layer)
repair_clock_inverters
# The dummy loads that would balance gated branches stop the builder with
# CTS-0118 on this kit, so none are used.
set leaf_drivers {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  lappend leaf_drivers [$iterm getInst]
}
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf $xfb(cts_root_buffer) -buf_list $xfb(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size $xfb(cts_cluster_size) \
  -sink_clustering_max_diameter $xfb(cts_cluster_diameter) \
  -sink_clustering_buffer $xfb(cts_cluster_buffer) -dont_use_dummy_load \
  -clustering_unbalance_ratio $xfb(cts_unbalance_ratio)

# Port buffers and trunk
# The builder puts its root at the middle of the sinks, so the port's weak
# driver would see the whole wire from the pin. A buffer at each clock pin
# drives that wire instead, with repeaters along it so that the root sees a
# slew within the limit.
set segment [expr {$xfb(cts_trunk_segment) * [$block getDbUnitsPerMicron]}]
set roots [dict create]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set root [lindex [$net getITerms] 0]
  dict set roots $port [$root getInst]
  lassign [[$root getInst] getLocation] x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($segment)))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    insert_buffer -buffer_cell $xfb(cts_trunk_buffer) -net [[$root getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_trunk_${port}_$index -net_name ${port}_trunk_$index
  }
}

# Roots sized as the trunk
# Changed only after the trunk is in, since a resized root would stop
# insert_buffer on the parasitics estimated by the builder.
dict for {port inst} $roots {
  $inst swapMaster [[ord::get_db] findMaster $xfb(cts_trunk_buffer)]
}
set tree_root [dict get $roots clk]

# Tree walk helpers
proc xfb_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}
proc xfb_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}
proc xfb_loads {inst} {
  return [lmap point [xfb_sink_points [xfb_output_net $inst]] {[lindex $point 0] getInst}]
}
proc xfb_driver {inst} {
  foreach iterm [[[xfb_clock_input $inst] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
}
proc xfb_all_leaf_drivers {insts is_leaf_driver} {
  foreach inst $insts {
    if {![dict exists $is_leaf_driver [$inst getName]]} {
      return 0
    }
  }
  return 1
}
proc xfb_tree_buffers {root is_leaf_driver} {
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend buffers $inst
    foreach load [xfb_loads $inst] {
      if {![dict exists $is_leaf_driver [$load getName]]} {
        lappend queue $load
      }
    }
  }
  return $buffers
}

set is_leaf_driver [dict create]
foreach inst $leaf_drivers {
  dict set is_leaf_driver [$inst getName] 1
}

# Leaf drivers at one depth
# The builder hangs a few leaf drivers straight on a last-level net, one
# buffer short of the others, which makes them about 25 ps early. Each gets a
# cluster buffer of its own.
set cluster_master [[ord::get_db] findMaster $xfb(cts_cluster_buffer)]
set short_drivers 0
foreach inst $leaf_drivers {
  set iterm [xfb_clock_input $inst]
  set net [$iterm getNet]
  if {[xfb_all_leaf_drivers [lmap point [xfb_sink_points $net] {[lindex $point 0] getInst}] $is_leaf_driver]} {
    continue
  }
  set name clkbuf_depth_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $cluster_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm disconnect
  $iterm connect $buffer_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr short_drivers
}
puts "cts: $short_drivers leaf drivers given a cluster buffer"

# Repeater pairs merged
# Where the builder puts two buffers in series on one branch, the first is
# removed and the second moved to the middle of the branch. That saves about
# 7 ps and keeps the two branches below it equal.
set merged 0
foreach inst [xfb_tree_buffers $tree_root $is_leaf_driver] {
  set loads [xfb_loads $inst]
  if {$inst eq $tree_root || [llength $loads] != 1} {
    continue
  }
  set next [lindex $loads 0]
  if {[dict exists $is_leaf_driver [$next getName]] || [llength [xfb_loads $next]] < 2} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [$next getLocation] x1 y1
  set input_net [[xfb_clock_input $inst] getNet]
  set output_net [xfb_output_net $inst]
  [xfb_clock_input $next] disconnect
  [xfb_clock_input $next] connect $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $next setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  incr merged
}
puts "cts: $merged repeater pairs merged"

# Last-level buffers to their loads
# The builder keeps a last-level buffer near its branch point, up to 50 um
# from the cluster buffers that it drives, and gives it up to 27 of them where
# the sinks are dense. Each buffer is moved to the middle of its loads, and a
# net of more than 12 loads is split, each part driven by a copy of the buffer
# on the same input net, so the depth stays. The span limit is wide because a
# copy far from its branch point lengthens the net of the level above, which
# then misses the slew target.
set last_level [dict create]
foreach inst [xfb_tree_buffers $tree_root $is_leaf_driver] {
  if {[xfb_all_leaf_drivers [xfb_loads $inst] $is_leaf_driver]} {
    dict set last_level [[xfb_driver $inst] getName] [xfb_driver $inst]
  }
}
set copies 0
dict for {name inst} $last_level {
  set input_net [[xfb_clock_input $inst] getNet]
  set net [xfb_output_net $inst]
  lassign [xfb_cluster [xfb_sink_points $net] $xfb(cts_last_level_sinks) \
    [expr {$xfb(cts_last_level_span) * [$block getDbUnitsPerMicron]}]] groups centers
  set index 0
  foreach group $groups center $centers {
    if {$index == 0} {
      set target $inst
    } else {
      set target [odb::dbInst_create $block [$inst getMaster] ${name}_split$index]
      set split_net [odb::dbNet_create $block [$net getName]_split$index]
      $split_net setSigType CLOCK
      [$target findITerm A] connect $input_net
      [$target findITerm Y] connect $split_net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $split_net
      }
      incr copies
    }
    $target setLocation {*}[lmap value $center {expr {int($value)}}]
    $target setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [dict size $last_level] last-level buffers placed, $copies copies added"

puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the tree, clones and leaf buffers included"

# Propagated clocks from here on
xfb_read_sdc func 1
set_wire_rc -clock -layer $xfb(cts_wire_layer)
detailed_placement
estimate_parasitics -placement
xfb_report_timing cts
xfb_save cts
