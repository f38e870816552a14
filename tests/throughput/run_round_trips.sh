#!/usr/bin/env bash
# Throughput against the source round trip
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/throughput
mkdir -p "$build"
failed=0

# Sweep the schedule model at the RTL's fixed request offset and egress phase
echo "throughput: schedule model at round trips 1 to 90, request offset 106"
status=0
python3 model/schedule_model.py --warmup 128 --round-trip 90 --request-phase 106 --segments 432 \
  --round-trips 1 90 > "$build/model.log" 2>&1 || status=$?
grep "^model: round trip " "$build/model.log" | sed 's/^model: /  /'
if [ "$status" -ne 0 ] || ! grep -q "^MODEL PASS" "$build/model.log"; then
  grep "^model: FAIL" "$build/model.log" | sed 's/^/  /' || true
  echo "throughput: the model loses throughput within 90 cycles (see $build/model.log)"
  failed=$((failed + 1))
fi

# See the model's check fail one cycle past the reserve of tile column 3
status=0
python3 model/schedule_model.py --warmup 128 --round-trip 90 --request-phase 106 --segments 432 \
  --round-trips 100 100 > "$build/model_bad.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "^model: FAIL round trip 100" "$build/model_bad.log"; then
  echo "throughput: the model's check fails at a 100-cycle round trip, as it must"
else
  echo "throughput: the model's check passed a 100-cycle round trip (see $build/model_bad.log)"
  failed=$((failed + 1))
fi

# Build the bench and run its workload at the shortest, a middle and the longest round trip
echo "throughput: building the bench"
BUILD_DIR=$build/bench tb/run.sh workload > "$build/bench.log" 2>&1 || true
bench=$build/bench/obj/gpll_engine_tb
if [ ! -x "$bench" ]; then
  tail -n 20 "$build/bench.log"
  echo "throughput: the bench did not build"
  exit 1
fi

run_workload() {
  local round_trip=$1
  local log=$build/workload_$round_trip.log
  timeout 300 "$bench" +test=workload +seed=10 +round_trip="$round_trip" +period_ns=0.6667 > "$log" 2>&1 || true
  rate=$(awk '$1 == "FIGURE" && $2 == "results_per_cycle" { print $3 }' "$log")
  bubbles=$(awk '$1 == "FIGURE" && $2 == "bubbles" { print $3 }' "$log")
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
}

echo "throughput: bench workload, W = 128, 432 segments"
printf '  %-10s %-17s %-8s %s\n' "round trip" "results per cycle" "bubbles" "verdict"
for round_trip in 1 45 90; do
  run_workload "$round_trip"
  printf '  %-10s %-17s %-8s %s\n' "$round_trip" "${rate:-none}" "${bubbles:-none}" "$verdict"
  if [ "$verdict" != "BENCH PASS" ] || [ "$rate" != "12.8000" ] || [ "$bubbles" != "0" ]; then
    echo "throughput: the workload at a $round_trip-cycle round trip falls short (see $build/workload_$round_trip.log)"
    failed=$((failed + 1))
  fi
done

# See the bench's figures show the loss one cycle past the reserve of tile column 3
run_workload 100
printf '  %-10s %-17s %-8s %s\n' "100" "${rate:-none}" "${bubbles:-none}" "$verdict"
if [ -n "$bubbles" ] && [ "$bubbles" != "0" ]; then
  echo "throughput: the workload loses beats at a 100-cycle round trip, as it must"
else
  echo "throughput: the workload showed no loss at a 100-cycle round trip (see $build/workload_100.log)"
  failed=$((failed + 1))
fi

echo "throughput: $failed failed"
[ "$failed" -eq 0 ]
