# prints the [power] sources for signoff: each rail's bump sites on M9
# the chip's bump array has a 50 um pitch per rail, with the VDD and VSS
# columns interleaved 25 um apart; the block origin puts a VDD column at
# x = 5 um and a VSS column at x = 30 um, both over the SRAM strip
# each bump's 12 um pad feeds every strap of its own rail that runs under it,
# at three points 4 um apart; a single point on one 1.6 um strap would put the
# spreading resistance of thin M9 into the drop, which the pad doesn't have
import sys

import odb

PITCH = 50.0
PAD = 12.0
COLUMN = {"VDD": 5.0, "VSS": 30.0}
ROW = {"VDD": 12.5, "VSS": 37.5}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
left_edge = die.xMin() / dbu
bottom_edge = die.yMin() / dbu
width = die.xMax() / dbu
height = die.yMax() / dbu

for name in ("VDD", "VSS"):
    net = block.findNet(name)
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"no M9 straps on {name}")

    sites = []
    x = left_edge + COLUMN[name]
    while x < width:
        y = bottom_edge + ROW[name]
        while y < height:
            under = [strap for strap in straps
                     if abs((strap[0] + strap[1]) / 2 - x) < PAD / 2 and strap[2] < y + PAD / 2 and strap[3] > y - PAD / 2]
            if not under:
                sys.exit(f"no {name} strap under the bump at ({x}, {y})")
            for left, right, bottom, top in sorted(under):
                centre = round((left + right) / 2, 3)
                for offset in (-4.0, 0.0, 4.0):
                    sites.append(f'["M9", {centre}, {min(max(y + offset, bottom), top)}]')
            y += PITCH
        x += PITCH
    print(f"sources.{name} = [{', '.join(sites)}]")
