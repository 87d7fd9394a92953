#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=$views/cases/missing_scan_arcs
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "VIEWS CASE FAIL: $*"
    exit 1
}

[ -f "$views/work/ports.tsv" ] || fail "$views/work/ports.tsv not found; run scripts/handoff/views.sh first"
for view in slow shift_slow; do
    [ -f "$views/lib/garwolin_vdi_$view.lib" ] || fail "$views/lib/garwolin_vdi_$view.lib not found"
done

# FUNCTIONAL MODEL AS A SHIFT MODEL
# scan_in is held low in functional mode, so this model has no scan_in arcs.
python3 scripts/handoff/check_liberty.py --mode shift --ports "$views/work/ports.tsv" \
    "$views/lib/garwolin_vdi_shift_slow.lib" >"$out/good.log"
good=$?
python3 scripts/handoff/check_liberty.py --mode shift --ports "$views/work/ports.tsv" \
    "$views/lib/garwolin_vdi_slow.lib" >"$out/bad.log"
bad=$?
grep -E "FAIL" "$out/bad.log" | head -n 3

[ $good -eq 0 ] || fail "the check rejects the real shift model, see $out/good.log"
[ $bad -ne 0 ] || fail "the check accepts a shift model without scan_in arcs"
missing=$(grep -c "FAIL: scan_in\[[0-7]\] has no hold_rising, setup_rising arc" "$out/bad.log")
[ "$missing" -eq 8 ] || fail "the check named $missing of the 8 scan inputs, see $out/bad.log"
echo "VIEWS CASE PASS: a shift model without scan_in arcs is rejected"
