import argparse
import collections
import math
import os
import re
import struct
import sys
import traceback

import openroad

# CHIP SIDE
CLOCK_PERIOD = 9.523         # ns, 105 MHz, unless --period gives another
SETUP_UNCERTAINTY = 0.30     # ns
HOLD_UNCERTAINTY = 0.05      # ns
PIXEL_BUDGET = 3.8           # ns after the mean clock arrival
RESULT_BUDGET = 4.8          # ns before the next edge at the mean arrival
RESULT_LOAD = 0.010          # pF
MARGIN = 50.4                # um around the block, a multiple of both track pitches
TOP = "integration_top"
INSTANCE = "u_block"


class TrialError(Exception):
    pass


tech = openroad.Tech()
design = openroad.Design(tech)
checks = []
faults = []


def report(name, problems, detail, counts=""):
    if not problems:
        line = f"{name} PASS: {detail}"
    elif len(problems) == 1:
        line = f"{name} FAIL: {counts}{problems[0]}"
    else:
        line = f"{name} FAIL: {counts}{len(problems)} faults, first {problems[0]}"
    checks.append((name, not problems))
    faults.extend(f"{name}: {problem}" for problem in problems)
    print(line, flush=True)


# evalTclString hands back an error message as if it were the result, so
# every command runs under catch and its status is read back.
def tcl(command):
    design.evalTclString("set ::trial_status [catch {" + command + "} ::trial_result]")
    result = design.evalTclString("set ::trial_result")
    if design.evalTclString("set ::trial_status") != "0":
        raise TrialError(f"{command.split()[0]}: {result}")
    return result


def dbu(microns):
    return int(round(microns * tech.getDB().getTech().getDbUnitsPerMicron()))


def um(value):
    return value / tech.getDB().getTech().getDbUnitsPerMicron()


def box_text(box):
    return " ".join(f"{um(value):.3f}" for value in box)


def find_master(name):
    for library in tech.getDB().getLibs():
        master = library.findMaster(name)
        if master is not None:
            return master
    return None


def shapes_on(master, layer_name):
    boxes = list(master.getObstructions())
    boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


# PIN ORDER
def read_pin_order(path):
    names = []
    pitch = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            setting = re.fullmatch(r"#\s*pitch\s+(\S+)", text)
            if setting:
                if pitch is not None:
                    raise TrialError(f"{path} line {number}: a second pitch")
                try:
                    pitch = float(setting.group(1))
                except ValueError:
                    raise TrialError(f"{path} line {number}: pitch {setting.group(1)} is not a number")
                if pitch <= 0:
                    raise TrialError(f"{path} line {number}: pitch {pitch}")
            elif not text or text.startswith("#"):
                continue
            elif re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", text):
                if text in names:
                    raise TrialError(f"{path} line {number}: {text} a second time")
                names.append(text)
            else:
                raise TrialError(f"{path} line {number} not understood: {text}")
    if pitch is None:
        raise TrialError(f"{path} gives no pitch")
    if not names:
        raise TrialError(f"{path} names no pin")
    return names, pitch


# LAYOUT
# Only two things are taken from the GDS: the macro references in the top
# structure and the elements on the forbidden layers.
def gds_real(data):
    value = int.from_bytes(data[1:8], "big") / 2 ** 56 * 16.0 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


def read_layout(path, top, macro_names, forbidden):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    meters = None
    structure = None
    element = None
    references = []
    found = collections.Counter()
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise TrialError(f"{path}: broken record at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x03:
            meters = gds_real(body[8:16])
        elif kind == 0x06:
            structure = body.rstrip(b"\0").decode()
        elif kind in (0x0A, 0x0B):
            element = {"array": kind == 0x0B, "reflect": False, "angle": 0.0, "magnify": 1.0}
        elif kind == 0x12 and element is not None:
            element["name"] = body.rstrip(b"\0").decode()
        elif kind == 0x1A and element is not None:
            element["reflect"] = bool(struct.unpack(">H", body[:2])[0] & 0x8000)
        elif kind == 0x1B and element is not None:
            element["magnify"] = gds_real(body)
        elif kind == 0x1C and element is not None:
            element["angle"] = gds_real(body)
        elif kind == 0x10 and element is not None and "xy" not in element:
            element["xy"] = struct.unpack_from(">2i", body)
        elif kind == 0x0D and struct.unpack(">h", body[:2])[0] in forbidden:
            found[structure] += 1
        elif kind == 0x11:
            if element is not None and structure == top and element.get("name") in macro_names:
                if element["array"] or element["magnify"] != 1.0:
                    raise TrialError(f"{path}: {element['name']} is placed as an array or magnified")
                references.append(element)
            element = None
        elif kind == 0x04:
            ended = True
            break
        position += length
    if not ended:
        raise TrialError(f"{path} ends without ENDLIB")
    if meters is None:
        raise TrialError(f"{path} has no UNITS")
    return meters, references, found


def outline(reference, master, scale):
    angle = int(round(reference["angle"])) % 360
    if angle % 90:
        raise TrialError(f"{reference['name']} is turned by {reference['angle']} degrees")
    x, y = (round(value * scale) for value in reference["xy"])
    corners = []
    for corner_x, corner_y in ((0, 0), (master.getWidth(), master.getHeight())):
        if reference["reflect"]:
            corner_y = -corner_y
        for _ in range(angle // 90):
            corner_x, corner_y = -corner_y, corner_x
        corners.append((x + corner_x, y + corner_y))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# SPACING
def read_spacing_tables(path, layers):
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if not match:
            raise TrialError(f"{layer} not in {path}")
        statements = [" ".join(part.split()) for part in re.sub(r"#.*", "", match.group(1)).split(";")]
        rules = [statement for statement in statements if statement.startswith("SPACING")]
        if len(rules) != 1 or not rules[0].startswith("SPACINGTABLE PARALLELRUNLENGTH"):
            raise TrialError(f"{path}: spacing rules of {layer} not read: {rules}")
        words = rules[0].split()[2:]
        split = words.index("WIDTH")
        lengths = [float(value) for value in words[:split]]
        rows = []
        for row in " ".join(words[split:]).split("WIDTH")[1:]:
            values = [float(value) for value in row.split()]
            if len(values) != len(lengths) + 1:
                raise TrialError(f"{path}: spacing row of {layer}: {row}")
            rows.append((values[0], values[1:]))
        tables[layer] = (lengths, rows)
    return tables


# A row or column applies from its own width or run upwards.
def spacing(table, width, run):
    lengths, rows = table
    values = rows[0][1]
    for row_width, row_values in rows:
        if width >= row_width - 1e-9:
            values = row_values
    column = 0
    for index, length in enumerate(lengths):
        if run >= length - 1e-9:
            column = index
    return values[column]


# CROSSINGS
def orientation(first, second, third):
    value = (second[0] - first[0]) * (third[1] - first[1]) - (second[1] - first[1]) * (third[0] - first[0])
    return (value > 0) - (value < 0)


def within(first, second, point):
    return (min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
            and min(first[1], second[1]) <= point[1] <= max(first[1], second[1]))


def segments_meet(first, second):
    (start, end), (other_start, other_end) = first, second
    sides = (orientation(start, end, other_start), orientation(start, end, other_end),
             orientation(other_start, other_end, start), orientation(other_start, other_end, end))
    if sides[0] != sides[1] and sides[2] != sides[3]:
        return True
    return ((sides[0] == 0 and within(start, end, other_start)) or (sides[1] == 0 and within(start, end, other_end))
            or (sides[2] == 0 and within(other_start, other_end, start))
            or (sides[3] == 0 and within(other_start, other_end, end)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/integration/trial")
    parser.add_argument("--period", type=float, default=CLOCK_PERIOD, help="core_clk period in ns")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    # INPUTS
    views = args.views
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    files = {
        "abstract": os.path.join(views, "garwolin_vdi.lef"),
        "layout": os.path.join(views, "garwolin_vdi.gds"),
        "netlist": os.path.join(views, "garwolin_vdi.v"),
        "slow": os.path.join(views, "lib", "garwolin_vdi_slow.lib"),
        "fast": os.path.join(views, "lib", "garwolin_vdi_fast.lib"),
        "pin order": os.path.join(views, "pin_order"),
        "track grid": os.path.join(views, "rules", "track_grid.tcl"),
        "summary": os.path.join(views, "summary.txt"),
        "tech": os.path.join(platform, "lef", "sg13g2_tech.lef"),
        "layer map": os.path.join(platform, "sg13g2.map"),
    }
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise TrialError("missing " + ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    with open(files["summary"]) as handle:
        summary = handle.read()
    source = re.search(r"^database (\S+)$", summary, re.M)
    print(f"views: {views}, written from {source.group(1) if source else 'a database the summary does not name'}")

    names, pitch = read_pin_order(files["pin order"])
    report("pin order", [], f"{len(names)} pins at {pitch:.2f} um pitch")

    # ABSTRACT AND MODELS
    # The Liberty models are read ahead of the abstract, or OpenROAD marks
    # the cell dont-use for want of a LEF master.
    tcl(f"read_lef {files['tech']}")
    tcl("define_corners slow fast")
    tcl(f"read_liberty -corner slow {files['slow']}")
    tcl(f"read_liberty -corner fast {files['fast']}")
    tcl(f"read_lef {files['abstract']}")
    tcl(f"source {files['track grid']}")
    master = find_master("garwolin_vdi")
    if master is None or not master.isBlock():
        raise TrialError(f"{files['abstract']} holds no block macro garwolin_vdi")
    if tuple(master.getOrigin()) != (0, 0):
        raise TrialError(f"garwolin_vdi has its origin at {master.getOrigin()}")
    width = master.getWidth()
    height = master.getHeight()
    directions = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}

    bottom = collections.defaultdict(list)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() == 0:
                    bottom[mterm.getName()].append(box)
    if not bottom:
        raise TrialError("the abstract has no pin on its bottom edge")
    first = min((box for boxes in bottom.values() for box in boxes), key=lambda box: box.xMin())
    layer = first.getTechLayer().getName()

    # TEST FLOORPLAN
    # The receiver's first pin faces the leftmost bottom pin of the block,
    # and the others follow at the pitch of the file.
    pitch_x = dbu(float(tcl("set track_grid::pitch_x")))
    pitch_y = dbu(float(tcl("set track_grid::pitch_y")))
    origin_x = dbu(MARGIN)
    origin_y = dbu(MARGIN)
    if origin_x % pitch_x or origin_y % pitch_y:
        raise TrialError(f"block origin {MARGIN} um is off the track grid of {um(pitch_x)} x {um(pitch_y)} um")
    die_width = width + 2 * origin_x
    die_height = height + 2 * origin_y
    pin_width = first.xMax() - first.xMin()
    pin_depth = first.yMax() - first.yMin()
    start = origin_x + (first.xMin() + first.xMax()) // 2
    connected = [name for name in names if name in directions]

    floorplan = os.path.join(args.out, f"{TOP}.def")
    with open(floorplan, "w") as handle:
        handle.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {TOP} ;\n')
        handle.write(f"UNITS DISTANCE MICRONS {tech.getDB().getTech().getDbUnitsPerMicron()} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")
        handle.write(f"COMPONENTS 1 ;\n- {INSTANCE} garwolin_vdi + FIXED ( {origin_x} {origin_y} ) N ;\nEND COMPONENTS\n")
        handle.write(f"PINS {len(names)} ;\n")
        for index, name in enumerate(names):
            handle.write(f"- {name} + NET {name} + DIRECTION {directions.get(name, 'INPUT')} + USE SIGNAL\n"
                         f"  + PORT + LAYER {layer} ( {-(pin_width // 2)} 0 ) ( {pin_width - pin_width // 2} {pin_depth} )"
                         f" + FIXED ( {start + index * dbu(pitch)} 0 ) N ;\n")
        handle.write(f"END PINS\nNETS {len(connected)} ;\n")
        for name in connected:
            handle.write(f"- {name} ( PIN {name} ) ( {INSTANCE} {name} ) ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    tcl(f"read_def {floorplan}")

    block = openroad.get_db_block()
    instance = block.findInst(INSTANCE)
    if instance is None or instance.getMaster().getName() != "garwolin_vdi":
        raise TrialError(f"{floorplan} did not place {INSTANCE}")
    report("floorplan", [], f"die {um(die_width):.2f} x {um(die_height):.2f} um, block at "
           f"({um(origin_x):.2f}, {um(origin_y):.2f}) R0, {len(names)} receiver pins on {layer} below it, "
           f"{len(connected)} nets")

    # CROSSINGS
    # A connection runs from the top of the receiver pin to the bottom of the
    # block pin of the same name.
    segments = {}
    for name in connected:
        bterm = block.findBTerm(name)
        iterm = instance.findITerm(name)
        if bterm is None or iterm is None:
            raise TrialError(f"{floorplan} did not connect {name}")
        receiver = bterm.getBBox()
        pin = iterm.getBBox()
        segments[name] = (((receiver.xMin() + receiver.xMax()) // 2, receiver.yMax()),
                          ((pin.xMin() + pin.xMax()) // 2, pin.yMin()))
    problems = []
    for index, name in enumerate(connected):
        for other in connected[index + 1:]:
            if segments_meet(segments[name], segments[other]):
                problems.append(f"{name} crosses {other}")
    report("crossings", problems, f"none of {len(segments)} straight connections cross")

    # ALIGNMENT
    technology = tech.getDB().getTech()
    tolerance = technology.getManufacturingGrid() if technology.hasManufacturingGrid() else 0
    problems = []
    for name in names:
        if name not in bottom:
            problems.append(f"{name} is no pin on the bottom edge of the block")
    for name in bottom:
        if name not in names:
            problems.append(f"bottom pin {name} is not in the pin order")
    worst = 0
    for name in connected:
        if len(bottom.get(name, [])) != 1:
            continue
        (receiver_x, _), (pin_x, _) = segments[name]
        worst = max(worst, abs(pin_x - receiver_x))
        pin_layer = bottom[name][0].getTechLayer().getName()
        receiver_layer = block.findBTerm(name).getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if abs(pin_x - receiver_x) > tolerance:
            problems.append(f"{name} is {um(pin_x - receiver_x):+.3f} um from its receiver pin")
        if pin_layer != receiver_layer:
            problems.append(f"{name} is on {pin_layer}, its receiver pin on {receiver_layer}")
    for name, boxes in bottom.items():
        if len(boxes) != 1:
            problems.append(f"{name} has {len(boxes)} shapes on the bottom edge")
    report("alignment", problems, f"{len(segments)} bottom pins on {layer} line up with the receiver at "
           f"{pitch:.2f} um, largest offset {um(worst):.3f} um (tolerance {um(tolerance):.3f} um)")

    # MACROS
    # The macros are the cells with a LEF of their own in the platform. Their
    # outlines come from the GDS, since the abstract does not show them.
    macro_names = {name[:-4] for name in os.listdir(os.path.join(platform, "lef")) if name.endswith(".lef")}
    forbidden = set()
    with open(files["layer map"]) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "TopMetal2":
                forbidden.add(int(words[2]))
    if not forbidden:
        raise TrialError(f"TopMetal2 is not in {files['layer map']}")
    meters, references, on_top_metal = read_layout(files["layout"], "garwolin_vdi", macro_names, forbidden)
    placed = collections.Counter(reference["name"] for reference in references)
    listed = collections.Counter()
    with open(files["netlist"]) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] in macro_names:
                listed[words[0]] += 1
    for name in placed:
        tcl(f"read_lef {os.path.join(platform, 'lef', name + '.lef')}")
    scale = meters * 1e6 * technology.getDbUnitsPerMicron()
    macros = []
    for reference in references:
        macro = find_master(reference["name"])
        if macro is None or not macro.isBlock():
            raise TrialError(f"{reference['name']} is no block macro")
        macros.append(outline(reference, macro, scale))

    # RESERVED TRACKS
    # A chip wire on a reserved track must keep the spacing table of its
    # layer to every shape of the abstract, at the width of the wider of the
    # two and their run side by side. Over a macro Metal4 is the macro's.
    reserved_layers = tcl("set track_grid::reserved_layers").split()
    half = dbu(float(tcl("set track_grid::track_wire"))) // 2
    tables = read_spacing_tables(files["tech"], reserved_layers)
    problems = []
    if placed != listed:
        problems.append(f"macros in the GDS {dict(placed)}, in the netlist {dict(listed)}")
    for box in macros:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            problems.append(f"macro outline {box_text(box)} leaves the block")
    counts = []
    for name in reserved_layers:
        vertical = technology.findLayer(name).getDirection() == "VERTICAL"
        extent = width if vertical else height
        period = dbu(float(tcl(f"track_grid::reserved_period {name}")))
        lines = {dbu(float(value)) for value in tcl(f"track_grid::reserved_lines {name} 0 {um(extent)}").split()}
        reach = half + dbu(max(max(values) for _, values in tables[name][1]))
        closed = set()
        for box in shapes_on(master, name):
            if name == "Metal4" and any(box[0] >= macro[0] and box[1] >= macro[1] and box[2] <= macro[2]
                                        and box[3] <= macro[3] for macro in macros):
                continue
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            run = box[3] - box[1] if vertical else box[2] - box[0]
            wider = max(min(box[2] - box[0], box[3] - box[1]), 2 * half)
            needed = dbu(spacing(tables[name], um(wider), um(run)))
            for index in range(math.floor((low - reach) / period), math.ceil((high + reach) / period) + 1):
                centre = index * period
                if centre not in lines:
                    continue
                gap = max(low - (centre + half), (centre - half) - high)
                if gap < needed:
                    closed.add(centre)
                    where = "lies on" if gap < 0 else f"is {um(gap):.3f} um from"
                    problems.append(f"{name} shape {box_text(box)} {where} the reserved track at "
                                    f"{um(centre):.2f} um, needs {um(needed):.2f} um")
        counts.append(f"{name} {len(lines) - len(closed)} of {len(lines)}")
    tracks = ", ".join(counts)
    report("reserved tracks", problems, f"{tracks} open to a {um(2 * half):.2f} um chip wire, "
           f"Metal4 over {len(macros)} macros excepted", f"{tracks} open, ")

    # TOPMETAL2
    problems = []
    abstract = shapes_on(master, "TopMetal2")
    if abstract:
        problems.append(f"{len(abstract)} shapes in the abstract, first {box_text(abstract[0])}")
    for structure, count in on_top_metal.items():
        problems.append(f"{count} elements on GDS layer {min(forbidden)} in {structure}")
    report("TopMetal2", problems, "no shape in the abstract or the GDS")

    # TIMING
    # The budgets count from the block's mean clock arrival, which the views
    # summary gives for each corner. The clock at the block pin starts at
    # zero, so the arrival is added to each delay.
    arrival = {}
    for corner in ("slow", "fast"):
        match = re.search(rf"^mean clock arrival {corner} core_clk: ([0-9.]+) ns$", summary, re.M)
        if not match:
            raise TrialError(f"{files['summary']} gives no mean arrival of core_clk at the {corner} corner")
        arrival[corner] = float(match.group(1))
    pixel = sorted(name for name, direction in directions.items() if name.startswith("pix_") and direction == "INPUT")
    result = sorted(name for name, direction in directions.items() if name.startswith("res_") and direction == "OUTPUT")
    if not pixel or not result:
        raise TrialError("the abstract has no pixel input or no result output")

    tcl(f"create_clock -name core_clk -period {args.period} [get_ports core_clk]")
    tcl(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [get_clocks core_clk]")
    tcl(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [get_clocks core_clk]")
    # With an ideal clock OpenSTA takes the model's clock tree path off every
    # arc, and in a two-corner session it takes the first corner's value. A
    # propagated clock keeps the arcs as written.
    tcl("set_propagated_clock [get_clocks core_clk]")
    tcl("set pixel_ports [get_ports -quiet {" + " ".join(name for name in pixel if name in connected) + "}]")
    tcl("set result_ports [get_ports -quiet {" + " ".join(name for name in result if name in connected) + "}]")
    tcl(f"set_input_delay -clock core_clk -max {arrival['slow'] + PIXEL_BUDGET:.3f} $pixel_ports")
    tcl(f"set_input_delay -clock core_clk -min {arrival['fast']:.3f} $pixel_ports")
    tcl(f"set_output_delay -clock core_clk -max {RESULT_BUDGET - arrival['slow']:.3f} $result_ports")
    tcl(f"set_output_delay -clock core_clk -min {-arrival['fast']:.3f} $result_ports")
    tcl(f"set_load {RESULT_LOAD} $result_ports")
    tcl("""proc trial_slacks {side ports delay scene} {
        set lines {}
        foreach path [find_timing_paths -$side $ports -path_delay $delay -scenes $scene \\
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]
            lappend lines "[get_full_name $pin] [get_property $path slack]"
        }
        return [join $lines "\\n"]
    }""")

    timing = (
        ("pixel setup", "from", "$pixel_ports", "max", "slow", pixel,
         f"inputs arriving {PIXEL_BUDGET} ns after"),
        ("result setup", "to", "$result_ports", "max", "slow", result,
         f"outputs needed {RESULT_BUDGET} ns before the next edge at"),
        ("pixel hold", "from", "$pixel_ports", "min", "fast", pixel, "inputs changing at"),
        ("result hold", "to", "$result_ports", "min", "fast", result, "outputs held until"),
    )
    for name, side, ports, delay, corner, expected, meaning in timing:
        slacks = {}
        for line in tcl(f"trial_slacks {side} {ports} {delay} {corner}").splitlines():
            port, value = line.split()
            slacks[port] = min(float(value), slacks.get(port, math.inf))
        problems = [f"{port} has no {delay} path" for port in expected if port not in slacks]
        problems += [f"{port} slack {slack:.3f} ns" for port, slack in sorted(slacks.items(), key=lambda item: item[1])
                     if slack < 0]
        worst = min(slacks, key=slacks.get) if slacks else None
        report(name, problems, f"{len(slacks)} ports at the {corner} corner, {meaning} the mean clock arrival "
               f"({arrival[corner]:.3f} ns), worst slack {slacks.get(worst, math.nan):.3f} ns at {worst}")

    with open(os.path.join(args.out, "faults.txt"), "w") as handle:
        handle.write("".join(fault + "\n" for fault in faults))


try:
    main()
except Exception as error:
    traceback.print_exc()
    message = str(error) if isinstance(error, TrialError) else f"{type(error).__name__}: {error}"
    print(f"INTEGRATION FAIL: {message}", flush=True)
    sys.exit(1)

failed = [name for name, passed in checks if not passed]
if failed:
    print(f"INTEGRATION FAIL: {', '.join(failed)}", flush=True)
    sys.exit(1)
print("INTEGRATION PASS", flush=True)
