#!/usr/bin/env bash
# Collector grant bench
set -uo pipefail
cd "$(dirname "$0")/.."

work="${COLLECTOR_BUILD:-build/collector}"
rm -rf "$work"
mkdir -p "$work"
failures=0
runs=0

# Build the collector with eight lane output queues
echo "building the collector bench in $work"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module dict_spine_collector_tb -Mdir "$work/obj" \
        tb/cells/asap7_cells.v rtl/common/dict_clock_gate.sv rtl/spine/dict_spine_station.sv \
        rtl/spine/dict_spine_collector.sv rtl/lane/dict_lane_output_queue.sv \
        tb/dict_spine_collector_tb.sv > "$work/build.log" 2>&1; then
    echo "FAIL the bench does not build, see $work/build.log"
    exit 1
fi
bench="$work/obj/Vdict_spine_collector_tb"

# Run one pattern and seed, which must pass
run() {
    local name="$1_seed$2"
    runs=$((runs + 1))
    if timeout 60 "$bench" "+pattern=$1" "+seed=$2" > "$work/$name.log" 2>&1 \
            && [ "$(grep -v "^- " "$work/$name.log" | tail -n 1)" = "PASS run $1 seed $2" ]; then
        grep -E "grants passed|credits outstanding" "$work/$name.log"
        echo "PASS $name"
    else
        grep -m 5 "^FAIL" "$work/$name.log"
        echo "FAIL $name, see $work/$name.log"
        failures=$((failures + 1))
    fi
}

for pattern in full mixed slow_lane withheld three_lanes limit; do
    run "$pattern" 1
done
for seed in 1 2 3 4 5 6; do
    run random "$seed"
done

# Lower the limit to 7, the bound of grants in order alone, which passing
# grants must exceed
runs=$((runs + 1))
echo "running random seed 1 with the limit at 7, expected to fail"
if timeout 60 "$bench" +pattern=random +seed=1 +pass_limit=7 > "$work/limit_7.log" 2>&1; then
    echo "FAIL the run with the limit at 7 passed, see $work/limit_7.log"
    failures=$((failures + 1))
elif grep -q "passed over by 8 grants, limit 7" "$work/limit_7.log"; then
    grep -m 1 "passed over by" "$work/limit_7.log"
    echo "PASS the run with the limit at 7 is rejected"
else
    tail -n 5 "$work/limit_7.log"
    echo "FAIL the run with the limit at 7 failed for another reason, see $work/limit_7.log"
    failures=$((failures + 1))
fi

echo "$((runs - failures)) passed, ${failures} failed"
[ "$failures" -eq 0 ]
