"""Deliberate bad input: one cell pin moved from its net onto another net of a DEF, where no plan moves it.

usage: eco_stray_pin.py IN_DEF OUT_DEF

The nets are the first two in the NETS section with three or more cell pins and no port, spare, tie or diode pin,
so that the same damage can be made in any layout of the design. The pin moved is the last of the first net.
"""
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")


def entries(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    heads = [i for i in range(start + 1, end) if lines[i].startswith("    - ")]
    for first, after in zip(heads, heads[1:] + [end]):
        yield first, after


def connections(lines, first, after):
    """The pins of one entry as (line, match), up to the first '+' of its properties."""
    found = []
    for index in range(first, after):
        line = lines[index]
        head = line.split("+", 1)[0]
        found.extend((index, match) for match in CONNECTION.finditer(head))
        if "+" in line:
            break
    return found


def ordinary(lines, first, pins):
    name = lines[first].split()[1]
    if name.startswith("spare_") or len(pins) < 3:
        return False
    return all(match.group(1) != "PIN" and not match.group(1).startswith(("spare_", "ANTENNA"))
               for index, match in pins)


def main():
    in_path, out_path = sys.argv[1:3]
    lines = open(in_path).read().split("\n")
    chosen = []
    for first, after in entries(lines):
        pins = connections(lines, first, after)
        if ordinary(lines, first, pins):
            chosen.append((first, pins))
            if len(chosen) == 2:
                break
    if len(chosen) < 2:
        sys.exit(f"eco_stray_pin: fewer than two ordinary nets in {in_path}")

    (source_first, source_pins), (target_first, target_pins) = chosen
    index, match = source_pins[-1]
    moved = match.group(0).rstrip() + " "
    lines[index] = lines[index][:match.start()] + lines[index][match.end():]
    head = re.match(r"(    - \S+ )", lines[target_first])
    lines[target_first] = head.group(1) + moved + lines[target_first][head.end():]
    open(out_path, "w").write("\n".join(lines))
    print(f"eco_stray_pin: {match.group(1)} {match.group(2)} moved from net {lines[source_first].split()[1]} to net "
          f"{lines[target_first].split()[1]}")


main()
