import argparse
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("Metal4", "Metal5")
# A via stack at a pin may leave short landing shapes on Metal1 to Metal3 and
# Via1 to Via3. They are accepted only inside the pin's bounding box grown by
# this margin. Any other trunk shape off Metal4, Via4 and Metal5 is a violation.
LANDING_MARGIN_UM = 0.5
FILL_PREFIX = "sg13g2_fill_"
PADDED_INPUTS = 4
REPORT_LIMIT = 20


def cannot_run(message):
    print(f"ERROR: {message}")
    print("MANUFACTURABILITY FAIL: the check could not run")
    sys.exit(2)


def um(value, dbu):
    return value / dbu


def box_text(box, dbu):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(um(v, dbu) for v in box))


class Rule:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.notes = []

    def violation(self, text):
        self.count += 1
        if self.count <= REPORT_LIMIT:
            print(f"VIOLATION {self.name}: {text}")

    def finish(self):
        for note in self.notes:
            print(f"  {self.name}: {note}")
        print(f"{self.name}: {self.count} violations")


# TECHNOLOGY AND GRID

def read_spacing_tables(lef_path, layers):
    """PARALLELRUNLENGTH spacing tables of the named layers, in microns."""
    text = open(lef_path).read()
    tables = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if not match:
            cannot_run(f"{layer} not found in {lef_path}")
        body = re.sub(r"#.*", "", match.group(1))
        statements = [s.strip() for s in body.split(";")]
        table = None
        for statement in statements:
            words = statement.split()
            if not words or not words[0].startswith("SPACING"):
                continue
            if words[:2] != ["SPACINGTABLE", "PARALLELRUNLENGTH"] or table is not None:
                cannot_run(f"{lef_path}: {layer} has a spacing rule this check does not read: {statement}")
            rest = words[2:]
            split = rest.index("WIDTH")
            lengths = [float(v) for v in rest[:split]]
            rows = []
            for row in " ".join(rest[split:]).split("WIDTH")[1:]:
                values = [float(v) for v in row.split()]
                if len(values) != len(lengths) + 1:
                    cannot_run(f"{lef_path}: {layer} spacing row has {len(values)} values")
                rows.append((values[0], values[1:]))
            table = (lengths, rows)
        if table is None:
            cannot_run(f"{lef_path}: {layer} has no spacing table")
        tables[layer] = table
    return tables


def spacing(table, width, length):
    """Spacing for the wider width and the parallel run, both in microns.
    A row or column applies from its own value upwards."""
    lengths, rows = table
    values = rows[0][1]
    for row_width, row_values in rows:
        if width >= row_width - 1e-9:
            values = row_values
    column = 0
    for index, value in enumerate(lengths):
        if length >= value - 1e-9:
            column = index
    return values[column]


def read_track_grid(design, path):
    design.evalTclString(f"source {path}")
    grid = {}
    for name in ("pitch_x", "pitch_y", "reserved_every", "track_wire"):
        grid[name] = float(design.evalTclString(f"set track_grid::{name}"))
    grid["layers"] = design.evalTclString("set track_grid::reserved_layers").split()
    return grid


# SHAPES

def corners(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_origin(shape):
    point = shape.getViaXY()
    if isinstance(point, (tuple, list)):
        return point[-2], point[-1]
    return point.x(), point.y()


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(wire):
    """(layer name, box) of every segment and via layer of a routed net."""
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
                yield from via_boxes(via, x, y)
            else:
                yield shape.getTechLayer().getName(), rect_of(shape)


def swire_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = via_origin(sbox)
                yield from via_boxes(via, x, y)
            else:
                yield sbox.getTechLayer().getName(), rect_of(sbox)


def master_shapes(inst):
    transform = inst.getTransform()
    master = inst.getMaster()
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            yield box.getTechLayer().getName(), corners(transform, box), "obstruction"
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    yield box.getTechLayer().getName(), corners(transform, box), "pin " + mterm.getName()


# RULE A: CLOCK TRUNKS

def clock_ports(sdc_paths):
    ports = set()
    for path in sdc_paths:
        for line in open(path):
            if line.lstrip().startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
                if not match:
                    cannot_run(f"{path}: cannot read the clock port of: {line.strip()}")
                ports.add(match.group(1))
    if not ports:
        cannot_run(f"no create_clock in {' '.join(sdc_paths)}")
    return sorted(ports)


def passes_clock(design, master, iterm):
    if design.isBuffer(master) or design.isInverter(master):
        return True
    if is_clock_gate(design, master):
        return iterm.getSigType() == "CLOCK"
    return "mux" in master.getName()


def drives_loads(inst):
    for output in inst.getITerms():
        net = output.getNet() if output.isOutputSignal() else None
        if net is not None and (any(load.isInputSignal() for load in net.getITerms()) or net.getBTerms()):
            return True
    return False


def clock_network(block, design, ports):
    """Nets reached from the clock ports through buffers, inverters, clock
    gates and muxes, with each net's loads split into tree cells, sinks and
    dummy loads. A dummy load (the tree builder's clkload cells) passes the
    clock but drives nothing, so it is no tree level."""
    roots = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            cannot_run(f"clock port {name} is missing or unconnected")
        roots.append(bterm.getNet())
    nets = {}
    dummies = {}
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        tree_loads = []
        sinks = []
        dummy_loads = []
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if not passes_clock(design, inst.getMaster(), iterm):
                sinks.append(iterm)
                continue
            if not drives_loads(inst):
                dummy_loads.append(iterm)
                continue
            tree_loads.append(iterm)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
        nets[net.getName()] = (net, tree_loads, sinks)
        dummies[net.getName()] = dummy_loads
    return nets, dummies


def is_clock_gate(design, master):
    if master.isBlock() or design.isSequential(master):
        return False
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def pin_windows(net, margin):
    windows = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    return windows


def inside(box, window):
    return box[0] >= window[0] and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3]


def check_trunks(block, design, tech, dbu, sdc_paths, net_list=None, mixed_as_leaves=False):
    rule = Rule("clock trunks")
    failing = set()
    metal_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    lowest_trunk = metal_order.index(TRUNK_LAYERS[0])
    below = set(metal_order[:lowest_trunk])
    cut_below = set()
    for layer in tech.getLayers():
        if layer.getType() == "CUT":
            upper = layer.getUpperLayer()
            if upper is not None and upper.getName() in metal_order and metal_order.index(upper.getName()) <= lowest_trunk:
                cut_below.add(layer.getName())
    allowed = set(TRUNK_LAYERS)
    for layer in tech.getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() is not None and layer.getUpperLayer() is not None:
            if layer.getLowerLayer().getName() in allowed and layer.getUpperLayer().getName() in allowed:
                allowed.add(layer.getName())

    ports = clock_ports(sdc_paths)
    nets, dummies = clock_network(block, design, ports)
    # Every net that drives a buffer, inverter or clock gate of the next tree
    # level lies between the root and the last buffer level, so it is a trunk,
    # also where it drives register or macro clock pins as well. Its landings
    # on those pins are via stacks, as on tree cells. A net whose only tree
    # cells are dummy loads is a leaf.
    mixed = sorted(entry[0].getName() for entry in nets.values() if entry[1] and entry[2])
    dummy_leaves = sum(1 for name, entry in nets.items() if dummies[name] and not entry[1])
    if mixed_as_leaves:
        # Release 1.1's classification: dummy loads count as tree cells, and a
        # net with a sink is a leaf.
        trunks = [entry for name, entry in nets.items() if (entry[1] or dummies[name]) and not entry[2]]
    else:
        trunks = [entry for entry in nets.values() if entry[1]]
    margin = int(round(LANDING_MARGIN_UM * dbu))
    routed = 0
    landing = 0
    for net, tree_loads, sinks in trunks:
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        windows = pin_windows(net, margin)
        for layer, box in wire_shapes(wire):
            if layer in allowed:
                continue
            if (layer in below or layer in cut_below) and any(inside(box, window) for window in windows):
                landing += 1
                continue
            rule.violation(f"{net.getName()} {layer} {box_text(box, dbu)}")
            failing.add(net.getName())
    rule.notes.append(f"{len(nets)} nets from {' '.join(ports)}, {len(trunks)} trunk nets, {routed} of them routed")
    mixed_failing = sorted(failing & set(mixed))
    if mixed_as_leaves:
        narrow_mixed = sum(1 for name, entry in nets.items() if (entry[1] or dummies[name]) and entry[2])
        rule.notes.append(f"{narrow_mixed} nets drive tree cells or dummy loads and sinks together, left out as "
                          f"release 1.1's build classified them (--mixed-as-leaves)")
    else:
        rule.notes.append(f"{len(mixed)} trunk nets also drive register or macro clock pins, "
                          f"{len(mixed_failing)} of them with a violation"
                          f"{': ' if mixed_failing else ''}{' '.join(mixed_failing[:REPORT_LIMIT])}"
                          f"{' ...' if len(mixed_failing) > REPORT_LIMIT else ''}")
        rule.notes.append(f"{dummy_leaves} leaf nets drive dummy loads and no tree level, judged as leaves")
    rule.notes.append(f"{landing} landing shapes below {TRUNK_LAYERS[0]} within {LANDING_MARGIN_UM} um of a pin")
    if routed < len(trunks):
        rule.notes.append(f"{len(trunks) - routed} trunk nets carry no wire yet")
    if net_list is not None:
        with open(net_list, "w") as handle:
            for name in sorted(failing):
                handle.write(name + "\n")
        rule.notes.append(f"{len(failing)} trunk nets with a violation listed in {net_list}")
    rule.finish()
    return rule.count


# RULE B: PADDING

def row_segments(block):
    """Per row height, the merged spans that hold sites."""
    spans = defaultdict(list)
    site_width = None
    for row in block.getRows():
        box = row.getBBox()
        spans[box.yMin()].append([box.xMin(), box.xMax()])
        site_width = row.getSite().getWidth()
    merged = {}
    for y, items in spans.items():
        items.sort()
        joined = [items[0]]
        for low, high in items[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[y] = joined
    return merged, site_width


def check_padding(block, design, dbu):
    rule = Rule("padding")
    segments, site = row_segments(block)
    if site is None:
        cannot_run("the database has no rows")

    padded_masters = {}
    rows = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or not inst.isPlaced() or master.getName().startswith(FILL_PREFIX):
            continue
        if master.getName() not in padded_masters:
            inputs = sum(1 for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"))
            padded_masters[master.getName()] = (
                design.isSequential(master) or is_clock_gate(design, master) or inputs >= PADDED_INPUTS)
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst))

    checked = 0
    row_ends = 0
    for y, cells in rows.items():
        cells.sort(key=lambda cell: (cell[0], cell[1]))
        ends_before = []
        reach = None
        for low, high, inst in cells:
            ends_before.append(reach)
            reach = high if reach is None else max(reach, high)
        starts_after = [None] * len(cells)
        reach = None
        for index in range(len(cells) - 1, -1, -1):
            starts_after[index] = reach
            reach = cells[index][0] if reach is None else min(reach, cells[index][0])

        for index, (low, high, inst) in enumerate(cells):
            if not padded_masters[inst.getMaster().getName()]:
                continue
            checked += 1
            span = next((span for span in segments.get(y, []) if low >= span[0] and high <= span[1]), None)
            if span is None:
                rule.violation(f"{inst.getName()} ({inst.getMaster().getName()}) is not inside a row")
                continue
            left = ends_before[index]
            right = starts_after[index]
            # A row end counts as empty, because no cell can stand beyond it.
            if left is not None and left <= span[0]:
                left = None
            if right is not None and right >= span[1]:
                right = None
            if left is None or right is None:
                row_ends += 1
            for side, gap in (("left", None if left is None else low - left),
                              ("right", None if right is None else right - high)):
                if gap is not None and gap < site:
                    rule.violation(f"{inst.getName()} ({inst.getMaster().getName()}) has {um(max(gap, 0), dbu):.2f} um "
                                   f"on its {side} at ({um(low, dbu):.2f} {um(y, dbu):.2f})")
    if not checked:
        cannot_run("no placed flop, latch, clock gate or wide cell to measure")
    padded_names = sorted(name for name, padded in padded_masters.items() if padded)
    rule.notes.append(f"{checked} padded cells, one site is {um(site, dbu):.2f} um")
    rule.notes.append(f"padded masters in use: {' '.join(padded_names)}")
    rule.notes.append(f"{row_ends} of them end a row")
    rule.finish()
    return rule.count


# RULE C: RESERVED TRACKS

def macro_outlines(block):
    return [rect_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]


def is_reservation(box, vertical, period, half):
    """The track rule's own obstruction: one chip wire wide, centred on a line."""
    low, high = (box[0], box[2]) if vertical else (box[1], box[3])
    return high - low == 2 * half and (low + half) % period == 0


def block_shapes(block, layers, geometry, half, rule):
    """Every shape of the block on the reserved layers, as (layer, box, owner, is macro metal)."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                if layer in layers:
                    yield layer, box, "net " + net.getName(), False
        for layer, box in swire_shapes(net):
            if layer in layers:
                yield layer, box, "supply " + net.getName(), False
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in layers:
                    yield layer, rect_of(box), "port " + bterm.getName(), False
    for inst in block.getInsts():
        master = inst.getMaster()
        for layer, box, what in master_shapes(inst):
            if layer in layers:
                yield layer, box, f"{inst.getName()} {what}", master.isBlock()
    markers = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        vertical, period, _ = geometry[layer.getName()]
        if is_reservation(rect_of(box), vertical, period, half):
            markers += 1
            continue
        yield layer.getName(), rect_of(box), "obstruction", False
    rule.notes.append(f"{markers} reservation obstructions of the track rule itself left out")
    for fill in block.getFills():
        rect = fill.getRect()
        layer = fill.getTechLayer().getName()
        if layer in layers:
            yield layer, rect_of(rect), "fill", False


def reserved_lines(grid, layer_name, vertical, die, macros, half, dbu):
    """Centre and spans of each reserved line of a layer, in DBU. Metal4 lines
    stop at macros, whose Metal4 is their own."""
    pitch = grid["pitch_x"] if vertical else grid["pitch_y"]
    period = int(round(grid["reserved_every"] * pitch * dbu))
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    along = (die[1], die[3]) if vertical else (die[0], die[2])
    lines = {}
    for index in range(math.ceil(low / period), math.floor(high / period) + 1):
        centre = index * period
        spans = [list(along)]
        if layer_name == "Metal4":
            for macro in macros:
                cross_low, cross_high = (macro[0], macro[2]) if vertical else (macro[1], macro[3])
                block_low, block_high = (macro[1], macro[3]) if vertical else (macro[0], macro[2])
                if centre + half <= cross_low or centre - half >= cross_high:
                    continue
                cut = []
                for start, end in spans:
                    if block_high <= start or block_low >= end:
                        cut.append([start, end])
                        continue
                    if block_low > start:
                        cut.append([start, block_low])
                    if block_high < end:
                        cut.append([block_high, end])
                spans = cut
        lines[index] = (centre, spans)
    return period, lines


def check_tracks(block, tech, grid, tables, dbu):
    rule = Rule("reserved tracks")
    die = rect_of(block.getDieArea())
    macros = macro_outlines(block)
    half = int(round(grid["track_wire"] * dbu / 2))
    widest = max(max(values) for _, rows in tables.values() for _, values in rows)
    reach = half + int(math.ceil(widest * dbu))

    geometry = {}
    for layer_name in grid["layers"]:
        vertical = tech.findLayer(layer_name).getDirection() == "VERTICAL"
        period, lines = reserved_lines(grid, layer_name, vertical, die, macros, half, dbu)
        geometry[layer_name] = (vertical, period, lines)
        count = sum(len(spans) for _, spans in lines.values())
        rule.notes.append(f"{layer_name}: {len(lines)} reserved lines every {um(period, dbu):.2f} um from the die origin, "
                          f"{count} spans after macros")

    on_track = 0
    too_close = 0
    shapes = 0
    for layer_name, box, owner, macro_metal in block_shapes(block, set(grid["layers"]), geometry, half, rule):
        if layer_name == "Metal4" and (macro_metal or any(inside(box, macro) for macro in macros)):
            continue
        shapes += 1
        vertical, period, lines = geometry[layer_name]
        across_low, across_high = (box[0], box[2]) if vertical else (box[1], box[3])
        along_low, along_high = (box[1], box[3]) if vertical else (box[0], box[2])
        width = min(box[2] - box[0], box[3] - box[1])
        for index in range(math.floor((across_low - reach) / period), math.ceil((across_high + reach) / period) + 1):
            if index not in lines:
                continue
            centre, spans = lines[index]
            gap = max(across_low - (centre + half), (centre - half) - across_high, 0)
            for start, end in spans:
                run = min(along_high, end) - max(along_low, start)
                if run > 0:
                    distance = gap
                    needed = spacing(tables[layer_name], max(width, 2 * half) / dbu, run / dbu)
                else:
                    distance = math.hypot(gap, -run)
                    needed = spacing(tables[layer_name], max(width, 2 * half) / dbu, 0.0)
                overlap = run > 0 and across_low < centre + half and across_high > centre - half
                if overlap:
                    on_track += 1
                    rule.violation(f"{owner} on the reserved {layer_name} track at {um(centre, dbu):.2f} um {box_text(box, dbu)}")
                elif distance < needed * dbu - 1e-6:
                    too_close += 1
                    rule.violation(f"{owner} {um(distance, dbu):.3f} um from the reserved {layer_name} track at "
                                   f"{um(centre, dbu):.2f} um, needs {needed:.2f} {box_text(box, dbu)}")
    if not shapes:
        cannot_run(f"no shape on {' or '.join(grid['layers'])} to measure")
    rule.notes.append(f"{shapes} block shapes on {' and '.join(grid['layers'])} measured against a "
                      f"{grid['track_wire']:.2f} um wire on every reserved track")
    for layer_name in grid["layers"]:
        lengths, rows = tables[layer_name]
        text = ", ".join(f"width {w:g}: " + " ".join(f"{v:g}" for v in values) for w, values in rows)
        rule.notes.append(f"{layer_name} spacing by parallel run {' '.join(f'{v:g}' for v in lengths)} um: {text}")
    rule.notes.append(f"{on_track} shapes on a track, {too_close} closer than the spacing rule")
    rule.finish()
    return rule.count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--rules", default="trunks,padding,tracks")
    parser.add_argument("--grid", default="rules/track_grid.tcl")
    parser.add_argument("--sdc", default="flow/constraints/func.sdc,flow/constraints/shift.sdc")
    parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--trunk-nets", help="write the names of the trunk nets with a violation to this file")
    parser.add_argument("--mixed-as-leaves", action="store_true",
                        help="release 1.1's classification, under which dummy loads count as tree cells and a "
                             "net with a sink is a leaf; only release 1.1's ECO rounds use it, to pick the trunks "
                             "that they route again, never as a verdict")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    chosen = args.rules.split(",")

    sdc_paths = args.sdc.split(",")
    for path in (args.db, args.grid, args.tech_lef, args.liberty, *sdc_paths):
        if not os.path.isfile(path):
            cannot_run(f"{path} not found")

    tech = Tech()
    tech.readLiberty(args.liberty)
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        cannot_run(f"{args.db} holds no block")
    db_tech = design.getDb().getTech()
    dbu = db_tech.getDbUnitsPerMicron()
    print(f"database {args.db}")

    failed = 0
    if "trunks" in chosen:
        failed += check_trunks(block, design, db_tech, dbu, sdc_paths, args.trunk_nets, args.mixed_as_leaves)
    if "padding" in chosen:
        failed += check_padding(block, design, dbu)
    if "tracks" in chosen:
        grid = read_track_grid(design, args.grid)
        tables = read_spacing_tables(args.tech_lef, grid["layers"])
        failed += check_tracks(block, db_tech, grid, tables, dbu)

    if failed:
        print(f"MANUFACTURABILITY FAIL: {failed} violations")
        sys.exit(1)
    print("MANUFACTURABILITY PASS")


main()
