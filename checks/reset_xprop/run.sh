#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

source=${1:?rtl or a netlist}
out=${2:-build/checks/reset_xprop}
design_json=${XPROP_DESIGN_JSON:-design.json}
rtl_root=${3:-$(dirname "$design_json")}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=("$(dirname "$cells")/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells")

# Behind a clock tree a zero-delay flop output races the next flop's clock, so a
# netlist runs on a copy of the cell models whose flop and latch outputs take 100 ps.
if [ "$source" != rtl ]; then
    mkdir -p "$out/models"
    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells" >"$out/models/sg13g2_stdcell.v"
    if [ "$(grep -c "buf #0.1 (Q" "$out/models/sg13g2_stdcell.v")" -lt 14 ]; then
        echo "X-CHECK FAIL: flop outputs not delayed in the cell models"
        exit 1
    fi
    models[-1]="$out/models/sg13g2_stdcell.v"
fi

if [ "$source" = rtl ]; then
    # The files of a design copy are listed from the project's root, so each is
    # taken relative to its design.json and then looked up under rtl_root.
    design=($(python3 -c 'import json, os, sys; home = os.path.dirname(sys.argv[1]) or "."; print(" ".join(sys.argv[2] + "/" + os.path.relpath(name, home) for name in json.load(open(sys.argv[1]))["files"]))' "$design_json" "$rtl_root"))
else
    design=("$source")
fi

iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s reset_xprop_tb \
    checks/reset_xprop/reset_xprop_tb.sv "${design[@]}" "${models[@]}" >"$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "X-CHECK FAIL: compile"
    exit 1
}
timeout 600 vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1 || true
grep "X-CHECK" "$out/sim.log" || true
grep -q "^X-CHECK PASS$" "$out/sim.log"
