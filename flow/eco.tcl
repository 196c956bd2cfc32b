# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database, and its routing
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/route_access.tcl

xfb_open eco_design 1 1

# Parasitics of the routed database; nets that the slew repair changed have
# no wires and take estimates from their global routes
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# Setup, then hold of both modes, with small margins: the residue only
# On a routed database the buffering and cloning moves stop on RSZ-0074 (no
# tree from the global routes), so setup is repaired by sizing and swaps.
set routed [xfb_cells_as_routed]
global_route -start_incremental
repair_timing -setup -setup_margin $xfb(eco_setup_margin) -repair_tns 0 \
  -max_iterations $xfb(eco_setup_iterations) -sequence sizeup,swap
xfb_repair_hold $xfb(eco_hold_margin) $xfb(eco_hold_buffer_percent)
xfb_legalize_changes $routed eco

# Route what the repairs changed
xfb_route_steps $build/logs/eco.log 3 $xfb(drt_repair_step) 1 0 \
  -output_drc $build/reports/eco.drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco.antenna.txt

xfb_save eco
