#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# latency_lag.sh : packer lag at full input rate against the latency bound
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

# The bench's own bound to axi_wvalid unless one is given; the bound to the queue is 2 less
bound=${1:-}
args="+test=lag +seed=13 +period_ns=$period_ns"
log=$out/latency_lag.log
if [ -n "$bound" ]; then
  args="$args +latency_bound=$bound"
  log=$out/latency_lag_$bound.log
fi

$out/obj/xfb_tb $args > $log 2>&1 || true
figures=$(grep '^FIGURE latency_lag_' $log || true)
for name in lone_m1_queue_cycles lone_m2_queue_cycles lone_m5_queue_cycles lone_m10_queue_cycles \
            queue_cycles five_queue_cycles five_w_cycles; do
  if ! echo "$figures" | grep -q "^FIGURE latency_lag_$name "; then
    echo "FAIL: the lag run printed no figure latency_lag_$name, see $log"
    grep -m1 "BENCH FAIL" $log || true
    exit 1
  fi
done
echo "$figures"
grep '^note: after [0-9]* two-step cycles\|^note: two-step cycles:\|^note: five lines after' $log | sed 's/; two-step lines.*//'

if [ "$(grep -v '^- ' $log | tail -1)" = "BENCH PASS" ]; then
  echo "PASS: every line of the lag run within the bound, see $log"
  exit 0
fi
if grep -q "BENCH FAIL .*packer lag: lines over the bound" $log; then
  grep -m1 "BENCH FAIL .*packer lag:" $log
  echo "FAIL: lines of the lag run over the bound, see $log"
else
  grep -m1 "BENCH FAIL" $log || true
  echo "FAIL: the lag run failed, see $log"
fi
exit 1
