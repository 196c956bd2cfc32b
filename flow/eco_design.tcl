# ----------------------------------------------------------------------------
# eco_design.tcl : slew and capacitance repair on the routed database
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/route_access.tcl
source flow/settings_eco.tcl

xfb_open detail_route 1 1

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

# Slew and capacitance
# To A0's own limit with the small margin of settings_eco.tcl, not to the
# 110 ps that the repairs before routing aim at.
# This repair runs in a session of its own. After it, repair_timing crashed in
# Search::endpoints (run 17), and after repair_timing it stopped on RSZ-0074,
# a net that the hold repair had changed without a global route.
# No parasitics are estimated here: the routed nets keep their extraction.
# The slew repair stacks buffers without end on a driver that cannot meet
# the target even into one BUFx2 (adder outputs on a routed test design, until
# memory ran out); this netlist has no adder cells.
set routed [xfb_cells_as_routed]
global_route -start_incremental
# Scan enable and scan mode are released from case analysis, since
# repair_design skips constant nets: a trial of B0's repair on run 20's global
# route left 3,704 scan-enable pins up to 163 ps without the release.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $xfb(eco_slew_margin) -cap_margin $xfb(eco_cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
xfb_legalize_changes $routed eco_design

xfb_save eco_design
