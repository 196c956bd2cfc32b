# ----------------------------------------------------------------------------
# floorplan_bad_constraints.sdc : functional constraints with a stale port name
# ----------------------------------------------------------------------------
# ci_checks must reject this file: no port is named ing_beat_valid.
source constraints/xfb_func.sdc
set_input_delay -max 515 -clock clk [get_ports ing_beat_valid]
