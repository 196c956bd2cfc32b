#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# latency_bad.sh : latency bounds must fail one cycle below their worst
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XFB_BENCH_OUT:-build/bench}
period_ns=0.9375

if [ "${1:-}" != "--no-build" ]; then
  tests/bench.sh --build-only
fi
[ -x $out/obj/xfb_tb ] || { echo "FAIL: no bench binary in $out/obj"; exit 1; }

# Worst latency at the specification's bound
$out/obj/xfb_tb +test=workload +period_ns=$period_ns > $out/latency_good.log 2>&1 || true
if [ "$(grep -v '^- ' $out/latency_good.log | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL: workload does not pass at the bound of 14 cycles"
  grep -m1 "BENCH FAIL" $out/latency_good.log || true
  exit 1
fi
worst=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" {print $3}' $out/latency_good.log)
[ -n "$worst" ] || { echo "FAIL: workload printed no latency figure"; exit 1; }

# The same run passes at the worst figure and fails one cycle below it
$out/obj/xfb_tb +test=workload +latency_bound=$worst +period_ns=$period_ns > $out/latency_edge.log 2>&1 || true
if [ "$(grep -v '^- ' $out/latency_edge.log | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL: workload does not pass at a bound of $worst cycles, its own worst"
  exit 1
fi
bad=$((worst - 1))
$out/obj/xfb_tb +test=workload +latency_bound=$bad +period_ns=$period_ns > $out/latency_bad.log 2>&1 || true
if [ "$(grep -v '^- ' $out/latency_bad.log | tail -1)" = "BENCH PASS" ] || \
   ! grep -q "BENCH FAIL .*lines over the latency bound" $out/latency_bad.log; then
  echo "FAIL: workload passes at a bound of $bad cycles, below its worst of $worst"
  exit 1
fi
grep -m1 "BENCH FAIL" $out/latency_bad.log
echo "PASS: worst $worst cycles; a bound of $bad cycles fails"

# Four lines at one edge in the lines run, at its own worst and one cycle below
$out/obj/xfb_tb +test=lines +seed=3 +period_ns=$period_ns > $out/latency_four.log 2>&1 || true
four=$(awk '$1 == "FIGURE" && $2 == "latency_worst_case_cycles" {print $3}' $out/latency_four.log)
[ -n "$four" ] || { echo "FAIL: lines printed no four-line latency figure"; exit 1; }
$out/obj/xfb_tb +test=lines +seed=3 +latency_bound=$four +period_ns=$period_ns > $out/latency_four_edge.log 2>&1 || true
if [ "$(grep -v '^- ' $out/latency_four_edge.log | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL: lines does not pass at a bound of $four cycles, the four-line worst"
  grep -m1 "BENCH FAIL" $out/latency_four_edge.log
  exit 1
fi
bad=$((four - 1))
$out/obj/xfb_tb +test=lines +seed=3 +latency_bound=$bad +period_ns=$period_ns > $out/latency_four_bad.log 2>&1 || true
if [ "$(grep -v '^- ' $out/latency_four_bad.log | tail -1)" = "BENCH PASS" ] || \
   ! grep -q "BENCH FAIL .*four lines at one edge: latency_worst_case_cycles" $out/latency_four_bad.log; then
  echo "FAIL: four lines at one edge pass at a bound of $bad cycles, below their worst of $four"
  exit 1
fi
grep -m1 "BENCH FAIL .*four lines at one edge" $out/latency_four_bad.log
echo "PASS: four lines at one edge, worst $four cycles; a bound of $bad cycles fails"
