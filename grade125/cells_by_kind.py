import argparse
import collections
import re
import sys

import odb


# KINDS
# In the order in which a cell is tested. Macros, fill, tap and decap cells are
# counted apart and left out of the total, as in sign-off's placed figure.
KINDS = [
    ("macros", lambda inst, master: master.isBlock()),
    ("fill and taps", lambda inst, master: master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
     or re.match(r"sg13g2_(fill|decap)", master.getName())),
    ("scan flops", lambda inst, master: master.getName().startswith("sg13g2_sdf")),
    # The delay cells (sg13g2_dlygate*) are tested before the latches, whose
    # names also begin with sg13g2_dl.
    ("hold and delay cells", lambda inst, master: master.getName().startswith("sg13g2_dlygate")),
    ("other flops and latches", lambda inst, master: re.match(r"sg13g2_(df|dl)", master.getName())),
    ("clock gates", lambda inst, master: "lgcp" in master.getName()),
    ("clock tree buffers and inverters", lambda inst, master: clock_driver(inst)),
    ("tie cells", lambda inst, master: master.getName().startswith("sg13g2_tie")),
    ("antenna diodes", lambda inst, master: master.getName().startswith("sg13g2_antenna")),
    ("other buffers and inverters", lambda inst, master: re.match(r"sg13g2_(buf|inv)_", master.getName())),
    ("logic", lambda inst, master: True),
]


def clock_driver(inst):
    if not re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        print(f"CELLS FAIL: cannot read {args.db}")
        sys.exit(1)
    block = database.getChip().getBlock()
    counts = collections.Counter()
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        for kind, test in KINDS:
            if test(inst, master):
                counts[kind] += 1
                areas[kind] += master.getWidth() * master.getHeight()
                break
    if not counts:
        print(f"CELLS FAIL: {args.db} has no instances")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    print(f"database {args.db}")
    print(f"{'kind':36s} {'cells':>8s} {'area_um2':>12s}")
    placed = 0
    for kind, _ in KINDS:
        print(f"{kind:36s} {counts[kind]:8d} {areas[kind] / dbu / dbu:12.0f}")
        if kind not in ("macros", "fill and taps"):
            placed += counts[kind]
    print(f"{'standard cells, fill and taps aside':36s} {placed:8d}")


main()
