# ----------------------------------------------------------------------------
# xfb_common.sdc : clocks, limits and crossings shared by both modes
# ----------------------------------------------------------------------------
# Units are the kit's, ps and fF. The mode's file sets clk_period, ring_period
# and scan_state before it sources this one.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  5  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan enable and scan mode are static within a mode: 0 in func, 1 in shift
set_case_analysis $scan_state [get_ports scan_en]
set_case_analysis $scan_state [get_ports scan_mode]

# ------------------------------------------------------------------
# Port drive, load and slew
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------
# Port reference
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ------------------------------------------------------------------
# Ring crossing
# ------------------------------------------------------------------
# The register access crosses by a four-phase request and acknowledge through
# two-flop synchronizers, and its address and data stay stable while the
# request is in flight. Each direction is bounded to one clk period of logic
# and wire, so the data has settled before the synchronized request samples it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so an edge-to-edge hold check between
# them means nothing; the synchronizers and the stable payload cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
