#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEFS = sorted(path for path in glob.glob(os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "*.lef"))
                       if "_tech_" not in os.path.basename(path))
OWN_CHAINS = {"ebp_slice": range(4), "ebp_frontend": range(4), "ebp_top": range(20, 24)}
THROUGH_CHAINS = {"ebp_top": range(20)}
PATH_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path, errors="replace").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        point = (int(place.group(1)), int(place.group(2))) if place else None
        components[match.group(1)] = (match.group(2), point)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)([^;]*);", section(text, "PINS"), re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        box = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            if box:
                x += (int(box.group(1)) + int(box.group(3))) // 2
                y += (int(box.group(2)) + int(box.group(4))) // 2
            pins[match.group(1)] = (x, y)
    nets = {}
    pin_of = {}
    for statement in section(text, "NETS").split(";"):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        match = re.match(r"\s*- (\S+)(.*)", head, re.S)
        if not match:
            continue
        conns = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = conns
        for inst, pin in conns:
            pin_of[(inst, pin)] = match.group(1)
    return units, components, pins, nets, pin_of


class Layout:
    def __init__(self, def_path, lefs):
        self.units, self.components, self.pins, self.nets, self.pin_of = read_def(def_path)
        self.outputs = read_lef_outputs(PLATFORM_LEFS + lefs)

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.components[inst][0]
        if master not in self.outputs:
            raise ValueError(f"no LEF for {master} of {inst}")
        return pin in self.outputs[master]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets.get(net, ()) if self.is_output(inst, pin)]
        if len(drivers) > 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return drivers[0]
        ports = [pin for inst, pin in self.nets.get(net, ()) if inst == "PIN"]
        return ("PIN", ports[0]) if ports else None

    def source(self, net):
        """What drives a net through buffers and inverters, with the cells on the way."""
        cells = []
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                raise ValueError(f"net {net} has no driver")
            inst, pin = driver
            if inst == "PIN":
                return ("port", pin, cells)
            master = self.components[inst][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", inst, cells)
            if master not in self.outputs or not master.endswith(("_R", "_L", "_SL")):
                return ("block", (inst, pin), cells)
            if not PATH_CELL.match(master):
                raise ValueError(f"net {net} is driven by {inst} ({master}), not a buffer, inverter or flop")
            cells.append(inst)
            net = self.pin_of.get((inst, "A"))
            if net is None:
                raise ValueError(f"{inst} has no input net")
        raise ValueError(f"no source within 64 cells of net {net}")

    def chain(self, index):
        """A chain from its scan_out port back to its scan_in port: flops in shift order and the
        cells on each link, or the partition pin that it passes through."""
        out_port = f"scan_out[{index}]"
        net = self.pin_of.get(("PIN", out_port))
        if net is None:
            raise ValueError(f"no net on {out_port}")
        kind, what, cells = self.source(net)
        links = [cells]
        flops = []
        seen = set()
        while kind == "flop":
            if what in seen:
                raise ValueError(f"chain {index} loops at {what}")
            seen.add(what)
            flops.append(what)
            net = self.pin_of.get((what, "SI"))
            if net is None:
                raise ValueError(f"{what} has no SI net")
            kind, what, cells = self.source(net)
            links.append(cells)
        if kind == "block":
            return {"through": what, "cells": cells}
        if kind != "port" or what != f"scan_in[{index}]":
            raise ValueError(f"chain {index} starts at {kind} {what}, not at scan_in[{index}]")
        flops.reverse()
        links.reverse()
        return {"flops": flops, "links": links}

    def point(self, inst):
        point = self.components[inst][1]
        if point is None:
            raise ValueError(f"{inst} is not placed")
        return point


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def measure(layout, index, chain):
    scale = float(layout.units)
    points = [layout.pins[f"scan_in[{index}]"]] + [layout.point(f) for f in chain["flops"]] + \
        [layout.pins[f"scan_out[{index}]"]]
    links = [distance(a, b) / scale for a, b in zip(points, points[1:])]
    inner = links[1:-1] or [0.0]
    cells = [cell for link in chain["links"] for cell in link]
    return {
        "flops": len(chain["flops"]),
        "start_um": links[0],
        "end_um": links[-1],
        "order_um": sum(links),
        "longest_um": max(inner),
        "long_links": sum(1 for link in inner if link > 50.0),
        "path_cells": len(cells),
        "hold_cells": sum(1 for cell in cells if cell.startswith("hold")),
    }


def main():
    parser = argparse.ArgumentParser(description="scan chains of a layout: order, reach to the ports, cells on shift paths")
    parser.add_argument("--level", required=True, choices=sorted(OWN_CHAINS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition; the kit's cells and SRAMs are read from the platform")
    parser.add_argument("--reach", type=float, default=20.0, help="most um from a chain's end flops to its ports")
    parser.add_argument("--table", help="figures of each chain written here")
    args = parser.parse_args()
    label = f"scan_order_{args.level}"

    def verdict(passed, reason):
        print(("PASS " if passed else "FAIL ") + label + ": " + reason)
        return 0 if passed else 1

    try:
        layout = Layout(args.def_path, args.lef)
        own = {index: layout.chain(index) for index in OWN_CHAINS[args.level]}
        through = {index: layout.chain(index) for index in THROUGH_CHAINS.get(args.level, ())}
        figures = {index: measure(layout, index, chain) for index, chain in own.items() if "flops" in chain}
    except (OSError, ValueError, KeyError, AttributeError) as problem:
        return verdict(False, f"cannot run: {problem}")

    problems = []
    for index, chain in sorted(own.items()):
        if "through" in chain:
            problems.append(f"chain {index} passes through {chain['through'][0]} at its own level")
    for index, chain in sorted(through.items()):
        if "through" not in chain:
            problems.append(f"chain {index} does not pass through a partition")
        else:
            inst, pin = chain["through"]
            print(f"chain {index}: through {inst} {pin}, {len(chain['cells'])} cells to scan_out[{index}]")
    chained = sum(len(chain["flops"]) for chain in own.values() if "flops" in chain)
    flops = sum(1 for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    if chained != flops:
        problems.append(f"{chained} flops on chains of {flops} scan flops")

    columns = ["flops", "start_um", "end_um", "order_um", "longest_um", "long_links", "path_cells", "hold_cells"]
    rows = []
    for index, values in sorted(figures.items()):
        rows.append([str(index)] + [f"{values[c]:.1f}" if c.endswith("_um") else str(values[c]) for c in columns])
        print(f"chain {index}: " + ", ".join(f"{c} {v}" for c, v in zip(columns, rows[-1][1:])))
        for side, key in (("starts", "start_um"), ("ends", "end_um")):
            if values[key] > args.reach:
                problems.append(f"chain {index} {side} {values[key]:.1f} um from its port")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\t".join(["chain"] + columns) + "\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)

    total = {c: sum(v[c] for v in figures.values()) for c in ("order_um", "path_cells", "hold_cells")}
    reach = max(max(v["start_um"], v["end_um"]) for v in figures.values()) if figures else 0.0
    print(f"FIGURE scan_order_um {total['order_um']:.1f}")
    print(f"FIGURE scan_reach_um {reach:.1f}")
    print(f"FIGURE scan_longest_link_um {max((v['longest_um'] for v in figures.values()), default=0.0):.1f}")
    print(f"FIGURE scan_path_cells {total['path_cells']}")
    print(f"FIGURE scan_hold_cells {total['hold_cells']}")
    summary = (f"{len(figures)} chains of {chained} flops, order {total['order_um']:.0f} um, "
               f"farthest end flop {reach:.1f} um from its port (at most {args.reach:g}), "
               f"{total['hold_cells']} hold buffers on shift paths")
    if problems:
        for problem in problems:
            print("ERROR " + problem)
        return verdict(False, summary + f", {len(problems)} problems")
    return verdict(True, summary)


if __name__ == "__main__":
    sys.exit(main())
