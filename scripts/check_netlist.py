#!/usr/bin/env python3
"""Connectivity of a Verilog netlist against the DEF that it was written beside.

check_netlist.py --def DEF --netlist VERILOG --lef LEF... [--liberty LIB...] [--supplies] [--limit N]
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def span(first, last):
    """Indices from first to last, in either direction."""
    step = -1 if first > last else 1
    return range(first, last + step, step)


def def_name(raw):
    """A DEF name with its escapes taken off, so that it reads as the netlist's plain or escaped name."""
    return re.sub(r"\\(.)", r"\1", raw)


# Cell views

def read_lef(paths):
    """Pins of every macro as {master: {pin: (direction, use)}}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1 and pin is None:
                    pin = words[1]
                    masters[macro][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro][pin][0] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    masters[macro][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return {master: {pin: tuple(view) for pin, view in pins.items()} for master, pins in masters.items()}


def read_liberty_buses(paths):
    """Declared order of every bus pin as {(cell, bus): [indices, left to right]}."""
    buses = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", text):
            fields = dict(re.findall(r"(\w+)\s*:\s*\"?(\w+)\"?\s*;", match.group(2)))
            if "bit_from" not in fields or "bit_to" not in fields:
                raise Unreadable(f"{path}: bus type {match.group(1)} has no bit_from or bit_to")
            types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, cell.end(), path)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                declared = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;", group_body(body, bus.end(), path))
                if not declared or declared.group(1) not in types:
                    raise Unreadable(f"{path}: bus {cell.group(1)}/{bus.group(1)} has no known bus_type")
                buses[(cell.group(1), bus.group(1))] = list(span(*types[declared.group(1)]))
    return buses


def group_body(text, start, path):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.start()]
    raise Unreadable(f"{path}: unbalanced braces")


# DEF

def statements(handle, section, path):
    """Token lists of the statements of one section, each cut at its first '+' for the nets."""
    head = None
    keep = section in ("COMPONENTS", "PINS")
    for line in handle:
        words = line.split()
        comment = next((index for index, word in enumerate(words) if word.startswith("#")), None)
        if comment is not None:
            words = words[:comment]
        if not words:
            continue
        if words[0] == "END":
            if words[1:] != [section] or head is not None:
                raise Unreadable(f"{path}: {section} ends inside a statement or with '{line.strip()}'")
            return
        if '"' in line:
            raise Unreadable(f"{path}: a quoted string in {section} is not read: {line.strip()}")
        for word in words:
            if head is None:
                if word != "-":
                    raise Unreadable(f"{path}: {section} statement starts with '{word}'")
                head = []
                cut = False
            elif word == ";":
                yield head
                head = None
            elif not cut:
                if word == "+" and not keep:
                    cut = True
                else:
                    head.append(word)
    raise Unreadable(f"{path}: no END {section}")


def connections(words, net, path):
    """(component, pin) pairs of a net statement, PIN entries as (None, port)."""
    pairs = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            raise Unreadable(f"{path}: net {net} has '{words[index]}' among its connections")
        close = words.index(")", index)
        entry = words[index + 1:close]
        if len(entry) == 4 and entry[2:] == ["+", "SYNTHESIZED"]:
            entry = entry[:2]
        if len(entry) != 2:
            raise Unreadable(f"{path}: net {net} has the connection '( {' '.join(entry)} )'")
        pairs.append((None if entry[0] == "PIN" else entry[0], entry[1]))
        index = close + 1
    return pairs


def read_def(path, masters):
    layout = {"components": {}, "pins": {}, "nets": {}, "special": {}, "wildcards": [], "listed_ports": {}}
    counts = {}
    raw_names = {}

    def plain(raw, kind):
        name = def_name(raw)
        if raw_names.setdefault((kind, name), raw) != raw:
            raise Unreadable(f"{path}: {kind} names {raw_names[(kind, name)]} and {raw} read the same")
        return name

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIVIDERCHAR" and words[1] != '"/"':
                raise Unreadable(f"{path}: divider {words[1]} is not read")
            if words[0] == "BUSBITCHARS" and words[1] != '"[]"':
                raise Unreadable(f"{path}: bus bit characters {words[1]} are not read")
            if words[0] not in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                continue
            section = words[0]
            if section in counts:
                raise Unreadable(f"{path}: a second {section} section")
            parsed = 0
            for statement in statements(handle, section, path):
                parsed += 1
                if section == "COMPONENTS":
                    name = plain(statement[0], "component")
                    if name in layout["components"]:
                        raise Unreadable(f"{path}: component {name} twice")
                    layout["components"][name] = statement[1]
                elif section == "PINS":
                    name = plain(statement[0], "pin")
                    fields = {"NET": None, "DIRECTION": "INPUT", "USE": "SIGNAL"}
                    for index, word in enumerate(statement[:-1]):
                        if statement[index - 1] == "+" and word in fields:
                            fields[word] = statement[index + 1]
                    if fields["NET"] is None:
                        raise Unreadable(f"{path}: pin {name} names no net")
                    special = any(statement[index - 1] == "+" and word == "SPECIAL"
                                  for index, word in enumerate(statement))
                    layout["pins"][name] = (plain(fields["NET"], "net"), fields["DIRECTION"], fields["USE"], special)
                else:
                    net = plain(statement[0], "net")
                    table = layout["nets"] if section == "NETS" else layout["special"]
                    if net in layout["nets"] or net in layout["special"]:
                        raise Unreadable(f"{path}: net {net} twice")
                    table[net] = []
                    for component, pin in connections(statement[1:], net, path):
                        if component is None:
                            layout["listed_ports"].setdefault(def_name(pin), []).append(net)
                        elif "*" in component or "?" in component:
                            if "*" in pin or "?" in pin:
                                raise Unreadable(f"{path}: net {net} has a wildcard pin name {pin}")
                            layout["wildcards"].append((def_name(component), pin, net))
                        else:
                            table[net].append((plain(component, "component"), pin))
            counts[section] = (parsed, int(words[1]))
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise Unreadable(f"{path}: no {section} section")
    for section, (parsed, announced) in counts.items():
        if parsed != announced:
            raise Unreadable(f"{path}: {section} announces {announced} entries and holds {parsed}")
    for name, master in layout["components"].items():
        if master not in masters:
            raise Unreadable(f"{path}: master {master} of {name} is in no LEF given")
    return layout


# Verilog

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|[()\[\]{},;.:=#]|\S", re.S)


class Verilog:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = [token for token in VERILOG_TOKEN.findall(handle.read()) if token[:2] not in ("//", "/*")]
        self.path = path
        self.at = 0
        self.vectors = {}
        self.scalars = set()
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def fail(self, reason):
        near = " ".join(self.tokens[max(0, self.at - 4):self.at + 4])
        raise Unreadable(f"{self.path}: {reason} near '{near}'")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected '{expected}'" if expected else "unexpected end")
        self.at += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) or token in ("module", "endmodule", "assign"):
            self.fail(f"'{token}' is not a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"'{token}' is not an index")
        return int(token)

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        self.header = []
        while self.peek() != ")":
            self.header.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                if keyword != "wire" and self.peek() == "wire":
                    self.take()
                bounds = None
                if self.peek() == "[":
                    self.take()
                    left = self.number()
                    self.take(":")
                    bounds = (left, self.number())
                    self.take("]")
                while True:
                    self.declare(self.identifier(), bounds, keyword)
                    if self.take() == ";":
                        break
                    if self.tokens[self.at - 1] != ",":
                        self.fail("a declaration that is not a list of names")
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                self.assigns.append((left, self.expression()))
                self.take(";")
            else:
                self.instance()
        self.take("endmodule")
        if self.peek() is not None:
            self.fail("more than one module")
        if set(self.header) != set(self.directions) or len(self.header) != len(set(self.header)):
            self.fail("ports of the header and of the declarations differ")

    def declare(self, name, bounds, keyword):
        if keyword != "wire":
            if name in self.directions:
                self.fail(f"port {name} declared twice")
            self.directions[name] = keyword
        known = self.vectors.get(name, "scalar" if name in self.scalars else None)
        # A port may be declared again as a wire of its own width.
        if known is not None and (keyword != "wire" or known != (bounds or "scalar")):
            self.fail(f"net {name} declared twice")
        if bounds is None:
            self.scalars.add(name)
        else:
            self.vectors[name] = bounds

    def instance(self):
        master = self.identifier()
        if self.peek() == "#":
            self.fail("a parameter override")
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("a connection by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in pins:
                self.fail(f"pin {pin} of {name} connected twice")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def expression(self):
        """Bits of an expression, left to right, as net names or constants ('1'b0')."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            if self.tokens[self.at - 1] != "}":
                self.fail("a concatenation that is not a list")
            return bits
        if token is not None and re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            self.take()
            width, digits = token.split("'")
            digits = digits[1:].replace("_", "")
            if len(digits) != int(width):
                self.fail(f"constant {token} is not given bit by bit")
            return [f"1'b{digit}" for digit in digits]
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.take("]")
            if name not in self.vectors:
                self.fail(f"a select on {name}, which is no vector")
            low, high = sorted(self.vectors[name])
            if not (low <= first <= high and low <= last <= high):
                self.fail(f"index out of {name}'s range")
            return [f"{name}[{index}]" for index in span(first, last)]
        if name in self.vectors:
            return [f"{name}[{index}]" for index in span(*self.vectors[name])]
        if name not in self.scalars:
            self.fail(f"net {name} is not declared")
        return [name]

    def nets(self):
        """Every bit name of the module; a scalar whose name equals a vector's bit can't be told apart."""
        bits = set()
        for name, bounds in self.vectors.items():
            bits.update(f"{name}[{index}]" for index in span(*bounds))
        clashes = bits & self.scalars
        if clashes:
            raise Unreadable(f"{self.path}: net {sorted(clashes)[0]} is both a scalar and a vector's bit")
        return bits | self.scalars

    def port_bits(self):
        ports = {}
        for port in self.header:
            direction = self.directions[port]
            if port in self.vectors:
                for index in span(*self.vectors[port]):
                    ports[f"{port}[{index}]"] = direction
            else:
                ports[port] = direction
        return ports


# Comparison

class Groups:
    """Nets joined by assignments."""

    def __init__(self, names):
        self.parent = {name: name for name in names}

    def root(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.root(first)] = self.root(second)


def label(terminal):
    return f"port {terminal[1]}" if terminal[0] is None else f"pin {terminal[0]}/{terminal[1]}"


def plural(count, word):
    return f"{count:,} {word}{'' if count == 1 else 's'}"


def compare_instances(layout, netlist, masters, differences):
    """Instances held by both with the same master, and the layout's instances without signal pins that the
    netlist leaves out, by master."""
    compared = {}
    left_out = {}
    for name, master in sorted(layout["components"].items()):
        if name in netlist.instances:
            other = netlist.instances[name][0]
            if other != master:
                differences.append(f"instance {name}: {master} in the layout, {other} in the netlist")
            else:
                compared[name] = master
        elif all(use in SUPPLY_USES for _, use in masters[master].values()):
            left_out[name] = master
        else:
            differences.append(f"instance {name} ({master}): in the layout, not in the netlist")
    for name, (master, _) in sorted(netlist.instances.items()):
        if name not in layout["components"]:
            differences.append(f"instance {name} ({master}): in the netlist, not in the layout")
        elif master not in masters:
            raise Unreadable(f"master {master} of {name} in the netlist is in no LEF given")
    return compared, left_out


def layout_terminals(layout, masters, differences):
    """Net of every pin and port of the layout, with the supply wildcards expanded over the components."""
    terminal_net = {}
    for net, pairs in list(layout["nets"].items()) + list(layout["special"].items()):
        for component, pin in pairs:
            if component not in layout["components"]:
                raise Unreadable(f"net {net} of the layout names no component {component}")
            master = layout["components"][component]
            if pin not in masters[master]:
                differences.append(f"pin {component}/{pin}: on net {net} in the layout, but {master} has no such pin")
            elif terminal_net.setdefault((component, pin), net) != net:
                differences.append(f"pin {component}/{pin}: on nets {terminal_net[(component, pin)]} and {net} in "
                                   "the layout")
    explicit = set(terminal_net)
    named = sum(len(pairs) for pairs in layout["special"].values())
    expanded = 0
    for pattern, pin, net in layout["wildcards"]:
        for component, master in layout["components"].items():
            if pin not in masters[master] or (component, pin) in explicit:
                continue
            if pattern != "*" and not fnmatch.fnmatchcase(component, pattern):
                continue
            if terminal_net.setdefault((component, pin), net) != net:
                raise Unreadable(f"{component}/{pin} matches the layout's wildcards on {terminal_net[(component, pin)]} "
                                 f"and {net}")
            expanded += 1

    # A port joins the net that its PINS entry names, as sign-off reads it.
    for port, (net, _, _, _) in layout["pins"].items():
        terminal_net[(None, port)] = net
        listed = layout["listed_ports"].get(port, [])
        if listed != [net] and (listed or net in layout["nets"] or net in layout["special"]):
            differences.append(f"port {port}: its PINS entry names net {net}, the net entries list it under "
                               f"{', '.join(listed) or 'none'}")
    return terminal_net, expanded, named


def netlist_terminals(netlist, compared, masters, buses, differences):
    """Net bit of every pin of the compared instances and of every port, and the nets that assignments join."""
    names = netlist.nets()
    groups = Groups(names)
    for left, right in netlist.assigns:
        if len(left) != len(right):
            raise Unreadable(f"an assignment of {len(right)} bits to {len(left)} in the netlist")
        for first, second in zip(left, right):
            groups.join(first, second)
    terminal_net = {}
    for name, (master, pins) in netlist.instances.items():
        if name not in compared:
            continue
        declared = masters[master]
        for pin, bits in pins.items():
            if pin in declared:
                order = [pin]
            elif (master, pin) in buses:
                order = [f"{pin}[{index}]" for index in buses[(master, pin)]]
            elif any(other.startswith(f"{pin}[") for other in declared):
                raise Unreadable(f"bus pin {master}/{pin} has no declaration in the Liberty given")
            else:
                differences.append(f"pin {name}/{pin}: in the netlist, but {master} has no such pin")
                continue
            if not bits:
                continue
            if len(bits) != len(order):
                differences.append(f"pin {name}/{pin}: {len(bits)} bits in the netlist, {len(order)} on {master}")
                continue
            for bit_pin, bit in zip(order, bits):
                if bit_pin not in declared:
                    raise Unreadable(f"bus pin {master}/{bit_pin} of the Liberty is in no LEF given")
                terminal_net[(name, bit_pin)] = bit
    for port in netlist.port_bits():
        terminal_net[(None, port)] = port
    members = collections.defaultdict(set)
    for name in names:
        members[groups.root(name)].add(name)
    return terminal_net, {name: members[groups.root(name)] for name in names}


def compare(arguments):
    masters = read_lef(arguments.lef)
    buses = read_liberty_buses(arguments.liberty)
    layout = read_def(arguments.def_file, masters)
    netlist = Verilog(arguments.netlist)
    differences = []

    compared, left_out = compare_instances(layout, netlist, masters, differences)
    layout_net, expanded, named = layout_terminals(layout, masters, differences)
    netlist_net, joined_names = netlist_terminals(netlist, compared, masters, buses, differences)
    layout_nets = set(layout["nets"]) | set(layout["special"]) | {view[0] for view in layout["pins"].values()}

    def supply(terminal):
        component, pin = terminal
        if component is None:
            _, _, use, special = layout["pins"][pin]
            return special or use in SUPPLY_USES
        return masters[layout["components"][component]][pin][1] in SUPPLY_USES

    # Ports and directions
    netlist_ports = netlist.port_bits()
    supply_ports = [port for port in layout["pins"] if supply((None, port))]
    for port, (_, direction, _, _) in sorted(layout["pins"].items()):
        if port not in netlist_ports:
            if arguments.supplies or port not in supply_ports:
                differences.append(f"port {port}: in the layout, not in the netlist")
        elif netlist_ports[port] != direction.lower():
            differences.append(f"port {port}: {direction.lower()} in the layout, {netlist_ports[port]} in the netlist")
    for port in sorted(set(netlist_ports) - set(layout["pins"])):
        differences.append(f"port {port}: in the netlist, not in the layout")

    # Verilog joins a port to the net of its name, so no other net of the layout may carry that name.
    for net in sorted(set(layout["nets"]) | set(layout["special"])):
        if net in layout["pins"] and layout["pins"][net][0] != net:
            differences.append(f"net {net}: has the name of a port that the layout puts on net "
                               f"{layout['pins'][net][0]}, and a netlist joins the two")

    # Pins and ports on their nets
    # A netlist net is known by the set of names that assignments join, and a terminal matches when the layout's
    # net is among them. Each set may hold at most one of the layout's nets, so the two partitions are equal.
    terminals = {terminal for terminal in layout_net if terminal[0] is None or terminal[0] in compared}
    terminals |= set(netlist_net)
    counted = collections.Counter()
    signal_nets = set()
    on_layout_net = collections.defaultdict(list)
    on_netlist_net = collections.defaultdict(list)
    for terminal in sorted(terminals, key=lambda item: (item[0] or "", item[1])):
        if terminal[0] is None and (terminal[1] not in layout["pins"] or terminal[1] not in netlist_ports):
            continue
        net = layout_net.get(terminal)
        bit = netlist_net.get(terminal)
        kind = "port" if terminal[0] is None else "supply" if supply(terminal) else "signal"
        if bit is None and kind == "supply" and not arguments.supplies:
            counted["uncompared supply"] += 1
            continue
        counted[kind] += 1
        joined = joined_names.get(bit, {bit}) if bit is not None else set()
        group = min(joined) if joined else None
        if net is not None:
            on_layout_net[net].append(terminal)
        if group is not None:
            on_netlist_net[group].append(terminal)
            if kind != "supply" and not (kind == "port" and supply(terminal)):
                signal_nets.add(group)
        if bit is None and net is not None:
            differences.append(f"{label(terminal)}: on net {net} in the layout, unconnected in the netlist")
        elif net is None and bit is not None:
            differences.append(f"{label(terminal)}: unconnected in the layout, on net {bit} in the netlist")
        elif net is not None and net not in joined:
            known = sorted(joined & layout_nets)
            shown = known[0] if len(known) == 1 else bit
            differences.append(f"{label(terminal)}: on net {net} in the layout, on net {shown} in the netlist")
    for group in sorted(on_netlist_net):
        known = sorted(joined_names.get(group, {group}) & layout_nets)
        if len(known) > 1:
            differences.append(f"net {group}: the netlist joins the layout's nets {', '.join(known)}")

    # Drivers of every output port, which an ECO that moves a port onto a new net can double
    layout_directions = {port: view[1].lower() for port, view in layout["pins"].items()}

    def drivers(members, directions):
        found = []
        for component, pin in members:
            if component is None:
                if directions.get(pin) == "input":
                    found.append(f"port {pin}")
            elif masters[compared[component]][pin][0] == "OUTPUT":
                found.append(f"{component}/{pin}")
        if not found:
            return "no driver"
        return f"{plural(len(found), 'driver')} ({', '.join(sorted(found))})"

    for port, direction in sorted(layout_directions.items()):
        if direction != "output" or port not in netlist_ports:
            continue
        in_layout = drivers(on_layout_net[layout["pins"][port][0]], layout_directions)
        in_netlist = drivers(on_netlist_net[min(joined_names[port])], netlist_ports)
        if in_layout != in_netlist:
            differences.append(f"port {port}: {in_netlist} in the netlist, {in_layout} in the layout")

    # Summary
    layout_name = os.path.basename(arguments.def_file)
    netlist_name = os.path.basename(arguments.netlist)
    print(f"check_netlist: {netlist_name} against {layout_name}")
    print(f"instances: {len(compared):,} compared of {len(layout['components']):,} in the layout and "
          f"{len(netlist.instances):,} in the netlist")
    if left_out:
        by_master = collections.Counter(left_out.values())
        listed = ", ".join(f"{master} {count:,}" for master, count in sorted(by_master.items()))
        print(f"left out: {len(left_out):,} instances without signal pins that the netlist does not hold "
              f"({listed})")
    print(f"nets: {len(layout['nets']):,} signal nets in the layout, {len(signal_nets):,} in the netlist "
          f"({len(netlist.assigns)} assignments)")
    print(f"pins: {counted['signal']:,} signal pins and {counted['port']:,} ports compared with their nets")
    if arguments.supplies or counted["supply"]:
        on_left_out = sum(1 for component, _ in layout_net if component in left_out)
        print(f"supplies: {counted['supply']:,} supply pins compared with {' and '.join(sorted(layout['special']))}. "
              f"The layout's SPECIALNETS name {named:,} pins and join {expanded:,} by wildcards such as "
              f"( * VPWR ), which were expanded over its components by the LEF's pins ({on_left_out:,} of them "
              "on left-out instances).")
    if not arguments.supplies:
        print(f"note: {counted['uncompared supply']:,} supply pins and {len(supply_ports)} supply ports of the "
              "layout not compared (netlist without supply pins)")
    for difference in differences[:arguments.limit]:
        print(f"FAIL {difference}")
    if len(differences) > arguments.limit:
        print(f"FAIL ... {len(differences) - arguments.limit:,} more differences not shown")
    counts = (f"{len(compared):,} instances, {len(layout['nets']):,} nets, {counted['signal']:,} pins, "
              f"{counted['port']:,} ports" + (f", {counted['supply']:,} supply pins" if arguments.supplies else ""))
    if differences:
        print(f"check_netlist: FAIL {netlist_name} differs from {layout_name} in "
              f"{plural(len(differences), 'place')} ({counts})")
        return 1
    print(f"check_netlist: PASS {netlist_name} matches {layout_name} ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--supplies", action="store_true", help="the netlist has supply pins")
    parser.add_argument("--limit", type=int, default=40)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_netlist: FAIL cannot compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
