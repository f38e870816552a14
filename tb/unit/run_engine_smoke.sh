#!/usr/bin/env bash
# Engine smoke bench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top_rtl/smoke
jobs=2
cd "$root"

# Build the bench
echo "build: engine smoke bench in $build"
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -y rtl -y sim +libext+.sv+.v --top-module engine_smoke_tb --Mdir "$build/obj" -o engine_smoke_tb \
  sim/asap7_cells.v tb/unit/engine_smoke_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "build: FAILED"
  exit 1
}

# Run one case and keep its log
failed=0
passed=0

run_case() {
  local name=$1
  shift
  local log=$build/$name.log
  echo "run: $name $*"
  local status=0
  timeout 1200 "$build/obj/engine_smoke_tb" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep "results per cycle" "$log" | sed "s/^/  /" || true
    echo "  pass"
    passed=$((passed + 1))
  else
    grep "Error\|FAIL\|Assertion" "$log" | head -8 | sed "s/^/  /" || true
    echo "  FAIL (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

run_case short_w128   +segments=16 +warmup=8
run_case short_w0     +segments=20 +warmup=0
run_case stalls_w256  +segments=40 +warmup=16 +stall=30
run_case bursts       +segments=300 +warmup=8 +pause=40 +latency=60
run_case slow_source  +segments=150 +warmup=8 +latency=170 +stall=10
run_case sustained    +segments=720 +warmup=8 +limit=60000

echo "summary: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
