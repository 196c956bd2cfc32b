# ----------------------------------------------------------------------------
# settings_b0.tcl : B0 ECO settings
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Change budget
# ------------------------------------------------------------------
# Added plus moved cells, in percent of A0's cells without fill, decap and taps
set xfb_b0(budget_percent)    2.0
set xfb_b0(physical_cells)    {FILLER* DECAP* TAPCELL*}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Changed nets carry no parasitics until they are routed and extracted
# (EST-0027), so the slew target keeps 5% under B0's 110 ps.
set xfb_b0(slew_margin)       5
set xfb_b0(cap_margin)        10
set xfb_b0(hold_margin)       5
# Hold buffers stop at the whole change budget, since each one is an added cell
set xfb_b0(hold_buffer_percent) 2
# Shift hold buffers, in percent of cells, on top of the functional ones
set xfb_b0(shift_buffer_percent) 1
# Setup is repaired by sizing and pin swaps only, on the worst paths: a new
# buffer on a routed database stops on RSZ-0074.
set xfb_b0(setup_sequence)    sizeup,swap
set xfb_b0(setup_iterations)  50

# ------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------
# Reach of a new or resized cell among the locked ones, in um (x, y), and the
# wider reach of a second attempt
set xfb_b0(max_displacement)  {10 5}
set xfb_b0(wide_displacement) {20 10}
set xfb_b0(route_attempts)    3
