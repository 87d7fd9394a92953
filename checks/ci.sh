#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failed_names=()

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "CI PASS $name"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "CI FAIL $name (exit $status)"
    fi
}

# FUNCTION: bench, coverage and mutants on the RTL
# Run alone, so that the bench's time limit is not judged on a loaded machine.
signoff run signoff/garwolin_vdi.toml -j 8 --only lock,design,bench,coverage,mutants --out "$out/function" \
    >"$out/function.log" 2>&1
record "signoff lock, design, bench, coverage, mutants" $?
tail -n 25 "$out/function.log"

# RELEASE 1.2: RESULT_COUNT ON THE PATCHED COPY
make eco-design >"$out/eco_design.log" 2>&1
record "patched copy of release 1.2 (make eco-design)" $?
tail -n 3 "$out/eco_design.log"

signoff run signoff/garwolin_vdi_eco1.toml -j 8 --only lock,design,bench,coverage,mutants --out "$out/eco_function" \
    >"$out/eco_function.log" 2>&1
record "signoff lock, design, bench, coverage, mutants of release 1.2" $?
tail -n 25 "$out/eco_function.log"

# The unit test must pass the patched register block and reject one whose counter wraps.
eco/result_count/unit_test_selftest.sh >"$out/result_count_unit.log" 2>&1
record "RESULT_COUNT unit test and its wrapping counter" $?
grep "unit_selftest\|summary" "$out/result_count_unit.log"

# RELEASE 2.0: THE 125 MHZ GRADE
# Lock and design checks of the grade's configuration, then its constraints
# on the synthesized netlist. Bench, coverage and mutants of the grade are left
# to make signoff (see the README).
make grade-design >"$out/grade_design.log" 2>&1
record "the 125 MHz grade's design (make grade-design)" $?
tail -n 2 "$out/grade_design.log"

signoff run signoff/garwolin_vdi_125.toml -j 8 --only lock,design --out "$out/grade_function" \
    >"$out/grade_function.log" 2>&1
record "signoff lock and design of the 125 MHz grade" $?
tail -n 6 "$out/grade_function.log"

# The locked bench's test=result_count cannot run at exactly 8.0 ns; at 7.98
# and 8.02 ns it must pass on the grade's RTL and fail on a damaged copy.
make grade-bench-periods >"$out/grade_bench_periods.log" 2>&1
record "result_count at 7.98 and 8.02 ns on the grade's RTL, and its damaged copy" $?
grep "^result_count\|^BENCH PERIODS" "$out/grade_bench_periods.log"

make grade-synth >"$out/grade_synth.log" 2>&1
status=$?
record "synthesis of the 125 MHz grade" $status
if [ $status -eq 0 ]; then
    signoff run signoff/garwolin_vdi_125.toml --early build/flow/results/ihp-sg13g2/garwolin_vdi/grade125/1_2_yosys.v \
        --out "$out/grade_early" >"$out/grade_early.log" 2>&1
    record "signoff early on the 125 MHz grade's synthesized netlist" $?
    tail -n 12 "$out/grade_early.log"
fi

# FOUR-STATE RESET
checks/reset_xprop/selftest.sh >"$out/reset_xprop.log" 2>&1
record "four-state reset check and its damaged copy" $?
tail -n 3 "$out/reset_xprop.log"

# THE ECO'S LIBERTY COPY: antenna diodes out of the fanout, and three bad inputs
tclsh tests/cases/fanout_liberty.tcl "$out/fanout_liberty" >"$out/fanout_liberty.log" 2>&1
record "ECO Liberty copy and its three bad inputs" $?
grep "PASS\|FAIL" "$out/fanout_liberty.log"

# FLOW THROUGH PLACEMENT
make place >"$out/place.log" 2>&1
record "flow through placement" $?
tail -n 20 "$out/place.log"

placed=build/flow/results/ihp-sg13g2/garwolin_vdi/base/3_place.odb
if [ -f "$placed" ]; then
    openroad -python -exit checks/floorplan_check.py -- "$placed" >"$out/floorplan.log" 2>&1
    record "floorplan and scan targets" $?
    cat "$out/floorplan.log" | grep -v "^OpenROAD\|license" | tail -n 30

    # the check must reject a damaged floorplan
    openroad -python -exit tests/cases/damage_floorplan.py -- "$placed" "$out/damaged.odb" >"$out/damage.log" 2>&1
    if openroad -python -exit checks/floorplan_check.py -- "$out/damaged.odb" >"$out/floorplan_damaged.log" 2>&1; then
        record "floorplan check rejects a damaged floorplan" 1
    else
        missing=0
        for expected in "orientation" "pin order" "keep-out" "sram:"; do
            grep -q "FAIL .*$expected" "$out/floorplan_damaged.log" || missing=1
        done
        record "floorplan check rejects a damaged floorplan" $missing
    fi

    signoff run signoff/garwolin_vdi.toml --early "$placed" --out "$out/early" >"$out/early.log" 2>&1
    record "signoff early on the placed database" $?
    tail -n 15 "$out/early.log"

    openroad -python -exit -threads 2 checks/manufacturability/measure_rules.py -- "$placed" --rules padding,tracks \
        >"$out/rules.log" 2>&1
    record "padding and reserved tracks on the placed database" $?
    grep -v "^OpenROAD\|license" "$out/rules.log" | tail -n 8

    checks/scan_shift/run.sh "$placed" >"$out/scan_shift.log" 2>&1
    record "scan shift simulation and its broken chain" $?
    tail -n 12 "$out/scan_shift.log"
else
    record "placed database present" 1
fi

echo "CI: failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
