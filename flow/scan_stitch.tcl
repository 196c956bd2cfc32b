# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location after global placement
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------
proc xfb_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc xfb_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain never ends on a synchronizer's first stage, whose output may be
# metastable, so such a flop trades places with the one before it.
proc xfb_order_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![regexp {(^|\.)stage1($|\$|\[|\.)} [[lindex $chain $i] getName]]} break
  }
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }
  if {[regexp {(^|\.)stage1($|\$|\[|\.)} [[lindex $chain end] getName]]} {
    error "scan_stitch: chain of [llength $chain] flops holds only synchronizer first stages"
  }
  return $chain
}

# Each clk chain takes a strip of the core by x with an equal share of flops.
# It runs north through the strip's west half and back south through its east
# half, so it starts and ends by its pins on the south edge.
proc xfb_strips {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [xfb_centre $inst] 0]}]]
  set chains {}
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set next  [expr {($chain + 1) * $total / $count}]
    set strip [lrange $sorted $first [expr {$next - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set west [lmap item [lrange $strip 0 [expr {$middle - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $strip $middle end] {lindex $item 0}]
    set up   [lsort -integer -index 1 [lmap inst $west {list $inst [lindex [xfb_centre $inst] 1]}]]
    set down [lsort -integer -decreasing -index 1 [lmap inst $east {list $inst [lindex [xfb_centre $inst] 1]}]]
    lappend chains [xfb_order_end [lmap item [concat $up $down] {lindex $item 0}]]
  }
  return $chains
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# SDFH has only QN, so every stage of a chain inverts its data.
proc xfb_stitch {index chain} {
  set scan_in  [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set out_term [$::block findBTerm "scan_out\[$index\]"]

  # The RTL ties the output low until now
  $out_term disconnect

  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The port joins the last stage's net, and repair buffers it with the others
  $out_term connect $previous
}

set clk_flops  [xfb_flops clk]
set ring_flops [xfb_flops ring_clk]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {[llength $clk_flops] + [llength $ring_flops] != $all_scan} {
  error "scan_stitch: [llength $clk_flops] clk and [llength $ring_flops] ring_clk flops of $all_scan"
}

set chains [xfb_strips $clk_flops [expr {$xfb(scan_chains) - 1}]]
lappend chains [xfb_order_end [lmap item [lsort -integer -index 1 \
  [lmap inst $ring_flops {list $inst [lindex [xfb_centre $inst] 0]}]] {lindex $item 0}]]

# Scan enable
# Each chain gets its own enable buffer at the centre of its flops. A single
# net to every flop makes the parasitic estimate of each repair step take
# seconds, which stalls repair_design.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $xfb(scan_enable_buffer)]
set index 0
foreach chain $chains {
  set net [odb::dbNet_create $block "scan_enable_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$index"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $chain {
    [$inst findITerm SE] connect $net
    lassign [xfb_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  $buffer setLocation [expr {$x / [llength $chain]}] [expr {$y / [llength $chain]}]
  $buffer setPlacementStatus PLACED
  incr index
}

set handle [open $build/reports/scan_chains.txt w]
puts $handle [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set index 0
foreach chain $chains {
  xfb_stitch $index $chain
  puts $handle [format "%-6d %-9s %6d  %-40s %s" $index [expr {$index == $xfb(scan_ring_chain) ? "ring_clk" : "clk"}] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $handle
puts [exec cat $build/reports/scan_chains.txt]

# Sweep the tie cells, and any buffers, that drove the outputs low
eliminate_dead_logic
global_connect
xfb_save scan_stitch
