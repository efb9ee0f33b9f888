#!/usr/bin/env bash
# Sort network width check at elaboration
set -euo pipefail
cd "$(dirname "$0")/.."

work="build/net_width"
rm -rf "$work"
mkdir -p "$work"
failures=0

# Elaborate the lane with one width in a copy of the package
elaborate() {
    local width=$1
    sed "s/parameter int NET_WIDTH = [0-9]*;/parameter int NET_WIDTH = ${width};/" \
        rtl/lane/dict_lane_pkg.sv > "$work/dict_lane_pkg.sv"
    if ! grep -q "parameter int NET_WIDTH = ${width};" "$work/dict_lane_pkg.sv"; then
        echo "FAIL width ${width}: the package has no NET_WIDTH parameter to set"
        return 2
    fi
    local sources=("$work/dict_lane_pkg.sv")
    for file in rtl/lane/*.sv rtl/common/*.sv; do
        [ "$file" = rtl/lane/dict_lane_pkg.sv ] || sources+=("$file")
    done
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module dict_lane \
        models/*.v tb/cells/asap7_cells.v "${sources[@]}" > "$work/width_${width}.log" 2>&1
}

# Widths that must elaborate
for width in 2 4 8; do
    echo "elaborating NET_WIDTH = ${width}"
    if elaborate "$width"; then
        echo "PASS width ${width} elaborates"
    else
        echo "FAIL width ${width} does not elaborate, see $work/width_${width}.log"
        failures=$((failures + 1))
    fi
done

# Widths that must stop elaboration on the named missing module
for width in 3 5 6; do
    echo "elaborating NET_WIDTH = ${width}"
    if elaborate "$width"; then
        echo "FAIL width ${width} elaborates"
        failures=$((failures + 1))
    elif grep -q "NET_WIDTH_must_be_2_4_or_8" "$work/width_${width}.log"; then
        echo "PASS width ${width} is refused"
    else
        echo "FAIL width ${width} failed for another reason, see $work/width_${width}.log"
        failures=$((failures + 1))
    fi
done

echo "$((6 - failures)) passed, ${failures} failed"
[ "$failures" -eq 0 ]
