import sys

import liberty

# In views written one corner a session, every clock-to-output of the fast
# view is about half the slow one's. A fast view written with the slow corner
# also loaded keeps the slow clock latency and reads within 1% of it, so a
# fast figure above 80% of the slow one fails.
FAST_LIMIT = 0.80


def clock_arcs(path):
    """{(pin, clock, type, table): (loads, values)} of every clocked arc."""
    _, cell = liberty.single_cell(path)
    arcs = {}
    for name, pin in liberty.pins(cell).items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            for table in ("cell_rise", "cell_fall"):
                found = liberty.table(timing, table)
                if found:
                    arcs[(name, timing.attributes.get("related_pin", name), kind, table)] = found
    if not any(key[2].endswith("edge") for key in arcs):
        raise liberty.LibertyError(f"{path} has no clock-to-output arc")
    return arcs


def main():
    if len(sys.argv) != 4:
        print("usage: compare_corners.py FAST TYPICAL SLOW")
        return 2
    try:
        fast, typical, slow = (clock_arcs(path) for path in sys.argv[1:])
    except (OSError, liberty.LibertyError, KeyError, ValueError) as error:
        print(f"CORNERS FAIL: cannot read: {error}")
        return 1

    faults = []
    worst = (0.0, None)
    for key, (loads, slow_values) in sorted(slow.items()):
        if key not in fast or key not in typical:
            faults.append(f"{key[0]} {key[2]} from {key[1]} is missing from the fast or the typical view")
            continue
        if fast[key][0] != loads or typical[key][0] != loads:
            faults.append(f"{key[0]} {key[2]} from {key[1]}: the views use other loads")
            continue
        for load, low, middle, high in zip(loads, fast[key][1], typical[key][1], slow_values):
            ratio = low / high if high > 0 else float("inf")
            where = f" at {load} pF" if key[2].endswith("edge") else ""
            text = (f"{key[0]} {key[2]} {key[3]} from {key[1]}{where}: "
                    f"fast {low:.3f}, typical {middle:.3f}, slow {high:.3f} ns")
            if ratio > worst[0]:
                worst = (ratio, text)
            if ratio > FAST_LIMIT or not low < middle < high:
                faults.append(text)
                break
    for key in fast:
        if key not in slow:
            faults.append(f"{key[0]} {key[2]} from {key[1]} is only in the fast view")

    print(f"compared {len(slow)} clocked tables at every load")
    if worst[1]:
        print(f"highest fast to slow ratio {worst[0]:.2f}: {worst[1]}")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")
    if faults:
        print(f"CORNERS FAIL: {len(faults)} arcs out of order")
        return 1
    print(f"CORNERS PASS: every fast clock-to-output is below {FAST_LIMIT:.0%} of the slow one, typical between")
    return 0


if __name__ == "__main__":
    sys.exit(main())
