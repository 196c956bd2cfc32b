# ----------------------------------------------------------------------------
# scan_shift.tcl : chain table, shift cone netlist and cell models
# ----------------------------------------------------------------------------
set database $::env(XFB_SCAN_ODB)
set out      $::env(XFB_SCAN_OUT)
set group    $::env(XFB_SCAN_GROUP)
set broken   [expr {[info exists ::env(XFB_SCAN_BREAK)] ? $::env(XFB_SCAN_BREAK) : ""}]
set chains   16

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# From a net, follow buffers and inverters, which port buffering and repair
# add, to every scan input and port that the net reaches. Each entry is a
# reached pin or port with the number of inversions on the way.
proc scan_reach {net} {
  set queue [list [list $net 0]]
  set found {}
  set seen [dict create [$net getId] 1]
  for {set position 0} {$position < [llength $queue]} {incr position} {
    lassign [lindex $queue $position] current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set next [$output getNet]
          if {[dict exists $seen [$next getId]]} continue
          dict set seen [$next getId] 1
          lappend queue [list $next [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# Every chain is walked, so that each scan flop is found in exactly one. Each
# flop's QN inverts, so the parity counts flops and inverters.
set table [open $out/chains.txt w]
set walked 0
set group_flops {}
set middle {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_shift: scan_in\[$chain\] is missing or open"
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set flops {}
  while 1 {
    set reached [scan_reach $net]
    set next [lsearch -all -inline -exact -index 0 $reached flop]
    if {[llength $next] > 1} {
      error "scan_shift: chain $chain forks after $length flops into [llength $next] scan inputs"
    }
    if {![llength $next]} break
    lassign [lindex $next 0] kind inst steps
    incr length
    incr inversions [expr {$steps + 1}]
    lappend flops $inst
    if {$length > $scan_flops} {
      error "scan_shift: chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_shift: [$inst getName] in chain $chain drives no net"
    }
  }
  set ends [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $reached port] "scan_out\[$chain\]"]
  if {!$length || [llength $ends] != 1} {
    error "scan_shift: chain $chain of $length flops does not reach scan_out\[$chain\]"
  }
  incr inversions [lindex $ends 0 2]
  incr walked $length
  if {$chain in $group} {
    puts $table "$chain $length [expr {$inversions % 2}]"
    foreach inst $flops {
      dict set group_flops [$inst getId] 1
    }
    dict set middle $chain [lindex $flops [expr {$length / 2}]]
  }
}
close $table
if {$walked != $scan_flops} {
  error "scan_shift: the chains hold $walked of $scan_flops scan flops"
}
puts "scan_shift: $chains chains hold all $walked scan flops"

# ------------------------------------------------------------------
# Shift cone
# ------------------------------------------------------------------
# With scan_en high a scan flop ignores D, so the logic that only feeds D
# pins cannot move a chain. The netlist keeps the group's flops and every
# cell in the fan-in of their CLK, SE and SI pins and of their scan_out
# ports, up to the flops of other chains, and drops the rest. A dropped
# driver leaves its net floating, so any real dependence on it shows as an
# unknown at scan_out in the four-state simulation and fails the check.
set queue {}
foreach chain $group {
  lappend queue [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
foreach inst [$block getInsts] {
  if {[dict exists $group_flops [$inst getId]]} {
    foreach pin {CLK SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend queue $net
      }
    }
  }
}
set kept $group_flops
set visited {}
for {set position 0} {$position < [llength $queue]} {incr position} {
  set net [lindex $queue $position]
  if {[dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $kept [$inst getId]] || [[$inst getMaster] findMTerm SI] ne "NULL"} continue
    dict set kept [$inst getId] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
set dropped 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getId]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan_shift: chains $group keep [dict size $kept] cells, [dict size $group_flops] of them scan flops, and drop $dropped"

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
# A broken copy ties the scan input of one flop in the middle of a chain
# low, so the stages after it shift a constant.
if {$broken ne ""} {
  set victim [dict get $middle $broken]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_shift_broken_tie]
  set low [odb::dbNet_create $block scan_shift_broken_low]
  [$tie findITerm L] connect $low
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $low
  puts "scan_shift: SI of [$victim getName] in chain $broken tied low"
}
write_verilog $out/netlist.v

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# Every master gets a module named cell_<master>, which scan_shift.sh
# substitutes into the netlist. Each wraps the kit's RVT model, or a model of
# the project's own under tb/ where one exists. The kit gives its flops a zero
# clock-to-output delay, so a flop on a clock with more buffers or a gate
# would race the flop before it. Outputs of clocked cells other than clock
# gates are therefore delayed by 100 ps.
set flop_delay_ns 0.1
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set models [open $out/cells.v w]
puts $models "`timescale 1ns/1ps"
dict for {name master} $masters {
  if {[$master isBlock]} continue
  set model [regsub {_ASAP7_75t_(L|SL|R)$} $name {_ASAP7_75t_R}]
  if {[file exists tb/$name.sv]} {
    set model $name
  }
  set pins {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
    dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set clocked [expr {"CLK" in $pins && ![string match ICG* $name]}]
  puts $models "module cell_$name ([join $pins {, }]);"
  if {![llength $pins]} {
    puts $models "endmodule\n"
    continue
  }
  set connections {}
  foreach pin $pins {
    set direction [dict get $directions $pin]
    puts $models "  $direction $pin;"
    if {$clocked && $direction eq "output"} {
      puts $models "  wire ${pin}_model;"
      puts $models "  assign #$flop_delay_ns $pin = ${pin}_model;"
      lappend connections ".$pin\(${pin}_model\)"
    } else {
      lappend connections ".$pin\($pin\)"
    }
  }
  puts $models "  $model model ([join $connections {, }]);"
  puts $models "endmodule\n"
}
close $models
