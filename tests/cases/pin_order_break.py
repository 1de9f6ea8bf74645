# Moved pin for the pin-order self-test

import sys

import odb

NAME = "phy2_data[5]"
SHIFT_UM = 0.048

source, target = [word for word in sys.argv[1:] if word != "--"][:2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Move the pin east along the south edge
bterm = block.findBTerm(NAME)
if bterm is None or not bterm.getBPins():
    print(f"broken: {NAME} is not in {source} or not placed")
    sys.exit(1)
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
shift = int(round(SHIFT_UM * block.getDbUnitsPerMicron()))
odb.dbBox.destroy(box)
odb.dbBox_create(pin, layer, x0 + shift, y0, x1 + shift, y1)
print(f"broken: {NAME} moved {SHIFT_UM} um east on {layer.getName()}")

odb.write_db(db, target)
