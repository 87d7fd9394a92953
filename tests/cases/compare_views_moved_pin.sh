#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

old=${1:-build/views}
new=${2:-build/result_count/views}
out=${3:-build/result_count/compare/cases/moved_pin}
rm -rf "$out"
mkdir -p "$out/views"

fail() {
    echo "COMPARE CASE FAIL: $*"
    exit 1
}

# DAMAGED COPY
# Every view but the abstract is a link to the new one. pix_data[40] moves
# right by one Metal2 track (0.48 um), so it stays on the grid and keeps its
# layer and size.
[ -f "$new/garwolin_vdi.lef" ] || fail "$new/garwolin_vdi.lef not found; run make views-eco first"
for entry in "$new"/*; do
    ln -s "$(realpath "$entry")" "$out/views/"
done
rm "$out/views/garwolin_vdi.lef"
awk -v pin="pix_data[40]" -v shift=0.48 '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { $2 += shift; $4 += shift; moved++ }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }
    END { exit moved == 1 ? 0 : 1 }' "$new/garwolin_vdi.lef" >"$out/views/garwolin_vdi.lef" \
    || fail "pix_data[40] has not exactly one shape in $new/garwolin_vdi.lef"

# THE COMPARISON MUST REJECT IT
scripts/handoff/compare_views.sh "$old" "$out/views" "$out/compare"
status=$?

[ $status -ne 0 ] || fail "the comparison accepts an abstract with pix_data[40] moved"
log=$out/compare/compare.log
grep -q "^pins FAIL: 1 difference$" "$log" || fail "the comparison did not find exactly one pin moved, see $log"
grep -q "^  pix_data\[40\] shapes Metal2 " "$log" || fail "the comparison did not name pix_data[40], see $log"
grep -q "^COMPARE FAIL: pins$" "$log" || fail "the comparison failed on more than the pins, see $log"
echo "COMPARE CASE PASS: an abstract with pix_data[40] moved by one track is rejected"
