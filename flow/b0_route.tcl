# ----------------------------------------------------------------------------
# b0_route.tcl : routing, fill and views of the B0 ECO
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/settings_b0.tcl
source flow/route_access.tcl

set log $build/logs/b0_route.log

read_db $build/b0_eco.odb
xfb_read_libs
xfb_wires

# ------------------------------------------------------------------
# Global route of the nets without wires
# ------------------------------------------------------------------
# The router takes the other nets' wires as obstructions and routes only the
# nets that have none. Overflow left next to the new cells is for the
# detailed router to clear.
foreach {layer adjustment} $xfb(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $xfb(grt_iterations) -allow_congestion -verbose \
  -congestion_report_file $build/reports/b0_route.congestion.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
xfb_route_steps $log $xfb_b0(route_attempts) $xfb(drt_repair_step) 1 0 \
  -output_drc $build/reports/b0_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/b0_route.antenna.txt

# ------------------------------------------------------------------
# Fill, supplies and views
# ------------------------------------------------------------------
filler_placement $xfb(fill_cells)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $xfb(rcx_rules)
write_spef $build/final.spef
