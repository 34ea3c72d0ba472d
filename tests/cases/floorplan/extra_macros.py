import sys

import odb

source, copy = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()

# ten more register-file macros, about 2,300 um2, take the netlist past any limit near its own
master = db.findMaster("fakeregfile_64x64")
for index in range(10):
    odb.dbInst.create(block, master, f"extra_macro_{index}")
odb.write_db(db, copy)
