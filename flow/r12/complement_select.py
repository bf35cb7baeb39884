#!/usr/bin/env python3
# Complement register choice

import argparse
import collections
import json
import sys

# Registers that the map in complement_map.v can rewrite. Registers with an asynchronous reset
# stay as they are.
REWRITTEN = {"$_DFF_P_", "$_DFFE_PP_", "$_SDFF_PP0_", "$_SDFF_PP1_", "$_SDFFE_PP0P_", "$_SDFFE_PP1P_"}


def read_netlist(path, top):
    design = json.load(open(path))
    modules = design["modules"]
    if top not in modules:
        sys.exit(f"complement_select: module {top} not in {path}")
    module = modules[top]
    cells = module["cells"]
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            definition = modules.get(cell["type"])
            if definition is None:
                sys.exit(f"complement_select: no port directions for {name} ({cell['type']})")
            directions = {port: value["direction"] for port, value in definition["ports"].items()}
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    for port, value in module["ports"].items():
        for bit in value["bits"]:
            if isinstance(bit, str):
                continue
            if value["direction"] == "input":
                drivers[bit] = (None, port)
            else:
                loads[bit].append((None, port))
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser(description="Choose the registers that store their complement")
    parser.add_argument("netlist", help="Yosys JSON netlist ahead of flop mapping")
    parser.add_argument("output", help="register names, one a line")
    parser.add_argument("--top", default="borax_tse")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist, args.top)
    registers = sorted(name for name, cell in cells.items() if cell["type"] in REWRITTEN)
    print(f"complement_select: {len(registers)} registers can store their complement")

    def cell_type(name):
        return None if name is None else cells[name]["type"]

    # Collect the phase that each load needs of its source net, through any inverters
    # A macro, clock gate or output port pin needs the true value, and the D pin of a plain
    # register needs the value that the register stores. Logic takes either phase, because ABC
    # maps it with the inversion folded in. The D pin of a register with an enable or a
    # synchronous reset is logic too, since flop mapping puts a multiplexer in front of it.
    needs = collections.defaultdict(list)

    def follow(bit, parity, source, seen):
        for name, port in loads[bit]:
            kind = cell_type(name)
            if kind == "$_NOT_":
                out = cells[name]["connections"]["Y"][0]
                if out not in seen:
                    seen.add(out)
                    follow(out, parity ^ 1, source, seen)
            elif kind == "$_DFF_P_" and port == "D":
                needs[source].append((name, parity))
            elif kind is not None and kind.startswith("$_DFF_P") and port == "D":
                needs[source].append((None, parity))
            elif kind is None or not kind.startswith("$_"):
                needs[source].append((None, parity))

    for bit in sorted(set(drivers) | set(loads)):
        if bit in drivers and cell_type(drivers[bit][0]) == "$_NOT_":
            continue
        follow(bit, 0, bit, {bit})

    # Describe what each source net can give
    # A register gives only the phase on its QN, a port, macro or clock gate only the true value,
    # and logic either phase, but one phase alone for free.
    nets = []
    for bit, wanted in needs.items():
        driver = drivers.get(bit, (None, None))[0]
        kind = cell_type(driver)
        if kind in REWRITTEN:
            supply = driver
        elif kind is not None and kind.startswith("$_"):
            supply = "logic"
        elif kind is None and bit not in drivers:
            continue
        else:
            supply = "true"
        nets.append((supply, wanted))

    flipped = set()

    def net_cost(net):
        supply, wanted = net
        phases = {(1 if name in flipped else 0) ^ parity if name else parity for name, parity in wanted}
        if supply == "logic":
            return 1 if len(phases) == 2 else 0
        given = 0 if supply == "true" or supply in flipped else 1
        return 1 if phases - {given} else 0

    nets_of = collections.defaultdict(set)
    for index, (supply, wanted) in enumerate(nets):
        if supply not in ("logic", "true"):
            nets_of[supply].add(index)
        for name, _ in wanted:
            if name:
                nets_of[name].add(index)

    def cost(indices):
        return sum(net_cost(nets[index]) for index in indices)

    def try_flip(group):
        indices = set().union(*(nets_of[name] for name in group))
        before = cost(indices)
        flipped.symmetric_difference_update(group)
        if cost(indices) < before:
            return True
        flipped.symmetric_difference_update(group)
        return False

    stock = cost(range(len(nets)))
    print(f"complement_select: {stock} inverters between registers, ports and macros as stored")

    # Search from every register stored as it is
    # A net that loads several registers moves them together, because their inverter is shared
    # and flipping one of them alone never pays.
    groups = []
    for supply, wanted in nets:
        group = sorted({name for name, _ in wanted if name})
        if len(group) > 1:
            groups.append(group)
    improved = True
    rounds = 0
    while improved:
        improved = False
        rounds += 1
        for name in registers:
            if nets_of[name] and try_flip({name}):
                improved = True
        for group in groups:
            for target in (True, False):
                move = {name for name in group if (name in flipped) != target}
                if move and try_flip(move):
                    improved = True

    chosen = sorted(flipped)
    remaining = cost(range(len(nets)))
    print(f"complement_select: {len(chosen)} registers store their complement, "
          f"and {remaining} of those inverters remain after {rounds} rounds")
    with open(args.output, "w") as handle:
        handle.writelines(name + "\n" for name in chosen)


if __name__ == "__main__":
    main()
