#!/usr/bin/env python3
"""Record which DRC windows sign-off runs of one level drew, and the markers they found.

Usage: drc_windows.py [--stock] [--def TOP.def --lef PART.lef ...] FOLDER [FOLDER ...]

Each FOLDER is the --out folder of a finished `signoff run ... --only drc` of one level.
Every drc/window<K>.gds is mapped to its (column, row) in the die's grid of 10 um windows;
report.json gives the window note, the drc status and drc_violations; drc/violations.txt gives
the markers. Markers of the rules that the report fails (drc_violations) are printed one by
one, those of the stock rules (not judged) as counts by rule, or one by one with --stock.
With --def (a top's DEF) and --lef (the abstract LEF of each partition it places), the windows of
the top are split into those over a partition's interior (the window lies strictly inside one
outline) and the wanted rest (the top's own area, or a partition's edge through the window); the
union is then given for the wanted windows and for each partition's interior. With --cover, the
LEFs name blocks (a level's SRAMs, say) and each window never drawn is listed instead with the share
of its area under their outlines.
Exits 1 if any folder cannot be read completely: the script does not judge geometry.
"""

import argparse
import bisect
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10.0, 0.6  # the kit's window size and the margin written around each window
BOUNDARY = (235, 0)  # the die boundary
CUTS = (21, 25, 35, 45, 55, 65, 75, 85, 95)  # V1 to V9
CUT_UM = 0.1  # a single cut is smaller than this; written whole, it lies within the margin (a grid via can be larger)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def shown(path):
    """A path as a record gives it: relative to the checkout (the working folder) where it lies inside,
    its build link included, since the records are committed and read on other machines."""
    here = os.getcwd()
    build = os.path.realpath(os.path.join(here, "build"))
    real = os.path.realpath(path)
    if os.path.commonpath([real, build]) == build:
        return os.path.normpath(os.path.join("build", os.path.relpath(real, build)))
    absolute = os.path.abspath(path)
    if os.path.commonpath([absolute, here]) == here:
        return os.path.relpath(absolute, here)
    return path


def bbox(cell, layers, small=False):
    box = db.DBox()
    for index in layers:
        if not small:
            box += cell.dbbox_per_layer(index)
            continue
        for shape in cell.begin_shapes_rec(index).each():
            each = shape.shape().dbbox().transformed(shape.dtrans())
            if each.width() <= CUT_UM and each.height() <= CUT_UM:
                box += each
    return box


def grid(die):
    columns, rows = (math.ceil(size / WINDOW_UM - 1e-9) for size in (die.width(), die.height()))
    xs = [die.left + die.width() * i / columns for i in range(columns + 1)]
    ys = [die.bottom + die.height() * j / rows for j in range(rows + 1)]
    return columns, rows, xs, ys


def map_window(path):
    """(die, (column, row), how) of one clipped window GDS; raises Unreadable."""
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    cell, indexes = tops[0], {(info.layer, info.datatype): index for index, info in
                              ((i, layout.get_info(i)) for i in layout.layer_indexes())}
    die = cell.dbbox_per_layer(indexes[BOUNDARY]) if BOUNDARY in indexes else db.DBox()
    if die.empty():
        raise Unreadable(f"{path}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    box, how = bbox(cell, [indexes[(n, 0)] for n in CUTS if (n, 0) in indexes], True), "cuts"
    if box.empty():
        box, how = bbox(cell, [index for key, index in indexes.items() if key != BOUNDARY]), "all layers"
    if box.empty():
        raise Unreadable(f"{path}: no shape but the die boundary")
    columns, rows, xs, ys = grid(die)
    cells = {(i, j): db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(columns) for j in range(rows)}
    if how == "cuts":  # the window is the one whose margin holds every cut
        cells = {key: square for key, square in cells.items() if box.inside(square.enlarged(MARGIN_UM + CUT_UM))}
    overlap = sorted(((square & box).area(), key) for key, square in cells.items())
    if not overlap or overlap[-1][0] <= 0 or len(overlap) > 1 and overlap[-2][0] == overlap[-1][0]:
        raise Unreadable(f"{path}: shapes {box} ({how}) map to no single window of the {columns} x {rows} grid")
    return die, overlap[-1][1], how


PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")  # cells that carry no logic: fill, taps and decaps


def partition_outlines(def_path, lef_paths, logic=None):
    """(die, {instance: (master, (x1, y1, x2, y2))}) of the partitions that a DEF places; raises Unreadable.
    The origins of the DEF's other cells that carry logic are appended to the list logic, if given."""
    sizes = {}
    for path in lef_paths:
        macro = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                        sizes[macro] = (float(words[1]), float(words[3]))
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
    if len(sizes) != len(lef_paths):
        raise Unreadable(f"{' '.join(lef_paths)}: not one MACRO with a SIZE in each LEF")
    units, die, outlines = None, None, {}
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(def_path) as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(v) for v in re.findall(r"-?\d+", line)]
                elif (m := place.match(line)) and m.group(2) in sizes:
                    if units is None:
                        raise Unreadable(f"{def_path}: a component before UNITS")
                    width, height = sizes[m.group(2)]
                    if m.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(m.group(3)) / units, int(m.group(4)) / units
                    outlines[m.group(1)] = (m.group(2), (x, y, x + width, y + height))
                elif m and logic is not None and not PHYSICAL.match(m.group(2)):
                    logic.append((int(m.group(3)) / units, int(m.group(4)) / units))
    except OSError as error:
        raise Unreadable(f"{def_path}: {error}")
    if units is None or die is None or len(die) != 4:
        raise Unreadable(f"{def_path}: no UNITS or no rectangular DIEAREA")
    if set(master for master, _ in outlines.values()) != set(sizes):
        raise Unreadable(f"{def_path}: places {sorted(set(m for m, _ in outlines.values()))}, "
                         f"the LEFs give {sorted(sizes)}")
    return db.DBox(*(v / units for v in die)), outlines


def split_windows(die, outlines):
    """(wanted, {instance: interior windows}) of a top's grid of windows."""
    columns, rows, xs, ys = grid(die)
    wanted, interior = set(), {name: set() for name in outlines}
    for i in range(columns):
        for j in range(rows):
            inside = [name for name, (_, (x1, y1, x2, y2)) in outlines.items()
                      if x1 < xs[i] and xs[i + 1] < x2 and y1 < ys[j] and ys[j + 1] < y2]
            if inside:
                interior[inside[0]].add((i, j))
            else:
                wanted.add((i, j))
    return wanted, interior


def touches(run, square, box):
    """Whether a marker's box touches a window (the sign-off keeps the markers that do)."""
    xs, ys = run["xs"], run["ys"]
    c, r = square
    return box[0] <= xs[c + 1] and box[2] >= xs[c] and box[1] <= ys[r + 1] and box[3] >= ys[r]


def read_folder(folder):
    """Everything recorded of one run folder; raises Unreadable."""
    try:
        with open(os.path.join(folder, "report.json")) as file:
            report = json.load(file)
        drc = report["checks"]["drc"]
        status, notes, figures = drc["status"], drc.get("notes", []), report["figures"]
        violations, stock = figures["drc_violations"], figures["drc_stock_markers"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{folder}: report.json unreadable or without its drc check: {error!r}")
    if status not in ("pass", "fail"):
        raise Unreadable(f"{folder}: the drc check did not finish (status {status})")
    judged = {item["name"].removeprefix("rule/") for item in drc.get("items", []) if item["name"].startswith("rule/")}
    try:
        with open(os.path.join(folder, "drc", "violations.txt")) as file:
            markers = [(rule, tuple(map(float, box))) for rule, *box in (line.split() for line in file if line.strip())]
    except (OSError, ValueError) as error:
        raise Unreadable(f"{folder}: drc/violations.txt unreadable: {error}")
    if any(len(box) != 4 for _, box in markers):
        raise Unreadable(f"{folder}: a line of drc/violations.txt is not 'rule x1 y1 x2 y2'")
    files = sorted((int(m.group(1)), name) for name in os.listdir(os.path.join(folder, "drc"))
                   if (m := re.fullmatch(r"window(\d+)\.gds", name)))
    if [k for k, _ in files] != list(range(len(files))) or not files:
        raise Unreadable(f"{folder}: drc/window<K>.gds are not window0 to window{len(files) - 1}")
    windows, dies = {}, set()
    for k, name in files:
        die, square, how = map_window(os.path.join(folder, "drc", name))
        if square in windows.values():
            raise Unreadable(f"{folder}: {name} maps to window {square}, as another file does")
        windows[k] = square
        dies.add(tuple(round(v, 3) for v in (die.left, die.bottom, die.right, die.top)))
        if how != "cuts":
            print(f"  note: {name} has no cut shape; mapped by the bounding box of all its layers")
    if len(dies) != 1:
        raise Unreadable(f"{folder}: the windows give different dies {sorted(dies)}")
    die = db.DBox(*dies.pop())
    columns, rows, xs, ys = grid(die)
    note = next((n for n in notes if NOTE.search(n)), None)
    drawn, total = map(int, NOTE.search(note).groups()) if note else (columns * rows, columns * rows)
    if total != columns * rows or drawn != len(files):
        raise Unreadable(f"{folder}: the note says {drawn} of {total} windows; the folder holds {len(files)} "
                         f"windows of a {columns} x {rows} grid")
    in_judged = sum(rule in judged for rule, _ in markers)
    if in_judged != violations or len(markers) - in_judged != stock:
        raise Unreadable(f"{folder}: violations.txt holds {in_judged} judged and {len(markers) - in_judged} stock "
                         f"markers; the report says {violations} and {stock}")
    return {"name": report.get("name"), "inputs": report.get("inputs", {}), "status": status, "note": note,
            "violations": violations, "stock": stock, "grid": (columns, rows), "die": die, "xs": xs, "ys": ys,
            "windows": windows, "markers": markers, "judged": judged}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--stock", action="store_true", help="list every stock marker too")
    parser.add_argument("--def", dest="def_file", help="a top's DEF: split its windows by its partitions")
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract LEF, with --def")
    parser.add_argument("--cover", action="store_true",
                        help="with --def: list each window never drawn with its share under the LEFs' blocks")
    args = parser.parse_args(argv)
    if bool(args.def_file) != bool(args.lef):
        parser.error("--def and --lef go together")
    runs, failed = {}, []
    for folder in args.folders:
        print(f"== {shown(folder)}")
        try:
            run = runs[folder] = read_folder(folder)
        except Unreadable as error:
            print(f"  ERROR {error}")
            failed.append(folder)
            continue
        print(f"  level {run['name']}, grid {run['grid'][0]} x {run['grid'][1]}, drc {run['status']}, "
              f"drc_violations {run['violations']}, stock markers {run['stock']}")
        print(f"  note: {run['note'] or 'none (every window drawn)'}")
        print(f"  drawn: " + " ".join(f"w{k}={c},{r}" for k, (c, r) in sorted(run["windows"].items())))
        places = {}  # rule: {window: markers}, a marker on a window's edge counting for each window it touches
        for rule, box in run["markers"]:
            at = [square for square in run["windows"].values() if touches(run, square, box)]
            if rule in run["judged"] or args.stock:
                print(f"  marker {rule} {' '.join(f'{v:g}' for v in box)} in window {' '.join(f'{c},{r}' for c, r in at)}"
                      + ("" if rule in run["judged"] else " (stock)"))
            for square in at or [None]:
                places.setdefault(rule, {}).setdefault(square, 0)
                places[rule][square] += 1
        for rule, where in sorted(places.items()):
            print(f"  rule {rule}{'' if rule in run['judged'] else ' (stock, not judged)'}: "
                  + " ".join(f"{square[0]},{square[1]}:{n}" if square else f"outside:{n}" for square, n in sorted(
                      where.items(), key=lambda item: item[0] or (-1, -1))))
    if len({run["name"] for run in runs.values()}) > 1 or len({run["grid"] for run in runs.values()}) > 1:
        print("ERROR the folders are not of one level")
        failed.append("levels")
    gds = {path: digest for run in runs.values() for path, digest in run["inputs"].items() if path.endswith(".gds")}
    if len({tuple(sorted((p, d) for p, d in run["inputs"].items() if p.endswith(".gds"))) for run in runs.values()}) > 1:
        print("ERROR the folders did not read the same GDS")
        failed.append("gds")
    if runs and not failed:
        columns, rows = next(iter(runs.values()))["grid"]
        union = set().union(*(run["windows"].values() for run in runs.values()))
        judged = sorted({(rule, box) for run in runs.values() for rule, box in run["markers"] if rule in run["judged"]})
        print(f"== union of {len(runs)} runs (GDS {', '.join(f'{p} {d[:12]}' for p, d in sorted(gds.items()))})")
        print(f"  drawn {len(union)} of {columns * rows} windows")
        print(f"  never drawn ({columns * rows - len(union)}): "
              + " ".join(f"{c},{r}" for r in range(rows) for c in range(columns) if (c, r) not in union))
        print(f"  judged markers: {len(judged)} distinct")
        if args.def_file:
            try:
                logic = []
                die, outlines = partition_outlines(args.def_file, args.lef, logic)
                run_die = next(iter(runs.values()))["die"]
                if max(abs(a - b) for a, b in zip((die.left, die.bottom, die.right, die.top), (
                        run_die.left, run_die.bottom, run_die.right, run_die.top))) > 1e-3:
                    raise Unreadable(f"{args.def_file}: die {die} is not the windows' die {run_die}")
            except Unreadable as error:
                print(f"  ERROR {error}")
                failed.append("def")
            else:
                if args.cover:
                    _, _, xs, ys = grid(die)
                    share = {}
                    for c, r in (square for square in ((c, r) for r in range(rows) for c in range(columns))
                                 if square not in union):
                        window = db.DBox(xs[c], ys[r], xs[c + 1], ys[r + 1])
                        covered = db.Region()
                        for _, box in outlines.values():
                            part = db.DBox(*box) & window
                            if not part.empty():
                                covered.insert(part.to_itype(0.001))
                        share[(c, r)] = covered.merged().area() * 1e-6 / window.area()
                    bands = [(0.9, 1.01, "90% or more"), (0.5, 0.9, "50 to 90%"), (1e-9, 0.5, "under 50%"), (-1, 1e-9, "none")]
                    print("  never drawn, by the share under " + ", ".join(sorted(set(m for m, _ in outlines.values())))
                          + ": " + ", ".join(f"{label} {sum(low <= v < high for v in share.values())}"
                                             for low, high, label in bands))
                    print("  never drawn, share: " + " ".join(f"{c},{r}:{100 * v:.0f}%" for (c, r), v in share.items()))
                else:
                    wanted, interior = split_windows(die, outlines)
                    print(f"  wanted (the top's own area and the partitions' edges): drawn {len(wanted & union)} "
                          f"of {len(wanted)}")
                    print(f"  wanted, never drawn ({len(wanted - union)}): "
                          + " ".join(f"{c},{r}" for r in range(rows) for c in range(columns) if (c, r) in wanted - union))
                    _, _, xs, ys = grid(die)
                    count = {}
                    for x, y in logic:
                        square = (min(bisect.bisect_right(xs, x), columns) - 1, min(bisect.bisect_right(ys, y), rows) - 1)
                        count[square] = count.get(square, 0) + 1
                    undrawn = sorted(wanted - union, key=lambda square: (square[1], square[0]))
                    print(f"  wanted, never drawn, by the top's logic cells (fill, taps and decaps not counted) at "
                          f"their origin: none in {sum(not count.get(square) for square in undrawn)}, "
                          f"1 to 9 in {sum(0 < count.get(square, 0) < 10 for square in undrawn)}, "
                          f"10 or more in {sum(count.get(square, 0) >= 10 for square in undrawn)}")
                    print("  wanted, never drawn, logic cells: "
                          + " ".join(f"{c},{r}:{count.get((c, r), 0)}" for c, r in undrawn))
                    for name, squares in sorted(interior.items()):
                        print(f"  interior of {name} ({outlines[name][0]}): drawn {len(squares & union)} of {len(squares)}")
    print(f"{len(runs)} folders read, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
