import argparse
import os
import re
import sys

import odb

MACRO = "fakeregfile_64x64"
ASPECT = (1.5, 1.7)
# the base starts at 44% of the core, and placement, repair and the tree add several points
MAX_UTILIZATION = 0.60
SLVT_SHARE = 0.32
HALO_UM = 1.0
SUPPLY_SHARE = 0.30
SIGNAL_LAYERS = ("M2", "M7")
CHAINS = 8
# a synchronizer's stages stay together, so core-clock chains can differ by up to three flops
CHAIN_SPREAD = 3
BUFFERS = r"(BUF|INV|HB)"
FLOPS = r"(DFF|SDF|DHL|DLL|ASYNC_DFF)"

EDGES = [
    (r"writeback_.*|operand_data", "east"),
    (r"dispatch_.*|operand_select.*|retire_count|flush_.*|machine_check", "north"),
    (r"ring_.*|scan_.*|clk|rst_n", "south"),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def bus_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def driver_inst(net):
    return next((term.getInst() for term in net.getITerms() if term.isOutputSignal()), None)


def clock_port(net):
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        inst = driver_inst(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(BUFFERS, master) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()


# scan inputs and scan outputs that a net reaches through buffers and inverters
def scan_loads(net):
    inputs, outputs, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        outputs += [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for term in net.getITerms():
            master = term.getInst().getMaster().getName()
            if term.isInputSignal() and term.getMTerm().getName() == "SI":
                inputs.append(term)
            elif term.isInputSignal() and re.match(BUFFERS, master):
                pending += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
    return inputs, outputs


def check_scan(block):
    flops = [inst for inst in block.getInsts() if re.match(FLOPS, inst.getMaster().getName())]
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}
    check(len(scan_flops) == len(flops), f"{len(scan_flops)} of {len(flops)} flops are scan flops")

    chained = set()
    lengths = []
    for index in range(CHAINS):
        term = block.findBTerm(f"scan_in[{index}]")
        net = term.getNet() if term else None
        members, domains, error = [], set(), None
        while net is not None:
            inputs, outputs = scan_loads(net)
            if not inputs and outputs == [f"scan_out[{index}]"]:
                break
            if len(inputs) != 1 or outputs:
                error = f"branches or ends at {net.getName()} ({len(inputs)} scan inputs, outputs {outputs})"
                break
            inst = inputs[0].getInst()
            if inst.getName() in chained:
                error = f"meets {inst.getName()} a second time"
                break
            chained.add(inst.getName())
            members.append(inst)
            domains.add(clock_port(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("QN").getNet()
        if net is None:
            error = "ends on an open scan input or output"
        wanted = {"ring_clk"} if index == CHAINS - 1 else {"clk"}
        check(error is None, f"chain {index} from scan_in[{index}] to scan_out[{index}], {len(members)} flops"
              + (f": {error}" if error else ""))
        check(domains == wanted, f"chain {index} clocked by {', '.join(sorted(map(str, domains))) or 'nothing'} alone, wanted {', '.join(wanted)}")
        lengths.append(len(members))
    core_lengths = lengths[:CHAINS - 1]
    check(max(core_lengths) - min(core_lengths) <= CHAIN_SPREAD,
          f"core-clock chains of {min(core_lengths)} to {max(core_lengths)} flops, at most {CHAIN_SPREAD} apart")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
    enable = block.findBTerm("scan_enable").getNet()
    loose = [inst.getName() for inst in flops if inst.getName() in scan_flops
             and not reaches(enable, inst.findITerm("SE").getNet())]
    check(not loose, f"every scan enable driven from scan_enable ({len(loose)} not)")


# whether a net is driven from the source net through buffers
def reaches(source, net):
    while net is not None and net.getId() != source.getId():
        inst = driver_inst(net)
        if inst is None or not re.match(BUFFERS, inst.getMaster().getName()):
            return False
        net = inst.findITerm("A").getNet()
    return net is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--scan", action="store_true", help="the chains are stitched: count them")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL  no database {arguments.database}")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # outline
    aspect = core_height / core_width
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core height over width {aspect:.3f}, wanted {ASPECT[0]} to {ASPECT[1]}")

    # utilization and threshold voltages
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().getName() == MACRO]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / dbu / dbu
    utilization = area / (core_width * core_height)
    check(utilization <= MAX_UTILIZATION, f"utilization {100 * utilization:.1f}% of the core, at most {100 * MAX_UTILIZATION:.0f}%")
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
    slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(len(logic), 1)
    check(share <= SLVT_SHARE, f"SLVT on {100 * share:.1f}% of {len(logic)} cells, at most {100 * SLVT_SHARE:.0f}%")

    # macros: count, orientation, columns, inside the core, no overlap
    check(len(macros) == 12, f"{len(macros)} {MACRO} macros, wanted 12")
    boxes = [(inst.getName(), box_um(inst.getBBox(), dbu)) for inst in macros]
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check(not loose, f"every macro fixed{' (not: ' + ', '.join(loose) + ')' if loose else ''}")
    turned = [inst.getName() for inst in macros if inst.getOrient() != "MY"]
    check(not turned, f"every macro mirrored so its pins face east{' (not: ' + ', '.join(turned) + ')' if turned else ''}")
    outside = [name for name, box in boxes
               if not (core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3)]
    check(not outside, f"every macro inside the core{' (not: ' + ', '.join(outside) + ')' if outside else ''}")
    off_grid = [inst.getName() for inst in macros
                if any(value % db.getTech().getManufacturingGrid() for value in inst.getOrigin())]
    check(not off_grid, f"every macro on the manufacturing grid{' (not: ' + ', '.join(off_grid) + ')' if off_grid else ''}")
    columns = sorted({round(box[0], 3) for _, box in boxes})
    check(len(columns) == 2, f"macros stand in two columns at x = {columns}")
    if columns:
        check(abs(columns[0] - core[0]) < 0.06, f"western column flush with the core edge ({columns[0]:.3f} against {core[0]:.3f})")
    overlaps = [f"{name} and {other}" for index, (name, box) in enumerate(boxes) for other, other_box in boxes[index + 1:]
                if not (box[2] <= other_box[0] or other_box[2] <= box[0] or box[3] <= other_box[1] or other_box[3] <= box[1])]
    check(not overlaps, f"no two macros overlap{' (' + '; '.join(overlaps) + ')' if overlaps else ''}")

    # pins facing east: the master's signal pins sit on its west edge, so mirroring puts them east
    for inst in macros[:1]:
        master = inst.getMaster()
        west = all(box.xMin() == 0 for term in master.getMTerms() if term.getSigType() == "SIGNAL"
                   for pin in term.getMPins() for box in pin.getGeometry())
        check(west, f"{master.getName()} has its signal pins on its own west edge")

    # keep-outs: no standard cell and no row within the halo of a macro
    crowded = []
    for inst in cells:
        if not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, macro_box in boxes:
            if (box[0] < macro_box[2] + HALO_UM and box[2] > macro_box[0] - HALO_UM
                    and box[1] < macro_box[3] + HALO_UM - 1e-3 and box[3] > macro_box[1] - HALO_UM + 1e-3):
                crowded.append(inst.getName())
                break
    check(not crowded, f"no cell within {HALO_UM} um of a macro ({len(crowded)} found{': ' + ', '.join(crowded[:3]) if crowded else ''})")
    rows_in_halo = 0
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for _, macro_box in boxes:
            if (box[0] < macro_box[2] + HALO_UM - 1e-3 and box[2] > macro_box[0] - HALO_UM + 1e-3
                    and box[1] < macro_box[3] + HALO_UM - 1e-3 and box[3] > macro_box[1] - HALO_UM + 1e-3):
                rows_in_halo += 1
    check(rows_in_halo == 0, f"no placement row within the macro halos ({rows_in_halo} found)")

    # pin sides and order
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        base, _ = bus_index(name)
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, base)), None)
        pins = list(term.getBPins())
        if not pins or not pins[0].getBoxes():
            check(False, f"port {name} is placed")
            continue
        box = box_um(pins[0].getBBox(), dbu)
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        sides[name] = (edge, box)
        if wanted != edge:
            check(False, f"port {name} on the {edge} edge, wanted {wanted}")
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if not SIGNAL_LAYERS[0] <= layer <= SIGNAL_LAYERS[1]:
            check(False, f"port {name} on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    wrong = [name for name, (edge, _) in sides.items()
             if next((e for p, e in EDGES if re.fullmatch(p, bus_index(name)[0])), None) != edge]
    check(not wrong, f"{len(sides)} ports on their edges ({len(wrong)} misplaced)")

    # each data bit's eight east pins lie together, slices in bit order
    width = sum(1 for name in sides if bus_index(name)[0] == "operand_data") // 4
    heights = []
    for bit in range(width):
        names = [f"writeback_result[{port * width + bit}]" for port in range(4)]
        names += [f"operand_data[{port * width + bit}]" for port in range(4)]
        if all(name in sides for name in names):
            ys = [sides[name][1][1] for name in names]
            heights.append((min(ys), max(ys)))
    ordered = len(heights) == width and all(heights[bit][1] < heights[bit + 1][0] for bit in range(width - 1))
    check(ordered, f"{width} slices of eight east pins, in bit order")

    # flow settings
    settings = flow_settings(arguments.config)
    check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0] and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1],
          f"signal routing from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    check("DFFHQx4*" in settings.get("DONT_USE_CELLS", ""), "DFFHQx4 is kept out of synthesis")
    check(settings.get("ASAP7_USE_VT", "").split()[:1] == ["LVT"], "flops and clock buffers in LVT")
    routed = [net.getName() for net in block.getNets()
              if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
              and any(not SIGNAL_LAYERS[0] <= shape.getTechLayer().getName() <= SIGNAL_LAYERS[1]
                      for shape in net.getWire().getShapes() if not shape.isVia())]
    check(not routed, f"no signal wire outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} ({len(routed)} nets)")

    # supplies: every cell connected, M8 and M9 straps covering their share per rail
    loose = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in instances for term in inst.getITerms()
             if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None]
    check(not loose, f"every supply pin connected ({len(loose)} loose{': ' + ', '.join(loose[:3]) if loose else ''})")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        check(net is not None, f"supply net {net_name} exists")
        if net is None:
            continue
        for layer, vertical in (("M8", False), ("M9", True)):
            covered = 0.0
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia() or shape.getTechLayer().getName() != layer:
                        continue
                    box = box_um(shape, dbu)
                    covered += (box[2] - box[0]) * (box[3] - box[1])
            share = covered / (core_width * core_height)
            check(share >= SUPPLY_SHARE, f"{net_name} straps cover {100 * share:.1f}% of {layer}, at least {100 * SUPPLY_SHARE:.0f}%")

    # scan chains
    if arguments.scan:
        check_scan(block)
    else:
        print("note  scan chains not counted: the database is not stitched yet (--scan)")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
