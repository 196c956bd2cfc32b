# ----------------------------------------------------------------------------
# pins.tcl : pin placement from the pin plan and the pin order file
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open floorplan 0

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spread a group of pins in order over part of one edge, each on its own track.
# West and east groups run from north to south, north and south groups from west to east.
proc xfb_place_group {side names from to} {
  set layer_name $::xfb(pin_layer,$side)
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set last -1
  set length $::xfb(pin_length)
  set width [expr {[$layer getWidth] / double($::dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$side in {west east} ? $to - ($i + 0.5) * $step : $from + ($i + 0.5) * $step}]
    set target [expr {round($along * $::dbu)}]
    set index [lsearch -sorted -integer -bisect $tracks $target]
    if {$index < 0} { set index 0 }
    if {$index + 1 < [llength $tracks] &&
        abs([lindex $tracks [expr {$index + 1}]] - $target) < abs([lindex $tracks $index] - $target)} {
      incr index
    }
    if {$index == $last} {
      error "pins: [lindex $names $i] has no free $layer_name track on the $side edge"
    }
    set last $index
    set along [expr {[lindex $tracks $index] / double($::dbu)}]
    switch $side {
      west  { set location [list 0 $along];                  set size [list $length $width] }
      east  { set location [list $::die_width $along];       set size [list $length $width] }
      south { set location [list $along 0];                  set size [list $width $length] }
      north { set location [list $along $::die_height];      set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc xfb_bits {name high {low 0}} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ------------------------------------------------------------------
# West: ingress ports 0 to 3 from north to south, credits beside them
# ------------------------------------------------------------------
set quarter [expr {$die_height / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set names [list "ing_valid\[$port\]" "ing_last\[$port\]"]
  lappend names {*}[xfb_bits ing_seq [expr {9 * $port + 8}] [expr {9 * $port}]]
  lappend names {*}[xfb_bits ing_data [expr {224 * $port + 223}] [expr {224 * $port}]]
  lappend names "crd_ing\[$port\]"
  if {$port == 1} {
    lappend names {*}[xfb_bits crd_slot 1]
  }
  set top [expr {$die_height - $port * $quarter}]
  xfb_place_group $xfb(pin_side,ing) $names [expr {$top - $quarter}] $top
}

# ------------------------------------------------------------------
# East: AXI4 write address, data and response from north to south
# ------------------------------------------------------------------
set names {axi_awvalid axi_awready}
lappend names {*}[xfb_bits axi_awaddr 39] {*}[xfb_bits axi_awid 3] {*}[xfb_bits axi_awlen 7]
lappend names {*}[xfb_bits axi_awsize 2] {*}[xfb_bits axi_awburst 1]
lappend names axi_wvalid axi_wready axi_wlast
lappend names {*}[xfb_bits axi_wstrb 63] {*}[xfb_bits axi_wdata 511]
lappend names axi_bvalid axi_bready {*}[xfb_bits axi_bid 3] {*}[xfb_bits axi_bresp 1]
xfb_place_group $xfb(pin_side,axi) $names 0 $die_height

# ------------------------------------------------------------------
# North: ring inputs, clocks and resets at the centre, ring outputs
# ------------------------------------------------------------------
set centre [expr {$die_width / 2.0}]
set names [list ring_clk ring_rst_n ring_in_valid {*}[xfb_bits ring_in_data 15]]
xfb_place_group $xfb(pin_side,ring) $names [expr {$centre - 20.0}] [expr {$centre - 4.0}]
xfb_place_group $xfb(pin_side,clock) {clk rst_n} [expr {$centre - 2.0}] [expr {$centre + 2.0}]
set names [list ring_out_valid {*}[xfb_bits ring_out_data 15]]
xfb_place_group $xfb(pin_side,ring) $names [expr {$centre + 4.0}] [expr {$centre + 20.0}]

# ------------------------------------------------------------------
# South: each chain's input and output side by side, controls at the centre
# ------------------------------------------------------------------
set slot [expr {$die_width / $xfb(scan_chains)}]
for {set chain 0} {$chain < $xfb(scan_chains)} {incr chain} {
  set from [expr {$chain * $slot + 0.25 * $slot}]
  xfb_place_group $xfb(pin_side,scan) [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $from [expr {$from + 0.5 * $slot}]
}
xfb_place_group $xfb(pin_side,scan) {scan_en scan_mode} [expr {$centre - 0.5}] [expr {$centre + 0.5}]

# ------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------
set rows {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {$x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east" : $y <= 0.5 ? "south" : "north"}]
  set along [expr {$side in {west east} ? -$y : $x}]
  lappend rows [list $side $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
if {[llength $unplaced]} {
  error "pins: no place in the pin plan for [join $unplaced {, }]"
}

set handle [open $build/$xfb(pin_file) w]
puts $handle "# xfb pin order, generated by flow/pins.tcl"
puts $handle [format "# %-6s %-20s %-6s %10s %10s" side pin layer x_um y_um]
foreach side {north west south east} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name layer x y
    puts $handle [format "  %-6s %-20s %-6s %10.3f %10.3f" $side $name $layer $x $y]
  }
}
close $handle

xfb_save pins
