"""Endpoints whose setup and hold margins are both small, from a sign-off run's timing tables.

tight_endpoints.py TIMING_DIR SETUP_NS HOLD_NS

TIMING_DIR is the timing folder of one sign-off run (build/signoff/NAME/timing), which holds MODE/CORNER/sta.tsv.
For every register, clock gate, latch or port endpoint the report takes its worst setup slack (setup, recovery, clock
gating setup, latch setup, output setup) and its worst hold slack (hold, removal, clock gating hold, output hold)
over all modes and corners, and lists the
endpoints where the first is below SETUP_NS and the second below HOLD_NS. Such an endpoint leaves a repair of one
check no room that does not cost the other. It is a report, not a check: it fails only when a table is missing,
empty or holds a slack line that it cannot read.
"""

import math
import os
import sys

SETUP_CHECKS = {("max", "setup"), ("max", "recovery"), ("max", "output setup"), ("max", "clock gating setup"),
                ("max", "latch setup")}
HOLD_CHECKS = {("min", "hold"), ("min", "removal"), ("min", "output hold"), ("min", "clock gating hold")}


class ReadError(Exception):
    pass


def read_tables(timing_dir):
    setup = {}
    hold = {}
    tables = 0
    for mode in sorted(os.listdir(timing_dir)):
        mode_dir = os.path.join(timing_dir, mode)
        if not os.path.isdir(mode_dir):
            continue
        for corner in sorted(os.listdir(mode_dir)):
            path = os.path.join(mode_dir, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise ReadError(f"{path}: missing")
            tables += 1
            slacks = 0
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) < 6:
                        raise ReadError(f"{path}:{number}: slack line not understood")
                    kind = (fields[1], fields[2])
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        raise ReadError(f"{path}:{number}: slack is not a number: {fields[4]}")
                    if not math.isfinite(slack):
                        raise ReadError(f"{path}:{number}: slack is not finite")
                    endpoint = fields[5]
                    where = f"{mode} {corner}"
                    if kind in SETUP_CHECKS:
                        table = setup
                    elif kind in HOLD_CHECKS:
                        table = hold
                    else:
                        raise ReadError(f"{path}:{number}: unknown check {fields[1]} {fields[2]}")
                    if endpoint not in table or slack < table[endpoint][0]:
                        table[endpoint] = (slack, where)
                    slacks += 1
            if slacks == 0:
                raise ReadError(f"{path}: no slack lines")
    if tables == 0:
        raise ReadError(f"{timing_dir}: no timing tables")
    return tables, setup, hold


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    timing_dir = argv[1]
    try:
        setup_ns = float(argv[2])
        hold_ns = float(argv[3])
        tables, setup, hold = read_tables(timing_dir)
    except (ReadError, ValueError, OSError) as error:
        print(f"tight_endpoints: FAIL: {error}")
        return 1
    both = sorted((endpoint for endpoint in setup if endpoint in hold
                   and setup[endpoint][0] < setup_ns and hold[endpoint][0] < hold_ns),
                  key=lambda endpoint: setup[endpoint][0])
    print(f"tight_endpoints: {tables} tables of {timing_dir}: {len(setup)} endpoints with setup, {len(hold)} with "
          f"hold, {sum(1 for e in setup if e in hold)} with both")
    print(f"tight_endpoints: {len(both)} endpoints with setup under {setup_ns:.3f} ns and hold under {hold_ns:.3f} ns")
    for endpoint in both:
        print(f"  {endpoint}: setup {setup[endpoint][0]:+.3f} ns ({setup[endpoint][1]}), "
              f"hold {hold[endpoint][0]:+.3f} ns ({hold[endpoint][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
