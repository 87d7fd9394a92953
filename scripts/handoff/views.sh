#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/garwolin_vdi/base/6_final.odb}
out=${VIEWS_OUT:-build/views}
sdc_dir=${VIEWS_SDC_DIR:-flow/constraints}
threads=${VIEWS_THREADS:-2}
signoff_parasitics=${VIEWS_SIGNOFF_SPEF:-build/signoff/garwolin_vdi/parasitics}

# A trial on a database before routing estimates the wires from placement and
# has no GDS. It is never a hand-off.
trial=${VIEWS_TRIAL:-0}

run_openroad() {
    local log=$1
    shift
    timeout 3600 openroad -exit -no_init -threads "$threads" "$@" >"$log" 2>&1
}

fail() {
    echo "VIEWS FAIL: $*"
    exit 1
}

if [ ! -f "$database" ]; then
    fail "$database not found"
fi
# The folder may also hold a trial database, so only the views are cleared.
rm -rf "$out/work" "$out/lib" "$out/spef" "$out/sdc" "$out/rules"
rm -f "$out"/garwolin_vdi.{lef,gds,v} "$out/garwolin_vdi_power.v" "$out/pin_order" "$out/scan_chains.tsv" "$out/summary.txt"
mkdir -p "$out/work" "$out/lib" "$out/spef" "$out/sdc" "$out/rules"
summary=$out/summary.txt
echo "database $database" >"$summary"

# LEF, NETLISTS, PARASITICS
if [ "$trial" = 1 ]; then
    parasitics=estimate
else
    parasitics=extract
fi
VIEWS_DB=$database VIEWS_OUT=$out VIEWS_PARASITICS=$parasitics \
    run_openroad "$out/work/physical.log" scripts/handoff/physical.tcl \
    || fail "physical views, see $out/work/physical.log"
grep -E "^(reserved-track|other obstructions|obstructions on tracks|parasitics)" "$out/work/physical.log" | tee -a "$summary"

# LIBERTY AND SPEF BY CORNER
# corner, standard-cell Liberty, SRAM Liberty suffix, sign-off corner
corners="slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C
fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C"

# One model a mode and corner, each from the mode's SDC without its driving
# cells. The functional models keep the plain names, which the integration
# trial reads.
modes="func shift"
view_name() {
    if [ "$1" = func ]; then
        echo "garwolin_vdi_$2"
    else
        echo "garwolin_vdi_$1_$2"
    fi
}
for mode in $modes; do
    grep -v "set_driving_cell" "$sdc_dir/$mode.sdc" >"$out/work/model_$mode.sdc"
    if grep -q "set_driving_cell" "$out/work/model_$mode.sdc"; then
        fail "set_driving_cell is still in $out/work/model_$mode.sdc"
    fi
done

sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
while read -r corner stdcell sram_suffix signoff_corner; do
    libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib/$stdcell.lib
    while read -r macro; do
        [ -n "$macro" ] && libraries="$libraries $sram_lib/${macro}_$sram_suffix.lib"
    done <"$out/work/macros.txt"
    for library in $libraries; do
        [ -f "$library" ] || fail "$library not found"
    done

    # Sign-off writes the clock tree's names with a plain '/', which the
    # database escapes, so its SPEF is mapped back to the database's names.
    spef=$out/spef/garwolin_vdi_$corner.spef
    signoff_spef=$signoff_parasitics/$signoff_corner.spef
    if [ "$trial" = 1 ]; then
        spef=$out/work/garwolin_vdi.spef
        echo "spef $corner: estimated from placement, not handed off" | tee -a "$summary"
    elif [ ! -f "$signoff_spef" ]; then
        fail "$signoff_spef not found, run signoff on $database first"
    elif [ ! "$signoff_spef" -nt "$database" ]; then
        fail "$signoff_spef is older than $database"
    else
        echo "spef $corner: sign-off extraction $signoff_spef, $(grep -m 1 '^\*C_UNIT' "$signoff_spef")" | tee -a "$summary"
        python3 scripts/handoff/map_spef_names.py --names "$out/work/names.txt" "$signoff_spef" "$spef" 2>&1 \
            | tee -a "$summary"
        [ "${PIPESTATUS[0]}" -eq 0 ] || fail "the names of $signoff_spef do not map to $database"
    fi

    for mode in $modes; do
        log=$out/work/timing_${mode}_$corner.log
        VIEWS_DB=$database VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_LIBS=$libraries VIEWS_SPEF=$spef \
            VIEWS_TRIAL=$trial VIEWS_SDC=$out/work/model_$mode.sdc \
            VIEWS_LIBERTY=$out/lib/$(view_name "$mode" "$corner").lib \
            run_openroad "$log" scripts/handoff/timing_model.tcl \
            || fail "timing model $mode $corner, see $log"
        grep -E "^(mean clock arrival|drivers)" "$log" | tee -a "$summary"
    done
done <<<"$corners"

# COPIES
cp "$sdc_dir/func.sdc" "$sdc_dir/shift.sdc" "$out/sdc/"
cp doc/pin_order "$out/pin_order"
cp rules/*.tcl "$out/rules/"
chains=${VIEWS_SCAN_CHAINS:-build/scan/chains.tsv}
if [ -f "$chains" ]; then
    cp "$chains" "$out/scan_chains.tsv"
elif [ "$trial" != 1 ]; then
    fail "$chains not found"
fi
gds=${database%.odb}.gds
if [ "$trial" = 1 ]; then
    echo "gds: none before routing" | tee -a "$summary"
elif [ ! -f "$gds" ]; then
    fail "$gds not found"
elif [ "$database" -nt "$gds" ]; then
    fail "$gds is older than $database"
else
    cp "$gds" "$out/garwolin_vdi.gds"
fi

# CHECKS
status=0
VIEWS_DB=$database VIEWS_LEF=$out/garwolin_vdi.lef \
    run_openroad "$out/work/check_lef.log" scripts/handoff/check_lef.tcl
lef_status=$?
grep -E "^(size|pins|supply|tracks|obstructions|FAIL|LEF)" "$out/work/check_lef.log" | tee -a "$summary"
if [ $lef_status -ne 0 ]; then
    grep -q "^LEF FAIL" "$out/work/check_lef.log" || echo "LEF FAIL: check ended with status $lef_status" | tee -a "$summary"
    status=1
fi

for mode in $modes; do
    python3 scripts/handoff/check_liberty.py --mode "$mode" --ports "$out/work/ports.tsv" \
        "$out/lib/$(view_name "$mode" slow).lib" "$out/lib/$(view_name "$mode" typ).lib" \
        "$out/lib/$(view_name "$mode" fast).lib" | tee -a "$summary"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1

    python3 scripts/handoff/compare_corners.py "$out/lib/$(view_name "$mode" fast).lib" \
        "$out/lib/$(view_name "$mode" typ).lib" "$out/lib/$(view_name "$mode" slow).lib" | tee -a "$summary"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
done

for view in garwolin_vdi.lef garwolin_vdi.v garwolin_vdi_power.v pin_order; do
    [ -s "$out/$view" ] || { echo "VIEWS FAIL: $out/$view is empty" | tee -a "$summary"; status=1; }
done

if [ $status -ne 0 ]; then
    echo "VIEWS FAIL: see $summary" | tee -a "$summary"
    exit 1
fi
if [ "$trial" = 1 ]; then
    echo "VIEWS TRIAL: checks passed on $database, not for hand-off" | tee -a "$summary"
    exit 0
fi
echo "VIEWS PASS: $out from $database" | tee -a "$summary"
