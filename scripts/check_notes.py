# Integration notes against the abstract

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CAPTION = "Block geometry"
KEEPOUT_UM = 35.0
TOLERANCE_UM = 0.0005
EDGES = ("west", "south", "north", "east")


class Miss(Exception):
    pass


def read_lef(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} not found")
    size = None
    pins = {}
    pin = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "RECT" and pin:
            try:
                pins[pin].append(tuple(float(value) for value in words[1:5]))
            except ValueError:
                raise Miss(f"{path}:{number}: cannot read '{raw.strip()}'")
    if size is None or not pins:
        raise Miss(f"{path} has no SIZE or no pins")
    return size, pins


def read_table(path):
    """Rows of the notes' list-table whose caption starts with the geometry caption."""
    if not os.path.isfile(path):
        raise Miss(f"{path} not found")
    lines = open(path).read().splitlines()
    start = [n for n, line in enumerate(lines) if re.match(rf"^\.\. list-table:: {CAPTION}\b", line)]
    if len(start) != 1:
        raise Miss(f"{path} has {len(start)} tables captioned '{CAPTION}', one expected")
    cells = []
    for line in lines[start[0] + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            cells.append([text[4:]])
        elif text.startswith("- ") and cells:
            cells[-1].append(text[2:])
        elif text and not text.startswith(":") and cells:
            cells[-1][-1] += " " + text
    rows = [row for row in cells[1:]]
    if not rows or any(len(row) != 2 for row in rows):
        raise Miss(f"the '{CAPTION}' table must have two columns and at least one row")
    return rows


def numbers(text, axis):
    match = re.search(rf"\b{axis} (-?[\d.]+) to (-?[\d.]+)", text)
    return (float(match.group(1)), float(match.group(2))) if match else None


def pin_span(pins, patterns, axis):
    boxes = []
    for name, rects in pins.items():
        base = name.split("[")[0]
        if any(base == pattern or (pattern.endswith("*") and base.startswith(pattern[:-1])) for pattern in patterns):
            boxes.extend(rects)
    if not boxes:
        return None
    low = 0 if axis == "x" else 1
    return (min(box[low] for box in boxes), max(box[low + 2] for box in boxes))


def check(notes, lef):
    (width, height), pins = read_lef(lef)
    misses = []
    rows = read_table(notes)
    print(f"check_notes: {len(rows)} rows of '{CAPTION}' in {notes} against {lef}")
    for feature, place in rows:
        if feature.lower().startswith("outline"):
            expected = {"x": (0.0, width), "y": (0.0, height)}
        elif "keep-out" in feature.lower():
            expected = {"x": (width - KEEPOUT_UM, width), "y": (height - KEEPOUT_UM, height)}
        else:
            patterns = re.findall(r"``([^`]+)``", feature)
            # The first edge named is the pins' own, as in "north edge, west of the keep-out"
            edge = re.findall(rf"\b({'|'.join(EDGES)}) edge\b", place)
            if not patterns or not edge:
                misses.append(f"cannot read the row '{feature}' / '{place}'")
                continue
            axis = "y" if edge[0] in ("west", "east") else "x"
            span = pin_span(pins, patterns, axis)
            if span is None:
                misses.append(f"the abstract has no pin matching {', '.join(patterns)}")
                continue
            expected = {axis: span}
        for axis, (low, high) in expected.items():
            stated = numbers(place, axis)
            if stated is None:
                misses.append(f"{feature}: no '{axis} A to B' in '{place}'")
            elif abs(stated[0] - low) > TOLERANCE_UM or abs(stated[1] - high) > TOLERANCE_UM:
                misses.append(f"{feature}: notes give {axis} {stated[0]:g} to {stated[1]:g}, "
                              f"the abstract {low:g} to {high:g}")
            else:
                print(f"  {feature:60s} {axis} {low:g} to {high:g} agrees")
    if misses:
        for miss in misses:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} figures of the notes disagree with the abstract")


def selftest(work):
    notes = os.path.join(ROOT, "doc", "integration.rst")
    lef = os.path.join(ROOT, "handoff", "borax_tse.lef")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    text = open(notes).read()
    keepout = re.search(r"(\* - Monitor keep-out\n\s+- x )([\d.]+)", text)
    north = re.search(r"(north edge, west of the keep-out, x )([\d.]+)", text)
    if not keepout or not north:
        raise Miss("the notes lack the rows that the bad cases edit")
    cases = {
        "good": (text, None),
        "keepout_from_plan": (text.replace(keepout.group(0), keepout.group(1) + "281.8"), "Monitor keep-out"),
        "pins_from_plan": (text.replace(north.group(0), north.group(1) + "153.5"), "the abstract 154.848"),
        "no_table": (text.replace(f".. list-table:: {CAPTION}", ".. list-table:: Geometry"), "tables captioned"),
    }
    failures = 0
    for name, (content, expected) in cases.items():
        path = os.path.join(work, f"{name}.rst")
        open(path, "w").write(content)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--notes", path, "--lef", lef],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
        if expected is None:
            right = result.returncode == 0
        else:
            right = result.returncode == 1 and expected in result.stdout
        print(f"check_notes selftest {name:20s} {'as expected' if right else 'WRONG'}")
        if not right:
            failures += 1
            print(result.stdout[-1500:])
    if failures:
        raise Miss(f"{failures} self-test cases went wrong")


def main():
    parser = argparse.ArgumentParser(prog="check_notes.py")
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "handoff", "borax_tse.lef"))
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_notes_selftest"))
    args = parser.parse_args()
    try:
        if args.selftest:
            selftest(args.work)
        else:
            check(args.notes, args.lef)
    except Miss as miss:
        print(f"check_notes: FAIL {miss}")
        sys.exit(1)
    except Exception as error:
        print(f"check_notes: FAIL could not run ({type(error).__name__}: {error})")
        sys.exit(2)
    print("check_notes: PASS")


main()
