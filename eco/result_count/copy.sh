#!/usr/bin/env bash
# Usage: eco/result_count/copy.sh [OUT]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/result_count/design}
rm -rf "$out"
mkdir -p "$out/doc"
cp -r rtl tb model tests design.json "$out/"
cp doc/interface.rst "$out/doc/"

# PATCHES
for patch in eco/result_count/*.patch; do
    patch --no-backup-if-mismatch -s -p2 -d "$out" <"$patch"
done

# TEST CASES
# The copy's cases come from its own generator and model, so they hold RESULT_COUNT.
python3 "$out/tests/cases/gen_cases.py" >"$out/gen_cases.log"

# DESIGN FILE
# Sign-off reads the paths of design.json from the project's root.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/{name}" for name in design["bench"]["data"]]
design["spec"] = f"{out}/{design['spec']}"
design["model"] = f"{out}/{design['model']}"
design["bench"]["plusargs"] = [f"{entry} +cases={out}/tests/cases" for entry in design["bench"]["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "copy.sh: patched design in $out"
