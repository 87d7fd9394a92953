#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_OUT:-build/views}
out=$views/cases/unmapped_name
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "VIEWS CASE FAIL: $*"
    exit 1
}

# INPUTS FROM THE LAST VIEWS RUN
source=$(sed -n 's/^spef typ: sign-off extraction \([^ ,]*\),.*/\1/p' "$views/summary.txt" 2>/dev/null)
[ -n "$source" ] && [ -f "$source" ] || fail "no sign-off SPEF named in $views/summary.txt; run scripts/handoff/views.sh first"
[ -f "$views/work/names.txt" ] || fail "$views/work/names.txt not found"

# ONE TREE NET RENAMED
# The first clock tree net under a module gets a name that the database does
# not have, and every other name stays as sign-off wrote it.
awk '!done && /^\*[0-9]+ clknet_.*\// { $2 = $2 "_moved"; done = 1 } { print }' "$source" >"$out/bad.spef"
bad=$(grep -m 1 -o '^\*[0-9]* clknet_.*_moved$' "$out/bad.spef" | cut -d ' ' -f 2)
[ -n "$bad" ] || fail "no clock tree net under a module in $source"

python3 scripts/handoff/map_spef_names.py --names "$views/work/names.txt" "$out/bad.spef" "$out/mapped.spef" \
    >"$out/map.log" 2>&1
status=$?
cat "$out/map.log"

[ $status -ne 0 ] || fail "map_spef_names.py accepts a SPEF with the net $bad"
grep -qF " $bad matches no net" "$out/map.log" || fail "map_spef_names.py failed for another reason, see $out/map.log"
grep -q "^SPEF MAP FAIL: .*: 1 of its names" "$out/map.log" || fail "map_spef_names.py rejects more names than $bad, see $out/map.log"
[ ! -e "$out/mapped.spef" ] || fail "map_spef_names.py left $out/mapped.spef behind"
rm -f "$out/bad.spef"
echo "VIEWS CASE PASS: a SPEF with one net that the database does not have is rejected"
