#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

old=${1:-build/views}
new=${2:-build/result_count/views}
out=${3:-build/result_count/compare}
mkdir -p "$out"
rm -f "$out/compare.log" "$out/liberty_moved.tsv"

timeout 1800 openroad -python -exit -threads 1 scripts/handoff/compare_views.py \
    -- --old "$old" --new "$new" --out "$out" >"$out/compare.log" 2>&1
status=$?
sed -n '/^views: /,$p' "$out/compare.log"

# Only a clean exit whose last line is the pass counts.
if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/compare.log")" = "COMPARE PASS" ]; then
    exit 0
fi
grep -q "^COMPARE FAIL" "$out/compare.log" || echo "COMPARE FAIL: the comparison ended with status $status, see $out/compare.log"
exit 1
