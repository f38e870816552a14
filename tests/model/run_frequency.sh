#!/usr/bin/env bash
# Frequency term run
#
# Usage: tests/model/run_frequency.sh

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/doc/frequency"
passed=0
failed=0

# Take the simulator's build command from the tool settings
verilate=$(awk -F' *= *' '$1 == "VERILATE" { print $2 }' "$root/tools/tools.mk")
if [ -z "$verilate" ]; then
  echo "run_frequency: tools/tools.mk sets no VERILATE command"
  exit 1
fi

# Build the test against the reference model
mkdir -p "$build"
echo "run_frequency: building in $build"
$verilate --binary --timing -j 1 --assert -Wno-fatal --top-module frequency_tb \
  -Mdir "$build/obj" -o frequency_tb \
  "$root/model/gpll_model_pkg.sv" "$root/tests/model/frequency_tb.sv" \
  > "$build/build.log" 2>&1 || { echo "run_frequency: build failed (see $build/build.log)"; exit 1; }

# Run the specification's rule; it must pass
log="$build/frequency.log"
echo "run_frequency: specification rule"
"$build/obj/frequency_tb" > "$log" 2>&1 || true
grep "^frequency_tb:" "$log" || true
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
  passed=$((passed + 1))
else
  echo "run_frequency: the specification rule failed (see $log)"
  failed=$((failed + 1))
fi

# Put the plan's rule through the same check; it must fail
log="$build/check_plan.log"
echo "run_frequency: plan rule against the settled limit"
"$build/obj/frequency_tb" +check_plan > "$log" 2>&1 || true
if grep -q "^BENCH FAIL" "$log" && grep -q "MISS settled" "$log"; then
  echo "run_frequency: the settled check fails on the plan rule, as it must"
  passed=$((passed + 1))
else
  echo "run_frequency: the settled check passed the plan rule (see $log)"
  failed=$((failed + 1))
fi

echo "run_frequency: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
