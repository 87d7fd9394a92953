import argparse
import csv
import fnmatch
import sys

import liberty

# PORT GROUPS BY MODE
# pattern, direction, clocks, timing types that each matching port must have
# from one of the clocks. In shift the two clocks are one synchronous pair,
# and chain 7 starts on ahb_hclk flops, so a scan port may take either.
CLOCKS = ["core_clk", "ahb_hclk"]
EXPECTED = {
    "func": [
        ("pix_*", "input", ["core_clk"], {"setup_rising", "hold_rising"}),
        ("res_*", "output", ["core_clk"], {"rising_edge"}),
        ("ahb_*", "input", ["ahb_hclk"], {"setup_rising", "hold_rising"}),
        ("ahb_*", "output", ["ahb_hclk"], {"rising_edge"}),
    ],
    "shift": [
        ("scan_in*", "input", CLOCKS, {"setup_rising", "hold_rising"}),
        ("scan_out*", "output", CLOCKS, {"rising_edge"}),
    ],
}
LOAD_PF = 0.010  # the SDC's set_load on every output


def interpolate(loads, values, load):
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            share = (load - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[0]


def read_ports(path):
    ports = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            ports[row["port"]] = (row["direction"].lower(), row["use"], int(row["connections"]))
    if not ports:
        raise liberty.LibertyError(f"{path} lists no port")
    return ports


def check(path, ports, expected):
    faults = []
    _, cell = liberty.single_cell(path)
    if cell.name() != "garwolin_vdi":
        faults.append(f"cell is {cell.name()}")
    pins = liberty.pins(cell)

    for name, (direction, use, _) in ports.items():
        if name not in pins:
            faults.append(f"port {name} is missing")
        elif use == "SIGNAL" and pins[name].attributes.get("direction") != direction:
            faults.append(f"port {name} is {pins[name].attributes.get('direction')}, {direction} in the database")
    for name in pins:
        if name not in ports:
            faults.append(f"pin {name} is no port of the database")

    arcs = {clock: 0 for clock in CLOCKS}
    kinds = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kinds.setdefault((name, clock), set()).add(timing.attributes.get("timing_type"))
            if clock in arcs:
                arcs[clock] += 1
    for clock in CLOCKS:
        if not arcs[clock]:
            faults.append(f"no arc from {clock}")

    # A port that reaches no cell (an unread input) has no arc to check.
    for pattern, direction, clocks, required in expected:
        for name, (port_direction, use, connections) in ports.items():
            if not connections:
                continue
            if fnmatch.fnmatchcase(name, pattern) and port_direction == direction and name not in CLOCKS:
                found = [kinds.get((name, clock), set()) for clock in clocks]
                if name in pins and not any(required <= kinds_found for kinds_found in found):
                    missing = required - set.union(*found) or required
                    faults.append(f"{name} has no {', '.join(sorted(missing))} arc from {' or '.join(clocks)}")

    latencies = {}
    for clock in CLOCKS:
        pin = pins.get(clock)
        if pin is None or pin.attributes.get("clock") != "true":
            faults.append(f"{clock} is no clock pin")
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") == "max_clock_tree_path":
                latencies[clock] = max(liberty.table(timing, kind)[1][0] for kind in ("cell_rise", "cell_fall"))
        if clock not in latencies:
            faults.append(f"{clock} has no clock tree path")

    outputs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            group = name.split("[")[0]
            for kind in ("cell_rise", "cell_fall"):
                found = liberty.table(timing, kind)
                if found:
                    delay = interpolate(*found, LOAD_PF)
                    outputs[group] = max(outputs.get(group, 0.0), delay)
    return faults, sum(arcs.values()), arcs, latencies, outputs, len(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(EXPECTED), default="func")
    parser.add_argument("--ports", required=True)
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    failed = 0
    try:
        ports = read_ports(options.ports)
    except (OSError, liberty.LibertyError) as error:
        print(f"LIBERTY FAIL: {error}")
        return 1
    unconnected = sorted(name for name, (_, _, connections) in ports.items() if not connections)
    if unconnected:
        print(f"ports that reach no cell: {' '.join(unconnected)}")
    for path in options.views:
        try:
            faults, total, arcs, latencies, outputs, count = check(path, ports, EXPECTED[options.mode])
        except (OSError, liberty.LibertyError, KeyError, ValueError) as error:
            faults, total, arcs, latencies, outputs, count = [f"cannot read: {error}"], 0, {}, {}, {}, 0
        print(f"{path}: {count} pins, {total} arcs, "
              + ", ".join(f"{arcs[clock]} from {clock}" for clock in arcs))
        for clock, latency in latencies.items():
            print(f"  {clock} clock tree path (late): {latency:.3f} ns")
        for group in sorted(outputs):
            print(f"  {group} clock to output at {LOAD_PF * 1000:.0f} fF: {outputs[group]:.3f} ns")
        for fault in faults[:20]:
            print(f"  FAIL: {fault}")
        if len(faults) > 20:
            print(f"  ... and {len(faults) - 20} more")
        failed += bool(faults)

    if failed:
        print(f"LIBERTY FAIL: {failed} of {len(options.views)} {options.mode} views")
        return 1
    print(f"LIBERTY PASS: {len(options.views)} {options.mode} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
