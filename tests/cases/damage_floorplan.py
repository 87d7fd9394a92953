import re
import sys

import odb

arguments = sys.argv[sys.argv.index("--") + 1:]
source, target = arguments[0], arguments[1]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# TURN ONE MACRO
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
first = sorted(macros, key=lambda inst: inst.getName())[0]
first.setPlacementStatus("PLACED")
first.setOrient("R90" if first.getOrient() != "R90" else "R0")
first.setPlacementStatus("FIRM")

# SWAP TWO BOTTOM PINS
bottom = []
die = block.getDieArea()
for bterm in block.getBTerms():
    box = bterm.getBBox()
    if bterm.getBPins() and box.yMin() - die.yMin() < 1000 and re.match(r"pix_data", bterm.getName()):
        bottom.append(bterm)
left, right = bottom[0].getBPins()[0], bottom[1].getBPins()[0]
left_box = left.getBoxes()[0]
right_box = right.getBoxes()[0]
left_layer = left_box.getTechLayer()
right_layer = right_box.getTechLayer()
left_rect = (left_box.xMin(), left_box.yMin(), left_box.xMax(), left_box.yMax())
right_rect = (right_box.xMin(), right_box.yMin(), right_box.xMax(), right_box.yMax())
for bpin in (left, right):
    bpin.setPlacementStatus("PLACED")
odb.dbBPin.destroy(left)
odb.dbBPin.destroy(right)
new_left = odb.dbBPin.create(bottom[0])
odb.dbBox.create(new_left, left_layer, *right_rect)
new_left.setPlacementStatus("FIRM")
new_right = odb.dbBPin.create(bottom[1])
odb.dbBox.create(new_right, right_layer, *left_rect)
new_right.setPlacementStatus("FIRM")

# MOVE A CELL UNDER A MACRO'S KEEP-OUT
box = first.getBBox()
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getMaster().getName().startswith("sg13g2_nand2"):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(box.xMax() + 200, box.yMin() + 2000)
        break

# GIVE AN SRAM PIN REGISTER A LIVE RESET
done = False
for iterm in first.getITerms():
    if done or iterm.getMTerm().getName() != "A_MEN" or iterm.getNet() is None:
        continue
    for driver in iterm.getNet().getITerms():
        if driver.isOutputSignal():
            reset = driver.getInst().findITerm("RESET_B")
            if reset is not None:
                live = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and len(net.getITerms()) > 3)
                reset.disconnect()
                reset.connect(live)
                done = True

odb.write_db(database, target)
print("damaged database written to", target)
