# ----------------------------------------------------------------------------
# common.tcl : shared loading and reporting for the OpenROAD stages
# ----------------------------------------------------------------------------
source $::env(XFB_SETTINGS)
source $::env(XFB_ROUTE_SETTINGS)

set build $::env(XFB_BUILD)
set_thread_count $::env(XFB_THREADS)

# Two corners, each with the macros' typical view
proc xfb_read_libs {} {
  define_corners slow fast
  foreach lib $::env(XFB_SLOW_CELL_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(XFB_FAST_CELL_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(XFB_MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc xfb_read_lefs {} {
  read_lef $::env(XFB_TECH_LEF)
  foreach lef [concat $::env(XFB_CELL_LEFS) $::env(XFB_MACRO_LEFS)] {
    read_lef $lef
  }
}

# The SDC is read again after the clock tree with ::clock_tree_built set, so
# that at_mean_arrival gives the port budgets a reference pin.
proc xfb_read_sdc {{mode func} {tree_built 0}} {
  set ::clock_tree_built $tree_built
  set ::xfb_mode $mode
  read_sdc constraints/xfb_${mode}.sdc
}

# The shift mode is read over the functional one within a session. Both files
# define the clocks, every port's delays and the case analysis again, so only
# the functional file's exceptions on the reset pins need lifting. A clock gate
# whose test enable is held at 1 passes no rising edge in the timer, so scan
# enable is released to keep the registers behind the gates timed.
proc xfb_shift_view {} {
  set functional $::xfb_mode
  read_sdc constraints/xfb_[string map {func shift} $functional].sdc
  unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  unset_case_analysis [get_ports scan_en]
  return $functional
}

proc xfb_functional_view {functional} {
  xfb_read_sdc $functional $::clock_tree_built
}

# Hold of both modes in one repair. With scan enable and scan mode released
# and the reset pins' hold paths timed, the functional constraints hold every
# hold check of the shift mode too (scan paths, clock gates, reset bypass):
# hold does not depend on the period, and both modes give every port the same
# minimum delay. Setup is still judged at the functional clocks, so a hold
# buffer cannot take slack from a functional path unseen.
proc xfb_repair_hold {margin buffer_percent} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  xfb_read_sdc $::xfb_mode $::clock_tree_built
}

proc xfb_wires {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal [join $::xfb(signal_layers) -] -clock [join $::xfb(clock_layers) -]
}

# Resizing a flop before the tree changes a pin of an unbuffered clock net of
# thousands of sinks, whose parasitics are then estimated again after every
# move, which stalls repair. Flops keep their synthesized size until the tree.
proc xfb_dont_use {{tree_built 0}} {
  set patterns $::xfb(dont_use)
  if {!$tree_built} {
    lappend patterns {*}$::xfb(dont_use_before_tree)
  }
  foreach pattern $patterns {
    set_dont_use [get_lib_cells $pattern]
  }
}

# A stage starts from the database of the one before it
proc xfb_open {stage {timing 1} {tree_built 0}} {
  read_db $::build/$stage.odb
  if {$timing} {
    xfb_read_libs
    xfb_read_sdc func $tree_built
    xfb_wires
    if {$tree_built} {
      set_wire_rc -clock -layer $::xfb(cts_wire_layer)
    }
    xfb_dont_use $tree_built
  }
}

proc xfb_save {stage} {
  write_db $::build/$stage.odb
}

# Setup at the slow corner, hold at both, in each mode
proc xfb_report_timing {stage} {
  set file $::build/reports/$stage.timing.txt
  set handle [open $file w]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      set functional [xfb_shift_view]
    }
    foreach {corner side} {slow max fast min slow min} {
      puts $handle [format "%-5s %-5s %-4s worst slack %9.1f ps  total negative slack %11.1f ps" $mode $corner $side \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
    set report($mode) [file rootname $file].$mode.txt
    report_checks -corner slow -path_delay max -group_path_count 10 -format end > $report($mode)
    report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report($mode)
    report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report($mode)
    report_checks -corner fast -path_delay min -digits 1 >> $report($mode)
    report_checks -corner slow -path_delay min -group_path_count 10 -format end >> $report($mode)
  }
  xfb_functional_view $functional
  close $handle
  foreach mode {func shift} {
    exec cat $report($mode) >> $file
    file delete $report($mode)
  }
  report_design_area >> $file
  puts [exec head -n 6 $file]
}
