# Integration notes against the hand-off views

import argparse
import fnmatch
import math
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
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SIDES = ("early", "late")
TREES = ("min_clock_tree_path", "max_clock_tree_path")
INSERTION = "Clock insertion"
REFERENCES = "Reference arrivals"
SLACK = "Port slack"
# The notes give every picosecond figure to one decimal, so a figure read from the views agrees when
# it rounds to the notes' figure. The extra 1e-6 keeps a view figure that ends in exactly 5 from
# failing on its binary representation.
TOLERANCE_PS = 0.05 + 1e-6
FIGURE = re.compile(r"^[+-]?\d+\.\d$")
UNTIMED = "not timed"
HELD = "held at 0"
# The resets take a zero budget in both modes, so their delays in the hand-off SDC are the
# reference arrivals themselves.
RESET_OF = {"clk": "rst_n", "ring_clk": "ring_rst_n"}
SDC_DELAY = re.compile(r"^set_input_delay\s+-clock\s+(\S+)\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]\s*$")


class Miss(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} not found")
    return path


def read_lef(path):
    size = None
    pins = {}
    pin = None
    for number, raw in enumerate(open(need(path)), 1):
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


def read_table(path, caption, columns):
    """Rows of the one list-table of the notes whose caption begins with the given words."""
    lines = open(need(path)).read().splitlines()
    pattern = re.compile(rf"^\.\. list-table:: {re.escape(caption)}(?=[ ,(]|$)")
    start = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(start) != 1:
        raise Miss(f"{path} has {len(start)} tables captioned '{caption}', one expected")
    cells = []
    for line in lines[start[0] + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            cells.append([text[4:]])
        elif text == "* -":
            cells.append([""])
        elif text.startswith("- ") and cells:
            cells[-1].append(text[2:])
        elif text == "-" and cells:
            cells[-1].append("")
        elif text and not text.startswith(":") and cells:
            cells[-1][-1] += " " + text
    if len(cells) < 2 or any(len(row) != columns for row in cells):
        raise Miss(f"the '{caption}' table must have {columns} columns, a header and at least one row")
    return cells[0], cells[1:]


def figure(text, where):
    if not FIGURE.match(text):
        raise Miss(f"{where}: '{text}' is not a figure in ps with one decimal")
    return float(text)


def agree(misses, where, stated, found):
    worst = max(found, key=lambda value: abs(value - stated))
    if abs(worst - stated) > TOLERANCE_PS:
        misses.append(f"{where}: notes give {stated:.1f}, the views {worst:.3f}")
        return False
    return True


def finish(misses, what):
    if misses:
        for miss in misses:
            print(f"  {miss}")
        raise Miss(f"{len(misses)} findings in the notes against {what}")


# Block geometry against the abstract

def numbers(text, axis, release=None):
    """The span on one axis. A span followed by "(release R)" holds for that release alone, and
    one without it for every release that has no span of its own."""
    spans = re.findall(rf"\b{axis} (-?[\d.]+) to (-?[\d.]+)(?: \(release ([\w.]+)\))?", text)
    for low, high, tag in spans:
        if tag and tag == release:
            return (float(low), float(high))
    for low, high, tag in spans:
        if not tag:
            return (float(low), float(high))
    return None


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


def check_geometry(notes, lef, release=None):
    (width, height), pins = read_lef(lef)
    misses = []
    _, rows = read_table(notes, CAPTION, 2)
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
            stated = numbers(place, axis, release)
            if stated is None:
                misses.append(f"{feature}: no '{axis} A to B' in '{place}'")
            elif abs(stated[0] - low) > TOLERANCE_UM or abs(stated[1] - high) > TOLERANCE_UM:
                misses.append(f"{feature}: notes give {axis} {stated[0]:g} to {stated[1]:g}, "
                              f"the abstract {low:g} to {high:g}")
            else:
                print(f"  {feature:60s} {axis} {low:g} to {high:g} agrees")
    finish(misses, "the abstract")


# Clock insertion against the Liberty views

def read_insertion(path):
    """Rise values of both clock tree paths of every clock pin of one Liberty view."""
    trees = {}
    pin = None
    pin_depth = 0
    kind = None
    group = None
    depth = 0
    for number, raw in enumerate(open(need(path)), 1):
        line = raw.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            group = opened.group(1)
            if group == "pin":
                pin, pin_depth = opened.group(2), depth
            elif group == "timing":
                kind = None
        match = re.match(r"^timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        match = re.match(r'^values\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if match and pin and kind in TREES and group == "cell_rise":
            try:
                trees.setdefault(pin, {}).setdefault(kind, []).append(float(match.group(1)))
            except ValueError:
                raise Miss(f"{path}:{number}: cannot read '{line}'")
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
    return trees


def check_insertion(notes, release, views, misses):
    caption = f"{INSERTION} of release {release}"
    _, rows = read_table(notes, caption, 1 + len(CORNERS))
    print(f"check_notes: '{caption}' against the Liberty views in {views}")
    views_read = {corner: [read_insertion(os.path.join(views, f"borax_tse_{mode}_{corner}_{side}.lib"))
                           for mode in MODES for side in SIDES] for corner in CORNERS}
    stated_clocks = set()
    for label, *cells in rows:
        # The earliest and latest register come from the model sessions, not the views, and are
        # given for reference only
        if "earliest and latest" in label:
            continue
        match = re.match(r"^``(\w+)`` insertion\b", label)
        if not match:
            misses.append(f"{caption}: cannot read the row '{label}'")
            continue
        clock = match.group(1)
        stated_clocks.add(clock)
        for corner, cell in zip(CORNERS, cells):
            where = f"{clock} insertion at {corner.upper()}"
            found = []
            for trees in views_read[corner]:
                for tree in TREES:
                    found.extend(trees.get(clock, {}).get(tree, []))
            if len(found) != len(views_read[corner]) * len(TREES):
                misses.append(f"{where}: the views give {len(found)} clock tree paths of {clock}, "
                              f"{len(views_read[corner]) * len(TREES)} expected")
                continue
            stated = figure(cell, where)
            if agree(misses, where, stated, found):
                print(f"  {where:40s} {stated:.1f} ps agrees with {len(found)} tree paths")

    # Every clock with a tree in the views has its row
    view_clocks = {clock for corner in CORNERS for trees in views_read[corner] for clock in trees}
    for clock in sorted(view_clocks - stated_clocks):
        misses.append(f"{caption}: the views give the insertion of {clock}, the notes do not")


# Reference arrivals against the hand-off SDC

def read_references(path):
    delays = {}
    for line in open(need(path)):
        match = SDC_DELAY.match(line.strip())
        if match:
            clock, bound, value, port = match.groups()
            delays[(port, bound)] = (clock, float(value))
    references = {}
    for clock, port in RESET_OF.items():
        early = delays.get((port, "min"))
        late = delays.get((port, "max"))
        if not early or not late or early[0] != clock or late[0] != clock:
            raise Miss(f"{path} gives no -min and -max input delay of {port} on {clock}")
        references[clock] = (early[1], late[1])
    return references


def check_references(notes, release, views, misses):
    caption = f"{REFERENCES} of release {release}"
    _, rows = read_table(notes, caption, 1 + len(CORNERS))
    print(f"check_notes: '{caption}' against the hand-off SDC in {views}")
    views_read = {corner: [read_references(os.path.join(views, f"borax_tse_{mode}_{corner}.sdc")) for mode in MODES]
                  for corner in CORNERS}
    for label, *cells in rows:
        match = re.match(r"^``(\w+)``$", label)
        if not match or match.group(1) not in RESET_OF:
            misses.append(f"{caption}: cannot read the row '{label}'")
            continue
        clock = match.group(1)
        for corner, cell in zip(CORNERS, cells):
            pair = re.match(r"^(\S+) and (\S+)$", cell)
            if not pair:
                misses.append(f"{caption}: '{cell}' is not 'EARLY and LATE'")
                continue
            for index, side in enumerate(SIDES):
                where = f"{clock} {side} reference at {corner.upper()}"
                stated = figure(pair.group(index + 1), where)
                found = [references[clock][index] for references in views_read[corner]]
                if agree(misses, where, stated, found):
                    print(f"  {where:40s} {stated:.1f} ps agrees in both modes")
    if len(rows) != len(RESET_OF):
        misses.append(f"{caption}: {len(rows)} rows, one for each of {', '.join(sorted(RESET_OF))} expected")


# Port slack against the views' port timing reports

def read_port_slack(path):
    ports = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("arrival", "reference"):
            continue
        try:
            if words[0] != "port" or len(words) != 5:
                raise ValueError
            ports[words[1]] = {"direction": words[2], "setup": float(words[3]), "hold": float(words[4])}
        except ValueError:
            raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ports:
        raise Miss(f"{path} gives no port")
    return ports


def members(ports, label):
    """Ports of a row: its names in backquotes, by base name, and its direction if the row names one."""
    patterns = re.findall(r"``([^`]+)``", label)
    direction = "input" if re.search(r"\binputs\b", label) else "output" if re.search(r"\boutputs\b", label) else None
    return [name for name, port in ports.items()
            if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)
            and (direction is None or port["direction"] == direction)]


def check_slack(notes, release, views, misses):
    caption = f"{SLACK} of release {release}"
    header, rows = read_table(notes, caption, 2 + len(MODES))
    modes = [re.findall(r"``(\w+)``", cell) for cell in header[2:]]
    if sorted(tuple(mode) for mode in modes) != sorted((mode,) for mode in MODES):
        raise Miss(f"{caption}: the header must name one mode in each figure column, found {header[2:]}")
    modes = [mode[0] for mode in modes]
    print(f"check_notes: '{caption}' against the port timing reports in {views}/timing")
    for mode_column, mode in enumerate(modes):
        covered = set()
        for corner_index, corner in enumerate(CORNERS):
            ports = read_port_slack(os.path.join(views, "timing", f"signoff_{mode}_{corner}.txt"))
            for label, check, *cells in rows:
                if check not in ("setup", "hold"):
                    misses.append(f"{caption}: the check of '{label}' is '{check}', not setup or hold")
                    continue
                names = members(ports, label)
                if not names:
                    misses.append(f"{caption}: no port of the report matches '{label}'")
                    continue
                where = f"{label} {check}, {mode} {corner.upper()}"
                found = [ports[name][check] for name in names]
                covered.update((corner, name, check) for name in names)
                cell = cells[mode_column]
                if cell == UNTIMED:
                    if any(math.isfinite(value) for value in found):
                        misses.append(f"{where}: notes give '{UNTIMED}', the views {min(found):.3f}")
                    continue
                # A port held by case analysis reads 0 on both checks in the report, not INF
                if cell == HELD:
                    if any(value != 0.0 for value in found):
                        misses.append(f"{where}: notes give '{HELD}', the views {min(found):.3f}")
                    continue
                parts = [part.strip() for part in cell.split("/")]
                if len(parts) != len(CORNERS):
                    misses.append(f"{where}: '{cell}' is not SS / TT / FF")
                    continue
                stated = figure(parts[corner_index], where)
                worst = min(found)
                if not math.isfinite(worst):
                    misses.append(f"{where}: notes give {stated:.1f}, the views time no port of the row")
                elif agree(misses, where, stated, [worst]):
                    print(f"  {where:60s} {stated:8.1f} ps agrees, worst of {len(names)}")

            # Every finite port figure belongs to a row
            for name, port in ports.items():
                for check in ("setup", "hold"):
                    if math.isfinite(port[check]) and (corner, name, check) not in covered:
                        misses.append(f"{mode} {corner.upper()}: {name} {check} {port[check]:.3f} is in no row")


def check(notes, lef, release, views):
    check_geometry(notes, lef, release)
    misses = []
    for part in (check_insertion, check_references, check_slack):
        try:
            part(notes, release, views, misses)
        except Miss as miss:
            misses.append(str(miss))
    finish(misses, f"the views of release {release}")


# Self-test

def port_directions(lef):
    directions = {}
    pin = None
    for line in open(need(lef)):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin:
            directions[pin] = words[1].lower()
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            directions[pin] = words[1].lower()
    return directions


def write_views(notes, release, source, folder):
    """A views folder from the committed small views, with port timing reports made from the notes' own table."""
    os.makedirs(os.path.join(folder, "timing"))
    for name in os.listdir(source):
        if name.endswith((".lib", ".sdc", ".lef")):
            shutil.copy(os.path.join(source, name), folder)
    directions = port_directions(os.path.join(folder, "borax_tse.lef"))
    header, rows = read_table(notes, f"{SLACK} of release {release}", 2 + len(MODES))
    modes = [re.findall(r"``(\w+)``", cell)[0] for cell in header[2:]]
    for mode_column, mode in enumerate(modes):
        for corner_index, corner in enumerate(CORNERS):
            ports = {name: {"direction": direction, "setup": math.inf, "hold": math.inf}
                     for name, direction in directions.items() if name not in RESET_OF}
            for label, check, *cells in rows:
                cell = cells[mode_column]
                value = math.inf if cell == UNTIMED else 0.0 if cell == HELD else float(cell.split("/")[corner_index])
                for name in members(ports, label):
                    ports[name][check] = value
            lines = [f"# port timing made from the notes' table of release {release}, mode {mode}, corner {corner}"]
            lines += [f"port {name} {port['direction']} {port['setup']:f} {port['hold']:f}".replace("inf", "INF")
                      for name, port in ports.items()]
            open(os.path.join(folder, "timing", f"signoff_{mode}_{corner}.txt"), "w").write("\n".join(lines) + "\n")


def swap_tables(text, release, other):
    """The notes with the tables of one release carrying the other release's figures."""
    for kind in (INSERTION, REFERENCES, SLACK):
        blocks = {}
        for name in (release, other):
            match = re.search(rf"^\.\. list-table:: {re.escape(kind)} of release {re.escape(name)}(?=[ ,(]).*?\n\n(.*?)\n\n",
                              text, re.M | re.S)
            if not match:
                raise Miss(f"the notes lack the '{kind} of release {name}' table")
            blocks[name] = match
        text = text.replace(blocks[release].group(1), blocks[other].group(1), 1)
    return text


def stated(notes, kind, release, label, column=1):
    """One cell of a release's table, by the first words of its row."""
    _, rows = read_table(notes, f"{kind} of release {release}", {SLACK: 2 + len(MODES)}.get(kind, 1 + len(CORNERS)))
    for row in rows:
        if row[0].startswith(label):
            return row[column]
    raise Miss(f"the '{kind} of release {release}' table has no row '{label}'")


def selftest(work):
    notes = os.path.join(ROOT, "doc", "integration.rst")
    current = "1.1.3"
    releases = {current: os.path.join(ROOT, "handoff"), "1.1": os.path.join(ROOT, "handoff", "eco1")}
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    text = open(notes).read()

    # Build each release's views from the committed Liberty and SDC
    views = {}
    for release, source in releases.items():
        views[release] = os.path.join(work, f"views_{release}")
        write_views(notes, release, source, views[release])
        print(f"check_notes selftest: views of release {release} in {views[release]}")

    # Edit the notes for each bad case
    keepout = re.search(r"(\* - Monitor keep-out\n\s+- x )([\d.]+)", text)
    north = re.search(r"(north edge, west of the keep-out, x )([\d.]+)", text)
    ingress_span = re.search(r"(west edge, y [\d.]+ to [\d.]+)(?! \(release)", text)
    insertion = re.search(rf"(list-table:: {INSERTION} of release 1\.1(?=[ ,(]).*?``clk`` insertion[^\n]*\n\s+- )([\d.]+)",
                          text, re.S)
    ingress = re.search(rf"(list-table:: {SLACK} of release 1\.1(?=[ ,(]).*?``s_axis_\*`` inputs\n\s+- setup\n\s+- )([\d.]+)",
                        text, re.S)
    if not keepout or not north or not ingress_span or not insertion or not ingress:
        raise Miss("the notes lack the rows that the bad cases edit")
    nudged = f"{float(ingress.group(2)) + 0.2:.1f}"

    # The figures that a table of the other release must be caught on
    def swapped(release):
        return (f"clk insertion at SS: notes give {stated(notes, INSERTION, release, '``clk`` insertion')}",
                f"clk late reference at SS: notes give "
                f"{stated(notes, REFERENCES, release, '``clk``').split(' and ')[1]}",
                f"inputs setup, func SS: notes give "
                f"{stated(notes, SLACK, release, 'Ingress ``s_axis_*`` inputs', 2).split(' / ')[0]}")

    cases = {
        f"good_{current}": (text, current, None),
        "good_1.1": (text, "1.1", None),
        "keepout_from_plan": (text.replace(keepout.group(0), keepout.group(1) + "281.8"), "1.1", "Monitor keep-out"),
        "pins_from_plan": (text.replace(north.group(0), north.group(1) + "153.5"), "1.1", "the abstract 154.848"),
        "span_of_other_release": (text.replace(ingress_span.group(0), ingress_span.group(1) + " (release 1.0.9)"),
                                  current, "no 'y A to B'"),
        "no_table": (text.replace(f".. list-table:: {CAPTION}", ".. list-table:: Geometry"), "1.1", "tables captioned"),
        "insertion_wrong": (text.replace(insertion.group(0), insertion.group(1) + "464.9"), "1.1",
                            "clk insertion at SS: notes give 464.9"),
        f"figures_of_{current}_as_1.1": (swap_tables(text, "1.1", current), "1.1", swapped(current)),
        f"figures_of_1.1_as_{current}": (swap_tables(text, current, "1.1"), current, swapped("1.1")),
        "slack_off": (text.replace(ingress.group(0), ingress.group(1) + nudged), "1.1", f"notes give {nudged}"),
        "slack_rounded": (text.replace(ingress.group(0), ingress.group(1) + ingress.group(2).split(".")[0]), "1.1",
                          "is not a figure in ps with one decimal"),
        "release_missing": (text, "9.9", f"tables captioned '{INSERTION} of release 9.9'"),
        "release_prefix": (text, "1.1.", f"tables captioned '{INSERTION} of release 1.1.'"),
    }
    failures = 0
    for name, (content, release, expected) in cases.items():
        path = os.path.join(work, f"{name}.rst")
        open(path, "w").write(content)
        folder = views.get(release, views["1.1"])
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--notes", path, "--release", release,
                                 "--views", folder], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=120)
        if expected is None:
            right = result.returncode == 0
        else:
            expected = (expected,) if isinstance(expected, str) else expected
            right = result.returncode == 1 and all(words in result.stdout for words in expected)
        print(f"check_notes selftest {name:24s} {'as expected' if right else 'WRONG'}")
        if not right:
            failures += 1
            print(result.stdout[-1500:])
    if failures:
        raise Miss(f"{failures} self-test cases went wrong")


def main():
    parser = argparse.ArgumentParser(prog="check_notes.py")
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    parser.add_argument("--release", help="release whose tables are checked, as the notes' captions name it")
    parser.add_argument("--views", help="that release's hand-off views, with their timing reports")
    parser.add_argument("--lef", help="abstract, by default the one in --views")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_notes_selftest"))
    args = parser.parse_args()
    if not args.selftest and (not args.release or not args.views):
        parser.error("--release and --views are needed unless --selftest is given")
    try:
        if args.selftest:
            selftest(args.work)
        else:
            check(args.notes, args.lef or os.path.join(args.views, "borax_tse.lef"), args.release, args.views)
    except Miss as miss:
        print(f"check_notes: FAIL {miss}")
        sys.exit(1)
    except Exception as error:
        print(f"check_notes: FAIL could not run ({type(error).__name__}: {error})")
        sys.exit(2)
    print("check_notes: PASS")


main()
