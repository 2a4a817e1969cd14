#!/usr/bin/env python3
"""Spare flops of a layout against the clock rule of the spare cell plan.

check_spare_clocks.py PLAN DEF CELL_LEF [MACRO_LEF ...]
"""

import fnmatch
import math
import sys

from check_spares import PLACED, PREFIX, ReadError, centre_function, plain, plural, read_def, read_lef, read_plan

SHOWN = 20


# Plan
# clock DOMAIN ROOT PATTERN..., clocked GROUP DOMAIN... and clock_bound_um, beside the lines that check_spares.py reads
def read_clock_plan(path, group_names):
    domains = {}
    clocked = {}
    bound = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "clock":
                if len(words) < 4 or words[1] in domains:
                    raise ReadError(f"{where}: a clock line gives a new domain, its root and its leaf patterns")
                domains[words[1]] = (words[2], words[3:])
            elif words[0] == "clocked":
                if len(words) < 3 or words[1] in clocked:
                    raise ReadError(f"{where}: a clocked line gives a group once, with its domains")
                clocked[words[1]] = (words[2:], where)
            elif words[0] == "clock_bound_um":
                try:
                    bound = float(words[1]) if len(words) == 2 and bound is None else None
                except ValueError:
                    bound = None
                if bound is None or not bound > 0:
                    raise ReadError(f"{where}: clock_bound_um takes one positive number, once")
    if not domains or bound is None:
        raise ReadError(f"{path}: the plan needs a clock line and one clock_bound_um line")
    for group, (names, where) in clocked.items():
        if group not in group_names:
            raise ReadError(f"{where}: the plan has no group {group}")
        for name in names:
            if name not in domains:
                raise ReadError(f"{where}: no clock line gives domain {name}")
    first = next(iter(domains))
    return domains, {group: clocked[group][0] if group in clocked else [first] for group in group_names}, bound


# Clock trees
# From each domain's root the walk passes buffers and inverters (one signal input, one output: X keeps the edge, Y
# inverts it) and clock gates (GCLK), and ends at anything else. Each net it reaches gets its domain, whether a gate
# lies above it, and its count of inversions.
def walk_trees(domains, macros, components, nets, pin_net):
    driver = {}
    loads = {}
    directions = {}
    for name, pins in nets.items():
        loads[name] = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components[instance][0]
            direction = macros[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise ReadError(f"{instance} ({master}) has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                driver[name] = (instance, pin)
            else:
                loads[name].append((instance, pin))
    for master, data in macros.items():
        inputs = [pin for pin, item in data["pins"].items()
                  if item["direction"] == "INPUT" and item["use"] not in ("POWER", "GROUND")]
        outputs = [pin for pin, item in data["pins"].items()
                   if item["direction"] == "OUTPUT" and item["use"] not in ("POWER", "GROUND")]
        directions[master] = (inputs, outputs)

    reached = {}
    flops = {}
    for domain, (root, patterns) in domains.items():
        instance, slash, pin = root.rpartition("/")
        key = (instance, pin) if slash else ("PIN", root)
        if key not in pin_net:
            raise ReadError(f"root {root} of {domain} is on no net")
        stack = [(pin_net[key], False, 0)]
        while stack:
            net, gated, inversions = stack.pop()
            if net in reached:
                other = reached[net][0]
                if other != domain:
                    raise ReadError(f"net {plain(net)} is reached from the roots of both {other} and {domain}")
                continue
            reached[net] = (domain, gated, inversions)
            for instance, pin in loads[net]:
                master = components[instance][0]
                inputs, outputs = directions[master]
                if "GCLK" in outputs:
                    following = pin_net.get((instance, "GCLK"))
                    if pin == "CLK" and following:
                        stack.append((following, True, inversions))
                elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in ("X", "Y"):
                    following = pin_net.get((instance, outputs[0]))
                    if following:
                        stack.append((following, gated, inversions + (outputs[0] == "Y")))
                elif pin == "CLK":
                    flops[net] = flops.get(net, 0) + 1
    return driver, loads, reached, flops


def main():
    if len(sys.argv) < 4:
        print("usage: check_spare_clocks.py PLAN DEF CELL_LEF [MACRO_LEF ...]")
        print("check_spare_clocks: FAIL no plan, DEF or cell LEF given")
        return 1
    plan_path, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        return check(plan_path, def_path, lef_paths)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"check_spare_clocks: FAIL {error}")
        return 1


def check(plan_path, def_path, lef_paths):
    bound, groups, unit_count = read_plan(plan_path)
    domains, group_domains, clock_bound = read_clock_plan(plan_path, [group for group, cells in groups])
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    scale, components, nets, pin_net = read_def(def_path)
    centre = centre_function(macros, scale, components)
    driver, loads, reached, flops = walk_trees(domains, macros, components, nets, pin_net)
    problems = []
    print(f"check_spare_clocks: plan {plan_path}: {len(groups)} groups, {len(domains)} domains "
          f"({', '.join(domains)}), bound {clock_bound:g} um")
    print(f"check_spare_clocks: layout {def_path}: {len(nets)} nets, {len(reached)} of them in the clock trees")

    # Leaves
    # A net that the plan names as a leaf must be in its own domain's tree, with no gate above it and the source's
    # edge, or a fix that follows the rule would clock its flop wrongly.
    leaves = {domain: [] for domain in domains}
    for net in sorted(nets):
        name = plain(net)
        for domain, (root, patterns) in domains.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if net not in reached:
                problems.append(f"{name}: named as a {domain} leaf, but not reached from {root}")
            elif reached[net][0] != domain:
                problems.append(f"{name}: named as a {domain} leaf, but in the tree of {reached[net][0]}")
            elif reached[net][1]:
                problems.append(f"{name}: named as a {domain} leaf, behind a clock gate")
            elif reached[net][2] % 2:
                problems.append(f"{name}: named as a {domain} leaf, with the inverted clock")
            elif net not in driver:
                problems.append(f"{name}: named as a {domain} leaf, with no driver")
            else:
                leaves[domain].append(net)
            break
    for domain, found in leaves.items():
        sinks = sum(flops.get(net, 0) for net in found)
        print(f"check_spare_clocks: {domain}: {len(found)} ungated {'leaf' if len(found) == 1 else 'leaves'} with "
              f"{plural(sinks, 'flop')}")
        if not found and any(domain in names for names in group_domains.values()):
            problems.append(f"{domain}: no ungated leaf named by the plan")

    # Leaf pins
    # A spare flop joins a leaf by a branch from the nearest pin of the net, driver or sink, as the change-in-metal
    # route starts from its nearest old pin, so that pin's cell centre is the measure.
    points = {}
    for domain, found in leaves.items():
        points[domain] = []
        for net in found:
            for index, (instance, pin) in enumerate([driver[net]] + loads[net]):
                x, y = centre(instance)
                points[domain].append((x + y, x - y, net, index == 0))

    def nearest(x, y, domain):
        best = (math.inf, None, None)
        for total, difference, net, is_driver in points[domain]:
            distance = max(abs(x + y - total), abs(x - y - difference))
            if distance < best[0]:
                best = (distance, net, is_driver)
        return best

    def to_driver(x, y, net):
        driver_x, driver_y = centre(driver[net][0])
        return abs(x - driver_x) + abs(y - driver_y)

    # Groups
    rows = []
    for group, cells in groups:
        members = [f"spare_{group}_{index}" for index, cell in enumerate(cells)
                   if "CLK" in macros.get(PREFIX + cell, {}).get("pins", {})]
        if not members:
            continue
        if group.startswith("cover") and not any(instance in components for instance in members):
            print(f"check_spare_clocks: group {group} holds no spare flop, as the plan allows a cover group beyond "
                  f"the clock bound")
            continue
        placed = []
        for instance in members:
            if instance not in components:
                problems.append(f"{instance}: missing, so its clock reach is not measured")
            elif components[instance][1] not in PLACED:
                problems.append(f"{instance}: {components[instance][1]}, so its clock reach is not measured")
            else:
                placed.append(instance)
        for domain in group_domains[group]:
            if not placed or not points[domain]:
                continue
            worst = None
            for instance in placed:
                x, y = centre(instance)
                distance, net, is_driver = nearest(x, y, domain)
                row = (distance, group, domain, instance, net, is_driver, to_driver(x, y, net), x, y)
                if worst is None or row[0] > worst[0]:
                    worst = row
            rows.append(worst)
            if worst[0] > clock_bound:
                problems.append(f"group {group}: {plain(worst[3])} {worst[0]:.1f} um from the nearest {domain} "
                                f"leaf {plain(worst[4])}, beyond {clock_bound:g} um")

    print(f"{'group':<10} {'domain':<9} {'um':>7}  {'farthest flop':<20} {'nearest leaf':<28} {'driver':<10} "
          f"{'pin':<6} {'to driver':>9}  at (x, y) um")
    for distance, group, domain, instance, net, is_driver, driver_distance, x, y in sorted(rows, reverse=True):
        master = components[driver[net][0]][0][len(PREFIX):]
        print(f"{group:<10} {domain:<9} {distance:7.1f}  {plain(instance):<20} {plain(net):<28} {master:<10} "
              f"{'driver' if is_driver else 'sink':<6} {driver_distance:9.1f}  ({x:.1f}, {y:.1f})")

    # Verdict
    for problem in problems[:SHOWN]:
        print(f"FAIL {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL ... and {len(problems) - SHOWN} more problems")
    largest = f"largest distance {max(rows)[0]:.1f} um" if rows else "no distance measured"
    if problems or not rows:
        if not rows:
            print("FAIL no spare flop measured")
        print(f"check_spare_clocks: FAIL {plural(len(problems), 'problem')}, {largest} against {clock_bound:g} um")
        return 1
    print(f"check_spare_clocks: PASS {plural(len(rows), 'group and domain')} measured, every spare flop within "
          f"{clock_bound:g} um of an ungated leaf of its domain, {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
