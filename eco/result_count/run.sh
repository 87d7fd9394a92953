#!/usr/bin/env bash
# Usage: eco/result_count/run.sh START_RESULTS VARIANT
set -euo pipefail
cd "$(dirname "$0")/../.."

start=$1
variant=$2
work=${WORK_HOME:-build/flow}
results=$work/results/ihp-sg13g2/garwolin_vdi/$variant
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" FLOW_VARIANT="$variant")
steps=build/result_count/steps.tsv

mkdir -p "$results" "$(dirname "$steps")"
rm -f "$results"/6_eco_{retry,route}.odb "$results/6_1_fill.odb" "$results/6_final.odb"
printf "step\tseconds\n" >"$steps"
begin=$(date +%s)
step_start=$begin
timed() {
    local now
    now=$(date +%s)
    printf "%s\t%d\n" "$1" $((now - step_start)) >>"$steps"
    step_start=$now
}

# The start: release 1.1's final database, byte for byte as the flow rebuilt it
md5sum "$start/6_final.def" "$start/6_final.v" | tee build/result_count/start.md5

# Sign-off's extraction of the start, one SPEF a corner
signoff run signoff/garwolin_vdi.toml -D results="$start" --only parasitics -j 3 --out build/result_count/parasitics
timed extraction

ECO_IN=$start/6_final.odb ECO_SPEF_DIR=build/result_count/parasitics/parasitics \
    ECO_DELTA_TCL=build/result_count/delta/delta.tcl \
    ECO_SYNTH_NETLIST=$work/results/ihp-sg13g2/garwolin_vdi/result_count_synth/1_2_yosys.v \
    "${flow[@]}" run RUN_SCRIPT=eco/result_count/eco.tcl RUN_LOG_NAME_STEM=6_eco_result_count
test -f "$results/6_eco_retry.odb"
grep "^eco" "$work/logs/ihp-sg13g2/garwolin_vdi/$variant/6_eco_result_count.log" >build/result_count/eco_summary.txt
timed "insertion, placement, repair, global route"

ECO_ROUTE_STEP=signals "${flow[@]}" run RUN_SCRIPT=flow/eco/route.tcl RUN_LOG_NAME_STEM=6_eco_route_signals
test -f "$results/6_eco_route.odb"
timed "detailed route"

ECO_IN_SDC=$start/6_final.sdc "${flow[@]}" run RUN_SCRIPT=flow/eco/antennas.tcl RUN_LOG_NAME_STEM=6_eco_antennas
test -f "$results/6_1_fill.odb"
"${flow[@]}" run RUN_SCRIPT=flow/eco/fill.tcl RUN_LOG_NAME_STEM=6_eco_fill
timed "antennas and fill"

"${flow[@]}" do-6_report do-gds
test -f "$results/6_final.odb"
cp "$results/6_1_fill.sdc" "$results/6_final.sdc"
timed "final report and GDS"
printf "total\t%d\n" $(($(date +%s) - begin)) >>"$steps"
cat "$steps"
