# ----------------------------------------------------------------------------
# floorplan.tcl : die and core outline from the synthesized area
# ----------------------------------------------------------------------------
source flow/common.tcl

# Netlist
xfb_read_lefs
xfb_read_libs
read_verilog $build/synth.v
link_design $::env(XFB_TOP)
xfb_read_sdc

# Areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core width is rounded to whole sites and the height to whole rows.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $xfb(site)]
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
set core_area   [expr {($cell_area + $macro_area) / $xfb(utilization)}]
set core_width  [expr {round(sqrt($core_area / $xfb(aspect)) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $xfb(aspect) / $row_height) * $row_height}]

# The outline fixed at RTL freeze
if {[info exists xfb(core_size)]} {
  lassign $xfb(core_size) core_width core_height
}
set die_width   [expr {$core_width + 2 * $xfb(core_margin_x)}]
set die_height  [expr {$core_height + 2 * $xfb(core_margin_y)}]

initialize_floorplan -site $xfb(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $xfb(core_margin_x) $xfb(core_margin_y) \
                [expr {$xfb(core_margin_x) + $core_width}] [expr {$xfb(core_margin_y) + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
xfb_wires

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block
foreach {cell port} [concat $::env(XFB_TIEHI) $::env(XFB_TIELO)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# The synthesized area stays with the database, so later checks can judge
# the floorplan's utilization after scan flops and buffers have grown it.
odb::dbDoubleProperty_create $block xfb_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block xfb_synth_macro_area $macro_area

# Report
set handle [open $build/reports/floorplan.txt w]
puts $handle [format "%-24s %10.1f" "cell area um2"   $cell_area]
puts $handle [format "%-24s %10.1f" "macro area um2"  $macro_area]
puts $handle [format "%-24s %10.3f x %.3f" "core um" $core_width $core_height]
puts $handle [format "%-24s %10.3f x %.3f" "die um"  $die_width $die_height]
puts $handle [format "%-24s %10.3f" "aspect"          [expr {$core_height / $core_width}]]
puts $handle [format "%-24s %10.2f" "utilization %" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle
puts [exec cat $build/reports/floorplan.txt]

xfb_save floorplan
