#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=build/integration/cases/swapped_pins
rm -rf "$out"
mkdir -p "$out/views"

fail() {
    echo "INTEGRATION CASE FAIL: $*"
    exit 1
}

# DAMAGED COPY
# Every view but the pin order is a link to the real one.
[ -f "$views/pin_order" ] || fail "$views/pin_order not found; run make views first"
for entry in "$views"/*; do
    ln -s "$(realpath "$entry")" "$out/views/"
done
rm "$out/views/pin_order"
awk '$0 == "pix_data[40]" { print "pix_data[41]"; next }
     $0 == "pix_data[41]" { print "pix_data[40]"; next }
     { print }' "$views/pin_order" >"$out/views/pin_order"
awk 'NR == FNR { line[FNR] = $0; next } line[FNR] != $0 { changed++ } END { exit changed == 2 ? 0 : 1 }' \
    "$views/pin_order" "$out/views/pin_order" || fail "pix_data[40] and pix_data[41] were not swapped in $out/views/pin_order"

# THE TRIAL MUST REJECT IT
scripts/handoff/integration_trial.sh "$out/views" "$out/trial"
status=$?

[ $status -ne 0 ] || fail "the trial accepts a pin order with two pins swapped"
grep -q "^crossings FAIL: pix_data\[4[01]\] crosses pix_data\[4[01]\]" "$out/trial/trial.log" \
    || fail "the trial did not find the crossing, see $out/trial/trial.log"
grep -q "^alignment FAIL: " "$out/trial/trial.log" || fail "the trial did not find the misaligned pins, see $out/trial/trial.log"
echo "INTEGRATION CASE PASS: a pin order with two pins swapped is rejected"
