# Early and late timing views

import argparse
import os
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
SIMPLE = re.compile(r"^(\s*)(\w+)(\s*):\s*(.*?)\s*;?\s*$")
NUMBERS = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CHECKS = {"setup_rising": ("rise", "setup"), "setup_falling": ("fall", "setup"),
          "hold_rising": ("rise", "hold"), "hold_falling": ("fall", "hold")}
TREE_PATHS = {"min_clock_tree_path", "max_clock_tree_path"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
SLEWS = {"rise_transition", "fall_transition"}


class Refused(Exception):
    pass


def read_measures(path):
    measures = {"die": None, "insertion": {}, "check": {}, "load": {}, "output": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "die" and len(words) == 3:
                measures["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "insertion" and len(words) == 3:
                measures["insertion"][words[1]] = float(words[2])
            elif words[0] == "check" and len(words) == 7:
                port, clock, edge, kind, transition, value = words[1:]
                measures["check"].setdefault((port, clock, edge, kind), {})[transition] = float(value)
            elif words[0] == "load" and len(words) == 3:
                measures["load"][words[1]] = float(words[2])
            elif words[0] == "output" and len(words) == 6:
                port, clock, side, transition, value = words[1:]
                measures["output"].setdefault((port, clock, side), {})[transition] = float(value)
            else:
                raise ValueError
        except ValueError:
            raise Refused(f"{path}:{number}: cannot read '{line.strip()}'")
    if measures["die"] is None or not measures["insertion"]:
        raise Refused(f"{path} gives no die size or no clock insertion")
    return measures


def interpolate(index, values, load):
    """Linear in the table, and extended past its ends, as a timer reads a load table."""
    if len(index) != len(values) or len(index) < 2:
        raise Refused("a load table has fewer than two points or unequal axes")
    lower = 0
    while lower < len(index) - 2 and load > index[lower + 1]:
        lower += 1
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (load - x0) / (x1 - x0)


def values_line(indent, values):
    return f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'


class View:
    def __init__(self, lines, measures, side, name, comment):
        self.lines = lines
        self.measures = measures
        self.side = side
        self.name = name
        self.comment = comment
        self.used = set()
        self.changes = {}
        self.dropped = []

    def note(self, kind, old, new):
        change = new - old
        if kind not in self.changes or abs(change) > abs(self.changes[kind]):
            self.changes[kind] = change

    # Each timing group is taken whole, so that an arc without a measure can be left out
    def timing(self, pin, group):
        attributes = {}
        for line in group[1:]:
            match = SIMPLE.match(line)
            if match and not GROUP.match(line):
                attributes[match.group(2)] = match.group(4).strip('"')
        kind = attributes.get("timing_type", "")
        related = attributes.get("related_pin", "")
        if kind in CHECKS:
            edge, check = CHECKS[kind]
            key = (pin, related, edge, check)
            if key not in self.measures["check"]:
                raise Refused(f"the model has a {kind} arc from {pin} to {related} that was not measured")
            self.used.add(("check", key))
            return self.tables(group, lambda table, index, values: self.check(key, table, values))
        if kind == "rising_edge":
            key = (pin, related, self.side)
            if key not in self.measures["output"]:
                self.dropped.append(f"{related} to {pin}")
                return []
            if pin not in self.measures["load"]:
                raise Refused(f"no load was measured at {pin}")
            self.used.add(("output", key))
            return self.tables(group, lambda table, index, values: self.output(key, table, index, values))
        if kind in TREE_PATHS:
            if pin not in self.measures["insertion"]:
                raise Refused(f"no insertion was measured for clock {pin}")
            self.used.add(("insertion", pin))
            return self.tables(group, lambda table, index, values: self.insertion(pin, table, values))
        raise Refused(f"the model's {kind or 'untyped'} arc at {pin} has no rule here")

    def tables(self, group, replace):
        out = []
        table = None
        index = []
        for line in group:
            match = GROUP.match(line)
            if match and match.group(1) != "timing":
                table = match.group(1)
                index = []
            elif line.strip().startswith("index_1("):
                index = [float(value) for value in NUMBERS.findall(line.split("(", 1)[1])]
            elif line.strip().startswith("values("):
                values = [float(value) for value in NUMBERS.findall(line.split("(", 1)[1])]
                new = replace(table, index, values)
                if new is not None:
                    line = values_line(line[:len(line) - len(line.lstrip())], new)
            out.append(line)
        return out

    def check(self, key, table, values):
        if table not in CONSTRAINTS or len(values) != 1:
            raise Refused(f"the check from {key[0]} holds a {table} table that is not a scalar constraint")
        transition = CONSTRAINTS[table]
        if transition not in self.measures["check"][key]:
            raise Refused(f"no {transition} {key[3]} margin was measured from {key[0]} to {key[1]}")
        self.used.add(("check", key, transition))
        value = self.measures["check"][key][transition]
        self.note(f"{key[3]} margin", values[0], value)
        return [value]

    def output(self, key, table, index, values):
        if table in SLEWS:
            return None
        if table not in DELAYS:
            raise Refused(f"the arc to {key[0]} holds a {table} table")
        transition = DELAYS[table]
        if transition not in self.measures["output"][key]:
            raise Refused(f"no {key[2]} {transition} arrival was measured at {key[0]}")
        self.used.add(("output", key, transition))
        # Move the table so that it gives the measured arrival at the load that the block was timed with,
        # and keep its slope, which is the output driver's
        at_load = interpolate(index, values, self.measures["load"][key[0]])
        arrival = self.measures["output"][key][transition]
        self.note(f"{key[2]} clock to output", at_load, arrival)
        return [value + arrival - at_load for value in values]

    def insertion(self, clock, table, values):
        if table not in DELAYS or len(values) != 1:
            raise Refused(f"the clock tree path of {clock} holds a {table} table")
        self.note("clock tree path", values[0], self.measures["insertion"][clock])
        return [self.measures["insertion"][clock]]

    def write(self, path):
        width, height = self.measures["die"]
        out = []
        pin = None
        direction = None
        group = None
        depth = 0
        for number, line in enumerate(self.lines, 1):
            line = line.rstrip()
            if group is not None:
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    out.extend(self.timing(pin, group))
                    group = None
                continue
            match = GROUP.match(line)
            if match and match.group(1) == "library":
                line = f"library ({self.name}) {{"
            elif match and match.group(1) == "pin":
                pin = match.group(2).strip().strip('"')
            elif match and match.group(1) == "timing":
                group = [line]
                depth = 1
                continue
            simple = SIMPLE.match(line)
            if simple and not match:
                indent, name, space, value = simple.groups()
                if name == "comment":
                    value = f'"{self.comment}"'
                elif name == "area":
                    value = f"{width * height:.3f}"
                elif name == "direction":
                    direction = value
                elif name == "capacitance" and direction == "output":
                    # write_timing_model gives an output the block's own wire, which the measured
                    # arrivals already hold, and a timer would add it to the chip's net
                    value = f"{0.0:.4f}"
                line = f"{indent}{name}{space}: {value};"
            out.append(line)
        if group is not None:
            raise Refused("the model ends inside a timing group")

        # Refuse any line that a strict reader would not take
        for number, line in enumerate(out, 1):
            text = line.strip()
            if text and not (text.endswith(("{", "}", ";")) or text.startswith(("/*", "*"))):
                raise Refused(f"line {number} of the view would be '{text}', which ends without a semicolon")

        # Every measure must have found its arc
        wanted = {("check", key) for key in self.measures["check"]}
        wanted |= {("check", key, transition) for key, values in self.measures["check"].items() for transition in values}
        wanted |= {("output", key) for key in self.measures["output"] if key[2] == self.side}
        wanted |= {("output", key, transition) for key, values in self.measures["output"].items()
                   if key[2] == self.side for transition in values}
        wanted |= {("insertion", clock) for clock in self.measures["insertion"]}
        missing = sorted(wanted - self.used)
        if missing:
            raise Refused(f"{len(missing)} measures have no arc in the model, such as {missing[0]}")

        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(prog="timing_view.py")
    parser.add_argument("--model", required=True, help="the Liberty that write_timing_model wrote")
    parser.add_argument("--measures", required=True, help="the session's measures under the sign-off derates")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    args = parser.parse_args()

    try:
        measures = read_measures(args.measures)
        lines = open(args.model).read().splitlines()
        for side, path in (("early", args.early), ("late", args.late)):
            name = os.path.splitext(os.path.basename(path))[0]
            comment = (f"Generated by make views (flow/handoff/views.tcl and flow/handoff/timing_view.py) from the routed block. "
                       f"{side.capitalize()} view of the {args.mode} mode at {args.corner.upper()}: checks, and the "
                       f"{'earliest' if side == 'early' else 'latest'} clock to output, under the block's on-chip derates, "
                       f"so the instance takes no derate of its own. Do not edit.")
            view = View(lines, measures, side, name, comment)
            view.write(path)
            changes = ", ".join(f"{kind} {change:+.1f} ps" for kind, change in sorted(view.changes.items()))
            print(f"timing_view: wrote {path} (largest change from the model without derates: {changes})")
            if view.dropped:
                print(f"timing_view: {len(view.dropped)} output arcs left out, with no constrained path in {args.mode}, "
                      f"such as {view.dropped[0]}")
    except (Refused, OSError) as error:
        print(f"timing_view: FAIL {error}")
        sys.exit(1)


main()
