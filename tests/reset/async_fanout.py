# Async clear fan-out check

import argparse
import collections
import json
import re
import sys

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
CLOCKED_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
NOT_HARDWARE = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux", "$lut", "$sop", "$buf"}
SYNCHRONIZERS = {"sync_2ff", "reset_sync"}


class Netlist:
    def __init__(self, flat, top):
        module = flat["modules"][top]
        self.cells = module["cells"]
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks[bit].append((name, port, index))
        self.outputs = {}
        self.inputs = {}
        for name, port in module["ports"].items():
            side = self.outputs if port["direction"] == "output" else self.inputs
            for index, bit in enumerate(port["bits"]):
                side.setdefault(bit, f"{name}[{index}]" if len(port["bits"]) > 1 else name)
        self.nets = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                if isinstance(bit, int) and (bit not in self.nets or len(label) < len(self.nets[bit])):
                    self.nets[bit] = label
        self.top_nets = {name: net["bits"] for name, net in module["netnames"].items()}

    def register(self, name):
        # Name a flop after the signal that slang or the memory mapper gave it
        match = re.match(r"^\$driver\$(.+)$", name) or re.match(r"^\$memory\\(.+)\$\d+$", name)
        if match:
            return match.group(1)
        match = re.match(r"^\$\\(.+)\$rdreg\[(\d+)\]$", name)
        if match:
            return f"{match.group(1)} read register {match.group(2)}"
        if not name.startswith("$"):
            return name
        bits = self.cells[name]["connections"].get("Q", [])
        labels = sorted({self.nets.get(bit, "?").split("[")[0] for bit in bits})
        return "/".join(labels) if labels else name


def root_ports(netlist, bits):
    """Input ports in the fan-in of the bits, through logic and every flop pin but the clock."""
    found = set()
    seen = set(bits)
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in netlist.inputs:
            found.add(netlist.inputs[bit].split("[")[0])
        driver = netlist.driver.get(bit)
        if not driver:
            continue
        cell = netlist.cells[driver[0]]
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port == "CLK":
                continue
            for source in cell["connections"][port]:
                if isinstance(source, int) and source not in seen:
                    seen.add(source)
                    stack.append(source)
    return found


def instance_types(hierarchy, top):
    """Instance path and module of every instance, from the modules that slang keeps apart."""
    found = {}
    for name in hierarchy["modules"]:
        module, _, path = name.partition(f"${top}.")
        if path:
            found[path] = module
    return found


class ResetEvaluator:
    """Three-valued evaluation of a bit with one reset asserted and every other state unknown."""

    def __init__(self, netlist, reset_bit):
        self.netlist = netlist
        self.reset_bit = reset_bit
        self.memo = {}

    def bit(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return None
        if bit == self.reset_bit:
            return 1
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = None
        driver = self.netlist.driver.get(bit)
        value = self.cell_output(*driver) if driver else None
        self.memo[bit] = value
        return value

    def operand(self, cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return self.bit(bits[index])
        if cell["parameters"].get(f"{port}_SIGNED", "0").strip("0") and bits:
            return self.bit(bits[-1])
        return 0

    def all_bits(self, cell, port):
        return [self.bit(bit) for bit in cell["connections"][port]]

    def cell_output(self, name, port, index):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind not in COMBINATIONAL:
            return None
        if kind in ("$mux", "$bwmux"):
            select = self.operand(cell, "S", index if kind == "$bwmux" else 0)
            if select is not None:
                return self.operand(cell, "B" if select else "A", index)
            a, b = self.operand(cell, "A", index), self.operand(cell, "B", index)
            return a if a == b else None
        if kind == "$pmux":
            selects = self.all_bits(cell, "S")
            width = len(cell["connections"]["Y"])
            if None in selects or sum(selects) > 1:
                return None
            if sum(selects) == 0:
                return self.operand(cell, "A", index)
            return self.bit(cell["connections"]["B"][selects.index(1) * width + index])
        if kind in ("$not", "$pos"):
            value = self.operand(cell, "A", index)
            return value if kind == "$pos" or value is None else 1 - value
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = self.operand(cell, "A", index), self.operand(cell, "B", index)
            if kind == "$and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            if kind == "$or":
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$xor" else 1 - (a ^ b)
        if index > 0 and kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not",
                                  "$logic_and", "$logic_or", "$eq", "$ne"):
            return 0
        if kind == "$reduce_and":
            values = self.all_bits(cell, "A")
            return 0 if 0 in values else (1 if None not in values else None)
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            values = self.all_bits(cell, "A")
            value = 1 if 1 in values else (0 if None not in values else None)
            return value if kind != "$logic_not" or value is None else 1 - value
        if kind in ("$logic_and", "$logic_or"):
            sides = []
            for side in ("A", "B"):
                values = self.all_bits(cell, side)
                sides.append(1 if 1 in values else (0 if None not in values else None))
            if kind == "$logic_and":
                return 0 if 0 in sides else (1 if sides == [1, 1] else None)
            return 1 if 1 in sides else (0 if sides == [0, 0] else None)
        if kind in ("$eq", "$ne"):
            width = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            pairs = [(self.operand(cell, "A", i), self.operand(cell, "B", i)) for i in range(width)]
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                return None
            return equal if kind == "$eq" else 1 - equal
        return None


def active(value, cell, pin):
    polarity = 1 if cell["parameters"].get(f"{pin}_POLARITY", "1").strip("0") else 0
    return value == polarity


def reset_bits(netlist, name, evaluators):
    """Q bits of a clocked flop that every reset drive to a constant."""
    cell = netlist.cells[name]
    kind = cell["type"]
    width = len(cell["connections"]["Q"])
    cleared = set()
    for evaluator in evaluators:
        enabled = True
        if "EN" in cell["connections"] and kind != "$sdffe":
            enabled = active(evaluator.bit(cell["connections"]["EN"][0]), cell, "EN")
        if kind.startswith("$sdff"):
            if enabled and active(evaluator.bit(cell["connections"]["SRST"][0]), cell, "SRST"):
                cleared.update(range(width))
            continue
        if not enabled:
            continue
        for index, bit in enumerate(cell["connections"]["D"]):
            if evaluator.bit(bit) is not None:
                cleared.add(index)
    return cleared


def fanout(netlist, name, port, index):
    """Bits that a change on one input pin of a combinational cell can reach."""
    cell = netlist.cells[name]
    outputs = [port_name for port_name, direction in cell["port_directions"].items() if direction == "output"]
    kind = cell["type"]
    if kind in BITWISE or (kind in ("$mux", "$pmux") and port != "S"):
        y = cell["connections"]["Y"]
        width = len(y)
        if kind == "$pmux" and port == "B":
            return [y[index % width]]
        if len(cell["connections"][port]) == width:
            return [y[index]]
    return [bit for output in outputs for bit in cell["connections"][output] if isinstance(bit, int)]


def first_stage(netlist, name, scopes, register):
    """True for a flop in a synchronizer whose D comes from outside the synchronizer."""
    for scope, module in scopes.items():
        if module in SYNCHRONIZERS and register.startswith(scope + ".") and "." not in register[len(scope) + 1:]:
            for bit in netlist.cells[name]["connections"]["D"]:
                driver = netlist.driver.get(bit)
                if driver and netlist.cells[driver[0]]["type"] in CLOCKED_FLOPS | ASYNC_FLOPS \
                        and netlist.register(driver[0]).startswith(scope + "."):
                    return False
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", default=[],
                        help="net of a synchronous reset, asserted high (default srst and ring_srst)")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro cell name")
    args = parser.parse_args()
    resets = args.reset or ["srst", "ring_srst"]

    # Read the netlists
    print(f"async_fanout: reading {args.flat}")
    flat = json.load(open(args.flat))
    hierarchy = json.load(open(args.hierarchy))
    if args.top not in flat["modules"]:
        print(f"async_fanout: FAIL, no module {args.top} in {args.flat}")
        return 1
    netlist = Netlist(flat, args.top)
    scopes = instance_types(hierarchy, args.top)
    macros = set(args.macro)
    unknown = sorted({cell["type"] for cell in netlist.cells.values()
                      if cell["type"].startswith("$") and cell["type"] not in
                      COMBINATIONAL | CLOCKED_FLOPS | ASYNC_FLOPS | NOT_HARDWARE})
    if unknown:
        print(f"async_fanout: FAIL, cell types without a rule: {' '.join(unknown)}")
        return 1
    synchronizers = sorted(scope for scope, module in scopes.items() if module in SYNCHRONIZERS)
    print(f"async_fanout: {len(netlist.cells)} cells, synchronizers {' '.join(synchronizers)}")

    # Find the synchronous resets
    evaluators = []
    for reset in resets:
        bits = netlist.top_nets.get(reset)
        if not bits or len(bits) != 1 or not isinstance(bits[0], int):
            print(f"async_fanout: FAIL, no one-bit net {reset} for the synchronous reset")
            return 1
        evaluator = ResetEvaluator(netlist, bits[0])
        evaluator.ports = root_ports(netlist, bits)
        evaluators.append(evaluator)
        print(f"async_fanout: synchronous reset {reset} follows {' '.join(sorted(evaluator.ports)) or 'no input port'}")

    # List the flops with an asynchronous clear or set
    starts = sorted((netlist.register(name), name) for name, cell in netlist.cells.items()
                    if cell["type"] in ASYNC_FLOPS)
    if not starts:
        print("async_fanout: FAIL, no flop with an asynchronous clear or set")
        return 1
    print(f"async_fanout: {len(starts)} flops with an asynchronous clear or set")

    # Walk forward from every one of them
    # Yosys's opt_dff takes any condition that forces a constant as a synchronous reset (the engine's
    # leaf register is cleared by choice_live), so a clocked flop counts as reset only where srst or
    # ring_srst alone drive its next state to a constant. Only the synchronous reset that follows the
    # same reset port as the start's asynchronous clear will clear a torn value, so only it counts.
    reset_cache = {}
    offending = collections.OrderedDict()
    for start, start_cell in starts:
        cell = netlist.cells[start_cell]
        clears = [bit for pin in ASYNC_PINS if pin in cell["connections"] for bit in cell["connections"][pin]]
        ports = root_ports(netlist, [bit for bit in clears if isinstance(bit, int)])
        domain = [evaluator for evaluator in evaluators if evaluator.ports & ports]
        allowed = collections.Counter()
        origin = {}
        queue = collections.deque()
        for bit in netlist.cells[start_cell]["connections"]["Q"]:
            if isinstance(bit, int):
                origin[bit] = None
                queue.append(bit)
        while queue:
            bit = queue.popleft()
            if bit in netlist.outputs:
                allowed["output port"] += 1
            for name, port, index in netlist.sinks.get(bit, []):
                cell = netlist.cells[name]
                kind = cell["type"]
                reached = []
                end = None
                if kind in NOT_HARDWARE:
                    continue
                if kind in COMBINATIONAL:
                    reached = fanout(netlist, name, port, index)
                elif kind in ASYNC_FLOPS:
                    if port in ASYNC_PINS:
                        allowed["asynchronous reset pin"] += 1
                    elif port == "CLK":
                        end = "clock pin"
                    else:
                        allowed["input of a flop with an asynchronous clear"] += 1
                elif kind in CLOCKED_FLOPS:
                    register = netlist.register(name)
                    if port == "CLK":
                        end = "clock pin"
                    elif port == "D" and first_stage(netlist, name, scopes, register):
                        allowed["synchronizer first stage"] += 1
                    else:
                        key = (name, tuple(sorted(ports)))
                        if key not in reset_cache:
                            reset_cache[key] = reset_bits(netlist, name, domain)
                        q = cell["connections"]["Q"]
                        targets = [index] if port == "D" else range(len(q))
                        if all(target in reset_cache[key] for target in targets):
                            reached = [q[target] for target in targets if isinstance(q[target], int)]
                        else:
                            end = f"{port} of a flop without reset"
                elif kind in macros:
                    end = f"{port} of an SRAM macro"
                elif kind.startswith("ICG"):
                    end = f"{port} of a clock gate"
                else:
                    end = f"{port} of an unknown cell {kind}"
                for next_bit in reached:
                    if next_bit not in origin:
                        origin[next_bit] = (bit, name)
                        queue.append(next_bit)
                if end:
                    target = netlist.register(name) if kind in CLOCKED_FLOPS | ASYNC_FLOPS else name
                    key = (start, target)
                    if key not in offending:
                        # Name the reset flops passed on the way
                        via = []
                        step = bit
                        while origin.get(step):
                            step, through = origin[step]
                            if netlist.cells[through]["type"] in CLOCKED_FLOPS:
                                via.append(netlist.register(through))
                        offending[key] = {"pins": collections.Counter(), "via": list(dict.fromkeys(reversed(via)))}
                    offending[key]["pins"][end] += 1
        found = sum(1 for key in offending if key[0] == start)
        ends = ", ".join(f"{count} {kind}" for kind, count in sorted(allowed.items())) or "none"
        print(f"async_fanout: {start} (cleared from {' '.join(sorted(ports))}): {len(origin)} bits reached, "
              f"allowed ends: {ends}; offending ends: {found}")

    # Report every offending start and end
    for (start, target), entry in offending.items():
        pins = ", ".join(f"{count} {pin}" for pin, count in sorted(entry["pins"].items()))
        via = f" through {' -> '.join(entry['via'])}" if entry["via"] else ""
        print(f"  {start} -> {target}: {pins}{via}")
    print(f"async_fanout: {len(offending)} offending start and end pairs")

    if offending:
        print("async_fanout: FAIL")
        return 1
    print("async_fanout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
