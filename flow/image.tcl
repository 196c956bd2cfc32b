# ----------------------------------------------------------------------------
# image.tcl : rectangles of a stage for the placement picture
# ----------------------------------------------------------------------------
source flow/common.tcl

set stage $::env(XFB_IMAGE_STAGE)
xfb_open $stage 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set handle [open $build/reports/$stage.shapes w]
proc xfb_shape {kind box} {
  puts $::handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Outline, macros, cells by kind, blockages and pins
xfb_shape die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" :
                  [string match TAP* $name] ? "tap" :
                  [string match FILLER* $name] || [string match DECAP* $name] ? "fill" :
                  [string match SDF* $name] ? "flop" :
                  [string match ICG* $name] ? "gate" :
                  [string match BUF* $name] ? "buffer" : "logic"}]
  xfb_shape $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  xfb_shape blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    xfb_shape pin [$pin getBBox]
  }
}
close $handle
