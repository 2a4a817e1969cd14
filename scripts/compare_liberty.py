"""Compares two releases' Liberty models table by table, for the integration notes.

usage: compare_liberty.py OLD_DIR NEW_DIR

Reads every lib/*.lib of OLD_DIR and the model of the same name in NEW_DIR (hand-off folders such as build/handoff
and build/eco/handoff), takes the numbers of every values(...) table in file order, and prints for each model how
many numbers it compared, how many differ and the largest difference in the library's time unit. Two models whose
tables do not line up (another count of numbers) are reported as such, and the script then exits with 1, as it
does when a model is missing on either side.
"""
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;")


def numbers(path):
    text = path.read_text()
    return [float(n) for block in VALUES.findall(text) for n in NUMBER.findall(block)]


def main():
    old_dir, new_dir = (pathlib.Path(arg) / "lib" for arg in sys.argv[1:3])
    old_models = sorted(old_dir.glob("*.lib"))
    new_names = sorted(p.name for p in new_dir.glob("*.lib"))
    status = 0
    if not old_models:
        print(f"compare_liberty: no model in {old_dir}")
        return 1
    for name in sorted(set(new_names) - {p.name for p in old_models}):
        print(f"{name}: only in {new_dir}")
        status = 1
    for old in old_models:
        new = new_dir / old.name
        if not new.exists():
            print(f"{old.name}: only in {old_dir}")
            status = 1
            continue
        a, b = numbers(old), numbers(new)
        if not a or len(a) != len(b):
            print(f"{old.name}: tables do not line up ({len(a)} and {len(b)} numbers)")
            status = 1
            continue
        diffs = [abs(x - y) for x, y in zip(a, b)]
        changed = sum(1 for d in diffs if d > 0)
        print(f"{old.name}: {len(a)} numbers, {changed} differ, largest difference {max(diffs):.4f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
