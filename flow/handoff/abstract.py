# Abstract with pin access and the monitor keep-out

import argparse
import sys

KEEPOUT_UM = 35.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# The M6 and M7 straps cross the keep-out, so those layers stay obstructed there
CROSSING_LAYERS = {"M6", "M7"}
THRESHOLD_LAYERS = {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"}
CLOCKS = ["clk", "ring_clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# A router sees the bloated obstruction as wide metal. The spacing tables of M4 to M7 ask 0.072 um
# from metal wider than 0.025 um (M4, M5) or 0.033 um (M6, M7) to any shape, which covers their
# end-of-line, corner and end-of-line keep-out rules too, so each pin is cut out with that margin.
CLEARANCE_UM = {"M4": 0.072, "M5": 0.072, "M6": 0.072, "M7": 0.072}

STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
              "CLASS", "SIZE", "PIN", "DIRECTION", "USE", "PORT", "LAYER", "RECT", "OBS", "SYMMETRY", "ORIGIN"}


class Fault(Exception):
    pass


def read(path):
    """Return the lines, the units, the size, the pins and the obstructions of the bloated abstract."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    units = None
    size = None
    macros = []
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        where = f"{path}:{number}"
        if head not in STATEMENTS:
            raise Fault(f"{where}: cannot read '{line.strip()}'")
        try:
            if head == "DATABASE":
                units = int(words[2])
            elif head == "MACRO":
                macros.append(words[1])
            elif head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "use_line": None, "rects": []}
                section = "pin"
            elif head == "OBS":
                section = "obs"
                layer = None
            elif head == "END" and section == "pin" and words[1:2] == [pin]:
                section = None
            elif head == "END" and section == "obs":
                section = None
            elif head == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
                pins[pin]["use_line"] = number - 1
            elif head == "LAYER" and section:
                layer = words[1]
            elif head == "RECT" and section:
                if layer is None:
                    raise Fault(f"{where}: RECT before any LAYER")
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin]["rects"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append((number - 1, box))
        except (IndexError, ValueError):
            raise Fault(f"{where}: cannot read '{line.strip()}'")
    if units is None:
        raise Fault(f"no DATABASE MICRONS in {path}")
    if len(macros) != 1:
        raise Fault(f"{path} holds {len(macros)} macros, expected one")
    if size is None:
        raise Fault(f"no SIZE in {path}")
    return lines, units, size, pins, obstructions


def subtract(bases, holes):
    """Cover the bases less the holes with rectangles, all in database units."""
    def sweep(bases, holes):
        edges = sorted({box[0] for box in bases + holes} | {box[2] for box in bases + holes})
        rects = []
        open_rects = {}
        for low, high in zip(edges, edges[1:]):
            spans = []
            for base in bases:
                if base[0] <= low and high <= base[2]:
                    spans.append((base[1], base[3]))
            for hole in holes:
                if hole[0] <= low and high <= hole[2]:
                    cut = []
                    for start, end in spans:
                        if hole[3] <= start or end <= hole[1]:
                            cut.append((start, end))
                            continue
                        if start < hole[1]:
                            cut.append((start, hole[1]))
                        if hole[3] < end:
                            cut.append((hole[3], end))
                    spans = cut
            spans = merge(spans)
            following = {}
            for span in spans:
                following[span] = open_rects.pop(span, low)
            for (start, end), left in open_rects.items():
                rects.append((left, start, low, end))
            open_rects = following
        for (start, end), left in open_rects.items():
            rects.append((left, start, edges[-1], end))
        return rects

    def merge(spans):
        merged = []
        for start, end in sorted(spans):
            if merged and start <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], end))
            elif end > start:
                merged.append((start, end))
        return merged

    def flip(boxes):
        return [(box[1], box[0], box[3], box[2]) for box in boxes]

    # Keep the cover with fewer rectangles, sweeping in x or in y
    by_x = sweep(bases, holes)
    by_y = flip(sweep(flip(bases), flip(holes)))
    return sorted(min(by_x, by_y, key=len), key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser(prog="abstract.py")
    parser.add_argument("--lef", required=True, help="abstract written with -bloat_occupied_layers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keepout", type=float, default=KEEPOUT_UM)
    args = parser.parse_args()

    lines, units, (width, height), pins, obstructions = read(args.lef)

    def dbu(value):
        return int(round(value * units))

    def micron(value):
        text = f"{value / units:.6f}".rstrip("0").rstrip(".")
        return "0" if text in ("", "-0") else text

    block = (0, 0, dbu(width), dbu(height))
    keepout = (dbu(width - args.keepout), dbu(height - args.keepout), block[2], block[3])
    print(f"abstract: block {width:g} x {height:g} um, keep-out x {keepout[0] / units:g} to {width:g}, "
          f"y {keepout[1] / units:g} to {height:g} um")

    # Check the obstructions
    missing = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    if missing:
        raise Fault(f"no obstruction on {', '.join(missing)}")
    for layer, boxes in obstructions.items():
        if layer not in ROUTING_LAYERS and layer not in THRESHOLD_LAYERS:
            raise Fault(f"obstruction on {layer}, which is neither a routing layer of M1 to M7 "
                        f"nor a threshold-voltage layer")
        if len(boxes) != 1 or tuple(dbu(value) for value in boxes[0][1]) != block:
            raise Fault(f"{layer} obstruction {[box for _, box in boxes]} is not the whole block")

    # Check the clock and supply pins
    for name in CLOCKS:
        if name not in pins:
            raise Fault(f"no pin {name}")
        if pins[name]["use"] not in ("SIGNAL", "CLOCK"):
            raise Fault(f"pin {name} is USE {pins[name]['use']}, expected SIGNAL or CLOCK")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            raise Fault(f"no {name} pin of USE {use}")
    for name, pin in pins.items():
        if pin["use"] is None:
            raise Fault(f"pin {name} has no USE")
        if not pin["rects"]:
            raise Fault(f"pin {name} has no shape")

    # Cut each pin shape and its clearance out of its layer
    holes = {}
    for name, pin in pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["rects"]:
            if supply and layer != "M7":
                raise Fault(f"supply pin {name} has a shape on {layer}, expected M7 alone")
            if layer not in CLEARANCE_UM:
                raise Fault(f"pin {name} is on {layer}, where no access clearance is set")
            shape = tuple(dbu(value) for value in box)
            if not (0 <= shape[0] < shape[2] <= block[2] and 0 <= shape[1] < shape[3] <= block[3]):
                raise Fault(f"pin {name} shape {box} is not inside the block")
            if shape[0] < keepout[2] and keepout[0] < shape[2] and shape[1] < keepout[3] and keepout[1] < shape[3] \
                    and not supply:
                raise Fault(f"pin {name} shape {box} lies in the keep-out")
            # A signal pin must touch the block edge, where the chip's route meets it
            if not supply and shape[0] != 0 and shape[1] != 0 and shape[2] != block[2] and shape[3] != block[3]:
                raise Fault(f"pin {name} shape {box} does not reach the block edge")
            clearance = dbu(CLEARANCE_UM[layer])
            hole = (max(shape[0] - clearance, 0), max(shape[1] - clearance, 0),
                    min(shape[2] + clearance, block[2]), min(shape[3] + clearance, block[3]))
            holes.setdefault(layer, []).append(hole)
    for layer in holes:
        if layer not in obstructions:
            raise Fault(f"pins on {layer}, which has no obstruction")

    # Rebuild each obstruction
    replaced = {}
    for layer, boxes in obstructions.items():
        bases = [block]
        if layer not in CROSSING_LAYERS:
            bases = [(0, 0, block[2], keepout[1]), (0, keepout[1], keepout[0], block[3])]
        rects = subtract(bases, holes.get(layer, []))
        number = boxes[0][0]
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        replaced[number] = [f"{indent}RECT  {' '.join(micron(value) for value in rect)} ;" for rect in rects]
        opened = "open" if layer not in CROSSING_LAYERS else "obstructed"
        print(f"abstract: {layer:5s} {len(holes.get(layer, [])):3d} pin cut-outs, {len(rects):3d} rectangles, "
              f"keep-out {opened}")

    # Mark the clock pins
    for name in CLOCKS:
        number = pins[name]["use_line"]
        replaced[number] = [lines[number].replace("SIGNAL", "CLOCK")]

    out = ["# Borax-TSE abstract",
           "# Generated by make views (flow/handoff/views.tcl and flow/handoff/abstract.py) from the routed block. "
           "Do not edit."]
    for number, line in enumerate(lines):
        out.extend(replaced.get(number, [line]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    straps = sum(len(pins[name]["rects"]) for name in SUPPLIES)
    print(f"abstract: wrote {args.out}, {signals} signal pins and {straps} supply straps cut out "
          f"with {', '.join(sorted(set(f'{value:g}' for value in CLEARANCE_UM.values())))} um clearance, "
          f"{' and '.join(CLOCKS)} USE CLOCK")


try:
    main()
except Fault as fault:
    print(f"abstract: FAIL {fault}")
    sys.exit(1)
