#!/usr/bin/env python3
# Reduced platform check

import argparse
import os
import re
import sys

LAYER_WORD = re.compile(r"\b(M8|M9|V7|V8|V9)\b")
GDS_SOURCE = re.compile(r"<source>(75|80|85|90|95)/\d+@\d+</source>")
SETTINGS = ("config.mk", "setRC.tcl", "fastroute.tcl", "openRoad/make_tracks.tcl")


def text_of(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def lines_with(path, pattern):
    found = []
    for number, line in enumerate(text_of(path).splitlines(), start=1):
        if pattern.search(line.split("#")[0]):
            found.append(f"{path}:{number}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail when a platform still carries M8, M9 or the vias above M7.")
    parser.add_argument("platform", help="platform folder, such as build/platform/asap7_m7")
    arguments = parser.parse_args()
    root = arguments.platform
    problems = []

    # Read the technology LEF that the settings name
    config = os.path.join(root, "config.mk")
    if not os.path.isfile(config):
        sys.exit(f"check_platform: FAIL, no config.mk in {root}")
    match = re.search(r"^export TECH_LEF\s*\??=\s*\$\(PLATFORM_DIR\)/(\S+)", text_of(config), re.M)
    if not match:
        sys.exit("check_platform: FAIL, config.mk names no TECH_LEF")
    tech_lef = os.path.join(root, match.group(1))
    if not os.path.isfile(tech_lef):
        sys.exit(f"check_platform: FAIL, {tech_lef} is missing")

    # Scan every LEF
    lefs = sorted(os.path.join(root, "lef", name) for name in os.listdir(os.path.join(root, "lef")) if name.endswith(".lef"))
    for lef in lefs:
        problems += lines_with(lef, LAYER_WORD)
    print(f"check_platform: scanned {len(lefs)} LEF files", flush=True)

    # Require M7 at the top of the stack
    layers = re.findall(r"^LAYER\s+(\S+)\s*$\s+TYPE\s+ROUTING", text_of(tech_lef), re.M)
    if not layers or layers[-1] != "M7":
        problems.append(f"{tech_lef}: top routing layer is {layers[-1] if layers else 'missing'}, not M7")
    if re.search(r"^LAYER\s+Pad\s*$", text_of(tech_lef), re.M):
        problems.append(f"{tech_lef}: layer Pad is still defined")

    # Scan the flow settings
    for name in SETTINGS:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
            continue
        problems += lines_with(path, LAYER_WORD)
    top = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text_of(config), re.M)
    if not top or top.group(1) != "M7":
        problems.append(f"{config}: MAX_ROUTING_LAYER is {top.group(1) if top else 'unset'}, not M7")
    print(f"check_platform: scanned {len(SETTINGS)} settings files", flush=True)

    # Scan the KLayout technology and layer properties
    lyt = os.path.join(root, "KLayout", "asap7.lyt")
    lyp = os.path.join(root, "KLayout", "asap7.lyp")
    for path in (lyt, lyp):
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
    if os.path.isfile(lyt):
        problems += lines_with(lyt, LAYER_WORD)
    if os.path.isfile(lyp):
        problems += lines_with(lyp, GDS_SOURCE)
    print("check_platform: scanned the KLayout files", flush=True)

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_platform: FAIL, {len(problems)} references above M7")
        sys.exit(1)
    print("check_platform: PASS, nothing above M7")


if __name__ == "__main__":
    main()
