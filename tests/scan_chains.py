#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in to scan_out, written as a testbench package."""
import re
import sys

FLOP = re.compile(r"__sdf|__sedf")
LATCH = re.compile(r"__dlx")
# Hold repair puts delay cells on scan links, and bufinv is an inverter despite its name.
BUFFER = re.compile(r"__((clk)?buf(?!inv)|clkdlybuf|dlygate|dlymetal)")
INVERTER = re.compile(r"__(bufinv|(clk)?inv)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Aliases from assign statements, for the scan outputs
    alias = {}
    for left, right in re.findall(r"assign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.']+)\s*;", text):
        alias[left.strip()] = right.strip()

    instances = []
    cell_pattern = re.compile(r"(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, body in cell_pattern.findall(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances.append((cell, name.strip(), pins))
    return instances, alias


SPARE_TIE = re.compile(r"spare_\w+_low")


def main():
    netlist, package, chain_count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    instances, alias = read_netlist(netlist)

    # Scan data loads of each net, and buffers and inverters that may pass scan data on
    scan_loads = {}
    passes = {}
    flop_total = 0
    spare_flops = 0
    for cell, name, pins in instances:
        # Spare flops are tied off the chains until a metal fix links one in, and then their scan data pin leaves the
        # group's tie net.
        if FLOP.search(cell) and name.startswith("spare_") and SPARE_TIE.fullmatch(pins.get("SCD") or ""):
            spare_flops += 1
        elif FLOP.search(cell):
            flop_total += 1
            scan_loads.setdefault(pins.get("SCD"), []).append((name, 1, pins.get("Q")))
        elif LATCH.search(cell):
            scan_loads.setdefault(pins.get("D"), []).append((name, 0, pins.get("Q")))
        elif BUFFER.search(cell):
            passes.setdefault(pins.get("A"), []).append((0, pins.get("X")))
        elif INVERTER.search(cell):
            passes.setdefault(pins.get("A"), []).append((1, pins.get("Y")))
    outputs = {f"scan_out[{chain}]": chain for chain in range(chain_count)}
    for port, net in alias.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if match:
            outputs[net] = int(match.group(1))

    # Next scan data pin or scan output seen from a net, through buffers and inverters
    def next_stage(net):
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, polarity, depth = pending.pop()
            if current in outputs:
                found.append(("port", 0, current, polarity, outputs[current]))
            for name, flops, output in scan_loads.get(current, []):
                found.append((name, flops, output, polarity, None))
            if depth < 32:
                for inverts, output in passes.get(current, []):
                    pending.append((output, polarity ^ inverts, depth + 1))
        return found

    # Walk each chain
    lengths = []
    inverted = []
    errors = 0
    on_chains = 0
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        length = 0
        polarity = 0
        end = None
        for _ in range(100000):
            found = next_stage(net)
            if len(found) != 1:
                print(f"scan chain {chain}: {len(found)} scan loads on {net} after {length} flops")
                break
            name, flops, net, inverts, port = found[0]
            polarity ^= inverts
            if name == "port":
                end = port
                break
            length += flops
        if end != chain:
            print(f"scan chain {chain}: does not reach scan_out[{chain}]")
            errors += 1
        lengths.append(length)
        inverted.append(polarity)
        on_chains += length
        print(f"scan chain {chain}: {length} flops{' inverted' if polarity else ''}")

    print(f"scan: {on_chains} of {flop_total} scan flops on {chain_count} chains, {spare_flops} spare flops off them")
    if on_chains != flop_total:
        errors += 1
    if errors:
        sys.exit(1)

    with open(package, "w") as out:
        out.write(f"// Written by tests/scan_chains.py from {netlist}\n")
        out.write("package scan_chains_pkg;\n")
        out.write("  localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (chain_count, ", ".join(map(str, lengths))))
        out.write("  localparam bit CHAIN_INVERTED [%d] = '{%s};\n" % (chain_count, ", ".join(map(str, inverted))))
        out.write("endpackage\n")


if __name__ == "__main__":
    main()
