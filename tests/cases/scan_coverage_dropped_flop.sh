#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:?usage: tests/cases/scan_coverage_dropped_flop.sh DATABASE CHAINS [OUT]}
chains=${2:?chain file traced from the database}
out=${3:-build/result_count/scan/coverage_dropped_flop}
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "SCAN COVERAGE CASE FAIL: $*"
    exit 1
}

# ONE FLOP LEFT OUT
# The flop in the middle of chain 3 leaves the chain file, as if the chain
# were stitched around it.
[ -f "$chains" ] || fail "$chains not found"
dropped=$(awk -F'\t' 'NR > 1 && $1 == 3 && $2 == 200 { print $3 }' "$chains")
[ -n "$dropped" ] || fail "chain 3 has no position 200 in $chains"
awk -F'\t' '!(NR > 1 && $1 == 3 && $2 == 200)' "$chains" >"$out/chains.tsv"

timeout 600 openroad -python -exit checks/scan_shift/coverage.py -- "$database" "$out/chains.tsv" >"$out/coverage.log" 2>&1
status=$?
grep -E "^(FAIL|SCAN COVERAGE)" "$out/coverage.log"

[ $status -ne 0 ] || fail "the coverage check accepts a chain file without $dropped"
grep -qxF "FAIL: $dropped is in no chain" "$out/coverage.log" || fail "the check did not name $dropped, see $out/coverage.log"
[ "$(grep -c "^FAIL: " "$out/coverage.log")" -eq 1 ] || fail "the check named more than the dropped flop, see $out/coverage.log"
echo "SCAN COVERAGE CASE PASS: a flop outside every chain is found"
