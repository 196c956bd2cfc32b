# ----------------------------------------------------------------------------
# taps.tcl : macro keep-outs and well taps
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open macros 0

# Rows are cut around each macro by its halo, and every row segment gets a tap
# at each end, so short rows in the channels stay within the tap distance.
lassign $xfb(macro_halo) halo_x halo_y
tapcell -distance $xfb(tap_distance) \
  -tapcell_master $xfb(tap_cell) -endcap_master $xfb(tap_cell) \
  -halo_width_x $halo_x -halo_width_y $halo_y

xfb_save taps
