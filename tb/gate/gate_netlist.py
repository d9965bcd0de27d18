#!/usr/bin/env python3
# ===========================================================================
# gate_netlist.py : final netlist, SDF and cell models for Icarus
# ===========================================================================
"""Reads the final netlist and writes a copy that Icarus runs with its delays.

    gate_netlist.py NETLIST OUT_DIR [--sdf SDF] [--delay min|typ|max] [--corner TT]

OUT_DIR receives netlist.v, names.json (plain name of each instance) and
cells/*.v.
"""

import argparse
import gzip
import json
import os
import re
import sys


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};,.:=\#])
""", re.X | re.S)

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin -> list of bit nets, most significant first


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = []         # (direction, name, msb, lsb) with msb None for scalars
        self.wires = []
        self.assigns = []       # (left bit, right bit)
        self.instances = []
        self.by_name = {}

    def port_bits(self, name):
        for direction, port, msb, lsb in self.ports:
            if port == name:
                if msb is None:
                    return [port]
                step = -1 if msb >= lsb else 1
                return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"no port {name}")


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r} at token {self.index}")
        self.index += 1
        return text

    def bit(self):
        kind, text = self.peek()
        if kind == "constant":
            self.take()
            digits = text.split("'")[1][1:].lower()
            if digits not in ("0", "1", "x", "z"):
                raise NetlistError(f"constant {text} is not one bit")
            return [f"1'b{digits}"]
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.bit()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        return [name]

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                break
            if kind == "end":
                raise NetlistError("no endmodule")
            if text in ("input", "output", "inout", "wire"):
                self.take()
                msb, lsb = self.range()
                names = [self.take()]
                while self.peek()[1] == ",":
                    self.take()
                    names.append(self.take())
                self.take(";")
                for name in names:
                    if text == "wire":
                        if msb is not None:
                            raise NetlistError(f"vector wire {name} is not expected")
                        netlist.wires.append(name)
                    else:
                        netlist.ports.append((text, name, msb, lsb))
                continue
            if text == "assign":
                self.take()
                left = self.bit()
                self.take("=")
                right = self.bit()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths")
                netlist.assigns += list(zip(left, right))
                continue
            cell = self.take()
            name = self.take()
            instance = Instance(cell, name)
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.bit() if self.peek()[1] != ")" else []
                self.take(")")
                instance.pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            if not PHYSICAL_ONLY.match(cell):
                netlist.instances.append(instance)
        for instance in netlist.instances:
            netlist.by_name[instance.name] = instance
        return netlist


def read_netlist(path):
    with open(path) as handle:
        netlist = Parser(tokenize(handle.read())).parse()
    separate_port_nets(netlist)
    return netlist


def separate_port_nets(netlist):
    """Gives an output's internal net back its own name.

    Where the writer connects an output port to its port buffer by an
    assign, the net inside that feeds the buffer keeps the port's name, so
    the port would have two drivers. Those pin connections are renamed.
    """
    outputs = set()
    for direction, name, _, _ in netlist.ports:
        if direction == "output":
            outputs.update(netlist.port_bits(name))
    assigned = {left for left, _ in netlist.assigns if left in outputs}
    renamed = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                if bit in assigned:
                    inner = renamed.setdefault(bit, re.sub(r"[^A-Za-z0-9_]", "_", bit) + "_inner")
                    bits[position] = inner
    netlist.wires += sorted(set(renamed.values()))
    netlist.separated = sorted(renamed)


# ---------------------------------------------------------------------------
# Plain names
# ---------------------------------------------------------------------------

# Icarus splits SDF paths at every dot, escaped or not, so every name that
# needed escaping gets a plain one.
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[\d+\]$")


def plain_names(netlist):
    used = set()
    for name in [instance.name for instance in netlist.instances] + netlist.wires:
        if PLAIN.match(name):
            used.add(name)
    for _, name, _, _ in netlist.ports:
        used.add(name)
    mapping = {}

    def plain(name):
        if PLAIN.match(name) or name in mapping:
            return mapping.get(name, name)
        base = "e_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        candidate = base
        count = 0
        while candidate in used:
            count += 1
            candidate = f"{base}_{count}"
        used.add(candidate)
        mapping[name] = candidate
        return candidate

    def plain_bit(bit):
        match = PORT_BIT.match(bit)
        if bit.startswith("1'b") or match and match.group(1) in port_names:
            return bit
        return plain(bit)

    port_names = {name for _, name, _, _ in netlist.ports}
    netlist.wires = [plain(name) for name in netlist.wires]
    netlist.assigns = [(plain_bit(left), plain_bit(right)) for left, right in netlist.assigns]
    instance_names = {}
    for instance in netlist.instances:
        original = instance.name
        instance.name = plain(original)
        instance_names[original] = instance.name
        for pin, bits in instance.pins.items():
            instance.pins[pin] = [plain_bit(bit) for bit in bits]
    netlist.by_name = {instance.name: instance for instance in netlist.instances}
    return instance_names


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text
        self.ff = None          # dict of clocked_on, next_state, clear, preset, state
        self.latch = None       # dict of inputs, rows, state, from a statetable

    @property
    def sequential(self):
        return self.ff is not None or self.latch is not None


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|clocked_on|next_state|clear|preset)\s*:\s*"?([^";]*)"?\s*;')


def table_rows(text):
    """Rows of a statetable as (inputs, state, next state) columns."""
    rows = text.split('"')[1].replace("\\", "").split(",")
    return [[column.split() for column in row.split(":")] for row in rows if row.strip()]


def read_liberty(paths, wanted):
    """Pins, functions and state of the cells named in wanted."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            group = None
            depth = 0
            table = None
            for line in handle:
                if table is not None:
                    table += line
                    if ";" in line:
                        cell.latch["rows"] = table_rows(table)
                        table = None
                    depth += line.count("{") - line.count("}")
                    continue
                match = LIBERTY_GROUP.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = Cell(argument) if argument in wanted else None
                        if cell is not None:
                            cells[argument] = cell
                        group = None
                    elif cell is not None and kind == "pin" and depth == 2:
                        pin = argument
                        group = "pin"
                    elif cell is not None and kind == "ff" and depth == 2:
                        cell.ff = {"state": argument.split(",")[0].strip()}
                        group = "ff"
                    elif cell is not None and kind == "latch" and depth == 2:
                        raise NetlistError(f"latch group of {cell.name} is not supported")
                    elif cell is not None and kind == "statetable" and depth == 2:
                        names = [part.strip().strip('"') for part in argument.split(",")]
                        cell.latch = {"inputs": names[0].split(), "state": names[1], "rows": []}
                        group = "statetable"
                    depth += line.count("{") - line.count("}")
                    continue
                if cell is not None and depth == 3:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if group == "pin" and key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif group == "pin" and key in ("function", "state_function"):
                            cell.outputs[pin] = value
                        elif group == "ff":
                            cell.ff[key] = value
                    elif group == "statetable" and re.match(r"^\s*table\s*:", line):
                        table = line[line.index("table"):]
                        if ";" in table:
                            cell.latch["rows"] = table_rows(table)
                            table = None
                depth += line.count("{") - line.count("}")
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise NetlistError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def function_python(text, names):
    """A Liberty function as a Python expression on 0/1 integers.

    names maps each pin or state name to its Python text.
    """
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and match.group(3).strip():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def primary():
        nonlocal position
        kind, value = peek()
        if value == "!":
            position += 1
            return f"(1^{primary()})"
        if value == "(":
            position += 1
            inner = disjunction()
            if peek()[1] != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            position += 1
            result = inner
        elif kind == "name":
            position += 1
            if value not in names:
                raise NetlistError(f"function {text!r} names {value}, which is not a pin")
            result = names[value]
        elif kind == "const":
            position += 1
            result = value
        else:
            raise NetlistError(f"unreadable function {text!r}")
        while peek()[1] == "'":
            position += 1
            result = f"(1^{result})"
        return result

    def exclusive():
        nonlocal position
        result = primary()
        while peek()[1] == "^":
            position += 1
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        nonlocal position
        result = exclusive()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "const") or peek()[1] in ("(", "!"):
            if peek()[1] in ("*", "&"):
                position += 1
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        nonlocal position
        result = conjunction()
        while peek()[1] in ("+", "|"):
            position += 1
            result = f"({result}|{conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise NetlistError(f"trailing text in function {text!r}")
    return expression


def unateness(cell, output):
    """Sense of each input pin towards one output: +1, -1, 0 (non-unate)."""
    pins = cell.inputs
    names = {pin: f"v[{index}]" for index, pin in enumerate(pins)}
    function = eval("lambda v: " + function_python(cell.outputs[output], names))
    senses = {}
    for index, pin in enumerate(pins):
        rises = falls = False
        for combination in range(1 << len(pins)):
            if combination >> index & 1:
                continue
            low = [combination >> bit & 1 for bit in range(len(pins))]
            high = list(low)
            high[index] = 1
            before, after = function(low), function(high)
            rises |= before < after
            falls |= before > after
        if rises or falls:
            senses[pin] = 1 if rises and not falls else -1 if falls and not rises else 0
    return senses


# ---------------------------------------------------------------------------
# SDF delays
# ---------------------------------------------------------------------------

SDF_VALUE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)|\(\)")
CHOICE = {"min": 1, "typ": 2, "max": 3}


def sdf_fields(text, choice):
    """Rise and fall delay of an SDF entry in ps, None where absent."""
    fields = []
    for match in SDF_VALUE.finditer(text):
        if match.group(0) == "()":
            fields.append(None)
        else:
            fields.append(float(match.group(CHOICE[choice])))
    if len(fields) == 1:
        fields.append(fields[0])
    return fields[:2]


def read_sdf(path, instance_names, choice):
    """Cell arcs by instance and wire delays by load pin.

    An arc keeps its unconditional delay, or the largest conditional one
    where it has none.
    """
    opener = gzip.open if path.endswith(".gz") else open
    arcs = {}
    wires = {}
    instance = None
    condition = False
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                raw = stripped[len("(INSTANCE"):-1].strip().replace("\\", "")
                instance = instance_names.get(raw, raw) if raw else None
            elif stripped.startswith("(INTERCONNECT"):
                parts = stripped[1:].split(None, 3)
                load = parts[2].replace("\\", "")
                if "/" in load:
                    name, pin = load.rsplit("/", 1)
                    wires[(instance_names.get(name, name), pin)] = sdf_fields(parts[3], choice)
            elif stripped.startswith("(COND"):
                condition = True
            elif stripped.startswith("(IOPATH") and instance:
                parts = stripped[1:].split(None, 3)
                fields = sdf_fields(parts[3], choice)
                entry = arcs.setdefault(instance, {}).setdefault((parts[1], parts[2]), [None, None, False])
                if not condition:
                    entry[:] = fields + [True]
                elif not entry[2]:
                    for index in range(2):
                        if fields[index] is not None and (entry[index] is None or fields[index] > entry[index]):
                            entry[index] = fields[index]
                condition = False
            elif stripped.startswith("(TIMINGCHECK"):
                condition = False
    return arcs, wires


def embed_delays(netlist, cells, arcs, wires):
    """Delays as inertial assigns, since the kit models then run at zero delay.

    Icarus takes about 10 ms to annotate each instance of this netlist from
    SDF and does not take the wire delays in reasonable time. Instead each
    input pin of a combinational cell gets its wire delay plus its arc
    delay, by the arc's sense, and each output of a sequential cell gets its
    clock arc, so that sampling stays at the clock pin's own time.

    A slow input edge can give a cell arc a negative delay that outweighs
    its wire. Such a total is set to zero, because Icarus never lands a
    transition with a negative delay and the delayed net would keep its
    old value, or stay unknown, from then on.
    """
    counts = {"inputs": 0, "outputs": 0, "negative": 0}
    used = set(netlist.wires)

    def not_negative(rise, fall):
        if min(rise, fall) < 0.0:
            counts["negative"] += 1
        return max(rise, 0.0), max(fall, 0.0)

    def delayed_net(net):
        base = re.sub(r"[^A-Za-z0-9_]", "_", net) + "_d"
        name = f"{base}{counts['inputs'] + counts['outputs']}"
        while name in used:
            name += "_"
        used.add(name)
        netlist.wires.append(name)
        return name

    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        own_arcs = arcs.get(instance.name, {})
        senses = {}
        if cell is not None and not cell.sequential:
            driven = [pin for pin, function in cell.outputs.items() if function]
            if len(driven) > 1:
                raise NetlistError(f"{instance.cell} has {len(driven)} outputs")
            if driven:
                senses = unateness(cell, driven[0])
        for pin, bits in instance.pins.items():
            is_input = cell is None and pin not in ("rd_out", "rdata_out") or cell is not None and pin in cell.inputs
            if not is_input:
                continue
            for position, net in enumerate(bits):
                if net.startswith("1'b"):
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                rise, fall = wires.get((instance.name, label), [0.0, 0.0])
                rise = 0.0 if rise is None else rise
                fall = rise if fall is None else fall
                if pin in senses:
                    output = next(pin for pin, function in cell.outputs.items() if function)
                    arc = own_arcs.get((pin, output))
                    if arc is None:
                        raise NetlistError(f"SDF has no arc {pin} to {output} of {instance.name}")
                    arc_rise = arc[0] if arc[0] is not None else arc[1]
                    arc_fall = arc[1] if arc[1] is not None else arc[0]
                    if senses[pin] > 0:
                        rise, fall = rise + arc_rise, fall + arc_fall
                    elif senses[pin] < 0:
                        rise, fall = rise + arc_fall, fall + arc_rise
                    else:
                        worst = max(arc_rise, arc_fall)
                        rise, fall = rise + worst, fall + worst
                rise, fall = not_negative(rise, fall)
                if max(rise, fall) < 0.5:
                    continue
                name = delayed_net(net)
                netlist.assigns.append((name, net, rise / 1000.0, fall / 1000.0))
                bits[position] = name
                counts["inputs"] += 1
        if cell is not None and cell.sequential:
            for output in [pin for pin, function in cell.outputs.items() if function]:
                clock = cell.ff["clocked_on"] if cell.ff else "CLK"
                arc = own_arcs.get((clock, output))
                bits = instance.pins.get(output)
                if not bits:
                    continue
                if arc is None:
                    raise NetlistError(f"SDF has no arc {clock} to {output} of {instance.name}")
                net = bits[0]
                inner = delayed_net(net)
                rise = arc[0] if arc[0] is not None else arc[1]
                fall = arc[1] if arc[1] is not None else arc[0]
                rise, fall = not_negative(rise, fall)
                netlist.assigns.append((net, inner, rise / 1000.0, fall / 1000.0))
                bits[0] = inner
                counts["outputs"] += 1
    return counts


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def write_netlist(netlist, path):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(f"module {netlist.module} (\n  ")
        out.write(",\n  ".join(name for _, name, _, _ in netlist.ports))
        out.write(");\n")
        for direction, name, msb, lsb in netlist.ports:
            width = "" if msb is None else f" [{msb}:{lsb}]"
            out.write(f" {direction}{width} {name};\n")
        for name in netlist.wires:
            out.write(f" wire {name};\n")
        for entry in netlist.assigns:
            if len(entry) == 2:
                out.write(f" assign {entry[0]} = {entry[1]};\n")
            else:
                out.write(f" assign #({entry[2]:.4f}, {entry[3]:.4f}) {entry[0]} = {entry[1]};\n")
        for instance in netlist.instances:
            connections = []
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({bits[0]})")
                else:
                    connections.append(f".{pin}({{{', '.join(bits)}}})")
            out.write(f" {instance.cell} {instance.name} ({', '.join(connections)});\n")
        out.write("endmodule\n")


# The kit ships RVT models only. The other thresholds are the same functions
# under other names, and the models' 10 ps precision would round every
# annotated delay, so each copy is written at 1 ps.
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def write_cell_models(kit_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    written = []
    sources = []
    for group in CELL_GROUPS:
        found = [name for name in os.listdir(kit_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT_TT") and name.endswith(".v")]
        if len(found) != 1:
            raise NetlistError(f"no single {group} RVT model in {kit_dir}")
        sources.append(os.path.join(kit_dir, found[0]))
    empty = os.path.join(kit_dir, "empty.v")
    for vt in ("R", "L", "SL"):
        for source in sources + [empty]:
            with open(source) as handle:
                text = handle.read()
            text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = os.path.join(out_dir, f"{vt}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written


def liberty_paths(lib_dir, corner):
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in CELL_GROUPS:
            found = [name for name in os.listdir(lib_dir)
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm") and ".lib" in name]
            if len(found) != 1:
                raise NetlistError(f"no single {group} {vt} {corner} Liberty in {lib_dir}")
            paths.append(os.path.join(lib_dir, found[0]))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--sdf")
    parser.add_argument("--delay", choices=sorted(CHOICE), default="typ")
    parser.add_argument("--corner", default="TT")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    parser.add_argument("--kit", default=os.path.join(platform, "verilog/stdcell"))
    parser.add_argument("--lib", default=os.path.join(platform, "lib/NLDM"))
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    try:
        netlist = read_netlist(args.netlist)
        instance_names = plain_names(netlist)
        summary = f"{len(netlist.instances)} instances"
        if args.sdf:
            kit_cells = {instance.cell for instance in netlist.instances if "_ASAP7_75t_" in instance.cell}
            cells = read_liberty(liberty_paths(args.lib, args.corner), kit_cells)
            arcs, wires = read_sdf(args.sdf, instance_names, args.delay)
            annotated = sum(1 for instance in netlist.instances if instance.name in arcs)
            counts = embed_delays(netlist, cells, arcs, wires)
            summary += (f", {annotated} with SDF arcs, {len(wires)} wire delays, {counts['inputs']} input and "
                        f"{counts['outputs']} output delays as assigns ({args.delay}), "
                        f"{counts['negative']} negative delays set to zero")
        write_netlist(netlist, os.path.join(args.out_dir, "netlist.v"))
        with open(os.path.join(args.out_dir, "names.json"), "w") as handle:
            json.dump(instance_names, handle)
        models = write_cell_models(args.kit, os.path.join(args.out_dir, "cells"))
    except (NetlistError, OSError) as error:
        print(f"GATE-NETLIST FAIL {error}")
        return 1
    print(f"GATE-NETLIST {summary}, {len(models)} model files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
