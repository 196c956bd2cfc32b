# ----------------------------------------------------------------------------
# global_route.tcl : global route and antennas
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open cts_repair 1 1

# Clock trunk
# Run 18's global route took a 68 um trunk net of the tree through four
# layers in short steps, with 162 ps of slew at its loads, and the tree read
# 384.5 ps of insertion at SS against 335.1 ps estimated. Every clock net
# that drives only buffers and gates gets twice the width and spacing.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "global_route: $trunk_nets clock trunk nets at twice the width and spacing"

# Route
foreach {layer adjustment} $xfb(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $xfb(grt_iterations) -verbose \
  -congestion_report_file $build/reports/global_route.congestion.rpt

# No repair here
# With global-route parasitics every buffer that the resizer inserts reroutes
# its net through the whole router, and run 16's repair_design had not ended
# its first progress step after 35 minutes, inside incremental routing or out
# of it. Slew, setup and hold are repaired on the routed database from its
# own extraction (eco.tcl).

# Antennas
repair_antennas -iterations $xfb(antenna_iterations)
check_placement -verbose

estimate_parasitics -global_routing
xfb_report_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route.electrical.txt
xfb_save global_route
