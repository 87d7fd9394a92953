#!/usr/bin/env bash
# Usage: flow/eco/trunk_jogs.sh DATABASE LIST LOG [--mixed-as-leaves]
# Writes to LIST the trunk nets that break the trunk rule on DATABASE, as the
# rule's measurement lists them, and its report to LOG. Fails when the
# measurement did not run; violations are its result, not a failure.
set -uo pipefail
cd "$(dirname "$0")/../.."

database=$1
list=$2
log=$3
shift 3
rm -f "$list"
status=0
timeout 1800 openroad -python -exit -no_init -threads 2 checks/manufacturability/measure_rules.py -- \
    "$database" --rules trunks --trunk-nets "$list" "$@" >"$log" 2>&1 || status=$?
if [ "$status" -gt 1 ] || [ ! -f "$list" ]; then
    echo "trunk_jogs.sh: the trunk measurement of $database did not run, see $log" >&2
    exit 1
fi
