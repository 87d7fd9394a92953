#!/usr/bin/env bash
# Usage: eco/result_count/unit_test.sh [VDI_REGS_SV] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-build/result_count/design/rtl/vdi_regs.sv}
work=${2:-build/result_count/unit_test}
if [ ! -f "$rtl" ]; then
    echo "unit_test: $rtl not found (make eco-design builds it)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --top-module result_count_tb \
        --Mdir "$work/obj" -o unit "$rtl" eco/result_count/result_count_tb.sv >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "unit_test: FAIL, the unit bench does not build on $rtl"
    exit 1
fi

# RUN
timeout 120 "$work/obj/unit" >"$work/run.log" 2>&1
status=$?
grep -v "^- \|^$" "$work/run.log" | tail -n 12
if [ $status -ne 0 ] || [ "$(grep -v '^- \|^$' "$work/run.log" | tail -n 1)" != "UNIT PASS" ] || grep -q "^ERROR" "$work/run.log"; then
    echo "unit_test: FAIL on $rtl (exit $status)"
    exit 1
fi
echo "unit_test: PASS on $rtl"
