import argparse
import csv
import fnmatch
import glob
import hashlib
import json
import os
import re
import sys

import odb


class NotesError(Exception):
    pass


# PIN ROWS
# first pin, last pin and a note for each row of the pin table. A row takes
# every pin between its first and last along their edge.
PIN_ROWS = [
    ("pix_data[0]", "pix_data[47]", "lanes 0 to 3"),
    ("pix_valid", "pix_tag[11]", ""),
    ("pix_data[48]", "pix_data[95]", "lanes 4 to 7"),
    ("core_rst_n", "core_rst_n", ""),
    ("res_valid", "res_data[63]", ""),
    ("ahb_hclk", "ahb_hsize[2]", ""),
    ("ahb_haddr[0]", "ahb_haddr[15]", ""),
    ("ahb_hwdata[0]", "ahb_hwdata[31]", ""),
    ("ahb_hreadyout", "ahb_hresp", ""),
    ("ahb_hrdata[0]", "ahb_hrdata[31]", ""),
    ("test_mode", "scan_en", ""),
    ("scan_in[0]", "scan_in[7]", ""),
    ("scan_out[0]", "scan_out[7]", ""),
]
EDGES = ["bottom", "left", "right", "top"]

# PORT GROUPS
# label, modes, direction, patterns, ports left out
PORT_GROUPS = [
    ("pixel inputs", ["func"], "INPUT", ["pix_*"], []),
    ("result outputs", ["func"], "OUTPUT", ["res_*"], []),
    ("AHB inputs", ["func"], "INPUT", ["ahb_*"], ["ahb_hclk", "ahb_hresetn"]),
    ("``ahb_hresetn``", ["func"], "INPUT", ["ahb_hresetn"], []),
    ("AHB outputs", ["func"], "OUTPUT", ["ahb_*"], []),
    ("``scan_in``", ["shift"], "INPUT", ["scan_in*"], []),
    ("``scan_out``", ["shift"], "OUTPUT", ["scan_out*"], []),
    ("``core_rst_n`` (9.5 ns bound)", ["func", "shift"], "INPUT", ["core_rst_n"], []),
]

# Scan data passes these unchanged between two flops of a chain. The delay
# cells (dlygate) share their prefix with the latches (dlh, dll).
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
LATCH = re.compile(r"^sg13g2_dl[hl]")


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            marker = "*" if index == 0 else " "
            lines.append(f"   {marker} - {cell}".rstrip())
    return "\n".join(lines)


# ABSTRACT
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword in ("DIRECTION", "USE") and section == "pin":
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs") and len(words) == 5:
                box = tuple(float(word) for word in words[1:])
                if section == "port":
                    pin["shapes"].append((layer,) + box)
                else:
                    obstructions[layer] = obstructions.get(layer, 0) + 1
            elif keyword == "END":
                if section == "port":
                    section = "pin"
                elif section in ("pin", "obs"):
                    section = None
            elif section is not None or keyword not in (
                    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS"):
                raise NotesError(f"{path} line {line_number}: cannot read {line.strip()!r}")
    if size is None or not pins:
        raise NotesError(f"{path} has no macro size or no pins")
    return size, pins, obstructions


def edge_of(box, size):
    x1, y1, x2, y2 = box
    sides = [side for side, touches in (("left", x1 == 0), ("right", x2 == size[0]),
                                        ("bottom", y1 == 0), ("top", y2 == size[1])) if touches]
    if len(sides) != 1:
        return None
    return sides[0]


def bit_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def describe(names):
    runs = []
    for name in names:
        bus, bit = bit_of(name)
        if runs and bit is not None and runs[-1][0] == bus and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
        else:
            runs.append([bus, bit, bit])
    parts = []
    for bus, low, high in runs:
        if low is None:
            parts.append(f"``{bus}``")
        elif low == high:
            parts.append(f"``{bus}[{low}]``")
        else:
            parts.append(f"``{bus}[{high}:{low}]``")
    return ", ".join(parts)


def pitch_text(centres, digits=2):
    if len(centres) < 2:
        return ""
    steps = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
    if len(steps) == 1:
        return number(steps[0], digits)
    return f"{number(steps[0], digits)} to {number(steps[-1], digits)}"


def pin_table(run, size, pins):
    edges = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise NotesError(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
        layer, *box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            raise NotesError(f"pin {name} does not touch exactly one edge of the die")
        centre = (box[0] + box[2]) / 2 if edge in ("bottom", "top") else (box[1] + box[3]) / 2
        edges[edge].append((centre, name, layer))
    for edge in edges:
        edges[edge].sort()

    rows = []
    covered = set()
    for first, last, note in PIN_ROWS:
        places = {name: (edge, index) for edge in EDGES for index, (_, name, _) in enumerate(edges[edge])}
        for name in (first, last):
            if name not in places:
                raise NotesError(f"pin {name} of the pin rows is not in the abstract")
        (edge, start), (last_edge, end) = places[first], places[last]
        if edge != last_edge or end < start:
            raise NotesError(f"pins {first} to {last} do not run along one edge in order")
        members = edges[edge][start:end + 1]
        names = [name for _, name, _ in members]
        if covered & set(names):
            raise NotesError(f"row {first} to {last} overlaps another row")
        covered.update(names)
        centres = [centre for centre, _, _ in members]
        layers = ", ".join(sorted({layer for _, _, layer in members}))
        ports = describe(names) + (f" ({note})" if note else "")
        last_text = number(centres[-1]) if len(centres) > 1 else ""
        rows.append((EDGES.index(edge), start, [f"{edge}, {layers}", ports, str(len(names)),
                                                number(centres[0]), last_text, pitch_text(centres)]))
    left_out = sorted(name for edge in EDGES for _, name, _ in edges[edge] if name not in covered)
    if left_out:
        raise NotesError(f"pins in no row of the pin table: {' '.join(left_out[:10])}")
    rows.sort(key=lambda row: row[:2])
    return list_table(f"Pins in the abstract of {run}", [12, 46, 9, 11, 11, 11],
                      ["edge, layer", "ports", "pins", "first (um)", "last (um)", "pitch (um)"],
                      [row[2] for row in rows])


def supply_table(run, pins):
    rows = []
    layers = set()
    for name, pin in pins.items():
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        centres = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if y2 - y1 <= x2 - x1:
                raise NotesError(f"{name} has a shape on {layer} that is not a vertical stripe")
            layers.add(layer)
            centres.append((x1 + x2) / 2)
        centres.sort()
        rows.append((centres[0], [name, str(len(centres)), number(centres[0], 1), number(centres[-1], 1),
                                  pitch_text(centres, 1)]))
    if not rows:
        raise NotesError("the abstract has no supply pins")
    if len(layers) != 1:
        raise NotesError(f"supply stripes on {', '.join(sorted(layers))}, expected one layer")
    rows.sort()
    return list_table(f"Supply stripes in the abstract of {run}", [16, 16, 22, 22, 24],
                      ["net", "stripes", "first centre x (um)", "last centre x (um)", "pitch (um)"],
                      [row[1] for row in rows])


# IR DROP
def ir_table(run, signoff):
    fields = {
        "supply": r"^Supply voltage\s*:\s*(\S+) V",
        "worst": r"^Worstcase IR drop\s*:\s*(\S+) V",
        "average": r"^Average IR drop\s*:\s*(\S+) V",
        "percent": r"^Percentage drop\s*:\s*(\S+) %",
    }
    logs = sorted(glob.glob(os.path.join(signoff, "ir", "*.log")))
    if not logs:
        raise NotesError(f"no IR report in {signoff}/ir")
    rails = {}
    for path in logs:
        with open(path) as file:
            text = file.read()
        found = {}
        for key, pattern in fields.items():
            match = re.search(pattern, text, re.M)
            if not match:
                raise NotesError(f"{path} gives no {key}")
            found[key] = float(match.group(1))
        rails[os.path.basename(path)[:-4]] = found
    supply = max(found["supply"] for found in rails.values())
    rows = [[rail, number(found["worst"] * 1000), number(found["average"] * 1000), number(found["percent"])]
            for rail, found in sorted(rails.items(), key=lambda item: -item[1]["supply"])]
    return list_table(f"Static IR drop in the sign-off of {run}", [16, 28, 28, 28],
                      ["rail", "worst drop (mV)", "average drop (mV)", f"worst drop (% of {supply:.2f} V)"], rows)


# PORT TIMING
def corner_folder(signoff, mode, role):
    found = glob.glob(os.path.join(signoff, "timing", mode, f"{role}_*"))
    if len(found) != 1:
        raise NotesError(f"{len(found)} {role} corners of mode {mode} in {signoff}/timing")
    return found[0]


def read_slacks(folder):
    path = os.path.join(folder, "sta.tsv")
    slacks = []
    ended = False
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise NotesError(f"{path}: cannot read {line.strip()!r}")
            side, _, is_port, slack, endpoint, startpoint = fields[1:]
            slacks.append((side, is_port == "1", float(slack), endpoint, startpoint))
    if not ended or not slacks:
        raise NotesError(f"{path} is incomplete")
    return slacks


def worst(slacks, side, direction, ports):
    best = None
    for slack_side, is_port, slack, endpoint, startpoint in slacks:
        if slack_side != side:
            continue
        port = endpoint if direction == "OUTPUT" else startpoint
        if (is_port if direction == "OUTPUT" else not is_port) and port in ports:
            if best is None or slack < best[0]:
                best = (slack, port)
    return best


def timing_table(run, signoff, pins):
    slacks = {}
    for mode in ("func", "shift"):
        for role, side in (("slow", "max"), ("fast", "min")):
            slacks[(mode, side)] = read_slacks(corner_folder(signoff, mode, role))
    rows = []
    for label, modes, direction, patterns, left_out in PORT_GROUPS:
        ports = {name for name, pin in pins.items() if pin.get("direction") == direction
                 and pin.get("use") not in ("POWER", "GROUND") and name not in left_out
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        if not ports:
            raise NotesError(f"no port of the abstract in the group {label}")
        cells = []
        for side in ("max", "min"):
            figures = []
            for mode in modes:
                found = worst(slacks[(mode, side)], side, direction, ports)
                if found is None:
                    continue
                text = f"{found[0]:.3f}"
                if len(ports) > 1:
                    text += f" (``{found[1]}``)"
                if len(modes) > 1:
                    text += f" in {mode}"
                figures.append(text)
            if side == "max" and not figures:
                raise NotesError(f"sign-off gives no setup path of the group {label}")
            cells.append(", ".join(figures))
        rows.append([label, ", ".join(modes)] + cells)
    return list_table(f"Port timing in the sign-off of {run}", [24, 10, 33, 33],
                      ["ports", "mode", "worst setup slack, slow (ns)", "worst hold slack, fast (ns)"], rows)


# SCAN CHAINS
def read_chains(path):
    chains = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["clock"]))
    if not chains:
        raise NotesError(f"{path} lists no chain")
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            raise NotesError(f"{path}: chain {chain} has gaps in its positions")
    return chains


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def latches_between(block, earlier, later):
    """Latches on the scan path from flop earlier to the SCD pin of flop later."""
    inst = block.findInst(later)
    if inst is None:
        raise NotesError(f"scan flop {later} is not in the database")
    pin = inst.findITerm("SCD")
    latches = []
    for _ in range(100):
        net = pin.getNet() if pin is not None else None
        source = driver(net) if net is not None else None
        if source is None:
            break
        if source.getName() == earlier:
            return latches
        master = source.getMaster().getName()
        if LATCH.match(master):
            latches.append(source.getName())
            pin = source.findITerm("D")
        elif BUFFER.match(master):
            pin = source.findITerm("A")
        else:
            break
    raise NotesError(f"the scan input of {later} is not driven from {earlier}")


def chains_table(run, chains, block):
    rows = []
    lengths = []
    for chain, flops in sorted(chains.items()):
        groups = []
        for index, (_, instance, clock) in enumerate(flops):
            if groups and groups[-1][0] == clock:
                groups[-1][1] += 1
                continue
            if groups:
                latches = latches_between(block, flops[index - 1][1], instance)
                if len(latches) == 1:
                    groups.append(("the lockup latch", None))
                elif latches:
                    groups.append((f"{len(latches)} latches", None))
            groups.append([clock, 1])
        if len(groups) == 1:
            text = f"``{groups[0][0]}``"
        else:
            parts = [group[0] if group[1] is None else f"{group[1]} ``{group[0]}``" for group in groups]
            text = ", ".join(parts[:-1]) + ", then " + parts[-1]
        lengths.append(len(flops))
        rows.append([str(chain), f"``scan_in[{chain}]``, ``scan_out[{chain}]``", str(len(flops)), text])
    table = list_table(f"Scan chains of {run}", [10, 30, 12, 48], ["chain", "ports", "length", "flops"], rows)
    spread = (max(lengths) - min(lengths)) / min(lengths) * 100
    return table + (f"\n\nThe chains hold {sum(lengths):,} flops, {min(lengths)} to {max(lengths)} a chain, "
                    f"so the longest is {spread:.1f}% longer than the shortest.")


# VIEWS CHECKS
def views_table(run, views, database, lef_obstructions, pins):
    path = os.path.join(views, "summary.txt")
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    if not lines or not re.match(r"^VIEWS (PASS|FAIL)", lines[-1]):
        raise NotesError(f"{path} does not end in VIEWS PASS or VIEWS FAIL")
    named = next((line.split(" ", 1)[1] for line in lines if line.startswith("database ")), None)
    if named is None or os.path.normpath(named) != os.path.normpath(database):
        raise NotesError(f"{path} was written from {named}, not from {database}")

    def matching(pattern):
        found = [match for match in (re.match(pattern, line) for line in lines) if match]
        if not found:
            raise NotesError(f"{path} has no line matching {pattern}")
        return found

    def clocks_quoted(text):
        return re.sub(r"from (\w+)", r"from ``\1``", text)

    def grouped(text):
        return re.sub(r"\d+", lambda match: f"{int(match.group()):,}", text)

    # Abstract and reserved tracks
    lef_result = matching(r"^LEF (PASS|FAIL)")[0].group(1).lower()
    edges = sorted(matching(r"^pins: (\d+) signal ports on (\S+), (\S+) edge"),
                   key=lambda match: EDGES.index(match.group(3)))
    sides = [f"{grouped(match.group(1))} on the {match.group(3)} edge ({match.group(2)})" for match in edges]
    stripes = sorted((match.group(1), match.group(3), match.group(2))
                     for match in matching(r"^pins: (\S+) on (\S+), (\d+) shapes"))
    straps = matching(r"^supply: (\d+) straps on (.+), (\d+) as drawn")[0]
    tracks = matching(r"^tracks: (.+) reserved tracks open to a (\S+) um wire")[0]
    left_out = matching(r"^reserved-track obstructions left out: (\d+)")[0]
    top_shapes = lef_obstructions.get("TopMetal2", 0) + sum(
        1 for pin in pins.values() for shape in pin["shapes"] if shape[0] == "TopMetal2")
    stripe_text = " and ".join(f"{count} {net}" for net, count, _ in stripes)
    stripe_layers = ", ".join(sorted({layer for _, _, layer in stripes}))
    rows = [
        ["abstract", lef_result,
         f"signal pins {', '.join(sides)}, {stripe_text} stripes on {stripe_layers}, "
         f"{top_shapes or 'no'} shapes on TopMetal2, "
         f"{grouped(straps.group(3))} of {grouped(straps.group(1))} {straps.group(2)} straps as drawn"],
        ["reserved tracks", lef_result,
         f"{grouped(tracks.group(1))} open to a {tracks.group(2)} um wire, "
         f"the flow's {grouped(left_out.group(1))} reserved-track obstructions left out"],
    ]

    # Parasitics
    corners = matching(r"^spef (\S+): sign-off extraction")
    mapped = sorted({int(match.group(1)) for match in
                     matching(r"^names found in the database: \d+, rewritten to its escaped '/': (\d+)")})
    unannotated = [int(match.group(1)) for match in matching(r"^drivers without parasitics: (\d+)")]
    partial = [int(match.group(1)) for match in matching(r"^drivers partly annotated: (\d+)")]
    rows.append(["parasitics", "fail" if any(unannotated + partial) else "pass",
                 f"sign-off's extraction at {len(corners)} corners, "
                 f"{' to '.join(grouped(str(count)) for count in mapped)} names mapped a corner, "
                 f"{max(unannotated)} loaded drivers without parasitics and {max(partial)} partly annotated "
                 f"in {len(unannotated)} model sessions"])

    # Liberty and corners by mode
    unread = next((line.split(": ", 1)[1].split() for line in lines
                   if line.startswith("ports that reach no cell: ")), [])
    kinds = {"max_clock_tree_path": "late clock tree path", "min_clock_tree_path": "early clock tree path",
             "rising_edge": "clock to output", "falling_edge": "clock to output"}
    views_seen = []
    mode = None
    for line in lines:
        view = re.match(r"^\S+_(\w+)\.lib: (\d+) pins, (\d+) arcs, (.*)$", line)
        verdict = re.match(r"^LIBERTY (PASS|FAIL): .* (\w+) views$", line)
        ratio = re.match(r"^highest fast to slow ratio ([0-9.]+): (\S+) (\S+) ", line)
        corners_verdict = re.match(r"^CORNERS (PASS|FAIL)", line)
        if view:
            views_seen.append(view)
        elif verdict:
            mode = verdict.group(2)
            arcs = {f"{grouped(view.group(2))} pins and {grouped(view.group(3))} arcs "
                    f"({clocks_quoted(view.group(4))})" for view in views_seen}
            names = ", ".join(view.group(1) for view in views_seen)
            figure = f"{names}: {'; '.join(sorted(arcs))}{' each' if len(arcs) == 1 < len(views_seen) else ''}"
            if unread:
                figure += f", ``{'``, ``'.join(unread)}`` without arcs"
            rows.append([f"Liberty, {mode}", verdict.group(1).lower(), figure])
            views_seen = []
        elif ratio and mode:
            rows.append([f"corners, {mode}", "",
                         f"highest fast to slow ratio {ratio.group(1)}, "
                         f"{kinds.get(ratio.group(3), ratio.group(3))} of ``{ratio.group(2)}``"])
        elif corners_verdict and mode:
            if rows[-1][0] != f"corners, {mode}":
                rows.append([f"corners, {mode}", "", "no table compared"])
            rows[-1][1] = corners_verdict.group(1).lower()
    if not any(row[0].startswith("Liberty") for row in rows) or any(not row[1] for row in rows):
        raise NotesError(f"{path} lacks a Liberty or corner verdict")
    return list_table(f"Checks on the views of {run}", [20, 10, 70], ["check", "result", "figures"], rows)


# RUN
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="notes_tables.py")
    parser.add_argument("--run", required=True, help='the run named in the titles, for example "run 23"')
    parser.add_argument("--database", default="build/flow/results/ihp-sg13g2/garwolin_vdi/eco/6_final.odb")
    parser.add_argument("--signoff", default="build/signoff/garwolin_vdi")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--chains", default="build/scan/chains.tsv")
    parser.add_argument("--traced", default="build/scan/shift/traced_chains.tsv")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    options = parser.parse_args(arguments)

    try:
        # Sign-off's reports must belong to this database.
        with open(os.path.join(options.signoff, "report.json")) as file:
            report = json.load(file)
        recorded = [value for key, value in report.get("inputs", {}).items()
                    if os.path.abspath(key) == os.path.abspath(options.database)]
        if recorded != [digest(options.database)]:
            raise NotesError(f"sign-off in {options.signoff} did not read {options.database}")
        print(f"sign-off verdict {report.get('verdict')} on {options.database}")

        lef = os.path.join(options.views, "garwolin_vdi.lef")
        for later in (lef, options.traced):
            if os.path.getmtime(later) < os.path.getmtime(options.database):
                raise NotesError(f"{later} is older than {options.database}")

        chains = read_chains(options.chains)
        traced = read_chains(options.traced)
        if chains != traced:
            raise NotesError(f"{options.chains} and the chains traced from the database ({options.traced}) differ")

        database = odb.dbDatabase.create()
        odb.read_db(database, options.database)
        block = database.getChip().getBlock()

        size, pins, obstructions = read_lef(lef)
        sections = [
            ("pins", pin_table(options.run, size, pins)),
            ("supplies", supply_table(options.run, pins)),
            ("IR drop", ir_table(options.run, options.signoff)),
            ("port timing", timing_table(options.run, options.signoff, pins)),
            ("scan chains", chains_table(options.run, chains, block)),
            ("views checks", views_table(options.run, options.views, options.database, obstructions, pins)),
        ]
    except (OSError, KeyError, ValueError, NotesError) as error:
        print(f"NOTES TABLES FAIL: {error}")
        return 1

    text = [f".. Generated by scripts/handoff/notes_tables.py from the results of {options.run}.",
            "   Write it again with the script rather than by hand.", ""]
    for name, table in sections:
        text += [f".. {name} table", "", table, "", f".. end of {name} table", ""]
    with open(options.out, "w") as file:
        file.write("\n".join(text))
    print(f"NOTES TABLES: {len(sections)} tables of {options.run} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
