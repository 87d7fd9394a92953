import re
import sys

import odb

# Cells that pass the scan data on unchanged
PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|dlyb|dllrq)")

arguments = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, arguments[0])
block = database.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(inst):
    clock = inst.findITerm("CLK")
    name = clock.getNet().getName() if clock is not None and clock.getNet() is not None else ""
    return "ahb_hclk" if "ahb_hclk" in name else "core_clk"


rows = []
for index in range(8):
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        sys.exit(f"trace: scan_out[{index}] is not connected")
    chain = []
    source = driver(port.getNet())
    while source is not None and isinstance(source, odb.dbITerm):
        inst = source.getInst()
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master):
            upstream = inst.findITerm("A") or inst.findITerm("D")
        elif inst.findITerm("SCD") is not None:
            chain.append(inst)
            upstream = inst.findITerm("SCD")
        else:
            sys.exit(f"trace: chain {index} reaches {inst.getName()} ({master})")
        if upstream is None or upstream.getNet() is None:
            sys.exit(f"trace: chain {index} stops at {inst.getName()}")
        source = driver(upstream.getNet())
        if len(chain) > 100000:
            sys.exit(f"trace: chain {index} loops")
    if source is None or source.getName() != f"scan_in[{index}]":
        sys.exit(f"trace: chain {index} does not start at scan_in[{index}]")
    for position, inst in enumerate(reversed(chain)):
        rows.append((index, position, inst.getName(), clock_of(inst)))

with open(arguments[1], "w") as handle:
    handle.write("chain\tposition\tinstance\tclock\n")
    for row in rows:
        handle.write("\t".join(str(field) for field in row) + "\n")
print(f"trace: {len(rows)} scan flops in 8 chains written to {arguments[1]}")
