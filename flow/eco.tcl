# ----------------------------------------------------------------------------
# eco.tcl : repair on the routed database from its own extraction
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/route_access.tcl

xfb_open detail_route 1 1
set block [ord::get_db_block]

# Routed parasitics
# Extraction rewrites the wires of the database that it reads, and the router
# then finds nets broken (DRT-0206, on a routed test design). It runs in a
# process of its own.
exec openroad -no_init -no_splash -exit -threads $::env(XFB_THREADS) flow/eco_extract.tcl \
  > $build/logs/eco_extract.log 2>@1
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
xfb_report_timing eco_before
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_before.electrical.txt

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repairs
# Setup by sizing, then hold with the margin of the repair after the tree,
# then slew and capacitance. The timing repairs come first because
# repair_timing crashed in Search::endpoints after the slew repair's 3,292
# buffers (run 17).
# On a routed database the buffering and cloning moves stop on RSZ-0074 (no
# tree from the global routes), so setup is repaired by sizing and swaps.
global_route -start_incremental
repair_timing -setup -setup_margin $xfb(grt_setup_margin) -repair_tns 0 \
  -max_iterations $xfb(eco_setup_iterations) -sequence sizeup,swap
repair_timing -hold -hold_margin $xfb(grt_hold_margin) -max_buffer_percent $xfb(eco_hold_buffer_percent)
# No parasitics are estimated here: the routed nets keep their extraction.
# The slew repair stacks buffers without end on a driver that cannot meet
# the target even into one BUFx2 (adder outputs on a routed test design, until
# memory ran out); this netlist has no adder cells.
repair_design -slew_margin $xfb(route_slew_margin) -cap_margin $xfb(route_cap_margin)

# Legalize only what the repairs added or resized
# Untouched cells are locked, so their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a new cell finds no gap among the locked ones (DPL-0036), every cell
# is freed; the wires of whatever moved are removed below.
if {[catch {detailed_placement} message]} {
  puts "eco: legalization among locked cells failed ($message), legalizing with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells changed
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    if {[dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  } else {
    incr added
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
puts "eco: $added cells added, $changed resized or moved, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt

# Route what the repairs changed
xfb_detailed_route $build/logs/eco.log 3 -output_drc $build/reports/eco.drc.rpt \
  -droute_end_iter [lindex $xfb(drt_rounds) end] -verbose 1
check_antennas -report_file $build/reports/eco.antenna.txt

xfb_save eco
