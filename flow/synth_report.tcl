# ----------------------------------------------------------------------------
# synth_report.tcl : cell count and area of each unit after synthesis
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_read_lefs
read_verilog $build/synth.v
link_design $::env(XFB_TOP)

# Macros and flops
# A macro whose outputs go unused is swept by synthesis, and a flop outside
# the DFFHQN family has no scan twin, so either stops the flow here.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach key [array names xfb macro_count,*] {
  set name [lindex [split $key ,] 1]
  set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
  if {$found != $xfb($key)} {
    error "synthesis kept $found $name macros, the floorplan has $xfb($key)"
  }
}
foreach name [dict keys $masters] {
  if {[string match DFF* $name] && ![string match $xfb(flop_pattern) $name]} {
    error "synthesis mapped [dict get $masters $name] flops to $name, which has no scan twin"
  }
}

# Totals
# Yosys's own table in synth_stat.txt gives the cells and area of each module.
set cells 0
set flops 0
set area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
}

set handle [open $build/reports/synth_units.txt w]
puts $handle [format "%-20s %10d" "cells" $cells]
puts $handle [format "%-20s %10d" "flops" $flops]
puts $handle [format "%-20s %10.1f" "cell area um2" $area]
puts $handle [format "%-20s %10.1f" "macro area um2" $macro_area]
puts $handle ""
set hierarchy [exec sed -n {/=== design hierarchy ===/,$p} $build/reports/synth_stat.txt]
puts $handle $hierarchy
close $handle
