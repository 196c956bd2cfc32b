# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open taps 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc xfb_stripe {grid layer key args} {
  dict with ::xfb(pdn,$key) {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset {*}$args
  }
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# M8 and M9 carry no signals, so their straps are at the deck's 2 um maximum
# width with the 1 um wide-metal spacing. The top feeds only every sixth M9
# strap of a net, and this mesh spreads each bump's current to the M5 straps.
# M7 straps join M6 to M8 between the stacks, which shortens the path from
# the mesh down to the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
xfb_stripe core M5 m5
xfb_stripe core M6 m6
xfb_stripe core M7 m7
xfb_stripe core M8 m8
xfb_stripe core M9 m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the deck's cut spacing above M6. The M6
# and M7 pads of a stack follow its cut array, and with a row of cuts across
# the whole M8 strap the M6 pad is 1.536 um tall, over the deck's 640 nm limit
# across M6. Seven rows at the 78 nm pitch keep it at 522 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $xfb(pdn,v6_pitch) $xfb(pdn,v6_pitch)] \
  -max_rows $xfb(pdn,stack_rows)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $xfb(pdn,v6_pitch) $xfb(pdn,v6_pitch)]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $xfb(pdn,v6_pitch) $xfb(pdn,v6_pitch)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $xfb(pdn,v8_pitch) $xfb(pdn,v8_pitch)]

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------
# M5 straps cross each register file and join its M4 supply bars. They drop
# straight to M8 as well, because the M6 straps cross a macro only three times.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
xfb_stripe macros M5 macro_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch [list $xfb(pdn,v6_pitch) $xfb(pdn,v6_pitch)] \
  -max_rows $xfb(pdn,stack_rows)

pdngen

xfb_save pdn
