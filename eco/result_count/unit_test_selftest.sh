#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/result_count/design}
work=build/result_count/unit_selftest
rm -rf "$work"
mkdir -p "$work/wrap/rtl"
status=0

# PATCHED RTL: must pass
if eco/result_count/unit_test.sh "$design/rtl/vdi_regs.sv" "$work/good"; then
    echo "unit_selftest: PASS, the patched vdi_regs passes"
else
    echo "unit_selftest: FAIL, the patched vdi_regs fails the unit test"
    status=1
fi

# WRAPPING COUNTER: must fail
cp "$design/rtl/vdi_regs.sv" "$work/wrap/rtl/"
if ! patch --no-backup-if-mismatch -s -p2 -d "$work/wrap" <tests/cases/result_count_wrap.patch; then
    echo "unit_selftest: FAIL, tests/cases/result_count_wrap.patch does not apply"
    status=1
elif eco/result_count/unit_test.sh "$work/wrap/rtl/vdi_regs.sv" "$work/wrap_run"; then
    echo "unit_selftest: FAIL, the unit test passes a counter that wraps"
    status=1
elif ! grep -q "UNIT FAIL" "$work/wrap_run/run.log"; then
    echo "unit_selftest: FAIL, the wrapping counter did not run to a verdict"
    status=1
else
    echo "unit_selftest: PASS, the unit test rejects a counter that wraps"
fi
exit $status
