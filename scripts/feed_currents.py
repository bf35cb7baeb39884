# Feed point currents

import argparse
import collections
import csv
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Sign-off lands each feed point as a square of the strap's width (0.544 um) on M7
HALF_SIDE_UM = 0.3
# Columns of each rail stand 40 um apart, with the other rail half way between
COLUMN_PITCH_UM = 20.0


class Miss(Exception):
    pass


def source_of(points, layer, x, y):
    if layer != "M7":
        return None
    for index, (_, px, py) in enumerate(points):
        if abs(x - px) <= HALF_SIDE_UM and abs(y - py) <= HALF_SIDE_UM:
            return index
    return None


def feed_currents(path, points):
    """Sum the current of every branch that leaves a feed point's square."""
    per_point = collections.defaultdict(float)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            raise Miss(f"{path} has no current column")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise Miss(f"{path}:{number}: cannot read {row}")
            try:
                first = source_of(points, row[0], float(row[1]), float(row[2]))
                second = source_of(points, row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                raise Miss(f"{path}:{number}: cannot read {row}")
            if (first is None) != (second is None):
                per_point[first if first is not None else second] += current
    return per_point


def main():
    parser = argparse.ArgumentParser(prog="feed_currents.py")
    parser.add_argument("--ir", default=os.path.join(ROOT, "build", "signoff", "borax_tse", "ir"),
                        help="folder with the drop analysis' NET.current.csv files")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "borax_tse.toml"))
    parser.add_argument("--power-mw", type=float, help="block power in the workload, else sign-off's figure")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed share between the sum and P/V")
    args = parser.parse_args()

    try:
        sources = tomllib.load(open(args.config, "rb"))["power"]["sources"]
        power = args.power_mw
        if power is None:
            report = os.path.join(os.path.dirname(os.path.normpath(args.ir)), "report.json")
            power = json.load(open(report))["figures"]["power_mw"]
        expected = power / args.volts
        print(f"feed_currents: {power:.3f} mW at {args.volts} V is {expected:.2f} mA a rail")
        for net in ("VDD", "VSS"):
            points = sources[net]
            path = os.path.join(args.ir, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise Miss(f"{path} not found")
            print(f"feed_currents: reading {path}")
            per_point = feed_currents(path, points)
            missing = len(points) - len(per_point)
            if missing:
                raise Miss(f"{missing} of the {len(points)} {net} feed points carry no current")
            columns = collections.defaultdict(list)
            for index, current in per_point.items():
                columns[int(points[index][1] // COLUMN_PITCH_UM)].append((points[index][1], current))
            total = sum(per_point.values()) * 1000.0
            print(f"{net}: {len(points)} feed points in {len(columns)} columns, {total:.2f} mA")
            print("  column x um    feed points   mA     largest point mA")
            for key in sorted(columns):
                entries = columns[key]
                low = min(x for x, _ in entries)
                high = max(x for x, _ in entries)
                column = sum(c for _, c in entries) * 1000.0
                largest = max(per_point[i] for i in per_point if int(points[i][1] // COLUMN_PITCH_UM) == key)
                print(f"  {low:6.1f} to {high:6.1f}  {len(entries):4d}  {column:8.2f}  {largest * 1000.0:8.2f}")
            if abs(total - expected) > args.tolerance * expected:
                raise Miss(f"{net} feed points carry {total:.2f} mA, not the {expected:.2f} mA of the power")
    except (Miss, KeyError, OSError, ValueError) as error:
        print(f"feed_currents: FAIL {error}")
        sys.exit(1)
    print("feed_currents: PASS")


main()
