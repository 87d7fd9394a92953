#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=${VDI_RESULTS:-build/flow/results/ihp-sg13g2/garwolin_vdi/base}
out=${OWN_CHECKS_OUT:-build/checks/own}
rm -rf "$out"
mkdir -p "$out"

newest() {
    for name in "$@"; do
        if [ -f "$results/$name" ]; then
            echo "$results/$name"
            return
        fi
    done
}

# INPUTS
# The newest result of the flow, unless MFG_DB, CLOCK_DB, CLOCK_SPEF or GDS
# names another.
mfg_db=${MFG_DB:-$(newest 6_final.odb 5_route.odb 4_cts.odb 3_place.odb)}
clock_db=${CLOCK_DB:-$(newest 6_final.odb 5_route.odb 4_cts.odb)}
clock_spef=${CLOCK_SPEF:-}
python=${PYTHON_EXE:-python3}
gds=${GDS:-$(newest 6_final.gds)}

passed=0
failed=0
failed_names=()
record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "OWN PASS $1"
    else
        failed=$((failed + 1))
        failed_names+=("$1")
        echo "OWN FAIL $1"
    fi
}

run_openroad_python() {
    timeout 3600 openroad -python -exit -no_init -threads 2 "$@"
}

# Violations that a log reports for one rule, empty when the line is missing.
count() {
    sed -n "s/^$2: \([0-9][0-9]*\) violations.*/\1/p" "$1" | tail -n 1
}

# raised LOG_GOOD LOG_BAD NAME: the damaged input shows more violations of NAME.
raised() {
    local good bad
    good=$(count "$1" "$3")
    bad=$(count "$2" "$3")
    if [ -n "$good" ] && [ -n "$bad" ] && [ "$bad" -gt "$good" ]; then
        echo "  $3: $good on the good input, $bad on the damaged one"
        return 0
    fi
    echo "  $3: not raised (good '${good}', damaged '${bad}')"
    return 1
}

# MANUFACTURABILITY RULES
if [ -z "$mfg_db" ] || [ ! -f "$mfg_db" ]; then
    echo "no placed or routed database for the manufacturability rules"
    record "manufacturability rules" 1
else
    run_openroad_python checks/manufacturability/measure_rules.py -- "$mfg_db" >"$out/mfg_good.log" 2>&1
    status=$?
    grep -E "^(database|  [a-z ]+:|clock trunks|padding|reserved tracks|MANUFACTURABILITY|ERROR)" "$out/mfg_good.log"
    grep -q "^MANUFACTURABILITY PASS" "$out/mfg_good.log" && [ $status -eq 0 ]
    record "manufacturability rules on $mfg_db" $?

    run_openroad_python tests/cases/mfg_damage.py -- "$mfg_db" "$out/mfg_damaged.odb" >"$out/mfg_damage.log" 2>&1
    grep "^planted" "$out/mfg_damage.log"
    run_openroad_python checks/manufacturability/measure_rules.py -- "$out/mfg_damaged.odb" >"$out/mfg_bad.log" 2>&1
    status=$?
    rejected=0
    { [ $status -eq 1 ] && grep -q "^MANUFACTURABILITY FAIL" "$out/mfg_bad.log"; } || rejected=1
    rules=("padding" "reserved tracks")
    if grep -q "^planted clock trunks: none" "$out/mfg_damage.log"; then
        echo "  clock trunks: not damaged, the database has no clock tree"
    else
        rules+=("clock trunks")
    fi
    for rule in "${rules[@]}"; do
        raised "$out/mfg_good.log" "$out/mfg_bad.log" "$rule" || rejected=1
    done
    record "manufacturability rules reject the damaged database" $rejected
fi

# CLOCKS
if [ -z "$clock_db" ] || [ ! -f "$clock_db" ]; then
    echo "no database with a clock tree"
    record "clocks" 1
else
    checks/clocks/run.sh "$clock_db" $clock_spef >"$out/clocks_good.log" 2>&1
    status=$?
    cat "$out/clocks_good.log"
    record "clocks on $clock_db" $status

    # The damaged case and a reference of the good database are timed with the
    # same planted slew limit, at the slow corner in func.
    good_spef=${CLOCKS_OUT:-build/checks/clocks/$(basename "$clock_db" .odb)}/extracted.spef
    [ -n "$clock_spef" ] && good_spef=$clock_spef
    [ -f "$good_spef" ] || good_spef=
    run_openroad_python tests/cases/clk_damage.py -- "$clock_db" "$out/clk_damaged.odb" \
        "${CLOCK_SDC_DIR:-flow/constraints}/func.sdc" "$out/clk_planted_func.sdc" "$out/clk_late_leaf.odb" $good_spef \
        >"$out/clk_damage.log" 2>&1
    grep "^planted" "$out/clk_damage.log"
    CLOCK_DB=$clock_db CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_SDC=$out/clk_planted_func.sdc \
        CLOCK_SPEF=$good_spef CLOCK_WRITE_SPEF=$out/clk_reference.spef \
        timeout 3600 openroad -exit -no_init -threads 2 checks/clocks/clock_tree.tcl >"$out/clocks_reference.log" 2>&1
    CLOCK_DB=$out/clk_damaged.odb CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_SDC=$out/clk_planted_func.sdc \
        CLOCK_WRITE_SPEF=$out/clk_damaged.spef \
        timeout 3600 openroad -exit -no_init -threads 2 checks/clocks/clock_tree.tcl >"$out/clocks_bad.log" 2>&1
    status=$?

    # The late leaf keeps every wire, so it reads the reference's parasitics and
    # the flow's constraints, and only the delay cell sets it apart.
    late_spef=$good_spef
    [ -z "$late_spef" ] && [ -f "$out/clk_reference.spef" ] && late_spef=$out/clk_reference.spef
    CLOCK_DB=$out/clk_late_leaf.odb CLOCK_CORNER=slow CLOCK_MODE=func \
        CLOCK_SPEF=$late_spef CLOCK_WRITE_SPEF=$out/clk_late_leaf.spef \
        timeout 3600 openroad -exit -no_init -threads 2 checks/clocks/clock_tree.tcl >"$out/clocks_late.log" 2>&1
    late_status=$?

    rejected=0
    { [ $status -eq 1 ] && grep -q "^CLOCKS FAIL" "$out/clocks_bad.log"; } || rejected=1
    { [ $late_status -eq 1 ] && grep -q "^CLOCKS FAIL" "$out/clocks_late.log"; } || rejected=1
    for log in reference bad late; do
        grep -q "^CLOCKS" "$out/clocks_$log.log" || { echo "  the $log session did not finish"; rejected=1; }
    done
    good=$(grep -c "A_CLK .* VIOLATION outside" "$out/clocks_reference.log")
    bad=$(grep -c "A_CLK .* VIOLATION outside" "$out/clocks_bad.log")
    total=$(grep -c "A_CLK .* before the register mean" "$out/clocks_reference.log")
    if [ "$bad" -gt "$good" ]; then
        echo "  sram: $good pins outside the window on the good input, $bad on the damaged one"
    elif [ "$good" -gt 0 ] && [ "$good" -eq "$total" ]; then
        echo "  sram: every one of the $total pins is already outside the window on the good input"
        rejected=1
    else
        echo "  sram: the moved clock pin was not caught ($good on the good input, $bad on the damaged one)"
        rejected=1
    fi
    good=$(sed -n 's/^clock slew: \([0-9][0-9]*\) of .*/\1/p' "$out/clocks_reference.log")
    bad=$(sed -n 's/^clock slew: \([0-9][0-9]*\) of .*/\1/p' "$out/clocks_bad.log")
    if [ -n "$good" ] && [ -n "$bad" ] && [ "$bad" -gt "$good" ]; then
        echo "  clock slew: $good pins over the planted limit on the good input, $bad on the damaged one"
    else
        echo "  clock slew: the weak trunk buffer was not caught (good '$good', damaged '$bad')"
        rejected=1
    fi

    # The good input may already be over the limit, so the late leaf must also
    # widen the spread.
    good=$(sed -n 's/^core_clk: insertion spread \([0-9.]*\) ns at slow, limit .*/\1/p' "$out/clocks_reference.log")
    bad=$(sed -n 's/^core_clk: insertion spread \([0-9.]*\) ns at slow, limit .*  VIOLATION$/\1/p' "$out/clocks_late.log")
    if [ -n "$good" ] && [ -n "$bad" ] && awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good) }'; then
        echo "  insertion spread: $good ns on the good input, $bad ns and a violation with the late leaf"
    else
        echo "  insertion spread: the late leaf was not caught (good '$good', damaged '$bad')"
        rejected=1
    fi
    record "clocks reject the damaged databases" $rejected
fi

# TOPMETAL2
if [ -z "$gds" ] || [ ! -f "$gds" ]; then
    echo "no GDS of the block"
    record "topmetal2" 1
else
    "$python" checks/topmetal2/measure_topmetal2.py "$gds" >"$out/tm2_good.log" 2>&1
    status=$?
    grep -v "^VIOLATION" "$out/tm2_good.log"
    grep -q "^TOPMETAL2 PASS" "$out/tm2_good.log" && [ $status -eq 0 ]
    record "topmetal2 on $gds" $?

    "$python" tests/cases/tm2_damage.py "$gds" "$out/tm2_damaged.gds" >"$out/tm2_damage.log" 2>&1
    grep "^planted" "$out/tm2_damage.log"
    "$python" checks/topmetal2/measure_topmetal2.py "$out/tm2_damaged.gds" >"$out/tm2_bad.log" 2>&1
    status=$?
    rejected=0
    { [ $status -eq 1 ] && grep -q "^TOPMETAL2 FAIL$" "$out/tm2_bad.log"; } || rejected=1
    good=$(sed -n 's/^topmetal2 shapes: //p' "$out/tm2_good.log")
    bad=$(sed -n 's/^topmetal2 shapes: //p' "$out/tm2_bad.log")
    if [ -n "$good" ] && [ -n "$bad" ] && [ "$bad" -eq $((good + 2)) ]; then
        echo "  topmetal2 shapes: $good on the good input, $bad on the damaged one"
    else
        echo "  topmetal2 shapes: not raised (good '$good', damaged '$bad')"
        rejected=1
    fi
    raised "$out/tm2_good.log" "$out/tm2_bad.log" "TM2.bR" || rejected=1
    record "topmetal2 rejects the damaged GDS" $rejected
fi

echo "own checks: failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
