#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

CHAINS = 8
PATTERN_BITS = 192
THREADS = "4"


class Miss(Exception):
    pass


def step(text):
    print(f"scan_shift_sim: {text}", flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(log).read()[-3000:]
        raise Miss(f"{command[0]} failed (log {log}):\n{tail}")


def read_chains(path):
    if not os.path.isfile(path):
        raise Miss(f"chain report {path} not found")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        match = re.match(r"^chain (\d+) clock (\S+) length (\d+) parity ([01])$", text)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)),
                               "parity": int(match.group(4))}
        elif text.startswith("  ") and current is not None:
            continue
        else:
            raise Miss(f"{path}:{number}: cannot read '{text}'")
    if sorted(chains) != list(range(CHAINS)):
        raise Miss(f"{path} gives chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    return chains


def write_netlist(odb, netlist, work):
    # Write the stitched netlist from the database.
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(odb)}}}\n")
        out.write(f"write_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script],
        os.path.join(work, "write_netlist.log"))


def cell_models(work):
    # Build functional models of the kit's cells from its Liberty, once.
    models = os.path.join(work, "cells.v")
    if os.path.isfile(models):
        return models
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Miss("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    libs = sorted(f for f in glob.glob(os.path.join(home, "platforms", "asap7", "lib", "NLDM", "*_TT_nldm_*"))
                  if re.search(r"_(AO|OA|INVBUF|SIMPLE|SEQ)_(LVT|RVT|SLVT)_TT_", f))
    if len(libs) != 15:
        raise Miss(f"expected 15 Liberty files of the kit, found {len(libs)}")
    reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib};" for lib in libs)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}.tmp"],
        os.path.join(work, "cells.log"))
    os.rename(models + ".tmp", models)
    return models


def netlist_modules(netlist):
    text = open(netlist).read()
    defined = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M))
    used -= {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
    return text, defined, used


def top_ports(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Miss(f"module {top} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def support_models(work, netlist, cells, top):
    # Model the clock gates and stub the cells that carry no logic.
    text, defined, used = netlist_modules(netlist)
    cell_text = open(cells).read()
    known = set(re.findall(r"^module\s+(\S+?)\(", cell_text, re.M)) | defined
    extra = []
    for name in sorted(used - known):
        if name.startswith("ICG"):
            extra.append(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name} ();\nendmodule\n")
    path = os.path.join(work, "support.sv")
    with open(path, "w") as out:
        out.write("// Clock gate models and empty physical cells for the shift simulation\n")
        out.write("\n".join(extra))
    return path


def write_bench(work, top, ports, patterns, cycles):
    drives = []
    connections = []
    for direction, width, name in ports:
        connections.append(f"    .{name}({name})")
        if direction == "input":
            drives.append(f"  logic {width} {name};")
        else:
            drives.append(f"  wire {width} {name};")
    inputs = {name for direction, _, name in ports if direction == "input"}
    for needed in ("clk", "ring_clk", "scan_en", "scan_in"):
        if needed not in inputs:
            raise Miss(f"the netlist has no input port {needed}")
    if "scan_out" not in {name for direction, _, name in ports if direction == "output"}:
        raise Miss("the netlist has no output port scan_out")
    settle = []
    for name in sorted(inputs - {"clk", "ring_clk", "scan_en", "scan_in"}):
        value = "'1" if name in ("rst_n", "ring_rst_n") else "'0"
        settle.append(f"    {name} = {value};")
    with open(os.path.join(work, "patterns.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(f"""// Scan shift testbench, written by scripts/scan_shift_sim.py
module scan_shift_tb;
{chr(10).join(drives)}
  logic [7:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    $readmemb("patterns.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    clk = 0;
    ring_clk = 0;
    scan_en = 1;
{chr(10).join(settle)}
    scan_in = pattern[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(samples, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $display("scan_shift_tb: %0d shift cycles done", {cycles - 1});
    $finish;
  end
endmodule
""")
    return bench


def check_samples(work, chains, patterns, cycles):
    path = os.path.join(work, "scan_out.txt")
    if not os.path.isfile(path):
        raise Miss("the simulation wrote no samples")
    samples = {}
    for line in open(path):
        match = re.match(r"^(\d+) ([01xz]{8})$", line.strip())
        if not match:
            raise Miss(f"cannot read sample line '{line.strip()}'")
        samples[int(match.group(1))] = match.group(2)[::-1]
    if len(samples) != cycles - 1:
        raise Miss(f"{len(samples)} samples written, {cycles - 1} expected")
    rows = []
    misses = []
    for chain in range(CHAINS):
        length = chains[chain]["length"]
        parity = chains[chain]["parity"]
        pattern = patterns[chain]
        wrong = [cycle for cycle in range(max(length, 1), cycles)
                 if samples[cycle][chain] != str(pattern[cycle - length] ^ parity)]
        found = "-"
        if wrong:
            # Look for the shift count and inversion that the chain really shows.
            for lag in range(0, cycles - 64):
                for flip in (0, 1):
                    if all(samples[cycle][chain] == str(pattern[cycle - lag] ^ flip)
                           for cycle in range(max(lag, 1), cycles)):
                        found = f"{lag} shifts, parity {flip}"
                        break
                if found != "-":
                    break
            misses.append(f"chain {chain}: {len(wrong)} of {cycles - length} bits wrong, "
                          f"first at cycle {wrong[0]}; seen: {found if found != '-' else 'no shifted copy'}")
        rows.append((chain, chains[chain]["clock"], length, parity, cycles - length,
                     "ok" if not wrong else "MISMATCH"))
    widths = [5, 8, 6, 6, 12, 8]
    header = ["chain", "clock", "length", "parity", "bits checked", "result"]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    if misses:
        for miss in misses:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} chains do not shift their pattern")


def simulate(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(args.chains)
    step(f"chain lengths {[chains[c]['length'] for c in range(CHAINS)]}")

    if args.odb:
        netlist = os.path.join(work, "netlist.v")
        step(f"writing the netlist from {args.odb}")
        write_netlist(args.odb, netlist, work)
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            raise Miss(f"netlist {netlist} not found")

    step("building cell models from the kit's Liberty")
    cells = cell_models(os.path.dirname(work) if args.shared_cells else work)
    support = support_models(work, netlist, cells, args.top)
    text, _, _ = netlist_modules(netlist)
    ports = top_ports(text, args.top)

    # Shift a walking one, runs of zeros and ones, a walking zero and random bits.
    # The walking one starts at a different bit in each chain, so that swapped chains show.
    rng = random.Random(20)
    longest = max(chains[c]["length"] for c in range(CHAINS))
    cycles = longest + PATTERN_BITS + 1
    patterns = []
    for chain in range(CHAINS):
        bits = []
        for position in range(4):
            bits += [1 if k == (position + chain) % 16 else 0 for k in range(16)]
        bits = bits + [0] * 32 + [1] * 32 + [1 - b for b in bits[:32]]
        bits += [rng.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns.append(bits[:cycles])
    bench = write_bench(work, args.top, ports, patterns, cycles)

    sources = [cells, support]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for pattern in ("models/*.sv", "models/*.v"):
        sources += sorted(glob.glob(os.path.join(root, pattern)))
    sources += [netlist, bench]
    step(f"compiling {len(sources)} files with Verilator")
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
         "--Mdir", obj, "-o", "scan_shift_tb"] + sources,
        os.path.join(work, "verilator.log"))
    step(f"shifting {cycles - 1} cycles with scan_en held at 1")
    run([os.path.join(obj, "scan_shift_tb")], os.path.join(work, "simulation.log"), cwd=work)
    check_samples(work, chains, patterns, cycles)


def selftest(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = os.path.join(root, "tests", "cases", "layout")
    work = os.path.abspath(args.work)
    runs = [
        ("good", "chain_small.v", "chains_good.txt", None),
        ("bad_length", "chain_small.v", "chains_bad_length.txt", "do not shift"),
        ("broken_link", "chain_broken.v", "chains_good.txt", "do not shift"),
    ]
    failures = 0
    for name, netlist, report, expected in runs:
        command = [sys.executable, os.path.abspath(__file__), "--netlist", os.path.join(cases, netlist),
                   "--chains", os.path.join(cases, report), "--top", "chain_case",
                   "--work", os.path.join(work, name), "--shared-cells"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if expected is None:
            good = result.returncode == 0
            verdict = "passed as expected" if good else "FAILED, expected a pass"
        else:
            good = result.returncode == 1 and expected in result.stdout
            verdict = "failed as expected" if good else "DID NOT FAIL as expected"
        step(f"case {name}: {verdict}")
        if not good:
            failures += 1
            print(result.stdout[-3000:])
    if failures:
        raise Miss(f"{failures} self-test cases went wrong")


def main():
    parser = argparse.ArgumentParser(prog="scan_shift_sim.py")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="stitched database; its netlist is written first")
    source.add_argument("--netlist", help="stitched netlist")
    parser.add_argument("--chains", help="chain report of the stitch")
    parser.add_argument("--top", default=None)
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--shared-cells", action="store_true",
                        help="keep the cell models one folder up, for repeated runs")
    parser.add_argument("--selftest", action="store_true",
                        help="run the small good case and the bad cases under tests/cases")
    args = parser.parse_args()
    try:
        if args.selftest:
            selftest(args)
        else:
            if not (args.odb or args.netlist) or not args.chains:
                raise Miss("give --odb or --netlist, and --chains")
            if args.top is None:
                design = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "design.json")
                args.top = json.load(open(design))["top"]
            simulate(args)
    except Miss as miss:
        print(f"FAIL scan_shift_sim: {miss}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL scan_shift_sim: could not run ({type(error).__name__}: {error})")
        sys.exit(2)
    print("PASS scan_shift_sim")


main()
