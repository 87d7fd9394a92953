import argparse
import json
import os
import sys

import klayout.db as kdb

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(KIT, "sg13g2.map")
RULE_VALUES = os.path.join(KIT, "drc", "rule_decks", "sg13g2_tech_default.json")
LAYER_NAME = "TopMetal2"
REPORT_LIMIT = 20


def fail(message):
    print(f"ERROR: {message}")
    print("TOPMETAL2 FAIL: the check could not run")
    sys.exit(2)


def read_layer_map(path, name):
    """GDS layer and datatype of each purpose of one layer in the kit's map."""
    if not os.path.isfile(path):
        fail(f"layer map {path} not found")
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == name and len(words) == 4:
                entries.append((words[1], int(words[2]), int(words[3])))
    if not entries:
        fail(f"{name} is not in {path}")
    return entries


def read_rule(path):
    if not os.path.isfile(path):
        fail(f"rule values {path} not found")
    with open(path) as handle:
        values = json.load(handle)
    try:
        rules = values.get("drc_rules", values)
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        fail(f"{path} gives no {missing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the file has several")
    args = parser.parse_args()

    entries = read_layer_map(LAYER_MAP, LAYER_NAME)
    numbers = sorted({number for _, number, _ in entries})
    if len(numbers) != 1:
        fail(f"{LAYER_NAME} maps to several GDS layers {numbers}")
    number = numbers[0]
    drawn = [datatype for purposes, _, datatype in entries if "NET" in purposes.split(",")]
    if len(drawn) != 1:
        fail(f"{LAYER_NAME} has no single drawn datatype in {LAYER_MAP}")
    drawn = drawn[0]
    print(f"layer map {LAYER_MAP}: {LAYER_NAME} is GDS layer {number}, drawn datatype {drawn}, "
          f"datatypes {sorted({datatype for _, _, datatype in entries})}")

    space, width, run = read_rule(RULE_VALUES)
    print(f"TM2.bR from {RULE_VALUES}: {space:g} um between lines where one is wider than {width:g} um "
          f"and they run side by side for over {run:g} um")

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} not found")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    box = top.dbbox()
    populated = [index for index in layout.layer_indexes() if not top.begin_shapes_rec(index).at_end()]
    if box.empty() or not populated:
        fail(f"{args.gds} top cell {top.name} is empty")
    print(f"{args.gds}: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{len(populated)} layers with shapes, {layout.cells()} cells")

    # SHAPES ON THE LAYER
    # Every datatype of the layer counts, whether the map names it or not.
    total = 0
    drawn_region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        count = region.count()
        total += count
        print(f"  {info.layer}/{info.datatype}: {count} shapes")
        for polygon in list(region.each())[:max(REPORT_LIMIT - total + count, 0)]:
            bbox = polygon.bbox().to_dtype(layout.dbu)
            print(f"VIOLATION topmetal2 shape: {info.layer}/{info.datatype} {bbox}")
        if info.datatype == drawn:
            drawn_region = region
    print(f"topmetal2 shapes: {total}")

    # TM2.BR
    # Lines wider than the width are found by shrinking and growing by half of
    # it, and the parallel run must exceed the length, as in the kit's deck.
    half = int(round(width / 2 / layout.dbu))
    merged = drawn_region.merged()
    wide = merged.sized(-half).sized(half)
    # Shielding is off: a wide line's own copy in the second input would
    # otherwise hide every pair of two wide lines.
    pairs = merged.separation_check(wide, int(round(space / layout.dbu)), False, kdb.Region.Euclidian, None,
                                    int(round(run / layout.dbu)) + 1, None, False)
    # Two wide lines are found from either side, so each place counts once.
    places = {}
    for pair in pairs.each():
        ends = sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)))) for edge in (pair.first, pair.second))
        places.setdefault(tuple(ends), pair)
    for pair in list(places.values())[:REPORT_LIMIT]:
        print(f"VIOLATION TM2.bR: {pair.to_dtype(layout.dbu)}")
    print(f"TM2.bR: {len(places)} violations ({wide.count()} lines wider than {width:g} um)")

    if total or places:
        print("TOPMETAL2 FAIL")
        sys.exit(1)
    print("TOPMETAL2 PASS")


main()
