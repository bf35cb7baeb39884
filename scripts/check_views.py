# Borax-TSE hand-off view checks

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
KEEPOUT_UM = 35.0
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CROSSING_LAYERS = {"M6", "M7"}
CLOCKS = {"clk", "ring_clk"}
RESETS = {"rst_n", "ring_rst_n"}

SUPPLIES = {"VDD", "VSS"}

# The Liberty checks are written to five decimals from the same paths, so they agree to well
# under this. Clock to output is looked up in the model's load table, which lumps the block's
# own output wire at its driver and drops that wire's resistance. On score_valid, with 4.4 fF
# of wire, this reads 3.2 ps late in run 09, so allow 5 ps. A view of the wrong corner is off
# by 100 ps or more.
CHECK_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_PS = 5.0
# Generated constraints round each port delay to 0.1 ps
SDC_TOLERANCE_PS = 0.06


class Miss(Exception):
    pass


def table(header, rows):
    widths = [len(str(h)) for h in header]
    for row in rows:
        widths = [max(w, len(str(c))) for w, c in zip(widths, row)]
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print("  ".join("-" * w for w in widths))
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))


def need(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} not found")
    return path


def port_clock(name):
    """The clock of a port, as the specification's port table gives it."""
    if name.startswith("ring_") or name in ("scan_in[7]", "scan_out[7]"):
        return "ring_clk"
    return "clk"


def interface(name):
    for prefix in ("s_axis_", "score_", "ring_", "scan_"):
        if name.startswith(prefix) and name not in CLOCKS | RESETS:
            return prefix.rstrip("_") + "_*"
    return name


# Liberty, as OpenSTA writes it

def read_liberty(path):
    lines = []
    pending = ""
    text = re.sub(r"/\*.*?\*/", "", open(need(path)).read(), flags=re.S)
    for raw in text.splitlines():
        line = raw.strip()
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        lines.append(pending + line)
        pending = ""
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if group:
            node = {"kind": group.group(1), "args": [a.strip().strip('"') for a in group.group(2).split(",") if a.strip()],
                    "attrs": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
            continue
        if line == "}":
            if len(stack) == 1:
                raise Miss(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        if simple:
            stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip('"')
            continue
        complex_attr = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if complex_attr:
            stack[-1]["attrs"][complex_attr.group(1)] = complex_attr.group(2).strip()
            continue
        raise Miss(f"{path}:{number}: cannot read '{line}'")
    if len(stack) != 1:
        raise Miss(f"{path}: a group is not closed")
    cells = [g for lib in root["groups"] for g in lib["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        raise Miss(f"{path} holds {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] != "pin":
                continue
            arcs = []
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                values = {}
                for table_group in timing["groups"]:
                    numbers = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                            table_group["attrs"].get("values", ""))]
                    index = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                          table_group["attrs"].get("index_1", ""))]
                    values[table_group["kind"]] = (index, numbers)
                arcs.append({"related": timing["attrs"].get("related_pin", ""),
                             "type": timing["attrs"].get("timing_type", ""), "values": values})
            pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction", ""),
                                    "clock": pin["attrs"].get("clock", "") == "true", "arcs": arcs}
    return pins


def lookup(index, values, load):
    if len(index) < 2:
        return values[0]
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(k for k in range(len(index) - 1) if index[k] <= load)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (load - x0) / (x1 - x0)


def arc_value(pin, kind, clock, load=0.0):
    """Largest value of the pin's arcs of one kind to one clock, or None."""
    found = None
    for arc in pin["arcs"]:
        if arc["type"] != kind or arc["related"] != clock:
            continue
        for table_kind, (index, numbers) in arc["values"].items():
            if table_kind.endswith("_transition") or not numbers:
                continue
            value = lookup(index, numbers, load)
            found = value if found is None else max(found, value)
    return found


# LEF

def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    layers = set()
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(need(path)), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "", "rects": []}
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif head == "END" and section == "obs":
            section = None
        elif head == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif head == "LAYER" and section:
            layer = words[1]
            layers.add(layer)
        elif head == "RECT" and section:
            try:
                box = tuple(float(v) for v in words[1:5])
            except ValueError:
                raise Miss(f"{path}:{number}: cannot read '{raw.strip()}'")
            if section == "pin":
                pins[pin]["rects"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif head == "MACRO":
            continue
    if size is None:
        raise Miss(f"{path} has no SIZE")
    return size, pins, obstructions, layers


def overlaps(a, b, margin=1e-4):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


# RTL ports

def rtl_ports(args):
    if args.ports_json:
        data = json.load(open(need(args.ports_json)))
    else:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        platform = os.path.join(ROOT, "build", "platform", "asap7_m7", "lib", "NLDM")
        libraries = [os.path.join(platform, f"{name}.lib") for name in design["macros"]]
        libraries.append(os.path.join(platform, "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"))
        for library in libraries:
            need(library)
        if shutil.which("yosys") is None:
            raise Miss("yosys not found")
        out = os.path.join(args.views, "work", "rtl_ports.json")
        os.makedirs(os.path.dirname(out), exist_ok=True)
        files = " ".join(os.path.join(ROOT, f) for f in design["files"])
        script = (f"read_liberty -lib {' '.join(libraries)}; read_slang --top {design['top']} {files}; "
                  f"select {design['top']}; write_json -selected {out}")
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(out):
            raise Miss(f"yosys could not read the RTL: {result.stdout[-500:]}")
        data = json.load(open(out))["modules"][design["top"]]["ports"]
    ports = {}
    for name, port in data.items():
        width = len(port["bits"])
        direction = port["direction"].upper()
        if width == 1:
            ports[name] = direction
        else:
            offset = port.get("offset", 0)
            for bit in range(offset, offset + width):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Miss("the RTL has no ports")
    return ports


def check_ports(args):
    ports = rtl_ports(args)
    print(f"{len(ports)} port bits in the RTL")
    misses = []
    _, pins, _, _ = read_lef(os.path.join(args.views, "borax_tse.lef"))
    for name, direction in ports.items():
        if name not in pins:
            misses.append(f"LEF has no pin {name}")
        elif pins[name]["direction"] != direction:
            misses.append(f"LEF pin {name} is {pins[name]['direction']}, the RTL {direction}")
    extra = [name for name in pins if name not in ports and pins[name]["use"] not in ("POWER", "GROUND")]
    misses.extend(f"LEF pin {name} is not in the RTL" for name in extra)
    rows = []
    for corner in args.corners:
        lib = read_liberty(os.path.join(args.views, f"borax_tse_{corner}.lib"))
        counts = {"setup": 0, "hold": 0, "output": 0, "clock": 0}
        for name, direction in ports.items():
            pin = lib.get(name)
            if pin is None:
                misses.append(f"{corner} Liberty has no pin {name}")
                continue
            if pin["direction"].upper() != direction:
                misses.append(f"{corner} Liberty pin {name} is {pin['direction']}")
            clock = port_clock(name)
            if name in CLOCKS:
                kinds = {arc["type"] for arc in pin["arcs"]}
                if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    misses.append(f"{corner} Liberty clock {name} lacks its clock tree paths")
                counts["clock"] += 1
            elif direction == "INPUT":
                if arc_value(pin, "setup_rising", clock) is None:
                    misses.append(f"{corner} Liberty has no setup arc from {name} to {clock}")
                else:
                    counts["setup"] += 1
                # Resets keep no hold check, since their removal is made safe by the synchronizers
                if name not in RESETS:
                    if arc_value(pin, "hold_rising", clock) is None:
                        misses.append(f"{corner} Liberty has no hold arc from {name} to {clock}")
                    else:
                        counts["hold"] += 1
            else:
                if arc_value(pin, "rising_edge", clock) is None:
                    misses.append(f"{corner} Liberty has no arc from {clock} to {name}")
                else:
                    counts["output"] += 1
        rows.append((corner, counts["clock"], counts["setup"], counts["hold"], counts["output"]))
    table(["corner", "clocks", "setup arcs", "hold arcs", "output arcs"], rows)
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} ports lack a pin or an arc")
    print(f"Every port has its LEF pin and its arcs in the {', '.join(c.upper() for c in args.corners)} Liberty")


# Abstract

def check_lef(args):
    lef = os.path.join(args.views, "borax_tse.lef")
    (width, height), pins, obstructions, layers = read_lef(lef)
    misses = []
    keepout = (width - args.keepout, height - args.keepout, width, height)

    # No layer above M7
    above = sorted(layers & FORBIDDEN_LAYERS)
    if above:
        misses.append(f"shapes on {', '.join(above)}")

    # Obstructions on M1 to M7, open in the keep-out below M6
    for layer in ROUTING_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            misses.append(f"no obstruction on {layer}")
            continue
        inside = [box for box in boxes if overlaps(box, keepout)]
        if layer in CROSSING_LAYERS and not inside:
            misses.append(f"{layer} is not obstructed over the keep-out, where the straps cross it")
        if layer not in CROSSING_LAYERS and inside:
            misses.append(f"{layer} obstruction {inside[0]} reaches into the keep-out")
    for layer, boxes in obstructions.items():
        if layer not in ROUTING_LAYERS and layer not in CROSSING_LAYERS:
            inside = [box for box in boxes if overlaps(box, keepout)]
            if inside:
                misses.append(f"{layer} obstruction reaches into the keep-out")

    # Signal pins on their edges
    rules = [
        ("s_axis_", "west edge", lambda b: b[0] == 0.0),
        ("score_", "south edge", lambda b: b[1] == 0.0),
        ("ring_", "north edge, west of the keep-out", lambda b: b[3] == height and b[2] <= keepout[0]),
        ("scan_", "north edge, west of the keep-out", lambda b: b[3] == height and b[2] <= keepout[0]),
        ("clk", "north edge, west of the keep-out", lambda b: b[3] == height and b[2] <= keepout[0]),
        ("rst_n", "north edge, west of the keep-out", lambda b: b[3] == height and b[2] <= keepout[0]),
    ]
    rows = []
    for prefix, side, rule in rules:
        names = [name for name in pins if name.startswith(prefix) and pins[name]["use"] == "SIGNAL"]
        wrong = []
        spans = []
        for name in names:
            boxes = [box for _, box in pins[name]["rects"]]
            if not boxes or not all(rule(box) for box in boxes):
                wrong.append(name)
            spans.extend(boxes)
            if any(box[2] > keepout[0] and box[3] > keepout[1] for box in boxes):
                wrong.append(f"{name} (in the keep-out)")
        span = "-"
        if spans:
            axis = 1 if side.startswith("west") else 0
            low = min(b[axis] for b in spans)
            high = max(b[axis + 2] for b in spans)
            span = f"{'y' if axis else 'x'} {low:.1f} to {high:.1f}"
        rows.append((prefix + ("*" if prefix.endswith("_") else ""), side, len(names), span, len(wrong)))
        if not names:
            misses.append(f"no {prefix} pins")
        if wrong:
            misses.append(f"{len(wrong)} {prefix} pins off the {side}, such as {wrong[0]}")
    for name, pin in pins.items():
        for layer, _ in pin["rects"]:
            if layer not in ROUTING_LAYERS:
                misses.append(f"pin {name} has a shape on {layer}")
    table(["pins", "edge", "count", "span um", "off"], rows)

    # Supply pins on the M7 straps, over every feed point
    config = tomllib.load(open(need(args.config), "rb"))
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        misses.append(f"{args.config} gives no feed points")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no {net} pin of use {use}")
            continue
        if {layer for layer, _ in pin["rects"]} != {"M7"}:
            misses.append(f"{net} pin is not on M7 alone")
        points = sources.get(net, [])
        off = [p for p in points if not any(layer == p[0] and box[0] <= p[1] <= box[2] and box[1] <= p[2] <= box[3]
                                            for layer, box in pin["rects"])]
        print(f"{net}: {len(pin['rects'])} M7 straps, {len(points) - len(off)} of {len(points)} feed points on them")
        if not points:
            misses.append(f"no feed points for {net}")
        if off:
            misses.append(f"{len(off)} {net} feed points off its pins, such as {off[0]}")
    print(f"Block {width} x {height} um, keep-out x {keepout[0]:.3f} to {width}, y {keepout[1]:.3f} to {height}")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} abstract problems")
    print("Pins lie on their edges, nothing is above M7, and the keep-out is open on M1 to M5")


# Timing of the Liberty views

def read_port_timing(path):
    arrivals = {}
    ports = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "arrival" and len(words) == 3:
            arrivals[words[1]] = float(words[2])
        elif words[0] == "port" and len(words) == 5:
            ports[words[1]] = {"direction": words[2], "max": float(words[3]), "min": float(words[4])}
        else:
            raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arrivals or not ports:
        raise Miss(f"{path} lacks arrivals or ports")
    return arrivals, ports


def read_limits(path):
    limits = tomllib.load(open(need(path), "rb"))
    timing = limits.get("timing", {})
    clocks = {}
    for entry in timing.get("clock", []):
        for name in entry["name"]:
            for mode in entry.get("modes", MODES):
                clocks.setdefault((name, mode), (entry["period_ns"] * 1000.0,
                                                 [value * 1000.0 for value in entry["uncertainty_ns"]]))
    budgets = [entry for entry in timing.get("port", []) if "input_ns" in entry or "output_ns" in entry]
    if not clocks or not budgets:
        raise Miss(f"{path} has no clocks or port budgets")
    return clocks, budgets


def budget(budgets, name, mode, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in budgets:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode in entry.get("modes", MODES) and key in entry and \
                any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return [value * 1000.0 for value in entry[key]]
    return None


def check_timing(args):
    clocks, budgets = read_limits(args.limits)
    load = args.load
    misses = []
    agreement = []
    outside = []
    signoff = {}
    for corner in args.corners:
        for mode in args.modes:
            _, signoff[(corner, mode)] = read_port_timing(
                os.path.join(args.views, "timing", f"signoff_{mode}_{corner}.txt"))
        lib = read_liberty(os.path.join(args.views, f"borax_tse_{corner}.lib"))
        arrivals, routed = read_port_timing(os.path.join(args.views, "timing", f"model_{corner}.txt"))
        worst = {}
        for name, port in routed.items():
            pin = lib.get(name)
            clock = port_clock(name)
            # The resets are bounded by set_max_delay and scan_en by a multicycle path, which a
            # check arc cannot state, so only their arcs' presence is checked (under ports)
            if pin is None or name in RESETS | SUPPLIES or name == "scan_en":
                continue
            period, (hold_margin, setup_margin) = clocks[(clock, "func")]
            if port["direction"] == "input":
                pairs = [("setup", arc_value(pin, "setup_rising", clock), period - setup_margin - port["max"],
                          CHECK_TOLERANCE_PS),
                         ("hold", arc_value(pin, "hold_rising", clock), -port["min"] - hold_margin,
                          CHECK_TOLERANCE_PS)]
            else:
                pairs = [("clock to output", arc_value(pin, "rising_edge", clock, load),
                          period - setup_margin - port["max"], OUTPUT_TOLERANCE_PS)]
            for kind, model, block, tolerance in pairs:
                if model is None:
                    misses.append(f"{corner} {name} has no {kind} arc")
                    continue
                difference = model - block
                group = (interface(name), kind)
                if group not in worst or abs(difference) > abs(worst[group][2]):
                    worst[group] = (model, block, difference, name)
                if abs(difference) > tolerance:
                    misses.append(f"{corner} {name} {kind}: Liberty {model:.2f} ps, routed block {block:.2f} ps")

                # The outside's share in each mode with a budget, from the Liberty alone
                for mode in args.modes:
                    limit = budget(budgets, name, mode, port["direction"])
                    if limit is None:
                        continue
                    mode_period, (mode_hold, mode_setup) = clocks[(clock, mode)]
                    mean = arrivals[clock]
                    if kind == "setup":
                        slack = mode_period - mode_setup - mean - limit[1] - model
                    elif kind == "hold":
                        slack = mean + limit[0] - model - mode_hold
                    else:
                        slack = mode_period + mean - limit[1] - model - mode_setup
                    reference = signoff[(corner, mode)].get(name, {}).get("min" if kind == "hold" else "max")
                    outside.append((corner, mode, interface(name), kind, slack, name, reference))
        for (group, kind), (model, block, difference, name) in sorted(worst.items()):
            agreement.append((corner.upper(), group, kind, f"{model:.2f}", f"{block:.2f}", f"{difference:+.2f}", name))
    print("Liberty against the routed block at the same corner, without port drivers or derates")
    table(["corner", "ports", "check", "Liberty ps", "routed ps", "difference", "worst port"], agreement)
    print(f"Tolerance {CHECK_TOLERANCE_PS} ps on checks, {OUTPUT_TOLERANCE_PS} ps on clock to output at {load} fF")
    print()

    # Report the slack that the views leave at each budget
    # A view that leaves the chip less than the budget is a miss of the view, whatever sign-off says
    rows = []
    keys = sorted({entry[:4] for entry in outside}, key=lambda key: (CORNERS.index(key[0]), key[1:]))
    for key in keys:
        slack, name, reference = min((entry[4], entry[5], entry[6]) for entry in outside if entry[:4] == key)
        shown = "-" if reference is None or abs(reference) == float("inf") else f"{reference:.1f}"
        rows.append((key[0].upper(), key[1], key[2], key[3], f"{slack:.1f}", shown, name))
        if slack < 0:
            misses.append(f"{key[0]} {key[1]} {name} {key[3]}: the Liberty leaves {slack:.1f} ps at the budget")
    print("Slack at the budgets as the Liberty states it, from the mean clock arrival, beside sign-off's")
    print("slack of the same port (with 5% derates and the BUFx4 port drivers)")
    table(["corner", "mode", "ports", "check", "Liberty slack ps", "sign-off slack ps", "worst port"], rows)
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} Liberty figures disagree with the routed block or miss a budget")
    print("Every Liberty view agrees with the routed block at its corner and leaves every budget")


# Hand-off constraints

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")


def sdc_ports(text_ports, variables):
    if text_ports.startswith("$"):
        return variables.get(text_ports[1:], [])
    text = text_ports.strip()
    if not (text.startswith("[get_ports ") and text.endswith("]")):
        return []
    return text[len("[get_ports "):-1].strip().strip("{}").split()


def check_sdc(args):
    _, budgets = read_limits(args.limits)
    misses = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.views, f"borax_tse_{mode}_{corner}.sdc")
            arrivals, _ = read_port_timing(os.path.join(args.views, "timing", f"signoff_{mode}_{corner}.txt"))
            lines = open(need(path)).read().splitlines()
            if not lines or not lines[0].startswith("#") or "Generated by" not in "\n".join(lines[:3]):
                misses.append(f"{path} does not say that it is generated")
            variables = {}
            checked = 0
            for number, line in enumerate(lines, 1):
                text = line.strip()
                where = f"{os.path.basename(path)}:{number}"
                if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|SIGNOFF_MODE|\{\*\}|^source\b", text):
                    misses.append(f"{where}: needs the sign-off tool or the flow ('{text}')")
                match = re.match(r"^set (\w+) (\[get_ports .*\])$", text)
                if match:
                    variables[match.group(1)] = sdc_ports(match.group(2), variables)
                if text.startswith(EXCEPTIONS):
                    above = lines[number - 2].strip() if number > 1 else ""
                    if not above.startswith("#"):
                        misses.append(f"{where}: exception without a reason above it ('{text}')")
                if not text.startswith(("set_input_delay", "set_output_delay")):
                    continue
                match = re.match(r"^(set_input_delay|set_output_delay) (.*?) (\$\w+|\[get_ports .*\])$", text)
                if not match:
                    misses.append(f"{where}: cannot read '{text}'")
                    continue
                command, options, target = match.groups()
                words = options.split()
                if "-clock" not in words:
                    misses.append(f"{where}: port delay without a clock")
                    continue
                clock = words[words.index("-clock") + 1]
                numbers = [w for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                if len(numbers) != 1:
                    misses.append(f"{where}: port delay is not one number ('{text}')")
                    continue
                value = float(numbers[0])
                bound = 1 if "-max" in words else 0
                direction = "input" if command == "set_input_delay" else "output"
                patterns = sdc_ports(target, variables)
                if not patterns:
                    misses.append(f"{where}: cannot resolve the ports of '{text}'")
                for pattern in patterns:
                    name = pattern.replace("[*]", "[0]")
                    limit = budget(budgets, name, mode, direction)
                    if limit is None:
                        continue
                    mean = arrivals[clock]
                    stated = value - mean if direction == "input" else value + mean
                    checked += 1
                    if abs(stated - limit[bound]) > SDC_TOLERANCE_PS:
                        misses.append(f"{where}: {pattern} {'max' if bound else 'min'} {direction} delay is "
                                      f"{stated:.2f} ps past the mean arrival, budget {limit[bound]:.1f}")
            rows.append((mode, corner.upper(), checked, f"{arrivals.get('clk', 0):.1f}",
                         f"{arrivals.get('ring_clk', 0):.1f}"))
    table(["mode", "corner", "budgeted delays", "clk arrival ps", "ring_clk arrival ps"], rows)
    misses.extend(read_back(args))
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} constraint problems")
    print("Every hand-off SDC is plain SDC, gives each exception a reason and states the budgets in numbers")


def corner_libraries(corner):
    """The corner's Liberty files as the platform lists them, for each flavour that the flow uses."""
    platform = os.path.join(ROOT, "build", "platform", "asap7_m7")
    text = open(need(os.path.join(platform, "config.mk"))).read().replace("\\\n", " ")
    key = {"ss": "WC", "tt": "TC", "ff": "BC"}[corner]
    match = re.search(rf"^export {key}_NLDM_LIB_FILES_T\s*=\s*(.*)$", text, re.M)
    if not match:
        raise Miss(f"the platform lists no {key}_NLDM_LIB_FILES_T")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = [need(os.path.join(folder, f"{name}.lib")) for name in design["macros"]]
    for template in match.group(1).split():
        for flavour in ("L", "R", "SL"):
            libraries.append(need(os.path.join(folder, os.path.basename(template).replace("PLACEHOLDER", flavour))))
    return libraries


def read_back(args):
    """Read each hand-off SDC into OpenSTA on the hand-off netlist, as the chip would."""
    if shutil.which("sta") is None:
        raise Miss("sta not found")
    netlist = need(os.path.join(args.views, "borax_tse.v"))
    work = os.path.join(args.views, "work", "read_back")
    os.makedirs(work, exist_ok=True)
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            libraries = [] if args.no_libraries else corner_libraries(corner)
            script = os.path.join(work, f"{mode}_{corner}.tcl")
            with open(script, "w") as handle:
                for library in libraries:
                    handle.write(f"read_liberty {library}\n")
                handle.write(f"read_verilog {netlist}\nlink_design borax_tse\nputs \"read_back: sdc\"\n")
                handle.write(f"read_sdc {os.path.join(args.views, f'borax_tse_{mode}_{corner}.sdc')}\n")
                handle.write("puts \"read_back: done\"\n")
            log = open(os.path.join(work, f"{mode}_{corner}.log"), "w")
            jobs.append((mode, corner, log, subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script],
                                                             stdout=log, stderr=subprocess.STDOUT)))
            while sum(job[3].poll() is None for job in jobs) >= args.threads:
                time.sleep(1)
    misses = []
    for mode, corner, log, process in jobs:
        process.wait(timeout=900)
        log.close()
        text = open(log.name).read()
        after = text.split("read_back: sdc", 1)[1] if "read_back: sdc" in text else ""
        problems = [line for line in after.splitlines() if re.match(r"^(\[?WARNING|\[?ERROR|Warning|Error)", line)]
        if process.returncode != 0 or "read_back: done" not in after:
            misses.append(f"OpenSTA could not read borax_tse_{mode}_{corner}.sdc, see {log.name}")
        for line in problems[:3]:
            misses.append(f"borax_tse_{mode}_{corner}.sdc in OpenSTA: {line.strip()}")
        print(f"OpenSTA read borax_tse_{mode}_{corner}.sdc on the netlist with {len(problems)} warnings")
    return misses


# Bad inputs

def selftest(args):
    cases = os.path.join(ROOT, "tests", "cases", "views")
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    def case(name, edits):
        """Copy the good views into work/name, then apply (file, old, new) text edits."""
        folder = os.path.join(work, name)
        shutil.copytree(good_source, folder)
        for file, old, new in edits:
            path = os.path.join(folder, file)
            text = open(path).read()
            if old not in text:
                raise Miss(f"case {name}: '{old}' not found in {file}")
            open(path, "w").write(text.replace(old, new, 1))
        return folder

    print(f"Building the cases in {work}")
    good_source = os.path.join(work, "source")
    result = subprocess.run([sys.executable, os.path.join(cases, "make_cases.py"), good_source],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise Miss("could not build the good case")
    good = case("good", [])
    lef_cases = {
        "pin_missing": ("borax_tse.lef", "  PIN score_valid\n", "  PIN score_valid_renamed\n"),
        "pin_on_east": ("borax_tse.lef", "RECT  0 120 0.084 120.024 ;", "RECT  319.92 120.0 320.004 120.024 ;"),
        "above_m7": ("borax_tse.lef", "    LAYER M7 ;\n     RECT  0 0 320.004 267.03 ;",
                     "    LAYER M7 ;\n     RECT  0 0 320.004 267.03 ;\n    LAYER M8 ;\n     RECT  0 0 320.004 267.03 ;"),
        "keepout_blocked": ("borax_tse.lef", "    LAYER M3 ;\n     RECT  0 0 320.004 232.03 ;",
                            "    LAYER M3 ;\n     RECT  0 0 320.004 267.03 ;"),
        "feed_off_strap": ("borax_tse.lef", "RECT  40.808 1.071 41.352 265.959 ;", "RECT  42.808 1.071 43.352 265.959 ;"),
    }
    for name, edit in lef_cases.items():
        case(name, [edit])
    case("arc_missing", [("borax_tse_ff.lib", "timing_type : setup_rising;", "timing_type : removed_check;")])
    case("slow_in_fast", [("borax_tse_ff.lib", 'values("-12.50000");', 'values("31.20000");')])
    case("sdc_tool", [("borax_tse_func_ss.sdc", "set_input_delay -clock clk -max 851.0 [get_ports s_axis_tvalid]",
                       "source /opt/signoff/sdc.tcl\nset_input_delay -clock clk -max 851.0 [get_ports s_axis_tvalid]")])
    case("sdc_reason", [("borax_tse_func_ss.sdc", "# Its removal is made safe by the synchronizer, so it keeps no hold check.\n", "")])
    case("sdc_port_unknown", [("borax_tse_func_ss.sdc", "[get_ports score_ready]", "[get_ports score_ready_renamed]")])
    case("sdc_budget", [("borax_tse_func_ss.sdc", "-max 851.0 [get_ports s_axis_tvalid]", "-max 831.0 [get_ports s_axis_tvalid]")])
    case("timing_unread", [("timing/model_ss.txt", "arrival clk", "arrival of clk")])
    case("budget_missed", [("timing/model_ff.txt", "arrival clk 270.000", "arrival clk 10.000")])

    ports = os.path.join(cases, "ports.json")
    config = os.path.join(cases, "feedpoints.toml")
    scope = ["--corners", "ss", "ff", "--modes", "func"]
    runs = [
        (["ports", "--views", good, "--ports-json", ports], None),
        (["ports", "--views", os.path.join(work, "pin_missing"), "--ports-json", ports], "LEF has no pin score_valid"),
        (["ports", "--views", os.path.join(work, "arc_missing"), "--ports-json", ports], "no setup arc"),
        (["lef", "--views", good, "--config", config], None),
        (["lef", "--views", os.path.join(work, "pin_on_east"), "--config", config], "off the west edge"),
        (["lef", "--views", os.path.join(work, "above_m7"), "--config", config], "shapes on M8"),
        (["lef", "--views", os.path.join(work, "keepout_blocked"), "--config", config], "reaches into the keep-out"),
        (["lef", "--views", os.path.join(work, "feed_off_strap"), "--config", config], "feed points off its pins"),
        (["lef", "--views", os.path.join(work, "missing"), "--config", config], "not found"),
        (["timing", "--views", good], None),
        (["timing", "--views", os.path.join(work, "slow_in_fast")], "disagree with the routed block"),
        (["timing", "--views", os.path.join(work, "timing_unread")], "cannot read"),
        (["timing", "--views", os.path.join(work, "budget_missed")], "leaves -9.0 ps at the budget"),
        (["sdc", "--views", good, "--no-libraries"], None),
        (["sdc", "--views", os.path.join(work, "sdc_port_unknown"), "--no-libraries"], "in OpenSTA"),
        (["sdc", "--views", os.path.join(work, "sdc_tool"), "--no-libraries"], "needs the sign-off tool"),
        (["sdc", "--views", os.path.join(work, "sdc_reason"), "--no-libraries"], "exception without a reason"),
        (["sdc", "--views", os.path.join(work, "sdc_budget"), "--no-libraries"], "budget 400.0"),
    ]
    failures = 0
    for command, expected in runs:
        result = subprocess.run([sys.executable, os.path.abspath(__file__)] + command + scope, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=300)
        if expected is None:
            good_run = result.returncode == 0
            verdict = "passed as expected" if good_run else "FAILED, expected a pass"
        else:
            good_run = result.returncode == 1 and expected in result.stdout
            verdict = "failed as expected" if good_run else "DID NOT FAIL as expected"
        label = " ".join(os.path.basename(part) if os.sep in part else part for part in command[:3])
        print(f"{label:40s} {verdict}")
        if not good_run:
            failures += 1
            print(result.stdout[-2000:])
    if failures:
        raise Miss(f"{failures} self-test runs went wrong")
    print("Every view check passed its good case and failed its bad cases")


def main():
    parser = argparse.ArgumentParser(prog="check_views.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("ports", "lef", "timing", "sdc", "all"):
        command = commands.add_parser(name)
        command.add_argument("--views", default=os.path.join(ROOT, "build", "handoff"))
        command.add_argument("--ports-json", help="port list in Yosys JSON form, in place of the RTL")
        command.add_argument("--config", default=os.path.join(ROOT, "signoff", "borax_tse.toml"))
        command.add_argument("--limits", default=os.path.join(ROOT, "signoff", "borax_tse.limits.toml"))
        command.add_argument("--keepout", type=float, default=KEEPOUT_UM)
        command.add_argument("--load", type=float, default=10.0, help="output load in fF")
        command.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
        command.add_argument("--threads", type=int, default=3)
        command.add_argument("--no-libraries", action="store_true", help="read the SDC without the kit's Liberty")
        command.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    command = commands.add_parser("selftest")
    command.add_argument("--work", default=os.path.join(ROOT, "build", "check_views_selftest"))
    args = parser.parse_args()
    checks = {"ports": [check_ports], "lef": [check_lef], "timing": [check_timing], "sdc": [check_sdc],
              "all": [check_ports, check_lef, check_timing, check_sdc], "selftest": [selftest]}
    failed = False
    for check in checks[args.command]:
        name = check.__name__.replace("check_", "")
        print(f"check_views {name}")
        try:
            check(args)
            print(f"PASS {name}")
        except Miss as miss:
            print(f"FAIL {name}: {miss}")
            failed = True
        except Exception as error:
            print(f"FAIL {name}: could not run ({type(error).__name__}: {error})")
            sys.exit(2)
        print()
    sys.exit(1 if failed else 0)


main()
