#!/usr/bin/env bash
# Lane and register file unit run
#
# Usage: tb/unit/run_lane.sh [SEED ...]
# CLOCK_GATE_MODEL may name another clock_gate model to use in place of the wrapper,
# and LANE_BUILD another build folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${LANE_BUILD:-$root/build/unit_lane}"
jobs=2
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2)
fi

# Find the clock gate and its cell model
gate_files=()
if [ -n "${CLOCK_GATE_MODEL:-}" ]; then
  gate_files+=("$CLOCK_GATE_MODEL")
elif [ -f "$root/rtl/clock_gate.sv" ] && [ -f "$root/sim/asap7_cells.v" ]; then
  gate_files+=("$root/rtl/clock_gate.sv" "$root/sim/asap7_cells.v")
else
  echo "run_lane: rtl/clock_gate.sv or sim/asap7_cells.v is missing and CLOCK_GATE_MODEL is not set"
  exit 1
fi

rtl_files=(
  "$root/rtl/gpll_lane_recode.sv"
  "$root/rtl/gpll_lane_mult.sv"
  "$root/rtl/gpll_lane_round.sv"
  "$root/rtl/gpll_lane.sv"
  "$root/rtl/gpll_regfile.sv"
)

mkdir -p "$build"
passed=0
failed=0

# Check that one lane per tile still elaborates
echo "run_lane: elaborating gpll_regfile with LANES=1"
if verilator --lint-only -Wno-fatal --top-module gpll_regfile -GLANES=1 \
    "$root/rtl/gpll_regfile.sv" "${gate_files[@]}" > "$build/lanes1.log" 2>&1; then
  echo "run_lane: LANES=1 elaborates"
  passed=$((passed + 1))
else
  echo "run_lane: LANES=1 does not elaborate (see $build/lanes1.log)"
  failed=$((failed + 1))
fi

# Build the bench
echo "run_lane: building in $build"
verilator --binary --timing -j "$jobs" --assert --timescale 1ps/1ps -Wno-fatal --top-module lane_tb \
  -Mdir "$build/obj" -o lane_tb \
  "$root/model/gpll_model_pkg.sv" "${rtl_files[@]}" "${gate_files[@]}" "$root/tb/unit/lane_tb.sv" \
  > "$build/build.log" 2>&1 || { echo "run_lane: build failed (see $build/build.log)"; exit 1; }

# Run the random seeds; each must end in BENCH PASS
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  echo "run_lane: seed $seed"
  "$build/obj/lane_tb" "+seed=$seed" > "$log" 2>&1 || true
  grep -E "lane_tb: [0-9]+ (passed|edges)|corner never|MISMATCH" "$log" | head -20 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "run_lane: seed $seed failed (see $log)"
    failed=$((failed + 1))
  fi
done

# The bench must catch a corrupted result word
log="$build/fault.log"
echo "run_lane: injected result fault"
"$build/obj/lane_tb" +seed=3 +records=2 +cycles=2000 +fault=500 > "$log" 2>&1 || true
if grep -q "^BENCH FAIL" "$log" && grep -q "MISMATCH" "$log"; then
  echo "run_lane: the injected fault was caught"
  passed=$((passed + 1))
else
  echo "run_lane: the injected fault went unnoticed (see $log)"
  failed=$((failed + 1))
fi

# The register file must flag a seed write onto an entry that a lane writes
log="$build/collide.log"
echo "run_lane: seed write colliding with a lane write"
if "$build/obj/lane_tb" +seed=4 +records=1 +cycles=400 +collide > "$log" 2>&1; then
  status=0
else
  status=$?
fi
if [ "$status" -ne 0 ] && grep -q "seed_beside_lane_write" "$log"; then
  echo "run_lane: the collision assertion fired"
  passed=$((passed + 1))
else
  echo "run_lane: the collision assertion did not fire (see $log)"
  failed=$((failed + 1))
fi

echo "run_lane: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
