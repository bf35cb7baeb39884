#!/usr/bin/env python3
# Floorplan targets on the placed design

import argparse
import re
import sys

import odb

UTILIZATION_TARGET = 50.0
UTILIZATION_TOLERANCE = 5.0
KEEPOUT = 35.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
CHANNEL = 20.0
TOP_LAYER = "M7"
LANE_MACRO = re.compile(r"^u_lane(\d+)\.u_(coarse|fine)\.(?:gen_\w+\.)?u_macro")
ENGINE_MACRO = re.compile(r"^gen_engine\[(\d+)\]\.u_engine\.u_(top|subtree)\.(?:gen_\w+\.)?u_macro")

failures = []


def report(name, good, detail):
    print(f"check_floorplan: {'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
    if not good:
        failures.append(name)


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


def setting(path, name):
    value = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?" + name + r"\s*\??:?=\s*(\S*)", line)
            if match:
                value = match.group(1)
    return value


def signal_boxes(inst):
    """Yield each signal pin of a placed instance with its placed box."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield iterm.getMTerm().getName(), iterm.getBBox()


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
    utilization = 100 * used / core_area
    good = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report("utilization", good, f"{utilization:.1f}% of the core ({used:.0f} of {core_area:.0f} um2, cells, taps and macros), "
           f"target {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")


def check_keepout(block, tech, dbu):
    die = block.getDieArea()
    side = int(round(KEEPOUT * dbu))
    area = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())

    # No cell inside
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), area)]
    report("keep-out cells", not inside, f"{len(inside)} instances in the {KEEPOUT:.0f} x {KEEPOUT:.0f} um corner" +
           (f", such as {inside[0]}" if inside else ""))

    # A hard placement blockage over it
    blocked = any(not blockage.isSoft() and covers(blockage.getBBox(), area) for blockage in block.getBlockages())
    report("keep-out placement blockage", blocked, "hard blockage covers the corner" if blocked else "no hard blockage covers the corner")

    # Routing obstructions on M1 to M5
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and covers(obstruction.getBBox(), area)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in layers]
    report("keep-out routing obstructions", not missing, "M1 to M5 obstructed" if not missing else f"missing on {' '.join(missing)}")

    # No supply shape on M1 to M5 inside
    low = {tech.findLayer(layer).getRoutingLevel() for layer in KEEPOUT_LAYERS}
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    layer = (wire.getTechVia() or wire.getBlockVia()).getBottomLayer()
                else:
                    layer = wire.getTechLayer()
                if layer.getRoutingLevel() in low and overlaps(wire, area):
                    shapes += 1
    report("keep-out grid", shapes == 0, f"{shapes} supply shapes on M1 to M5 in the corner")


def check_pins(block, dbu):
    die = block.getDieArea()
    keepout_west = die.xMax() - int(round(KEEPOUT * dbu))
    rules = [
        ("s_axis_", "west edge", lambda box: box.xMin() == die.xMin()),
        ("score_", "south edge", lambda box: box.yMin() == die.yMin()),
        ("ring_", "north edge, west of the keep-out", lambda box: box.yMax() == die.yMax() and box.xMax() <= keepout_west),
        ("scan_", "north edge, west of the keep-out", lambda box: box.yMax() == die.yMax() and box.xMax() <= keepout_west),
        ("clk", "north edge, west of the keep-out", lambda box: box.yMax() == die.yMax() and box.xMax() <= keepout_west),
        ("rst_n", "north edge, west of the keep-out", lambda box: box.yMax() == die.yMax() and box.xMax() <= keepout_west),
    ]
    for prefix, side, rule in rules:
        ports = [bterm for bterm in block.getBTerms()
                 if (bterm.getName().startswith(prefix) if prefix.endswith("_") else bterm.getName() == prefix)]
        wrong = []
        for bterm in ports:
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes or not all(rule(box) for box in boxes):
                wrong.append(bterm.getName())
        good = bool(ports) and not wrong
        detail = f"{len(ports)} ports on the {side}" if good else \
            (f"no {prefix} ports" if not ports else f"{len(wrong)} of {len(ports)} off the {side}, such as {wrong[0]}")
        report(f"pins {prefix}", good, detail)


def check_macros(block, dbu):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        lane = LANE_MACRO.match(name)
        engine = ENGINE_MACRO.match(name)
        if lane:
            unit, side = f"lane {lane.group(1)}", "west"
        elif engine:
            index = int(engine.group(1))
            unit, side = f"engine {index}", "east" if index % 4 in (0, 2) else "west"
        else:
            report(f"macro {name}", False, "not a known table")
            continue
        macros.setdefault(unit, []).append((name, inst, side))

    count = 0
    wrong = []
    for unit, members in sorted(macros.items()):
        for name, inst, side in members:
            count += 1
            box = inst.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            pins = list(signal_boxes(inst))
            pin_x = sum((rect.xMin() + rect.xMax()) / 2 for _, rect in pins) / len(pins)
            facing = "west" if pin_x < centre_x else "east"
            if facing != side:
                wrong.append(f"{name} faces {facing}, not {side}")
                continue

            # Read data at the end nearer the unit's other table
            partners = [other for other_name, other, _ in members if other_name != name]
            read_y = [(rect.yMin() + rect.yMax()) / 2 for term, rect in pins if term.startswith("rd_out")]
            other_y = [(rect.yMin() + rect.yMax()) / 2 for term, rect in pins if not term.startswith("rd_out")]
            if partners:
                partner_y = sum((other.getBBox().yMin() + other.getBBox().yMax()) / 2 for other in partners) / len(partners)
                read_low = sum(read_y) / len(read_y) < sum(other_y) / len(other_y)
                if read_low != (partner_y < (box.yMin() + box.yMax()) / 2):
                    wrong.append(f"{name} has its read data away from the rest of {unit}")
                    continue

            # A clear channel in front of the pin edge
            edge = box.xMin() if side == "west" else box.xMax()
            reach = int(round(CHANNEL * dbu))
            front = (edge - reach, box.yMin(), edge, box.yMax()) if side == "west" else (edge, box.yMin(), edge + reach, box.yMax())
            blocked = [other.getName() for other in block.getInsts()
                       if other.getMaster().isBlock() and other is not inst and overlaps(other.getBBox(), front)]
            core = block.getCoreArea()
            if blocked or front[0] < core.xMin() or front[2] > core.xMax():
                wrong.append(f"{name} has less than {CHANNEL:.0f} um in front of its pins")
    report("macro orientation", count > 0 and not wrong,
           f"{count} macros face their channels with {CHANNEL:.0f} um clear" if count and not wrong else
           ("no macros found" if not count else f"{len(wrong)} wrong, such as {wrong[0]}"))


def check_layers(tech, config):
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = routing[-1] if routing else None
    report("stack", top == TOP_LAYER, f"top routing layer in the database is {top}")
    value = setting(config, "MAX_ROUTING_LAYER")
    report("MAX_ROUTING_LAYER", value == TOP_LAYER, f"flow settings give {value}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan targets. Run it with openroad -python -no_init -exit.")
    parser.add_argument("--odb", required=True, help="placed design, such as 3_3_place_gp.odb")
    parser.add_argument("--config", required=True, help="flow settings, flow/config.mk")
    arguments = parser.parse_args()

    # Read the design
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.odb)
        open(arguments.config).close()
    except Exception as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        sys.exit(1)
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"check_floorplan: FAIL, {arguments.odb} holds no design")
        sys.exit(1)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()
    print(f"check_floorplan: reading {arguments.odb}", flush=True)

    check_utilization(block, dbu)
    check_keepout(block, tech, dbu)
    check_pins(block, dbu)
    check_macros(block, dbu)
    check_layers(tech, arguments.config)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
