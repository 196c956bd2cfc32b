# ----------------------------------------------------------------------------
# clock_check.tcl : insertion delay, skew and slew of the clock trees
# ----------------------------------------------------------------------------
# One mode and one corner a session, so that no delay of another corner leaks
# into the figures. Fails on a figure over its limit and when a figure can't
# be read.
source $::env(XFB_SETTINGS)
source $::env(XFB_ROUTE_SETTINGS)
set_thread_count $::env(XFB_THREADS)

set mode   $::env(XFB_CLOCK_MODE)
set corner $::env(XFB_CLOCK_CORNER)
set odb    $::env(XFB_CHECK_ODB)
set spef   $::env(XFB_CHECK_SPEF)
set out    $::env(XFB_CLOCK_REPORT)

read_db $odb
foreach lib [concat $::env(XFB_[string toupper $corner]_CELL_LIBS) $::env(XFB_MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/xfb_${mode}.sdc
if {$spef eq "global_route"} {
  # The router's own parasitics, for a tree that is globally routed
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal [join $xfb(signal_layers) -] -clock [join $xfb(clock_layers) -]
  estimate_parasitics -global_routing
} elseif {$spef ne ""} {
  read_spef $spef
} else {
  # Clock wires as the flow estimates them, on the tree's own layer
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $xfb(cts_wire_layer)
  estimate_parasitics -placement
}

# An ICG whose test enable is held at 1 passes no rising edge in the timer, so
# in shift mode the registers behind the gates would have no clock at all. The
# tree's delays don't depend on the enable, which is released here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Clock tree pins and sinks, traced through the database from each clock port
set block [ord::get_db_block]
set tree_pins {}
set sinks {}
foreach clock_port {clk ring_clk} {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend tree_pins [list $clock_port $name]
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        lappend tree_pins [list $clock_port $name]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match ICG* $master]} {
        continue
      } else {
        lappend tree_pins [list $clock_port $name]
        lappend sinks [list $clock_port $name]
      }
    }
  }
}

set failures 0
set handle [open $out w]
puts $handle "clock check: mode $mode, corner $corner, [llength $tree_pins] tree pins, [llength $sinks] sinks"
if {![llength $sinks]} {
  puts $handle "FAIL no clock sinks found"
  incr failures
}

# Slew at every pin of the tree
set worst_slew 0
set worst_slew_pin {}
set over 0
foreach entry $tree_pins {
  lassign $entry clock_port name
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    puts $handle "FAIL no slew at $name"
    incr failures
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew > $xfb(clock_max_slew)} {
    incr over
    if {$over <= 20} {
      puts $handle [format "FAIL slew %.1f ps at %s" $slew $name]
    }
  }
}
if {$over} {
  puts $handle "FAIL $over clock tree pins over $xfb(clock_max_slew) ps"
  incr failures
}
puts $handle [format "slew      worst %6.1f ps at %s (limit %s)" $worst_slew $worst_slew_pin $xfb(clock_max_slew)]

# Insertion delay and skew at the sinks of each clock
# Both come from the late arrivals, so skew is the spread of one analysis.
foreach clock_port {clk ring_clk} {
  set latest -1e30
  set earliest 1e30
  set latest_pin {}
  set earliest_pin {}
  set count 0
  set arrivals {}
  foreach entry $sinks {
    lassign $entry port name
    if {$port ne $clock_port} {
      continue
    }
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || ![string is double $late]} {
      puts $handle "FAIL no clock arrival at $name"
      incr failures
      continue
    }
    incr count
    lappend arrivals [list $late $name]
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
  }
  if {!$count} {
    puts $handle "FAIL $clock_port: no sink with a clock arrival"
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  set ordered [lsort -real -index 0 $arrivals]
  foreach fraction {0.0 0.01 0.1 0.5 0.9 0.99 1.0} {
    set index [expr {min([llength $ordered] - 1, int($fraction * [llength $ordered]))}]
    lassign [lindex $ordered $index] value name
    puts $handle [format "%-8s  arrival at %4.0f%% of sinks %6.1f ps (%s)" $clock_port [expr {$fraction * 100}] $value $name]
  }
  puts $handle [format "%-8s  insertion %6.1f ps at %s (limit %s)" $clock_port $latest $latest_pin $xfb(clock_max_insertion)]
  puts $handle [format "%-8s  skew      %6.1f ps, earliest %.1f ps at %s (limit %s)" $clock_port $skew $earliest $earliest_pin $xfb(clock_max_skew)]
  if {$latest > $xfb(clock_max_insertion)} {
    puts $handle "FAIL $clock_port insertion over the limit"
    incr failures
  }
  if {$skew > $xfb(clock_max_skew)} {
    puts $handle "FAIL $clock_port skew over the limit"
    incr failures
  }
}

puts $handle [expr {$failures ? "CLOCK CHECK FAIL" : "CLOCK CHECK PASS"}]
close $handle
puts [exec cat $out]
exit [expr {$failures ? 1 : 0}]
