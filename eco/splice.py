"""Splice the routed wiring of the touched nets into the edited DEF.

usage: splice.py EDIT_DEF ROUTED_DEF TOUCHED OUT_DEF

The edited DEF holds every net, with the touched nets unrouted. The routed DEF comes from the scratch session, in
which only the touched nets are regular nets. Each touched net's entry is taken whole from the routed DEF, so its
pins and wiring are the router's; every other line of the edited DEF is kept as it is.
"""
import sys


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


def main():
    edit_path, routed_path, touched_path, out_path = sys.argv[1:]
    edit = open(edit_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    touched = [plain(line.split()[0]) for line in open(touched_path) if line.strip()]

    for section in ("VIAS", "NONDEFAULTRULES"):
        def block(lines):
            inside = [line for line in lines if line.startswith(section + " ") or line.startswith("END " + section)]
            if not inside:
                return []
            first = lines.index(inside[0])
            last = lines.index(inside[-1])
            return lines[first:last + 1]
        if block(edit) != block(routed):
            raise SystemExit(f"splice: the {section} sections differ, so the routed wiring may use a via or rule "
                             "that the edited DEF lacks")

    _, _, edit_entries = net_entries(edit)
    _, _, routed_entries = net_entries(routed)
    replacement = {}
    for name in touched:
        if name not in edit_entries:
            raise SystemExit(f"splice: {name} is not in {edit_path}")
        if name not in routed_entries:
            raise SystemExit(f"splice: {name} is not in {routed_path}")
        first, last = routed_entries[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"splice: {name} has no wiring in {routed_path}")
        replacement[edit_entries[name][0]] = (edit_entries[name][1], entry)

    out = []
    i = 0
    while i < len(edit):
        if i in replacement:
            end, entry = replacement[i]
            out.extend(entry)
            i = end
        else:
            out.append(edit[i])
            i += 1
    with open(out_path, "w") as file:
        file.writelines(out)
    print(f"splice: {len(replacement)} nets spliced into {out_path}")


main()
