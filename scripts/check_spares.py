"""Spare cells of a layout against the spare cell plan.

check_spares.py PLAN DEF CELL_LEF [MACRO_LEF ...]
check_spares.py --eco ECO_PLAN --base-def BASE_DEF [--beyond FILE] PLAN DEF CELL_LEF [MACRO_LEF ...]
"""

import math
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
TIE_MASTER = PREFIX + "conb_1"
TIE_LOW = "LO"
TIE_HIGH = "HI"
PLACED = ("PLACED", "FIXED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")
SHOWN = 20

# Cells that carry no logic: taps, fill, decap and antenna diodes. A diode sits beside the gate that it protects, so
# it marks no place that a fix could need.
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")


class ReadError(Exception):
    pass


# Plan
def read_plan(path):
    bound = None
    types = {}
    units = []
    cover = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "bound_um" and len(words) == 2 and bound is None:
                try:
                    bound = float(words[1])
                except ValueError:
                    raise ReadError(f"{where}: bound is not a number: {words[1]}")
                if not bound > 0:
                    raise ReadError(f"{where}: bound must be positive")
            elif words[0] == "type" and len(words) >= 3 and words[1] not in types:
                types[words[1]] = words[2:]
            elif words[0] == "unit" and len(words) >= 4:
                units.append((words[1], words[2], where))
            elif words[0] == "cover" and len(words) == 3 and cover is None and words[2].isdigit():
                cover = (words[1], int(words[2]), where)
            elif words[0] in ("clock", "clocked", "clock_bound_um"):
                # Clock leaves of the spare flops are scripts/check_spare_clocks.py's business.
                pass
            elif words[0] == "near" and len(words) >= 4:
                # Where a group stands is the flow's business; its members are checked like any other group's.
                try:
                    float(words[2])
                except ValueError:
                    raise ReadError(f"{where}: distance is not a number: {words[2]}")
            else:
                raise ReadError(f"{where}: line not understood: {line.strip()}")
    if bound is None or cover is None:
        raise ReadError(f"{path}: the plan needs one bound_um line and one cover line")
    kind, count, where = cover
    groups = units + [(f"cover{index:02d}", kind, where) for index in range(count)]
    seen = set()
    for name, kind, where in groups:
        if kind not in types:
            raise ReadError(f"{where}: group {name} has an unknown type {kind}")
        if name in seen:
            raise ReadError(f"{where}: group {name} is given twice")
        seen.add(name)
    return bound, [(name, types[kind]) for name, kind, where in groups], len(units)


# LEF
# Each macro gives its class, its size in um and its pins with direction and use.
TOP_BLOCKS = {"UNITS": False, "PROPERTYDEFINITIONS": False, "SPACING": False, "SITE": True, "LAYER": True,
              "VIA": True, "VIARULE": True, "NONDEFAULTRULE": True}


def read_lef(path, macros):
    with open(path) as handle:
        words = " ".join(line.split("#", 1)[0] for line in handle).split()
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(words) and words[position] != ";":
            position += 1
        if position == len(words):
            raise ReadError(f"{path}: statement '{' '.join(words[start:start + 4])}' has no end")
        position += 1
        return words[start:position - 1]

    def skip_to_end(name):
        nonlocal position
        while position + 1 < len(words) and not (words[position] == "END" and words[position + 1] == name):
            position += 1
        if position + 1 >= len(words):
            raise ReadError(f"{path}: {name} has no END")
        position += 2

    while position < len(words):
        word = words[position]
        if word == "MACRO" and position + 1 < len(words):
            name = words[position + 1]
            position += 2
            macro = {"class": None, "size": None, "pins": {}}
            pin = None
            while True:
                if position + 1 >= len(words):
                    raise ReadError(f"{path}: macro {name} has no END")
                word = words[position]
                if word == "END":
                    closed = words[position + 1]
                    position += 2
                    if pin is not None and closed == pin:
                        pin = None
                    elif pin is None and closed == name:
                        break
                    else:
                        raise ReadError(f"{path}: END {closed} inside macro {name}")
                elif word in ("PORT", "OBS"):
                    position += 1
                    while position < len(words) and words[position] != "END":
                        statement()
                    position += 1
                elif word == "PIN" and pin is None:
                    pin = words[position + 1]
                    position += 2
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                else:
                    fields = statement()
                    if not fields:
                        raise ReadError(f"{path}: empty statement in macro {name}")
                    if pin is not None and fields[0] == "DIRECTION":
                        macro["pins"][pin]["direction"] = fields[1]
                    elif pin is not None and fields[0] == "USE":
                        macro["pins"][pin]["use"] = fields[1]
                    elif pin is None and fields[0] == "CLASS":
                        macro["class"] = tuple(fields[1:])
                    elif pin is None and fields[0] == "SIZE":
                        if len(fields) != 4 or fields[2] != "BY":
                            raise ReadError(f"{path}: macro {name} has a size that can't be read")
                        try:
                            macro["size"] = (float(fields[1]), float(fields[3]))
                        except ValueError:
                            raise ReadError(f"{path}: macro {name} has a size that can't be read")
            if macro["size"] is None or not macro["class"]:
                raise ReadError(f"{path}: macro {name} has no size or no class")
            macros[name] = macro
        elif word == "END" and position + 1 < len(words) and words[position + 1] == "LIBRARY":
            return
        elif word in TOP_BLOCKS and position + 1 < len(words):
            position += 1
            skip_to_end(words[position] if TOP_BLOCKS[word] else word)
        elif word == "BEGINEXT":
            while position < len(words) and words[position] != "ENDEXT":
                position += 1
            position += 1
        else:
            statement()
    raise ReadError(f"{path}: no END LIBRARY")


def signal_pins(macros, master):
    """Input and output pins of a cell, by the LEF's direction."""
    inputs = []
    outputs = []
    for pin, data in macros[master]["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if data["direction"] == "INPUT":
            inputs.append(pin)
        elif data["direction"] == "OUTPUT":
            outputs.append(pin)
        else:
            raise ReadError(f"pin {pin} of {master} has direction {data['direction']}, neither input nor output")
    return inputs, outputs


# DEF
def section(path, text, name):
    header = re.search(rf"^[ \t]*{name}[ \t]+\d+[ \t]*;", text, re.M)
    if not header:
        raise ReadError(f"{path}: no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise ReadError(f"{path}: {name} section has no END")
    return text[header.end():end.start()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text, re.M):
        raise ReadError(f"{path}: no END DESIGN, the file may be cut short")
    scale = int(units.group(1))

    # Components: name -> (master, status, x, y, orientation)
    components = {}
    for entry in section(path, text, "COMPONENTS").split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: component not understood: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise ReadError(f"{path}: component {name} not understood at '{words[index]}'")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                place = words[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise ReadError(f"{path}: placement of component {name} not understood")
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    raise ReadError(f"{path}: placement of component {name} not understood")
                status, orientation = key, place[4]
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        if name in components:
            raise ReadError(f"{path}: component {name} is given twice")
        components[name] = (master, status, x, y, orientation)

    # Nets: name -> [(instance, pin)], and the net of each pin. The wiring after the first '+' is not read.
    nets = {}
    pin_net = {}
    token = re.compile(r"\S+")
    for entry in section(path, text, "NETS").split(";"):
        words = token.finditer(entry)
        first = next(words, None)
        if first is None:
            continue
        name = next(words, None)
        if first.group() != "-" or name is None:
            raise ReadError(f"{path}: net not understood: {entry.strip()[:80]}")
        name = name.group()
        pins = []
        for word in words:
            word = word.group()
            if word == "+":
                break
            connection = [next(words, None), next(words, None), next(words, None)]
            if word != "(" or None in connection:
                raise ReadError(f"{path}: connection of net {name} not understood at '{word}'")
            instance, pin, close = (item.group() for item in connection)
            if close == "+":
                close = " ".join(item.group() for item in (next(words, None), next(words, None)) if item)
                if close != "SYNTHESIZED )":
                    raise ReadError(f"{path}: connection of net {name} not understood")
            elif close != ")":
                raise ReadError(f"{path}: connection of net {name} not understood at '{close}'")
            if instance != "PIN" and instance not in components:
                raise ReadError(f"{path}: net {name} names {instance}, which is no component")
            if (instance, pin) in pin_net:
                raise ReadError(f"{path}: {instance} {pin} is on nets {pin_net[(instance, pin)]} and {name}")
            pin_net[(instance, pin)] = name
            pins.append((instance, pin))
        if name in nets:
            raise ReadError(f"{path}: net {name} is given twice")
        nets[name] = pins
    return scale, components, nets, pin_net


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def percentile(ordered, fraction):
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def joined(pins):
    return f"({' '.join(pins[0])}{' ...' if len(pins) > 1 else ''})"


def plain(name):
    return name.replace("\\", "")


def check_planned(instance, pin, net, planned, problems):
    if net is None:
        problems.append(f"{instance} {pin}: on no net, planned {planned}")
    elif plain(net) != planned:
        problems.append(f"{instance} {pin}: on net {plain(net)}, planned {planned}")


def check_groups(groups, macros, components, nets, pin_net, problems, used=None, left_out=None):
    """Problems of the spare groups; returns the missing cell count and the complete groups with their cells.

    used gives, for each spare that a change has taken, its pins with the plain names of their planned nets.
    left_out, a list, gets the flops of each cover group that holds none.
    """
    missing = 0
    complete = []
    used = used or {}

    def open_output(instance, pin):
        net = pin_net.get((instance, pin))
        if net is not None and len(nets[net]) > 1:
            others = [item for item in nets[net] if item != (instance, pin)]
            problems.append(f"{instance} {pin}: drives net {net} with {plural(len(others), 'other pin')} "
                            f"{joined(others)}")

    for group, cells in groups:
        tie = f"spare_{group}_tie"
        low = f"spare_{group}_low"
        members = [(f"spare_{group}_{index}", PREFIX + cell) for index, cell in enumerate(cells)]

        # A cover group beyond the plan's clock bound holds no spare flops, so one whose flops are all absent counts
        # without them. The clock check fails such a group where a leaf of its domain is within reach.
        flops = [(instance, master) for instance, master in members if "__sdf" in master]
        if group.startswith("cover") and flops and not any(instance in components for instance, master in flops):
            members = [(instance, master) for instance, master in members if "__sdf" not in master]
            if left_out is not None:
                left_out.extend(instance for instance, master in flops)

        # Cells
        # A group counts for the distance only when every cell of it is there, placed, with its planned master.
        present = []
        for instance, master in [(tie, TIE_MASTER)] + members:
            if instance not in components:
                problems.append(f"{instance}: missing")
                missing += 1
                continue
            found, status = components[instance][:2]
            if found != master:
                problems.append(f"{instance}: master {found}, planned {master}")
                continue
            if status not in PLACED:
                problems.append(f"{instance}: {status}, neither PLACED nor FIXED")
            else:
                present.append(instance)
        if len(present) == len(members) + 1:
            complete.append((group, present))

        # Tie net and open outputs
        if not any(instance in components for instance, master in [(tie, TIE_MASTER)] + members):
            continue
        expected = {(tie, TIE_LOW)}
        high = f"spare_{group}_high"
        high_planned = any(high in used.get(instance, {}).values() for instance, master in members)
        for instance, master in members:
            if instance not in components or components[instance][0] != master:
                continue
            planned = used.get(instance, {})
            inputs, outputs = signal_pins(macros, master)
            for pin in inputs:
                if pin in planned:
                    check_planned(instance, pin, pin_net.get((instance, pin)), planned[pin], problems)
                    if planned[pin] == low:
                        expected.add((instance, pin))
                    continue
                expected.add((instance, pin))
                net = pin_net.get((instance, pin))
                if net is None:
                    problems.append(f"{instance} {pin}: floating")
                elif net != low:
                    problems.append(f"{instance} {pin}: on net {net}, not on {low}")
            for pin in outputs:
                if pin in planned:
                    check_planned(instance, pin, pin_net.get((instance, pin)), planned[pin], problems)
                else:
                    open_output(instance, pin)
        if tie in components and high_planned:
            check_planned(tie, TIE_HIGH, pin_net.get((tie, TIE_HIGH)), high, problems)
        elif tie in components:
            open_output(tie, TIE_HIGH)
        if low not in nets:
            problems.append(f"{low}: missing")
            continue
        if (tie, TIE_LOW) not in nets[low]:
            problems.append(f"{low}: not driven by {tie} {TIE_LOW}")
        others = [item for item in nets[low] if item not in expected]
        if others:
            problems.append(f"{low}: also holds {plural(len(others), 'other pin')} {joined(others)}")
    return missing, complete


def logic_cells(planned, macros, components, problems):
    """Placed cells that carry logic, with the counts of macros and of physical cells."""
    logic = []
    macro_count = 0
    physical = 0
    unknown = []
    unplaced = []
    for name, (master, status, x, y, orientation) in components.items():
        if name in planned:
            continue
        if name.startswith("spare_"):
            problems.append(f"{name}: not in the plan")
            continue
        if master not in macros:
            unknown.append(name)
            continue
        kind = macros[master]["class"]
        if kind[0] != "CORE":
            macro_count += 1
        elif PHYSICAL.search(master) or (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES):
            physical += 1
        elif status not in PLACED:
            unplaced.append(name)
        else:
            logic.append(name)
    if unknown:
        problems.append(f"{plural(len(unknown), 'cell')} with a master that no LEF gives, "
                        f"{unknown[0]} ({components[unknown[0]][0]}) first")
    if unplaced:
        problems.append(f"{plural(len(unplaced), 'logic cell')} not placed, {unplaced[0]} first")
    if not logic:
        problems.append("no placed logic cell")
    return logic, macro_count, physical


def centre_function(macros, scale, components):
    def centre(name):
        master, status, x, y, orientation = components[name]
        width, height = macros[master]["size"]
        if orientation in TURNED:
            width, height = height, width
        return x / scale + width / 2, y / scale + height / 2
    return centre


def nearest_sites(logic, centre, sites):
    """Each logic cell's distance to the farthest cell of its nearest site, as (distance, cell, site, x, y)."""
    # The farthest cell of a site from a point follows from the ranges of x + y and x - y over the site.
    ranges = []
    for site, cells in sites:
        sums = [sum(centre(instance)) for instance in cells]
        differences = [centre(instance)[0] - centre(instance)[1] for instance in cells]
        ranges.append((site, -min(sums), max(sums), -min(differences), max(differences)))
    distances = []
    for name in logic:
        x, y = centre(name)
        total, difference = x + y, x - y
        best = math.inf
        for site, low_sum, high_sum, low_difference, high_difference in ranges:
            reach = max(total + low_sum, high_sum - total, difference + low_difference, high_difference - difference)
            if reach < best:
                best = reach
                nearest = site
        distances.append((best, name, nearest, x, y))
    return distances


def read_plan_and_cells(plan_path, lef_paths):
    bound, groups, unit_count = read_plan(plan_path)
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    planned = {f"spare_{group}_tie": TIE_MASTER for group, cells in groups}
    for group, cells in groups:
        planned.update((f"spare_{group}_{index}", PREFIX + cell) for index, cell in enumerate(cells))
    for master in set(planned.values()):
        if master not in macros:
            raise ReadError(f"{plan_path}: {master} is in no LEF given")
    return bound, groups, unit_count, macros, planned


def check(plan_path, def_path, lef_paths):
    bound, groups, unit_count, macros, planned = read_plan_and_cells(plan_path, lef_paths)
    scale, components, nets, pin_net = read_def(def_path)

    problems = []
    left_out = []
    missing, complete = check_groups(groups, macros, components, nets, pin_net, problems, left_out=left_out)
    logic, macro_count, physical = logic_cells(planned, macros, components, problems)
    print(f"check_spares: plan {plan_path}: {len(groups)} groups ({unit_count} units, {len(groups) - unit_count} "
          f"cover), {len(planned) - len(groups)} spare cells and {len(groups)} tie cells, bound {bound:g} um")
    print(f"check_spares: layout {def_path}: {len(components)} components, {len(logic)} logic cells, "
          f"{macro_count} macros, {physical} taps, fill, decap and diodes")
    print(f"check_spares: {len(planned) - missing - len(left_out)} of {len(planned)} planned cells found, "
          f"{len(complete)} of {len(groups)} groups complete")
    if left_out:
        print(f"check_spares: {plural(len(left_out), 'flop')} left out of cover groups beyond the clock bound, as the "
              f"plan allows: {' '.join(left_out)}")

    centre = centre_function(macros, scale, components)

    # Distance
    largest = None
    if not complete:
        problems.append("no complete group, so no logic cell has a group within reach")
    elif logic:
        distances = nearest_sites(logic, centre, complete)
        largest, name, nearest, x, y = max(distances)
        ordered = sorted(item[0] for item in distances)
        print(f"check_spares: farthest logic cell {name} ({components[name][0]}) at ({x:.1f}, {y:.1f}) um, "
              f"{largest:.1f} um from group {nearest}")
        print(f"check_spares: distance to the nearest group: median {percentile(ordered, 0.5):.1f} um, 90% "
              f"{percentile(ordered, 0.9):.1f} um, 99% {percentile(ordered, 0.99):.1f} um, largest "
              f"{largest:.1f} um")
        beyond = sum(1 for item in ordered if item > bound)
        if beyond:
            problems.append(f"{plural(beyond, 'logic cell')} beyond {bound:g} um of every complete group, "
                            f"{name} at {largest:.1f} um")

    # Verdict
    for problem in problems[:SHOWN]:
        print(f"FAIL {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL ... and {len(problems) - SHOWN} more problems")
    reach = f"largest distance {largest:.1f} um" if largest is not None else "no distance measured"
    if problems:
        print(f"check_spares: FAIL {plural(len(problems), 'problem')}, {missing} of {len(planned)} planned spare "
              f"and tie cells missing, {len(complete)} of {len(groups)} groups complete, {reach} against "
              f"{bound:g} um")
        return 1
    print(f"check_spares: PASS {len(groups)} groups, {len(planned) - len(left_out)} cells tied and open, {reach} "
          f"within {bound:g} um")
    return 0


# ECO plan
# cell FUNCTION SPARE MASTER PIN=NET ..., move INSTANCE/PIN NET and nets COUNT, as the ECO stage reads them. A plan
# of "nets 0" alone is an empty change, which checks a layout against its base.
def read_eco_plan(path):
    cells = {}
    moves = []
    count = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "cell" and len(words) >= 5:
                function, spare, master = words[1:4]
                if spare in cells:
                    raise ReadError(f"{where}: {spare} is taken twice")
                pins = {}
                for word in words[4:]:
                    pin, equals, net = word.partition("=")
                    if not pin or not equals or not net:
                        raise ReadError(f"{where}: connection not understood: {word}")
                    if pin in pins:
                        raise ReadError(f"{where}: pin {pin} of {spare} is given twice")
                    pins[pin] = net
                cells[spare] = (function, PREFIX + master, pins, where)
            elif words[0] == "move" and len(words) == 3 and "/" in words[1].strip("/"):
                instance, pin = words[1].rsplit("/", 1)
                if any((instance, pin) == move[:2] for move in moves):
                    raise ReadError(f"{where}: {words[1]} moves twice")
                moves.append((instance, pin, words[2], where))
            elif words[0] == "nets" and len(words) == 2 and count is None and words[1].isdigit():
                count = int(words[1])
            else:
                raise ReadError(f"{where}: line not understood: {line.strip()}")
    if count is None:
        raise ReadError(f"{path}: the ECO plan needs one nets line")
    return cells, moves, count


def layout_names(components, nets):
    """Instances and nets by their plain names, and register cells by the RTL register's name."""
    instances = {plain(name): name for name in components}
    registers = {}
    for name in components:
        text = plain(name)
        cut = text.find("$")
        if cut > 0:
            register = text[:cut]
            registers[register] = None if register in registers else name
    return instances, registers, {plain(name): name for name in nets}


def describe(component, scale):
    master, status, x, y, orientation = component
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} at ({x / scale:.3f}, {y / scale:.3f}) {orientation}"


def check_eco(plan_path, def_path, lef_paths, eco_path, base_path, beyond_path):
    bound, groups, unit_count, macros, planned = read_plan_and_cells(plan_path, lef_paths)
    cells, moves, net_count = read_eco_plan(eco_path)
    base_scale, base_components, base_nets, base_pin_net = read_def(base_path)
    scale, components, nets, pin_net = read_def(def_path)
    instances, registers, base_net_names = layout_names(base_components, base_nets)
    group_of = {f"spare_{group}_{index}": group for group, members in groups for index in range(len(members))}

    # Plan nets
    # Plain net names and registers name the base layout's nets, since a pin that the change moves is on another
    # net afterwards. A net of the base layout by name, or a new eco_ net, keeps its name through the change.
    def find_instance(text, where):
        if text in instances:
            return instances[text]
        if registers.get(text, "") is None:
            raise ReadError(f"{where}: more than one cell of {base_path} is named after register {text}")
        if text in registers:
            return registers[text]
        raise ReadError(f"{where}: {base_path} has no cell or register {text}")

    def check_pin(instance, master, pin, where):
        if master not in macros or macros[master]["pins"].get(pin, {}).get("use") in (None, "POWER", "GROUND"):
            raise ReadError(f"{where}: {plain(instance)} ({master}) has no signal pin {pin}")

    def plan_net(text, group, where):
        if text in ("HI", "LO"):
            if group is None:
                raise ReadError(f"{where}: {text} names the tie cell of a spare's group, so it is only for cells")
            return f"spare_{group}_{'high' if text == 'HI' else 'low'}"
        register_pin = re.fullmatch(r"([A-Z_0-9]+)@(.+)", text)
        if register_pin:
            pin, register = register_pin.groups()
            instance = find_instance(register, where)
            check_pin(instance, base_components[instance][0], pin, where)
            net = base_pin_net.get((instance, pin))
            if net is None:
                raise ReadError(f"{where}: {register}/{pin} is on no net in {base_path}")
            return plain(net)
        if text in base_net_names or text.startswith("eco_"):
            return text
        raise ReadError(f"{where}: {base_path} has no net {text}")

    used = {}
    for spare, (function, master, pins, where) in cells.items():
        if spare not in group_of:
            raise ReadError(f"{where}: {spare} is no spare cell of {plan_path}")
        if master != planned[spare]:
            raise ReadError(f"{where}: {spare} is {planned[spare]} in {plan_path}, not {master}")
        for pin in pins:
            check_pin(spare, master, pin, where)
        used[spare] = {pin: plan_net(net, group_of[spare], where) for pin, net in pins.items()}
    moved = {}
    for name, pin, text, where in moves:
        instance = find_instance(name, where)
        if instance in planned:
            raise ReadError(f"{where}: {name} is a spare or tie cell, which only a cell line can take")
        check_pin(instance, base_components[instance][0], pin, where)
        moved[(instance, pin)] = (f"{name}/{pin}", plan_net(text, None, where))
    used_groups = sorted({group_of[spare] for spare in used})
    used_types = sorted({master for function, master, pins, where in cells.values()})

    # Base layout
    # The bound was planned for complete groups, so the base layout must meet it with every group complete.
    base_problems = []
    base_missing, base_complete = check_groups(groups, macros, base_components, base_nets, base_pin_net,
                                               base_problems)
    base_logic = logic_cells(planned, macros, base_components, base_problems)[0]
    base_largest = None
    if len(base_complete) < len(groups):
        base_problems.append(f"{len(base_complete)} of {len(groups)} groups complete")
    elif base_logic:
        base_largest = max(nearest_sites(base_logic, centre_function(macros, base_scale, base_components),
                                         base_complete))[0]
        if base_largest > bound:
            base_problems.append(f"largest distance {base_largest:.1f} um, beyond {bound:g} um")
    problems = [f"base layout: {problem}" for problem in base_problems]

    # Changed layout
    left_out = []
    missing, complete = check_groups(groups, macros, components, nets, pin_net, problems, used, left_out)
    logic, macro_count, physical = logic_cells(planned, macros, components, problems)
    unused_complete = [(group, members) for group, members in complete if group not in used_groups]
    print(f"check_spares: plan {plan_path}: {len(groups)} groups ({unit_count} units, {len(groups) - unit_count} "
          f"cover), {len(planned) - len(groups)} spare cells and {len(groups)} tie cells, bound {bound:g} um")
    print(f"check_spares: ECO plan {eco_path}: {plural(len(used), 'spare cell')} of {len(used_types)} types in "
          f"{plural(len(used_groups), 'group')} ({', '.join(used_groups)}), {plural(len(moved), 'moved pin')}, "
          f"{net_count} nets")
    base_reach = f"largest distance {base_largest:.1f} um" if base_largest is not None else "no distance measured"
    print(f"check_spares: base layout {base_path}: {len(planned) - base_missing} of {len(planned)} planned cells "
          f"found, {len(base_complete)} of {len(groups)} groups complete, {len(base_logic)} logic cells, "
          f"{base_reach}")
    print(f"check_spares: layout {def_path}: {len(components)} components, {len(logic)} logic cells, "
          f"{macro_count} macros, {physical} taps, fill, decap and diodes")
    print(f"check_spares: {len(planned) - missing - len(left_out)} of {len(planned)} planned cells found, "
          f"{len(used)} used, {len(unused_complete)} of {len(groups)} groups complete and unused")
    if left_out:
        print(f"check_spares: {plural(len(left_out), 'flop')} left out of cover groups beyond the clock bound, as the "
              f"plan allows")

    # Spare and tie cells stay where they were
    for instance in planned:
        if instance in components and instance in base_components and \
                components[instance] != base_components[instance]:
            problems.append(f"{instance}: {describe(components[instance], scale)}, "
                            f"{describe(base_components[instance], base_scale)} in the base layout")

    # Moved pins
    for (instance, pin), (label, net) in moved.items():
        if instance not in components:
            problems.append(f"move {label}: {plain(instance)} missing")
            continue
        found = pin_net.get((instance, pin))
        if found is None:
            problems.append(f"move {label}: on no net, planned {net}")
        elif plain(found) != net:
            problems.append(f"move {label}: on net {plain(found)}, planned {net}")

    # Every other pin
    # A pin that the plan neither moves nor gives to a spare stays on its net. Cells that are in one layout alone
    # are the sign-off command's frozen check, and spare and tie cells are checked above.
    changed = set()
    for key in sorted(set(base_pin_net) | set(pin_net)):
        before, after = (plain(net) if net else None for net in (base_pin_net.get(key), pin_net.get(key)))
        if before == after:
            continue
        changed.update(net for net in (before, after) if net)
        instance, pin = key
        if instance in planned or key in moved:
            continue
        if instance != "PIN" and (instance not in components or instance not in base_components):
            continue
        problems.append(f"{plain(instance)} {pin}: on {f'net {after}' if after else 'no net'}, "
                        f"{f'on {before}' if before else 'on no net'} in the base layout, and the plan moves "
                        "no such pin")
    print(f"check_spares: {len(changed)} nets change pins from the base layout, the ECO plan gives {net_count}")
    if len(changed) != net_count:
        problems.append(f"{len(changed)} nets change pins, the ECO plan gives {net_count}")

    # Distance
    # A used cell takes its group out of the complete groups. Each cell type that the change used is measured
    # again, to the nearest spare of that type that is still unused, whatever its group.
    centre = centre_function(macros, scale, components)
    measures = []
    reach_problems = []
    if not unused_complete:
        reach_problems.append("no complete unused group, so no logic cell has a group within reach")
    elif logic:
        distances = [(distance, name, f"group {group}", x, y)
                     for distance, name, group, x, y in nearest_sites(logic, centre, unused_complete)]
        measures.append(("group", "the nearest complete group", distances))
    for master in used_types:
        sites = [(instance, [instance]) for instance, kind in planned.items() if kind == master and
                 instance not in used and instance in components and components[instance][0] == master and
                 components[instance][1] in PLACED]
        short = master[len(PREFIX):]
        if not sites:
            reach_problems.append(f"no unused {short} left")
        elif logic:
            measures.append((short, f"the nearest unused {short}", nearest_sites(logic, centre, sites)))
    beyond = {}
    largest = None
    group_beyond = 0
    for measure, label, distances in measures:
        farthest, name, nearest, x, y = max(distances)
        ordered = sorted(item[0] for item in distances)
        count = sum(1 for item in ordered if item > bound)
        print(f"check_spares: distance to {label}: median {percentile(ordered, 0.5):.1f} um, 90% "
              f"{percentile(ordered, 0.9):.1f} um, 99% {percentile(ordered, 0.99):.1f} um, largest {farthest:.1f} "
              f"um ({plain(name)} at ({x:.1f}, {y:.1f}) um, from {nearest}), {plural(count, 'logic cell')} beyond "
              f"{bound:g} um")
        if measure == "group":
            largest, group_beyond = farthest, count
        for distance, name, nearest, x, y in distances:
            if distance > bound:
                beyond.setdefault(name, {})[measure] = distance
    if beyond_path is not None:
        with open(beyond_path, "w") as handle:
            handle.write(f"# Logic cells of {def_path} beyond {bound:g} um of a complete unused group or of an "
                         "unused spare of a used type, farthest first\n")
            handle.write("# cell master x_um y_um " + " ".join(measure for measure, label, d in measures) + "\n")
            whole = {measure: {name: distance for distance, name, *rest in distances}
                     for measure, label, distances in measures}
            for name in sorted(beyond, key=lambda item: (-max(beyond[item].values()), item)):
                x, y = centre(name)
                handle.write(f"{plain(name)} {components[name][0]} {x:.1f} {y:.1f} " +
                             " ".join(f"{whole[measure][name]:.1f}" for measure, label, d in measures) + "\n")
        print(f"check_spares: {plural(len(beyond), 'logic cell')} beyond {bound:g} um by any measure, listed in "
              f"{beyond_path}")
    if not base_problems and largest is not None:
        print("check_spares: the bound was planned for complete groups and the base layout meets it with every "
              "group complete, so distances beyond it after the change are reported and not failed")

    # Verdict
    # Problems of reach follow the base layout's, so that a long list of cell faults can't push them out of view.
    problems[len(base_problems):len(base_problems)] = reach_problems
    for problem in problems[:SHOWN]:
        print(f"FAIL {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL ... and {len(problems) - SHOWN} more problems")
    reach = f"largest distance {largest:.1f} um to a complete group" if largest is not None \
        else "no distance measured"
    if problems:
        print(f"check_spares: FAIL {plural(len(problems), 'problem')}, {missing} of {len(planned)} planned spare "
              f"and tie cells missing, {len(unused_complete)} of {len(groups)} groups complete and unused, {reach}")
        return 1
    print(f"check_spares: PASS {len(planned) - len(groups) - len(used) - len(left_out)} unused spares in place, tied "
          f"and open, "
          f"{len(groups)} tie cells in place, {len(used)} used spares and {len(moved)} moved pins as planned, {reach} "
          f"({plural(group_beyond, 'logic cell')} beyond {bound:g} um, reported)")
    return 0


def main():
    arguments = sys.argv[1:]
    options = {}
    while arguments and arguments[0] in ("--eco", "--base-def", "--beyond"):
        if len(arguments) < 2 or arguments[0] in options:
            print(f"check_spares: FAIL option {arguments[0]} has no value or is given twice")
            return 1
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        print("usage: check_spares.py PLAN DEF CELL_LEF [MACRO_LEF ...]")
        print("       check_spares.py --eco ECO_PLAN --base-def BASE_DEF [--beyond FILE] PLAN DEF CELL_LEF "
              "[MACRO_LEF ...]")
        print("check_spares: FAIL no plan, DEF or cell LEF given")
        return 1
    if ("--eco" in options) != ("--base-def" in options) or ("--beyond" in options and "--eco" not in options):
        print("check_spares: FAIL --eco and --base-def go together, and --beyond needs them")
        return 1
    try:
        if "--eco" in options:
            return check_eco(arguments[0], arguments[1], arguments[2:], options["--eco"], options["--base-def"],
                             options.get("--beyond"))
        return check(arguments[0], arguments[1], arguments[2:])
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"check_spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
