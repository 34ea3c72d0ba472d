import sys

import odb

source, copy = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()

# the first macro moves one um north
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y + block.getDbUnitsPerMicron())
macro.setPlacementStatus(status)
odb.write_db(db, copy)
