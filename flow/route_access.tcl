# ----------------------------------------------------------------------------
# route_access.tcl : detailed routing on a database that already has wires
# ----------------------------------------------------------------------------
# The nets of the pins that DRT-1231 names in the log from byte 'start' on
# lose their wires; returns how many had wires. No pin read, or a pin that
# is not in the database, is an error.
proc xfb_unreachable_wires {log start} {
  set block [ord::get_db_block]
  flush stdout
  if {![file readable $log]} {
    error "detailed routing stopped on DRT-1231 and its log $log cannot be read"
  }
  set handle [open $log]
  seek $handle $start
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    # The router writes the pin as instance/terminal, with the database's
    # escaped brackets
    set cut  [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which has no net"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  if {[dict size $nets] == 0} {
    error "detailed routing stopped on DRT-1231 but no pin was read from $log"
  }
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# On a routed database the router can stop with DRT-1231, a pin without an
# access point, on nets that the change did not touch (run 17's second round
# met it on untouched flops). The wires of every net so named are removed and
# the router runs again; a stop for any other reason, or DRT-1231 again after
# the last attempt, stays an error.
#
# log is the stage's own log file, where the router prints the pins.
proc xfb_detailed_route {log attempts args} {
  for {set attempt 1} {1} {incr attempt} {
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= $attempts} {
      error "detailed routing stopped: $message"
    }
    set removed [xfb_unreachable_wires $log $start]
    puts "route_access: attempt $attempt stopped on DRT-1231; wires of $removed nets removed, routing again"
  }
}

# Detailed routing in steps, through the router's stepping interface
# (detailed_route -single_step_dr, drt::step_dr, drt::step_end). A call of
# detailed_route on a database that has wires passes over it in its first
# three iterations without changing a wire (run 22's second round: 2.7 h on
# fourteen threads; the same on the platform's gcd design, run record *Run
# 22: the tree on the second repair, detailed routing*, section 5). Stepped,
# a database with wires takes one pass that keeps every wire and finds the
# violations (xfb(drt_resume_step)), then goes on at step 'from' of
# xfb(drt_steps); a database without detailed wires starts at step 0.
#
# Where stoppable is 1 and the environment's XFB_ROUTE_STOP is set to a time
# (as clock scan reads it), no step starts that would end after it by the
# duration of the last step of its kind and a quarter: the route ends there,
# writes its wires to the database, and the caller saves it. The kinds are
# steps over every net (ripup modes 1 and 3) and steps at violations only
# (mode 0); in run 25 the first three steps, over every net, took 3,548 to
# 4,978 s and the steps at violations after them 2,660 s down to 905 s, so
# the last step of any kind would under-estimate the next pass over every
# net by a factor of three or more. Where no step of the kind has run yet, the
# last step of any kind stands in. Steps stop early when no violation is
# left.
#
# A step that stops on DRT-1231 (run 25's third session: step 12 on the D
# pin of a flop that the step did not reach before) ends the router, which
# writes the wires of the steps before it; the named nets lose theirs and
# the route returns that step, which the caller saves to go on from. In
# a route that cannot stop, it is an error. Setting the router
# up again in the same process after it wrote its wires failed: run 25's
# pass after such a set-up ended in DRT-0206, 111 nets with pins not
# visited, clock nets among them (run record *Run 25: pointer wrap mend and
# hold of both modes*, section "Detailed route, third session"), so a
# stoppable route leaves the next start to a new process (flow.mk).
#
# Returns the next step's index, or -1 where the route has ended (no
# violation left, or the last step done); xfb(route_stop_reason) then says
# why a stoppable route stopped early.
proc xfb_route_steps {log attempts from routed stoppable args} {
  global xfb
  set steps $xfb(drt_steps)
  if {$from < 0 || $from > [llength $steps]} {
    error "route steps: step $from is not in a schedule of [llength $steps]"
  }
  set stop 0
  if {$stoppable && [info exists ::env(XFB_ROUTE_STOP)] && $::env(XFB_ROUTE_STOP) ne ""} {
    set stop [clock scan $::env(XFB_ROUTE_STOP)]
    puts "route steps: no step to end after [clock format $stop -format {%Y-%m-%d %H:%M:%S}]"
  }
  set took [dict create]
  set xfb(route_stop_reason) ""
  set start [clock seconds]
  if {$routed} {
    xfb_route_resume $log $attempts {*}$args
  } else {
    # Pin access and the router's set-up, with DRT-1231 handled as above
    xfb_detailed_route $log $attempts {*}$args -single_step_dr
  }
  set last [expr {[clock seconds] - $start}]
  if {$routed} {
    dict set took every $last
    dict set took resume $last
    puts "route steps: routed database read, [detailed_route_num_drvs] violations, $last s with the set-up"
  }
  set next $from
  while {1} {
    if {$next >= [llength $steps]} {
      set next -1
      break
    }
    if {($routed || $next > 0) && [detailed_route_num_drvs] == 0} {
      set next -1
      break
    }
    set kind [expr {[lindex $steps $next 7] == 0 ? "violations" : "every"}]
    set guess [expr {[dict exists $took $kind] ? [dict get $took $kind] : $last}]
    if {$stop > 0 && [clock seconds] + 1.25 * $guess > $stop} {
      puts "route steps: stopped before step $next, which would end after XFB_ROUTE_STOP ($guess s for its kind)"
      set xfb(route_stop_reason) "at XFB_ROUTE_STOP"
      break
    }
    set mark  [xfb_log_size $log]
    set start [clock seconds]
    if {[catch {drt::step_dr {*}[lindex $steps $next]} message]} {
      if {!$stoppable || ![string match "*DRT-1231*" $message]} {
        error "route steps: step $next stopped: $message"
      }
      puts "route steps: step $next stopped on DRT-1231"
      drt::step_end
      set removed [xfb_unreachable_wires $log $mark]
      set reason "on DRT-1231 in step $next (wires of $removed nets removed)"
      puts "route steps: [detailed_route_num_drvs] violations before step $next, wires of $removed nets removed"
      set xfb(route_stop_reason) $reason
      return $next
    }
    set last [expr {[clock seconds] - $start}]
    dict set took $kind $last
    puts "route steps: step $next ([lindex $steps $next]) [detailed_route_num_drvs] violations, $last s"
    incr next
  }
  drt::step_end
  puts "route steps: [detailed_route_num_drvs] violations at the end"
  return $next
}

# The router's set-up on a database with wires, and its pass over them
# (xfb(drt_resume_step)). The pass can stop with DRT-1231 as well (run 25's
# second session, on a scan enable pin of an untouched flop, 15 minutes
# into the pass). The router prints the pin and stops at the end of its
# batch; the database still holds the wires that were read, so the named
# nets lose theirs, the router is set up again and the pass runs again, and
# it routes those nets.
proc xfb_route_resume {log attempts args} {
  global xfb
  xfb_detailed_route $log $attempts {*}$args -single_step_dr
  for {set attempt 1} {1} {incr attempt} {
    set mark [xfb_log_size $log]
    if {![catch {drt::step_dr {*}$xfb(drt_resume_step)} message]} {
      return
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= $attempts} {
      error "route steps: the pass over the routed database stopped: $message"
    }
    set removed [xfb_unreachable_wires $log $mark]
    puts "route steps: the pass over the routed database stopped on DRT-1231 (attempt $attempt); wires of $removed nets removed, setting the router up again"
    xfb_detailed_route $log $attempts {*}$args -single_step_dr
  }
}

proc xfb_log_size {log} {
  flush stdout
  return [expr {[file exists $log] ? [file size $log] : 0}]
}

# Cells of the routed database, by name, with master and location
proc xfb_cells_as_routed {} {
  set routed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $routed
}

# The drawn footprint of a master: size, and every pin and obstruction shape
# on a routing or cut layer. Threshold flavours of one cell share it, so a threshold swap
# leaves the cell's wires valid.
proc xfb_footprint {master} {
  global xfb_footprints
  set name [$master getName]
  if {[info exists xfb_footprints($name)]} {
    return $xfb_footprints($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  # Implant layers mark the flavour and are no obstruction to a wire
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend boxes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  set xfb_footprints($name) $shapes
  return $shapes
}

# True where a cell has its routed location and a master of the same
# footprint as the routed one: its wires stay valid.
proc xfb_same_as_routed {routed inst} {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    return 0
  }
  lassign [dict get $routed $name] master location
  if {$location ne [$inst getLocation]} {
    return 0
  }
  set now [$inst getMaster]
  if {$master eq [$now getName]} {
    return 1
  }
  set before [[ord::get_db] findMaster $master]
  return [expr {$before ne "NULL" && [xfb_footprint $before] eq [xfb_footprint $now]}]
}

# Legalizes what a repair added or resized, removes the wires of every net
# whose cells changed, and routes those nets globally. Untouched cells, and
# cells swapped to a master of the same footprint (threshold swaps), are
# locked, so their wires stay valid.
proc xfb_legalize_changes {routed stage} {
  set block [ord::get_db_block]
  set locked {}
  set swapped 0
  foreach inst [$block getInsts] {
    if {[xfb_same_as_routed $routed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      if {[lindex [dict get $routed [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        incr swapped
      }
    }
  }
  # Where a new cell finds no gap among the locked ones (DPL-0036), every
  # cell is freed; the wires of whatever moved are removed below.
  if {[catch {detailed_placement} message]} {
    puts "$stage: legalization among locked cells failed ($message), legalizing with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      if {[xfb_same_as_routed $routed $inst]} {
        continue
      }
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$stage: $added cells added, $changed resized or moved, $swapped swapped in place to a master of the same footprint, wires of $destroyed nets removed"
  global_route -end_incremental -congestion_report_file $::build/reports/$stage.congestion.rpt
}
