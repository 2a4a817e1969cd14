"""Slack at each endpoint of a changed path, the base layout beside the change.

usage: paths_table.py ALLOWANCE_NS LABEL BASE_TABLE CHANGED_TABLE ...   (LABEL BASE CHANGED repeated)

For setup (a label ending in .max) the loss of slack at each endpoint is set against the fix allowance; a new
endpoint has no loss to give. The table is a report: sign-off judges the slack itself.
"""
import sys


def read(path):
    table = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"paths_table: unparsed line in {path}: {line.rstrip()}")
        table[words[0]] = None if words[1] == "-" else float(words[1])
    return table


def main():
    allowance = float(sys.argv[1])
    rest = sys.argv[2:]
    over = []
    for label, base_path, changed_path in zip(rest[0::3], rest[1::3], rest[2::3]):
        base, changed = read(base_path), read(changed_path)
        setup = label.endswith(".max")
        print(f"== {label}: endpoint, slack in the base layout, slack with the change, change (ns)")
        worst = None
        for endpoint in sorted(changed, key=lambda name: (changed[name] is None, changed[name])):
            after = changed[endpoint]
            before = base.get(endpoint)
            if after is None:
                continue
            loss = None if before is None else before - after
            mark = ""
            if setup and loss is not None and loss > allowance:
                mark = f"  over the {allowance} ns allowance"
                over.append((label, endpoint, loss))
            shown_before = "new" if before is None else f"{before:.3f}"
            shown_loss = "" if loss is None else f"{-loss:+.3f}"
            print(f"{endpoint:70s} {shown_before:>8s} {after:8.3f} {shown_loss:>8s}{mark}")
            worst = after if worst is None else min(worst, after)
        print(f"worst slack with the change: {worst:.3f} ns" if worst is not None else "no endpoint timed")
    for label, endpoint, loss in over:
        print(f"over the allowance: {label} {endpoint} loses {loss:.3f} ns")
    if not over:
        print(f"every changed setup path loses at most {allowance} ns")


main()
