# Borax-TSE power by group of cells

import argparse
import collections
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(ROOT, "signoff", "borax_tse.limits.toml")
ODB_MAGIC = b"EHTABDAN"
FIELDS = ("internal", "switching", "leakage", "total")
CLOCK_PORTS = ("clk", "ring_clk")
TOLERANCE_MW = 1e-6
REPORT_TOLERANCE_MW = 1e-3

FLOP_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP_CELLS = re.compile(r"^SDFH")
GATE_CELLS = re.compile(r"^ICG")
BUFFER_CELLS = re.compile(r"^(BUF|HB[0-9])")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
TIE_CELLS = re.compile(r"^TIE")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
REPAIR_NAMES = re.compile(r"^(place|hold|rebuffer|wire|split|load_slew|clone)[0-9]*$")
PORT_NAMES = re.compile(r"^(input|output)[0-9]+$|^(scan_hop|scan_in_buffer|scan_out_buffer|ingress_delay)_")
ECO_NAMES = re.compile(r"^eco1_(hold|inv|enable|tree|drive|repeat)_[0-9]+$")
CLOCK_NAMES = re.compile(r"^(clkbuf|clock_repeat|port_balance|gate_balance|delaybuf|clkload)")
LOAD_PATH = re.compile(r"^u_ingress\.load_data\[|\.u_load_stage\.|\.wdata_q\[")

# Rows of the main table: key, label, sign-off group
GROUPS = [
    ("macro", "Macros, Liberty power", "macro"),
    ("flop", "Flops", "sequential"),
    ("clock_gate", "Clock gates", "clock"),
    ("clock_buffer", "Clock buffers", "clock"),
    ("dummy_load", "Dummy loads", "clock"),
    ("delay_buffer", "Delay buffers", "clock"),
    ("logic", "Synthesized logic", "combinational"),
    ("repair", "Repair and placement buffers", "combinational"),
    ("flop_inverter", "Flop output inverters", "combinational"),
    ("port", "Port, scan hop and other buffers", "combinational"),
    ("eco_hold", "ECO 1 hold cells", "combinational"),
    ("eco_inverter", "ECO 1 inverters", "combinational"),
    ("eco_enable", "ECO 1 enable drivers and tree buffers", "combinational"),
    ("eco_slew", "ECO 1 slew repeaters and drivers", "combinational"),
    ("spare", "Spare gates and ties", "combinational"),
    ("fill", "Taps and fill", ""),
]


class Miss(Exception):
    pass


class Cell:
    __slots__ = ("name", "plain", "master", "kind", "x", "y", "inputs", "outputs", "group", "part", "branch",
                 "power")

    def __init__(self, name, master, kind, x, y):
        self.name = name
        self.plain = name.replace("\\", "")
        self.master = master
        self.kind = kind
        self.x = x
        self.y = y
        self.inputs = {}
        self.outputs = {}
        self.group = None
        self.part = ""
        self.branch = ""
        self.power = None


class Net:
    __slots__ = ("name", "driver", "loads", "ports")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = []
        self.ports = []


def read_design(path):
    import odb

    if not os.path.isfile(path):
        raise Miss(f"database {path} not found")

    # Check the header first, because read_db aborts the whole process on a foreign file
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise Miss(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Miss(f"{path} holds no block")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cells = {}
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        record = Net(net.getName())
        record.ports = [(port.getName(), port.getIoType()) for port in net.getBTerms()]
        nets[record.name] = record
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        cell = Cell(inst.getName(), master.getName(), master.getType(), x / micron, y / micron)
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or net.getName() not in nets:
                continue
            record = nets[net.getName()]
            pin_name = pin.getMTerm().getName()
            if pin.isOutputSignal():
                cell.outputs[pin_name] = record
                record.driver = (cell, pin_name)
            elif pin.isInputSignal():
                cell.inputs[pin_name] = record
                record.loads.append((cell, pin_name))
        cells[cell.plain] = cell
    if not cells:
        raise Miss(f"{path} holds no instances")
    return cells, nets


def read_power(path):
    if not os.path.isfile(path):
        raise Miss(f"instance table {path} not found")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Miss(f"{path} has no instance power header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Miss(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Miss(f"{path} line {number} has a figure that is no number")
            if fields[0] in table:
                raise Miss(f"{path} line {number} lists {fields[0]} a second time")
            table[fields[0]] = (fields[1], values)
    if not table:
        raise Miss(f"{path} lists no instance")
    return table


def is_buffer(cell):
    return bool(BUFFER_CELLS.match(cell.master)) and len(cell.inputs) == 1


def is_inverter(cell):
    return bool(INVERTER_CELLS.match(cell.master)) and len(cell.inputs) == 1


def unit_of(gate):
    return re.sub(r"\.u_clock_gate\..*$", "", gate.plain)


def trace_clocks(cells, nets):
    # Trace each clock to its pins
    network = set()
    for port in CLOCK_PORTS:
        root = next((net for net in nets.values() if (port, "INPUT") in net.ports), None)
        if root is None:
            raise Miss(f"the block has no clock port {port}")
        front = [(root, port)]
        while front:
            net, branch = front.pop()
            for cell, pin in net.loads:
                if cell.name in network:
                    continue
                if GATE_CELLS.match(cell.master) and pin == "CLK":
                    network.add(cell.name)
                    cell.group, cell.branch = "clock_gate", unit_of(cell)
                    front += [(out, unit_of(cell)) for out in cell.outputs.values()]
                elif FLOP_CELLS.match(cell.master) or cell.kind == "BLOCK":
                    cell.branch = branch
                elif is_buffer(cell) or is_inverter(cell):
                    network.add(cell.name)
                    cell.branch = branch
                    if not cell.outputs:
                        cell.group, cell.part = "dummy_load", "dummy load"
                        continue
                    if cell.plain.startswith("delaybuf"):
                        cell.group, cell.part = "delay_buffer", "delay buffer"
                    else:
                        cell.group = "clock_buffer"
                        prefix = re.match(r"^[a-z]+(_[a-z]+)?", cell.plain)
                        cell.part = prefix.group(0) if prefix else "other"
                    front += [(out, branch) for out in cell.outputs.values()]
                else:
                    raise Miss(f"clock {port} reaches {cell.plain}/{pin} ({cell.master}), which is no buffer, "
                               "gate, flop or macro")


def driver_through_buffers(net):
    while net.driver is not None and is_buffer(net.driver[0]):
        net = next(iter(net.driver[0].inputs.values()))
    return net.driver


def classify(cells, nets):
    trace_clocks(cells, nets)
    for cell in cells.values():
        if cell.group is not None:
            continue
        name = cell.plain
        eco = ECO_NAMES.match(name)
        if cell.kind == "BLOCK":
            cell.group, cell.part = "macro", cell.master
        elif cell.kind in FILL_TYPES:
            cell.group, cell.part = "fill", "taps" if cell.kind == "CORE_WELLTAP" else "fill"
        elif eco:
            cell.group = {"hold": "eco_hold", "inv": "eco_inverter", "enable": "eco_enable", "tree": "eco_enable",
                          "drive": "eco_slew", "repeat": "eco_slew"}[eco.group(1)]
            cell.part = f"eco1_{eco.group(1)}"
        elif name.startswith("spare_") and not FLOP_CELLS.match(cell.master):
            cell.group, cell.part = "spare", re.sub(r"_ASAP7.*$", "", cell.master)
        elif FLOP_CELLS.match(cell.master):
            cell.group, cell.part = "flop", re.sub(r"_ASAP7.*$", "", cell.master)
            if name.startswith("spare_"):
                cell.part += " (spare)"
        elif CLOCK_NAMES.match(name) or GATE_CELLS.match(cell.master):
            raise Miss(f"{name} ({cell.master}) is named as a clock cell but is not on a clock network")
        elif REPAIR_NAMES.match(name):
            cell.group, cell.part = "repair", REPAIR_NAMES.match(name).group(1)
        elif PORT_NAMES.match(name):
            cell.group, cell.part = "port", re.sub(r"_?[0-9]+$", "", re.sub(r"_[0-9]+_[0-9]+$", "", name))
            if name.startswith("ingress_delay_"):
                cell.part = "ingress_delay"
        elif TIE_CELLS.match(cell.master):
            cell.group, cell.part = "port", "tie"
        elif is_inverter(cell) and name.startswith("_"):
            net = next(iter(cell.inputs.values()))
            driver = driver_through_buffers(net)
            if driver and SCAN_FLOP_CELLS.match(driver[0].master) and driver[1] == "QN":
                cell.group = "flop_inverter"
                cell.part = "direct" if driver is net.driver else "through buffers"
            else:
                cell.group, cell.part = "logic", "inverter"
        elif name.startswith("_") and not is_buffer(cell):
            cell.group, cell.part = "logic", "gate"


def stated_power(cells, limits_path):
    if not os.path.isfile(limits_path):
        raise Miss(f"limits {limits_path} not found")
    with open(limits_path, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    total = 0.0
    for cell in cells.values():
        if cell.group == "macro":
            if cell.master not in stated:
                raise Miss(f"{limits_path} states no power for the macro {cell.master}")
            total += stated[cell.master]
    return total


def add(sums, values):
    for index, value in enumerate(values):
        sums[index] += value


def row(label, count, values, width=44):
    figures = "".join(f"{value:>11.3f}" for value in values) if values else ""
    return f"{label:<{width}}{count:>9,}{figures}"


def header(label, width=44):
    return f"{label:<{width}}{'cells':>9}" + "".join(f"{field:>11}" for field in FIELDS)


def report_groups(cells, table_total, stated):
    sums = {key: [0.0] * 4 for key, _, _ in GROUPS}
    counts = collections.Counter()
    parts = collections.defaultdict(lambda: [0, [0.0] * 4])
    for cell in cells.values():
        add(sums[cell.group], cell.power)
        counts[cell.group] += 1
        parts[(cell.group, cell.part)][0] += 1
        add(parts[(cell.group, cell.part)][1], cell.power)

    print()
    print(header("Group") + "   (mW)")
    grand = [0.0] * 4
    for key, label, _ in GROUPS:
        print(row(label, counts[key], sums[key]))
        add(grand, sums[key])
        if key in ("flop", "clock_buffer", "repair", "port", "flop_inverter", "eco_enable", "eco_slew", "fill"):
            for (group, part), (count, values) in sorted(parts.items(), key=lambda item: -item[1][0]):
                if group == key:
                    print(row(f"  {part}", count, values))
    macros = counts["macro"]
    print(f"{'Macros, stated figure':<44}{macros:>9,}{'':>33}{stated:>11.3f}")
    print(row("Total", sum(counts.values()), grand[:3] + [grand[3] + stated]))

    # Check against the table
    if abs(grand[3] - table_total) > TOLERANCE_MW:
        raise Miss(f"the groups add up to {grand[3]:.6f} mW, the table to {table_total:.6f} mW")

    print()
    print(f"{'Sign-off group':<44}{'cells':>9}{'total':>11}")
    by_signoff = collections.defaultdict(lambda: [0, 0.0])
    for key, _, signoff in GROUPS:
        by_signoff[signoff][0] += counts[key]
        by_signoff[signoff][1] += sums[key][3]
    by_signoff["macro"][1] += stated
    for signoff in ("macro", "sequential", "clock", "combinational"):
        print(f"{signoff:<44}{by_signoff[signoff][0]:>9,}{by_signoff[signoff][1]:>11.3f}")
    return grand[3] + stated, by_signoff


def report_clocks(cells):
    branches = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for cell in cells.values():
        if not cell.branch:
            continue
        if cell.group in ("flop", "macro"):
            kind = "flops" if cell.group == "flop" else "macros"
        else:
            kind = cell.group
        branches[cell.branch][kind][0] += 1
        branches[cell.branch][kind][1] += cell.power[3]

    print()
    print("Clock network by branch (each cell goes to the branch of the nearest gate above it, the trunk to its port)")
    columns = ("clock_gate", "clock_buffer", "delay_buffer", "dummy_load", "flops", "macros")
    titles = ("gates", "buffers", "delay", "dummy", "flops", "macros", "tree mW", "flops mW")
    print(f"{'branch':<24}" + "".join(f"{title:>10}" for title in titles))
    totals = {"gated": collections.defaultdict(lambda: [0, 0.0]), "free": collections.defaultdict(lambda: [0, 0.0])}
    for branch in sorted(branches, key=lambda name: (name in CLOCK_PORTS, name)):
        kinds = branches[branch]
        tree = sum(kinds[kind][1] for kind in columns[:4])
        print(f"{branch:<24}" + "".join(f"{kinds[kind][0]:>10,}" for kind in columns)
              + f"{tree:>10.3f}{kinds['flops'][1]:>10.3f}")
        side = "free" if branch in CLOCK_PORTS else "gated"
        for kind in columns:
            totals[side][kind][0] += kinds[kind][0]
            totals[side][kind][1] += kinds[kind][1]
    for side, label in (("gated", "behind the ten gates"), ("free", "free clk and ring_clk")):
        kinds = totals[side]
        tree = sum(kinds[kind][1] for kind in columns[:4])
        print(f"{label:<24}" + "".join(f"{kinds[kind][0]:>10,}" for kind in columns)
              + f"{tree:>10.3f}{kinds['flops'][1]:>10.3f}")
    gates = sum(1 for cell in cells.values() if cell.group == "clock_gate")
    counts = [totals["gated"][kind][0] + totals["free"][kind][0]
              for kind in ("clock_buffer", "delay_buffer", "dummy_load")]
    print(f"clock network: {counts[0]:,} buffers, {counts[1]:,} delay buffers, {counts[2]:,} dummy loads, "
          f"{gates} clock gates")


def fanout_cells(cell):
    # Buffers and inverters behind a register
    found = []
    front = list(cell.outputs.values())
    seen = set()
    while front:
        net = front.pop()
        for load, _ in net.loads:
            if load.name in seen or not (is_buffer(load) or is_inverter(load)):
                continue
            seen.add(load.name)
            found.append(load)
            front += list(load.outputs.values())
    return found


def report_load_path(cells):
    registers = collections.defaultdict(lambda: [0, 0.0])
    followers = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells.values():
        if cell.group != "flop" or not LOAD_PATH.search(cell.plain):
            continue
        if ".wdata_q[" in cell.plain:
            kind = "write data registers (wdata_q)"
        elif ".u_load_stage." in cell.plain:
            kind = "load stages"
        else:
            kind = "load_data"
        registers[kind][0] += 1
        registers[kind][1] += cell.power[3]
        for follower in fanout_cells(cell):
            followers[follower.group][0] += 1
            followers[follower.group][1] += follower.power[3]
    if not registers:
        print("\nNo load path register was found by name")
        return
    print()
    print(f"{'Load path registers':<44}{'cells':>9}{'total':>11}")
    for kind in sorted(registers):
        print(f"{kind:<44}{registers[kind][0]:>9,}{registers[kind][1]:>11.3f}")
    print(f"{'all load path registers':<44}{sum(value[0] for value in registers.values()):>9,}"
          f"{sum(value[1] for value in registers.values()):>11.3f}")
    print("  buffers and inverters on their outputs:")
    labels = {key: label for key, label, _ in GROUPS}
    for group in sorted(followers):
        print(f"{'    ' + labels[group]:<44}{followers[group][0]:>9,}{followers[group][1]:>11.3f}")


def read_timing(folder):
    # Arrivals and hold at FF, setup at SS
    timing = {"arrival": {}, "hold": {}, "setup": {}}
    if folder is None:
        return timing
    for corner, wanted in (("FF", ("sink", "hold")), ("SS", ("setup",))):
        path = os.path.join(folder, corner, "sta.tsv")
        if not os.path.isfile(path):
            raise Miss(f"timing table {path} not found")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and "sink" in wanted:
                    timing["arrival"][fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1e3
                elif fields[0] == "slack" and fields[2] in wanted and len(fields) >= 6:
                    timing[fields[2]][fields[5]] = float(fields[4]) * 1e3
    for key, values in timing.items():
        if not values:
            raise Miss(f"the timing tables in {folder} hold no {key} figure")
    return timing


def endpoint_kind(cell, pin):
    if cell.kind == "BLOCK":
        return f"SRAM {re.sub(r'[^a-z_]', '', pin)}"
    if FLOP_CELLS.match(cell.master):
        return {"SI": "flop SI (scan)", "SE": "flop SE"}.get(pin, f"flop {pin}")
    if cell.group == "eco_hold":
        return "ECO 1 hold cell"
    return "logic"


def start_kind(driver, net):
    if driver is None:
        ports = sorted({re.sub(r"\[[0-9]+\]$", "", name) for name, _ in net.ports})
        return f"port {','.join(ports)}" if ports else "undriven"
    cell, pin = driver
    if cell.kind == "BLOCK":
        return "SRAM output"
    if FLOP_CELLS.match(cell.master):
        return "flop"
    return {"eco_hold": "ECO 1 hold cell", "eco_inverter": "ECO 1 inverter", "eco_enable": "ECO 1 enable tree",
            "flop_inverter": "flop output inverter"}.get(cell.group, "logic")


def clock_class(branch):
    return "free" if branch in CLOCK_PORTS else "gated" if branch else "none"


def single_input(cell):
    return is_buffer(cell) or is_inverter(cell)


def registers_behind(ends, levels=3):
    # Registers and macros a few logic cells on
    # A pin's slack is that of its worst path, which need not pass the hold buffer in question.
    found = []
    front = list(ends)
    for _ in range(levels + 1):
        following = []
        for cell, pin in front:
            if cell.kind == "BLOCK" or FLOP_CELLS.match(cell.master) or cell.group == "eco_hold":
                if cell.group == "eco_hold":
                    following += [(load, load_pin) for net in cell.outputs.values() for load, load_pin in net.loads]
                else:
                    found.append((cell, pin))
            else:
                following += [(load, load_pin) for net in cell.outputs.values() for load, load_pin in net.loads]
        front = following
    return found


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else float("nan")


def hold_causes(cells, timing):
    holds = [cell for cell in cells.values() if cell.group == "repair" and cell.part == "hold"]
    paths = collections.defaultdict(lambda: [0, set(), set()])
    clocks = collections.defaultdict(lambda: [0, []])
    for cell in holds:
        # Walk back to the start
        net = next(iter(cell.inputs.values()))
        while net.driver is not None and single_input(net.driver[0]):
            net = next(iter(net.driver[0].inputs.values()))
        start, start_net = net.driver, net

        # Walk forward to the ends
        ends = []
        front = list(cell.outputs.values())
        ports = False
        while front:
            net = front.pop()
            ports = ports or bool(net.ports)
            for load, pin in net.loads:
                if single_input(load):
                    front += list(load.outputs.values())
                else:
                    ends.append((load, pin))
        end_kinds = sorted({endpoint_kind(load, pin) for load, pin in ends} | ({"output port"} if ports else set()))
        key = (start_kind(start, start_net), ", ".join(end_kinds) or "nothing")
        registers = registers_behind(ends)
        paths[key][0] += 1
        paths[key][1].update(f"{load.plain}/{pin}" for load, pin in registers)
        paths[key][2].update(load.plain for load, pin in ends)

        # Clocks of register paths
        capture = [load for load, _ in registers if FLOP_CELLS.match(load.master)]
        if start and FLOP_CELLS.match(start[0].master) and capture:
            launch = start[0]
            classes = (clock_class(launch.branch), clock_class(capture[0].branch))
            if classes == ("gated", "gated"):
                classes += ("same gate" if launch.branch == capture[0].branch else "other gate",)
            clocks[classes][0] += 1
            if launch.plain in timing["arrival"] and capture[0].plain in timing["arrival"]:
                clocks[classes][1].append(timing["arrival"][capture[0].plain] - timing["arrival"][launch.plain])

    print()
    print(f"Hold buffers: {len(holds):,}, by start and first ends (through buffers and inverters), with the sign-off")
    print("slack of the register and macro pins behind them (hold at FF, setup at SS, median and least, ps)")
    print(f"  {'buffers':>7} {'pins':>6} {'hold':>6} {'least':>6} {'setup':>6}  path")
    ranked = sorted(paths.items(), key=lambda item: -item[1][0])
    for (start, ends), (count, pins, _) in ranked[:14]:
        hold = [timing["hold"][pin] for pin in pins if pin in timing["hold"]]
        setup = [timing["setup"][pin] for pin in pins if pin in timing["setup"]]
        figures = [f"{median(hold):6.1f}", f"{min(hold):6.1f}"] if hold else ["", ""]
        figures.append(f"{median(setup):6.1f}" if setup else "")
        print(f"  {count:>7,} {len(pins):>6,} " + " ".join(f"{figure:>6}" for figure in figures)
              + f"  {start} -> {ends}")
    rest = sum(item[1][0] for item in ranked[14:])
    if rest:
        print(f"  {rest:>7,} in {len(ranked) - 14} other kinds")
    print("Hold buffers between registers, by launch and capture clock, with the capture minus launch arrival")
    for classes, (count, skews) in sorted(clocks.items(), key=lambda item: -item[1][0]):
        skews.sort()
        spread = f", arrival difference median {median(skews):.1f} ps, 90% {skews[9 * len(skews) // 10]:.1f} ps" \
            if skews else ""
        print(f"  {count:>7,}  {' -> '.join(classes[:2])}{' (' + classes[2] + ')' if len(classes) > 2 else ''}"
              f"{spread}")


def register_group(cell):
    return re.sub(r"\[[0-9]+\]", "", re.sub(r"\$.*$", "", cell.plain))


def repair_causes(cells):
    roots = collections.defaultdict(list)
    for cell in cells.values():
        if cell.group == "repair" and cell.part != "hold":
            net = next(iter(cell.inputs.values()))
            while net.driver is not None and net.driver[0].group == "repair" and net.driver[0].part != "hold":
                net = next(iter(net.driver[0].inputs.values()))
            roots[net.name].append(cell)
    by_net = {net.name: net for cell in cells.values() for net in cell.inputs.values() if net.name in roots}
    fanouts = collections.Counter()
    spans = collections.Counter()
    kinds = collections.Counter()
    sources = collections.Counter()
    largest = []
    for name, buffers in roots.items():
        root = by_net[name]
        members = {cell.name for cell in buffers}
        sinks = [load for load, _ in root.loads if load.name not in members]
        for buffer in buffers:
            for net in buffer.outputs.values():
                sinks += [load for load, _ in net.loads if load.name not in members]
        driver = root.driver[0] if root.driver else None
        points = [(cell.x, cell.y) for cell in sinks] + ([(driver.x, driver.y)] if driver else [])
        span = (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        count = len(buffers)
        fanouts[next(label for limit, label in ((8, "1-8"), (32, "9-32"), (128, "33-128"), (10 ** 9, "over 128"))
                     if len(sinks) <= limit)] += count
        spans[next(label for limit, label in ((50, "under 50 um"), (100, "50-100 um"), (200, "100-200 um"),
                                              (10 ** 9, "over 200 um")) if span < limit)] += count
        kinds[start_kind(root.driver, root)] += count

        # Register behind the driver
        source = driver
        if source is not None and source.group == "flop_inverter":
            source = driver_through_buffers(next(iter(source.inputs.values())))[0]
        if source is not None and FLOP_CELLS.match(source.master):
            sources[register_group(source)] += count
        elif source is not None and source.group == "port":
            net = next(iter(source.inputs.values()))
            while net.driver is not None and single_input(net.driver[0]):
                net = next(iter(net.driver[0].inputs.values()))
            sources[start_kind(net.driver, net)] += count
        else:
            sources["logic" if source is not None else start_kind(None, root)] += count
        largest.append((count, len(sinks), span, root.name, driver.plain if driver else "port"))

    total = sum(len(buffers) for buffers in roots.values())
    print()
    print(f"Repair and placement buffers other than hold: {total:,} on {len(roots):,} driven nets")
    print("  by the net's loads after buffering: " + ", ".join(
        f"{label} {fanouts[label]:,}" for label in ("1-8", "9-32", "33-128", "over 128")))
    print("  by the net's span (half perimeter): " + ", ".join(
        f"{label} {spans[label]:,}" for label in ("under 50 um", "50-100 um", "100-200 um", "over 200 um")))
    print("  by driver: " + ", ".join(f"{kind} {count:,}" for kind, count in kinds.most_common()))
    print("  by register behind the driver: " + ", ".join(
        f"{name} {count:,}" for name, count in sources.most_common(8)))
    print("  nets with the most buffers:")
    for count, sinks, span, net, driver in sorted(largest, reverse=True)[:5]:
        print(f"    {count:>5,} buffers, {sinks:>6,} loads, {span:>5.0f} um  {net} from {driver}")


def dummy_causes(cells):
    branches = collections.defaultdict(lambda: [0, 0.0, 0])
    for cell in cells.values():
        if cell.branch and cell.group == "dummy_load":
            branches[cell.branch][0] += 1
            branches[cell.branch][1] += cell.power[3]
        elif cell.branch and cell.group == "flop":
            branches[cell.branch][2] += 1
    print()
    print("Dummy loads by clock branch: loads, mW, flops of the branch")
    for branch in sorted(branches, key=lambda name: (name in CLOCK_PORTS, name)):
        loads, power, flops = branches[branch]
        print(f"  {branch:<24}{loads:>6,}{power:>9.3f}{flops:>8,}")


def main():
    parser = argparse.ArgumentParser(prog="power_groups.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="instance table of the sign-off power run")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--limits", default=LIMITS, help="limits with the stated macro figures")
    parser.add_argument("--causes", action="store_true", help="also trace the repair, hold and dummy load cells")
    parser.add_argument("--timing", help="sign-off timing folder of the functional mode (with FF/ and SS/)")
    args = parser.parse_args()
    try:
        print(f"power_groups: reading {args.power}")
        table = read_power(args.power)
        print(f"power_groups: reading {args.odb}")
        cells, nets = read_design(args.odb)
        print(f"power_groups: {len(cells):,} instances, {len(table):,} table rows")

        # Match the table to the database
        missing = [name for name in cells if name not in table]
        extra = [name for name in table if name not in cells]
        if missing or extra:
            raise Miss(f"{len(missing)} instances are missing from the table (first: {missing[:3]}), "
                       f"{len(extra)} rows name no instance (first: {extra[:3]})")
        for name, cell in cells.items():
            master, cell.power = table[name]
            if master != cell.master:
                raise Miss(f"{name} is {cell.master} in the database but {master} in the table")

        print("power_groups: tracing the clocks and classifying")
        classify(cells, nets)
        unclocked = [cell.plain for cell in cells.values() if cell.group in ("flop", "macro") and not cell.branch]
        if unclocked:
            raise Miss(f"{len(unclocked)} flops and macros hang on no clock (first: {unclocked[:3]})")
        unclassified = [cell for cell in cells.values() if cell.group is None]
        if unclassified:
            raise Miss(f"{len(unclassified)} instances fit no group (first: "
                       + ", ".join(f"{cell.plain} {cell.master}" for cell in unclassified[:5]) + ")")

        table_total = sum(values[3] for _, values in table.values())
        stated = stated_power(cells, args.limits)
        total, by_signoff = report_groups(cells, table_total, stated)
        report_clocks(cells)
        report_load_path(cells)

        # Compare with the sign-off report
        if args.report:
            if not os.path.isfile(args.report):
                raise Miss(f"report {args.report} not found")
            with open(args.report) as handle:
                figures = json.load(handle).get("figures", {})
            if "power_mw" not in figures:
                raise Miss(f"{args.report} holds no power_mw")
            print()
            print(f"sign-off report: total {figures['power_mw']:.3f} mW, here {total:.3f} mW")
            if abs(figures["power_mw"] - total) > REPORT_TOLERANCE_MW:
                raise Miss(f"the groups and stated figures add up to {total:.3f} mW, "
                           f"sign-off reports {figures['power_mw']:.3f} mW")

            # Hold the groups to sign-off's own split, which also checks the clock trace
            for signoff in ("clock", "sequential", "combinational", "macro"):
                key = f"{signoff}_power_mw"
                if key not in figures:
                    raise Miss(f"{args.report} holds no {key}")
                print(f"  {signoff}: sign-off {figures[key]:.3f} mW, here {by_signoff[signoff][1]:.3f} mW")
                if abs(figures[key] - by_signoff[signoff][1]) > REPORT_TOLERANCE_MW:
                    raise Miss(f"the {signoff} groups add up to {by_signoff[signoff][1]:.3f} mW, "
                               f"sign-off reports {figures[key]:.3f} mW")

        if args.causes:
            hold_causes(cells, read_timing(args.timing))
            repair_causes(cells)
            dummy_causes(cells)
    except Miss as miss:
        print(f"power_groups: FAIL: {miss}")
        sys.exit(1)
    print(f"power_groups: PASS, every instance in one group, total {total:.3f} mW")


if __name__ == "__main__":
    main()
