#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed database against floorplan and scan targets
# ===========================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py PLACED.odb

Exits with 1 when any target is missed, printing one line per check.
"""

import re
import sys

import odb

# Targets
NOTCH_PIN_REACH = 40.0       # ingress pins within this distance of the notch corner
BUFFER_LIFT = 12.0           # buffer row above the south edge
FLOW_STATE_REACH = 10.0      # flow-state macros this close to the north edge
UTILISATION_RANGE = (42.0, 52.0)   # at placement; the routed layout must reach 53 +- 1
TOP_SIGNAL_LAYER = "M7"
SLVT_LIMIT = 35.0            # percent of standard cells
UPRIGHT = ("R0", "MY")
ASYNC_FLOPS = ("DFFASRHQN",)  # no scan twin: the reset synchronizer's flops

WEST_PORTS = re.compile(r"^(clk|rst_n|hclk|hresetn|s_ahb_.*|scan_.*|test_mode|mbist_.*)$")

results = []


def check(name, ok, detail):
    results.append((name, ok, detail))


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    grid = max(db.getTech().getManufacturingGrid(), 1)

    def um(value):
        return value / unit

    # Outline
    die = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if len(die) > 1 and die[0] == die[-1]:
        die = die[:-1]
    side = block.getDieArea().xMax()
    half = side // 2
    notch_ok = len(die) == 6 and (half, half) in die
    check("outline", notch_ok,
          f"{len(die)}-vertex die, side {um(side):.2f} um, notch corner at {um(half):.2f} um")

    # Utilisation of the L-shaped core
    core = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
    core_area = polygon_area(core) / unit ** 2
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += area
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILISATION_RANGE
    check("utilisation", low <= utilisation <= high,
          f"{utilisation:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}),"
          f" bound {low:.0f} to {high:.0f}% at placement")

    # Keep-out: nothing in the notch
    in_notch = [inst.getName() for inst in block.getInsts()
                if inst.isPlaced() and overlaps(inst.getBBox(), half, half, side, side)]
    rows_in_notch = [row.getName() for row in block.getRows()
                     if overlaps(row.getBBox(), half, half, side, side)]
    check("notch keep-out", not in_notch and not rows_in_notch,
          f"{len(in_notch)} instances and {len(rows_in_notch)} rows in the notch"
          + (f", first {in_notch[0]}" if in_notch else ""))
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Pin sides
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} (no pin)")
            continue
        box = pins[0].getBBox()
        if name.startswith("s_axis_"):
            west_face = box.xMax() == half and half <= box.yMin() and box.yMax() <= half + NOTCH_PIN_REACH * unit
            south_face = box.yMax() == half and half <= box.xMin() and box.xMax() <= half + NOTCH_PIN_REACH * unit
            ok = west_face or south_face
            where = "notch"
        elif name.startswith("m_axis_"):
            ok = box.yMin() == 0
            where = "south edge"
        elif WEST_PORTS.match(name):
            ok = box.xMin() == 0
            where = "west edge"
        else:
            ok = False
            where = "no side"
        if not ok:
            wrong.append(f"{name} off the {where} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")
    check("pin sides", not wrong, f"{len(wrong)} misplaced" + (": " + ", ".join(wrong[:5]) if wrong else ""))

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{inst.getName()} off the manufacturing grid")
        if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > side or box.yMax() > side:
            problems.append(f"{inst.getName()} outside the die")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if overlaps(a, b.xMin(), b.yMin(), b.xMax(), b.yMax()):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    check("macros legal", len(macros) == 11 and not problems,
          f"{len(macros)} macros" + (": " + ", ".join(problems[:4]) if problems else ""))

    def group(master, prefix):
        found = [inst for inst in macros
                 if inst.getMaster().getName() == master and inst.getName().startswith(prefix)]
        return sorted(found, key=lambda inst: inst.getBBox().xMin())

    buffers = group("fakeram_256x128", "u_packet_buffer")
    masks = group("fakeregfile_128x64", "u_mask_store")
    flows = group("fakeram_256x128", "u_flow_state")

    # Buffer row: upright, one row, mirrored pairs with a shared pin channel
    rule = []
    if len(buffers) != 6:
        rule.append(f"{len(buffers)} buffer macros")
    else:
        if len({inst.getBBox().yMin() for inst in buffers}) != 1:
            rule.append("buffer macros not in one row")
        if um(buffers[0].getBBox().yMin()) < BUFFER_LIFT:
            rule.append(f"buffer row {um(buffers[0].getBBox().yMin()):.2f} um above the south edge")
        for bank in range(3):
            west, east = buffers[2 * bank], buffers[2 * bank + 1]
            if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
                rule.append(f"bank {bank} pair is {west.getOrient()}/{east.getOrient()}, not MY/R0")
            if west.getBBox().xMax() >= east.getBBox().xMin():
                rule.append(f"bank {bank} has no channel")
            if sorted([west.getName(), east.getName()]) != [west.getName(), east.getName()]:
                rule.append(f"bank {bank} macros out of order")
            if len(masks) == 3:
                mask = masks[bank].getBBox()
                inside = west.getBBox().xMax() <= mask.xMin() and mask.xMax() <= east.getBBox().xMin()
                top = abs(mask.yMax() - west.getBBox().yMax()) <= unit // 2
                if not (inside and top):
                    rule.append(f"mask macro {masks[bank].getName()} not at the top of bank {bank}'s channel")
                if masks[bank].getOrient() not in UPRIGHT:
                    rule.append(f"mask macro {masks[bank].getName()} is {masks[bank].getOrient()}")
        bank_names = [re.sub(r"\\", "", inst.getName()) for inst in buffers]
        if bank_names != sorted(bank_names, key=lambda text: [int(n) for n in re.findall(r"\d+", text)]):
            rule.append("buffer banks do not run west to east in index order")
    if len(masks) != 3:
        rule.append(f"{len(masks)} mask macros")
    if len(flows) != 2:
        rule.append(f"{len(flows)} flow-state macros")
    else:
        for inst in flows:
            box = inst.getBBox()
            if inst.getOrient() not in UPRIGHT:
                rule.append(f"{inst.getName()} is {inst.getOrient()}")
            if um(side - box.yMax()) > FLOW_STATE_REACH or box.xMax() > half:
                rule.append(f"{inst.getName()} not along the north edge of the west arm")
    check("macro placement", not rule, "; ".join(rule) if rule else
          "6 buffer macros in 3 MY/R0 pairs, masks at the channel tops, flow state on the north edge")

    # Routing layers: the flow's setting and what the database holds
    flow_text = open("flow/open.tcl").read()
    setting = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", flow_text)
    top_setting = setting.group(2) if setting else None
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_index(box.getTechLayer().getName()) > layer_index(TOP_SIGNAL_LAYER):
                    high_pins.append(bterm.getName())
    high_wires = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer_index(layer.getName()) > layer_index(TOP_SIGNAL_LAYER):
                high_wires.append(net.getName())
                break
    layers_ok = (top_setting is not None and layer_index(top_setting) <= layer_index(TOP_SIGNAL_LAYER)
                 and not high_pins and not high_wires)
    check("routing layers", layers_ok,
          f"flow sets signals up to {top_setting}, {len(high_pins)} pins and {len(high_wires)} nets above {TOP_SIGNAL_LAYER}")

    # Scan flops
    plain = []
    scan = 0
    loose_enable = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = master.getName()
        if name.startswith("SDFH"):
            scan += 1
            enable = inst.findITerm("SE")
            if enable is None or enable.getNet() is None:
                loose_enable += 1
        elif name.startswith(("DFF", "SDFL", "DFFL")) and not name.startswith(ASYNC_FLOPS):
            plain.append(f"{inst.getName()} ({name})")
    check("scan flops", scan > 0 and not plain and not loose_enable,
          f"{scan} SDFH flops, {len(plain)} plain flops left, {loose_enable} SE pins open"
          + (": " + ", ".join(plain[:3]) if plain else ""))

    # Vt mix: SLVT at most 35% of the standard cells (fill, decap and taps aside)
    flavours = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if found:
            flavours[found.group(1)] += 1
    counted = sum(flavours.values())
    slvt = 100.0 * flavours["SL"] / counted if counted else 100.0
    check("slvt share", counted > 0 and slvt <= SLVT_LIMIT,
          f"{slvt:.1f}% of {counted} cells (at most {SLVT_LIMIT:.0f}%); LVT {100.0 * flavours['L'] / max(counted, 1):.1f}%, "
          f"RVT {100.0 * flavours['R'] / max(counted, 1):.1f}%")

    width = max(len(name) for name, _ok, _detail in results)
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:<{width}}  {detail}")
    print("NOTE  scan chains are stitched in a later stage; their count and balance are not checked here")
    failed = [name for name, ok, _detail in results if not ok]
    print(f"check_floorplan: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(sys.argv[1])
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check_floorplan could not run: {error}")
        status = 1
    sys.exit(status)
