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
for view in fast typ slow; do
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

# FAST VIEW FROM A TWO-CORNER SESSION
VIEWS_DB=$database VIEWS_SLOW_LIBS=$slow_libs VIEWS_FAST_LIBS=$fast_libs VIEWS_SPEF=$spef \
    VIEWS_SDC=$views/work/model.sdc VIEWS_LIBERTY=$out/garwolin_vdi_fast.lib \
    timeout 3600 openroad -exit -no_init -threads "${VIEWS_THREADS:-2}" tests/cases/views_two_corners.tcl \
    >"$out/two_corners.log" 2>&1 || fail "two-corner session, see $out/two_corners.log"

# THE CHECK MUST PASS THE REAL VIEWS AND REJECT THIS ONE
python3 scripts/handoff/compare_corners.py "$views"/lib/garwolin_vdi_{fast,typ,slow}.lib >"$out/good.log"
good=$?
python3 scripts/handoff/compare_corners.py "$out/garwolin_vdi_fast.lib" "$views"/lib/garwolin_vdi_{typ,slow}.lib >"$out/bad.log"
bad=$?
cat "$out/bad.log" | head -n 5
tail -n 1 "$out/bad.log"

[ $good -eq 0 ] || fail "the check rejects the views of one corner a session, see $out/good.log"
[ $bad -ne 0 ] || fail "the check accepts a fast view written with the slow corner loaded"
grep -q "cannot read" "$out/bad.log" && fail "the check could not read the two-corner view"
echo "VIEWS CASE PASS: the fast view from a two-corner session is rejected"
