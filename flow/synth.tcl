# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells with scan-ready flops
# ----------------------------------------------------------------------------
yosys -import

set build     $::env(XFB_BUILD)
set top       $::env(XFB_TOP)
set period_ps $::env(XFB_PERIOD_PS)
set slow_libs $::env(XFB_SLOW_CELL_LIBS)
set macro_libs $::env(XFB_MACRO_LIBS)

# Libraries
# Cells and macros are read as black boxes, so the kit's Liberty alone defines the
# fakeregfile ports and the ICG instantiated in xfb_icg.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions --unroll-limit=100000 {*}$::env(XFB_RTL)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# The adder map is left out and ABC is deferred to the liberty mapping below,
# since the kit's full and half adders are slow at the SS corner. Units are
# mapped one module at a time and flattened after the area report.
synth -top $top -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Flip-flops
# DFFHQx4 has no scan twin and the asynchronous-reset flop no scan form, so both
# are barred and every register lands on a DFFHQN cell that scan_swap.tcl converts.
set dont_use {}
foreach cell $::env(XFB_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set area_args $liberty_args
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use
opt
setundef -zero

# Logic mapping
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(XFB_ABC_DRIVER)"
puts $handle "set_load $::env(XFB_ABC_LOAD_FF)"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $period_ps
opt_clean -purge
tee -o $build/reports/synth_stat.txt stat -top $top {*}$area_args

# Flat netlist
flatten
opt_clean -purge
splitnets

# Constants and feedthroughs
hilomap -singleton -hicell {*}$::env(XFB_TIEHI) -locell {*}$::env(XFB_TIELO)
insbuf -buf {*}$::env(XFB_MIN_BUF)

# Checks and netlist
tee -o $build/reports/synth_check.txt check
check -assert -mapped
write_verilog -noexpr -nohex -nodec $build/synth.v
