"""Branches of the touched nets that keep their old wiring, for the route's scratch session.

usage: branch.py EDIT_DEF TOUCHED EXCLUDED SCRATCH_DEF BRANCHES LEF...
       branch.py check SCRATCH_DEF ROUTED_DEF BRANCHES

A net of kind "branch" keeps all its old wiring, which the route holds fixed. Its new pins are split off into a net
of their own, eco_branch_N, with the nearest old pin of the net (the anchor, unless EXCLUDED names it) and the old
wiring that lands on that pin: the vias on the pin and the paths that end there. That branch net is routed like any
other touched net, from the wiring it starts with, and the splice adds its wiring back to the net. The anchor's
wiring then stands in both, as the same shapes, and is taken once.

The check mode looks at the starting wiring that the router gave up on a branch, which the old wiring fills again
once spliced: where another routed net comes within 0.5 um of it, the anchor is left out in the next attempt.
"""
import re
import sys

STATEMENT = re.compile(r"(\+ ROUTED|\bNEW)\s")


def plain(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def statements_of(text, name):
    """The wiring statements of one net's entry in a DEF."""
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in re.split(r"(?m)^(?=\s*- )", section):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-" and plain(words[1]) == plain(name):
            body = entry.rstrip().rstrip(";")
            marks = [match.start() for match in STATEMENT.finditer(body)]
            found = []
            for a, b in zip(marks, marks[1:] + [len(body)]):
                parts = body[a:b].split()
                found.append(" ".join(parts[2:] if parts[0] == "+" else parts[1:]))
            return found
    raise SystemExit(f"branch: no net {name}")


def boxes_of(statement, vias):
    """Layer and bounding box (DEF units) of each shape that a wiring statement draws, with a path's width left
    out: the margin of the check covers it."""
    words = statement.split()
    points = []
    x = y = None
    for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    shapes = []
    layer = words[0]
    if "RECT" in words:
        return shapes
    if len(points) == 2:
        shapes.append((layer, min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                       max(points[0][0], points[1][0]), max(points[0][1], points[1][1])))
    if points and words[-1] in vias:
        px, py = points[-1]
        for via_layer, (a, b, c, d) in vias[words[-1]]:
            shapes.append((via_layer, px + a, py + b, px + c, py + d))
    return shapes


def read_vias(text):
    vias = {}
    if "\nVIAS " not in text:
        return vias
    section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
    for entry in re.split(r"(?m)^(?=\s*- )", section):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        vias[words[1]] = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in rects]
    return vias


def check(scratch_path, routed_path, branches_path):
    scratch = open(scratch_path).read()
    routed = open(routed_path).read()
    vias = read_vias(routed)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", routed, re.M).group(1))
    margin = units // 2
    others = []
    section = routed[routed.index("\nNETS "):routed.index("\nEND NETS")]
    for entry in re.split(r"(?m)^(?=\s*- )", section):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            for statement in statements_of(routed, words[1]) if "ROUTED" in entry else []:
                others.extend((plain(words[1]), shape) for shape in boxes_of(statement, vias))
    for line in open(branches_path):
        branch, parent, anchor = line.rstrip("\n").split("\t")
        kept = set(statements_of(routed, branch))
        trimmed = [statement for statement in statements_of(scratch, branch) if statement not in kept]
        for statement in trimmed:
            for layer, x0, y0, x1, y1 in boxes_of(statement, vias):
                for net, (other_layer, a, b, c, d) in others:
                    if net == plain(branch) or other_layer != layer:
                        continue
                    if a <= x1 + margin and c >= x0 - margin and b <= y1 + margin and d >= y0 - margin:
                        print(f"eco route: branch {branch} of {plain(parent)} gave up part of its starting wiring "
                              f"({statement}), and {net} was routed beside it, so {anchor} is left out as its anchor")
                        sys.exit(1)
    print("branch: no net was routed beside the starting wiring that a branch gave up")


def main():
    if sys.argv[1] == "check":
        check(*sys.argv[2:5])
        return
    edit_path, touched_path, excluded_text, scratch_path, branches_path = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])
    excluded = {plain(pin) for pin in excluded_text.split()}
    text = open(edit_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    boxes = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master not in sizes:
            raise SystemExit(f"branch: no size for {master} in the LEFs")
        width, height = sizes[master]
        boxes[plain(name)] = (x, y, x + round(width * units), y + round(height * units))

    branch_nets = {}
    for line in open(touched_path):
        fields = line.rstrip("\n").split("\t")
        if fields[1] == "branch":
            gained = [plain(pin) for pin in fields[5].replace("{", " ").replace("}", " ").split()]
            lost = [plain(pin) for pin in fields[4].replace("{", " ").replace("}", " ").split()]
            branch_nets[plain(fields[0])] = (gained, lost)

    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS")
    section = text[start:end]
    entries = re.split(r"(?m)^(?=\s*- )", section)
    out_entries = []
    new_entries = []
    records = []
    index = 0
    for entry in entries:
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or plain(words[1]) not in branch_nets:
            out_entries.append(entry)
            continue
        name = plain(words[1])
        gained, lost = branch_nets[name]
        body = entry.rstrip()
        if not body.endswith(";"):
            raise SystemExit(f"branch: the entry of {name} does not end with ';'")
        body = body[:-1]
        marks = [match.start() for match in STATEMENT.finditer(body)]
        head = body[:marks[0]] if marks else body
        statements = []
        for a, b in zip(marks, marks[1:] + [len(body)]):
            parts = body[a:b].split()
            statements.append(" ".join(parts[2:] if parts[0] == "+" else parts[1:]))
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        if not gained:
            out_entries.append(entry)
            continue

        # Anchor: the nearest old pin, by the distance between the cells
        first = gained[0].rsplit("/", 1)[0]
        gx, gy = boxes[first][0], boxes[first][1]
        candidates = []
        for inst, pin in pins:
            key = f"{plain(inst)}/{pin}"
            if key in gained or key in lost or key in excluded or inst == "PIN":
                continue
            bx, by = boxes[plain(inst)][0], boxes[plain(inst)][1]
            candidates.append((abs(bx - gx) + abs(by - gy), inst, pin))
        if not candidates:
            raise SystemExit(f"branch: {name} has no old pin to branch from")
        candidates.sort()
        _, anchor_inst, anchor_pin = candidates[0]
        x0, y0, x1, y1 = boxes[plain(anchor_inst)]

        # The anchor's wiring: vias on the anchor cell, and paths that end on one of them
        points = set()
        moved = []
        for statement in statements:
            match = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match and x0 <= int(match.group(2)) <= x1 and y0 <= int(match.group(3)) <= y1:
                points.add((match.group(2), match.group(3)))
                moved.append(statement)
        if not points:
            raise SystemExit(f"branch: {name} has no via on {anchor_inst} {anchor_pin}")
        for statement in statements:
            if statement in moved:
                continue
            found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement)
            ends = []
            x = y = None
            for px, py in found:
                x = x if px == "*" else px
                y = y if py == "*" else py
                ends.append((x, y))
            if len(ends) == 2 and (ends[0] in points or ends[1] in points) and "RECT" not in statement:
                moved.append(statement)
        kept = [statement for statement in statements if statement not in moved]

        branch = f"eco_branch_{index}"
        index += 1
        branch_pins = [pin for pin in pins if f"{plain(pin[0])}/{pin[1]}" in gained] + [(anchor_inst, anchor_pin)]
        parent_pins = [pin for pin in pins if pin not in branch_pins]
        properties = head[head.index("+"):] if "+" in head else ""

        def entry_text(net, net_pins, net_statements):
            wiring = "".join(f"\n      {'+ ROUTED' if i == 0 else 'NEW'} {s}" for i, s in enumerate(net_statements))
            pin_text = " ".join(f"( {inst} {pin} )" for inst, pin in net_pins)
            return f"    - {net} {pin_text} {properties.strip()}{wiring} ;\n"

        out_entries.append(entry_text(words[1], parent_pins, kept))
        new_entries.append(entry_text(branch, branch_pins, moved))
        records.append(f"{branch}\t{words[1]}\t{anchor_inst}/{anchor_pin}\n")

    count = int(re.match(r"NETS (\d+)", section).group(1))
    section_text = "".join(out_entries)
    section_text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(new_entries)} ;", section_text, count=1)
    with open(scratch_path, "w") as file:
        file.write(text[:start] + section_text.rstrip("\n") + "\n" + "".join(new_entries).rstrip("\n") + text[end:])
    with open(branches_path, "w") as file:
        file.writelines(records)
    print(f"branch: {len(records)} branches in {scratch_path}")


main()
