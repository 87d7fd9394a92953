#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=$views/cases/wide_straps
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "VIEWS CASE FAIL: $*"
    exit 1
}

database=$(sed -n 's/^database //p' "$views/summary.txt" 2>/dev/null)
[ -n "$database" ] && [ -f "$database" ] || fail "no views run found in $views; run scripts/handoff/views.sh first"

# WIDENED STRAPS
# Every 1.40 um Metal5 strap grows by 0.03 um on each side, as the merged
# track obstructions once drew it. The gap to the reserved wire beside it is
# then 0.22 um, above the minimum spacing of 0.21 um but below the 0.24 um
# that the spacing table asks next to a wide line.
awk '
    $1 == "OBS" { obstructions = 1 }
    obstructions && $1 == "LAYER" { layer = $2 }
    obstructions && layer == "Metal5" && $1 == "RECT" && sprintf("%.3f", $5 - $3) == "1.400" {
        $3 = sprintf("%.3f", $3 - 0.03); $5 = sprintf("%.3f", $5 + 0.03); widened++
    }
    { print }
    END { exit widened ? 0 : 1 }' "$views/garwolin_vdi.lef" >"$out/garwolin_vdi.lef" \
    || fail "no 1.40 um Metal5 strap in $views/garwolin_vdi.lef"

VIEWS_DB=$database VIEWS_LEF=$out/garwolin_vdi.lef \
    timeout 1800 openroad -exit -no_init -threads "${VIEWS_THREADS:-2}" scripts/handoff/check_lef.tcl \
    >"$out/check.log" 2>&1
status=$?
grep -E "^(FAIL|tracks|LEF)" "$out/check.log"

[ $status -ne 0 ] || fail "check_lef.tcl accepts a LEF with the Metal5 straps 1.46 um wide"
grep -q "^FAIL: Metal5 .* reserved tracks closed.* is 0.220 um from the reserved track .* needs 0.24 um" "$out/check.log" \
    || fail "check_lef.tcl did not measure the straps against the spacing table, see $out/check.log"
echo "VIEWS CASE PASS: a LEF with widened Metal5 straps is rejected"
