#!/usr/bin/env python3
# ASAP7 platform cut at M7

import argparse
import os
import re
import shutil
import sys

REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
REMOVED_GDS_LAYERS = (75, 80, 85, 90, 95)
TECH_LEF = "asap7_tech_1x_201209.lef"
REDUCED_TECH_LEF = "asap7_tech_m7.lef"
LAYER_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")


def log(message):
    print(f"make_platform: {message}", flush=True)


def lef_blocks(text):
    """Split a technology LEF into top-level statements, keeping blocks whole."""
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    opener = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?:\s+(?:DEFAULT|GENERATE|GENERATE\s+DEFAULT|Default))?\s*$")
    while index < len(lines):
        match = opener.match(lines[index].strip())
        if not match:
            blocks.append((None, None, lines[index]))
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop].strip()):
            stop += 1
        if stop == len(lines):
            sys.exit(f"make_platform: {kind} {name} has no END")
        blocks.append((kind, name, "".join(lines[index:stop + 1])))
        index = stop + 1
    return blocks


def reduce_tech_lef(text):
    kept = []
    dropped = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if used & set(REMOVED_LAYERS):
                dropped.append(f"{kind} {name}")
                continue
        kept.append(body)
    return "".join(kept), dropped


def reduce_config(text):
    # Point at the reduced technology LEF
    text = text.replace(f"/lef/{TECH_LEF}", f"/lef/{REDUCED_TECH_LEF}")

    # Pin the top routing layer
    text, count = re.subn(r"^export MAX_ROUTING_LAYER\s*\??=.*$", "export MAX_ROUTING_LAYER       = M7", text, flags=re.M)
    if count != 1:
        sys.exit("make_platform: MAX_ROUTING_LAYER not found in config.mk")
    return text


def drop_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    return "".join(kept)


def reduce_klayout_tech(text):
    # Drop the removed layers from the layer map
    def strip_map(match):
        entries = match.group(1).split(";")
        kept = [entry for entry in entries if not LAYER_WORD.search(entry.split(":")[0])]
        return "layer_map(" + ";".join(kept) + ")"
    text = re.sub(r"layer_map\(([^)]*)\)", strip_map, text)

    # Drop their connections and symbols
    text = re.sub(r"[ \t]*<connection>[^<]*\b(?:M8|M9|V7|V8|V9|Pad)\b[^<]*</connection>\n", "", text)
    text = re.sub(r"[ \t]*<symbols>(?:M8|M9|V7|V8|V9|Pad)=[^<]*</symbols>\n", "", text)

    # Point at the reduced technology LEF
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>../lef/{REDUCED_TECH_LEF}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path/>", text)
    return text


def reduce_klayout_layers(text):
    numbers = "|".join(str(number) for number in REMOVED_GDS_LAYERS)
    pattern = re.compile(r"[ \t]*<properties>(?:(?!</properties>).)*?<source>(?:" + numbers + r")/\d+@\d+</source>\s*</properties>\n", re.S)
    return pattern.sub("", text)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def read(path):
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Derive the M1 to M7 ASAP7 platform from the installed one.")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.source)
    output = os.path.abspath(arguments.output)
    if not os.path.isfile(os.path.join(source, "lef", TECH_LEF)):
        sys.exit(f"make_platform: no {TECH_LEF} under {source}")

    # Start from an empty folder
    if os.path.islink(output) or os.path.isfile(output):
        os.remove(output)
    elif os.path.isdir(output):
        shutil.rmtree(output)
    os.makedirs(output)
    log(f"deriving {output} from {source}")

    # Link every file that needs no change
    rewritten = {
        "config.mk", "setRC.tcl", "fastroute.tcl",
        os.path.join("lef", TECH_LEF),
        os.path.join("openRoad", "make_tracks.tcl"),
        os.path.join("KLayout", "asap7.lyt"),
        os.path.join("KLayout", "asap7.lyp"),
    }
    for folder, _, files in os.walk(source):
        relative_folder = os.path.relpath(folder, source)
        for name in files:
            relative = os.path.normpath(os.path.join(relative_folder, name))
            if relative in rewritten:
                continue
            target = os.path.join(output, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.join(folder, name), target)

    # Cut the technology LEF
    tech, dropped = reduce_tech_lef(read(os.path.join(source, "lef", TECH_LEF)))
    write(os.path.join(output, "lef", REDUCED_TECH_LEF), tech)
    log("removed from the technology LEF: " + ", ".join(dropped))

    # Rewrite the flow settings
    write(os.path.join(output, "config.mk"), reduce_config(read(os.path.join(source, "config.mk"))))
    write(os.path.join(output, "setRC.tcl"), drop_lines(read(os.path.join(source, "setRC.tcl")), r"-(?:layer|via)\s+(?:M8|M9|V7|V8|V9)\b"))
    write(os.path.join(output, "fastroute.tcl"), drop_lines(read(os.path.join(source, "fastroute.tcl")), LAYER_WORD.pattern))
    write(os.path.join(output, "openRoad", "make_tracks.tcl"),
          drop_lines(read(os.path.join(source, "openRoad", "make_tracks.tcl")), r"^make_tracks\s+(?:M8|M9|Pad)\b"))

    # Rewrite the KLayout technology and layer properties
    write(os.path.join(output, "KLayout", "asap7.lyt"), reduce_klayout_tech(read(os.path.join(source, "KLayout", "asap7.lyt"))))
    write(os.path.join(output, "KLayout", "asap7.lyp"), reduce_klayout_layers(read(os.path.join(source, "KLayout", "asap7.lyp"))))
    log("done")


if __name__ == "__main__":
    main()
