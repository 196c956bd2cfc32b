# ----------------------------------------------------------------------------
# short_shapes.py : nets of a routed database with wire shapes under width
# ----------------------------------------------------------------------------
# Reads a database and writes the names of the signal nets whose wires hold
# a shape on a routing layer that is shorter than the layer's width along a
# side (the router's patches, 12 or 15 by 18 nm on M2), one name a line.
# On run 25's save of 2026-12-29 06:55, 134 nets held such shapes, nearly
# all at scan flops' SE, SI and D pins, and the one net that then stopped
# the router with DRT-1231 (a flop's SE pin) held the only 15 nm one
# (run record *Run 25: pointer wrap mend and hold of both modes*, section
# "Detailed route, third session"). A database that can't be read, or a
# block without wires, fails.
# Usage: openroad -python -exit flow/short_shapes.py DATABASE OUT
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: short_shapes.py DATABASE OUT")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"short_shapes: {sys.argv[1]} holds no block")
block = db.getChip().getBlock()
width = {layer.getName(): layer.getWidth()
         for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
names = []
wired = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    wired += 1
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    short = False
    while not short and itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            least = width[box.getTechLayer().getName()]
            if min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) < least:
                short = True
                break
    if short:
        names.append(net.getName())
if wired == 0:
    sys.exit(f"short_shapes: {sys.argv[1]} has no net with wires")
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in names))
print(f"short_shapes: {len(names)} of {wired} nets with wires hold a shape under their layer's width")
