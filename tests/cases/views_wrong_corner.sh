#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=$views/cases/wrong_corner
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "VIEWS CASE FAIL: $*"
    exit 1
}

# INPUTS FROM THE LAST VIEWS RUN
database=$(sed -n 's/^database //p' "$views/summary.txt" 2>/dev/null)
[ -n "$database" ] && [ -f "$database" ] || fail "no views run found in $views; run scripts/handoff/views.sh first"
for view in {,shift_}{fast,typ,slow}; do
    [ -f "$views/lib/garwolin_vdi_$view.lib" ] || fail "$views/lib/garwolin_vdi_$view.lib not found"
done
spef=$views/spef/garwolin_vdi_fast.spef
[ -f "$spef" ] || spef=$views/work/garwolin_vdi.spef
[ -f "$spef" ] || fail "no SPEF in $views"

sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
slow_libs=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
fast_libs=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
while read -r macro; do
    [ -n "$macro" ] || continue
    slow_libs="$slow_libs $sram_lib/${macro}_slow_1p08V_125C.lib"
    fast_libs="$fast_libs $sram_lib/${macro}_fast_1p32V_m55C.lib"
done <"$views/work/macros.txt"

# FAST VIEWS FROM TWO-CORNER SESSIONS
# One for each mode. The check must pass the real views of the mode and
# reject the view from the shared session.
for mode in func shift; do
    prefix=garwolin_vdi_
    [ "$mode" = func ] || prefix=garwolin_vdi_${mode}_
    sdc=$views/work/model_$mode.sdc
    [ -f "$sdc" ] || fail "$sdc not found"

    VIEWS_DB=$database VIEWS_SLOW_LIBS=$slow_libs VIEWS_FAST_LIBS=$fast_libs VIEWS_SPEF=$spef \
        VIEWS_SDC=$sdc VIEWS_LIBERTY=$out/${prefix}fast.lib \
        timeout 3600 openroad -exit -no_init -threads "${VIEWS_THREADS:-2}" tests/cases/views_two_corners.tcl \
        >"$out/two_corners_$mode.log" 2>&1 || fail "two-corner session in $mode, see $out/two_corners_$mode.log"

    python3 scripts/handoff/compare_corners.py "$views/lib/${prefix}"{fast,typ,slow}.lib >"$out/good_$mode.log"
    good=$?
    python3 scripts/handoff/compare_corners.py "$out/${prefix}fast.lib" "$views/lib/${prefix}"{typ,slow}.lib \
        >"$out/bad_$mode.log"
    bad=$?
    head -n 5 "$out/bad_$mode.log"
    tail -n 1 "$out/bad_$mode.log"

    [ $good -eq 0 ] || fail "the check rejects the $mode views of one corner a session, see $out/good_$mode.log"
    [ $bad -ne 0 ] || fail "the check accepts a fast $mode view written with the slow corner loaded"
    grep -q "cannot read" "$out/bad_$mode.log" && fail "the check could not read the two-corner $mode view"
done
echo "VIEWS CASE PASS: the fast views of both modes from a two-corner session are rejected"
