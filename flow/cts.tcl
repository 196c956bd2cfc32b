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
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf $xfb(cts_root_buffer) -buf_list $xfb(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size $xfb(cts_cluster_size) \
  -sink_clustering_max_diameter $xfb(cts_cluster_diameter) \
  -sink_clustering_buffer $xfb(cts_cluster_buffer) -dont_use_dummy_load

# Port buffers and trunk
# The builder puts its root at the middle of the sinks, so the port's weak
# driver would see the whole wire from the pin. A root-sized buffer at each
# clock pin drives that wire instead, with repeaters along it so that the root
# sees a slew within the limit.
set segment [expr {$xfb(cts_trunk_segment) * [$block getDbUnitsPerMicron]}]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set root [lindex [$net getITerms] 0]
  lassign [[$root getInst] getLocation] x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($segment)))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    insert_buffer -buffer_cell $xfb(cts_root_buffer) -net [[$root getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_trunk_${port}_$index -net_name ${port}_trunk_$index
  }
}

puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the tree, clones and leaf buffers included"

# Propagated clocks from here on
xfb_read_sdc func 1
set_wire_rc -clock -layer $xfb(cts_wire_layer)
detailed_placement
estimate_parasitics -placement
xfb_report_timing cts
xfb_save cts
