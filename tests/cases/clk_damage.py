import os
import sys

import odb
from openroad import Design, Tech

arguments = sys.argv[sys.argv.index("--") + 1:]
source, target, sdc_source, sdc_target = arguments[:4]

tech = Tech()
tech.readLiberty(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
design = Design(tech)
design.readDb(source)
block = design.getBlock()
root = block.findBTerm("core_clk").getNet()

# CORE_CLK TREE
def spread(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    return max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes) + \
        max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)


leaf = None
longest = None
pending = [root]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.getIoType() != "INPUT":
            continue
        if design.isSequential(master):
            if leaf is None and net is not root:
                leaf = net
            continue
        buffer = design.isBuffer(master) or design.isInverter(master)
        if not buffer and (master.isBlock() or iterm.getSigType() != "CLOCK"):
            continue
        output = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
        if output is None or output.getNet() is None:
            continue
        pending.append(output.getNet())
        if buffer and (longest is None or spread(output.getNet()) > longest[0]):
            longest = (spread(output.getNet()), iterm.getInst())
if leaf is None or longest is None:
    raise SystemExit("core_clk has no buffered tree")

# SRAM CLOCK ON A LEAF NET
# The pin leaves the early branch and joins the registers.
macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
sram_clock = macro.findITerm("A_CLK")
# The early branch is dont_touch, which forbids the disconnect.
sram_clock.getNet().setDoNotTouch(False)
sram_clock.disconnect()
sram_clock.connect(leaf)
print(f"planted sram: {macro.getName()}/A_CLK moved to {leaf.getName()}")

# WEAK TRUNK BUFFER
# The tree buffer that drives the longest net becomes the weakest buffer.
longest[1].setDoNotTouch(False)
longest[1].swapMaster(design.getDb().findMaster("sg13g2_buf_1"))
print(f"planted slew: {longest[1].getName()} is now sg13g2_buf_1 and drives {longest[0] / block.getDbUnitsPerMicron():.0f} um")

odb.write_db(design.getDb(), target)
print(f"damaged database written to {target}")

# A limit that the weak trunk buffer cannot meet.
with open(sdc_source) as source_file, open(sdc_target, "w") as target_file:
    target_file.write(source_file.read())
    target_file.write("\n# Planted limit of the damaged case\nset_max_transition 0.5 -clock_path [all_clocks]\n")
print(f"constraints with a clock slew limit written to {sdc_target}")
