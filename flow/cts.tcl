# ----------------------------------------------------------------------------
# cts.tcl : clock trees and macro clock pins
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open detail_place
set block [ord::get_db_block]

# Macro clock pins off the tree builder
# The builder would put the register files on a macro tree of their own, whose
# arrival then differs from the flops' by over 100 ps. Their pins are taken off
# and hung on the register tree's nearest leaf afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $xfb(macro_clock_pins) {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

source flow/icg_split.tcl
detailed_placement

# Tree
set_wire_rc -clock -layer $xfb(cts_wire_layer)
repair_clock_inverters
# The dummy loads that would balance gated branches stop the builder with
# CTS-0118 on this kit, so none are used.
clock_tree_synthesis -root_buf $xfb(cts_root_buffer) -buf_list $xfb(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size $xfb(cts_cluster_size) \
  -sink_clustering_max_diameter $xfb(cts_cluster_diameter) -repair_clock_nets -dont_use_dummy_load

# Leaves of the tree that grew from a net, those that drive registers
proc xfb_leaf_drivers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
    foreach inst $buffers {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $leaves
}

proc xfb_net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Macro clock pins onto the nearest leaf of their own tree
set leaves_of [dict create]
foreach entry $macro_pins {
  lassign $entry iterm net_name
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [xfb_leaf_drivers $net_name]
  }
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e18
  foreach leaf [dict get $leaves_of $net_name] {
    set location [xfb_net_driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    $iterm connect [$block findNet $net_name]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on $net_name, which has no leaf"
    continue
  }

  # One buffer a macro, beside its clock pins, fed from the leaf
  set macro [$iterm getInst]
  set buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $xfb(macro_clock_buffer)] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect [[$buffer findITerm Y] getNet]
}

# Propagated clocks from here on
xfb_read_sdc func 1
set_wire_rc -clock -layer $xfb(cts_wire_layer)
detailed_placement
estimate_parasitics -placement
xfb_report_timing cts
xfb_save cts

