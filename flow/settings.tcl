# ----------------------------------------------------------------------------
# settings.tcl : xfb flow settings by stage
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
set xfb(site)              asap7sc7p5t
set xfb(tap_cell)          TAPCELL_ASAP7_75t_L
set xfb(hold_buffer)       BUFx2_ASAP7_75t_L
set xfb(signal_layers)     {M2 M7}
set xfb(clock_layers)      {M4 M7}
set xfb(supply_layers)     {M8 M9}
set xfb(dont_use)          {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFL* SDFL*}
set xfb(dont_use_before_tree) {SDFH*}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
set xfb(macro_count,fakeregfile_128x64)  14
set xfb(macro_count,fakeregfile_64x64)   8
set xfb(flop_pattern)      DFFHQNx*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core area is the synthesized cell area plus the macros, over the utilization.
# Margins keep die and core at the same aspect: 1.62 is 1.5 times 1.08.
set xfb(utilization)       0.48
set xfb(aspect)            1.5
set xfb(core_margin_x)     1.08
set xfb(core_margin_y)     1.62
# Core of the frozen RTL (run 17), whose synthesized area gave 48.00%
set xfb(core_size)         {203.580 305.370}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Sides follow the data flow from west to east
set xfb(pin_side,ing)      west
set xfb(pin_side,crd)      west
set xfb(pin_side,axi)      east
set xfb(pin_side,ring)     north
set xfb(pin_side,clock)    north
set xfb(pin_side,scan)     south
set xfb(pin_layer,west)    M4
set xfb(pin_layer,east)    M4
set xfb(pin_layer,north)   M5
set xfb(pin_layer,south)   M5
set xfb(pin_length)        0.240
set xfb(pin_file)          xfb.pins

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Widths from west to east. The packer takes what the other bands leave.
set xfb(band,ingress)      20.0
set xfb(band,axi)          6.0
set xfb(store_channel)     10.0
set xfb(queue_channel)     10.0
# Gaps between the macros of a column
# Over a macro only M6 runs east and west, and the congestion map of run 12's
# placement overflowed there, where ingress records, write data and read data
# cross the store pair and line data crosses the queue pair. Each gap gives
# those routes M2 and M4 as well.
set xfb(store_gap)         6.48
set xfb(queue_gap)         15.12
set xfb(store_pair_a)      4
set xfb(single_pair_height) 249.0
set xfb(macro_y_grid)      2.16
set xfb(macro_halo)        {1.08 1.08}
set xfb(mouth_depth)       6.0
set xfb(row_min_width)     14.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
# The M5 offset puts a pair just inside the rail ends east of the line-queue
# macros, where their clock buffers sit. At 2.70 the nearest pair was 3.8 um away.
set xfb(pdn,m5)            {width 0.120 spacing 0.072 pitch 5.400 offset 4.332}
set xfb(pdn,m6)            {width 0.288 spacing 0.096 pitch 10.80 offset 2.70}
# M7 pairs sit midway between the M5 pairs, clear of the M5 to M8 stacks
set xfb(pdn,m7)            {width 0.544 spacing 0.320 pitch 10.80 offset 6.696}
set xfb(pdn,m8)            {width 2.000 spacing 1.000 pitch 6.000 offset 5.40}
# M9 pitch is a sixth of the bump pitch, so the top's bumps stay on the straps
set xfb(pdn,m9)            {width 2.000 spacing 1.200 pitch 7.200 offset 5.40}
# Two macro pairs a 2.16 um row, since each register file draws about 8 mW at sign-off
set xfb(pdn,macro_m5)      {width 0.120 spacing 0.072 pitch 1.080 offset 0.50}
set xfb(pdn,v6_pitch)      0.078
set xfb(pdn,v8_pitch)      0.114
set xfb(pdn,stack_rows)    7

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
set xfb(tap_distance)      25

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set xfb(scan_chains)       16
set xfb(scan_ring_chain)   15
set xfb(scan_enable_buffer) BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------
# Target density of global placement. At 0.54, which spreads the packer's
# select and merge logic over more tiles, run 23's global route took 8%
# more wire and ended with overflow on M6 over the line queue's west column
# (run record *Run 23: global placement at a density of 0.54*).
set xfb(place_density)     0.60
set xfb(gpl_timing_driven) 0
set xfb(reweight_overflow) 64
set xfb(slew_margin)       10
set xfb(cap_margin)        10
set xfb(setup_margin)      0
set xfb(repair_tns)        0
set xfb(repair_iterations) 2000
set xfb(hold_margin)       0
