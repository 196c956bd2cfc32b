# ----------------------------------------------------------------------------
# floorplan_bad_settings.tcl : flow settings with ingress on the east edge
# ----------------------------------------------------------------------------
# check_floorplan must reject this file: the ingress pins belong on the west edge.
source flow/settings.tcl
set xfb(pin_side,ing) east
