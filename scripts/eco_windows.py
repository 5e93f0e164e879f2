#!/usr/bin/env python3
"""The 10 um DRC windows that the wires of an ECO's rerouted nets cross, and which of them sign-off drew.

Usage: eco_windows.py --def ECO.def --eco-record 6_0_eco.txt RECORD

RECORD is the window record that scripts/drc_windows.py wrote for the sign-off drc runs of the
ECO's layout. It is printed again with three lines added: the windows that the rerouted nets'
wires and vias touch, those among them that a run drew, and those that no run drew, which
scripts/drc_undrawn.py then takes with --set 'rerouted, never drawn'.
Exits 1 on anything it cannot read, a net without wires among them.
"""

import argparse
import re
import sys

import klayout.db as db

from drc_windows import grid


class Unreadable(Exception):
    pass


def touched_nets(path):
    with open(path) as file:
        found = [line for line in file if line.startswith("nets touched")]
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} lines of touched nets, not one")
    m = re.fullmatch(r"nets touched \((\d+)\): (.*)", found[0].strip())
    names = [name.strip() for name in m.group(2).split(",")] if m else []
    if not m or len(names) != int(m.group(1)):
        raise Unreadable(f"{path}: cannot read '{found[0].strip()}'")
    return names


def net_boxes(path, names):
    """(die, {net: [(x1, y1, x2, y2), ...]}) of the routed segments and via points of the named nets, in um."""
    units, die, boxes = None, None, {name: [] for name in names}
    pins = {}
    with open(path) as file:
        text = file.read()
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    d = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (m and d and nets):
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or NETS section")
    units = float(m.group(1))
    die = db.DBox(*(int(v) / units for v in d.groups()))
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in boxes:
            continue
        name = head.group(1).replace("\\", "")
        pins[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
        for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            x = y = None
            points = []
            for a, b in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
                x = x if a == "*" else int(a) / units
                y = y if b == "*" else int(b) / units
                if x is None or y is None:
                    raise Unreadable(f"{path}: net {name} starts a route with '*'")
                points.append((x, y))
            if len(points) == 1:
                points.append(points[0])
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes[name].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    # a net left with one pin, such as a tie net whose loads were all taken, has no wire
    bare = [name for name, found in boxes.items() if not found and pins.get(name, 0) > 1]
    if bare:
        raise Unreadable(f"{path}: no routed wire on {', '.join(bare)}")
    return die, boxes, sorted(name for name, found in boxes.items() if not found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="the window record of the ECO layout's sign-off drc runs")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout's DEF")
    parser.add_argument("--eco-record", required=True, help="the ECO script's record, with its touched nets")
    args = parser.parse_args()

    try:
        with open(args.record) as file:
            record = file.read().splitlines()
        drawn = set()
        for line in record:
            if line.startswith("  drawn:"):
                drawn |= {tuple(map(int, word.split("=")[1].split(","))) for word in line.split()[1:]}
        grids = set(re.findall(r"grid (\d+) x (\d+)", "\n".join(record)))
        if len(grids) != 1 or not drawn:
            raise Unreadable(f"{args.record}: {len(grids)} grids and {len(drawn)} drawn windows")
        names = touched_nets(args.eco_record)
        die, boxes, single = net_boxes(args.def_file, names)
        columns, rows, xs, ys = grid(die)
        if (str(columns), str(rows)) != grids.pop():
            raise Unreadable(f"the DEF's die gives a {columns} x {rows} grid, unlike the record's")
    except (OSError, Unreadable) as error:
        print(f"eco_windows: {error}", file=sys.stderr)
        return 1

    crossed = set()
    for segments in boxes.values():
        for x1, y1, x2, y2 in segments:
            for i in range(columns):
                for j in range(rows):
                    if xs[i] <= x2 and x1 <= xs[i + 1] and ys[j] <= y2 and y1 <= ys[j + 1]:
                        crossed.add((i, j))

    def line(label, windows):
        return f"  {label} ({len(windows)}): " + " ".join(f"{i},{j}" for i, j in sorted(windows))

    print(f"# generated by scripts/eco_windows.py from {args.record}, the nets of {args.eco_record} and {args.def_file}")
    for text in record:
        print(text)
    print(f"== rerouted nets ({len(names)}): {', '.join(names)}")
    if single:
        print(f"  with one pin and no wire: {', '.join(single)}")
    print(line("rerouted", crossed))
    print(line("rerouted, drawn", crossed & drawn))
    print(line("rerouted, never drawn", crossed - drawn))
    return 0


if __name__ == "__main__":
    sys.exit(main())
