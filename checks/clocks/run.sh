#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:?usage: checks/clocks/run.sh DATABASE [SPEF]}
spef=${2:-}
out=${CLOCKS_OUT:-build/checks/clocks/$(basename "$database" .odb)}
corners=${CLOCK_CORNERS:-slow fast typ}
modes=${CLOCK_MODES:-func shift}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/extracted.spef

if [ ! -f "$database" ]; then
    echo "CLOCKS FAIL: $database not found"
    exit 2
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    echo "CLOCKS FAIL: $spef not found"
    exit 2
fi

# The first session extracts the routed wires once, and the others read its SPEF.
failed=()
spread_judged=0
for corner in $corners; do
    for mode in $modes; do
        log=$out/$corner-$mode.log
        CLOCK_DB=$database CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_SPEF=$spef \
            CLOCK_WRITE_SPEF=$out/extracted.spef \
            timeout 3600 openroad -exit -no_init -threads 2 checks/clocks/clock_tree.tcl >"$log" 2>&1
        status=$?
        grep -E "^(utilisation|parasitics|clock tree|core_clk|ahb_hclk|clock slew|note|VIOLATION|ERROR|CLOCKS)" "$log" \
            | grep -v "^clock slew [0-9]"
        if [ "$corner" = slow ] && grep -q "^core_clk: insertion spread .* at slow, limit " "$log"; then
            spread_judged=1
        fi
        if [ $status -ne 0 ]; then
            failed+=("$corner-$mode")
            grep -q "^CLOCKS" "$log" || echo "CLOCKS FAIL: session $corner $mode ended with status $status, see $log"
        elif ! grep -q "^CLOCKS PASS at $corner $mode$" "$log"; then
            failed+=("$corner-$mode")
            echo "CLOCKS FAIL: session $corner $mode ended without a verdict, see $log"
        elif [ "$corner" = slow ] && ! grep -q "^core_clk: insertion spread .* limit .*  met$" "$log"; then
            failed+=("$corner-$mode")
            echo "CLOCKS FAIL: session $corner $mode passed without judging the core_clk insertion spread, see $log"
        fi
        if [ -z "$spef" ] && [ -f "$out/extracted.spef" ]; then
            spef=$out/extracted.spef
        fi
    done
done

result=0
if [ ${#failed[@]} -gt 0 ]; then
    echo "CLOCKS FAIL in ${failed[*]}"
    result=1
fi
if [ $spread_judged -eq 0 ]; then
    echo "CLOCKS FAIL: no session judged the core_clk insertion spread at slow (corners: $corners, modes: $modes)"
    result=1
fi
[ $result -eq 0 ] && echo "CLOCKS PASS at every corner and mode"
exit $result
