#!/usr/bin/env python3
# Power by class and by unit from the sign-off power run, as reStructuredText tables.

import collections
import json
import math
import os
import re
import sys

USAGE = "usage: power_breakdown.py SIGNOFF_DIR NETLIST [SIGNOFF_DIR NETLIST ...]"

CHANNELS = 4
BANKS = 2
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
TOP_UNITS = ["u_period", "u_drain", "u_tracking", "u_turn", "u_regs", "u_regport", "u_clocking"]

# dfrtn (negative edge, u_clocking pass_a and pass_b) is a register too.
REGISTER_MARKS = ("dfxtp", "dfrtp", "dfrtn", "dfstp", "dfrbp", "sdfxtp", "sdfrtp",
                  "dlxtn", "dlxtp", "sdlclkp", "dlclkp", SRAM_CELL)
PHYSICAL_MARKS = ("__fill_", "__decap_", "__tapvpwrvgnd_", "__diode_")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
INPUT_PINS = {"A", "A_N", "A0", "A1", "A2", "A3", "A4", "A1_N", "A2_N", "B", "B_N", "B1", "B1_N",
              "B2", "C", "C_N", "C1", "D", "D_N", "D1", "CIN", "CLK", "CLK_N", "GATE", "GATE_N",
              "RESET_B", "SET_B", "S", "S0", "S1", "SCD", "SCE", "DE", "TE", "TE_B", "SLEEP",
              "DIODE", "din0", "addr0", "addr1", "csb0", "csb1", "web0", "wmask0", "clk0", "clk1"}

FIGURE_KEYS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
               "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw",
               "workload_ns", "period_ns"]


class InputError(Exception):
    def __init__(self, path, line, message):
        where = path if line is None else f"{path}:{line}"
        super().__init__(f"{where}: {message}")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(path, line, f"not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(path, line, f"not a finite number: {text!r}")
    return value


# Sign-off figures

def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(path, error.lineno, f"bad JSON: {error.msg}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(path, None, "no figures table")
    result = {}
    for key in FIGURE_KEYS:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(path, None, f"figures.{key} missing or not a number")
        result[key] = float(value)
    return result


# Instance power table

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(path, 1, f"unexpected header: {header!r}")
        for line_number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(path, line_number, "last row has no line end")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(path, line_number, f"expected 6 fields, found {len(fields)}: {line.strip()!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(text, path, line_number) for text in fields[2:])
            # Totals are summed in single precision, so allow a part in a million.
            scale = max(abs(internal), abs(switching), abs(leakage), abs(total))
            if abs(internal + switching + leakage - total) > 1e-6 * scale + 1e-15:
                raise InputError(path, line_number, f"{name}: total_w is not the sum of its parts")
            if name in rows:
                raise InputError(path, line_number, f"instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total, line_number)
    if not rows:
        raise InputError(path, None, "no instance rows")
    return rows


# Switching activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for index, line in enumerate(lines):
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            toggles = number(match.group(2), path, index + 1)
            probability = number(match.group(3), path, index + 1)
            if toggles < 0 or not 0 <= probability <= 1:
                raise InputError(path, index + 1, f"activity out of range: {line}")
            activity[name] = (toggles, probability)
            continue

        # The file ends with the loop that applies the table.
        if line.startswith("foreach {objects setter}") and lines[-1] == "}":
            break
        raise InputError(path, index + 1, f"unparsed line: {line[:120]!r}")
    if not activity:
        raise InputError(path, None, "no activity entries")
    return activity


# Liberty view of the SRAM

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\\[]+(?:\[[^\]\n]*\])?|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = collections.defaultdict(list)
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(path, text.count("\n", 0, position) + 1, f"unexpected text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, position))
        position = match.end()

    def line_of(index):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        return text.count("\n", 0, offset) + 1

    def expect(index, wanted):
        if index >= len(tokens) or tokens[index][0] != wanted:
            raise InputError(path, line_of(index), f"expected {wanted!r}")
        return index + 1

    def parse_body(group, index):
        while True:
            if index >= len(tokens):
                raise InputError(path, line_of(index), f"group {group.kind} not closed")
            name = tokens[index][0]
            if name == "}":
                return index + 1
            index += 1
            if index < len(tokens) and tokens[index][0] == ":":
                start = index + 1
                index = start
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        raise InputError(path, line_of(index), f"attribute {name} not ended")
                    index += 1
                group.attributes[name].append([token for token, _ in tokens[start:index]])
                index = expect(index, ";")
                continue
            index = expect(index, "(")
            arguments = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0])
                index += 1
            index = expect(index, ")")
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(name, arguments, line_of(index))
                group.groups.append(child)
                index = parse_body(child, index + 1)
            else:
                group.attributes[name].append(arguments)
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1

    root = Group("file", [], 1)
    index = 0
    while index < len(tokens):
        kind = tokens[index][0]
        index = expect(index + 1, "(")
        arguments = []
        while index < len(tokens) and tokens[index][0] != ")":
            arguments.append(tokens[index][0])
            index += 1
        index = expect(index, ")")
        group = Group(kind, arguments, line_of(index))
        index = parse_body(group, expect(index, "{"))
        root.groups.append(group)
    return root


UNIT_SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def liberty_unit(library, attribute, suffix, path):
    values = library.attributes.get(attribute)
    match = re.fullmatch(r"(1|10|100)([munpf]?)" + suffix, values[-1][0]) if values and values[-1] else None
    if not match:
        raise InputError(path, library.line, f"{attribute} missing or not understood")
    return float(match.group(1)) * UNIT_SCALE[match.group(2)]


def sram_clock_energy(path):
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(path, None, "expected one library group")
    library = libraries[0]
    cells = library.children("cell", SRAM_CELL)
    if len(cells) != 1:
        raise InputError(path, library.line, f"cell {SRAM_CELL} not found")
    cell = cells[0]

    # Energy in joules per transition
    energy_unit = (liberty_unit(library, "voltage_unit", "V", path)
                   * liberty_unit(library, "current_unit", "A", path)
                   * liberty_unit(library, "time_unit", "s", path))
    leakage_unit = liberty_unit(library, "leakage_power_unit", "W", path)

    energies = []
    for pin_name in ("clk0", "clk1"):
        pins = cell.children("pin", pin_name)
        if len(pins) != 1:
            raise InputError(path, cell.line, f"pin {pin_name} not found once")
        tables = pins[0].children("internal_power")
        if not tables:
            raise InputError(path, pins[0].line, f"pin {pin_name} has no internal_power")
        for table in tables:
            for edge in ("rise_power", "fall_power"):
                entries = table.children(edge)
                if len(entries) != 1 or len(entries[0].attributes.get("values", [])) != 1:
                    raise InputError(path, table.line, f"{pin_name} internal_power has no single {edge} values")
                values = [part for argument in entries[0].attributes["values"][0]
                          for part in argument.replace(",", " ").split()]
                if len(values) != 1:
                    raise InputError(path, entries[0].line, f"{pin_name} {edge} is a table, not a scalar")
                energies.append((number(values[0], path, entries[0].line), pin_name, entries[0].line))
    first = energies[0][0]
    for value, pin_name, line in energies:
        if value != first:
            raise InputError(path, line, f"{pin_name} internal_power {value} differs from {first}")

    leakage = cell.attributes.get("cell_leakage_power")
    if not leakage or len(leakage[-1]) != 1:
        raise InputError(path, cell.line, "cell_leakage_power missing")
    return first * energy_unit, number(leakage[-1][0], path, cell.line) * leakage_unit


# Netlist

VERILOG_TOKEN = re.compile(r"""
  (?P<space>\s+)
| (?P<comment>//[^\n]*|/\*.*?\*/)
| (?P<escaped>\\\S+)
| (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
| (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
| (?P<symbol>[()\[\]{}:;,.=])
| (?P<other>.)
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.output_ports = set()
        self.canonical = str


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise InputError(path, text.count("\n", 0, match.start()) + 1, f"unexpected character {match.group()!r}")
        value = match.group()
        tokens.append((kind, value[1:] if kind == "escaped" else value, match.start()))
    tokens.append(("end", "", len(text)))

    def fail(index, message):
        raise InputError(path, text.count("\n", 0, tokens[index][2]) + 1, message)

    def found(index):
        return "end of file" if tokens[index][0] == "end" else repr(tokens[index][1])

    def expect(index, wanted):
        if tokens[index][1] != wanted or tokens[index][0] not in ("symbol", "name"):
            fail(index, f"expected {wanted!r}, found {found(index)}")
        return index + 1

    def identifier(index):
        if tokens[index][0] not in ("name", "escaped"):
            fail(index, f"expected a name, found {found(index)}")
        return tokens[index][1], index + 1

    def integer(index):
        if tokens[index][0] != "number" or "'" in tokens[index][1]:
            fail(index, f"expected an integer, found {found(index)}")
        return int(tokens[index][1]), index + 1

    ranges = {}
    escaped_names = set()

    def expression(index):
        # A list of bit names, None for a constant bit
        kind, value, _ = tokens[index]
        if value == "{" and kind == "symbol":
            bits = []
            index += 1
            while True:
                part, index = expression(index)
                bits.extend(part)
                if tokens[index][1] == ",":
                    index += 1
                    continue
                return bits, expect(index, "}")
        if kind == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01_]+)", value)
            if not match:
                fail(index, f"constant {value!r} not understood")
            return [None] * int(match.group(1)), index + 1
        name, index = identifier(index)
        if kind == "escaped":
            escaped_names.add(name)
        if tokens[index][1] == "[" and tokens[index][0] == "symbol":
            high, index = integer(index + 1)
            low = high
            if tokens[index][1] == ":":
                low, index = integer(index + 1)
            index = expect(index, "]")
        elif name in ranges:
            high, low = ranges[name]
        else:
            return [name], index
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index

    netlist = Netlist()
    aliases = []
    index = expect(0, "module")
    _, index = identifier(index)
    index = expect(index, "(")
    while tokens[index][1] != ")":
        _, index = identifier(index)
        if tokens[index][1] == ",":
            index += 1
    index = expect(expect(index, ")"), ";")

    while True:
        kind, value, _ = tokens[index]
        if kind == "name" and value == "endmodule":
            break
        if kind == "end":
            fail(index, "no endmodule")

        # Declarations
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            index += 1
            declared = None
            if tokens[index][1] == "[":
                high, index = integer(index + 1)
                index = expect(index, ":")
                low, index = integer(index)
                index = expect(index, "]")
                declared = (high, low)
            while True:
                name, index = identifier(index)
                if declared:
                    ranges[name] = declared
                if value == "output":
                    if declared:
                        step = -1 if declared[0] >= declared[1] else 1
                        netlist.output_ports.update(f"{name}[{bit}]" for bit in range(declared[0], declared[1] + step, step))
                    else:
                        netlist.output_ports.add(name)
                if tokens[index][1] == ",":
                    index += 1
                    continue
                index = expect(index, ";")
                break
            continue

        # Continuous assignments join two nets
        if kind == "name" and value == "assign":
            start = index
            left, index = expression(index + 1)
            index = expect(index, "=")
            right, index = expression(index)
            index = expect(index, ";")
            if len(left) != len(right) or None in left:
                fail(start, "assignment not understood")
            aliases.extend((target, source) for target, source in zip(left, right) if source is not None)
            continue

        # Cell instances
        start = index
        cell, index = identifier(index)
        name, index = identifier(index)
        if name in netlist.instances:
            fail(start, f"instance {name} declared twice")
        index = expect(index, "(")
        pins = []
        while tokens[index][1] != ")":
            index = expect(index, ".")
            pin, index = identifier(index)
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                fail(index, f"pin {pin} of {cell} has no known direction")
            index = expect(index, "(")
            bits = []
            if tokens[index][1] != ")":
                bits, index = expression(index)
            index = expect(index, ")")
            pins.append((pin, bits))
            if tokens[index][1] == ",":
                index += 1
        index = expect(expect(index, ")"), ";")
        netlist.instances[name] = (cell, pins)

    clashes = [name for name in escaped_names if "[" in name and name.split("[")[0] in ranges]
    if clashes:
        raise InputError(path, None, f"escaped net {clashes[0]} clashes with a bus bit")

    # Merge assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in aliases:
        a, b = root(target), root(source)
        if a != b:
            parent[a] = b
    netlist.canonical = root
    netlist.output_ports = {root(port) for port in netlist.output_ports}
    return netlist


# Units by name

def is_register(cell):
    return any(mark in cell for mark in REGISTER_MARKS)


def is_physical(cell):
    return any(mark in cell for mark in PHYSICAL_MARKS)


CHANNEL_NAME = re.compile(r"g_channel\[(\d+)\]\.(u_channel|u_average)\.(.*)")


def unit_by_name(name):
    match = CHANNEL_NAME.fullmatch(name)
    if match:
        channel = int(match.group(1))
        if channel >= CHANNELS:
            return None
        rest = match.group(3)
        if match.group(2) == "u_channel":
            if rest.startswith("u_phase."):
                return ("phase_gates" if rest.endswith(".u_gate.u_gate") else "phase", channel)
            if rest.startswith("u_divider."):
                return ("divider", channel)
            if rest.startswith("u_combiner."):
                return ("combiner", channel)
            return ("front", channel)
        bank = re.fullmatch(r"u_bank(\d+)\.(u_macro|read_data.*|u_write_gate\.u_gate|u_read_gate\.u_gate)", rest)
        if bank and int(bank.group(1)) < BANKS:
            if bank.group(2).endswith("_gate.u_gate"):
                return ("bank_gates", channel)
            if bank.group(2) == "u_macro":
                return ("sram", channel, int(bank.group(1)))
            return ("bank_read", channel)
        return ("average", channel)
    top = name.split(".")[0]
    if top in TOP_UNITS and "." in name:
        return (top,)
    if name.startswith("clock_"):
        return ("clock",)
    return None


def name_pattern(name):
    stem = re.match(r"[A-Za-z_]*?(?=_*\d|[.\[$]|$)", name).group(0)
    if not stem:
        return "_N_"
    return stem if stem == name else f"{stem}*"


# Attribution of every instance in the netlist

def attribute(netlist):
    names = list(netlist.instances)
    net_ids = {}
    outputs = []
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    clock_loads = set()
    single_input = []

    for index, name in enumerate(names):
        cell, pins = netlist.instances[name]
        driven = []
        inputs = []
        for pin, bits in pins:
            for bit in bits:
                if bit is None:
                    continue
                net = net_ids.setdefault(netlist.canonical(bit), len(net_ids))
                if pin in OUTPUT_PINS:
                    driven.append(net)
                    drivers[net].append(index)
                else:
                    inputs.append((pin, net))
                    loads[net].append(index)
                    if pin in ("CLK", "CLK_N", "GATE_N", "clk0", "clk1") or (pin == "GATE" and "dlxt" in cell):
                        clock_loads.add(net)
        outputs.append(driven)
        is_buffer = len(driven) == 1 and len(inputs) == 1 and inputs[0][0] == "A"
        single_input.append(inputs[0][1] if is_buffer else None)
    port_nets = {net_ids[port] for port in netlist.output_ports if port in net_ids}

    # Clock nets run from register clock pins back through buffers and inverters.
    clock_nets = set(clock_loads)
    work = list(clock_loads)
    while work:
        net = work.pop()
        for driver in drivers[net]:
            source = single_input[driver]
            if source is not None and source not in clock_nets:
                clock_nets.add(source)
                work.append(source)

    registers = [is_register(netlist.instances[name][0]) for name in names]
    named_units = [unit_by_name(name) for name in names]
    register_units = []
    for unit, register in zip(named_units, registers):
        if not register or unit is None:
            register_units.append(None)
        elif unit[0] == "sram":
            # Logic that feeds an SRAM belongs to the averaging unit of its channel.
            register_units.append(("average", unit[1]))
        else:
            register_units.append(unit)

    attribution = {}
    ties = 0
    for index, name in enumerate(names):
        cell = netlist.instances[name][0]
        if is_physical(cell):
            attribution[name] = (("physical",), "physical cell type")
            continue
        if named_units[index] is not None:
            attribution[name] = (named_units[index], "named")
            continue
        # Buffers and inverters only, because spare flops have their clock pins tied.
        if single_input[index] is not None and outputs[index][0] in clock_nets:
            attribution[name] = (("clock",), "clock net")
            continue

        # Breadth-first search to the first named register or output port
        seen = {index}
        frontier = [index]
        found = []
        while frontier and not found:
            following = []
            for current in frontier:
                for net in outputs[current]:
                    if net in port_nets:
                        found.append(("ports",))
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if registers[load]:
                            if register_units[load] is not None:
                                found.append(register_units[load])
                            continue
                        following.append(load)
            frontier = following
        if not found:
            attribution[name] = (("other",), "other")
            continue
        if len(set(found)) > 1:
            ties += 1
        route = "ports" if found[0] == ("ports",) else "downstream register"
        attribution[name] = (found[0], route)
    return attribution, ties


# Tables

def simple_table(header, rows, align=None):
    columns = len(header)
    align = align or ["<"] + [">"] * (columns - 1)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(columns)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{header[column]:{align[column]}{widths[column]}}" for column in range(columns)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{str(row[column]):{align[column]}{widths[column]}}" for column in range(columns)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def milliwatts(watts):
    return re.sub(r"^-(0\.0+)$", r"\1", f"{watts * 1e3:.2f}")


def percent(part, whole):
    return re.sub(r"^-(0\.0 %)$", r"\1", f"{100.0 * part / whole:.1f} %")


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


UNIT_ROWS = [
    ("front", "Front end"),
    ("phase", "Phase tables"),
    ("phase_gates", "Phase table clock gates"),
    ("divider", "Divider"),
    ("combiner", "Combiner"),
    ("average", "Averaging logic"),
    ("bank_read", "Bank read registers"),
    ("bank_gates", "SRAM port clock gates"),
    ("sram_port0_0", "SRAM bank 0 port 0 (write, clk0)"),
    ("sram_port1_0", "SRAM bank 0 port 1 (read, clk1)"),
    ("sram_port0_1", "SRAM bank 1 port 0 (write, clk0)"),
    ("sram_port1_1", "SRAM bank 1 port 1 (read, clk1)"),
    ("sram_rest", "SRAM other Liberty power"),
    ("sram_leakage", "SRAM leakage"),
]
SHARED_ROWS = [(unit, unit) for unit in TOP_UNITS] + [
    ("clock", "Clock tree"),
    ("physical", "Physical-only cells"),
    ("ports", "Ports"),
    ("other", "Other"),
]
ROUTES = ["named", "physical cell type", "clock net", "downstream register", "ports", "other"]


def report(signoff_dir, netlist_path, netlist_cache):
    label = os.path.basename(os.path.normpath(signoff_dir))
    report_path = os.path.join(signoff_dir, "report.json")
    instances_path = os.path.join(signoff_dir, "power", "instances.tsv")
    liberty_path = os.path.join(signoff_dir, "power", "macro0.lib")
    activity_path = os.path.join(signoff_dir, "activity", "activity.tcl")

    figures = read_figures(report_path)
    rows = read_instances(instances_path)
    energy, sram_leakage = sram_clock_energy(liberty_path)
    activity = read_activity(activity_path)
    if netlist_path not in netlist_cache:
        netlist = read_netlist(netlist_path)
        netlist_cache[netlist_path] = (netlist, *attribute(netlist))
    netlist, attribution, ties = netlist_cache[netlist_path]

    # Instances against the netlist
    for name, row in rows.items():
        if name not in attribution and not is_physical(row[0]):
            raise InputError(instances_path, row[5], f"instance {name} is not in {netlist_path}")
        if name in netlist.instances and netlist.instances[name][0] != row[0]:
            raise InputError(instances_path, row[5], f"{name} is {netlist.instances[name][0]} in {netlist_path}")
    missing = [name for name in attribution if name not in rows]
    if missing:
        raise InputError(instances_path, None, f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    # Power by unit
    power = collections.defaultdict(float)
    cells = collections.defaultdict(int)
    route_power = collections.defaultdict(float)
    route_cells = collections.defaultdict(int)
    pattern_routes = collections.defaultdict(collections.Counter)
    clock_net_types = collections.Counter()
    sram_rows = {}
    for name, (cell, internal, switching, leakage, total, line) in rows.items():
        if name in attribution:
            unit, route = attribution[name]
        else:
            unit, route = ("physical",), "physical cell type"
        route_power[route] += total
        route_cells[route] += 1
        if route not in ("named", "physical cell type"):
            pattern_routes[name_pattern(name)][route] += 1
        if route == "clock net":
            clock_net_types[re.sub(r"^sky130_fd_sc_hd__", "", cell)] += 1
        if unit[0] == "sram":
            if cell != SRAM_CELL:
                raise InputError(instances_path, line, f"{name} is {cell}, not {SRAM_CELL}")
            sram_rows[unit[1:]] = (name, internal, switching, leakage, total, line)
            continue
        key = unit[0] if len(unit) == 1 else (unit[0], unit[1])
        power[key] += total
        cells[key] += 1
    if len(sram_rows) != CHANNELS * BANKS:
        raise InputError(instances_path, None, f"found {len(sram_rows)} SRAM rows, expected {CHANNELS * BANKS}")

    # SRAM ports from clock energy and toggle rate
    ports = []
    for (channel, bank), (name, internal, switching, leakage, total, line) in sorted(sram_rows.items()):
        if abs(leakage - sram_leakage) > 1e-3 * sram_leakage:
            raise InputError(instances_path, line, f"{name} leakage {leakage} W differs from the Liberty view's {sram_leakage} W")
        port_power = 0.0
        for port in (0, 1):
            clock_pin = f"{name}.clk{port}"
            select_pin = f"{name}.csb{port}"
            for pin in (clock_pin, select_pin):
                if pin not in activity:
                    raise InputError(activity_path, None, f"no activity for {pin}")
            watts = energy * activity[clock_pin][0]
            selected = 1.0 - activity[select_pin][1]
            ports.append((channel, bank, port, activity[clock_pin][0], selected, watts))
            power[(f"sram_port{port}_{bank}", channel)] += watts
            port_power += watts
        power[("sram_rest", channel)] += total - port_power - leakage
        power[("sram_leakage", channel)] += leakage
        cells[("sram_leakage", channel)] += 1

    # Figures and the limits' adder
    liberty_macro = sum(row[4] for row in sram_rows.values())
    total = figures["power_mw"] * 1e-3
    adder = figures["macro_power_mw"] * 1e-3 - liberty_macro
    classes = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                           "combinational_power_mw", "macro_power_mw")) * 1e-3
    if abs(classes - total) > 1e-3 * total:
        raise InputError(report_path, None, f"classes sum to {classes * 1e3:.3f} mW, power_mw is {total * 1e3:.3f} mW")
    parts = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")) * 1e-3
    if abs(parts - (total - adder)) > 1e-3 * (total - adder):
        raise InputError(report_path, None, f"internal, switching and leakage sum to {parts * 1e3:.3f} mW, "
                         f"power_mw less the adder is {(total - adder) * 1e3:.3f} mW")
    units_total = sum(power.values())
    if abs(units_total - (total - adder)) > 1e-3 * (total - adder):
        raise InputError(instances_path, None, f"units sum to {units_total * 1e3:.3f} mW, "
                         f"sign-off total less the adder is {(total - adder) * 1e3:.3f} mW")

    lines = [heading(f"{label} ({1e3 / figures['period_ns']:.1f} MHz clk_a)", "="), ""]

    # By class
    lines += [heading("Power by class", "-"), ""]
    class_rows = [
        ("Clock", figures["clock_power_mw"] * 1e-3),
        ("Sequential", figures["sequential_power_mw"] * 1e-3),
        ("Combinational", figures["combinational_power_mw"] * 1e-3),
        ("Macro, SRAM Liberty part", liberty_macro),
        (f"Macro, limits adder ({CHANNELS * BANKS} x {adder * 1e3 / (CHANNELS * BANKS):.2f} mW)", adder),
        ("Leakage (within the above)", figures["leakage_power_mw"] * 1e-3),
        ("Total", total),
    ]
    lines += [simple_table(["Class", "mW", "Share"],
                           [(text, milliwatts(value), percent(value, total)) for text, value in class_rows]), ""]
    lines += [f"Internal power is {figures['internal_power_mw']:.2f} mW and switching power "
              f"{figures['switching_power_mw']:.2f} mW, averaged over a workload of "
              f"{figures['workload_ns'] / 1e3:.2f} us.", ""]

    # By unit
    lines += [heading("Power by unit (mW)", "-"), ""]
    shown = total - adder
    unit_table = []
    for key, text in UNIT_ROWS:
        values = [power[(key, channel)] for channel in range(CHANNELS)]
        count = sum(cells[(key, channel)] for channel in range(CHANNELS))
        unit_table.append([text] + [milliwatts(value) for value in values]
                          + [milliwatts(sum(values)), percent(sum(values), shown), count or ""])
    for key, text in SHARED_ROWS:
        unit_table.append([text] + [""] * CHANNELS + [milliwatts(power[key]), percent(power[key], shown), cells[key]])
    unit_table.append(["Total"] + [milliwatts(sum(value for unit, value in power.items()
                                                  if isinstance(unit, tuple) and unit[1] == channel))
                                   for channel in range(CHANNELS)]
                      + [milliwatts(units_total), percent(units_total, shown), sum(cells.values())])
    lines += [simple_table(["Unit"] + [f"Ch {channel}" for channel in range(CHANNELS)] + ["Total", "Share", "Cells"],
                           unit_table), ""]
    lines += [f"The units sum to {units_total * 1e3:.3f} mW against {shown * 1e3:.3f} mW "
              f"(power_mw less the limits adder), {100 * (units_total - shown) / shown:+.4f} %. "
              f"SRAM ports are {energy * 1e12:.4f} pJ per clock edge times the clock pin's toggle rate, "
              f"and the SRAM row's cell count is given on the leakage line.", ""]
    negative = [row for row in rows.values() if row[4] < 0]
    if negative:
        kinds = ", ".join(sorted({re.sub(r"^sky130_fd_sc_hd__", "", row[0]) for row in negative}))
        lines += [f"{len(negative)} rows ({kinds}) have a negative total, "
                  f"{sum(row[4] for row in negative) * 1e9:.2f} nW together.", ""]

    # Attribution routes
    lines += [heading("Attribution", "-"), ""]
    lines += [simple_table(["Route", "Cells", "mW", "Share"],
                           [(route, route_cells[route], milliwatts(route_power[route]), percent(route_power[route], shown))
                            for route in ROUTES]), ""]
    clock_types = ", ".join(f"{count} {kind}" for kind, count in sorted(clock_net_types.items()))
    lines += [f"Named cells carry a unit's hierarchy prefix or start with ``clock_``. "
              f"The clock net route takes unnamed cells whose output net reaches a register's clock pin "
              f"through buffers and inverters only ({clock_types or 'none'}). "
              f"Of the cells placed by search, {ties} met more than one candidate unit at the first depth "
              f"that had one, and the first one met was taken.", ""]
    pattern_table = []
    for pattern, counter in sorted(pattern_routes.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        pattern_table.append([f"``{pattern}``"] + [counter[route] for route in ROUTES[2:]])
    lines += [simple_table(["Unnamed cells"] + ROUTES[2:], pattern_table), ""]

    # SRAM clock gating estimate
    # A port's clock pin toggles on both edges of clk_a's rate when it is not gated. The saving left is the pin's
    # power at that full rate times the share of edges that still pass beyond the selected share, so it reads the
    # whole estimate on an ungated build and about nothing on a build whose ports are gated by their selects.
    lines += [heading("SRAM ports and select", "-"), ""]
    full_rate = 2e9 / figures["period_ns"]
    port_table = []
    saving_total = 0.0
    for channel, bank, port, toggles, selected, watts in ports:
        clocked = toggles / full_rate
        saving = watts / clocked * max(0.0, clocked - selected) if clocked > 0 else 0.0
        saving_total += saving
        port_table.append([f"Ch {channel} bank {bank} port {port} ({'write' if port == 0 else 'read'})",
                           f"{toggles / 1e6:.2f}", f"{100 * clocked:.1f} %", f"{100 * selected:.1f} %",
                           milliwatts(watts), milliwatts(saving)])
    port_table.append(["Total", "", "", "", milliwatts(sum(port[5] for port in ports)), milliwatts(saving_total)])
    lines += [simple_table(["Port", "Clock edges (M/s)", "Clocked", "Selected", "Clock mW", "Gated saving mW"],
                           port_table), ""]
    row_internal = sum(row[1] for row in sram_rows.values())
    lines += [f"Clocked is the clock pin's edges against both edges of clk_a ({full_rate / 1e6:.2f} M/s), and "
              f"selected is 1 minus the static probability of ``csb0`` or ``csb1``. The saving is the port's clock "
              f"power at the full rate times the clocked share beyond the selected one: gating each SRAM port clock "
              f"by its select alone would save about {saving_total * 1e3:.2f} mW more at this grade. The ports' "
              f"clock power adds up to {sum(port[5] for port in ports) * 1e3:.3f} mW against "
              f"{row_internal * 1e3:.3f} mW internal power in the SRAM rows.", ""]
    return "\n".join(lines)


def main(arguments):
    if not arguments or len(arguments) % 2:
        print(USAGE, file=sys.stderr)
        return 2
    netlist_cache = {}
    sections = []
    try:
        for index in range(0, len(arguments), 2):
            sections.append(report(arguments[index], arguments[index + 1], netlist_cache))
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"power_breakdown: cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    print("\n\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
