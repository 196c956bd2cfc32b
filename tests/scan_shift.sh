#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : Icarus scan shift through every chain of a netlist
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-${XFB_SCAN_ODB:-build/xfb/final.odb}}
out=${XFB_SCAN_OUT:-build/scan_shift}
broken_chain=${XFB_SCAN_BREAK_CHAIN:-7}
threads=${XFB_SCAN_THREADS:-4}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf $out
mkdir -p $out

# Writes the netlist of some chains, builds it and prints the verdict line.
# Instances take the wrapper of their master, cell_<master>.
simulate() {
  local name=$1
  local chains=$2
  local broken=${3:-}
  local dir=$out/$name
  mkdir -p $dir
  if ! XFB_SCAN_ODB=$database XFB_SCAN_OUT=$dir XFB_SCAN_GROUP="$chains" XFB_SCAN_BREAK=$broken \
      timeout 600 openroad -no_init -no_splash -exit -threads 1 tests/scan_shift.tcl > $dir/netlist.log 2>&1 ||
      ! grep -q "^scan_shift: chains" $dir/netlist.log; then
    echo "NETLIST FAILED: $(grep -m1 -i "error" $dir/netlist.log || tail -n 1 $dir/netlist.log)"
    return
  fi
  sed -E -i 's/^ ([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)) / cell_\1 /' $dir/netlist.v
  if ! iverilog -g2012 -o $dir/sim.vvp -s xfb_scan_tb tb/xfb_scan_tb.sv $dir/netlist.v $dir/cells.v \
      tb/ICGx1_ASAP7_75t_L.sv tb/macros/*.v $kit/asap7sc7p5t_*_RVT_TT_*.v > $dir/build.log 2>&1; then
    echo "ICARUS BUILD FAILED"
    return
  fi
  timeout 600 vvp -n $dir/sim.vvp +chains=$dir/chains.txt > $dir/sim.log 2>&1 || true
  grep "^SCAN SHIFT" $dir/sim.log | tail -n 1 || echo "NO VERDICT"
}

# Each chain is simulated alone, which takes Icarus far less time in all
# than larger netlists would. The broken copy goes first.
start=$(date +%s)
parts=("broken $broken_chain $broken_chain")
for chain in $(seq 0 15); do
  parts+=("chain$chain $chain")
done
running=0
for part in "${parts[@]}"; do
  simulate $part > $out/${part%% *}.verdict &
  running=$((running + 1))
  if [ $running -ge $threads ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true
seconds=$(($(date +%s) - start))

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
status=0
echo "chain  clock     length  parity  compared  mismatches"
for chain in $(seq 0 15); do
  verdict=$(cat $out/chain$chain.verdict 2>/dev/null || echo "NO VERDICT")
  row=$(awk -v chain=$chain '$1 == chain && NF == 6' $out/chain$chain/sim.log 2>/dev/null || true)
  if [ "$verdict" = "SCAN SHIFT PASS" ] && [ -n "$row" ]; then
    echo "$row"
  else
    echo "$chain      $verdict"
    status=1
  fi
done
echo "design: $([ $status = 0 ] && echo "SCAN SHIFT PASS" || echo "SCAN SHIFT FAIL")"

# The broken copy must fail on its cut chain
broken=$(cat $out/broken.verdict 2>/dev/null || echo "NO VERDICT")
grep "^scan_shift: SI" $out/broken/netlist.log || true
grep "^MISMATCH" $out/broken/sim.log | head -n 3 || true
echo "broken copy: $broken"
[ "$broken" = "SCAN SHIFT FAIL: 1 of 1 chains" ] || status=1

echo "netlists, builds and simulations: $seconds s"
if [ $status = 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
  exit 1
fi
