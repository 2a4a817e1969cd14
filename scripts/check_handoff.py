"""Hand-off views against the final layout.

check_handoff.py top DEF OUT
    writes a small top that holds the block as one instance, with the block's ports as its own
check_handoff.py compare --tolerance NS --optimism NS [--skip PORTS] [--timing LABEL FLAT MODEL LIBERTY]...
        [--constraints LABEL SOURCE HANDOFF SDC]... [--pins DEF LEF]
    compares the port slacks through each Liberty model with the flat ones, the models' corners with their names,
    the worst slacks under each hand-off SDC with those under the project's constraints, and the LEF's pins with
    the final DEF; exits 1 on any difference. A timing LABEL ends in MODE/CORNER (90/rate_a/ss_100C_1v60).
"""

import argparse
import re
import sys

SLACKS = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_def_pins(path):
    """Pins of a DEF as name: (direction, use, [(layer, x1, y1, x2, y2) in um]), with the outline."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    pins = {}
    for entry in section.group(2).split(";")[:-1]:
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        placed = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")]
        if not placed or words[placed[0] + 3] != "N":
            raise SystemExit(f"check_handoff: pin {name} of {path} is not placed in orientation N")
        x0, y0 = int(words[placed[0] + 1]), int(words[placed[0] + 2])
        shapes = []
        for index, word in enumerate(words):
            if word == "LAYER":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((words[index + 1], (x0 + x1) / scale, (y0 + y1) / scale, (x0 + x2) / scale,
                               (y0 + y2) / scale))
        pins[name] = (direction, use, sorted(shapes))
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"check_handoff: {path} announces {section.group(1)} pins and holds {len(pins)}")
    return design, outline, pins


def read_lef(path):
    """Macro name, size, pins as in read_def_pins, and obstructions as (layer, x1, y1, x2, y2)."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["INPUT", "SIGNAL", []]
            elif words[0] == "OBS":
                in_obs = True
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise SystemExit(f"check_handoff: unparsed line {number} of {path}: {line.strip()}")
                if in_obs:
                    obstructions.append((layer,) + box)
                elif pin:
                    pins[pin][2].append((layer,) + box)
                else:
                    raise SystemExit(f"check_handoff: shape outside a pin or obstruction, line {number} of {path}")
            elif pin and words == ["END", pin]:
                pin = None
            elif in_obs and words == ["END"]:
                in_obs = False
    if macro is None or size is None:
        raise SystemExit(f"check_handoff: {path} has no macro with a size")
    return macro, size, {name: (entry[0], entry[1], sorted(entry[2])) for name, entry in pins.items()}, obstructions


def edge_of(shape, outline, reach=2.0):
    """The edge of the outline that a pin shape touches or lies within reach of, named by the side it bounds."""
    xs = [x for x, y in outline]
    ys = [y for x, y in outline]
    layer, x1, y1, x2, y2 = shape
    best = None
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx:
            low, high = sorted((ay, by))
            if not low <= (y1 + y2) / 2 <= high:
                continue
            gap = min(abs(x1 - ax), abs(x2 - ax))
            if ax == min(xs):
                name = "west"
            elif ax == max(xs):
                name = "east"
            else:
                name = "notch east" if inside(outline, ax + 0.01, (low + high) / 2) else "notch west"
        else:
            low, high = sorted((ax, bx))
            if not low <= (x1 + x2) / 2 <= high:
                continue
            gap = min(abs(y1 - ay), abs(y2 - ay))
            if ay == min(ys):
                name = "south"
            elif ay == max(ys):
                name = "north"
            else:
                name = "notch north" if inside(outline, (low + high) / 2, ay + 0.01) else "notch south"
        if gap <= reach and (best is None or gap < best[1]):
            best = (name, gap)
    return best[0] if best else "no edge"


def inside(outline, x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def outline_box(outline):
    xs = [x for x, y in outline]
    ys = [y for x, y in outline]
    return min(xs), min(ys), max(xs), max(ys)


def notches(outline):
    """Rectangles of the bounding box outside the outline, found on the grid of the outline's own coordinates."""
    xs = sorted({x for x, y in outline})
    ys = sorted({y for x, y in outline})
    found = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside(outline, (left + right) / 2, (bottom + top) / 2):
                found.append((left, bottom, right, top))
    return found


def compare_pins(def_path, lef_path, failures):
    design, outline, def_pins = read_def_pins(def_path)
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    left, bottom, right, top = outline_box(outline)
    if macro != design:
        failures.append(f"LEF: macro {macro}, the final DEF's design is {design}")
    if abs(size[0] - (right - left)) > 0.0005 or abs(size[1] - (top - bottom)) > 0.0005:
        failures.append(f"LEF: size {size[0]} by {size[1]} um, the final DEF's bounding box is "
                        f"{right - left} by {top - bottom} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the final DEF, missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF, not in the final DEF")
    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        compared += 1
        if def_direction != lef_direction or def_use != lef_use:
            failures.append(f"pin {name}: {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the "
                            "final DEF")
        def_layers = sorted({shape[0] for shape in def_shapes})
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        if def_layers != lef_layers:
            failures.append(f"pin {name}: on {' '.join(lef_layers)} in the LEF, on {' '.join(def_layers)} in the "
                            "final DEF")
            continue
        if def_use == "SIGNAL":
            def_edges = sorted({edge_of(shape, outline) for shape in def_shapes})
            lef_edges = sorted({edge_of(shape, outline) for shape in lef_shapes})
            if def_edges != lef_edges:
                failures.append(f"pin {name}: on the {', '.join(lef_edges)} edge in the LEF, on the "
                                f"{', '.join(def_edges)} edge in the final DEF")
        moved = len(def_shapes) != len(lef_shapes) or any(
            a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 0.0005
            for a, b in zip(def_shapes, lef_shapes))
        if moved:
            first_def = " ".join(f"{value:g}" for value in def_shapes[0][1:])
            first_lef = " ".join(f"{value:g}" for value in lef_shapes[0][1:])
            failures.append(f"pin {name}: moved, LEF shape at ({first_lef}), final DEF at ({first_def}) um")

    # Obstructions: none in the notch, none over a signal pin on its layer
    notch_boxes = notches(outline)
    for layer, x1, y1, x2, y2 in obstructions:
        for nx1, ny1, nx2, ny2 in notch_boxes:
            if min(x2, nx2) - max(x1, nx1) > 0.0005 and min(y2, ny2) - max(y1, ny1) > 0.0005:
                failures.append(f"LEF: obstruction on {layer} at ({x1:g} {y1:g} {x2:g} {y2:g}) reaches into the "
                                f"notch ({nx1:g} {ny1:g} {nx2:g} {ny2:g})")
    by_layer = {}
    for layer, x1, y1, x2, y2 in obstructions:
        by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
    covered = 0
    for name, (direction, use, shapes) in lef_pins.items():
        if use != "SIGNAL":
            continue
        for layer, x1, y1, x2, y2 in shapes:
            for ox1, oy1, ox2, oy2 in by_layer.get(layer, []):
                if min(x2, ox2) - max(x1, ox1) > 0.0005 and min(y2, oy2) - max(y1, oy1) > 0.0005:
                    failures.append(f"pin {name}: an obstruction on {layer} covers it in the LEF")
                    covered += 1
                    break
    print(f"check_handoff: {compared} pins of {lef_path} compared with {def_path}, "
          f"{len(obstructions)} obstructions on {len(by_layer)} layers, notch at "
          + ", ".join(f"({x1:g} {y1:g} {x2:g} {y2:g})" for x1, y1, x2, y2 in notch_boxes))


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f"check_handoff: unparsed line of {path}: {line.strip()}")
            rows[words[0]] = (words[1], [None if word == "none" else float(word) for word in words[2:]])
    if not rows:
        raise SystemExit(f"check_handoff: {path} holds no ports")
    return rows


def corner_of(name):
    """Temperature and voltage that a corner name such as ff_n40C_1v95 gives."""
    match = re.match(r"^[a-z]+_(n?)(\d+)C_(\d+)v(\d+)$", name)
    if not match:
        raise SystemExit(f"check_handoff: corner {name} is not named as process_temperature_voltage")
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def compare_timing(label, flat_path, model_path, liberty_path, tolerance, optimism, skip, failures):
    mode, corner = label.split("/")[-2:]
    with open(liberty_path) as handle:
        head = handle.read(4000)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    voltage = re.search(r"nom_voltage\s*:\s*(-?[\d.]+)", head)
    if not temperature or not voltage:
        failures.append(f"{label}: {liberty_path} gives no temperature or voltage")
    else:
        expected = corner_of(corner)
        if abs(float(temperature.group(1)) - expected[0]) > 0.5 or abs(float(voltage.group(1)) - expected[1]) > 0.005:
            failures.append(f"{label}: the model was written at {float(voltage.group(1)):g} V and "
                            f"{float(temperature.group(1)):g} C, not at {corner}")

    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    differences = []
    count = 0
    skipped = sorted(port for port in flat if port in skip or f"{mode}:{port}" in skip)
    for port in sorted(flat):
        if port in skipped:
            continue
        if port not in model:
            differences.append((float("inf"), f"{label}: port {port} is timed flat but missing from the model's top"))
            continue
        direction, flat_slacks = flat[port]
        for kind, flat_slack, model_slack in zip(SLACKS, flat_slacks, model[port][1]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                timed = "flat" if model_slack is None else "through the model"
                differences.append((float("inf"), f"{label}: {port} {kind} is timed {timed} alone"))
                continue
            count += 1
            gap = model_slack - flat_slack
            if gap > optimism or -gap > tolerance:
                side = "more" if gap > 0 else "less"
                limit = optimism if gap > 0 else tolerance
                differences.append((abs(gap), f"{label}: {port} {kind} slack {model_slack:+.4f} ns through the model, "
                                              f"{flat_slack:+.4f} ns flat, {abs(gap):.4f} ns {side} (at most "
                                              f"{limit} ns allowed)"))
    gaps = [(model[port][1][index] - flat[port][1][index], port, SLACKS[index])
            for port in flat if port in model and port not in skipped for index in range(4)
            if flat[port][1][index] is not None and model[port][1][index] is not None]
    if not gaps:
        failures.append(f"{label}: no slack was compared")
        return
    most = max(gaps)
    least = min(gaps)
    print(f"check_handoff: {label}: {count} slacks of {len(flat) - len(skipped)} ports compared, the model reads "
          f"{least[0]:+.4f} ns ({least[1]} {least[2]}) to {most[0]:+.4f} ns ({most[1]} {most[2]}) against flat")
    if skipped:
        print(f"check_handoff: {label}: not compared: {' '.join(skipped)}")
    if differences:
        differences.sort(key=lambda entry: -entry[0])
        failures += [text for gap, text in differences[:10]]
        if len(differences) > 10:
            failures.append(f"{label}: {len(differences) - 10} more slacks outside the tolerance")
        failures.append(f"{label}: the model differs from the flat timing at {len(differences)} slacks")


def read_budgets(sdc_path):
    """Port budgets of a hand-off SDC as (direction, clock) for each port pattern, in the order given."""
    budgets = []
    with open(sdc_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_input_delay", "set_output_delay"):
                continue
            clock = re.search(r"-clock (\S+)", line)
            ports = re.search(r"\[get_ports (\{[^}]*\}|\S+)\]\s*$", line)
            if not clock or not ports:
                raise SystemExit(f"check_handoff: unparsed line of {sdc_path}: {line.strip()}")
            direction = "input" if words[0] == "set_input_delay" else "output"
            for pattern in ports.group(1).strip("{}").split():
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                budgets.append((re.compile(f"^{expression}$"), direction, clock.group(1)))
    if not budgets:
        raise SystemExit(f"check_handoff: {sdc_path} sets no port delays")
    return budgets


def read_constraint_timing(path):
    """Worst slacks, reference register arrivals and port slacks of one report of scripts/sdc_timing.tcl."""
    worst = {}
    references = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["port"] and len(words) == 4:
                ports[words[1]] = [None if word == "none" else float(word) for word in words[2:]]
            elif words[:1] == ["reference"] and len(words) == 7 and words[3] == "early" and words[5] == "late":
                references[words[1]] = (words[2], float(words[4]), float(words[6]))
            elif words[:1] in (["derated"], ["plain"]) and len(words) == 5:
                worst[words[0]] = (float(words[2]), float(words[4]))
            else:
                raise SystemExit(f"check_handoff: unparsed line of {path}: {line.strip()}")
    for name in ("derated", "plain"):
        if name not in worst:
            raise SystemExit(f"check_handoff: no {name} slacks in {path}")
    if not ports:
        raise SystemExit(f"check_handoff: {path} holds no ports")
    return worst, references, ports


# Rounding of the two slacks and two midpoints that scripts/sdc_timing.tcl writes to 1 fs
RESOLUTION = 0.000002
# The timer keeps times in single precision, so each slack also carries up to half a unit in the 24th bit.
PRECISION = 2.0 ** -24


def compare_constraints(label, source_path, handoff_path, sdc_path, failures):
    """Port slacks and worst slacks under the hand-off SDC against those under the project's constraints."""
    # The hand-off SDC counts each clock's budgets from one register for every corner, where the project's
    # constraints take the register nearest the mean at the corner being timed. Both timing sessions give the
    # arrival of their register, and a port's slack moves by exactly the distance between the two. Where the
    # hand-off register is the later one, an input gains that much hold slack and an output that much setup slack,
    # and the other two lose it. The early and late arrival of a register differ slightly, so half of each
    # register's spread is allowed on top of the rounding and the timer's precision. A port without a budget of its
    # own (a clock, a reset) and the worst slacks may move by the largest distance of any clock. With the derates
    # in place the register also changes the reconvergence credit of port paths, so that pair is shown and not
    # compared.
    source_worst, source_references, source_ports = read_constraint_timing(source_path)
    handoff_worst, handoff_references, handoff_ports = read_constraint_timing(handoff_path)
    budgets = read_budgets(sdc_path)
    found = []
    shifts = {}
    for clock in sorted({clock for pattern, direction, clock in budgets}):
        if clock not in handoff_references:
            found.append(f"{label}: the hand-off SDC's timing gives no reference register for {clock}")
            continue
        if clock not in source_references:
            found.append(f"{label}: the project's constraints give no reference register for {clock}")
            continue
        source_pin, source_early, source_late = source_references[clock]
        handoff_pin, handoff_early, handoff_late = handoff_references[clock]
        shift = (handoff_early + handoff_late - source_early - source_late) / 2
        spread = (handoff_late - handoff_early + source_late - source_early) / 2
        shifts[clock] = (shift, spread + RESOLUTION)
        print(f"check_handoff: {label}: {clock} budgets count from {handoff_pin} in the hand-off SDC and from "
              f"{source_pin} in the project's constraints, {shift * 1000:+.3f} ps apart")
    broad = max((abs(shift) + allowed for shift, allowed in shifts.values()), default=RESOLUTION)

    if not source_ports or set(source_ports) != set(handoff_ports):
        found.append(f"{label}: the two slack reports do not list the same ports")
    worst_port = (0.0, "none")
    for name in sorted(set(source_ports) & set(handoff_ports)):
        matches = {(direction, clock) for pattern, direction, clock in budgets if pattern.match(name)}
        budget = matches.pop() if len(matches) == 1 else None
        for index, kind in enumerate(("setup", "hold")):
            before = source_ports[name][index]
            after = handoff_ports[name][index]
            if before is None and after is None:
                continue
            if before is None or after is None:
                found.append(f"{label}: {name} {kind} is timed under one set of constraints alone")
                continue
            gap = after - before
            if budget and budget[1] in shifts:
                shift, allowed = shifts[budget[1]]
                expected = shift if (budget[0] == "input") == (kind == "hold") else -shift
            elif budget:
                continue
            else:
                expected, allowed = 0.0, broad
            allowed += (abs(before) + abs(after)) * PRECISION
            if budget:
                worst_port = max(worst_port, (abs(gap - expected), f"{name} {kind}"))
            if abs(gap - expected) > allowed:
                found.append(f"{label}: {name} {kind} slack without derates {after:+.6f} ns with the hand-off SDC, "
                             f"{before:+.6f} ns with the project's constraints ({gap:+.6f} ns apart where the "
                             f"reference registers give {expected:+.6f}, at most {allowed:.6f} ns off)")
    for index, kind in enumerate(("setup", "hold")):
        gap = handoff_worst["plain"][index] - source_worst["plain"][index]
        allowed = broad + (abs(handoff_worst["plain"][index]) + abs(source_worst["plain"][index])) * PRECISION
        if abs(gap) > allowed:
            found.append(f"{label}: worst {kind} slack without derates {handoff_worst['plain'][index]:+.6f} ns with "
                         f"the hand-off SDC, {source_worst['plain'][index]:+.6f} ns with the project's constraints "
                         f"({abs(gap):.6f} ns apart, at most {allowed:.6f} ns allowed)")
    failures += found[:10]
    if len(found) > 10:
        failures.append(f"{label}: {len(found) - 10} more differences between the two sets of constraints")
    print(f"check_handoff: {label}: worst setup and hold without derates {handoff_worst['plain'][0]:+.4f} and "
          f"{handoff_worst['plain'][1]:+.4f} ns with the hand-off SDC, {source_worst['plain'][0]:+.4f} and "
          f"{source_worst['plain'][1]:+.4f} ns with the project's constraints; with derates "
          f"{handoff_worst['derated'][0]:+.4f} and {handoff_worst['derated'][1]:+.4f} against "
          f"{source_worst['derated'][0]:+.4f} and {source_worst['derated'][1]:+.4f} ns; budgeted ports within "
          f"{worst_port[0] * 1000:.3f} ps of the registers' distance ({worst_port[1]})")


def write_top(def_path, out_path):
    design, outline, pins = read_def_pins(def_path)
    buses = {}
    for name, (direction, use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction.lower(), set()])
        if bit is not None:
            entry[1].add(bit)
    lines = [f"// Small top that holds {design} as one instance (generated by scripts/check_handoff.py)",
             f"module handoff_top ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {design} u_block (\n    {connections}\n  );", "endmodule"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "top":
        write_top(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("command", choices=["compare"])
    parser.add_argument("--tolerance", type=float, required=True,
                        help="most slack in ns that a model may read below flat timing")
    parser.add_argument("--optimism", type=float, required=True,
                        help="most slack in ns that a model may read above flat timing")
    parser.add_argument("--skip", default="", help="ports, or MODE:PORT, left out of the timing comparison")
    parser.add_argument("--timing", nargs=4, action="append", default=[],
                        metavar=("LABEL", "FLAT", "MODEL", "LIBERTY"))
    parser.add_argument("--constraints", nargs=4, action="append", default=[],
                        metavar=("LABEL", "SOURCE", "HANDOFF", "SDC"))
    parser.add_argument("--pins", nargs=2, metavar=("DEF", "LEF"))
    arguments = parser.parse_args()
    if not arguments.timing and not arguments.pins and not arguments.constraints:
        raise SystemExit("check_handoff: nothing to compare")
    failures = []
    for label, flat, model, liberty in arguments.timing:
        compare_timing(label, flat, model, liberty, arguments.tolerance, arguments.optimism,
                       set(arguments.skip.split()), failures)
    for label, source, handoff, sdc in arguments.constraints:
        compare_constraints(label, source, handoff, sdc, failures)
    if arguments.pins:
        compare_pins(*arguments.pins, failures)
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"check_handoff: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
