import argparse
import re
import sys

import odb

# starting utilization: the synthesized netlist's cells and macros over the core area, the
# figure that the floorplan reports as effective utilization before scan and taps go in
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--max", type=float, required=True, help="largest share allowed, such as 0.48")
arguments = parser.parse_args()

core = None
with open(arguments.config) as config:
    for line in config:
        match = re.match(r"\s*export\s+CORE_AREA\s*\??=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            left, bottom, right, top = map(float, match.groups())
            core = (right - left) * (top - bottom)
if core is None:
    sys.exit(f"FAIL  no CORE_AREA in {arguments.config}")

database = odb.read_db(odb.dbDatabase.create(), arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cells = 0
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cells += 1
        cell_area += area
if cells == 0:
    sys.exit(f"FAIL  no cells in {arguments.database}")

share = (cell_area + macro_area) / core
print(f"{cells} cells, {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros in a core of {core:.1f} um2")
if share > arguments.max:
    sys.exit(f"FAIL  starting utilization {share:.1%} above {arguments.max:.0%}")
print(f"pass  starting utilization {share:.1%}, at most {arguments.max:.0%}")
