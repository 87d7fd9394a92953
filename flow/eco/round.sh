#!/usr/bin/env bash
# Usage: flow/eco/round.sh INPUT_RESULTS VARIANT
set -euo pipefail
cd "$(dirname "$0")/../.."

input=$1
variant=$2
work=${WORK_HOME:-build/flow}
results=$work/results/ihp-sg13g2/garwolin_vdi/$variant
# A speed grade names its own flow settings, sign-off configuration and first
# flow variant. With VDI_ECO_SKIP_IDLE=1 a round whose repair changes nothing
# ends there, and its input becomes its output.
design_config=${VDI_DESIGN_CONFIG:-flow/config.mk}
signoff_config=${VDI_SIGNOFF_CONFIG:-signoff/garwolin_vdi.toml}
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$design_config" WORK_HOME="$work" FLOW_VARIANT="$variant")

mkdir -p "$results"
rm -f "$results"/6_eco_{placed,trunks,retry,route}.odb "$results/6_1_fill.odb" "$results/6_final.odb"

# Sign-off's extraction of the input, one SPEF a corner
signoff run "$signoff_config" -D results="$input" --only parasitics -j 3 --out "$work/signoff_parasitics_$variant"

# Trunks that break the trunk rule on the input, routed again by the round.
# Release 1.1's rounds (VDI_TRUNKS_AS_RELEASE_1_1=1) pick them as release 1.1
# was built (flow/hooks/trunk_rule.tcl).
jogs=$results/eco_trunk_jogs.txt
as_built=()
[ "${VDI_TRUNKS_AS_RELEASE_1_1:-0}" = 1 ] && as_built=(--mixed-as-leaves)
flow/eco/trunk_jogs.sh "$input/6_final.odb" "$jogs" "$results/eco_trunk_jogs.log" "${as_built[@]}"

# A later round reads wires that an ECO route wrote
probe=1
[ "$(basename "$input")" = "${VDI_FLOW_VARIANT:-base}" ] && probe=0
ECO_TRUNK_JOGS=$jogs ECO_IN=$input/6_final.odb ECO_SPEF_DIR=$work/signoff_parasitics_$variant/parasitics ECO_PROBE_WIRES=$probe \
    "${flow[@]}" run RUN_SCRIPT=flow/eco/repair.tcl RUN_LOG_NAME_STEM=6_eco_repair

# IDLE ROUND
repair_log=$work/logs/ihp-sg13g2/garwolin_vdi/$variant/6_eco_repair.log
if [ "${VDI_ECO_SKIP_IDLE:-0}" = 1 ]; then
    summary=$(grep -E '^eco: ([0-9]+ cells new, resized or moved|wires of [0-9]+ nets removed|[0-9]+ nets with wires the router cannot read)$' "$repair_log" || true)
    if [ "$(echo "$summary" | grep -c .)" -ne 3 ]; then
        echo "round.sh: $repair_log lacks the repair summary" >&2
        exit 1
    fi
    if echo "$summary" | grep -q '^eco: 0 cells new' && echo "$summary" | grep -q '^eco: wires of 0 nets' \
        && echo "$summary" | grep -q '^eco: 0 nets with wires'; then
        echo "round.sh: $variant changes nothing, so $input is its output"
        for file in "$input"/6_final.* "$input"/6_1_fill.*; do
            cp -a "$file" "$results/"
        done
        exit 0
    fi
fi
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
