import argparse
import csv
import sys

FIELDS = ("pin", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um")


def placed_pins(path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"pin {term.getName()} has {len(boxes)} shapes, where one is expected")
        box = boxes[0]

        # the edge is the one that the shape touches
        touches = {
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin(),
            "north": box.yMax() == die.yMax(),
        }
        edges = [edge for edge, touching in touches.items() if touching]
        if len(edges) != 1:
            sys.exit(f"pin {term.getName()} touches {edges or 'no edge'}")
        pins.append({
            "pin": term.getName(),
            "edge": edges[0],
            "layer": box.getTechLayer().getName(),
            "x_um": f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}",
            "y_um": f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}",
            "width_um": f"{(box.xMax() - box.xMin()) / dbu:.3f}",
            "height_um": f"{(box.yMax() - box.yMin()) / dbu:.3f}",
        })

    # order along each edge, from south to north and from west to east
    for edge in ("west", "east", "south", "north"):
        axis = "y_um" if edge in ("west", "east") else "x_um"
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: float(pin[axis]))
        for order, pin in enumerate(on_edge):
            pin["order"] = str(order)
    return sorted(pins, key=lambda pin: (pin["edge"], int(pin["order"])))


def write(database, out):
    pins = placed_pins(database)
    with open(out, "w", newline="") as handle:
        handle.write("# pin order of history_unit, written by scripts/pin_order.py from the placed pins\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(pins)
    print(f"{len(pins)} pins written to {out}")


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or set(rows[0]) != set(FIELDS):
        sys.exit(f"{path}: not a pin order file")
    return {row["pin"]: row for row in rows}


def compare(first, second):
    expected = read(first)
    actual = read(second)
    failures = []
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            failures.append(f"FAIL  {name} missing from {second}")
        elif name not in expected:
            failures.append(f"FAIL  {name} not in {first}")
        elif expected[name] != actual[name]:
            changed = [f"{field} {expected[name][field]} -> {actual[name][field]}"
                       for field in FIELDS if expected[name][field] != actual[name][field]]
            failures.append(f"FAIL  {name}: {', '.join(changed)}")

    # a moved pin shifts the order of all that follow it, so the moves come first
    failures.sort(key=lambda line: ": order" in line)
    print("\n".join(failures[:20]))
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    if failures:
        sys.exit(f"{len(failures)} of {len(expected)} pins differ")
    print(f"pass  {len(expected)} pins identical in edge, order, layer, position and shape")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writing = commands.add_parser("write")
writing.add_argument("database")
writing.add_argument("out")
comparing = commands.add_parser("compare")
comparing.add_argument("first")
comparing.add_argument("second")
arguments = parser.parse_args()
if arguments.command == "write":
    write(arguments.database, arguments.out)
else:
    compare(arguments.first, arguments.second)
