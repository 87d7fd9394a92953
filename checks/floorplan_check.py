import argparse
import re
import sys

import odb

# FLOORPLAN TARGETS
MACRO_ORIENT = {
    "mask0": "R0",
    "mask1": "MY",
    "mask2": "MX",
    "mask3": "R180",
    "acc0": "R0",
    "acc1": "MX",
    "acc2": "MY",
    "acc3": "R180",
}
MACRO_MASTERS = {
    "mask": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "acc": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}
UTIL_RANGE_PCT = (40.0, 70.0)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
PIN_SIDES = [
    (re.compile(r"^(core_|pix_|res_)"), "bottom"),
    (re.compile(r"^ahb_"), "left"),
    (re.compile(r"^(test_mode|scan_)"), "right"),
]
TOP_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

# Cells that pass a value through unchanged, as seen from an SRAM pin
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|dlyb)")
FLOP = re.compile(r"^sg13g2_s?dfrbp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LATCH = re.compile(r"^sg13g2_dl")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^\s*include\s+(\S+)\s*$", line)
            if included:
                settings.update(read_config(included.group(1)))
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_halo(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*variable\s+halo\s+([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"keep-out: no halo in {path}")
    return 0.0


def read_pin_order(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                pins.append(text)
    return pins


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_outline(block):
    core = block.getCoreArea()
    width = um(block, core.dx())
    height = um(block, core.dy())
    ratio = width / height
    print(f"core {width:.2f} x {height:.2f} um, ratio {ratio:.4f}")
    if abs(ratio - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"outline: core ratio {ratio:.4f}, expected {ASPECT}")
    return core


def check_utilisation(block, core):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    core_area = um(block, core.dx()) * um(block, core.dy())
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilisation {utilisation:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if not UTIL_RANGE_PCT[0] <= utilisation <= UTIL_RANGE_PCT[1]:
        fail(f"utilisation: {utilisation:.1f}% outside {UTIL_RANGE_PCT}")


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        match = re.search(r"u_(mask|acc)(\d)", inst.getName())
        if not match:
            fail(f"macro: {inst.getName()} is not one of the planned macros")
            continue
        key = match.group(1) + match.group(2)
        if master.getName() != MACRO_MASTERS[match.group(1)]:
            fail(f"macro: {inst.getName()} is a {master.getName()}")
        macros[key] = inst
    for key in MACRO_ORIENT:
        if key not in macros:
            fail(f"macro: {key} missing")
    return macros


def signal_pin_centre(inst):
    box_x = []
    box_y = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        ok, x, y = iterm.getAvgXY()
        if ok:
            box_x.append(x)
            box_y.append(y)
    return sum(box_x) / len(box_x), sum(box_y) / len(box_y)


def check_macros(block, core, macros):
    centre_y = (core.yMin() + core.yMax()) / 2
    grid = block.getTech().getManufacturingGrid()
    for key, inst in sorted(macros.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        print(f"macro {key} {inst.getMaster().getName()} at ({um(block, box.xMin()):.2f}, {um(block, box.yMin()):.2f}) {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro: {key} is {inst.getPlacementStatus()}, not fixed")
        if orient != MACRO_ORIENT[key]:
            fail(f"macro: {key} orientation {orient}, expected {MACRO_ORIENT[key]}")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"macro: {key} outside the core")
        if grid and (box.xMin() % grid or box.yMin() % grid):
            fail(f"macro: {key} off the manufacturing grid")

        # pin edge horizontal, facing the central band or the shared channel
        pin_x, pin_y = signal_pin_centre(inst)
        macro_centre_y = (box.yMin() + box.yMax()) / 2
        edge_distance = min(pin_y - box.yMin(), box.yMax() - pin_y)
        if edge_distance > block.getDbUnitsPerMicron() * 2:
            fail(f"macro: {key} pins are not on a horizontal edge")
        faces_up = pin_y > macro_centre_y
        if key.startswith("mask"):
            wanted_up = macro_centre_y < centre_y
        else:
            partner = macros.get("acc" + str(int(key[-1]) ^ 1))
            wanted_up = partner is not None and partner.getBBox().yMin() > box.yMin()
        if faces_up != wanted_up:
            fail(f"macro: {key} pin edge faces {'up' if faces_up else 'down'}")

    keys = sorted(macros)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin():
                fail(f"macro: {first} overlaps {second}")


def check_keepouts(block, macros, halo_um):
    halo = int(halo_um * block.getDbUnitsPerMicron())
    zones = []
    for key, inst in macros.items():
        box = inst.getBBox()
        zones.append((key, odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for key, zone in zones:
            if box.xMax() > zone.xMin() and box.xMin() < zone.xMax() and box.yMax() > zone.yMin() and box.yMin() < zone.yMax():
                intruders += 1
                if intruders <= 10:
                    fail(f"keep-out: {inst.getName()} ({master.getName()}) within {halo_um} um of {key}")
                break
    print(f"keep-out {halo_um} um: {intruders} cells inside")
    if intruders > 10:
        fail(f"keep-out: {intruders} cells inside in total")


def check_pins(block, pin_order):
    bottom = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            fail(f"pin: {name} has no shape")
            continue
        side = pin_side(block, bterm)
        wanted = None
        for pattern, pattern_side in PIN_SIDES:
            if pattern.match(name):
                wanted = pattern_side
        if wanted is None:
            fail(f"pin: {name} has no planned side")
        elif side != wanted:
            fail(f"pin: {name} on the {side} edge, expected {wanted}")
        if side == "bottom":
            bottom.append((bterm.getBBox().xMin(), name))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    fail(f"pin: {name} on {FORBIDDEN_LAYER}")
    placed_order = [name for _, name in sorted(bottom)]
    if placed_order != pin_order:
        first = next((i for i, (a, b) in enumerate(zip(placed_order, pin_order)) if a != b), min(len(placed_order), len(pin_order)))
        fail(f"pin order: bottom edge differs from the pin-order file from position {first}")
    print(f"pins: {len(placed_order)} on the bottom edge")


def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        fail("layers: MAX_ROUTING_LAYER not set in the flow configuration")
    elif top != TOP_LAYER and top not in ("Metal5", "Metal4"):
        fail(f"layers: MAX_ROUTING_LAYER is {top}")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    shapes += 1
    if shapes:
        fail(f"layers: {shapes} supply shapes on {FORBIDDEN_LAYER}")
    print(f"layers: top routing layer {top}, {shapes} shapes on {FORBIDDEN_LAYER}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def check_sram_drivers(macros):
    checked = 0
    for key, inst in sorted(macros.items()):
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND", "CLOCK") or mterm.getIoType() != "INPUT":
                continue
            if mterm.getName() in ("A_CLK", "A_BIST_CLK"):
                continue
            net = iterm.getNet()
            if net is None:
                fail(f"sram: {key}/{mterm.getName()} unconnected")
                continue
            driver = driver_of(net)
            hops = 0
            while driver is not None and PASS_THROUGH.match(driver.getInst().getMaster().getName()) and hops < 20:
                upstream = None
                for input_iterm in driver.getInst().getITerms():
                    if input_iterm.isInputSignal() and input_iterm.getNet() is not None:
                        upstream = input_iterm.getNet()
                driver = driver_of(upstream) if upstream is not None else None
                hops += 1
            checked += 1
            if driver is None:
                fail(f"sram: {key}/{mterm.getName()} has no driver")
                continue
            master = driver.getInst().getMaster().getName()
            if TIE.match(master):
                continue
            if not FLOP.match(master):
                fail(f"sram: {key}/{mterm.getName()} driven by {master} {driver.getInst().getName()}")
                continue
            reset = driver.getInst().findITerm("RESET_B")
            reset_driver = driver_of(reset.getNet()) if reset is not None and reset.getNet() is not None else None
            if reset_driver is None or not reset_driver.getInst().getMaster().getName().startswith("sg13g2_tiehi"):
                fail(f"sram: {key}/{mterm.getName()} driven by {driver.getInst().getName()}, whose reset is not tied off")
    print(f"sram: {checked} macro inputs traced")


def check_scan(block):
    plain = 0
    scan = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name):
            scan += 1
        elif FLOP.match(name) or name.startswith("sg13g2_dfr"):
            plain += 1
            if plain <= 10:
                fail(f"scan: {inst.getName()} is a {name}, not a scan flop")
    print(f"scan: {scan} scan flops, {plain} other flops")
    if plain > 10:
        fail(f"scan: {plain} flops are not scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="doc/pin_order")
    parser.add_argument("--macro-plan", default="flow/hooks/macro_plan.tcl")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        fail(f"cannot read {args.db}")
        sys.exit(1)
    block = database.getChip().getBlock()

    core = check_outline(block)
    check_utilisation(block, core)
    macros = find_macros(block)
    check_macros(block, core, macros)
    check_keepouts(block, macros, read_halo(args.macro_plan))
    check_pins(block, read_pin_order(args.pin_order))
    check_layers(block, read_config(args.config))
    check_sram_drivers(macros)
    check_scan(block)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


main()
