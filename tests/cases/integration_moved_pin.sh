#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=build/integration/cases/moved_pin
rm -rf "$out"
mkdir -p "$out/views"

fail() {
    echo "INTEGRATION CASE FAIL: $*"
    exit 1
}

# DAMAGED COPY
# Every view but the abstract is a link to the real one. The pin moves by
# two Metal2 tracks, so it stays on the grid and in order between its
# neighbours and only the alignment can find it.
[ -f "$views/garwolin_vdi.lef" ] || fail "$views/garwolin_vdi.lef not found; run make views first"
for entry in "$views"/*; do
    ln -s "$(realpath "$entry")" "$out/views/"
done
rm "$out/views/garwolin_vdi.lef"
awk -v pin="pix_data[40]" -v shift=0.96 '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { $2 += shift; $4 += shift; moved++ }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }
    END { exit moved == 1 ? 0 : 1 }' "$views/garwolin_vdi.lef" >"$out/views/garwolin_vdi.lef" \
    || fail "pix_data[40] has not exactly one shape in $views/garwolin_vdi.lef"

# THE TRIAL MUST REJECT IT
scripts/handoff/integration_trial.sh "$out/views" "$out/trial"
status=$?

[ $status -ne 0 ] || fail "the trial accepts an abstract with a bottom pin moved"
grep -q "^alignment FAIL: .*pix_data\[40\] is +0.960 um from its receiver pin" "$out/trial/trial.log" \
    || fail "the trial did not find the moved pin, see $out/trial/trial.log"
echo "INTEGRATION CASE PASS: an abstract with a bottom pin moved is rejected"
