# ----------------------------------------------------------------------------
# views.tcl : abstract, netlist and timing models for the GPU top
# ----------------------------------------------------------------------------
set start [clock seconds]
set view  $::env(XFB_VIEW)
set views $::env(XFB_VIEWS)

if {$view eq "check"} {

  # ------------------------------------------------------------------
  # Model check, in OpenSTA
  # ------------------------------------------------------------------
  # Each model is read as the top reads it, under a probe that instantiates
  # the block with a propagated clock and the SDC's 5 fF port load
  set models $::env(XFB_VIEWS_CHECK)
  define_corners {*}[dict keys $models]
  dict for {corner file} $models {
    read_liberty -corner $corner $file
  }

  file mkdir $views/check
  set probe [open $views/check/probe.v w]
  puts $probe "module xfb_probe (clk, ing_valid, axi_awvalid, crd_ing);"
  puts $probe "  input clk;"
  puts $probe "  input \[3:0\] ing_valid;"
  puts $probe "  output axi_awvalid;"
  puts $probe "  output \[3:0\] crd_ing;"
  puts $probe "  xfb block (.clk(clk), .ing_valid(ing_valid), .axi_awvalid(axi_awvalid), .crd_ing(crd_ing));"
  puts $probe "endmodule"
  close $probe
  read_verilog $views/check/probe.v
  link_design xfb_probe

  set period $::env(XFB_PERIOD_PS)
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay  0 -clock clk [get_ports ing_valid*]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]

  # Slack of the worst path, and a failed check when there is none
  proc xfb_slack {corner side args} {
    set path [find_timing_paths -corner $corner -path_delay $side {*}$args]
    if {$path eq ""} {
      puts "FAIL  $corner: no $side path $args"
      puts "VIEWS CHECK FAIL"
      exit 1
    }
    return [get_property $path slack]
  }

  # Clock to output of two outputs, and setup and hold of one input
  set outputs {axi_awvalid crd_ing[0]}
  puts [format "views: %-6s %16s %16s %19s %18s" corner "clk>axi_awvalid" "clk>crd_ing\[0\]" "ing_valid\[0\] setup" "ing_valid\[0\] hold"]
  foreach corner [dict keys $models] {
    set row {}
    foreach port $outputs {
      set delay [expr {$period - [xfb_slack $corner max -to [get_ports $port]]}]
      dict set clock_to_output $corner $port $delay
      lappend row $delay
    }
    lappend row [expr {$period - [xfb_slack $corner max -from [get_ports {ing_valid[0]}]]}]
    lappend row [expr {-[xfb_slack $corner min -from [get_ports {ing_valid[0]}]]}]
    puts [format "views: %-6s %16.1f %16.1f %19.1f %18.1f" $corner {*}$row]
  }

  # The fast model must give every sample output an earlier clock to output
  # than the slow one, or it was written with the slow corner's cells
  set failures 0
  foreach port $outputs {
    set fast [dict get $clock_to_output fast $port]
    set slow [dict get $clock_to_output slow $port]
    if {!($fast < $slow)} {
      puts [format "FAIL  clock to output at %s: fast %.1f ps is not below slow %.1f ps" $port $fast $slow]
      incr failures
    }
  }

  if {$failures} {
    puts "VIEWS CHECK FAIL ($failures)"
    exit 1
  }
  puts "VIEWS CHECK PASS"
  exit 0
}

source $::env(XFB_SETTINGS)
source $::env(XFB_ROUTE_SETTINGS)
set_thread_count $::env(XFB_THREADS)

read_db $::env(XFB_VIEWS_ODB)

if {$view eq "abstract"} {

  # ------------------------------------------------------------------
  # Abstract and netlist
  # ------------------------------------------------------------------
  write_abstract_lef $views/xfb.lef
  write_verilog $views/xfb.v

  # ------------------------------------------------------------------
  # Pin order file against the database
  # ------------------------------------------------------------------
  # The file was written when the pins were placed, so it is compared with
  # the pins of the database that the abstract comes from
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(XFB_BUILD)/$xfb(pin_file)]
  set rows 0
  set moved {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line side name layer x y
    incr rows
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend moved "$name (not in the database)"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set box_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$box getTechLayer] getName] ne $layer || abs($box_x - $x) > 0.001 || abs($box_y - $y) > 0.001} {
      lappend moved $name
    }
  }
  close $handle
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$rows != $signals || [llength $moved]} {
    error "views: $xfb(pin_file) has $rows pins and the database $signals, differing: [lrange $moved 0 9]"
  }
  file copy -force $::env(XFB_BUILD)/$xfb(pin_file) $views/$xfb(pin_file)

} else {

  # ------------------------------------------------------------------
  # Timing model of one corner
  # ------------------------------------------------------------------
  # Only this corner's cells are loaded. With a second corner in the session
  # the fast model takes the slow clock to output, which hides hold misses at
  # the top.
  foreach lib [concat $::env(XFB_[string toupper $view]_CELL_LIBS) $::env(XFB_MACRO_LIBS)] {
    read_liberty $lib
  }

  # The model SDC is the functional one without set_driving_cell, because the
  # model writer adds the clock port's driving cell to every arc
  set ::clock_tree_built 1
  read_sdc $::env(XFB_VIEWS_SDC)

  if {$::env(XFB_VIEWS_SPEF) ne ""} {
    read_spef $::env(XFB_VIEWS_SPEF)
  } else {
    # Placement estimate, for a database that is not yet routed
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $xfb(cts_wire_layer)
    estimate_parasitics -placement
  }

  write_timing_model -library_name xfb_$view -cell_name xfb $views/xfb_$view.lib
}

puts "views: $view written in [expr {[clock seconds] - $start}] s"
