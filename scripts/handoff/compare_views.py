import argparse
import collections
import difflib
import glob
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

TOLERANCE = 0.01  # of the earlier release's figure
SHOWN = 40        # moved figures printed, the rest go to the file


class CompareError(Exception):
    pass


def summary_database(views):
    path = os.path.join(views, "summary.txt")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("database "):
                    return line.split(None, 1)[1].strip()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    raise CompareError(f"{path} names no database")


# ABSTRACT
def read_lef(path):
    """Size and {pin: (direction, use, other statements, shapes)} of the one macro."""
    size = None
    pins = {}
    macros = 0
    pin = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros += 1
            elif pin is None:
                if keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise CompareError(f"{path} line {number}: cannot read {line.strip()!r}")
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    if pin in pins:
                        raise CompareError(f"{path} line {number}: pin {pin} stands twice")
                    pins[pin] = {"direction": None, "use": None, "other": [], "shapes": []}
                    layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif keyword in ("PORT", "END"):
                layer = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise CompareError(f"{path} line {number}: {keyword} without a layer")
                try:
                    shape = (layer, keyword) + tuple(round(float(value), 4) for value in words[1:])
                except ValueError:
                    raise CompareError(f"{path} line {number}: cannot read {line.strip()!r}")
                pins[pin]["shapes"].append(shape)
            else:
                pins[pin]["other"].append(" ".join(words))
    if macros != 1:
        raise CompareError(f"{path}: {macros} macros, expected one")
    if size is None:
        raise CompareError(f"{path}: no SIZE")
    if pin is not None:
        raise CompareError(f"{path}: pin {pin} is not closed")
    for record in pins.values():
        record["shapes"].sort()
        record["other"].sort()
    return size, pins


def shape_text(shapes):
    return ", ".join(f"{shape[0]} ({' '.join(f'{value:g}' for value in shape[2:])})" for shape in shapes)


def compare_pins(old_path, new_path):
    old_size, old_pins = read_lef(old_path)
    new_size, new_pins = read_lef(new_path)
    faults = []
    if old_size != new_size:
        faults.append(f"size {new_size[0]:g} x {new_size[1]:g} um, release 1.1 {old_size[0]:g} x {old_size[1]:g} um")
    size_line = f"{old_size[0]:g} x {old_size[1]:g} um"

    pin_faults = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            pin_faults.append(f"{name} is missing")
            continue
        if name not in old_pins:
            pin_faults.append(f"{name} is new")
            continue
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use", "other"):
            if old[key] != new[key]:
                pin_faults.append(f"{name} {key} {new[key]}, release 1.1 {old[key]}")
        if old["shapes"] != new["shapes"]:
            pin_faults.append(f"{name} shapes {shape_text(new['shapes'])}, release 1.1 {shape_text(old['shapes'])}")
    return faults, size_line, pin_faults, len(old_pins)


# PIN ORDER
def compare_pin_order(old_path, new_path):
    try:
        old = open(old_path).read().splitlines()
        new = open(new_path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read the pin order: {error}")
    ports = sum(1 for line in old if line.strip() and not line.startswith("#"))
    if old == new:
        return [], ports
    diff = difflib.unified_diff(old, new, "release 1.1", "new", lineterm="", n=0)
    return [line for line in diff if not line.startswith(("---", "+++"))], ports


# OUTLINE
def outline(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise CompareError(f"cannot read {path}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    areas = {}
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        areas[name] = tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return areas


def box_text(box):
    return f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um"


# LIBERTY
def timing_figures(path):
    """Ports, arcs and {(port, arc..., table): (index, values)} of one model."""
    _, cell = liberty.single_cell(path)
    ports = liberty.pins(cell)
    arcs = set()
    figures = {}
    for name, pin in ports.items():
        if "capacitance" in pin.attributes:
            figures[(name, "capacitance")] = ((), [float(pin.attributes["capacitance"])])
        seen = collections.Counter()
        for timing in pin.find("timing"):
            arc = (name, timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
            seen[arc] += 1
            arc += (seen[arc],)
            arcs.add(arc)
            for table in timing.groups:
                index = tuple(tuple(liberty.numbers(table.complex[key][0]))
                              for key in ("index_1", "index_2") if key in table.complex)
                values = liberty.numbers(table.complex["values"][0]) if "values" in table.complex else []
                figures[arc + (table.kind,)] = (index, values)
    return set(ports), arcs, figures


def arc_text(key):
    port, related, kind, sense, when, count = key[:6]
    text = f"{port} {kind}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if count > 1:
        text += f" #{count}"
    return text


def figure_text(key):
    if key[1] == "capacitance":
        return f"{key[0]} capacitance"
    return f"{arc_text(key)} {key[6]}"


def compare_model(old_path, new_path):
    old_ports, old_arcs, old_figures = timing_figures(old_path)
    new_ports, new_arcs, new_figures = timing_figures(new_path)
    missing = [f"port {name}" for name in sorted(old_ports - new_ports)]
    missing += [f"arc {arc_text(arc)}" for arc in sorted(old_arcs - new_arcs) if arc[0] in new_ports]
    missing += [f"table {figure_text(key)}" for key in sorted(old_figures)
                if key not in new_figures and (len(key) == 2 or key[:6] in new_arcs) and key[0] in new_ports]
    added = [f"port {name}" for name in sorted(new_ports - old_ports)]
    added += [f"arc {arc_text(arc)}" for arc in sorted(new_arcs - old_arcs)]

    moved = []
    compared = 0
    largest = None
    for key, (index, values) in sorted(old_figures.items()):
        if key not in new_figures:
            continue
        new_index, new_values = new_figures[key]
        if new_index != index or len(new_values) != len(values):
            moved.append((float("inf"), key, "other table axes", None, None, None))
            continue
        unit = "pF" if key[1] == "capacitance" else "ns"
        worst = None
        for position, (old, new) in enumerate(zip(values, new_values)):
            compared += 1
            change = new - old
            relative = abs(change) / abs(old) if old else (0.0 if change == 0 else float("inf"))
            if worst is None or (relative, abs(change)) > (worst[0], abs(worst[3])):
                worst = (relative, old, new, change, position)
        if worst is None:
            continue
        relative, old, new, change, position = worst
        if unit == "ns" and (largest is None or abs(change) > abs(largest[3])):
            largest = (relative, key, old, change, unit)
        if abs(change) > TOLERANCE * abs(old):
            where = f" at index {position}" if len(values) > 1 else ""
            moved.append((relative, key, f"{old:.5f} to {new:.5f} {unit}{where}", change, unit, old))
    return {"ports": len(old_ports), "arcs": len(old_arcs), "figures": compared, "missing": missing,
            "added": added, "moved": moved, "largest": largest}


def percent(relative):
    return "from zero" if relative == float("inf") else f"{relative:.1%}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", default="build/views", help="views of release 1.1")
    parser.add_argument("--new", default="build/result_count/views")
    parser.add_argument("--out", default="build/result_count/compare")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    faults = []

    def verdict(name, problems, detail):
        if problems:
            faults.append(name)
            count = len(problems)
            print(f"{name} FAIL: {count} difference{'' if count == 1 else 's'}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
        else:
            print(f"{name} PASS: {detail}")

    try:
        old_database = summary_database(args.old)
        new_database = summary_database(args.new)
    except CompareError as error:
        print(f"COMPARE FAIL: {error}")
        return 1
    print(f"views: release 1.1 {args.old} from {old_database}")
    print(f"views: new {args.new} from {new_database}")

    # ABSTRACT, PIN ORDER, OUTLINE
    try:
        size_faults, size_line, pin_faults, pin_count = compare_pins(
            os.path.join(args.old, "garwolin_vdi.lef"), os.path.join(args.new, "garwolin_vdi.lef"))
        verdict("size", size_faults, size_line)
        verdict("pins", pin_faults, f"{pin_count} pins equal in name, direction, use, layer and shape")
    except CompareError as error:
        verdict("pins", [str(error)], "")
    try:
        order_faults, ports = compare_pin_order(os.path.join(args.old, "pin_order"), os.path.join(args.new, "pin_order"))
        verdict("pin order", order_faults, f"{ports} ports in the same order and pitch")
    except CompareError as error:
        verdict("pin order", [str(error)], "")
    try:
        old_outline = outline(old_database)
        new_outline = outline(new_database)
        problems = [f"{name} {box_text(new_outline[name])}, release 1.1 {box_text(old_outline[name])}"
                    for name in ("die", "core") if old_outline[name] != new_outline[name]]
        verdict("outline", problems, f"die {box_text(old_outline['die'])}, core {box_text(old_outline['core'])}")
    except CompareError as error:
        verdict("outline", [str(error)], "")

    # LIBERTY
    # Only a lost port, arc or corner fails. A moved figure is printed.
    old_models = sorted(glob.glob(os.path.join(args.old, "lib", "*.lib")))
    if not old_models:
        verdict("liberty", [f"no model in {args.old}/lib"], "")
    missing = []
    moved = []
    print(f"{'model':<30} {'ports':>5} {'arcs':>5} {'figures':>8} {'moved':>6}  largest change")
    for old_path in old_models:
        model = os.path.basename(old_path)[:-len(".lib")]
        new_path = os.path.join(args.new, "lib", os.path.basename(old_path))
        if not os.path.exists(new_path):
            missing.append(f"{model}: the model is missing")
            continue
        try:
            result = compare_model(old_path, new_path)
        except (OSError, liberty.LibertyError, KeyError, ValueError) as error:
            missing.append(f"{model}: cannot read: {error}")
            continue
        missing += [f"{model}: {item} is missing" for item in result["missing"]]
        for item in result["added"][:5]:
            print(f"note: {model}: {item} is new")
        moved += [(model,) + entry for entry in result["moved"]]
        largest = result["largest"]
        if largest is None or largest[3] == 0:
            change = "none"
        else:
            change = (f"{largest[3]:+.5f} {largest[4]} ({percent(largest[0])}) "
                      f"{figure_text(largest[1])}")
        print(f"{model:<30} {result['ports']:>5} {result['arcs']:>5} {result['figures']:>8} "
              f"{len(result['moved']):>6}  {change}")

    moved.sort(key=lambda entry: (-abs(entry[4]) if entry[4] is not None else float("-inf"), entry[0], entry[2]))
    with open(os.path.join(args.out, "liberty_moved.tsv"), "w") as handle:
        handle.write("model\tfigure\tchange\trelative\tvalues\n")
        for model, relative, key, values, change, unit, _ in moved:
            change_text = "" if change is None else f"{change:+.5f} {unit}"
            relative_text = "" if change is None else percent(relative)
            handle.write(f"{model}\t{figure_text(key)}\t{change_text}\t{relative_text}\t{values}\n")
    if moved:
        print(f"figures moved by more than {TOLERANCE:.0%} of release 1.1, largest first:")
        for model, relative, key, values, change, unit, _ in moved[:SHOWN]:
            change_text = "" if change is None else f"{change:+.5f} {unit} ({percent(relative)}), "
            print(f"  {model} {figure_text(key)}: {change_text}{values}")
        if len(moved) > SHOWN:
            print(f"  ... and {len(moved) - SHOWN} more in {args.out}/liberty_moved.tsv")
    if old_models:
        verdict("liberty", missing, f"{len(old_models)} models with every port, arc and table of release 1.1, "
                                    f"{len(moved)} figures moved by more than {TOLERANCE:.0%}")

    if faults:
        print(f"COMPARE FAIL: {', '.join(faults)}")
        return 1
    print("COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
