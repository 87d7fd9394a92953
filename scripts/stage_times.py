#!/usr/bin/env python3
"""Wall time of each flow step of the given variants, from the flow's logs."""
import argparse
import re
import sys
from pathlib import Path

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def seconds(log):
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, secs = match.groups()
            return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/flow/logs/ihp-sg13g2/garwolin_vdi")
    parser.add_argument("variants", nargs="+")
    args = parser.parse_args()
    total_all = 0.0
    print("| variant | step | seconds |")
    print("|---|---|---|")
    for variant in args.variants:
        folder = Path(args.logs) / variant
        logs = sorted(folder.glob("*.log"))
        if not logs:
            sys.exit(f"stage_times: no logs in {folder}")
        total = 0.0
        for log in logs:
            value = seconds(log)
            if value is None:
                continue
            total += value
            print(f"| {variant} | {log.stem} | {value:.0f} |")
        print(f"| {variant} | all timed steps | {total:.0f} |")
        total_all += total
    print(f"| all | all timed steps | {total_all:.0f} |")


main()
