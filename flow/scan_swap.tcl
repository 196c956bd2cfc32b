# ----------------------------------------------------------------------------
# scan_swap.tcl : DFFHQN to SDFH scan flop swap
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open pdn 0

set db    [ord::get_db]
set block [ord::get_db_block]

# The swap goes through odb because scan_replace fails on this kit, and
# swapMaster refuses a master with more pins. Each flop is rebuilt under its
# own name, so register names survive for equivalence. SI and SE stay open
# until the chains are stitched after global placement, which keeps a net of
# every flop out of timing-driven placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops have no scan form"
}
global_connect

puts "scan_swap: $swapped flops swapped to SDFH"
xfb_save scan_swap
