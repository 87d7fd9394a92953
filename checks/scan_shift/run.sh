#!/usr/bin/env bash
# Usage: checks/scan_shift/run.sh [ODB [CHAINS]]
set -uo pipefail
cd "$(dirname "$0")/../.."

results=${VDI_RESULTS:-build/flow/results/ihp-sg13g2/garwolin_vdi/base}
odb=${1:-}
if [ -z "$odb" ]; then
    for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
        if [ -f "$results/$stage.odb" ]; then
            odb=$results/$stage.odb
            break
        fi
    done
fi
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
    echo "SCAN SHIFT FAIL: no database to check (${odb:-none found under $results})"
    exit 1
fi
chains=${2:-}
out=${SCAN_SHIFT_OUT:-build/scan/shift}
broken_chain=5
rm -rf "$out"
mkdir -p "$out/models"

# NETLIST
# A database without chains is stitched here and comes with its own chain file.
export SCAN_ODB=$odb SCAN_OUT=$out VDI_SCAN_CHAINS=$out/chains.tsv
timeout 1800 openroad -threads 2 -exit -no_init checks/scan_shift/netlist.tcl >"$out/netlist.log" 2>&1 || {
    tail -n 20 "$out/netlist.log"
    echo "SCAN SHIFT FAIL: netlist from $odb"
    exit 1
}
# A stitched database has its chains traced from the ports, so that the chain
# file always belongs to the netlist under test.
if [ -f "$out/chains.tsv" ]; then
    chains=$out/chains.tsv
elif [ -z "${2:-}" ]; then
    chains=$out/traced_chains.tsv
    timeout 600 openroad -python -exit checks/scan_shift/trace_chains.py -- "$odb" "$chains" >"$out/trace.log" 2>&1 || {
        tail -n 5 "$out/trace.log"
        echo "SCAN SHIFT FAIL: chains of $odb cannot be traced"
        exit 1
    }
    grep "^trace" "$out/trace.log"
fi
if [ ! -f "$chains" ]; then
    echo "SCAN SHIFT FAIL: no chain file $chains"
    exit 1
fi
grep "^Scan" "$out/netlist.log"

# CELL MODELS
# In Icarus the kit's flops change Q in the same time step as the clock edge,
# so a flop behind more clock buffers samples its neighbour's new value. A copy
# of the models gives every flop and latch output 100 ps.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" >"$out/models/sg13g2_stdcell.v"
delayed=$(grep -c "buf #0.1 (Q" "$out/models/sg13g2_stdcell.v")
if [ "$delayed" -lt 14 ]; then
    echo "SCAN SHIFT FAIL: only $delayed flop outputs delayed in the cell models"
    exit 1
fi
models=("$out/models/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
        "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(awk -F'\t' -v chain=$chain 'NR > 1 && $1 == chain' "$chains" | wc -l)
    if [ "$length" -eq 0 ]; then
        echo "SCAN SHIFT FAIL: chain $chain missing from $chains"
        exit 1
    fi
    lengths+=("+length$chain=$length")
done

simulate() {
    local name=$1
    local netlist=$2
    iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" -s scan_shift_tb \
        checks/scan_shift/scan_shift_tb.sv "$netlist" "${models[@]}" >"$out/$name.compile.log" 2>&1 || {
        tail -n 20 "$out/$name.compile.log"
        echo "SCAN SHIFT FAIL: $name netlist does not compile"
        return 2
    }
    timeout 1200 vvp -n "$out/$name.vvp" "${lengths[@]}" >"$out/$name.log" 2>&1
    local status=$?
    grep "SCAN SHIFT" "$out/$name.log" | sed -E "s/^(FATAL: [^ ]* )?/$name: /"
    if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS$" "$out/$name.log"; then
        return 1
    fi
}

# GOOD AND BROKEN NETLISTS
simulate good "$out/good.v"
good=$?

SCAN_ODB=$out/stitched.odb SCAN_CHAINS=$chains SCAN_BREAK_CHAIN=$broken_chain SCAN_NETLIST=$out/broken.v \
    timeout 1800 openroad -threads 2 -exit -no_init tests/cases/scan_break_chain.tcl >"$out/broken_netlist.log" 2>&1 || {
    tail -n 20 "$out/broken_netlist.log"
    echo "SCAN SHIFT FAIL: broken copy not written"
    exit 1
}
grep "^Scan break" "$out/broken_netlist.log"
simulate broken "$out/broken.v"
broken=$?

# VERDICT
# The broken copy must fail on its own chain and nowhere else.
if [ $good -ne 0 ]; then
    echo "SCAN SHIFT FAIL: the chains of $odb do not shift"
    exit 1
fi
failed_chains=$(grep -E "^SCAN SHIFT chain [0-9]+ FAIL" "$out/broken.log" | awk '{print $4}' | tr '\n' ' ')
if [ $broken -ne 1 ] || [ "$failed_chains" != "$broken_chain " ]; then
    echo "SCAN SHIFT FAIL: the copy with chain $broken_chain broken gave failures on chains: ${failed_chains:-none}"
    exit 1
fi
echo "SCAN SHIFT PASS: every chain of $odb shifts, and the broken chain $broken_chain is caught"
