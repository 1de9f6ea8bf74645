# Broken floorplan for the floorplan check's self-test
#
# Run as: openroad -python -exit tests/cases/floorplan_break.py -- IN.odb OUT.odb
# Turns the east elastic-buffer macro to face away from the logic and moves
# one PHY pin to the north edge, so that the check must fail twice.

import sys

import odb

source, target = [word for word in sys.argv[1:] if word != "--"][:2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn the east macro round
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"),
                key=lambda inst: inst.getBBox().xMin())
east = macros[-1]
east.setPlacementStatus("PLACED")
east.setOrient("MY" if east.getOrient() == "R0" else "R0")
print(f"broken: {east.getName()} turned to {east.getOrient()}")

# Move a PHY pin to the north edge
die = block.getDieArea()
bterm = block.findBTerm("phy_data[0]")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
layer = box.getTechLayer()
odb.dbBox.destroy(box)
x = die.xMin() + die.dx() // 2
odb.dbBox_create(pin, layer, x, die.yMax() - height, x + width, die.yMax())
print("broken: phy_data[0] moved to the north edge")

odb.write_db(db, target)
