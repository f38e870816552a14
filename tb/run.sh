#!/usr/bin/env bash
# Engine testbench runner
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/tb/rtl}
threads=2

# Runs, as the sign-off configuration lists them
runs=(
  "+test=smoke +seed=1"
  "+test=gains +seed=2"
  "+test=warmup_edges +seed=3"
  "+test=stalls +seed=4"
  "+test=latency +seed=5"
  "+test=core_reset +seed=6"
  "+test=axi_reset +seed=7"
  "+test=both_resets +seed=8 +verilator+rand+reset+2"
  "+test=registers +seed=9"
  "+test=workload +seed=10"
  "+test=mixed +seed=11"
  "+test=slow_sink +seed=12"
)

# Collect the design's files, packages first, unless DESIGN_FILES names others
if [[ -n ${DESIGN_FILES:-} ]]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  design=()
  for file in rtl/*_pkg.sv; do
    [[ -e $file ]] && design+=("$file")
  done
  for file in rtl/*.sv; do
    [[ $file == *_pkg.sv ]] || design+=("$file")
  done
  design+=(sim/fakeregfile_128x64.v sim/asap7_cells.v)
fi
files=(model/gpll_model_pkg.sv "${design[@]}" tb/gpll_tb_pkg.sv tb/gpll_engine_tb.sv)

# Build the bench
echo "building in $build_dir (${#files[@]} files)"
mkdir -p "$build_dir"
start=$(date +%s.%N)
verilator --binary --timing -j "$threads" --top-module gpll_engine_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ns/1ps --Mdir "$build_dir/obj" -o gpll_engine_tb "${files[@]}" > "$build_dir/build.log" 2>&1 || {
  tail -40 "$build_dir/build.log"
  echo "build failed"
  exit 1
}
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Run every run, or only those named on the command line
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [[ $# -gt 0 ]] && [[ ! " $* " == *" $name "* ]]; then
    continue
  fi
  log="$build_dir/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build_dir/obj/gpll_engine_tb" $run +period_ns=0.6667 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report follows $finish; its lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf '%-14s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-14s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
done
echo "total run time $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[[ $failed -eq 0 ]]
