#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh : Icarus four-state check of control outputs after reset
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XFB_XCHECK_OUT:-build/xcheck}
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out

# Prints the last line of one simulation of the RTL in the given folder.
# Icarus cannot elaborate packed arrays indexed by loop variables, so Yosys first writes the RTL as plain
# Verilog, before any optimization; its muxes carry an unknown select at least as far as the RTL would.
simulate() {
  local rtl=$1
  local name=$2
  mkdir -p $out/$name
  yosys -q -l $out/$name/yosys.log -p "
    read_verilog -lib tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v
    read_verilog -lib -sv tb/ICGx1_ASAP7_75t_L.sv
    read_slang $(ls $rtl/*.sv | tr '\n' ' ') --top xfb
    hierarchy -top xfb
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/$name/xfb_rtl.v" > /dev/null 2>&1 || { echo "YOSYS FAILED"; return; }
  iverilog -g2012 -o $out/$name/sim.vvp -s xfb_xcheck_tb tb/xfb_xcheck_tb.sv $out/$name/xfb_rtl.v tb/macros/*.v \
    tb/ICGx1_ASAP7_75t_L.sv $kit_seq > $out/$name/iverilog.log 2>&1 || { echo "ICARUS BUILD FAILED"; return; }
  vvp -n $out/$name/sim.vvp > $out/$name/sim.log 2>&1 || true
  grep "^XCHECK" $out/$name/sim.log | tail -1 || echo "NO VERDICT"
}

# The design as it stands
design=$(simulate rtl design)
echo "design: $design"

# A copy whose reset synchronizer never asserts its reset must fail
rm -rf $out/mutant_rtl
cp -r rtl $out/mutant_rtl
sed -i 's/assign rst = scan_mode ? ~rst_n_pin : ~stage2;/assign rst = 1'"'"'b0;/' $out/mutant_rtl/xfb_reset_sync.sv
grep -q "assign rst = 1'b0;" $out/mutant_rtl/xfb_reset_sync.sv || { echo "XCHECK FAIL: mutation not applied"; exit 1; }
mutant=$(simulate $out/mutant_rtl mutant)
echo "mutant without reset: $mutant"

if [ "$design" = "XCHECK PASS" ] && [[ "$mutant" == "XCHECK FAIL"* ]]; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
  exit 1
fi
