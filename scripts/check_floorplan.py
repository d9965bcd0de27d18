#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : layout database against floorplan and scan targets
# ===========================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py [--fault NAME] LAYOUT.odb

Takes a placed or a routed database. Exits with 1 when any target is missed,
printing one line per check.
"""

import argparse
import re
import sys

import odb

# Targets
NOTCH_PIN_REACH = 40.0       # ingress pins within this distance of the notch corner
BUFFER_LIFT = 12.0           # buffer row above the south edge
FLOW_STATE_REACH = 10.0      # flow-state macros this close to the north edge
UTILISATION_RANGE = (42.0, 52.0)   # at placement
ROUTED_UTILISATION_RANGE = (52.0, 54.0)
HOLD_BUFFER_LIMIT = 8.0      # percent of standard-cell area
TOP_SIGNAL_LAYER = "M7"
SLVT_LIMIT = 35.0            # percent of standard cells
UPRIGHT = ("R0", "MY")
ASYNC_FLOPS = ("DFFASRHQN",)  # no scan twin: the reset synchronizer's flops

WEST_PORTS = re.compile(r"^(clk|rst_n|hclk|hresetn|s_ahb_.*|scan_.*|test_mode|mbist_.*)$")

# Hold repair in OpenROAD names each buffer it inserts hold<N>, and the
# global-route stage its delay cells hold_launch_<N> and hold_chain_<N>
HOLD_BUFFER = re.compile(r"^hold(\d+|_launch_\d+|_chain_\d+)$")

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


def wire_layers(wire):
    """Every metal layer that a routed wire touches, vias by both ends."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers.add(via.getTopLayer().getName())
            layers.add(via.getBottomLayer().getName())
        opcode = decoder.next()
    return layers


def is_hold_buffer(inst):
    return HOLD_BUFFER.match(inst.getName()) is not None and inst.getMaster().getName().startswith("BUF")


def plant_fault(block, name):
    """Break one target in memory, so that the check can be seen to fail."""
    tech = block.getDataBase().getTech()
    if name == "hold-buffers":
        largest = block.getDataBase().findMaster("BUFx24_ASAP7_75t_R")
        swapped = [inst for inst in block.getInsts() if is_hold_buffer(inst)]
        for inst in swapped:
            inst.swapMaster(largest)
        # A hold repair twice as large: one more buffer beside each
        number = 1 + max(int(inst.getName()[4:]) for inst in swapped if inst.getName()[4:].isdigit())
        for inst in swapped:
            twin = odb.dbInst_create(block, largest, f"hold{number}")
            number += 1
            twin.setLocation(*inst.getLocation())
            twin.setPlacementStatus("PLACED")
        print(f"FAULT every hold buffer ({len(swapped)}) swapped to {largest.getName()}, "
              f"and as many more added beside them")
    elif name == "signal-on-m8":
        net = odb.dbNet_create(block, "fault_m8_net")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(tech.findLayer("M8"), "ROUTED")
        encoder.addPoint(20000, 20000)
        encoder.addPoint(40000, 20000)
        encoder.end()
        print("FAULT signal net fault_m8_net routed on M8")
    else:
        raise ValueError(f"unknown fault {name}")


def main(path, fault):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    grid = max(db.getTech().getManufacturingGrid(), 1)
    if fault:
        plant_fault(block, fault)

    # A database with signal wires is judged as the final layout
    routed_nets = sum(1 for net in block.getNets()
                      if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                      and net.getWire() is not None)
    routed = routed_nets > 0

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
    logic_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += area
            if master.getType() != "CORE_WELLTAP":
                logic_area += area
            if is_hold_buffer(inst):
                hold_area += area
                hold_count += 1
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    low, high = ROUTED_UTILISATION_RANGE if routed else UTILISATION_RANGE
    check("utilisation", low <= utilisation <= high,
          f"{utilisation:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}),"
          f" bound {low:.0f} to {high:.0f}% {'on the routed layout' if routed else 'at placement'}")

    # Hold buffers, against the standard cells without taps, fill and decap
    if routed:
        share = 100.0 * hold_area / logic_area if logic_area else 100.0
        check("hold buffers", logic_area > 0 and share < HOLD_BUFFER_LIMIT,
              f"{hold_count} hold buffers and delay cells, {hold_area:.0f} um2 = {share:.2f}% of {logic_area:.0f} um2"
              f" cell area (under {HOLD_BUFFER_LIMIT:.0f}%)")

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
        if any(layer_index(layer) > layer_index(TOP_SIGNAL_LAYER) for layer in wire_layers(wire)):
            high_wires.append(net.getName())
    layers_ok = (top_setting is not None and layer_index(top_setting) <= layer_index(TOP_SIGNAL_LAYER)
                 and not high_pins and not high_wires)
    check("routing layers", layers_ok,
          f"flow sets signals up to {top_setting}, {routed_nets} routed nets, {len(high_pins)} pins and"
          f" {len(high_wires)} nets above {TOP_SIGNAL_LAYER}" + (": " + ", ".join(high_wires[:3]) if high_wires else ""))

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
    if routed:
        print(f"NOTE  routed database ({routed_nets} nets with wires): utilisation is held to 53 +- 1%")
    else:
        print("NOTE  scan chains are stitched in a later stage; their count and balance are not checked here")
    failed = [name for name, ok, _detail in results if not ok]
    print(f"check_floorplan: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--fault", choices=("hold-buffers", "signal-on-m8"),
                        help="break one target in memory before checking")
    parser.add_argument("database")
    args = parser.parse_args()
    try:
        status = main(args.database, args.fault)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check_floorplan could not run: {error}")
        status = 1
    sys.exit(status)
