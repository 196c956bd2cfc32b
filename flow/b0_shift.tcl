# ----------------------------------------------------------------------------
# b0_shift.tcl : B0 scan shift hold repair after the functional one
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/settings_b0.tcl
source flow/route_access.tcl

set start_spef $::env(XFB_B0_START_SPEF)

proc xfb_b0_slack {step} {
  puts [format "b0_shift: %-8s hold SS %8.1f ps (TNS %10.1f)  hold FF %8.1f ps (TNS %10.1f)" $step \
    [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
}

# ------------------------------------------------------------------
# Functional repair under the shift constraints
# ------------------------------------------------------------------
# A0's extraction is read onto the repaired netlist. Nets that the functional
# repair split keep A0's parasitics for the pins they still have, so their
# delay is an estimate until B0's own extraction.
read_db $build/b0_func.odb
xfb_read_libs
xfb_read_sdc b0_shift 1
xfb_wires
set_wire_rc -clock -layer $xfb(cts_wire_layer)
xfb_dont_use 1
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
xfb_b0_slack start

set routed [xfb_cells_as_routed]

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------
# The shift clocks run at 10 ns, so this session sees no setup risk. The
# functional setup that a shift hold buffer can cost is not visible here.
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $xfb_b0(hold_margin) \
      -max_buffer_percent $xfb_b0(shift_buffer_percent)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "b0_shift: hold repair stopped at its buffer limit: $message"
}
xfb_b0_slack hold

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [xfb_same_as_routed $routed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement -max_displacement $xfb_b0(max_displacement)} message]} {
  puts "b0_shift: legalization within $xfb_b0(max_displacement) um failed ($message)"
  detailed_placement -max_displacement $xfb_b0(wide_displacement)
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells were added or moved
set touched [dict create]
set added   0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
  } elseif {![xfb_same_as_routed $routed $inst]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "b0_shift: $added cells added, $changed moved, wires of $destroyed nets removed"

write_db $build/b0_eco.odb
