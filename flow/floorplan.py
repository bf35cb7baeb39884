#!/usr/bin/env python3
# Borax-TSE floorplan

import argparse
import math
import os
import re
import sys

import odb

UTILIZATION = 0.50
ASPECT = 1.2
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
COLUMN_MARGIN = 1.08
FRONT_END = 25.0
CHANNEL = 25.0
BACK_GAP = 4.0
CENTRE = 36.0
KEEPOUT = 35.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
INGRESS_MARGIN = 40.0
TAP_DISTANCE = 25.0

LANE_MACRO = re.compile(r"^u_lane(\d+)\.u_(coarse|fine)\.(?:gen_\w+\.)?u_macro(?:_(\d+))?$")
ENGINE_MACRO = re.compile(r"^gen_engine\[(\d+)\]\.u_engine\.u_(top|subtree)\.(?:gen_\w+\.)?u_macro(?:_(\d+))?$")
MASTERS = {
    "coarse": "fakeram7_64x256",
    "fine": "fakeram7_256x256",
    "top": "fakeram7_64x256",
    "subtree": "fakeram_256x128",
}


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: ERROR {message}", flush=True)
    sys.exit(1)


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


class Macro:
    def __init__(self, inst, unit, table, part, dbu):
        self.name = inst.getName()
        self.master = inst.getMaster()
        self.unit = unit
        self.table = table
        self.part = part
        self.width = self.master.getWidth() / dbu
        self.height = self.master.getHeight() / dbu
        self.pins_west, self.read_low = pin_sides(self.master)
        self.x = self.y = None
        self.orientation = None


def pin_sides(master):
    """Return whether the signal pins sit on the west edge and the read data at the south end, in R0."""
    signal_x = []
    read_y = []
    other_y = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                signal_x.append((box.xMin() + box.xMax()) / 2)
                centre = (box.yMin() + box.yMax()) / 2
                (read_y if mterm.getName().startswith("rd_out") else other_y).append(centre)
    if not signal_x or not read_y or not other_y:
        fail(f"{master.getName()} has no pins to orient by")
    pins_west = sum(signal_x) / len(signal_x) < master.getWidth() / 2
    read_low = sum(read_y) / len(read_y) < sum(other_y) / len(other_y)
    return pins_west, read_low


def orientation(macro, pins_west, read_low):
    """Choose the orientation that puts the pins and the read data where they are wanted."""
    flip_x = macro.pins_west != pins_west
    flip_y = macro.read_low != read_low
    return {(False, False): "R0", (True, False): "MY", (False, True): "MX", (True, True): "R180"}[(flip_x, flip_y)]


def find_macros(block, dbu):
    lanes = {}
    engines = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        match = LANE_MACRO.match(name) or ENGINE_MACRO.match(name)
        if not match:
            fail(f"macro {name} ({inst.getMaster().getName()}) has no place in the floorplan")
        unit, table, part = int(match.group(1)), match.group(2), int(match.group(3) or 0)
        if inst.getMaster().getName() != MASTERS[table]:
            fail(f"{name} is a {inst.getMaster().getName()}, expected {MASTERS[table]}")
        target = lanes if name.startswith("u_lane") else engines
        target.setdefault(unit, {}).setdefault(table, []).append(Macro(inst, unit, table, part, dbu))
    for units in (lanes, engines):
        for tables in units.values():
            for parts in tables.values():
                parts.sort(key=lambda macro: macro.part)
    return lanes, engines


def unit_stack(first, second, north):
    """Stack a unit's two tables so that their read data meet in the middle of the unit."""
    if north:
        return [(macro, True) for macro in first] + [(macro, False) for macro in second]
    return [(macro, True) for macro in second] + [(macro, False) for macro in first]


class Column:
    def __init__(self, name, stack, pins_west):
        self.name = name
        self.stack = stack
        self.pins_west = pins_west
        self.width = max(macro.width for macro, _ in stack) if stack else 0.0
        self.height = sum(macro.height for macro, _ in stack)
        self.x = None


def plan_columns(lanes, engines):
    # Binner column: lane 0 fine and coarse, then lane 1 coarse and fine, north to south
    binner = []
    for lane, north in ((0, True), (1, False)):
        if lane not in lanes:
            fail(f"lane {lane} has no macros")
        tables = lanes[lane]
        binner += unit_stack(tables.get("fine", []), tables.get("coarse", []), north)
    columns = [Column("binner", binner, True)]

    # Engine columns: four engines to a pair, the north engine first in each column
    count = max(engines) + 1 if engines else 0
    if sorted(engines) != list(range(count)):
        fail(f"engine macros found for {sorted(engines)}, expected 0 to {count - 1}")
    pairs = []
    for first in range(0, count, 4):
        pair = []
        for side, pins_west in ((0, False), (1, True)):
            stack = []
            for engine, north in ((first + side, True), (first + side + 2, False)):
                if engine < count:
                    tables = engines[engine]
                    stack += unit_stack(tables.get("top", []), tables.get("subtree", []), north)
            pair.append(Column(f"engines {first + side} and {first + side + 2}", stack, pins_west))
        pairs.append(pair)
    return columns[0], pairs


def column_span(pairs):
    return sum(pair[0].width + CHANNEL + pair[1].width for pair in pairs) + BACK_GAP * max(len(pairs) - 1, 0)


def estimate_taps(width, height):
    # The platform's tapcell settings give about one tap per 25 um of row.
    return height / ROW_HEIGHT * width / TAP_DISTANCE


def main():
    parser = argparse.ArgumentParser(description="Write the Borax-TSE floorplan for the flow. Run it with openroad -python -no_init -exit.")
    parser.add_argument("--odb", required=True, help="synthesized design (1_synth.odb)")
    parser.add_argument("--output", required=True, help="folder for the generated files")
    arguments = parser.parse_args()

    # Read the synthesized design
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    log(f"read {arguments.odb}")

    # Find every macro by name and master
    lanes, engines = find_macros(block, dbu)
    macros = [macro for units in (lanes, engines) for tables in units.values() for parts in tables.values() for macro in parts]
    log(f"found {len(macros)} macros: {len(lanes)} lanes, {len(engines)} engines")

    # Sum the areas that sign-off counts
    cell_area = 0.0
    tap_master = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getType() == "CORE_WELLTAP" and tap_master is None:
                tap_master = master
    tap_area = tap_master.getWidth() * tap_master.getHeight() / dbu / dbu if tap_master else SITE_WIDTH * 2 * ROW_HEIGHT
    macro_area = sum(macro.width * macro.height for macro in macros)
    log(f"standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")

    # Size the core from the macro columns
    binner, pairs = plan_columns(lanes, engines)
    west_pairs = pairs[:(len(pairs) + 1) // 2]
    east_pairs = pairs[(len(pairs) + 1) // 2:]
    columns_width = FRONT_END + binner.width + BACK_GAP + column_span(west_pairs) + CENTRE + column_span(east_pairs) + KEEPOUT
    tallest = max([binner.height + ROW_HEIGHT * len(binner.stack)] +
                  [column.height + ROW_HEIGHT * len(column.stack) for pair in pairs for column in pair])
    columns_height = tallest + 2 * COLUMN_MARGIN

    # Size the core from the area, taps included
    width = max(columns_width, ASPECT * columns_height)
    for _ in range(3):
        taps = estimate_taps(width, width / ASPECT)
        area_width = math.sqrt((cell_area + taps * tap_area + macro_area) / UTILIZATION * ASPECT)
        width = max(columns_width, ASPECT * columns_height, area_width)
    core_width = snap_up(width, SITE_WIDTH)
    core_height = snap_up(core_width / ASPECT, ROW_HEIGHT)
    bound = "area" if area_width >= max(columns_width, ASPECT * columns_height) else "macro columns"
    log(f"core {core_width:.2f} x {core_height:.2f} um, set by the {bound} "
        f"(columns need {columns_width:.1f} x {columns_height:.1f}, area needs {area_width:.1f} wide)")

    # Give the spare width to the centre
    centre = CENTRE + core_width - columns_width
    x = CORE_MARGIN + FRONT_END
    binner.x = x
    x += binner.width + BACK_GAP
    for index, pair in enumerate(west_pairs):
        pair[0].x = x
        pair[1].x = x + pair[0].width + CHANNEL
        x = pair[1].x + pair[1].width + (BACK_GAP if index < len(west_pairs) - 1 else 0)
    centre_west = x
    x += centre
    centre_east = x
    for pair in east_pairs:
        pair[0].x = x
        pair[1].x = x + pair[0].width + CHANNEL
        x = pair[1].x + pair[1].width + BACK_GAP
    log(f"centre {centre_west:.1f} to {centre_east:.1f} um")

    # Stack each column north to south, centred on the core, pins to its pin edge
    # Each macro starts on a row, so a column grows by up to one row a macro.
    for column in [binner] + [column for pair in pairs for column in pair]:
        y = CORE_MARGIN + (core_height + column.height + ROW_HEIGHT * len(column.stack)) / 2
        for macro, read_low in column.stack:
            y = snap_down(y - macro.height, ROW_HEIGHT)
            macro.orientation = orientation(macro, column.pins_west, read_low)
            left = column.x if column.pins_west else column.x + column.width - macro.width
            macro.x = snap(left, SITE_WIDTH)
            macro.y = y
        if y < CORE_MARGIN + COLUMN_MARGIN / 2:
            fail(f"the {column.name} column leaves the core")

    # Expected utilization as sign-off counts it
    taps = estimate_taps(core_width, core_height)
    utilization = (cell_area + taps * tap_area + macro_area) / (core_width * core_height)
    log(f"expected utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 cells, about {taps:.0f} taps, "
        f"{macro_area:.0f} um2 macros over {core_width * core_height:.0f} um2)")

    # Write the die and core
    os.makedirs(arguments.output, exist_ok=True)
    die_width = round(core_width + 2 * CORE_MARGIN, 3)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    with open(os.path.join(arguments.output, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        handle.write(f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + core_width, 3)} {round(CORE_MARGIN + core_height, 3)}\n")

    # Write the macro placement
    with open(os.path.join(arguments.output, "macros.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        for column in [binner] + [column for pair in pairs for column in pair]:
            handle.write(f"\n# Place the {column.name} column, pins {'west' if column.pins_west else 'east'}\n")
            for macro, _ in column.stack:
                handle.write(f"place_macro -macro_name {{{macro.name}}} -location {{{macro.x} {macro.y}}} -orientation {macro.orientation}\n")

    # Write the keep-out
    keepout = (round(die_width - KEEPOUT, 3), round(die_height - KEEPOUT, 3), die_width, die_height)
    with open(os.path.join(arguments.output, "keepout.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n\n")
        handle.write("# Block placement in the monitor keep-out\n")
        handle.write(f"create_blockage -region {{{keepout[0]} {keepout[1]} {keepout[2]} {keepout[3]}}}\n\n")
        handle.write("# Block routing on M1 to M5 over it\n")
        handle.write("set block [ord::get_db_block]\n")
        handle.write("set tech [ord::get_db_tech]\n")
        box = [int(round(value * dbu)) for value in keepout]
        for layer in KEEPOUT_LAYERS:
            handle.write(f"odb::dbObstruction_create $block [$tech findLayer {layer}] {' '.join(map(str, box))}\n")
        handle.write("\n# Shorten the rows that reach into it, so that no tap lands there\n")
        handle.write("foreach row [$block getRows] {\n")
        handle.write("    set box [$row getBBox]\n")
        handle.write(f"    if {{[$box yMax] <= {box[1]} || [$box xMax] <= {box[0]}}} continue\n")
        handle.write("    lassign [$row getOrigin] x y\n")
        handle.write("    set name [$row getName]\n")
        handle.write("    set site [$row getSite]\n")
        handle.write("    set orient [$row getOrient]\n")
        handle.write("    set spacing [$row getSpacing]\n")
        handle.write("    odb::dbRow_destroy $row\n")
        handle.write(f"    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {{({box[0]} - $x) / $spacing}}] $spacing\n")
        handle.write("}\n")

    # Write the pin sides
    names = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    ingress = [name for name in names if name.startswith("s_axis_")]
    egress = [name for name in names if name.startswith("score_")]
    north = [name for name in names if name.startswith(("ring_", "scan_")) or name in ("clk", "rst_n")]
    placed = set(ingress) | set(egress) | set(north)
    stray = [name for name in names if name not in placed]
    if stray:
        fail(f"ports without a side: {' '.join(stray)}")
    with open(os.path.join(arguments.output, "pins.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n\n")
        handle.write("# Ingress on the west edge\n")
        handle.write(f"set_io_pin_constraint -region left:{INGRESS_MARGIN}-{round(die_height - INGRESS_MARGIN, 3)} -pin_names {{{' '.join(ingress)}}}\n\n")
        handle.write("# Egress on the south edge, below the centre\n")
        handle.write(f"set_io_pin_constraint -region bottom:{round(centre_west, 3)}-{round(centre_east, 3)} -pin_names {{{' '.join(egress)}}}\n\n")
        handle.write("# Clock, resets, ring and scan on the north edge, above the centre and west of the keep-out\n")
        handle.write(f"set_io_pin_constraint -region top:{round(centre_west, 3)}-{round(min(centre_east, keepout[0]), 3)} -pin_names {{{' '.join(north)}}}\n")
    log(f"wrote floorplan.mk, macros.tcl, keepout.tcl and pins.tcl in {arguments.output}")


if __name__ == "__main__":
    main()
