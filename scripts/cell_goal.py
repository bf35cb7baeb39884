#!/usr/bin/env python3
# Placed cells against the release 1.2 goal

import argparse
import json
import os
import shutil
import subprocess
import sys

# Goal and plan of the specification's Release 1.2 recovery section. Sign-off's own goal of
# 68,650 holds the spares too, so it would pass a block that lost spares and gained other cells.
OTHER_CELLS_GOAL = 68000
SPARES_PLANNED = 650
ODB_MAGIC = b"EHTABDAN"


class Miss(Exception):
    pass


def placed_cells(path):
    if not os.path.isfile(path):
        raise Miss(f"sign-off report {path} not found")
    try:
        report = json.load(open(path))
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Miss(f"{path} is not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    figure = figures.get("placed_cells") if isinstance(figures, dict) else None
    if isinstance(figure, bool) or not isinstance(figure, int):
        raise Miss(f"{path} gives no figure placed_cells")
    return figure


def spare_cells(path):
    import odb

    if not os.path.isfile(path):
        raise Miss(f"database {path} not found")

    # Check the header first, because read_db aborts the whole process on a foreign file
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise Miss(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise Miss(f"{path} holds no block")
    return sum(1 for inst in database.getChip().getBlock().getInsts() if inst.getName().startswith("spare_"))


def check(args):
    misses = []
    figure = None
    spares = None

    # Read both counts, so that a miss of one still shows the other
    try:
        figure = placed_cells(args.report)
        print(f"cell_goal: sign-off counts {figure:,} placed cells in {args.report}", flush=True)
    except Miss as miss:
        misses.append(str(miss))
    try:
        spares = spare_cells(args.odb)
        print(f"cell_goal: {spares:,} instances named spare_* in {args.odb}", flush=True)
    except Miss as miss:
        misses.append(str(miss))

    # Compare with the goal and the plan
    if spares is not None and spares != args.spares:
        misses.append(f"{spares:,} spare cells, {args.spares:,} planned")
    if figure is not None and spares is not None:
        others = figure - spares
        print(f"cell_goal: {others:,} placed cells besides the spares, goal at most {args.most:,}")
        if others > args.most:
            misses.append(f"{others:,} placed cells besides the spares exceed the goal of {args.most:,}")
    if misses:
        raise Miss("; ".join(misses))
    print(f"cell_goal: PASS, {others:,} cells besides {spares:,} spares")


def selftest(args):
    import odb

    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # Write a database of named instances of one master
    def database(name, spares, others):
        db = odb.dbDatabase.create()
        tech = odb.dbTech.create(db, "case_tech")
        library = odb.dbLib.create(db, "case_cells", tech, "/")
        master = odb.dbMaster.create(library, "CASE_CELL")
        master.setWidth(54)
        master.setHeight(270)
        master.setType("CORE")
        master.setFrozen()
        block = odb.dbBlock.create(odb.dbChip.create(db, tech), "case")
        for index in range(spares):
            odb.dbInst.create(block, master, f"spare_{index // 13}_0_cell_{index % 13}")
        for index in range(others):
            odb.dbInst.create(block, master, f"u_logic_{index}")
        path = os.path.join(work, name)
        odb.write_db(db, path)
        return path

    # Write a sign-off report with the given figures
    def report(name, figures):
        path = os.path.join(work, name)
        json.dump({"name": "borax_tse_r12", "verdict": "FAIL", "figures": figures}, open(path, "w"))
        return path

    print(f"cell_goal: building the cases in {work}", flush=True)
    planned = database("planned.odb", args.spares, 20)
    short = database("short.odb", args.spares - 1, 20)
    at_goal = report("at_goal.json", {"placed_cells": args.most + args.spares})
    over_goal = report("over_goal.json", {"placed_cells": args.most + args.spares + 1})
    below_goal = report("below_goal.json", {"placed_cells": args.most})
    no_figure = report("no_figure.json", {"power_mw": 140.2})
    runs = [
        (["--report", at_goal, "--odb", planned], None),
        (["--report", over_goal, "--odb", planned], f"exceed the goal of {args.most:,}"),
        (["--report", no_figure, "--odb", planned], "gives no figure placed_cells"),
        (["--report", os.path.join(work, "no_such.json"), "--odb", planned], "not found"),
        (["--report", below_goal, "--odb", short], f"{args.spares - 1:,} spare cells, {args.spares:,} planned"),
        (["--report", at_goal, "--odb", at_goal], "is not an OpenDB database"),
    ]
    failures = 0
    for options, expected in runs:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--spares", str(args.spares), "--most", str(args.most)] + options
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        if expected is None:
            good = result.returncode == 0
            verdict = "passed as expected" if good else "FAILED, expected a pass"
        else:
            good = result.returncode == 1 and expected in result.stdout
            verdict = "failed as expected" if good else "DID NOT FAIL as expected"
        label = " ".join(os.path.basename(option) for option in options)
        print(f"cell_goal: {label:55s} {verdict}", flush=True)
        if not good:
            failures += 1
            print(result.stdout[-2000:])
    if failures:
        raise Miss(f"{failures} self-test runs went wrong")
    print("cell_goal: the check passed its good case and failed every bad case")


def main():
    parser = argparse.ArgumentParser(description="Compare sign-off's placed cell count, less the spare cells of "
                                     "the routed database, with the goal. Run it with openroad -python.")
    parser.add_argument("--report", help="sign-off's report.json")
    parser.add_argument("--odb", help="routed database, such as 6_final.odb")
    parser.add_argument("--spares", type=int, default=SPARES_PLANNED, help="planned spare cells")
    parser.add_argument("--most", type=int, default=OTHER_CELLS_GOAL, help="most placed cells besides the spares")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/cell_goal_selftest")
    args = parser.parse_args()
    if not args.selftest and (not args.report or not args.odb):
        parser.error("--report and --odb are needed unless --selftest is given")
    try:
        if args.selftest:
            selftest(args)
        else:
            check(args)
    except Miss as miss:
        print(f"cell_goal: FAIL {miss}")
        sys.exit(1)


if __name__ == "__main__":
    main()
