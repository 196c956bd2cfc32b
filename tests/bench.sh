#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench.sh : build the Verilator testbench and run its tests
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XFB_BENCH_OUT:-build/bench}
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=0.9375

runs=(
  "+test=workload"
  "+test=topology +seed=2"
  "+test=lines +seed=3"
  "+test=axi +seed=4"
  "+test=errors +seed=5"
  "+test=ring +seed=6"
  "+test=reset_clk +seed=7"
  "+test=reset_ring +seed=8"
  "+test=reset_sweep +seed=9"
  "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
  "+test=duplicates +seed=11"
  "+test=descriptors +seed=12"
)

# Build
if [ "${1:-}" != "--no-build" ]; then
  mkdir -p $out
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module xfb_tb -Mdir $out/obj -o xfb_tb \
    tb/xfb_ref.sv tb/xfb_traffic.sv rtl/*.sv tb/macros/*.v tb/ICGx1_ASAP7_75t_L.sv $kit_seq tb/xfb_tb.sv \
    > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
fi
[ "${1:-}" = "--build-only" ] && exit 0

# Runs, one after another
status=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr ',=+' '_-_').log
  start=$(date +%s.%N)
  $out/obj/xfb_tb $run +period_ns=$period_ns > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  printf "%-70s %s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' $log | tr '\n' ' ')"
  [ $verdict = FAIL ] && grep -m1 "BENCH FAIL" $log || true
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
