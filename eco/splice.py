"""Splice the routed wiring of the touched nets into the edited DEF.

usage: splice.py EDIT_DEF ROUTED_DEF TOUCHED CUTS BRANCHES DRC_REPORT OUT_DEF

The edited DEF holds every net. The routed DEF comes from the scratch session, in which only the touched nets that
are routed whole or extended, and the branches, are regular nets. A net routed whole or extended takes its entry from
the routed DEF. A branch net keeps its old wiring from the edited DEF, less the vias on the pins that it lost (CUTS),
and gains the wiring of its branches (BRANCHES). Every other line of the edited DEF is kept as it is. The route
must have left no violation (DRC_REPORT) but those of a branch net's held wiring alone, which the net gets back as
it was. A branch statement equal to one of the net's old statements (the via on
the pin that the branch starts from) is taken once.
"""
import re
import sys

STATEMENT = re.compile(r"(\+ ROUTED|\bNEW)\s")


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Entries of the NETS section as (start, end) line ranges by plain net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        words = lines[i].split()
        if not words or words[0] != "-":
            raise SystemExit(f"splice: unparsed line {i + 1} in NETS: {lines[i].rstrip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[plain(words[1])] = (first, i + 1)
        i += 1
    return start, end, entries


def split_entry(text):
    """An entry as its head (name, pins and properties) and its wiring statements, without the closing ';'."""
    text = text.rstrip()
    if not text.endswith(";"):
        raise SystemExit(f"splice: entry does not end with ';': {text[:80]}")
    text = text[:-1]
    marks = [match.start() for match in STATEMENT.finditer(text)]
    if not marks:
        return text, []
    head = text[:marks[0]]
    statements = []
    for a, b in zip(marks, marks[1:] + [len(text)]):
        words = text[a:b].split()
        statements.append(" ".join(words[2:] if words[0] == "+" else words[1:]))
    return head, statements


def cut_statement(statement, cuts):
    """A statement without a via that stands on a cut point, or None when nothing of it is left."""
    words = statement.split()
    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement)
    if not points or re.fullmatch(r"[\w]+", words[-1]) is None or words[-1] in ("RECT", "VIRTUAL"):
        return statement
    x, y = None, None
    for px, py in points:
        x = x if px == "*" else px
        y = y if py == "*" else py
    if (words[0], x, y, words[-1]) not in cuts:
        return statement
    if len(points) == 1:
        return None
    return " ".join(words[:-1])


VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"), "M3M4": ("met3", "met4"),
              "M4M5": ("met4", "met5")}
PATH = re.compile(r"^(\w+) \( (-?\d+) (-?\d+)( -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)( \w+)?$")
POINT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+)( -?\d+)? \)( \w+)?$")


def split_at_points(statements):
    """Straight paths split wherever another statement of the net ends or stands on them, on the same layer.

    The extractor joins a net's wires where their points meet, not where one ends along another, so a branch that
    meets the old wiring in the middle of a segment, or the old wiring that ends on a branch's segment, must meet at
    a point of both."""
    points = set()
    paths = []
    for statement in statements:
        path = PATH.match(statement)
        point = POINT.match(statement)
        if path:
            layer = path.group(1)
            x1, y1 = int(path.group(2)), int(path.group(3))
            x2 = x1 if path.group(5) == "*" else int(path.group(5))
            y2 = y1 if path.group(6) == "*" else int(path.group(6))
            points.update({(layer, x1, y1), (layer, x2, y2)})
            via = (path.group(8) or "").strip()
            for via_layer in VIA_LAYERS.get(via[:4], ()):
                points.add((via_layer, x2, y2))
            paths.append(statement)
        elif point:
            layer, x, y = point.group(1), int(point.group(2)), int(point.group(3))
            via = (point.group(5) or "").strip()
            for via_layer in VIA_LAYERS.get(via[:4], (layer,)):
                points.add((via_layer, x, y))
    result = []
    for statement in statements:
        path = PATH.match(statement)
        if not path or path.group(4) or path.group(7):
            result.append(statement)
            continue
        layer = path.group(1)
        x1, y1 = int(path.group(2)), int(path.group(3))
        x2 = x1 if path.group(5) == "*" else int(path.group(5))
        y2 = y1 if path.group(6) == "*" else int(path.group(6))
        inside = sorted((x, y) for l, x, y in points if l == layer and (x, y) not in ((x1, y1), (x2, y2))
                        and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
                        and (x1 == x2 == x or y1 == y2 == y))
        if not inside:
            result.append(statement)
            continue
        if (x2, y2) < (x1, y1):
            inside.reverse()
        cuts = [(x1, y1)] + inside + [(x2, y2)]
        via = path.group(8) or ""
        for index, ((ax, ay), (bx, by)) in enumerate(zip(cuts, cuts[1:])):
            end = via if index == len(cuts) - 2 else ""
            result.append(f"{layer} ( {ax} {ay} ) ( {bx if bx != ax else '*'} {by if by != ay else '*'} ){end}")
    return result


def main():
    edit_path, routed_path, touched_path, cuts_path, branches_path, drc_path, out_path = sys.argv[1:]
    edit = open(edit_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)

    for section in ("VIAS", "NONDEFAULTRULES"):
        def block(lines):
            inside = [line for line in lines if line.startswith(section + " ") or line.startswith("END " + section)]
            if not inside:
                return []
            return lines[lines.index(inside[0]):lines.index(inside[-1]) + 1]
        if block(edit) != block(routed):
            raise SystemExit(f"splice: the {section} sections differ, so the routed wiring may use a via or rule "
                             "that the edited DEF lacks")

    kinds = {}
    for line in open(touched_path):
        fields = line.rstrip("\n").split("\t")
        kinds[plain(fields[0])] = fields[1]
    cuts = {}
    for line in open(cuts_path):
        net, x, y, via = line.rstrip("\n").split("\t")
        bottom = {"L1M1": "li1", "M1M2": "met1", "M2M3": "met2", "M3M4": "met3", "M4M5": "met4"}.get(via[:4], "")
        cuts.setdefault(plain(net), set()).add((bottom, x, y, via))
    branches = {}
    for line in open(branches_path):
        branch, net, anchor = line.rstrip("\n").split("\t")
        branches.setdefault(plain(net), []).append(plain(branch))

    held_faults = 0
    report = open(drc_path).read()
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n", report)
    if report.count("violation type") != len(found):
        raise SystemExit(f"splice: unparsed violations in {drc_path}")
    for kind, sources in found:
        nets = [plain(source.split(":", 1)[1]) for source in sources.split() if source.startswith("net:")]
        if len(nets) != 1 or nets[0] not in branches:
            raise SystemExit(f"splice: the route left a violation: {kind.strip()} of {' and '.join(nets)}")
        held_faults += 1

    _, _, edit_entries = net_entries(edit)
    _, _, routed_entries = net_entries(routed)

    def entry_text(lines, entries, name, path):
        if name not in entries:
            raise SystemExit(f"splice: {name} is not in {path}")
        first, last = entries[name]
        return "".join(lines[first:last])

    replacement = {}
    removed_vias = 0
    for name, kind in kinds.items():
        if kind in ("route", "extend"):
            text = entry_text(routed, routed_entries, name, routed_path)
            if "ROUTED" not in text:
                raise SystemExit(f"splice: {name} has no wiring in {routed_path}")
        else:
            head, statements = split_entry(entry_text(edit, edit_entries, name, edit_path))
            kept = []
            for statement in statements:
                result = cut_statement(statement, cuts.get(name, set()))
                if result is None or result != statement:
                    removed_vias += 1
                if result is not None:
                    kept.append(result)
            if len(statements) - len(kept) > len(cuts.get(name, set())):
                raise SystemExit(f"splice: {name} lost more statements than it has cuts")
            for branch in branches.get(name, []):
                branch_head, branch_statements = split_entry(entry_text(routed, routed_entries, branch, routed_path))
                if not branch_statements:
                    raise SystemExit(f"splice: branch {branch} of {name} has no wiring in {routed_path}")
                kept.extend(statement for statement in branch_statements if statement not in kept)
            if branches.get(name):
                kept = list(dict.fromkeys(split_at_points(kept)))
            wiring = "".join(f"\n      {'+ ROUTED' if i == 0 else 'NEW'} {s}" for i, s in enumerate(kept))
            text = head.rstrip() + wiring + " ;\n"
        replacement[edit_entries[name][0]] = (edit_entries[name][1], text)

    expected = sum(len(points) for points in cuts.values())
    if removed_vias != expected:
        raise SystemExit(f"splice: {removed_vias} vias cut, the route listed {expected}")

    out = []
    i = 0
    while i < len(edit):
        if i in replacement:
            end, text = replacement[i]
            out.append(text)
            i = end
        else:
            out.append(edit[i])
            i += 1
    with open(out_path, "w") as file:
        file.writelines(out)
    print(f"splice: {len(replacement)} nets spliced into {out_path}, {removed_vias} pin vias cut, "
          f"{sum(len(b) for b in branches.values())} branches added, {held_faults} faults of held wiring alone "
          "set aside")


main()
