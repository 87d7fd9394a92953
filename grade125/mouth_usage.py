import argparse
import sys

import odb

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
HEADER = ("mouth", "lower", "upper", "x_um", "y_low_um", "y_high_um",
          "layer", "direction", "capacity", "demand", "overflow")


def cannot_run(message):
    print(f"ERROR: {message}")
    print("MOUTH USAGE FAIL: the check could not run")
    sys.exit(1)


def short_name(inst):
    return inst.getName().split("/")[1].removeprefix("u_")


def via_origin(sbox):
    point = sbox.getViaXY()
    if isinstance(point, (tuple, list)):
        return point[-2], point[-1]
    return point.x(), point.y()


# MACROS AND MOUTHS

def find_mouths(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 8:
        cannot_run(f"expected 8 macros, found {len(macros)}")
    macros.sort(key=lambda inst: inst.getBBox().xMin() + inst.getBBox().xMax())
    columns = (("left", macros[:4], lambda box: box.xMax()),
               ("right", macros[4:], lambda box: box.xMin()))

    mouths = []
    for side, column, inner in columns:
        edges = {inner(inst.getBBox()) for inst in column}
        if len(edges) != 1:
            cannot_run(f"{side} column macros do not share an inner edge: {sorted(edges)}")
        x = edges.pop()
        column.sort(key=lambda inst: inst.getBBox().yMin())
        for name, lower, upper in zip(("bottom gap", "channel", "top gap"), column, column[1:]):
            low = lower.getBBox().yMax()
            high = upper.getBBox().yMin()
            if high <= low:
                cannot_run(f"{side} {name} between {short_name(lower)} and {short_name(upper)} has height {high - low}")
            mouths.append({"name": f"{side} {name}", "lower": short_name(lower),
                           "upper": short_name(upper), "x": x, "low": low, "high": high})
    return mouths


# BLOCKING SHAPES

def blocking_boxes(block, layer_names):
    boxes = {name: [] for name in layer_names}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in boxes:
            boxes[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    name = sbox.getTechLayer().getName()
                    if name in boxes:
                        boxes[name].append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = via_origin(sbox)
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in boxes:
                        boxes[layer.getName()].append((box.xMin() + x, box.yMin() + y,
                                                       box.xMax() + x, box.yMax() + y))
    return boxes


def capacity(tracks, mouth, boxes):
    x = mouth["x"]
    near = [box for box in boxes if box[0] <= x <= box[2]]
    free = 0
    for y in tracks:
        if mouth["low"] < y < mouth["high"] and not any(box[1] <= y <= box[3] for box in near):
            free += 1
    return free


# GUIDE DEMAND

def demand(block, mouths, layer_names):
    nets = {(index, name): set() for index in range(len(mouths)) for name in layer_names}
    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            guides += 1
            name = guide.getLayer().getName()
            if name not in layer_names:
                continue
            box = guide.getBox()
            for index, mouth in enumerate(mouths):
                if (box.xMin() < mouth["x"] < box.xMax()
                        and box.yMin() < mouth["high"] and box.yMax() > mouth["low"]):
                    nets[(index, name)].add(net.getId())
    if guides == 0:
        cannot_run("the database has no global-route guides")
    return {key: len(value) for key, value in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--out")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        cannot_run(f"cannot read {args.db}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    layers = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer) if layer is not None else None
        if grid is None:
            cannot_run(f"{name} has no track grid")
        layers[name] = (layer.getDirection(), grid.getGridY())

    mouths = find_mouths(block)
    usage = demand(block, mouths, LAYERS)
    boxes = blocking_boxes(block, LAYERS)

    # TABLE
    rows = []
    for index, mouth in enumerate(mouths):
        for name in LAYERS:
            direction, tracks = layers[name]
            used = usage[(index, name)]
            if direction == "HORIZONTAL":
                free = capacity(tracks, mouth, boxes[name])
                over = max(0, used - free)
            else:
                free = over = "-"
            rows.append((mouth["name"], mouth["lower"], mouth["upper"], f"{mouth['x'] / dbu:.2f}",
                         f"{mouth['low'] / dbu:.2f}", f"{mouth['high'] / dbu:.2f}",
                         name, direction.lower(), str(free), str(used), str(over)))

    widths = [max(len(row[column]) for row in rows + [HEADER]) for column in range(len(HEADER))]
    for row in [HEADER] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

    if args.out:
        with open(args.out, "w") as handle:
            for row in [HEADER] + rows:
                handle.write("\t".join(row) + "\n")


main()
