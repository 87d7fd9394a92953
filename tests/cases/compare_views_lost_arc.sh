#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

old=${1:-build/views}
new=${2:-build/result_count/views}
out=${3:-build/result_count/compare/cases/lost_arc}
rm -rf "$out"
mkdir -p "$out/views/lib"

fail() {
    echo "COMPARE CASE FAIL: $*"
    exit 1
}

# DAMAGED COPY
# In the slow functional model pix_data[3] loses its first timing group and
# every constraint of pix_data[2] grows by 0.05 ns. The other views and models
# are links to the new ones.
model=garwolin_vdi_slow.lib
[ -f "$new/lib/$model" ] || fail "$new/lib/$model not found; run make views-eco first"
for entry in "$new"/*; do
    [ "$(basename "$entry")" = lib ] || ln -s "$(realpath "$entry")" "$out/views/"
done
for entry in "$new"/lib/*; do
    ln -s "$(realpath "$entry")" "$out/views/lib/"
done
rm "$out/views/lib/$model"
awk '
    /^ *pin\("pix_data\[3\]"\)/ { pin = 3 }
    /^ *pin\("pix_data\[2\]"\)/ { pin = 2 }
    /^ *pin\(/ && !/pix_data\[[23]\]/ { pin = 0 }
    pin == 3 && !dropped && /^ *timing\(\)/ { skipping = 1; depth = 0 }
    skipping {
        depth += gsub(/\{/, "{") - gsub(/\}/, "}")
        if (depth == 0) { skipping = 0; dropped = 1 }
        next
    }
    pin == 2 && /^ *values\("-?[0-9.]+"\);/ {
        match($0, /-?[0-9.]+/)
        value = substr($0, RSTART, RLENGTH) + 0.05
        sub(/-?[0-9.]+/, sprintf("%.5f", value))
        raised++
    }
    { print }
    END { exit dropped && raised ? 0 : 1 }' "$new/lib/$model" >"$out/views/lib/$model" \
    || fail "pix_data[3] or the constraints of pix_data[2] not found in $new/lib/$model"

# THE COMPARISON MUST REJECT IT
scripts/handoff/compare_views.sh "$old" "$out/views" "$out/compare"
status=$?

[ $status -ne 0 ] || fail "the comparison accepts a model without an arc of pix_data[3]"
log=$out/compare/compare.log
grep -q "^liberty FAIL: 1 difference$" "$log" || fail "the comparison did not find exactly one lost arc, see $log"
grep -q "^  garwolin_vdi_slow: arc pix_data\[3\] .* is missing$" "$log" || fail "the comparison did not name the arc, see $log"
# The log shows the largest moves only, so the full list is read.
grep -q "^garwolin_vdi_slow	pix_data\[2\] [^	]*	+0.05000 ns	" "$out/compare/liberty_moved.tsv" \
    || fail "the moved constraints of pix_data[2] are not listed, see $out/compare/liberty_moved.tsv"
grep -q "^COMPARE FAIL: liberty$" "$log" || fail "the comparison failed on more than the model, see $log"
echo "COMPARE CASE PASS: a model that lost an arc is rejected, and the moved figures are listed"
