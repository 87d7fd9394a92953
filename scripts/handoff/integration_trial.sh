#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/views}
out=${2:-build/integration/trial}
mkdir -p "$out"
rm -f "$out/trial.log" "$out/faults.txt" "$out/integration_top.def"

timeout 1800 openroad -python -exit -threads "${INTEGRATION_THREADS:-2}" scripts/handoff/integration_trial.py \
    -- --views "$views" --out "$out" --period "${INTEGRATION_PERIOD:-9.523}" >"$out/trial.log" 2>&1
status=$?
grep -E "^(views: |[A-Za-z0-9 ]+ (PASS|FAIL): |INTEGRATION )" "$out/trial.log"

# Only a clean exit whose last line is the pass counts. A crash or a lost
# line is a failure.
if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/trial.log")" = "INTEGRATION PASS" ]; then
    exit 0
fi
grep -q "^INTEGRATION FAIL" "$out/trial.log" || echo "INTEGRATION FAIL: the trial ended with status $status, see $out/trial.log"
exit 1
