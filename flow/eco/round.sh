#!/usr/bin/env bash
# Usage: flow/eco/round.sh INPUT_RESULTS VARIANT
set -euo pipefail
cd "$(dirname "$0")/../.."

input=$1
variant=$2
work=${WORK_HOME:-build/flow}
results=$work/results/ihp-sg13g2/garwolin_vdi/$variant
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" FLOW_VARIANT="$variant")

mkdir -p "$results"
rm -f "$results"/6_eco_{placed,trunks,retry,route}.odb "$results/6_1_fill.odb" "$results/6_final.odb"

# Sign-off's extraction of the input, one SPEF a corner
signoff run signoff/garwolin_vdi.toml -D results="$input" --only parasitics -j 3 --out "$work/signoff_parasitics_$variant"

# Trunks that break the trunk rule on the input, routed again by the round
jogs=$results/eco_trunk_jogs.txt
rm -f "$jogs"
status=0
timeout 1800 openroad -python -exit -no_init -threads 2 checks/manufacturability/measure_rules.py -- \
    "$input/6_final.odb" --rules trunks --trunk-nets "$jogs" >"$results/eco_trunk_jogs.log" 2>&1 || status=$?
if [ "$status" -gt 1 ] || [ ! -f "$jogs" ]; then
    echo "round.sh: the trunk measurement of $input/6_final.odb did not run, see $results/eco_trunk_jogs.log" >&2
    exit 1
fi

# A later round reads wires that an ECO route wrote
probe=1
[ "$(basename "$input")" = base ] && probe=0
ECO_TRUNK_JOGS=$jogs ECO_IN=$input/6_final.odb ECO_SPEF_DIR=$work/signoff_parasitics_$variant/parasitics ECO_PROBE_WIRES=$probe \
    "${flow[@]}" run RUN_SCRIPT=flow/eco/repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
for step in trunks retry signals; do
    ECO_ROUTE_STEP=$step "${flow[@]}" run RUN_SCRIPT=flow/eco/route.tcl RUN_LOG_NAME_STEM=6_eco_route_$step
done
test -f "$results/6_eco_route.odb"
ECO_IN_SDC=$input/6_final.sdc \
    "${flow[@]}" run RUN_SCRIPT=flow/eco/antennas.tcl RUN_LOG_NAME_STEM=6_eco_antennas
test -f "$results/6_1_fill.odb"
"${flow[@]}" run RUN_SCRIPT=flow/eco/fill.tcl RUN_LOG_NAME_STEM=6_eco_fill
"${flow[@]}" do-6_report do-gds
test -f "$results/6_final.odb"
cp "$results/6_1_fill.sdc" "$results/6_final.sdc"
