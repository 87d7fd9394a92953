#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=$views/cases/kept_obstructions
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "VIEWS CASE FAIL: $*"
    exit 1
}

database=$(sed -n 's/^database //p' "$views/summary.txt" 2>/dev/null)
[ -n "$database" ] && [ -f "$database" ] || fail "no views run found in $views; run scripts/handoff/views.sh first"

VIEWS_DB=$database VIEWS_LEF=$out/garwolin_vdi.lef \
    timeout 1800 openroad -exit -no_init -threads "${VIEWS_THREADS:-2}" tests/cases/views_kept_obstructions.tcl \
    >"$out/write.log" 2>&1 || fail "writing the LEF, see $out/write.log"

VIEWS_DB=$database VIEWS_LEF=$out/garwolin_vdi.lef \
    timeout 1800 openroad -exit -no_init -threads "${VIEWS_THREADS:-2}" scripts/handoff/check_lef.tcl \
    >"$out/check.log" 2>&1
status=$?
grep -E "^(FAIL|LEF)" "$out/check.log"

[ $status -ne 0 ] || fail "check_lef.tcl accepts a LEF whose reserved tracks are blocked"
grep -q "^FAIL: .* reserved track" "$out/check.log" || fail "check_lef.tcl failed for another reason, see $out/check.log"
echo "VIEWS CASE PASS: a LEF with the reserved tracks blocked is rejected"
