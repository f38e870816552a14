#!/usr/bin/env bash
# Feeder unit bench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_feeder
cd "$root"

# Build the bench
echo "run_feeder: building in $build"
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module feeder_tb --Mdir "$build/obj" -o feeder_tb \
  sim/asap7_cells.v rtl/clock_gate.sv rtl/gpll_feeder_tile.sv rtl/gpll_feeder.sv tb/unit/feeder_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; echo "run_feeder: build failed"; exit 1; }

# Run one case and keep its log. A case that signoff/pending lists as feeder_NAME is a known miss: it must
# still fail, and it fails the script once it passes.
failed=0
passed=0
missed=0

run_case() {
  local name=$1
  shift
  local log=$build/$name.log
  local listed=0
  grep -q "^feeder_$name " signoff/pending 2>/dev/null && listed=1
  echo "run_feeder: $name $*"
  local status=0
  timeout 600 "$build/obj/feeder_tb" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    grep '^feeder_tb: .*requests,' "$log" | tail -n 1 | sed 's/^/  /'
    if [ "$listed" -eq 1 ]; then
      echo "  pass, but signoff/pending still lists feeder_$name"
      failed=$((failed + 1))
    else
      echo "  pass"
      passed=$((passed + 1))
    fi
  else
    grep 'MISMATCH\|Error\|Assertion' "$log" | head -n 8 | sed 's/^/  /' || true
    if [ "$listed" -eq 1 ]; then
      echo "  FAIL (exit $status), listed in signoff/pending, see $log"
      missed=$((missed + 1))
    else
      echo "  FAIL (exit $status), see $log"
      failed=$((failed + 1))
    fi
  fi
}

# Records from segment 0
run_case start_w128 +segments=300 +warmup=8 +seed=1
run_case start_w0   +segments=200 +warmup=0 +seed=2 +ready=60

# The top of the segment range. Every context starts at lap 1819 (segment
# 261936 + c), so the last two laps of the longest record are requested.
run_case top_longest   +segments=262143 +lap=1819 +warmup=8 +seed=3
run_case top_w256      +segments=262143 +lap=1819 +warmup=16 +seed=4 +ready=70
run_case top_wrap_edge +segments=262000 +lap=1819 +warmup=8 +seed=5
run_case top_below     +segments=261999 +lap=1819 +warmup=0 +seed=6
run_case top_last_lap  +segments=262143 +lap=1820 +warmup=8 +seed=7
run_case top_w0        +segments=262143 +lap=1820 +warmup=0 +seed=8

# A second record straight after a shorter one, without a reset. The feeder must not carry a request of the
# first record's progress into the second.
run_case restart_longer  +segments=200 +next=432 +warmup=8 +seed=9
run_case restart_shorter +segments=432 +next=200 +warmup=8 +seed=10

echo "run_feeder: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
