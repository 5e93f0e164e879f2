#!/usr/bin/env python3
"""Run the kit's KLayout DRC deck on the 10 um windows that no sign-off drc run drew.

Usage: drc_undrawn.py --gds GDS --record RECORD --set LABEL --deck DECK --out FOLDER [-j N]

The sign-off's drc draws a fifth of a level's 10 um windows, weighted by the signal wiring in each,
so that windows over SRAMs or holding only fill are hardly ever drawn, whatever the seed. This
stands in for those windows only. RECORD is the level's window record of scripts/drc_windows.py:
its line '  LABEL (N): c,r ...' names the windows to check (LABEL 'never drawn' for a partition,
'wanted, never drawn' at the top), its 'grid C x R' lines give the grid, and its 'rule R (stock,
not judged)' lines give the rules that the sign-off's own runs of the level reported as stock.
A draw that happens to miss every cell abutment of one kind leaves that rule out of the record, so
--stock-record adds the stock rules of further records of the same level and grid (earlier
releases' seed runs, say); their windows are not read.

Each window is clipped from GDS with a margin of MARGIN um (the hierarchy kept), the clips are
written in chunks of a few windows, and the deck runs on each chunk. A marker counts for a window
when it touches the window itself; markers in the margin only come from the clip's cut edges and
count for no window. A marker in a window fails the check unless its rule is one the sign-off
reported as stock, or one of NOT_JUDGED below, whose reach is longer than any margin; those are
listed by count. With --def, each ACTIVE.LUP.1 marker is given with the distance from its centre to
the nearest tap cell that the level's DEF places (at a top, its own taps only); that is not judged.

Exits 1 if a window holds a marker of any other rule, or if anything cannot be read or run: a
missing GDS, deck or record line, a deck run that fails or times out, a report database that
cannot be read, or a marker of a kind this script cannot place.
"""

import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0
BOUNDARY = (235, 0)  # the die boundary
NOT_JUDGED = {
    # latch-up: every device within 30 um of a substrate or well tap; a clip cuts the taps off
    "ACTIVE.LUP.1": "a 30 um reach, longer than the clip's margin: taps outside the clip read as missing",
}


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


def grid(die):
    """The sign-off's grid of 10 um windows over a die: (columns, rows, xs, ys)."""
    columns, rows = (math.ceil(size / WINDOW_UM - 1e-9) for size in (die.width(), die.height()))
    xs = [die.left + die.width() * i / columns for i in range(columns + 1)]
    ys = [die.bottom + die.height() * j / rows for j in range(rows + 1)]
    return columns, rows, xs, ys


def read_record(path, label):
    """(windows, (columns, rows), stock rules) from a window record; raises Unreadable."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    prefix = f"  {label} ("
    found = [line for line in lines if line.startswith(prefix)]
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} lines start with '{prefix}', not one")
    m = re.fullmatch(r"\((\d+)\): ?(.*)", found[0][len(prefix) - 1:])
    if not m:
        raise Unreadable(f"{path}: cannot read the line '{found[0][:60]}...'")
    windows = []
    for word in m.group(2).split():
        if not re.fullmatch(r"\d+,\d+", word):
            raise Unreadable(f"{path}: '{word}' is not a window 'column,row'")
        windows.append(tuple(map(int, word.split(","))))
    if len(windows) != int(m.group(1)) or len(set(windows)) != len(windows):
        raise Unreadable(f"{path}: the line counts {m.group(1)} windows and lists {len(windows)}")
    grids = {(int(a), int(b)) for a, b in re.findall(r"grid (\d+) x (\d+)", "\n".join(lines))}
    if len(grids) != 1:
        raise Unreadable(f"{path}: {len(grids)} different grids named")
    stock = set(re.findall(r"^  rule (\S+) \(stock, not judged\):", "\n".join(lines), re.M))
    judged = re.findall(r"^  rule (\S+):", "\n".join(lines), re.M)
    if judged:
        raise Unreadable(f"{path}: the sign-off's runs judged markers of {sorted(set(judged))}")
    if not stock:
        raise Unreadable(f"{path}: no stock rule is named")
    return windows, grids.pop(), stock


def rule_name(category):
    """A category's rule: its name without quotes and description. In the kit's deck one name is blank
    (the rule stands at the head of its description) and one comes doubled, run into its description."""
    name = category.name().strip().strip("'").strip() or category.description.strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def clip_chunks(gds, windows, grid_size, margin, folder, per_chunk):
    """Write the clipped windows into chunk GDS files: [(path, [(window, DBox)])]; raises Unreadable."""
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        raise Unreadable(f"{gds}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    if layout.find_layer(*BOUNDARY) is None:
        raise Unreadable(f"{gds}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = top.dbbox_per_layer(layout.find_layer(*BOUNDARY))
    columns, rows, xs, ys = grid(die)
    if (columns, rows) != grid_size:
        raise Unreadable(f"{gds}: a {columns} x {rows} grid, the record's is {grid_size[0]} x {grid_size[1]}")
    chunks = []
    for start in range(0, len(windows), per_chunk):
        part = [(w, db.DBox(xs[w[0]], ys[w[1]], xs[w[0] + 1], ys[w[1] + 1])) for w in windows[start:start + per_chunk]]
        if any(c >= columns or r >= rows for (c, r), _ in part):
            raise Unreadable(f"a window lies outside the {columns} x {rows} grid")
        boxes = [(box.enlarged(margin, margin) & die).to_itype(layout.dbu) for _, box in part]
        clips = layout.multi_clip(top.cell_index(), boxes)
        chunk = layout.create_cell(f"UNDRAWN{len(chunks)}")
        for index in clips:
            chunk.insert(db.CellInstArray(index, db.Trans()))
        path = os.path.join(folder, f"chunk{len(chunks)}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(chunk.cell_index())
        layout.write(path, options)
        chunks.append((path, part))
    return chunks


def run_deck(klayout, deck, path, timeout):
    """Run the deck on one chunk; returns (report path, seconds); raises Unreadable."""
    path = os.path.abspath(path)  # the deck takes a relative report path from the GDS's folder
    report, log = path[:-4] + ".lyrdb", path[:-4] + ".log"
    start = time.time()
    try:
        with open(log, "w") as file:
            done = subprocess.run([klayout, "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                  stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: the deck did not finish: {error}")
    if done.returncode != 0:
        raise Unreadable(f"{path}: the deck exited {done.returncode} (log {log})")
    if not os.path.isfile(report):
        raise Unreadable(f"{path}: the deck wrote no report (log {log})")
    return report, time.time() - start


def markers(report, top_name):
    """[(rule, DBox in the chunk's top coordinates)] of one report database; raises Unreadable."""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise Unreadable(f"{report}: cannot read: {error}")
    if database.top_cell_name != top_name:
        raise Unreadable(f"{report}: top cell {database.top_cell_name}, not {top_name}")
    if sum(1 for _ in database.each_category()) == 0:
        raise Unreadable(f"{report}: no rule category")
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    placed = {}

    def to_top(cell_id):  # every transformation from a cell of the report into the chunk's top
        if cell_id not in placed:
            references = list(cells[cell_id].each_reference())
            placed[cell_id] = [outer * db.DCplxTrans(ref.trans) for ref in references
                               for outer in to_top(ref.parent_cell_id)] if references else [db.DCplxTrans()]
            if not references and cells[cell_id].name() != top_name:
                raise Unreadable(f"{report}: cell {cells[cell_id].name()} has no reference into {top_name}")
        return placed[cell_id]

    found = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_path():
                box = value.path().bbox()
            elif value.is_string() or value.is_float() or value.is_text():
                continue
            else:
                raise Unreadable(f"{report}: a marker of {rule} of a kind this script cannot place")
            found.extend((rule, box.transformed(trans)) for trans in to_top(item.cell_id()))
    return found


def tap_origins(def_path):
    """The origins, in um, of the tap cells that a DEF places; raises Unreadable."""
    units, taps = None, []
    place = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        with open(def_path) as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif (m := place.match(line)) and "TAPCELL" in m.group(1):
                    if units is None:
                        raise Unreadable(f"{def_path}: a component before UNITS")
                    taps.append((int(m.group(2)) / units, int(m.group(3)) / units))
    except OSError as error:
        raise Unreadable(f"{def_path}: {error}")
    if not taps:
        raise Unreadable(f"{def_path}: no tap cell placed")
    return taps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the level's final GDS")
    parser.add_argument("--record", required=True, help="the level's window record (scripts/drc_windows.py)")
    parser.add_argument("--set", dest="label", required=True, help="the record's line of windows: 'never drawn' ...")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--out", required=True, help="a folder for the clips, reports and logs")
    parser.add_argument("--margin", type=float, default=1.0, help="um of context clipped around each window")
    parser.add_argument("--per-chunk", type=int, default=4, help="windows in one deck run")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="deck runs side by side")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a deck run may take")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--stock-record", action="append", default=[],
                        help="a further window record of the level, whose stock rules count as stock too")
    parser.add_argument("--def", dest="def_file",
                        help="the level's DEF: give each ACTIVE.LUP.1 marker's distance to the nearest tap cell")
    args = parser.parse_args(argv)
    try:
        for path in (args.gds, args.deck):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        windows, grid_size, stock = read_record(args.record, args.label)
        added = {}
        for path in args.stock_record:
            _, other_grid, other_stock = read_record(path, "never drawn")
            if other_grid != grid_size:
                raise Unreadable(f"{path}: grid {other_grid[0]} x {other_grid[1]}, not that of {args.record}")
            added[path] = sorted(other_stock - stock)
            stock |= other_stock
        os.makedirs(args.out, exist_ok=True)
        with open(args.gds, "rb") as file:
            digest = hashlib.sha256(file.read()).hexdigest()
        print("# generated by scripts/drc_undrawn.py: the kit's DRC deck on windows that no sign-off drc run drew")
        print(f"GDS {shown(args.gds)} sha256 {digest[:12]}, grid {grid_size[0]} x {grid_size[1]}, "
              f"{len(windows)} windows ('{args.label}' in {shown(args.record)}), margin {args.margin:g} um")
        print(f"stock rules of the sign-off's runs: {' '.join(sorted(stock))}")
        for path, rules in added.items():
            print(f"  of these, from {shown(path)} alone: {' '.join(rules) or 'none'}")
        print("not judged here: " + "; ".join(f"{rule} ({why})" for rule, why in sorted(NOT_JUDGED.items())))
        if not windows:
            raise Unreadable(f"{args.record}: no window to check")
        chunks = clip_chunks(args.gds, windows, grid_size, args.margin, args.out, args.per_chunk)
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            runs = list(pool.map(lambda chunk: run_deck(args.klayout, args.deck, chunk[0], args.timeout), chunks))
        taps = tap_origins(args.def_file) if args.def_file else None
        failing, counts, margin_only, latchup = [], {}, 0, []
        for number, ((path, part), (report, seconds)) in enumerate(zip(chunks, runs)):
            found = markers(report, f"UNDRAWN{number}")
            print(f"== {os.path.basename(path)}: windows {' '.join(f'{c},{r}' for (c, r), _ in part)}, "
                  f"{len(found)} markers, {seconds:.0f} s")
            for rule, box in found:
                if not rule:
                    raise Unreadable(f"{report}: a marker of a rule with no name")
                at = [w for w, square in part if box.touches(square)]
                if not at:
                    margin_only += 1
                elif rule == "ACTIVE.LUP.1":
                    latchup.append((at, box))
                for window in at:
                    counts.setdefault(window, {}).setdefault(rule, 0)
                    counts[window][rule] += 1
                    if rule not in stock and rule not in NOT_JUDGED:
                        failing.append((rule, window, box))
        for window in windows:
            where = counts.get(window, {})
            print(f"  window {window[0]},{window[1]}: " + (", ".join(
                f"{rule} {n}{'' if rule in stock or rule in NOT_JUDGED else ' JUDGED'}"
                for rule, n in sorted(where.items())) or "no marker"))
        print(f"markers in the margins only (clip edges, counted for no window): {margin_only}")
        for rule in sorted({rule for where in counts.values() for rule in where}):
            total = sum(where.get(rule, 0) for where in counts.values())
            kind = "stock" if rule in stock else "not judged here" if rule in NOT_JUDGED else "JUDGED"
            print(f"rule {rule} ({kind}): {total} in {sum(rule in where for where in counts.values())} windows")
        for at, box in latchup:
            where = f"ACTIVE.LUP.1 in window {' '.join(f'{c},{r}' for c, r in at)} at {box.left:.2f} {box.bottom:.2f} " \
                    f"{box.right:.2f} {box.top:.2f}"
            if taps:
                centre = box.center()
                near = min(math.hypot(x - centre.x, y - centre.y) for x, y in taps)
                where += f": the nearest tap cell of the DEF lies {near:.2f} um from its centre"
            print(where)
        for rule, (c, r), box in failing:
            print(f"FAIL {rule} in window {c},{r} at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1
    print(f"{'FAIL' if failing else 'PASS'}: {len(windows)} windows, {len(failing)} markers of judged rules")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
