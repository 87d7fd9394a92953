import os
import sys

import odb
from openroad import Design, Tech, Timing

arguments = sys.argv[sys.argv.index("--") + 1:]
source, target, sdc_source, sdc_target, late_target = arguments[:5]
spef = arguments[5] if len(arguments) > 5 else ""

# SLOW CORNER TIMING
tech = Tech()
tech.readLiberty(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
for macro in ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    tech.readLiberty(os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib"))
design = Design(tech)
design.readDb(source)
block = design.getBlock()
root = block.findBTerm("core_clk").getNet()

# Constraints and parasitics as the check reads them
design.evalTclString(f"read_sdc {sdc_source}")
design.evalTclString("set_propagated_clock [all_clocks]")
if spef:
    design.evalTclString(f"read_spef {spef}")
else:
    design.evalTclString("source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl")
    design.evalTclString("estimate_parasitics -placement")
timing = Timing(design)

# CORE_CLK TREE
def spread(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    return max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes) + \
        max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)


# The weak trunk buffer is a buffer of the tree builder's ungated tree. On the
# 125 MHz grade's database the longest nets lay behind a clock gate or on an
# SRAM clock line, and their weak buffer did not show at the planted limit.
registers = {}
longest = None
pending = [(root, False)]
seen = set()
while pending:
    net, gated = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            continue
        gate = "lgcp" in master.getName()
        if design.isSequential(master) and not gate:
            if net.getName() != root.getName():
                registers.setdefault(net.getName(), (net, []))[1].append(iterm)
            continue
        buffer = design.isBuffer(master) or design.isInverter(master)
        if not buffer and iterm.getSigType() != "CLOCK":
            continue
        output = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
        if output is None or output.getNet() is None:
            continue
        pending.append((output.getNet(), gated or gate))
        tree = iterm.getInst().getName().startswith("clkbuf_")
        if buffer and tree and not gated and (longest is None or spread(output.getNet()) > longest[0]):
            longest = (spread(output.getNet()), iterm.getInst())
if not registers or longest is None:
    raise SystemExit("core_clk has no buffered tree")

# LATE LEAF
# The buffer in front of the latest register becomes a delay cell, so that the
# latest insertion and the spread grow by the extra delay.
late = None
for net, pins in registers.values():
    driver = net.getFirstOutput()
    if driver is None or not design.isBuffer(driver.getInst().getMaster()):
        continue
    arrival = max(timing.getPinArrival(pin, Timing.Rise, Timing.Max) for pin in pins)
    if late is None or arrival > late[0]:
        late = (arrival, driver.getInst(), len(pins))
if late is None:
    raise SystemExit("no core_clk register is driven by a buffer")
arrival, leaf_buffer, count = late
leaf_master = leaf_buffer.getMaster()
leaf_dont_touch = leaf_buffer.isDoNotTouch()
leaf_buffer.setDoNotTouch(False)
leaf_buffer.swapMaster(design.getDb().findMaster("sg13g2_dlygate4sd3_1"))
print(f"planted late leaf: {leaf_buffer.getName()} ({leaf_master.getName()}, {count} register clock pins, "
      f"late arrival {arrival * 1e9:.3f} ns) is now sg13g2_dlygate4sd3_1")
odb.write_db(design.getDb(), late_target)
print(f"late leaf database written to {late_target}")

# The other faults go on the original tree.
leaf_buffer.swapMaster(leaf_master)
leaf_buffer.setDoNotTouch(leaf_dont_touch)

# SRAM CLOCK ON A LEAF NET
# The pin leaves the early branch and joins the registers.
leaf = registers[sorted(registers)[0]][0]
macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
sram_clock = macro.findITerm("A_CLK")
# The early branch is dont_touch, which forbids the disconnect.
sram_clock.getNet().setDoNotTouch(False)
sram_clock.disconnect()
sram_clock.connect(leaf)
print(f"planted sram: {macro.getName()}/A_CLK moved to {leaf.getName()}")

# WEAK TRUNK BUFFER
# The tree buffer that drives the longest net becomes the weakest buffer.
# The output pin keeps its place, so that the routed wire still starts on it.
weak = longest[1]
weak.setDoNotTouch(False)
before = weak.findITerm("X").getBBox()
weak.swapMaster(design.getDb().findMaster("sg13g2_buf_1"))
after = weak.findITerm("X").getBBox()
x, y = weak.getLocation()
weak.setLocation(x + (before.xMin() + before.xMax() - after.xMin() - after.xMax()) // 2,
                 y + (before.yMin() + before.yMax() - after.yMin() - after.yMax()) // 2)
print(f"planted slew: {longest[1].getName()} is now sg13g2_buf_1 and drives {longest[0] / block.getDbUnitsPerMicron():.0f} um")

odb.write_db(design.getDb(), target)
print(f"damaged database written to {target}")

# A limit that the weak trunk buffer cannot meet.
with open(sdc_source) as source_file, open(sdc_target, "w") as target_file:
    target_file.write(source_file.read())
    target_file.write("\n# Planted limit of the damaged case\nset_max_transition 0.5 -clock_path [all_clocks]\n")
print(f"constraints with a clock slew limit written to {sdc_target}")
