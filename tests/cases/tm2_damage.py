import os
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")

number = None
with open(layer_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            number, datatype = int(words[2]), int(words[3])
if number is None:
    raise SystemExit(f"TopMetal2 not in {layer_map}")

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.layer(number, datatype)
box = top.dbbox()
x = box.left
y = box.top + 20

# A 10 um strap with a 2 um line 3 um beside it over 100 um, which breaks
# TM2.bR. They stand above the block, so that no other shape joins them.
top.shapes(layer).insert(kdb.DBox(x, y, x + 10, y + 100))
top.shapes(layer).insert(kdb.DBox(x + 13, y, x + 15, y + 100))
layout.write(target)
print(f"planted topmetal2: two lines on {number}/{datatype} in {top.name}, written to {target}")
