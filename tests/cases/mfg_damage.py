import os
import sys

import odb
from openroad import Design, Tech

arguments = sys.argv[sys.argv.index("--") + 1:]
source, target = arguments[0], arguments[1]

tech = Tech()
tech.readLiberty(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

design.evalTclString("source rules/track_grid.tcl")
period_x = int(round(float(design.evalTclString("track_grid::reserved_period Metal4")) * dbu))
period_y = int(round(float(design.evalTclString("track_grid::reserved_period Metal5")) * dbu))


def clear_of_macros(x1, y1, x2, y2):
    return all(x2 <= box.xMin() or x1 >= box.xMax() or y2 <= box.yMin() or y1 >= box.yMax() for box in macros)


# A free spot in the core, away from the macros
centre_x = (core.xMin() + core.xMax()) // 2
centre_y = (core.yMin() + core.yMax()) // 2
spot = None
for step in range(200):
    x = centre_x + (step + 1) // 2 * (1 if step % 2 else -1) * 20 * dbu
    if x - 40 * dbu > core.xMin() and x + 40 * dbu < core.xMax() and \
            clear_of_macros(x - 40 * dbu, centre_y - 40 * dbu, x + 40 * dbu, centre_y + 40 * dbu):
        spot = (x, centre_y)
        break
if spot is None:
    raise SystemExit("no spot clear of macros")
x, y = spot

# WIRES ON AND BESIDE RESERVED TRACKS
net = odb.dbNet_create(block, "mfg_planted")
net.setSpecial()
net.setSigType("SIGNAL")
swire = odb.dbSWire_create(net, "ROUTED")
half = int(round(0.10 * dbu))
on_track = (y // period_y) * period_y
odb.dbSBox_create(swire, layers.findLayer("Metal5"), x - 10 * dbu, on_track - half, x + 10 * dbu, on_track + half, "STRIPE")
print(f"planted reserved tracks: Metal5 wire on the track at y {on_track / dbu:.2f} um")
# 0.10 um of clearance, where a chip wire needs 0.21
line = (x // period_x) * period_x + 4 * period_x
near = line + 2 * half + int(round(0.10 * dbu))
odb.dbSBox_create(swire, layers.findLayer("Metal4"), near - half, y + 20 * dbu, near + half, y + 30 * dbu, "STRIPE")
print(f"planted reserved tracks: Metal4 wire 0.10 um beside the track at x {line / dbu:.2f} um")

# CLOCK TRUNK WITH A REGISTER, ON METAL2
# The first net from core_clk whose tree cells drive a next level gets the
# clock pin of a register from a leaf, so that it drives tree cells and a
# register together, and a Metal2 wire. The measurement must read such a net
# as a trunk. Before the tree is built the port drives registers itself, and
# there is no trunk to damage.
def tree_cell(iterm):
    master = iterm.getInst().getMaster()
    if design.isBuffer(master) or design.isInverter(master):
        return True
    return not design.isSequential(master) and not master.isBlock() and iterm.getSigType() == "CLOCK"


def drives_loads(inst):
    for output in inst.getITerms():
        net = output.getNet() if output.isOutputSignal() else None
        if net is not None and any(load.isInputSignal() for load in net.getITerms()):
            return True
    return False


trunk = None
register = None
pending = [block.findBTerm("core_clk").getNet()]
seen = set()
while pending and (trunk is None or register is None):
    net = pending.pop(0)
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    levels = [iterm for iterm in loads if tree_cell(iterm) and drives_loads(iterm.getInst())]
    if levels and trunk is None:
        trunk = net
    if register is None:
        for iterm in loads:
            if design.isSequential(iterm.getInst().getMaster()) and (iterm.getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK"):
                register = iterm
                break
    for iterm in loads:
        if design.isBuffer(iterm.getInst().getMaster()) or design.isInverter(iterm.getInst().getMaster()):
            pending += [term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal() and term.getNet()]
if trunk is not None and register is not None:
    register.disconnect()
    register.connect(trunk)
    print(f"planted clock trunks: {register.getInst().getName()} clock pin moved onto {trunk.getName()}")
if trunk is not None:
    encoder = odb.dbWireEncoder()
    if trunk.getWire() is None:
        encoder.begin(odb.dbWire_create(trunk))
    else:
        encoder.append(trunk.getWire())
    encoder.newPath(layers.findLayer("Metal2"), "ROUTED")
    encoder.addPoint(x + 5 * dbu, y - 30 * dbu)
    encoder.addPoint(x + 5 * dbu, y - 10 * dbu)
    encoder.end()
    print(f"planted clock trunks: {trunk.getName()} Metal2 wire of 20 um")
else:
    print("planted clock trunks: none, core_clk drives registers directly because the tree is not built")

# FLOP AGAINST ITS NEIGHBOUR
rows = {}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_fill_"):
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
moved = None
for row in rows.values():
    row.sort(key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(row, row[1:]):
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        if design.isSequential(left.getMaster()) and not left.isFixed() and gap > 0:
            left_x, left_y = left.getLocation()
            left.setLocation(left_x + gap, left_y)
            moved = left
            break
    if moved:
        break
if moved is None:
    raise SystemExit("no flop with room to move")
print(f"planted padding: {moved.getName()} against its right neighbour")

odb.write_db(design.getDb(), target)
print(f"damaged database written to {target}")
