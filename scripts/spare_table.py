#!/usr/bin/env python3
"""Spare cell groups of a final DEF as a table for the integration notes: python3 scripts/spare_table.py PLAN DEF OUT.rst"""
import re
import sys


def main():
    plan_path, def_path, out_path = sys.argv[1:4]

    types, groups = {}, []
    for line in open(plan_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "type":
            types[words[1]] = words[2:]
        elif words[0] == "unit":
            groups.append((words[1], words[2], "unit " + words[1]))
        elif words[0] == "cover":
            groups += [(f"cover{index:02d}", words[1], "cover") for index in range(int(words[2]))]

    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_table: no COMPONENTS in {def_path}")
    places = {}
    for name, x, y in re.findall(r"^\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section.group(1), re.M):
        places[name] = (int(x) / units, int(y) / units)

    rows = []
    for group, kind, role in groups:
        names = [f"spare_{group}_{index}" for index in range(len(types[kind]))] + [f"spare_{group}_tie"]
        # A cover group beyond the plan's clock bound holds no spare flops
        flops = [f"spare_{group}_{index}" for index, cell in enumerate(types[kind]) if cell.startswith("sdf")]
        if role == "cover" and flops and not any(name in places for name in flops):
            names = [name for name in names if name not in flops]
            kind = kind + ", no flops"
        missing = [name for name in names if name not in places]
        if missing:
            sys.exit(f"spare_table: {len(missing)} cells of group {group} are not placed in {def_path}")
        xs = [places[name][0] for name in names]
        ys = [places[name][1] for name in names]
        rows.append((group, role, kind, min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)))

    with open(out_path, "w") as out:
        out.write(f".. Written by scripts/spare_table.py from {def_path}\n\n")
        out.write(".. csv-table:: Spare cell groups of the final layout, lower-left corner of each group's cells in um\n")
        out.write("   :header: Group, Placed for, Type, West edge, South edge, Spread in x, Spread in y\n\n")
        for group, role, kind, x, y, width, height in rows:
            out.write(f"   {group}, {role}, {kind}, {x:.1f}, {y:.1f}, {width:.1f}, {height:.1f}\n")
    print(f"spare_table: {len(rows)} groups written to {out_path}")


if __name__ == "__main__":
    main()
