#!/usr/bin/env bash
# Usage: grade125/copy.sh [OUT]
# The 125 MHz grade's design: release 1.2's patched copy (eco/result_count/copy.sh),
# then the grade's own RTL patches, if any (grade125/*.patch, applied with -p1 in
# name order), and the grade's clock period, flow and constraints in design.json.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/grade125/design}
eco/result_count/copy.sh "$out"

shopt -s nullglob
for patch in grade125/*.patch; do
    patch --no-backup-if-mismatch -s -p1 -d "$out" <"$patch"
    echo "copy.sh: applied $patch"
done

python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
clocks = {clock["port"]: clock for clock in design["clocks"]}
clocks["core_clk"]["period_ns"] = 8.0
clocks["core_clk"]["target_ns"] = 8.0
design["flow"] = {"config": "grade125/config.mk", "sdc": ["grade125/constraints/func.sdc"]}
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "copy.sh: 125 MHz grade's design in $out"
