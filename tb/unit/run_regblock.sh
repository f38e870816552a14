#!/usr/bin/env bash
# Register block unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_regblock"
mkdir -p "$build"

# Build the bench with two threads. Functions are kept whole, because a fork
# whose parts land in different generated functions does not compile.
echo "run_regblock: building in $build"
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split-cfuncs 0 --top-module regblock_tb --Mdir "$build/obj" \
  "$root/sim/asap7_cells.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/gpll_reset_pipe.sv" \
  "$root/rtl/gpll_axi_clock.sv" \
  "$root/rtl/gpll_regblock.sv" \
  "$root/tb/unit/regblock_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; echo "run_regblock: build failed"; exit 1; }

# Run it and keep the log
echo "run_regblock: running"
"$build/obj/Vregblock_tb" +verilator+seed+1 | tee "$build/run.log"

if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "run_regblock: FAIL"
  exit 1
fi
echo "run_regblock: PASS"
