#!/usr/bin/env bash
# Usage: grade125/bench_periods.sh [OUT [DAMAGE_PATCH]]
# Runs the locked bench's test=result_count on the grade's RTL at 8.0 ns and at
# 7.98 and 8.02 ns, with Verilator and the kit's SRAM models. At exactly 8.0 ns
# ahb_hclk (20 ns) keeps two phases to core_clk, 1.37 and 5.37 ns after its
# edge, and the clear sweep waits for one between 2.0 and 3.0 ns, which never
# comes. Within 1% either side the phase drifts. Passes when both drifting runs
# pass, and prints how the 8.0 ns run ends. A damage patch is applied to a copy
# of the design's RTL first.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/grade125/bench_periods}
damage=${2:-}
design=build/grade125/design
rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$design/design.json" ]; then
    echo "BENCH PERIODS FAIL: no grade design in $design (make grade-design)"
    exit 1
fi
rtl=$design/rtl
if [ -n "$damage" ]; then
    cp -r "$design/rtl" "$out/rtl"
    patch -s -p1 -d "$out" <"$damage" || { echo "BENCH PERIODS FAIL: $damage does not apply"; exit 1; }
    rtl=$out/rtl
fi

# CLOCK GATE MODEL
# The kit's model is built on a UDP, which Verilator does not take.
cat >"$out/sg13g2_slgcp_1.sv" <<'VERILOG'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

# BUILD
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], os.path.basename(name)) for name in json.load(open(sys.argv[1]))['files']))" "$design/design.json" "$rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module garwolin_vdi_tb -j 4 --Mdir "$out/obj" -o bench \
    "$out/sg13g2_slgcp_1.sv" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $files "$design/tb/garwolin_vdi_tb.sv" >"$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "BENCH PERIODS FAIL: the bench does not build"
    exit 1
}

# RUNS
status=0
for period in 7.98 8.0 8.02; do
    log=$out/result_count_$period.log
    timeout 120 "$out/obj/bench" +test=result_count +cases="$design/tests/cases" +period_ns=$period >"$log" 2>&1
    last=$(grep -E "^(BENCH PASS|BENCH FAIL)" "$log" | tail -n 1)
    error=$(grep -m 1 "^ERROR" "$log")
    echo "result_count at $period ns: ${last:-no verdict}${error:+ ($error)}"
    if [ "$period" != 8.0 ] && [ "$last" != "BENCH PASS" ]; then
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "BENCH PERIODS PASS: result_count passes at 7.98 and 8.02 ns"
else
    echo "BENCH PERIODS FAIL: result_count fails with a drifting phase"
fi
exit $status
