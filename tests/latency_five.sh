#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# latency_five.sh : five lines from one retire cycle against the latency bound
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XFB_BENCH_OUT:-build/bench}
period_ns=0.9375

# Build when a source is newer than the bench
if [ "${1:-}" = "--no-build" ]; then
  shift
elif [ ! -x $out/obj/xfb_tb ] || [ -n "$(find -L tb rtl -newer $out/obj/xfb_tb -name '*.*v' | head -1)" ]; then
  tests/bench.sh --build-only
fi
[ -x $out/obj/xfb_tb ] || { echo "FAIL: no bench binary in $out/obj"; exit 1; }

# The bench's own bound unless one is given
bound=${1:-}
args="+test=lines +seed=3 +five_lines +period_ns=$period_ns"
log=$out/latency_five.log
if [ -n "$bound" ]; then
  args="$args +latency_bound=$bound"
  log=$out/latency_five_$bound.log
fi

$out/obj/xfb_tb $args > $log 2>&1 || true
figure=$(awk '$1 == "FIGURE" && $2 == "latency_five_line_cycles" {print $3}' $log)
judged=$(awk '$1 == "note:" && $2 == "five" {print $NF}' $log)
if [ -z "$figure" ] || [ -z "$judged" ]; then
  echo "FAIL: lines printed no five-line latency figure"
  grep -m1 "BENCH FAIL" $log || true
  exit 1
fi
echo "FIGURE latency_five_line_cycles $figure"

if [ "$(grep -v '^- ' $log | tail -1)" = "BENCH PASS" ]; then
  echo "PASS: five lines reach axi_wvalid $figure cycles after E(s), bound $judged"
  exit 0
fi
if grep -q "BENCH FAIL .*five lines from one cycle: latency_five_line_cycles" $log; then
  grep -m1 "BENCH FAIL .*five lines from one cycle" $log
  echo "FAIL: five lines reach axi_wvalid $figure cycles after E(s), over the bound of $judged"
else
  grep -m1 "BENCH FAIL" $log || true
  echo "FAIL: the lines run with five lines failed, see $log"
fi
exit 1
