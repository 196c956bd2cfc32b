# ----------------------------------------------------------------------------
# macros.tcl : reorder store and line queue macro placement
# ----------------------------------------------------------------------------
source flow/common.tcl

xfb_open pins 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $xfb(site)] getWidth] / double($dbu)}]

# ------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------
# Each macro is named by its bank and its index within the bank, which are the
# integers in its instance name that take 2 and 7 values (store) or 8 (queue).
proc xfb_numbers {name} {
  return [regexp -all -inline {[0-9]+} [regsub -all {fakeregfile_[0-9x]+|_[0-9]+x[0-9]+} $name {}]]
}

proc xfb_field {insts values} {
  set count [llength [xfb_numbers [[lindex $insts 0] getName]]]
  for {set field 0} {$field < $count} {incr field} {
    set seen {}
    foreach inst $insts {
      dict set seen [lindex [xfb_numbers [$inst getName]] $field] 1
    }
    if {[dict size $seen] == $values} {
      return $field
    }
  }
  error "macros: no field of [llength $insts] names takes $values values, as in [[lindex $insts 0] getName]"
}

set store {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeregfile_128x64 { lappend store $inst }
    fakeregfile_64x64  { lappend queue $inst }
    default            { error "macros: [$inst getName] is an unplanned [$master getName]" }
  }
}
if {[llength $store] != 14 || [llength $queue] != 8} {
  error "macros: found [llength $store] store and [llength $queue] queue macros, the plan has 14 and 8"
}

set bank_field  [xfb_field $store 2]
set index_field [xfb_field $store 7]
set queue_field [xfb_field $queue 8]
foreach inst $store {
  set numbers [xfb_numbers [$inst getName]]
  set bank    [expr {[lindex $numbers $bank_field] - [lindex [lsort -integer [lmap i $store {lindex [xfb_numbers [$i getName]] $bank_field}]] 0]}]
  set index   [lindex $numbers $index_field]
  set store_macro($bank,$index) $inst
}
foreach inst $queue {
  set queue_macro([lindex [xfb_numbers [$inst getName]] $queue_field]) $inst
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------
# x on whole sites from the core edge. y on a multiple of 2.16 um from the die
# origin, which is a whole number of rows and puts every M4 pin on its track.
proc xfb_snap_x {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}
proc xfb_snap_y {y} {
  return [expr {round($y / $::xfb(macro_y_grid)) * $::xfb(macro_y_grid)}]
}

proc xfb_place {inst x y orient} {
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

# Stack a column from north to south, centred on the core. The macro heights
# are no multiple of the grid, so each macro is placed on the next grid line.
proc xfb_column {insts x orient gap} {
  set pitches {}
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
    lappend pitches [expr {ceil(($height + $gap) / $::xfb(macro_y_grid) - 1e-6) * $::xfb(macro_y_grid)}]
  }
  set span [expr {[tcl::mathop::+ {*}[lrange $pitches 0 end-1]] + $height}]
  set bottom [xfb_snap_y [expr {($::core_y0 + $::core_y1 - $span) / 2.0}]]
  if {$bottom < $::core_y0} {
    error "macros: a column of [llength $insts] needs [format %.2f $span] um, more than the core's height"
  }
  set y [expr {$bottom + $span - $height}]
  foreach inst $insts pitch $pitches {
    xfb_place $inst $x $y $orient
    set y [expr {$y - $pitch}]
  }
  return [list $bottom [expr {$bottom + $span}]]
}

set store_width [expr {[[$store_macro(0,0) getMaster] getWidth] / double($dbu)}]
set queue_width [expr {[[$queue_macro(0) getMaster] getWidth] / double($dbu)}]

# ------------------------------------------------------------------
# Reorder store
# ------------------------------------------------------------------
# Macros of one index face across a shared channel: bank 0 mirrored with its
# pins east, bank 1 upright with its pins west. A single pair of seven is used
# once the core is tall enough for it, else pair A holds the first four indices
# and pair B the rest, and the pairs stand back to back.
if {$core_y1 - $core_y0 >= $xfb(single_pair_height)} {
  set pairs {{0 7}}
} else {
  set pairs [list [list 0 $xfb(store_pair_a)] [list $xfb(store_pair_a) 7]]
}
set x [xfb_snap_x [expr {$core_x0 + $xfb(band,ingress)}]]
set channels {}
foreach pair $pairs {
  lassign $pair first last
  set bank0 {}
  set bank1 {}
  for {set index $first} {$index < $last} {incr index} {
    lappend bank0 $store_macro(0,$index)
    lappend bank1 $store_macro(1,$index)
  }
  set channel_x0 [expr {$x + $store_width}]
  set channel_x1 [xfb_snap_x [expr {$channel_x0 + $xfb(store_channel)}]]
  lassign [xfb_column $bank0 $x MY $xfb(store_gap)] bottom top
  xfb_column $bank1 $channel_x1 R0 $xfb(store_gap)
  lappend channels [list $channel_x0 $channel_x1 $bottom $top]
  set x [xfb_snap_x [expr {$channel_x1 + $store_width}]]
}
set store_east $x

# ------------------------------------------------------------------
# Line queue
# ------------------------------------------------------------------
# The first column faces west toward the packer and the second east toward the
# AXI registers, so the channel between them holds no macro pins.
set x [xfb_snap_x [expr {$core_x1 - $xfb(band,axi) - 2 * $queue_width - $xfb(queue_channel) - $site_width}]]
set column0 {}
set column1 {}
for {set index 0} {$index < 4} {incr index} {
  lappend column0 $queue_macro($index)
  lappend column1 $queue_macro([expr {$index + 4}])
}
set channel_x0 [expr {$x + $queue_width}]
set channel_x1 [xfb_snap_x [expr {$channel_x0 + $xfb(queue_channel)}]]
lassign [xfb_column $column0 $x R0 $xfb(queue_gap)] bottom top
xfb_column $column1 $channel_x1 MY $xfb(queue_gap)
lappend channels [list $channel_x0 $channel_x1 $bottom $top]
set queue_west $x

set packer_width [expr {$queue_west - $store_east}]
puts [format "macros: packer band %.2f um between the store at %.2f and the queue at %.2f" \
  $packer_width $store_east $queue_west]
if {$packer_width < 30.0} {
  error "macros: the packer band is [format %.2f $packer_width] um wide, under 30 um"
}

# ------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------
# Soft blockages keep global placement out of the channel ends, where every
# route into the channel passes.
foreach channel $channels {
  lassign $channel x0 x1 bottom top
  create_blockage -region [list $x0 $top $x1 [expr {min($top + $xfb(mouth_depth), $core_y1)}]] -soft
  create_blockage -region [list $x0 [expr {max($bottom - $xfb(mouth_depth), $core_y0)}] $x1 $bottom] -soft
}

# Report
set handle [open $build/reports/macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $store $queue]] {
  set box [$inst getBBox]
  puts $handle [format "%-56s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $handle [format "packer band %.2f um" $packer_width]
close $handle

xfb_save macros
