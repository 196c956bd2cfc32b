#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh : build and run one Murphi model configuration
# ----------------------------------------------------------------------------
# usage: check.sh OUT_DIR NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression matching the error
# that the run must report.
set -euo pipefail

out=$1
name=$2
source=$3
expect=$4
shift 4

command -v rumur > /dev/null || { echo "FAIL $name: rumur not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$out"
model="$out/$name.m"
cp "$source" "$model"

# constant overrides
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key *: " "$model"; then
    echo "FAIL $name: no constant $key in $source"
    exit 1
  fi
  sed -i "s/^\(  $key *: \).*;/\1$value;/" "$model"
done

# Unpacked states and a large first seen set trade memory for time. Fault
# runs take one thread, so that each finds the same first error every time.
threads=2
if [ "$expect" != pass ]; then
  threads=1
fi
rumur --quiet --colour off --threads $threads --pack-state off --set-capacity 268435456 \
  --output "$out/$name.c" "$model"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
set +e
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

# A time-out, a crash or a missing summary is never a pass.
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after ${seconds} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $out/$name.log (exit $status)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: $states states, ${seconds} s"
    exit 0
  fi
  reason=$(grep -m1 -E 'failed' "$out/$name.log" || grep -m1 -iE 'error|deadlock' "$out/$name.log" || true)
  echo "FAIL $name: $(echo "$reason" | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
  echo "PASS $name: found \"$expect\", $states states, ${seconds} s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\" (exit $status)"
exit 1
