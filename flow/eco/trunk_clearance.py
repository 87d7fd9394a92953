"""Signal nets whose wires lie over a pin of a trunk that an ECO routes again.

A trunk lands on each pin by a via stack straight up to Metal4. On a routed
database the wires of other nets often hold the tracks over a register pin,
and the detailed router, kept to Metal4 and Metal5 for the trunks, then
searches for a long time without a way down. Every net with a wire or via on
Metal2 to Metal4 within the pin's box grown by the margin loses its wire along
with the trunk, and is routed again after the trunks.

Usage: openroad -python flow/eco/trunk_clearance.py -- DATABASE TRUNKS OUT [--margin UM]
TRUNKS lists the trunk nets, one a line; OUT gets the nets to clear.
"""
import argparse
import sys
from collections import defaultdict

import odb

CLEARED_LAYERS = {"Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
BIN_UM = 10.0


def cannot_run(message):
    print(f"ERROR: {message}")
    print("TRUNK CLEARANCE FAIL: the script could not run")
    sys.exit(2)


def via_origin(shape):
    point = shape.getViaXY()
    if isinstance(point, (tuple, list)):
        return point[-2], point[-1]
    return point.x(), point.y()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = via_origin(shape)
                for box in via.getBoxes():
                    yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("trunks")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=0.5)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        cannot_run(f"cannot read {args.db}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    margin = int(round(args.margin * dbu))
    bin_size = int(BIN_UM * dbu)

    names = [line.strip() for line in open(args.trunks) if line.strip()]
    trunks = set()
    windows = defaultdict(list)
    pins = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            cannot_run(f"trunk {name} not found in {args.db}")
        trunks.add(name)
        for iterm in net.getITerms():
            box = iterm.getBBox()
            window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            pins += 1
            for bx in range(window[0] // bin_size, window[2] // bin_size + 1):
                for by in range(window[1] // bin_size, window[3] // bin_size + 1):
                    windows[(bx, by)].append(window)

    cleared = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in trunks or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        hit = False
        for layer, box in wire_shapes(wire):
            if layer not in CLEARED_LAYERS:
                continue
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    for window in windows.get((bx, by), ()):
                        if box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            cleared.append(net.getName())

    with open(args.out, "w") as handle:
        for name in sorted(cleared):
            handle.write(name + "\n")
    print(f"trunk clearance: {len(trunks)} trunks, {pins} pins, {len(cleared)} nets with a wire over a pin "
          f"within {args.margin} um, listed in {args.out}")


main()
