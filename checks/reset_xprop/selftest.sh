#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${XPROP_SELFTEST_OUT:-build/checks/reset_xprop_selftest}
design_root=$(dirname "${XPROP_DESIGN_JSON:-design.json}")
damage=${XPROP_DAMAGE_PATCH:-tests/cases/reset_xprop_no_reset.patch}
rm -rf "$out"
mkdir -p "$out/bad"
cp -r "$design_root/rtl" "$out/bad/"
(cd "$out/bad" && patch -s -p1 < "$root/$damage") || { echo "X-CHECK SELFTEST FAIL: patch $damage"; exit 1; }

checks/reset_xprop/run.sh rtl "$out/good"
good=$?
checks/reset_xprop/run.sh rtl "$out/bad_run" "$out/bad"
bad=$?
if [ $good -ne 0 ]; then
    echo "X-CHECK SELFTEST FAIL: the RTL does not pass"
    exit 1
fi
if [ $bad -eq 0 ] || ! grep -q "res_valid is x" "$out/bad_run/sim.log"; then
    echo "X-CHECK SELFTEST FAIL: the damaged RTL was not caught"
    exit 1
fi
echo "X-CHECK SELFTEST PASS"
