# ----------------------------------------------------------------------------
# b0_eco.tcl : B0 hold and transition repair on A0's routed database
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/settings_b0.tcl
source flow/route_access.tcl

set start      $::env(XFB_B0_START)
set start_spef $::env(XFB_B0_START_SPEF)

# Estimated slack of this session, after each repair
proc xfb_b0_slack {step} {
  puts [format "b0_eco: %-12s setup %8.1f ps (TNS %10.1f)  hold %8.1f ps (TNS %10.1f)  slew pins %6d" $step \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
    [sta::max_slew_violation_count]]
}

# ------------------------------------------------------------------
# A0 under B0's constraints
# ------------------------------------------------------------------
read_db $start
xfb_read_libs
xfb_read_sdc b0_func 1
xfb_wires
set_wire_rc -clock -layer $xfb(cts_wire_layer)
xfb_dont_use 1
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
xfb_b0_slack start

remove_fillers
set routed [xfb_cells_as_routed]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Each repair resizes a driver before it adds a buffer. Nets that a repair
# changes lose their extraction and are timed without wires (EST-0027).
# The resizer crashed in repair_design (signal 11) without the incremental
# router, which is started here and never ended: ending it routed for 52
# minutes and crashed in GlobalRouter::getCongestionNets.
global_route -start_incremental

# Scan enable and scan mode are released from case analysis, since
# repair_design skips constant nets: a trial of B0's repair on run 20's global
# route left 3,704 scan-enable pins up to 163 ps without the release.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb_b0(slew_margin) -cap_margin $xfb_b0(cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
xfb_b0_slack slew

# A hold repair that reaches its buffer limit (RSZ-0060) keeps what it added,
# and the change count then shows the miss.
if {[catch {repair_timing -hold -hold_margin $xfb_b0(hold_margin) \
      -max_buffer_percent $xfb_b0(hold_buffer_percent)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "b0_eco: hold repair stopped at its buffer limit: $message"
}
xfb_b0_slack hold

repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $xfb_b0(setup_iterations) \
  -sequence $xfb_b0(setup_sequence)
xfb_b0_slack setup

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
# Cells that kept their place and footprint are locked, so only new and
# resized cells move, and no further than the displacement allows.
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [xfb_same_as_routed $routed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement -max_displacement $xfb_b0(max_displacement)} message]} {
  puts "b0_eco: legalization within $xfb_b0(max_displacement) um failed ($message)"
  detailed_placement -max_displacement $xfb_b0(wide_displacement)
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells were added, resized or moved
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
puts "b0_eco: $added cells added, $changed resized or moved, wires of $destroyed nets removed"

write_db $build/b0_func.odb
