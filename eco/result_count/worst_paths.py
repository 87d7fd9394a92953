#!/usr/bin/env python3
"""Worst setup and hold path of each mode, from sign-off's timing reports of two runs."""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)


def worst(folder, mode, check):
    corners = sorted(p for p in (Path(folder) / "timing" / mode).glob("*") if p.is_dir())
    if not corners:
        raise SystemExit(f"worst_paths: no corners under {folder}/timing/{mode}")
    found = None
    for corner in corners:
        report = corner / f"{check}.rpt"
        if not report.is_file():
            raise SystemExit(f"worst_paths: {report} is missing")
        text = report.read_text()
        paths = PATH.findall(text)
        if len(paths) != text.count("Startpoint:"):
            raise SystemExit(f"worst_paths: {report}: {text.count('Startpoint:')} paths, {len(paths)} read")
        for start, end, slack, _ in paths:
            entry = (float(slack), start, end, corner.name)
            if found is None or entry[0] < found[0]:
                found = entry
    if found is None:
        raise SystemExit(f"worst_paths: no {check} path in {folder}/timing/{mode}")
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: worst_paths.py BEFORE_SIGNOFF_FOLDER AFTER_SIGNOFF_FOLDER")
    before, after = sys.argv[1:]
    print("| mode | check | run | slack (ns) | corner | start | end |")
    print("|---|---|---|---|---|---|---|")
    for mode in MODES:
        for check in CHECKS:
            for label, folder in (("before", before), ("after", after)):
                slack, start, end, corner = worst(folder, mode, check)
                print(f"| {mode} | {check} | {label} | {slack:+.3f} | {corner} | `{start}` | `{end}` |")


if __name__ == "__main__":
    main()
