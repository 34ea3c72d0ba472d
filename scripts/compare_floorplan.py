import sys

import odb

# the final revision keeps the base revision's macro placement and power grid exactly


def read(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                      inst.getPlacementStatus())
    grid = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"FAIL  {path}: no {name} net")
        shapes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else (
                    box.getTechVia() or box.getBlockVia()).getName()
                shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        grid[name] = sorted(shapes)
    return macros, grid


base_macros, base_grid = read(sys.argv[1])
macros, grid = read(sys.argv[2])
failures = 0
if not base_macros:
    sys.exit(f"FAIL  {sys.argv[1]}: no macros")
for name in sorted(set(base_macros) | set(macros)):
    if base_macros.get(name) != macros.get(name):
        print(f"FAIL  macro {name}: {base_macros.get(name)} in the base, {macros.get(name)} here")
        failures += 1
print(f"{'pass' if not failures else 'FAIL'}  {len(base_macros)} macros in the same places")

for name in ("VDD", "VSS"):
    if not base_grid[name]:
        sys.exit(f"FAIL  {sys.argv[1]}: no {name} grid")
    missing = set(base_grid[name]) - set(grid[name])
    added = set(grid[name]) - set(base_grid[name])
    for shape in sorted(missing)[:5]:
        print(f"FAIL  {name} shape {shape} missing")
    for shape in sorted(added)[:5]:
        print(f"FAIL  {name} shape {shape} added")
    if missing or added:
        failures += 1
    print(f"{'FAIL' if missing or added else 'pass'}  {name} grid: {len(base_grid[name])} shapes in the base, "
          f"{len(missing)} missing and {len(added)} added")
if failures:
    sys.exit(f"{failures} floorplan differences from the base")
