#!/usr/bin/env python3
"""Difference of two instance power tables, by group of cells.

Reads two tables of instance power (instance, cell, internal, switching, leakage and total in
watts, tab separated, as the sign-off power run writes them in power/instances.tsv) and prints,
for each group of the instances that both have, the difference of the second minus the first in
mW, and the power of the instances that only the second has. Groups: the write data registers
(wdata_q), the other registers, buffers, inverters and the rest.

Usage: instance_power_diff.py BEFORE.tsv AFTER.tsv
"""
import sys

FIELDS = ("internal", "switching", "leakage", "total")


def read_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            sys.exit(f"instance_power_diff: FAIL: {path} has no instance power header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"instance_power_diff: FAIL: {path} line {number} has {len(fields)} fields")
            table[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    if not table:
        sys.exit(f"instance_power_diff: FAIL: {path} lists no instance")
    return table


def group_of(name, cell):
    if cell.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC")):
        return "wdata_q registers" if "wdata_q" in name else "other registers"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    return "everything else"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = read_table(sys.argv[1])
    after = read_table(sys.argv[2])
    sums = {}
    counts = {}
    for name, (cell, values) in before.items():
        if name not in after:
            continue
        group = group_of(name, cell)
        difference = sums.setdefault(group, [0.0] * 4)
        for index, value in enumerate(after[name][1]):
            difference[index] += value - values[index]
        counts[group] = counts.get(group, 0) + 1
    added = [0.0] * 4
    added_count = 0
    for name, (cell, values) in after.items():
        if name not in before:
            added_count += 1
            for index, value in enumerate(values):
                added[index] += value
    print(f"{'group':<20}{'instances':>10}" + "".join(f"{field:>11}" for field in FIELDS) + "   (mW)")
    for group in sorted(sums):
        print(f"{group:<20}{counts[group]:>10}" + "".join(f"{1e3 * value:>+11.4f}" for value in sums[group]))
    print(f"{'only in the second':<20}{added_count:>10}" + "".join(f"{1e3 * value:>+11.4f}" for value in added))
    removed = sum(1 for name in before if name not in after)
    print(f"instances only in the first: {removed}")


if __name__ == "__main__":
    main()
