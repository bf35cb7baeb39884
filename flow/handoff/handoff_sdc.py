# Hand-off constraints

import argparse
import os
import re
import sys

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(\S+)\s+(.*)$")
MODE_BRANCH = re.compile(r"^if \{(!?)\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\s*$")
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class Refused(Exception):
    pass


def read_arrivals(path):
    """Read the 'arrival CLOCK PS' and 'reference CLOCK EARLY LATE PIN' lines of a port timing report."""
    arrivals = {}
    references = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] not in ("arrival", "reference"):
            continue
        try:
            if words[0] == "arrival" and len(words) == 3:
                arrivals[words[1]] = float(words[2])
            elif words[0] == "reference" and len(words) == 5:
                references[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise Refused(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arrivals or set(references) != set(arrivals):
        raise Refused(f"{path} lacks a mean arrival or a reference arrival of some clock")
    return arrivals, references


def pick_branches(lines):
    """Keep the body of each SIGNOFF_MODE branch that sign-off takes, without its indent."""
    kept = []
    index = 0
    while index < len(lines):
        match = MODE_BRANCH.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        taken = match.group(1) == ""
        depth = 1
        index += 1
        body = []
        while index < len(lines) and depth > 0:
            line = lines[index]
            depth += line.count("{") - line.count("}")
            if depth > 0:
                body.append(line)
            index += 1
        if depth != 0:
            raise Refused("a SIGNOFF_MODE branch has no closing brace")
        if "else" in lines[index - 1]:
            raise Refused("a SIGNOFF_MODE branch has an else arm, which this script does not resolve")
        if taken:
            kept.extend(line[4:] if line.startswith("    ") else line for line in body)
    return kept


def drop_orphan_comments(lines):
    kept = lines[:1]
    group = []
    for line in lines[1:] + [""]:
        if line.lstrip().startswith("#"):
            group.append(line)
            continue
        if line.strip() or not group:
            kept.extend(group)
        group = []
        if line.strip() or (kept and kept[-1].strip()):
            kept.append(line)
    return kept[:-1] if kept and not kept[-1].strip() else kept


def convert(text, arrivals, references, zero_delays, drop_drivers):
    lines = pick_branches(text.splitlines())
    sides = {}
    out = []
    for line in lines:
        if SIGNOFF_SOURCE.match(line):
            continue
        match = ARRIVAL_SET.match(line)
        if match:
            name, clock = match.groups()
            if not zero_delays and clock not in arrivals:
                raise Refused(f"no mean arrival given for clock {clock}")
            sides[name] = clock
            continue
        if drop_drivers and line.strip().startswith("set_driving_cell"):
            continue
        match = PORT_DELAY.match(line)
        if match:
            indent, command, side, bound, value, rest = match.groups()
            if side not in sides:
                raise Refused(f"'{line.strip()}' uses ${side}, which no at_mean_arrival sets")
            clock = sides[side]
            budget = float(value)
            if zero_delays:
                words = [command, "-clock", clock] + ([bound] if bound else []) + ["0.0", rest]
                out.append(indent + " ".join(words))
                continue
            early, late = references[clock]
            for each in ([bound] if bound else ["-max", "-min"]):
                reference = late if each == "-max" else early
                number = budget + reference if command == "set_input_delay" else budget - reference
                out.append(indent + " ".join([command, "-clock", clock, each, f"{number:.1f}", rest]))
            continue
        out.append(line)

    # Drop comments left without a command below them
    out = drop_orphan_comments(out)

    # Refuse anything that still needs the sign-off tool or the flow's environment
    for line in out:
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|SIGNOFF_MODE|\{\*\}", line):
            raise Refused(f"'{line.strip()}' is left unresolved")
    return out


def main():
    parser = argparse.ArgumentParser(prog="handoff_sdc.py")
    parser.add_argument("--sdc", required=True, help="the project's constraints of one mode")
    parser.add_argument("--arrivals", help="port timing report with the mean clock arrivals in ps")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="store_true",
                        help="constraints for the timing model: no driving cells, port delays at 0")
    args = parser.parse_args()
    if not args.model and not args.arrivals:
        parser.error("--arrivals is needed unless --model is given")

    try:
        arrivals, references = read_arrivals(args.arrivals) if args.arrivals else ({}, {})
        text = open(args.sdc).read()
        lines = convert(text, arrivals, references, zero_delays=args.model, drop_drivers=args.model)
    except (Refused, OSError) as error:
        print(f"handoff_sdc: FAIL {error}")
        sys.exit(1)

    # Put the provenance under the title
    corner = CORNER_NAMES[args.corner]
    source = os.path.relpath(os.path.abspath(args.sdc), ROOT)
    title = lines[0] if lines and lines[0].startswith("#") else "# Borax-TSE constraints"
    body = lines[1:] if lines and lines[0].startswith("#") else lines
    clocks = ", ".join(f"{clock} {references[clock][0]:.1f} and {references[clock][1]:.1f} ps"
                       for clock in sorted(references))
    if args.model:
        header = [f"{title}, for the {corner} timing model",
                  f"# Generated by flow/handoff/handoff_sdc.py from {source}. Do not edit.",
                  "# Port delays are 0 against the clock edge and no port has a driving cell, because the chip adds its own.",
                  "# The derates stay, since the model's arcs are measured under them."]
    else:
        header = [f"{title}, {corner} corner",
                  f"# Generated by flow/handoff/handoff_sdc.py from {source} and the routed block. Do not edit.",
                  f"# Port budgets count from the clock arrival at the register nearest the mean at {corner},",
                  f"# early and late under the derates ({clocks}).",
                  "# Each -max delay counts from the late arrival and each -min delay from the early one,",
                  "# added to input delays and taken from output delays."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    print(f"handoff_sdc: wrote {args.out}")


main()
