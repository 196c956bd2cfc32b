# ----------------------------------------------------------------------------
# xfb_b0_shift.sdc : scan shift mode constraints of the B0 stepping
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] xfb_shift.sdc]

# ------------------------------------------------------------------
# B0 margins
# ------------------------------------------------------------------
# B0 holds every clock to 10 ps of hold uncertainty and data to 110 ps of
# transition. Setup uncertainty and the 80 ps clock transition stay as in A0.
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]
set_max_transition 110 [current_design]
