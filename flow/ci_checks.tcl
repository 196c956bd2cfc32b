# ----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks on the placed block
# ----------------------------------------------------------------------------
source flow/common.tcl

set mode  [expr {[info exists ::env(XFB_CI_MODE)] ? $::env(XFB_CI_MODE) : "func"}]
set stage [expr {[info exists ::env(XFB_CI_STAGE)] ? $::env(XFB_CI_STAGE) : "scan_stitch"}]
set sdc   [expr {[info exists ::env(XFB_CI_SDC)] ? $::env(XFB_CI_SDC) : "constraints/xfb_$mode.sdc"}]

xfb_open $stage 0
xfb_read_libs
xfb_wires

set failures {}
proc xfb_fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ------------------------------------------------------------------
# Names in the SDC
# ------------------------------------------------------------------
# Every query that the SDC makes must find something. The wrappers stand only
# in this session.
# The wrappers replace the commands in the sta namespace and their imports in
# the global one, whichever the SDC resolves.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::xfb_unchecked_$command
  proc ::sta::$command {args} [format {
    set found [::sta::xfb_unchecked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::xfb_fail "sdc: %1$s $args matches nothing"
    }
    return $found
  } $command]
  if {[namespace which ::$command] ne ""} {
    rename ::$command ""
  }
  interp alias {} ::$command {} ::sta::$command
}
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
  xfb_fail "sdc: $sdc stops with: $message"
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------
# With SE held at 1 the kit's ICG passes no rising edge in OpenSTA, so in
# shift every register behind a gate looks unclocked here. Shift endpoints are
# left to sign-off's early run, which times those registers.
estimate_parasitics -placement
if {$mode eq "shift"} {
  puts "N/A   constrained: shift endpoints behind clock gates are untimed in OpenSTA, see signoff --early"
} else {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set setup [sta::redirect_string_end]
  if {[string trim $setup] ne ""} {
    set lines [split [string trim $setup] \n]
    xfb_fail "constrained: check_setup in $mode: [lindex $lines 0] ([llength $lines] lines)"
    foreach line [lrange $lines 1 10] {
      puts "      $line"
    }
  }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $xfb(site)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  xfb_fail "macros: the block holds none"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    xfb_fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    xfb_fail "macros: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || [$box yMin] % [expr {round($xfb(macro_y_grid) * $dbu)}]} {
    xfb_fail "macros: $name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    xfb_fail "macros: $name stands in [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      xfb_fail "macros: $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {([[$iterm getMTerm] getSigType] in {POWER GROUND}) && [$iterm getNet] eq "NULL"} {
      if {[incr open_supply] <= 5} {
        xfb_fail "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is judged
# with the fixed instances: macros and taps.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/ci_grid_$net.rpt} message] || !$message} {
    xfb_fail "grid: check_power_grid -net $net finds the grid open ($message), see $build/reports/ci_grid_$net.rpt"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {[llength $failures]} {
  puts "ci_checks: $mode on $stage: [llength $failures] failed"
  exit 1
}
puts "ci_checks: $mode on $stage: [expr {$mode eq "shift" ? "names" : "names, endpoints"}], macros and supplies clean"
