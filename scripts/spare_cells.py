#!/usr/bin/env python3
# Spare cells of a database

import argparse
import os
import re
import shutil
import subprocess
import sys

REACH_UM = 40.0
GROUP_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
ODB_MAGIC = b"EHTABDAN"
BUFFER_CELLS = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")

# Groups and their contents as the flow places them (the specification's Spare cells section)
GROUPS_PLANNED = 50
GROUP_PLAN = {
    "tie": "TIELOx1_ASAP7_75t_R",
    "inverter_0": "INVx2_ASAP7_75t_R",
    "inverter_1": "INVx2_ASAP7_75t_R",
    "buffer_0": "BUFx2_ASAP7_75t_R",
    "buffer_1": "BUFx2_ASAP7_75t_R",
    "nand_0": "NAND2x1_ASAP7_75t_R",
    "nand_1": "NAND2x1_ASAP7_75t_R",
    "nor_0": "NOR2x1_ASAP7_75t_R",
    "nor_1": "NOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "oa22": "OA22x2_ASAP7_75t_R",
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
}


def fail(message):
    print(f"spare_cells: FAIL {message}", flush=True)
    sys.exit(1)


def tied_low(iterm):
    """Whether a pin's net is driven by a tie-low cell, through buffers and an even count of inverters."""
    net = iterm.getNet()
    inversions = 0
    for _ in range(64):
        if net is None:
            return False
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return False
        master_name = drivers[0].getInst().getMaster().getName()
        if master_name.startswith("TIELO"):
            return inversions % 2 == 0
        if not BUFFER_CELLS.match(master_name):
            return False
        if INVERTER_CELLS.match(master_name):
            inversions += 1
        net = drivers[0].getInst().getFirstInput().getNet()
    return False


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a placed database with their places, "
                                     "report how far the standard-cell area lies from a group, and fail on a "
                                     "missing cell, logic that is not dont_touch or a data input not tied low. "
                                     "Run it with openroad -python -no_init -exit.")
    parser.add_argument("--odb", help="placed database, such as 3_3_place_gp.odb")
    parser.add_argument("--step", type=float, default=1.0, help="sampling step of the reach figure in um")
    parser.add_argument("--groups", type=int, default=GROUPS_PLANNED, help="planned spare groups")
    parser.add_argument("--selftest", action="store_true", help="run the check on good and bad databases")
    parser.add_argument("--work", default="build/spare_cells_selftest", help="folder of the self-test")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest(arguments.work)
        return
    if not arguments.odb:
        parser.error("--odb is needed unless --selftest is given")

    import odb

    # Read the design
    if not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} not found")
    with open(arguments.odb, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            fail(f"{arguments.odb} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{arguments.odb} holds no block")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"spare_cells: reading {arguments.odb}", flush=True)

    # List the cells by group, and hold each to the plan
    groups = {}
    masters = {}
    misses = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = GROUP_NAME.match(inst.getName())
        role = match.group(3) if match else ""
        if role not in GROUP_PLAN:
            misses.append(f"{inst.getName()} is no cell of a planned group")
            continue
        if inst.getMaster().getName() != GROUP_PLAN[role]:
            misses.append(f"{inst.getName()} is {inst.getMaster().getName()}, planned {GROUP_PLAN[role]}")
        if not role.startswith("flop_") and not inst.isDoNotTouch():
            misses.append(f"{inst.getName()} is not dont_touch")
        untied = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and not tied_low(iterm)]
        if untied:
            misses.append(f"{inst.getName()} has {' and '.join(untied)} not tied low")
        box = inst.getBBox()
        clock = ""
        if inst.getMaster().getName().startswith("SDF"):
            net = inst.findITerm("CLK").getNet()
            clock = net.getName() if net is not None else "unconnected"
        group = f"spare_{match.group(1)}_{match.group(2)}"
        groups.setdefault(group, []).append((inst.getName(), inst.getMaster().getName(), box.xMin() / dbu,
                                             box.yMin() / dbu, inst.getOrient(), inst.getPlacementStatus(),
                                             "yes" if inst.isDoNotTouch() else "no", clock))
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    if not groups:
        fail(f"{arguments.odb} holds no spare cells")
    print(f"{'cell':30s} {'master':22s} {'x um':>9s} {'y um':>9s} {'orient':6s} {'status':7s} {'dont_touch':10s} clock")
    boxes = []
    for group in sorted(groups, key=lambda name: [int(part) for part in name.split("_")[1:]]):
        cells = sorted(groups[group], key=lambda cell: cell[2])
        for name, master, x, y, orient, status, dont_touch, clock in cells:
            print(f"{name:30s} {master:22s} {x:9.3f} {y:9.3f} {orient:6s} {status:7s} {dont_touch:10s} {clock}")
        xs = [inst.getBBox() for inst in (block.findInst(cell[0]) for cell in cells)]
        boxes.append((min(b.xMin() for b in xs) / dbu, min(b.yMin() for b in xs) / dbu,
                      max(b.xMax() for b in xs) / dbu, max(b.yMax() for b in xs) / dbu))
    count = sum(len(cells) for cells in groups.values())
    print(f"spare_cells: {len(groups)} groups, {count} cells: "
          + ", ".join(f"{masters[name]} {name}" for name in sorted(masters)))

    # Every group whole, and the planned number of groups
    for group in sorted(groups):
        present = {cell[0][len(group) + 1:] for cell in groups[group]}
        lacking = [role for role in GROUP_PLAN if role not in present]
        if lacking:
            misses.append(f"group {group} lacks {', '.join(lacking)}")
    if len(groups) != arguments.groups:
        misses.append(f"{len(groups)} groups, {arguments.groups} planned")

    # Sample the standard-cell area: the core less the macros and hard placement blockages
    core = block.getCoreArea()
    obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstacles += [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    obstacles = [(b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu) for b in obstacles]
    step = arguments.step
    points = 0
    within = 0
    farthest = (0.0, None)
    y = core.yMin() / dbu + step / 2
    while y < core.yMax() / dbu:
        x = core.xMin() / dbu + step / 2
        while x < core.xMax() / dbu:
            if not any(o[0] <= x < o[2] and o[1] <= y < o[3] for o in obstacles):
                points += 1
                distance = min(distance_to_box(x, y, box) for box in boxes)
                if distance <= REACH_UM:
                    within += 1
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
            x += step
        y += step
    if points == 0:
        fail("no standard-cell area found in the core")
    where = f" at ({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um" if farthest[1] else ""
    print(f"spare_cells: {100.0 * within / points:.1f}% of the standard-cell area within {REACH_UM:.0f} um "
          f"of a group (Manhattan, {step:g} um samples), farthest {farthest[0]:.1f} um{where}")

    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        fail(f"{len(misses)} problems with the spare cells, such as {misses[0]}")
    print(f"spare_cells: PASS, {count} cells in {len(groups)} whole groups, the logic dont_touch, every data input "
          "tied low")


def selftest(work):
    import odb

    work = os.path.abspath(work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    pins = {"TIELO": ([], "L"), "INV": (["A"], "Y"), "BUF": (["A"], "Y"), "NAND2": (["A", "B"], "Y"),
            "NOR2": (["A", "B"], "Y"), "AO22": (["A1", "A2", "B1", "B2"], "Y"),
            "OA22": (["A1", "A2", "B1", "B2"], "Y"), "SDFH": (["CLK", "D", "SE", "SI"], "QN")}

    # Build the planned groups on a 40 um grid of a small core, then spoil one thing
    def database(name, spoil):
        db = odb.dbDatabase.create()
        tech = odb.dbTech.create(db, "case_tech")
        db.setDbuPerMicron(1000)
        library = odb.dbLib.create(db, "case_cells", tech, "/")
        masters = {}
        for master_name in sorted(set(GROUP_PLAN.values())):
            master = odb.dbMaster.create(library, master_name)
            master.setWidth(432)
            master.setHeight(270)
            master.setType("CORE")
            inputs, output = next(value for key, value in pins.items() if master_name.startswith(key))
            for pin in inputs:
                odb.dbMTerm.create(master, pin, "INPUT", "CLOCK" if pin == "CLK" else "SIGNAL")
            odb.dbMTerm.create(master, output, "OUTPUT", "SIGNAL")
            master.setFrozen()
            masters[master_name] = master
        block = odb.dbBlock.create(odb.dbChip.create(db, tech), "case")
        block.setDieArea(odb.Rect(0, 0, 400000, 200000))
        block.setCoreArea(odb.Rect(0, 0, 400000, 200000))
        clock = odb.dbNet.create(block, "clk")
        for group in range(GROUPS_PLANNED):
            column, row = group % 10, group // 10
            prefix = f"spare_{column}_{row}"
            low = odb.dbNet.create(block, f"{prefix}_low")
            x = column * 40000 + 10000
            for role, master_name in GROUP_PLAN.items():
                inst = odb.dbInst.create(block, masters[master_name], f"{prefix}_{role}")
                inst.setLocation(x, row * 40000 + 10000)
                inst.setPlacementStatus("PLACED")
                x += 432
                for iterm in inst.getITerms():
                    if iterm.getMTerm().getName() == "CLK":
                        iterm.connect(clock)
                    elif iterm.isInputSignal() or (role == "tie" and iterm.isOutputSignal()):
                        iterm.connect(low)
                inst.setDoNotTouch(not role.startswith("flop_"))
        spoil(block)
        path = os.path.join(work, f"{name}.odb")
        odb.write_db(db, path)
        return path

    def remove(block):
        inst = block.findInst("spare_7_2_nor_1")
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)

    def untie(block):
        pin = block.findInst("spare_4_3_flop_1").findITerm("SI")
        pin.disconnect()
        pin.connect(odb.dbNet.create(block, "scan_chain_0"))

    print(f"spare_cells: building the cases in {work}", flush=True)
    cases = [
        ("planned", lambda block: None, None),
        ("missing", remove, "group spare_7_2 lacks nor_1"),
        ("touchable", lambda block: block.findInst("spare_2_1_nand_0").setDoNotTouch(False),
         "spare_2_1_nand_0 is not dont_touch"),
        ("untied", untie, "spare_4_3_flop_1 has SI not tied low"),
    ]
    failures = 0
    for name, spoil, expected in cases:
        path = database(name, spoil)
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--odb", path,
                   "--step", "4"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        if expected is None:
            good = result.returncode == 0 and "spare_cells: PASS, 650 cells in 50 whole groups" in result.stdout
            verdict = "passed as expected" if good else "FAILED, expected a pass"
        else:
            good = result.returncode == 1 and expected in result.stdout
            verdict = "failed as expected" if good else "DID NOT FAIL as expected"
        print(f"spare_cells: {name:12s} {verdict}", flush=True)
        if not good:
            failures += 1
            print(result.stdout[-2000:])
    if failures:
        fail(f"{failures} self-test runs went wrong")
    print("spare_cells: the check passed its good case and failed every bad case")


if __name__ == "__main__":
    main()
