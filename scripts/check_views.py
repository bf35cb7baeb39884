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
from fractions import Fraction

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

VIEW_KINDS = ("early", "late")

# The Liberty checks are written to five decimals from the same paths, so they agree to well
# under this. Clock to output is looked up in the model's load table, which lumps the block's
# own output wire at its driver and drops that wire's resistance. On score_valid, with 4.4 fF
# of wire, this reads 3.2 ps late in run 09, so allow 5 ps. A view of the wrong corner is off
# by 100 ps or more.
CHECK_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_PS = 5.0
INSERTION_TOLERANCE_PS = 0.5
# A model written without the port drivers misses their slew inside the block (a slower first
# stage on data, a later tree on the clock), the RC of the port nets and the derate on the driver.
# Timed flat on run 15's routed block with and without the drivers, these put exact views up to
# 8.5 ps from sign-off at SS (s_axis_tuser[12] setup, ring outputs 7.3 ps) and 6.9 ps at FF.
WRAPPER_TOLERANCE_PS = 10.0
AREA_TOLERANCE_UM2 = 0.01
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


# Liberty

LIBERTY_GROUP = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
LIBERTY_SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^";:]+?)\s*(;?)$')
LIBERTY_COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*(;?)$")


def liberty_statements(path):
    """(line number, statement) of a Liberty file, without comments, continued lines joined."""
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    pending = ""
    start = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        yield start, pending + line
        pending = ""
    if pending:
        raise Miss(f"{path}:{start}: a continued line runs past the end of the file")


def table_numbers(path, group, key):
    text = group["attrs"].get(key)
    if text is None:
        return []
    rows = re.findall(r'"([^"]*)"', text)
    if not rows:
        raise Miss(f"{path}:{group['line']}: {key} of {group['kind']} has no quoted numbers")
    numbers = []
    for row in rows:
        for word in row.split(","):
            try:
                numbers.append(float(word))
            except ValueError:
                raise Miss(f"{path}:{group['line']}: {key} of {group['kind']} holds '{word.strip()}'")
    return numbers


def read_liberty(path):
    """Library name, cell name, area and pins of a one-cell Liberty file, read strictly."""
    root = {"kind": "file", "args": [], "attrs": {}, "groups": [], "line": 0}
    stack = [root]
    for number, line in liberty_statements(path):
        if not line:
            continue
        group = LIBERTY_GROUP.match(line)
        if group:
            node = {"kind": group.group(1), "args": [a.strip().strip('"') for a in group.group(2).split(",") if a.strip()],
                    "attrs": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(node)
            stack.append(node)
            continue
        if line == "}":
            if len(stack) == 1:
                raise Miss(f"{path}:{number}: unbalanced brace, no group is open")
            stack.pop()
            continue
        simple = LIBERTY_SIMPLE.match(line)
        attribute = simple or LIBERTY_COMPLEX.match(line)
        if not attribute:
            raise Miss(f"{path}:{number}: cannot read '{line}'")
        if not attribute.group(3):
            kind = "simple" if simple else "complex"
            raise Miss(f"{path}:{number}: {kind} attribute without its semicolon ('{line}')")
        value = attribute.group(2).strip()
        stack[-1]["attrs"][attribute.group(1)] = value.strip('"') if simple else value
    if len(stack) != 1:
        raise Miss(f"{path}: unbalanced brace, group {stack[-1]['kind']} of line {stack[-1]['line']} is never closed")

    # One library with one cell
    if len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library" or root["attrs"]:
        raise Miss(f"{path} is not one library group")
    library = root["groups"][0]
    templates = {group["args"][0]: group["attrs"].get("variable_1", "") for group in library["groups"]
                 if group["kind"].endswith("_template") and group["args"]}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Miss(f"{path} holds {len(cells)} cells, one expected")
    cell = cells[0]
    area = cell["attrs"].get("area")
    if area is not None:
        try:
            area = float(area)
        except ValueError:
            raise Miss(f"{path}:{cell['line']}: cell area '{area}' is not a number")

    # Pins, bus members included, with their timing groups
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type" and group["args"]:
            try:
                types[group["args"][0]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
            except (KeyError, ValueError):
                raise Miss(f"{path}:{group['line']}: type {group['args'][0]} has no bit_from and bit_to")
    pins = {}
    buses = {}
    for group in cell["groups"]:
        if group["kind"] == "bus":
            bus_type = group["attrs"].get("bus_type", "")
            if bus_type not in types:
                raise Miss(f"{path}:{group['line']}: bus {group['args'][0]} has no type")
            buses[group["args"][0]] = types[bus_type]
            members = [(pin, group) for pin in group["groups"] if pin["kind"] == "pin"]
        elif group["kind"] == "pin":
            members = [(group, None)]
        else:
            continue
        for pin, bus in members:
            name = pin["args"][0] if pin["args"] else ""
            if bus is not None and name.isdigit():
                name = f"{bus['args'][0]}[{name}]"
            direction = pin["attrs"].get("direction") or (bus["attrs"].get("direction", "") if bus else "")
            arcs = []
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                tables = {}
                for table_group in timing["groups"]:
                    if "index_2" in table_group["attrs"]:
                        raise Miss(f"{path}:{table_group['line']}: {table_group['kind']} is a two-dimensional table, "
                                   "which this check does not read")
                    template = table_group["args"][0] if table_group["args"] else "scalar"
                    tables[table_group["kind"]] = {"variable": templates.get(template, ""),
                                                   "index": table_numbers(path, table_group, "index_1"),
                                                   "values": table_numbers(path, table_group, "values"),
                                                   "line": table_group["line"]}
                arcs.append({"related": timing["attrs"].get("related_pin", ""),
                             "type": timing["attrs"].get("timing_type", "combinational"), "tables": tables})
            pins[name] = {"direction": direction, "clock": pin["attrs"].get("clock", "") == "true", "arcs": arcs}
    return {"library": library["args"][0] if library["args"] else "", "cell": cell["args"][0] if cell["args"] else "",
            "area": area, "pins": pins, "buses": buses}


def lookup(path, table, load):
    index, values = table["index"], table["values"]
    if not index:
        if len(values) != 1:
            raise Miss(f"{path}:{table['line']}: table without index holds {len(values)} values")
        return values[0]
    if len(values) != len(index) or len(index) < 2:
        raise Miss(f"{path}:{table['line']}: {len(values)} values against an index of {len(index)}")
    if table["variable"] != "total_output_net_capacitance":
        raise Miss(f"{path}:{table['line']}: table against '{table['variable']}', not output load")
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(k for k in range(len(index) - 1) if index[k] <= load)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (load - x0) / (x1 - x0)


def arc_value(view, name, kind, clock, load=0.0, pick=max, tables=None):
    """Largest (or with pick=min, smallest) value of a pin's arcs of one kind to one clock, or None."""
    pin = view["pins"].get(name)
    if pin is None:
        return None
    found = []
    for arc in pin["arcs"]:
        if arc["type"] != kind or (clock is not None and arc["related"] != clock):
            continue
        for table_kind, table in arc["tables"].items():
            if table_kind.endswith("_transition") or not table["values"] or (tables and table_kind not in tables):
                continue
            found.append(lookup(view["path"], table, load))
    return pick(found) if found else None


def read_view(args, mode, corner, kind):
    path = os.path.join(args.views, f"borax_tse_{mode}_{corner}_{kind}.lib")
    view = read_liberty(path)
    view["path"] = path
    return view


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
        elif head == "POLYGON" and section:
            raise Miss(f"{path}:{number}: cannot read polygons, '{raw.strip()}'")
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
        out = os.path.join(args.work or os.path.join(args.views, "work"), "rtl_ports.json")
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
    (width, height), pins, _, _ = read_lef(os.path.join(args.views, "borax_tse.lef"))
    footprint = width * height
    for name, direction in ports.items():
        if name not in pins:
            misses.append(f"LEF has no pin {name}")
        elif pins[name]["direction"] != direction:
            misses.append(f"LEF pin {name} is {pins[name]['direction']}, the RTL {direction}")
    extra = [name for name in pins if name not in ports and pins[name]["use"] not in ("POWER", "GROUND")]
    misses.extend(f"LEF pin {name} is not in the RTL" for name in extra)

    # Each view's name, cell and area, then a pin and its arcs for every port
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for kind in VIEW_KINDS:
                view = read_view(args, mode, corner, kind)
                label = os.path.basename(view["path"])
                if view["library"] != label[:-len(".lib")]:
                    misses.append(f"{label} names its library {view['library']}, not after its file")
                if view["cell"] != "borax_tse":
                    misses.append(f"{label} holds cell {view['cell']}, not borax_tse")
                if view["area"] is None:
                    misses.append(f"{label} gives no cell area")
                elif abs(view["area"] - footprint) > AREA_TOLERANCE_UM2:
                    misses.append(f"{label} gives a cell area of {view['area']} um2, and the LEF footprint is "
                                  f"{width} x {height} um = {footprint:.3f} um2")
                counts = {"setup": 0, "hold": 0, "output": 0, "clock": 0}
                for name, direction in ports.items():
                    pin = view["pins"].get(name)
                    if pin is None:
                        misses.append(f"{label} has no pin {name}")
                        continue
                    if pin["direction"].upper() != direction:
                        misses.append(f"{label} pin {name} is {pin['direction']}")

                    # Sign-off holds scan_en at 0 in func and sets the other scan ports false there, so the
                    # func views may leave the scan ports without arcs. The timing check holds them to the block.
                    if mode == "func" and name.startswith("scan_"):
                        continue
                    if name in CLOCKS:
                        kinds = {arc["type"] for arc in pin["arcs"]}
                        if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                            misses.append(f"{label} clock {name} lacks its clock tree paths")
                        counts["clock"] += 1
                    elif direction == "INPUT":
                        # scan_en selects the scan flops of both clocks in shift
                        clocks = sorted(CLOCKS) if name == "scan_en" else [port_clock(name)]
                        for clock in clocks:
                            if arc_value(view, name, "setup_rising", clock) is None:
                                misses.append(f"{label} has no setup arc from {name} to {clock}")
                            else:
                                counts["setup"] += 1
                            # Resets keep no hold check, since their removal is made safe by the synchronizers
                            if name in RESETS:
                                continue
                            if arc_value(view, name, "hold_rising", clock) is None:
                                misses.append(f"{label} has no hold arc from {name} to {clock}")
                            else:
                                counts["hold"] += 1
                    elif arc_value(view, name, "rising_edge", port_clock(name)) is None:
                        misses.append(f"{label} has no arc from {port_clock(name)} to {name}")
                    else:
                        counts["output"] += 1
                extra = [name for name in view["pins"] if name not in ports and name not in SUPPLIES]
                misses.extend(f"{label} pin {name} is not in the RTL" for name in extra)
                area = "-" if view["area"] is None else f"{view['area']:.3f}"
                rows.append((mode, corner.upper(), kind, counts["clock"], counts["setup"], counts["hold"],
                             counts["output"], area))
    table(["mode", "corner", "view", "clocks", "setup arcs", "hold arcs", "output arcs", "area um2"], rows)
    print(f"LEF footprint {width} x {height} um = {footprint:.3f} um2")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} problems with the views' names, areas, pins or arcs")
    print("Every view is named after its file, has the LEF's area, and every port has its LEF pin and its arcs")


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

    # Pins clear of the obstructions on their layer
    # Every obstruction is wider than 0.033 um, and M4 to M7 ask 0.072 um from such metal to any shape.
    clearance = 0.072
    covered = []
    crowded = []
    for name, pin in pins.items():
        for layer, box in pin["rects"]:
            grown = (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
            for obstruction in obstructions.get(layer, []):
                if overlaps(obstruction, box):
                    covered.append(f"{name} on {layer} under {obstruction}")
                elif overlaps(obstruction, grown):
                    crowded.append(f"{name} on {layer} near {obstruction}")
    if covered:
        misses.append(f"{len(covered)} pin shapes lie under an obstruction of their layer, such as {covered[0]}")
    if crowded:
        misses.append(f"{len(crowded)} pin shapes have an obstruction within {clearance} um, such as {crowded[0]}")
    shapes = sum(len(pin["rects"]) for pin in pins.values())
    print(f"{shapes} pin shapes, {len(covered)} under an obstruction, {len(crowded)} within {clearance} um of one")

    # Clock pins
    for name in sorted(CLOCKS):
        if name not in pins:
            misses.append(f"no pin {name}")
        elif pins[name]["use"] != "CLOCK":
            misses.append(f"{name} is USE {pins[name]['use']}, expected CLOCK")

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
        names = [name for name in pins if name.startswith(prefix) and pins[name]["use"] in ("SIGNAL", "CLOCK")]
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
    print("Pins lie on their edges clear of the obstructions, the clocks are USE CLOCK, nothing is above M7, "
          "and the keep-out is open on M1 to M5")


# Timing of the Liberty views

def read_port_timing(path):
    arrivals = {}
    trees = {}
    ports = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "arrival" and len(words) == 3:
                arrivals[words[1]] = float(words[2])
            elif words[0] == "tree" and len(words) == 4:
                trees[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "reference" and len(words) == 5:
                float(words[2]), float(words[3])
            elif words[0] == "port" and len(words) == 5:
                ports[words[1]] = {"direction": words[2], "max": float(words[3]), "min": float(words[4])}
            else:
                raise ValueError(line)
        except ValueError:
            raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arrivals or not ports:
        raise Miss(f"{path} lacks arrivals or ports")
    return arrivals, ports, trees


def read_references(path):
    """Early and late derated clock arrival at each clock's reference register, from a sign-off timing report."""
    references = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if words[:1] == ["reference"]:
            try:
                references[words[1]] = (float(words[2]), float(words[3]))
            except (ValueError, IndexError):
                raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    if not references:
        raise Miss(f"{path} gives no reference arrival")
    return references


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


def port_drive(path):
    """Driving cell and load of every port, as the limits give them."""
    for entry in tomllib.load(open(need(path), "rb")).get("timing", {}).get("port", []):
        if entry["name"] in ("*", ["*"]) and "driver" in entry and "load_ff" in entry:
            return entry["driver"], float(entry["load_ff"])
    raise Miss(f"{path} gives no driver and load for every port")


def budget(budgets, name, mode, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in budgets:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode in entry.get("modes", MODES) and key in entry and \
                any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return [value * 1000.0 for value in entry[key]]
    return None


def keep_worst(worst, key, view_figure, block_figure, name):
    difference = view_figure - block_figure
    if key not in worst or abs(difference) > abs(worst[key][2]):
        worst[key] = (view_figure, block_figure, difference, name)


def show(value):
    return f"{value:.2f}" if abs(value) != float("inf") else "INF"


def views_against_block(args, clocks, mode, corner, views, misses, worst, insertion):
    """Hold both views to the routed block's own port timing under the model's constraints."""
    arrivals, routed, trees = read_port_timing(os.path.join(args.views, "timing", f"model_{mode}_{corner}.txt"))
    where = f"{mode} {corner}"

    # Clock insertion at the mean register arrival
    for clock in sorted(CLOCKS):
        if clock not in arrivals:
            misses.append(f"model_{mode}_{corner}.txt gives no arrival of {clock}")
            continue
        figures = []
        for kind in VIEW_KINDS:
            for tree in ("min_clock_tree_path", "max_clock_tree_path"):
                # Every register takes the rising edge, so only the rise table counts
                value = arc_value(views[kind], clock, tree, None, tables=("cell_rise",))
                if value is None:
                    misses.append(f"{where} {kind} view: {clock} has no {tree}")
                    figures.append("-")
                    continue
                figures.append(f"{value:.2f}")
                if abs(value - arrivals[clock]) > INSERTION_TOLERANCE_PS:
                    misses.append(f"{where} {kind} view: {clock} {tree} is {value:.2f} ps, "
                                  f"the mean register arrival {arrivals[clock]:.2f} ps")
        spread = " to ".join(f"{value:.1f}" for value in trees[clock]) if clock in trees else "-"
        insertion.append((mode, corner.upper(), clock, f"{arrivals[clock]:.2f}", *figures, spread))

    # Same checks in both views
    checks = {}
    for kind in VIEW_KINDS:
        for name, pin in views[kind]["pins"].items():
            for arc in pin["arcs"]:
                if arc["type"].startswith(("setup_", "hold_", "recovery_", "removal_")):
                    checks.setdefault((name, arc["type"], arc["related"]), {})[kind] = \
                        arc_value(views[kind], name, arc["type"], arc["related"])
    for (name, kind, clock), values in sorted(checks.items()):
        if len(values) != len(VIEW_KINDS):
            misses.append(f"{where}: only the {', '.join(values)} view has the {kind} arc from {name} to {clock}")
        elif max(values.values()) - min(values.values()) > CHECK_TOLERANCE_PS:
            misses.append(f"{where} {name} {kind} to {clock}: early view {values['early']:.2f} ps, "
                          f"late view {values['late']:.2f} ps")

    # Checks and clock to output against the routed block
    for name, port in routed.items():
        if name in RESETS | SUPPLIES or port["direction"] not in ("input", "output"):
            continue
        # scan_en is held at 0 in func. In shift both clocks have the same period, so either one sets the bound.
        if name == "scan_en" and mode == "func":
            continue
        related = sorted(CLOCKS) if name == "scan_en" else [port_clock(name)]
        period, (hold_margin, setup_margin) = clocks[(related[0], mode)]
        if port["direction"] == "input":
            pairs = [("setup", "late", "setup_rising", max, period - setup_margin - port["max"], CHECK_TOLERANCE_PS),
                     ("hold", "early", "hold_rising", max, -port["min"] - hold_margin, CHECK_TOLERANCE_PS)]
        else:
            pairs = [("latest clock to output", "late", "rising_edge", max, period - setup_margin - port["max"],
                      OUTPUT_TOLERANCE_PS),
                     ("earliest clock to output", "early", "rising_edge", min, port["min"] + hold_margin,
                      OUTPUT_TOLERANCE_PS)]
        for check, kind, arc_kind, pick, block, tolerance in pairs:
            values = [arc_value(views[kind], name, arc_kind, clock, args.load, pick) for clock in related]
            values = [value for value in values if value is not None]
            if abs(block) == float("inf"):
                if values:
                    misses.append(f"{where} {name} {check}: the {kind} view has an arc, the routed block times no path")
                continue
            if not values:
                misses.append(f"{where} {kind} view: {name} has no {check} arc")
                continue
            figure = pick(values)
            keep_worst(worst, (corner, interface(name), port["direction"], check), figure, block, f"{mode} {name}")
            if abs(figure - block) > tolerance:
                misses.append(f"{where} {name} {check}: {kind} view {figure:.2f} ps, routed block {block:.2f} ps")


def wrapper_netlist(view, path):
    """One instance of the model, every port wired through, as a chip would hold it."""
    ports = {}
    for name, pin in view["pins"].items():
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match or pin["direction"] not in ("input", "output"):
            raise Miss(f"{view['path']}: cannot wire pin {name} ({pin['direction']}) into a netlist")
        if match.group(2) is not None and match.group(1) not in view["buses"]:
            raise Miss(f"{view['path']}: pin {name} is not in a bus")
        ports.setdefault(match.group(1), pin["direction"])
    lines = ["// Wrapper of the borax_tse timing model", "// Generated by scripts/check_views.py. Do not edit.",
             f"module borax_tse_top ({', '.join(ports)});"]

    # Declare each bus in the model's own bit order, since it is wired by position
    for name, direction in ports.items():
        width = "[{}:{}] ".format(*view["buses"][name]) if name in view["buses"] else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  borax_tse u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# The hand-off SDC's exceptions name the block's inner registers, which a model does not have
WRAPPER_WARNINGS = re.compile(r"instance '.*' not found|no valid objects specified for")


def time_in_wrapper(args, work):
    """Time the early and late views of each mode and corner in a chip netlist with the hand-off SDC."""
    if shutil.which("sta") is None:
        raise Miss("sta not found")
    os.makedirs(work, exist_ok=True)
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(work, f"{mode}_{corner}")
            views = {kind: need(os.path.join(args.views, f"borax_tse_{mode}_{corner}_{kind}.lib")) for kind in VIEW_KINDS}
            sdc = need(os.path.join(args.views, f"borax_tse_{mode}_{corner}.sdc"))
            wrapper_netlist(read_view(args, mode, corner, "late"), stem + ".v")
            libraries = [] if args.no_libraries else corner_libraries(corner)
            if args.driver_library:
                libraries.append(need(args.driver_library))
            lines = [f"read_liberty {library}" for library in libraries]

            # OpenSTA links the instance to the first view and takes the other's timing groups by cell,
            # pin and group name. It drops a group that it cannot match, with a warning.
            lines += ['puts "wrapper: views"', f"read_liberty -min {views['early']}", f"read_liberty -max {views['late']}",
                      f"read_verilog {stem}.v", "link_design borax_tse_top", f"read_sdc {sdc}"]

            # Reset the SDC's derates to 1.0. In flat timing they derate the block's own cells, and the
            # views already carry them, so the model's arcs must not be derated a second time.
            lines += [f"set_timing_derate -{kind} -{side} 1.0" for kind in ("cell_delay", "net_delay")
                      for side in ("early", "late")]

            # Propagate the clocks, so that the clock ports' drivers count, as at sign-off
            lines += ["set_propagated_clock [all_clocks]", f"set report [open {stem}.txt w]",
                      "foreach port [get_ports *] {",
                      "    puts $report [format \"port %s %s %s %s\" [get_full_name $port] [get_property $port direction] "
                      "[get_property $port slack_max] [get_property $port slack_min]]",
                      "}", "close $report", 'puts "wrapper: done"']
            open(stem + ".tcl", "w").write("\n".join(lines) + "\n")
            if os.path.exists(stem + ".txt"):
                os.remove(stem + ".txt")
            log = open(stem + ".log", "w")
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", stem + ".tcl"]
            jobs.append((mode, corner, stem, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
            while sum(job[4].poll() is None for job in jobs) >= args.threads:
                time.sleep(0.2)

    # Read each session's port slacks
    results = {}
    misses = []
    for mode, corner, stem, log, process in jobs:
        process.wait(timeout=900)
        log.close()
        text = open(stem + ".log").read()
        after = text.split("wrapper: views", 1)[1] if "wrapper: views" in text else ""
        warnings = [line.strip() for line in after.splitlines()
                    if re.match(r"^(\[?WARNING|\[?ERROR|Warning|Error)", line)]
        inner = [line for line in warnings if WRAPPER_WARNINGS.search(line)]
        if process.returncode != 0 or "wrapper: done" not in after or not os.path.isfile(stem + ".txt"):
            raise Miss(f"OpenSTA could not time the {mode} {corner} views in the wrapper, see {stem}.log")
        for line in [line for line in warnings if line not in inner][:3]:
            misses.append(f"{mode} {corner} wrapper: {line}")
        print(f"OpenSTA timed the {mode} {corner} views in the wrapper, with {len(inner)} warnings on the "
              f"SDC's inner cells and {len(warnings) - len(inner)} others")
        ports = {}
        for number, line in enumerate(open(stem + ".txt"), 1):
            words = line.split()
            if len(words) != 5 or words[0] != "port":
                raise Miss(f"{stem}.txt:{number}: cannot read '{line.strip()}'")
            ports[words[1]] = {"direction": words[2], "max": float(words[3]), "min": float(words[4])}
        results[(mode, corner)] = ports
    return results, misses


def check_timing(args):
    clocks, _ = read_limits(args.limits)
    misses = []
    worst = {}
    insertion = []
    for mode in args.modes:
        for corner in args.corners:
            views = {kind: read_view(args, mode, corner, kind) for kind in VIEW_KINDS}
            views_against_block(args, clocks, mode, corner, views, misses, worst, insertion)
    print("Clock tree paths of the views against the mean register arrival of the routed block (ps)")
    table(["mode", "corner", "clock", "mean arrival", "early min", "early max", "late min", "late max",
           "registers"], insertion)
    print()
    rows = [(corner.upper(), group, direction, check, f"{view:.2f}", show(block), f"{difference:+.2f}", name)
            for (corner, group, direction, check), (view, block, difference, name) in
            sorted(worst.items(), key=lambda item: (CORNERS.index(item[0][0]), item[0][1:]))]
    print("Views against the routed block at the same corner and mode, under the model's constraints")
    table(["corner", "ports", "direction", "check", "view ps", "routed ps", "difference", "worst port"], rows)
    print(f"Tolerance {CHECK_TOLERANCE_PS} ps on checks, {OUTPUT_TOLERANCE_PS} ps on clock to output at {args.load} fF, "
          f"{INSERTION_TOLERANCE_PS} ps on insertion")
    print()

    # Time the views as the chip will, and hold their port slack to sign-off's
    block_misses = len(misses)
    results, wrapper_misses = time_in_wrapper(args, os.path.join(args.work or os.path.join(args.views, "work"), "wrapper"))
    misses.extend(wrapper_misses)
    worst = {}
    resets = []
    for (mode, corner), ports in results.items():
        _, signoff, _ = read_port_timing(os.path.join(args.views, "timing", f"signoff_{mode}_{corner}.txt"))
        for name, port in signoff.items():
            if name in CLOCKS or port["direction"] not in ("input", "output"):
                continue
            if name not in ports:
                misses.append(f"{mode} {corner} {name} is not a port of the wrapper")
                continue
            # The SDC bounds the resets by set_max_delay -ignore_clock_latency, which leaves out the clock's
            # insertion. The model has it folded into the setup arc, so the chip reads their slack high by
            # about the insertion. They are shown, not compared.
            # Sign-off holds scan_en at 0 in func and reports 0 for it, which is no slack
            if name == "scan_en" and mode == "func":
                continue
            if name in RESETS:
                resets.append((mode, corner.upper(), name, show(ports[name]["max"]), show(port["max"])))
                continue
            for bound, check in (("max", "setup"), ("min", "hold")):
                theirs, ours = port[bound], ports[name][bound]
                if abs(theirs) == float("inf") and abs(ours) == float("inf"):
                    continue
                if abs(theirs) == float("inf") or abs(ours) == float("inf"):
                    misses.append(f"{mode} {corner} {name} {check} slack: {show(ours)} ps with the views in a chip "
                                  f"netlist, {show(theirs)} ps at sign-off")
                    continue
                keep_worst(worst, (mode, corner, interface(name), port["direction"], check), ours, theirs, name)
                if abs(ours - theirs) > WRAPPER_TOLERANCE_PS:
                    misses.append(f"{mode} {corner} {name} {check} slack: {ours:.2f} ps with the views in a chip "
                                  f"netlist, {theirs:.2f} ps at sign-off")
                if ours < 0:
                    misses.append(f"{mode} {corner} {name} {check}: the views leave {ours:.2f} ps at the budget")
    rows = [(mode, corner.upper(), group, direction, check, f"{ours:.2f}", f"{theirs:.2f}", f"{difference:+.2f}", name)
            for (mode, corner, group, direction, check), (ours, theirs, difference, name) in
            sorted(worst.items(), key=lambda item: (item[0][0], CORNERS.index(item[0][1]), item[0][2:]))]
    print("Port slack of the views in a chip netlist with the hand-off SDC, against sign-off's")
    table(["mode", "corner", "ports", "direction", "check", "views ps", "sign-off ps", "difference", "worst port"], rows)
    print(f"Tolerance {WRAPPER_TOLERANCE_PS} ps, and no negative slack at a budget")
    print()
    print("Reset setup slack, shown and not compared")
    table(["mode", "corner", "port", "views ps", "sign-off ps"], resets)
    if misses:
        for miss in misses[:block_misses][:15] + misses[block_misses:][:15]:
            print(f"  {miss}")
        raise Miss(f"{block_misses} view figures disagree with the routed block, "
                   f"{len(misses) - block_misses} with sign-off")
    print("Both views of every mode and corner agree with the routed block, and in a chip netlist with sign-off")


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
    driver, load = port_drive(args.limits)
    misses = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.views, f"borax_tse_{mode}_{corner}.sdc")
            arrivals, _, _ = read_port_timing(os.path.join(args.views, "timing", f"signoff_{mode}_{corner}.txt"))
            references = read_references(os.path.join(args.views, "timing", f"signoff_{mode}_{corner}.txt"))
            lines = open(need(path)).read().splitlines()
            if not lines or not lines[0].startswith("#") or "Generated by" not in "\n".join(lines[:3]):
                misses.append(f"{path} does not say that it is generated")

            # Port drivers and loads, which the chip's timing of the views relies on
            drives = [line for line in lines if re.match(rf"^set_driving_cell -lib_cell {driver} -pin \w+ \[all_inputs\]$", line)]
            loads = [line for line in lines if re.match(r"^set_load [\d.]+ \[all_outputs\]$", line)
                     and abs(float(line.split()[1]) - load) < 1e-6]
            if not drives:
                misses.append(f"{os.path.basename(path)} does not drive every input with {driver}")
            if not loads:
                misses.append(f"{os.path.basename(path)} does not load every output with {load:g} fF")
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
                # A delay without -max or -min must hold for both
                bounds = [1] if "-max" in words else [0] if "-min" in words else [0, 1]
                direction = "input" if command == "set_input_delay" else "output"
                patterns = sdc_ports(target, variables)
                if not patterns:
                    misses.append(f"{where}: cannot resolve the ports of '{text}'")
                for pattern in patterns:
                    name = pattern.replace("[*]", "[0]")
                    limit = budget(budgets, name, mode, direction)
                    if limit is None:
                        continue
                    if clock not in references:
                        misses.append(f"{where}: no reference arrival for {clock}")
                        continue
                    early, late = references[clock]
                    for bound in bounds:
                        # Sign-off counts -max delays from the reference's late arrival and -min delays from its early one
                        late_side = bound == 1
                        reference = late if late_side else early
                        stated = value - reference if direction == "input" else value + reference
                        checked += 1
                        if abs(stated - limit[bound]) > SDC_TOLERANCE_PS:
                            misses.append(f"{where}: {pattern} {'max' if bound else 'min'} {direction} delay is "
                                          f"{stated:.2f} ps past the {'late' if late_side else 'early'} reference "
                                          f"arrival, budget {limit[bound]:.1f}")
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
    libraries = []
    for template in match.group(1).split():
        for flavour in ("L", "R", "SL"):
            libraries.append(need(os.path.join(folder, os.path.basename(template).replace("PLACEHOLDER", flavour))))

    # Put the SRAM views last. OpenSTA takes its units from the first library, and theirs are ns and pF.
    libraries += [need(os.path.join(folder, f"{name}.lib")) for name in design["macros"]]
    return libraries


def read_back(args):
    """Read each hand-off SDC into OpenSTA on the hand-off netlist, as the chip would."""
    if shutil.which("sta") is None:
        raise Miss("sta not found")
    netlist = need(os.path.join(args.views, "borax_tse.v"))
    work = os.path.join(args.work or os.path.join(args.views, "work"), "read_back")
    os.makedirs(work, exist_ok=True)
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            libraries = [] if args.no_libraries else corner_libraries(corner)
            if args.driver_library:
                libraries.append(need(args.driver_library))
            script = os.path.join(work, f"{mode}_{corner}.tcl")
            with open(script, "w") as handle:
                for library in libraries:
                    handle.write(f"read_liberty {library}\n")
                handle.write(f"read_verilog {netlist}\nlink_design borax_tse\nputs \"read_back: sdc\"\n")
                handle.write(f"read_sdc {os.path.join(args.views, f'borax_tse_{mode}_{corner}.sdc')}\n")
                handle.write("puts \"read_back: done\"\n")
            log = open(os.path.join(work, f"{mode}_{corner}.log"), "w")
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
            jobs.append((mode, corner, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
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


# Drop-in abstract

def lef_number(path, number, word):
    try:
        return Fraction(word)
    except (ValueError, ZeroDivisionError):
        raise Miss(f"{path}:{number}: '{word}' is not a number")


def lef_shape(path, number, words, raw):
    """A RECT or POLYGON statement as (kind, exact coordinates)."""
    if words[-1] != ";":
        raise Miss(f"{path}:{number}: cannot read '{raw.strip()}'")
    values = words[1:-1]
    if (words[0] == "RECT" and len(values) != 4) or (words[0] == "POLYGON" and (len(values) < 6 or len(values) % 2)):
        raise Miss(f"{path}:{number}: cannot read '{raw.strip()}'")
    return words[0], tuple(lef_number(path, number, value) for value in values)


def read_macro(path):
    """The one MACRO of an abstract, read strictly: header, pins with their ports, and obstructions."""
    macro = None
    pins = {}
    obstructions = {}
    section = "library"
    pin = None
    port = None
    layer = None
    for number, raw in enumerate(open(need(path)), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        unread = Miss(f"{path}:{number}: cannot read '{raw.strip()}'")

        # Library statements around the macro
        if section == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if head == "UNITS" and len(words) == 1:
                section = "units"
            elif head == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "header": {"ORIGIN": (Fraction(0), Fraction(0))}}
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "done"
            else:
                raise unread
        elif section == "units":
            if words == ["END", "UNITS"]:
                section = "library"
            elif head != "DATABASE" or words[-1] != ";":
                raise unread

        # Macro header, pins and obstructions
        elif section == "macro":
            if head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                macro["header"][head] = tuple(words[1:-1])
            elif head == "ORIGIN" and len(words) == 4 and words[-1] == ";":
                macro["header"][head] = tuple(lef_number(path, number, word) for word in words[1:3])
            elif head == "SIZE" and len(words) == 5 and words[2] == "BY" and words[-1] == ";":
                macro["header"][head] = (lef_number(path, number, words[1]), lef_number(path, number, words[3]))
            elif head == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise Miss(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"attributes": {}, "ports": []}
                section = "pin"
            elif head == "OBS" and len(words) == 1:
                layer = None
                section = "obs"
            elif words == ["END", macro["name"]]:
                section = "library"
            else:
                raise unread
        elif section == "pin":
            if head == "PORT" and len(words) == 1:
                port = []
                layer = None
                section = "port"
            elif words == ["END", pin]:
                section = "macro"
            elif words[-1] == ";" and len(words) > 2:
                pins[pin]["attributes"].setdefault(head, []).append(" ".join(words[1:-1]))
            else:
                raise unread
        elif section == "port":
            if head == "LAYER" and len(words) == 3 and words[-1] == ";":
                layer = words[1]
            elif head in ("RECT", "POLYGON") and layer:
                port.append((layer,) + lef_shape(path, number, words, raw))
            elif words == ["END"]:
                pins[pin]["ports"].append(tuple(sorted(port)))
                section = "pin"
            else:
                raise unread
        elif section == "obs":
            if head == "LAYER" and len(words) == 3 and words[-1] == ";":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif head == "RECT" and layer:
                obstructions[layer].append(lef_shape(path, number, words, raw)[1])
            elif head == "POLYGON":
                raise Miss(f"{path}:{number}: polygon obstruction, which this check does not read")
            elif words == ["END"]:
                section = "macro"
            else:
                raise unread
        else:
            raise unread
    if macro is None:
        raise Miss(f"{path} holds no MACRO")
    if section not in ("library", "done"):
        raise Miss(f"{path} ends inside a {section} section")
    if "SIZE" not in macro["header"]:
        raise Miss(f"{path} gives no SIZE for {macro['name']}")
    if not pins:
        raise Miss(f"{path} has no pins")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def uncovered(box, rects):
    """The part of box that no rectangle covers, as horizontal strips of the least count."""
    inside = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    inside = [r for r in inside if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2]} | {r[0] for r in inside} | {r[2] for r in inside})
    ys = sorted({box[1], box[3]} | {r[1] for r in inside} | {r[3] for r in inside})
    strips = []
    for y0, y1 in zip(ys, ys[1:]):
        spans = []
        for x0, x1 in zip(xs, xs[1:]):
            if any(r[0] <= x0 and r[2] >= x1 and r[1] <= y0 and r[3] >= y1 for r in inside):
                continue
            if spans and spans[-1][1] == x0:
                spans[-1] = (spans[-1][0], x1)
            else:
                spans.append((x0, x1))
        if strips and strips[-1][1] == y0 and strips[-1][2] == spans:
            strips[-1] = (strips[-1][0], y1, spans)
        else:
            strips.append((y0, y1, spans))
    return tuple((x0, y0, x1, y1) for y0, y1, spans in strips for x0, x1 in spans)


def keepout_opening(macro, layer, keepout):
    """What the obstructions of one layer leave open of the keep-out corner, in the abstract's coordinates."""
    width, height = macro["header"]["SIZE"]
    origin_x, origin_y = macro["header"]["ORIGIN"]
    box = (width - keepout - origin_x, height - keepout - origin_y, width - origin_x, height - origin_y)
    return uncovered(box, macro["obstructions"].get(layer, []))


def open_area(strips):
    return f"{float(sum((r[2] - r[0]) * (r[3] - r[1]) for r in strips)):.3f}"


def opening_text(strips):
    if not strips:
        return "closed"
    low = (um(min(r[0] for r in strips)), um(min(r[1] for r in strips)))
    high = (um(max(r[2] for r in strips)), um(max(r[3] for r in strips)))
    return (f"{open_area(strips)} um2 open in {len(strips)} strips within ({low[0]}, {low[1]}) "
            f"to ({high[0]}, {high[1]})")


def um(value):
    return f"{float(value):g}"


def header_text(key, value):
    if value is None:
        return "none"
    words = [um(word) if isinstance(word, Fraction) else word for word in value]
    return " BY ".join(words) if key == "SIZE" else " ".join(words)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(um(value) for value in values)}"


def check_dropin(args):
    new = read_macro(args.lef)
    reference = read_macro(args.reference)
    misses = []

    # Macro header
    if new["name"] != reference["name"]:
        misses.append(f"MACRO {new['name']}, the reference {reference['name']}")
    for key in sorted(set(new["header"]) | set(reference["header"])):
        ours = new["header"].get(key)
        theirs = reference["header"].get(key)
        if ours != theirs:
            misses.append(f"{key} {header_text(key, ours)}, the reference {header_text(key, theirs)}")
    for label, macro in (("new", new), ("reference", reference)):
        print(f"{label:9s} MACRO {macro['name']} SIZE {header_text('SIZE', macro['header']['SIZE'])} "
              f"ORIGIN {header_text('ORIGIN', macro['header']['ORIGIN'])}")

    # Pins, their attributes and every port's shapes
    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        misses.append(f"pin {name} is missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        misses.append(f"pin {name} is not in the reference")
    shapes = 0
    for name in sorted(set(new["pins"]) & set(reference["pins"])):
        ours = new["pins"][name]
        theirs = reference["pins"][name]
        for key in sorted(set(ours["attributes"]) | set(theirs["attributes"])):
            if ours["attributes"].get(key) != theirs["attributes"].get(key):
                misses.append(f"pin {name} {key} {', '.join(ours['attributes'].get(key, ['none']))}, "
                              f"the reference {', '.join(theirs['attributes'].get(key, ['none']))}")
        shapes += sum(len(port) for port in theirs["ports"])
        if sorted(ours["ports"]) == sorted(theirs["ports"]):
            continue
        added = sorted({shape for port in ours["ports"] for shape in port}
                       - {shape for port in theirs["ports"] for shape in port})
        lost = sorted({shape for port in theirs["ports"] for shape in port}
                      - {shape for port in ours["ports"] for shape in port})
        detail = []
        if lost:
            detail.append(f"reference {shape_text(lost[0])} missing")
        if added:
            detail.append(f"{shape_text(added[0])} added")
        if not detail:
            detail.append(f"{len(ours['ports'])} ports against {len(theirs['ports'])}, grouped differently")
        misses.append(f"pin {name} shapes differ: {', '.join(detail)}")
    print(f"{len(reference['pins'])} pins and {shapes} pin shapes in the reference, {len(new['pins'])} pins in "
          f"{os.path.basename(args.lef)}")

    # Keep-out corner, layer by layer
    # A layer without obstructions in one abstract leaves the whole corner open there.
    keepout = Fraction(str(args.keepout))
    rows = []
    layers = set(new["obstructions"]) | set(reference["obstructions"])
    for layer in sorted(layers, key=lambda name: (name not in ROUTING_LAYERS, name)):
        ours = keepout_opening(new, layer, keepout)
        theirs = keepout_opening(reference, layer, keepout)
        rows.append((layer, open_area(ours), open_area(theirs), len(theirs), "same" if ours == theirs else "DIFFERS"))
        if ours != theirs:
            misses.append(f"keep-out opening on {layer} differs: {opening_text(ours)}, "
                          f"the reference {opening_text(theirs)}")
    print(f"Keep-out corner of {args.keepout:g} x {args.keepout:g} um, area left open by the obstructions:")
    table(["layer", "open um2", "reference um2", "reference strips", "opening"], rows)

    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} differences from the reference abstract {args.reference}")
    print(f"{os.path.basename(args.lef)} matches the reference in SIZE, ORIGIN, every pin shape and the keep-out "
          "opening")


# Bad inputs

def selftest(args):
    cases = os.path.join(ROOT, "tests", "cases", "views")
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    def case(name, edits):
        """Copy the good views into work/name, then apply (file, old, new[, count]) text edits, count 0 for all."""
        folder = os.path.join(work, name)
        shutil.copytree(good_source, folder)
        for file, old, new, *count in edits:
            path = os.path.join(folder, file)
            text = open(path).read()
            if old not in text:
                raise Miss(f"case {name}: '{old}' not found in {file}")
            limit = count[0] if count else 1
            open(path, "w").write(text.replace(old, new, limit or -1))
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
        "above_m7": ("borax_tse.lef", "\n    LAYER M7 ;\n",
                     "\n    LAYER M8 ;\n     RECT  0 0 320.004 267.03 ;\n    LAYER M7 ;\n"),
        "keepout_blocked": ("borax_tse.lef",
                            "\n    LAYER M3 ;\n     RECT  0 0 285.004 267.03 ;\n     RECT  285.004 0 320.004 232.03 ;",
                            "\n    LAYER M3 ;\n     RECT  0 0 320.004 267.03 ;"),
        "feed_off_strap": ("borax_tse.lef", "RECT  40.808 1.071 41.352 265.959 ;", "RECT  42.808 1.071 43.352 265.959 ;"),
        "pin_obstructed": ("borax_tse.lef", "\n    LAYER M5 ;\n",
                           "\n    LAYER M5 ;\n     RECT  0 0 320.004 232.03 ;\n"),
        "strap_crowded": ("borax_tse.lef", "\n    LAYER M7 ;\n",
                          "\n    LAYER M7 ;\n     RECT  41.4 100 41.5 110 ;\n"),
        "clock_as_signal": ("borax_tse.lef", "  PIN ring_clk\n    DIRECTION INPUT ;\n    USE CLOCK ;",
                            "  PIN ring_clk\n    DIRECTION INPUT ;\n    USE SIGNAL ;"),
    }
    for name, edit in lef_cases.items():
        case(name, [edit])
    # Liberty, timing and constraint cases
    scan_ring_setup = ('      timing() {\n        related_pin : "ring_clk";\n        timing_type : setup_rising;\n'
                       '        rise_constraint(scalar) {\n          values("3.50000");\n        }\n'
                       '        fall_constraint(scalar) {\n          values("3.50000");\n        }\n      }\n')
    tree = 'timing_type : max_clock_tree_path;\n        cell_rise(scalar) {\n          values("%s");'
    case("arc_missing", [("borax_tse_func_ff_late.lib", "timing_type : setup_rising;", "timing_type : removed_check;")])
    case("slow_in_fast", [("borax_tse_func_ff_late.lib", 'values("-12.50000");', 'values("-27.08000");', 2)])
    case("early_is_late", [("borax_tse_func_ss_early.lib", "598.40000, 611.20000", "646.84000, 661.66000", 0)])
    case("no_derates", [("borax_tse_func_ss_early.lib", 'values("-27.08000");', 'values("-113.08000");', 2),
                        ("borax_tse_func_ss_late.lib", 'values("-27.08000");', 'values("-113.08000");', 2),
                        ("timing/model_func_ss.txt", "port s_axis_tvalid input 909.080000",
                         "port s_axis_tvalid input 995.080000")])
    case("insertion_latest", [("borax_tse_func_ss_late.lib", tree % "426.00000", tree % "513.20000")])
    case("scan_en_ring", [("borax_tse_shift_ss_early.lib", scan_ring_setup, ""),
                          ("borax_tse_shift_ss_late.lib", scan_ring_setup, "")])
    case("area_semicolon", [("borax_tse_func_ss_late.lib", "area : 85450.668;", "area : 85450.668")])
    case("area_footprint", [("borax_tse_func_ff_early.lib", "area : 85450.668;", "area : 42661.164;")])
    case("liberty_brace", [("borax_tse_shift_ff_late.lib", "area : 85450.668;", "area : 85450.668;\n    }\n  }\n}")])
    case("liberty_unread", [("borax_tse_shift_ff_early.lib", "delay_model : table_lookup;", "delay_model table_lookup;")])
    case("budget_missed", [("borax_tse_func_ff_early.lib", 'values("-12.50000");', 'values("237.50000");', 2),
                           ("borax_tse_func_ff_late.lib", 'values("-12.50000");', 'values("237.50000");', 2),
                           ("timing/model_func_ff.txt", "port s_axis_tvalid input 894.500000",
                            "port s_axis_tvalid input 644.500000"),
                           ("timing/signoff_func_ff.txt", "port s_axis_tvalid input 211.000000",
                            "port s_axis_tvalid input -39.000000")])
    case("timing_unread", [("timing/model_func_ss.txt", "arrival clk", "arrival of clk")])
    case("sdc_tool", [("borax_tse_func_ss.sdc", "set_input_delay -clock clk -max 838.0 [get_ports s_axis_tvalid]",
                       "source /opt/signoff/sdc.tcl\nset_input_delay -clock clk -max 838.0 [get_ports s_axis_tvalid]")])
    case("sdc_reason", [("borax_tse_func_ss.sdc", "# Its removal is made safe by the synchronizer, so it keeps no hold check.\n", "")])
    case("sdc_port_unknown", [("borax_tse_func_ss.sdc", "[get_ports score_ready]", "[get_ports score_ready_renamed]")])
    case("sdc_budget", [("borax_tse_func_ss.sdc", "-max 838.0 [get_ports s_axis_tvalid]", "-max 818.0 [get_ports s_axis_tvalid]")])
    case("sdc_driver", [("borax_tse_shift_ff.sdc", "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\n", "")])
    # The SDC counts from the mean while sign-off's reference register arrives 30 ps early and late
    case("sdc_mean", [("timing/signoff_func_ss.txt", "reference clk 438.000 438.000", "reference clk 408.000 468.000")])

    # Drop-in cases from release 1.1's abstract
    reference = os.path.join(ROOT, "handoff", "eco1", "borax_tse.lef")
    dropin_cases = {
        "dropin_same": [],
        "dropin_pin_moved": [("PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M5 ;\n"
                              "        RECT  192.384 266.946 192.408 267.03 ;",
                              "PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M5 ;\n"
                              "        RECT  192.432 266.946 192.456 267.03 ;")],
        "dropin_pin_layer": [("      LAYER M4 ;\n        RECT  0 128.544 0.084 128.568 ;",
                              "      LAYER M6 ;\n        RECT  0 128.544 0.084 128.568 ;")],
        "dropin_size": [("SIZE 320.004 BY 267.03 ;", "SIZE 320.004 BY 267.246 ;")],
        "dropin_keepout_filled": [("\n    LAYER M3 ;\n     RECT  0 0 285.004 267.03 ;\n"
                                   "     RECT  285.004 0 320.004 232.03 ;",
                                   "\n    LAYER M3 ;\n     RECT  0 0 320.004 267.03 ;")],
        "dropin_unread": [("RECT  0 128.544 0.084 128.568 ;", "RECT  0 128.544 0.084 ;")],
    }
    for name, edits in dropin_cases.items():
        text = open(need(reference)).read()
        for old, new in edits:
            if text.count(old) != 1:
                raise Miss(f"case {name}: '{old[:40]}' is not found once in {reference}")
            text = text.replace(old, new)
        open(os.path.join(work, f"{name}.lef"), "w").write(text)

    ports = os.path.join(cases, "ports.json")
    config = os.path.join(cases, "feedpoints.toml")
    scope = ["--corners", "ss", "ff", "--modes", "func", "shift"]
    driver = ["--no-libraries", "--driver-library", os.path.join(good_source, "case_driver.lib")]
    runs = [
        (["ports", "--views", good, "--ports-json", ports], None),
        (["ports", "--views", os.path.join(work, "pin_missing"), "--ports-json", ports], "LEF has no pin score_valid"),
        (["ports", "--views", os.path.join(work, "arc_missing"), "--ports-json", ports],
         "has no setup arc from s_axis_tvalid to clk"),
        (["ports", "--views", os.path.join(work, "scan_en_ring"), "--ports-json", ports],
         "has no setup arc from scan_en to ring_clk"),
        (["ports", "--views", os.path.join(work, "area_semicolon"), "--ports-json", ports],
         "simple attribute without its semicolon ('area : 85450.668')"),
        (["ports", "--views", os.path.join(work, "area_footprint"), "--ports-json", ports],
         "gives a cell area of 42661.164 um2"),
        (["ports", "--views", os.path.join(work, "liberty_brace"), "--ports-json", ports], "unbalanced brace"),
        (["ports", "--views", os.path.join(work, "liberty_unread"), "--ports-json", ports],
         "cannot read 'delay_model table_lookup;'"),
        (["lef", "--views", good, "--config", config], None),
        (["lef", "--views", os.path.join(work, "pin_on_east"), "--config", config], "off the west edge"),
        (["lef", "--views", os.path.join(work, "above_m7"), "--config", config], "shapes on M8"),
        (["lef", "--views", os.path.join(work, "keepout_blocked"), "--config", config], "reaches into the keep-out"),
        (["lef", "--views", os.path.join(work, "feed_off_strap"), "--config", config], "feed points off its pins"),
        (["lef", "--views", os.path.join(work, "pin_obstructed"), "--config", config], "lie under an obstruction"),
        (["lef", "--views", os.path.join(work, "strap_crowded"), "--config", config], "obstruction within 0.072 um"),
        (["lef", "--views", os.path.join(work, "clock_as_signal"), "--config", config], "ring_clk is USE SIGNAL"),
        (["lef", "--views", os.path.join(work, "missing"), "--config", config], "not found"),
        (["timing", "--views", good] + driver, None),
        (["timing", "--views", os.path.join(work, "slow_in_fast")] + driver,
         "s_axis_tvalid setup: late view -27.08 ps, routed block -12.50 ps"),
        (["timing", "--views", os.path.join(work, "early_is_late")] + driver,
         "s_axis_tready earliest clock to output: early view 657.75 ps, routed block 607.82 ps"),
        (["timing", "--views", os.path.join(work, "no_derates")] + driver,
         "s_axis_tvalid setup slack: 157.08 ps with the views in a chip netlist, 69.58 ps at sign-off"),
        (["timing", "--views", os.path.join(work, "insertion_latest")] + driver,
         "clk max_clock_tree_path is 513.20 ps, the mean register arrival 426.00 ps"),
        (["timing", "--views", os.path.join(work, "timing_unread")] + driver, "cannot read"),
        (["timing", "--views", os.path.join(work, "budget_missed")] + driver, "the views leave -37.50 ps at the budget"),
        (["sdc", "--views", good] + driver, None),
        (["sdc", "--views", os.path.join(work, "sdc_port_unknown")] + driver, "in OpenSTA"),
        (["sdc", "--views", os.path.join(work, "sdc_tool")] + driver, "needs the sign-off tool"),
        (["sdc", "--views", os.path.join(work, "sdc_reason")] + driver, "exception without a reason"),
        (["sdc", "--views", os.path.join(work, "sdc_budget")] + driver, "budget 400.0"),
        (["sdc", "--views", os.path.join(work, "sdc_driver")] + driver, "does not drive every input with BUFx4_ASAP7_75t_R"),
        (["sdc", "--views", os.path.join(work, "sdc_mean")] + driver, "ps past the late reference arrival"),
        (["dropin", "--lef", os.path.join(work, "dropin_same.lef"), "--reference", reference], None),
        (["dropin", "--lef", os.path.join(work, "dropin_pin_moved.lef"), "--reference", reference],
         "pin clk shapes differ: reference M5 RECT 192.384 266.946 192.408 267.03 missing, "
         "M5 RECT 192.432 266.946 192.456 267.03 added"),
        (["dropin", "--lef", os.path.join(work, "dropin_pin_layer.lef"), "--reference", reference],
         "pin s_axis_tvalid shapes differ: reference M4 RECT 0 128.544 0.084 128.568 missing"),
        (["dropin", "--lef", os.path.join(work, "dropin_size.lef"), "--reference", reference],
         "SIZE 320.004 BY 267.246, the reference 320.004 BY 267.03"),
        (["dropin", "--lef", os.path.join(work, "dropin_keepout_filled.lef"), "--reference", reference],
         "keep-out opening on M3 differs: closed, the reference 1225.000 um2 open"),
        (["dropin", "--lef", os.path.join(work, "dropin_unread.lef"), "--reference", reference], "cannot read"),
        (["dropin", "--reference", os.path.join(work, "no_such.lef"), "--lef", os.path.join(work, "dropin_same.lef")],
         "not found"),
    ]
    failures = 0
    for command, expected in runs:
        options = [] if command[0] == "dropin" else scope
        result = subprocess.run([sys.executable, os.path.abspath(__file__)] + command + options, stdout=subprocess.PIPE,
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
        command.add_argument("--driver-library", help="Liberty of the SDC's driving cell, with --no-libraries")
        command.add_argument("--work", help="folder for the OpenSTA sessions (default: VIEWS/work)")
        command.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    command = commands.add_parser("dropin")
    command.add_argument("--lef", required=True, help="abstract of the new release")
    command.add_argument("--reference", required=True, help="abstract of the release that it replaces")
    command.add_argument("--keepout", type=float, default=KEEPOUT_UM)
    command = commands.add_parser("selftest")
    command.add_argument("--work", default=os.path.join(ROOT, "build", "check_views_selftest"))
    args = parser.parse_args()
    checks = {"ports": [check_ports], "lef": [check_lef], "timing": [check_timing], "sdc": [check_sdc],
              "all": [check_ports, check_lef, check_timing, check_sdc], "dropin": [check_dropin],
              "selftest": [selftest]}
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
