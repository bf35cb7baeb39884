#!/usr/bin/env python3
# Complement registers turned back for the rtl check

import argparse
import os
import re
import sys

ODB_MAGIC = b"EHTABDAN"
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INVERTER = "INVx1_ASAP7_75t_R"


def fail(message):
    print(f"decomplement: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a routed database in which every register that "
                                     "stores its complement holds its RTL value again, by an inverter at its D "
                                     "pin and one at its QN pin. The loads see the same values as before. Run it "
                                     "with openroad -python -no_init -exit.")
    parser.add_argument("--odb", required=True, help="routed database, such as 6_final.odb")
    parser.add_argument("--registers", required=True, help="synthesis's list of complement registers")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--skip", default="", help="leave this register as it is (the self-test's fault)")
    arguments = parser.parse_args()

    import odb

    # Read the design and the list
    for path in (arguments.odb, arguments.registers):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    with open(arguments.odb, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            fail(f"{arguments.odb} is not an OpenDB database")
    with open(arguments.registers) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{arguments.registers} names no register")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    inverter = database.findMaster(INVERTER)
    if inverter is None:
        fail(f"the database has no {INVERTER}")
    print(f"decomplement: {len(names)} registers in {arguments.registers}", flush=True)
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    # Invert each register's D and QN
    turned = 0
    skipped = 0
    for name in names:
        if SYNTH_SUFFIX.sub("", name) == arguments.skip:
            skipped += 1
            continue
        inst = instances.get(name)
        if inst is None:
            fail(f"{name} is not in {arguments.odb}")
        data = inst.findITerm("D")
        output = inst.findITerm("QN")
        if data is None or output is None or data.getNet() is None:
            fail(f"{name} ({inst.getMaster().getName()}) has no connected D and QN")
        turned += 1

        # Put an inverter between the D net and the pin
        data_net = data.getNet()
        data.disconnect()
        before = odb.dbInst.create(block, inverter, f"decomplement_d_{turned}")
        before.findITerm("A").connect(data_net)
        inverted_data = odb.dbNet.create(block, f"decomplement_d_{turned}_net")
        before.findITerm("Y").connect(inverted_data)
        data.connect(inverted_data)

        # Give the old QN loads an inverter of the new QN
        output_net = output.getNet()
        if output_net is None:
            continue
        output.disconnect()
        after = odb.dbInst.create(block, inverter, f"decomplement_q_{turned}")
        after.findITerm("Y").connect(output_net)
        new_output = odb.dbNet.create(block, f"decomplement_q_{turned}_net")
        output.connect(new_output)
        after.findITerm("A").connect(new_output)
    if arguments.skip and not skipped:
        fail(f"the register {arguments.skip} to leave out is not in the list")
    odb.write_db(database, arguments.out)
    print(f"decomplement: PASS {turned} registers turned back, {skipped} left, wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
