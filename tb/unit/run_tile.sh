#!/usr/bin/env bash
# Tile unit bench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile
jobs=2
cd "$root"

sources=(
  model/gpll_model_pkg.sv
  tb/gpll_tb_pkg.sv
  sim/asap7_cells.v
  tb/unit/tile_tb.sv
)

# Build the bench for one lane count
build_bench() {
  local lanes=$1
  local dir=$build/lanes$lanes
  echo "build: $lanes lanes in $dir"
  mkdir -p "$dir"
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -y rtl -y sim +libext+.sv+.v --top-module tile_tb -GLANES="$lanes" --Mdir "$dir/obj" -o tile_tb \
    "${sources[@]}" > "$dir/build.log" 2>&1 || {
    tail -20 "$dir/build.log"
    echo "build: FAILED for $lanes lanes"
    exit 1
  }
}

# Run one case and keep its log
failed=0
passed=0

run_case() {
  local lanes=$1
  local name=$2
  shift 2
  local log=$build/lanes$lanes/$name.log
  echo "run: $name ($lanes lanes) $*"
  local status=0
  timeout 600 "$build/lanes$lanes/obj/tile_tb" "$@" > "$log" 2>&1 || status=$?
  local verdict
  verdict=$(grep -v "^- " "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep "FIGURE" "$log" | sed "s/^/  /" || true
    echo "  pass"
    passed=$((passed + 1))
  else
    grep "ERROR\|Error\|FAIL\|Assertion" "$log" | head -8 | sed "s/^/  /" || true
    echo "  FAIL (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Run one case that must stop on the named assertion
run_failing_case() {
  local lanes=$1
  local name=$2
  local assertion=$3
  shift 3
  local log=$build/lanes$lanes/$name.log
  echo "run: $name ($lanes lanes) $*, must fail on $assertion"
  local status=0
  timeout 600 "$build/lanes$lanes/obj/tile_tb" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -q "Assertion failed.*$assertion" "$log"; then
    grep "Assertion failed" "$log" | head -1 | sed "s/^/  /"
    echo "  pass (the assertion fired)"
    passed=$((passed + 1))
  else
    echo "  FAIL (exit $status, the assertion did not fire), see $log"
    failed=$((failed + 1))
  fi
}

build_bench 2
run_case 2 tile0_w128   +tile=0 +warmup=8 +segments=2 +seed=1
run_case 2 tile5_w0     +tile=5 +warmup=0 +segments=3 +seed=2
run_case 2 tile3_w256   +tile=3 +warmup=16 +segments=2 +seed=3
run_case 2 tile0_w0     +tile=0 +warmup=0 +segments=2 +seed=4
run_case 2 tile6_stall  +tile=6 +warmup=8 +segments=3 +seed=5 +stall_at=2500 +stall_length=700
run_case 2 tile1_jitter +tile=1 +warmup=8 +segments=2 +seed=6 +jitter=30
run_case 2 tile7_twice  +tile=7 +warmup=4 +segments=2 +seed=9 +second_warmup=12
run_case 2 tile4_random +tile=4 +warmup=8 +segments=2 +seed=10 +verilator+rand+reset+2 +verilator+seed+10
run_failing_case 2 tile2_collide seed_beside_lane_write +tile=2 +warmup=8 +segments=2 +seed=11 +collide

build_bench 1
run_case 1 tile2_w128   +tile=2 +warmup=8 +segments=2 +seed=7
run_case 1 tile0_w0     +tile=0 +warmup=0 +segments=2 +seed=8

echo "summary: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
