import argparse
import math
import os
import re
import sys

# Five rows are also nine reserved Metal5 periods. A core of whole steps
# leaves the top mask macros flush with its upper edge, with no strip of rows
# above them.
HEIGHT_STEP = 5 * 3.78
UTILISATION = 0.50
ASPECT = 2.0


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# Cell lines of yosys 'stat' per module: count, area, cell name. The printed
# area is rounded, so the Liberty area of each cell is used instead.
def read_stat(path, areas):
    counts = {}
    total = None
    with open(path) as handle:
        text = handle.read()
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    for name, body in zip(sections[1::2], sections[2::2]):
        if name == "design hierarchy":
            continue
        for match in re.finditer(r"^\s+(\d+)\s+\S+\s+([A-Za-z][\w$]*)\s*$", body, flags=re.M):
            count, cell = int(match.group(1)), match.group(2)
            if cell in areas:
                counts[cell] = counts.get(cell, 0) + count
    match = re.search(r"Chip area for top module '[^']*': ([0-9.]+)", text)
    if match:
        total = float(match.group(1))
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    for path in [args.stat, *args.liberty]:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: {path} not found")

    areas = liberty_areas(args.liberty)
    counts, total = read_stat(args.stat, areas)
    if total is None:
        sys.exit(f"ERROR: no top module area in {args.stat}")

    macros = buffers = cells = 0.0
    cell_count = buffer_count = macro_count = 0
    for cell, count in counts.items():
        area = count * areas[cell]
        if cell.startswith("RM_"):
            macros += area
            macro_count += count
        elif cell.startswith("sg13g2_buf_"):
            buffers += area
            buffer_count += count
        else:
            cells += area
            cell_count += count
    summed = macros + buffers + cells
    if abs(summed - total) > 1e-4 * total:
        sys.exit(f"ERROR: cells of the report sum to {summed:.1f} um2, the report says {total:.1f} um2")

    # CORE
    core_area = (cells + macros) / UTILISATION
    steps = round(math.sqrt(core_area / ASPECT) / HEIGHT_STEP)
    height = steps * HEIGHT_STEP
    width = ASPECT * height

    print(f"standard cells {cell_count} {cells:.0f} um2 (ABC buffers left out: {buffer_count}, {buffers:.0f} um2)")
    print(f"macros {macro_count} {macros:.0f} um2")
    print(f"core for {100 * UTILISATION:.0f}%: {core_area:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um ({5 * steps} rows), utilisation {100 * (cells + macros) / (width * height):.2f}%")
    print(f"VDI_CORE_HEIGHT = {height:.2f}")


main()
