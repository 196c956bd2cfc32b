# ----------------------------------------------------------------------------
# views.tcl : hand-off views of a routed database for the GPU top
# ----------------------------------------------------------------------------
set start [clock seconds]
set view  $::env(XFB_VIEW)
set views $::env(XFB_VIEWS)

# Nominal supply of each corner's cells
set corner_voltage {slow 0.63 typ 0.70 fast 0.77}

if {$view eq "check"} {

  # ------------------------------------------------------------------
  # View check, in OpenSTA
  # ------------------------------------------------------------------
  set failures 0
  proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
  }

  # Files present and not empty
  foreach name $::env(XFB_VIEWS_FILES) {
    if {![file exists $views/$name]} {
      fail "missing: $name"
    } elseif {[file size $views/$name] == 0} {
      fail "empty: $name"
    }
  }
  puts "views: [llength $::env(XFB_VIEWS_FILES)] files looked for in $views"

  # Library name and nominal supply of each model
  set models {}
  foreach {corner voltage} $corner_voltage {
    set file $views/xfb_$corner.lib
    if {![file exists $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle 4096]
    close $handle
    if {![regexp {library\s*\(\s*(\S+)\s*\)} $text -> library]} {
      fail "library xfb_$corner.lib: no library line"
      continue
    }
    if {$library ne "xfb_$corner"} {
      fail "library xfb_$corner.lib: named $library, not xfb_$corner"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> nominal] || abs($nominal - $voltage) > 0.001} {
      fail "library xfb_$corner.lib: nominal supply [expr {[info exists nominal] ? "$nominal V" : "missing"}], not the $corner corner's $voltage V"
    }
    dict set models $corner $file
  }

  # Pin order of the abstract against the pin file
  set pins {}
  set pin ""
  set outline {}
  set handle [open $views/xfb.lef]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set outline [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        set layer ""
      }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} {
          set pin ""
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          dict set pins $pin [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
      OBS {
        break
      }
    }
  }
  close $handle

  lassign $outline width height
  set rows 0
  set misplaced {}
  set handle [open $views/xfb.pins]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line side name layer x y
    incr rows
    if {![dict exists $pins $name]} {
      lappend misplaced "$name (not in the abstract)"
      continue
    }
    lassign [dict get $pins $name] lef_layer lef_x lef_y
    set edge [dict get [list west $lef_x east [expr {$width - $lef_x}] south $lef_y north [expr {$height - $lef_y}]] $side]
    if {$lef_layer ne $layer || abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001 || $edge > 1.0} {
      lappend misplaced "$name ($side $layer $x $y in the pin file, $lef_layer $lef_x $lef_y in the abstract)"
    }
  }
  close $handle
  if {$rows != [dict size $pins] || [llength $misplaced]} {
    fail "pin order: $rows pins in xfb.pins, [dict size $pins] signal pins in xfb.lef, [llength $misplaced] apart: [lrange $misplaced 0 4]"
  } else {
    puts "views: pin order of xfb.lef matches xfb.pins, $rows pins at their sides and places"
  }

  # Sign-off IR run, gathered when it exists
  if {[file exists $views/ir/summary.txt]} {
    set handle [open $views/ir/summary.txt]
    foreach line [split [read $handle] \n] {
      if {[string match "MISSING*" $line]} {
        puts "OPEN  ir: [string trim [string range $line 7 end]]"
      }
    }
    close $handle
  }

  if {[dict size $models] != 3} {
    puts "VIEWS CHECK FAIL ([incr failures])"
    exit 1
  }

  # Each model is read as the top reads it, under a probe that instantiates
  # the block with a propagated clock and the SDC's 5 fF port load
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
  foreach port $outputs {
    set fast [dict get $clock_to_output fast $port]
    set slow [dict get $clock_to_output slow $port]
    if {!($fast < $slow)} {
      fail [format "clock to output at %s: fast %.1f ps is not below slow %.1f ps" $port $fast $slow]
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

read_db $views/xfb.odb

if {$view eq "abstract"} {

  # ------------------------------------------------------------------
  # Abstract
  # ------------------------------------------------------------------
  write_abstract_lef $views/xfb.lef

  # ------------------------------------------------------------------
  # Pin order file against the database
  # ------------------------------------------------------------------
  # The file was written when the pins were placed, so it is compared with
  # the pins of the database that the abstract comes from
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(XFB_VIEWS_PINS)]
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
    error "views: $::env(XFB_VIEWS_PINS) has $rows pins and the database $signals, differing: [lrange $moved 0 9]"
  }
  file copy -force $::env(XFB_VIEWS_PINS) $views/xfb.pins

  puts "views: abstract written in [expr {[clock seconds] - $start}] s"
  exit 0
}

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------
# Only this corner's cells are loaded. With a second corner in the session
# the fast model takes the slow clock to output, which hides hold misses at
# the top.
set corner $::env(XFB_VIEW_CORNER)
foreach lib [concat $::env(XFB_[string toupper $corner]_CELL_LIBS) $::env(XFB_MACRO_LIBS)] {
  read_liberty $lib
}

set ::clock_tree_built 1

if {$view eq "model"} {

  # ------------------------------------------------------------------
  # Timing model
  # ------------------------------------------------------------------
  # The model SDC is the functional one without set_driving_cell, because the
  # model writer adds the clock port's driving cell to every arc
  read_sdc $views/model_sdc/$::env(XFB_VIEWS_SDC_NAME)_func.sdc

  # The parasitics come after the constraints here, which gives arcs without
  # derate, as the top derates them itself. Read the other way round, the
  # model took the late-derated clock path: at SS in run 17 its clock to
  # axi_awvalid was 474.4 ps, against 459.9 ps in this order and 460.2 ps in
  # flat timing without derate.
  read_spef $views/xfb_$corner.spef
  write_timing_model -library_name xfb_$corner -cell_name xfb $views/xfb_$corner.lib

  puts "views: model $corner written in [expr {[clock seconds] - $start}] s"
  exit 0
}

# ------------------------------------------------------------------
# Timing report of one mode
# ------------------------------------------------------------------
# Parasitics ahead of the constraints, since the port delays take their
# reference pin from the clock arrival at the registers
read_spef $views/xfb_$corner.spef

set mode $::env(XFB_VIEW_MODE)
set sdc constraints/$::env(XFB_VIEWS_SDC_NAME)_$mode.sdc
read_sdc $sdc

# The SDC handed off is written at the slow corner, whose clock arrival
# chooses the ports' reference pins
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/xfb_$mode.sdc
}

set report $views/timing/${mode}_$corner.txt
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Generated by flow/views.tcl: $::env(XFB_STEPPING) $mode mode at the $corner corner"
puts $handle "database $::env(XFB_VIEWS_ODB), parasitics $::env(XFB_VIEWS_SPEF)"
puts $handle "constraints $sdc"
puts $handle ""

# Mean arrival at the registers, the reference of the port delays
foreach clock {clk ring_clk} {
  puts $handle [format "clock    %-8s mean arrival at its registers %7.1f ps" $clock [mean_clock_arrival $clock]]
}
puts $handle ""
puts $handle [format "%-8s %-5s %-6s %-5s %11s %13s %10s" summary mode corner check "WNS (ps)" "TNS (ps)" failing]
foreach {check side} {setup max hold min} {
  puts $handle [format "%-8s %-5s %-6s %-5s %11.1f %13.1f %10d" summary $mode $corner $check \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
puts $handle [format "%-8s %-5s %-6s %-5s %11s %13s %10d" summary $mode $corner slew "" "" [sta::max_slew_violation_count]]
puts $handle [format "%-8s %-5s %-6s %-5s %11s %13s %10d" summary $mode $corner cap "" "" [sta::max_capacitance_violation_count]]
puts $handle ""
close $handle

foreach {check side} {Setup max Hold min} {
  set handle [open $report a]
  puts $handle "\n$check, worst endpoints\n"
  close $handle
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end >> $report
  set handle [open $report a]
  puts $handle "\n$check, worst path of each group\n"
  close $handle
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
}

puts "views: timing $mode $corner written in [expr {[clock seconds] - $start}] s"
