# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on the placed block
# ----------------------------------------------------------------------------
source flow/common.tcl

set database [expr {[info exists ::env(XFB_CHECK_ODB)] ? $::env(XFB_CHECK_ODB) : "$build/scan_stitch.odb"}]
set report   $build/reports/check_floorplan.txt

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------
set plan(utilization)  0.48
set plan(aspect)       1.5
set plan(sides)        {ing west crd west axi east ring north clock north scan south}
set plan(orients)      {R0 MY}
set plan(chains)       16
set plan(ring_chain)   15
set plan(top_signal)   M7
set plan(supply)       {M8 M9}
set plan(macros)       22

set results {}
proc xfb_result {verdict item detail} {
  lappend ::results [format "%-5s %-12s %s" $verdict $item $detail]
}
proc xfb_expect {condition item detail} {
  xfb_result [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $item $detail
}

# ------------------------------------------------------------------
# Settings against the plan
# ------------------------------------------------------------------
xfb_expect {abs($xfb(utilization) - $plan(utilization)) < 1e-6} settings \
  "utilization $xfb(utilization), plan $plan(utilization)"
xfb_expect {abs($xfb(aspect) - $plan(aspect)) < 1e-6} settings "aspect $xfb(aspect), plan $plan(aspect)"
foreach {group side} $plan(sides) {
  xfb_expect {$xfb(pin_side,$group) eq $side} settings "$group pins on the $xfb(pin_side,$group) edge, plan $side"
}
xfb_expect {[lindex $xfb(signal_layers) end] eq $plan(top_signal) && [lindex $xfb(clock_layers) end] eq $plan(top_signal)} \
  settings "signal layers [join $xfb(signal_layers) -], clock [join $xfb(clock_layers) -], plan up to $plan(top_signal)"
xfb_expect {$xfb(supply_layers) eq $plan(supply)} settings "supply layers $xfb(supply_layers), plan $plan(supply)"
xfb_expect {$xfb(scan_chains) == $plan(chains) && $xfb(scan_ring_chain) == $plan(ring_chain)} settings \
  "$xfb(scan_chains) chains with ring_clk on $xfb(scan_ring_chain), plan $plan(chains) and $plan(ring_chain)"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set cell_property  [odb::dbDoubleProperty_find $block xfb_synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block xfb_synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  xfb_result FAIL outline "the database carries no synthesized area from the floorplan stage"
} else {
  # The outline was sized to the plan's utilization at the RTL freeze and is
  # held since, so a later netlist may fill it less but never more.
  set utilization [expr {([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
  xfb_expect {$utilization <= $plan(utilization) + 0.005} outline \
    [format "utilization at the floorplan %.2f%%, at most the plan's %.0f%% in the frozen outline" \
      [expr {100 * $utilization}] [expr {100 * $plan(utilization)}]]
}
lassign $xfb(core_size) frozen_width frozen_height
xfb_expect {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001} outline \
  [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
set aspect [expr {$core_height / $core_width}]
set die_aspect [expr {[$die dy] / double([$die dx])}]
xfb_expect {abs($aspect - $plan(aspect)) <= 0.01 && abs($die_aspect - $plan(aspect)) <= 0.01} outline \
  [format "core %.2f x %.2f um, aspect %.3f, die aspect %.3f, taller than wide" $core_width $core_height $aspect $die_aspect]

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------
set site [[lindex [[ord::get_db] getLibs] 0] findSite $xfb(site)]
set grid_y [expr {round($xfb(macro_y_grid) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
xfb_expect {[llength $macros] == $plan(macros)} macros "[llength $macros] macros, plan $plan(macros)"
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $plan(orients) || ([$box xMin] - [$core xMin]) % [$site getWidth] ||
      ([$box yMin] - [$core yMin]) % [$site getHeight] || [$box yMin] % $grid_y} {
    lappend bad "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
}
xfb_expect {![llength $bad]} macros "orientation in $plan(orients), origin on sites, rows and the M4 track grid[expr {[llength $bad] ? ": [join [lrange $bad 0 3] {, }]" : ""}]"

# No row may reach into a macro's halo
lassign $xfb(macro_halo) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo_x && [$macro xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo_y && [$macro yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
}
xfb_expect {$intruders == 0} keep-outs "rows inside a macro halo of $xfb(macro_halo) um: $intruders"

# Each facing pair has a soft blockage at both channel mouths
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set pairs [expr {$core_height >= $xfb(single_pair_height) ? 2 : 3}]
xfb_expect {$soft >= 2 * $pairs} keep-outs "$soft soft blockages at the channel mouths of $pairs column pairs, at least [expr {2 * $pairs}]"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group [expr {$name in {clk rst_n} ? "clock" : [lindex [split $name _] 0]}]
  if {$group ni [dict keys $plan(sides)]} {
    lappend misplaced "$name has no group in the plan"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$side ne [dict get $plan(sides) $group] || $side ne $xfb(pin_side,$group)} {
    lappend misplaced "$name on the $side edge"
  }
  if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $plan(top_signal)] getRoutingLevel]} {
    lappend misplaced "$name on [[$box getTechLayer] getName]"
  }

  # Ingress port p lies in the p-th quarter of the west edge from the north
  if {[regexp {^ing_\w+\[([0-9]+)\]$} $name -> bit]} {
    set port [expr {[string match ing_data* $name] ? $bit / 224 : [string match ing_seq* $name] ? $bit / 9 : $bit}]
    set quarter [expr {3 - int(4.0 * ([$box yMin] - [$die yMin]) / [$die dy])}]
    if {$quarter != $port} {
      lappend misplaced "$name in quarter $quarter"
    }
  }
  incr counted
}
xfb_expect {![llength $misplaced]} pins "$counted signal pins on their planned edges, ingress ports 0 to 3 from north to south[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 5] {, }]" : ""}]"

# Supply pins on M9 only
set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
xfb_expect {[dict keys $supply_pins] eq [lindex $plan(supply) end]} grid "supply pins by layer: $supply_pins"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  xfb_result N/A chains "no SI is connected, since the chains are stitched after global placement"
} else {
  xfb_read_libs
  xfb_read_sdc
  set ring {}
  foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring [[sta::sta_to_db_inst $cell] getName] 1
  }

  # Nets that a net reaches through buffers, which port buffering and repair add
  proc xfb_buffered {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && $output ni $nets} {
            lappend nets $output
          }
        }
      }
    }
    return $nets
  }

  # Walk each chain from its input port through SI and QN to its output port
  set found 0
  set walked 0
  set faults {}
  for {set chain 0} {$chain < $plan(chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$length <= [llength $scan_flops]} {
      set next ""
      foreach branch [xfb_buffered $net] {
        foreach iterm [$branch getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} break
      incr length
      dict set clocks [expr {[dict exists $ring [$next getName]] ? "ring_clk" : "clk"}] 1
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set reaches [expr {$length > 0 && $out_net in [xfb_buffered $net]}]
    set want [expr {$chain == $plan(ring_chain) ? "ring_clk" : "clk"}]
    if {!$length || !$reaches} {
      lappend faults "chain $chain of $length flops does not reach scan_out\[$chain\]"
    } elseif {[dict keys $clocks] ne $want} {
      lappend faults "chain $chain mixes or misses its clock: [dict keys $clocks]"
    } elseif {[regexp {(^|\.)stage1($|\$|\[|\.)} [$last getName]]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
      incr found
    }
    incr walked $length
  }
  xfb_expect {$found == $plan(chains) && $walked == [llength $scan_flops]} chains \
    "$found of $plan(chains) chains from scan_in to scan_out, $walked of [llength $scan_flops] scan flops[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {, }]" : ""}]"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
set failed [llength [lsearch -all $results FAIL*]]
set handle [open $report w]
puts $handle "check_floorplan on $database with $::env(XFB_SETTINGS)"
foreach line $results {
  puts $handle $line
}
puts $handle [expr {$failed ? "FLOORPLAN CHECK FAILED: $failed items" : "FLOORPLAN CHECK PASSED"}]
close $handle
puts [exec cat $report]
exit [expr {$failed ? 1 : 0}]
