#!/usr/bin/env python3
"""Spare clusters of a laid-out level: content, tie scheme, count and reach to every register."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Def, read_lef_sizes

# cells of a cluster by name, the start of their master's name, and how many
CONTENT = {
    "nand": ("NAND2x", 2), "nor": ("NOR2x", 2), "inv": ("INVx", 2), "aoi": ("AOI22x", 1), "oai": ("OAI22x", 1),
    "xor": ("XOR2x", 1), "buf": ("BUFx4_", 1), "flop": ("SDFH", 2), "tie_low": ("TIELO", 1), "tie_high": ("TIEHI", 1),
}
GATES = ("nand", "nor", "inv", "aoi", "oai", "xor", "buf")
INPUTS = {
    "nand": ("A", "B"), "nor": ("A", "B"), "inv": ("A",), "aoi": ("A1", "A2", "B1", "B2"), "oai": ("A1", "A2", "B1", "B2"),
    "xor": ("A", "B"), "buf": ("A",), "flop": ("CLK", "D", "SE", "SI"), "tie_low": (), "tie_high": (),
}
TIED_HIGH = ("nor", "oai")
OUTPUTS = {"Y", "QN", "Q"}
PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
SPARE = re.compile(r"spare_(\d+)_([a-z_]+?)(\d*)$")


def kind_of(suffix):
    return suffix if suffix in CONTENT else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, default=25.0, help="um from a register to the nearest cluster")
    parser.add_argument("--share", type=float, default=1.0, help="spare gates in percent of the standard cells")
    parser.add_argument("--clearance", type=float, default=2.0, help="um kept from every macro")
    parser.add_argument("--used", action="append", default=[],
                        help="spare cells that a metal-only change has put to use, comma-separated")
    args = parser.parse_args()
    used = {name for names in args.used for name in names.split(",") if name}

    problems = []
    design = Def(args.design)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + args.lef)

    def box_of(component):
        width, height = sizes.get(component["master"], (None, None))
        if width is None:
            raise ValueError(f"no size for {component['master']}")
        if component["orientation"] in ("R90", "R270", "E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    clusters = defaultdict(dict)
    macros = []
    registers = []
    standard = 0
    for name, component in design.components.items():
        if component["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        master = component["master"]
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("fake", "ebp_")) or width * height > 20.0:
            macros.append(box_of(component))
            continue
        if master.startswith(PHYSICAL):
            continue
        standard += 1
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][name] = component
        elif master.startswith(("SDF", "DFF")):
            registers.append((name, centre(box_of(component))))

    if not clusters:
        problems.append("no spare cluster")
    if not registers:
        problems.append("no register")

    # content and tie scheme
    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and not re.fullmatch(r"-?\d+|\*", instance):
                pins_of[instance][pin] = net
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if pin in ("L", "H"):
                drivers[net] = instance

    for net, driver in drivers.items():
        owner = SPARE.match(driver)
        if not owner or driver in used:
            continue
        for instance, pin in design.nets[net]:
            if re.fullmatch(r"-?\d+|\*", instance):
                continue
            other = SPARE.match(instance)
            if not other or other.group(1) != owner.group(1):
                problems.append(f"tie net {net} of cluster {owner.group(1)} also drives {instance}/{pin}")

    gates = 0
    centres = {}
    spare_names = set()
    left = defaultdict(list)
    for number, cells in sorted(clusters.items()):
        counts = defaultdict(int)
        for name, component in cells.items():
            kind = kind_of(SPARE.match(name).group(2))
            if kind is None or not component["master"].startswith(CONTENT[kind][0]):
                problems.append(f"cluster {number}: {name} ({component['master']}) is not a cluster cell")
                continue
            counts[kind] += 1
            spare_names.add(name)
            for pin in INPUTS[kind]:
                if pin not in pins_of.get(name, {}):
                    problems.append(f"cluster {number}: input {name}/{pin} is open")

            # a cell in use drives logic, and its inputs are no longer the cluster's ties
            if name in used:
                if kind in ("tie_low", "tie_high"):
                    net = next((net for pin, net in pins_of.get(name, {}).items() if pin in ("L", "H")), None)
                    loads = [instance for instance, pin in design.nets.get(net, []) if instance != name
                             and not re.fullmatch(r"-?\d+|\*", instance) and not SPARE.match(instance)]
                    if not loads:
                        problems.append(f"cluster {number}: {name} is listed as used but ties no logic")
                elif not any(pin in OUTPUTS for pin in pins_of.get(name, {})):
                    problems.append(f"cluster {number}: {name} is listed as used but its output is open")
                continue
            if kind in GATES or kind == "flop":
                left[kind].append(centre(box_of(component)))
            for pin, net in pins_of.get(name, {}).items():
                if pin in OUTPUTS and kind not in ("tie_low", "tie_high"):
                    problems.append(f"cluster {number}: output {name}/{pin} is connected to {net}")
                elif pin in ("L", "H"):
                    continue
                elif pin == "CLK":
                    if net in drivers or not re.search(r"(core_clk|ahb_hclk)$", net):
                        problems.append(f"cluster {number}: {name}/CLK is on {net}, not a clock")
                elif not SPARE.match(drivers.get(net, "")) or int(SPARE.match(drivers[net]).group(1)) != number:
                    problems.append(f"cluster {number}: {name}/{pin} is not tied by the cluster's tie cells")
                else:
                    level = "tie_high" if kind in TIED_HIGH else "tie_low"
                    if SPARE.match(drivers[net]).group(2) != level:
                        problems.append(f"cluster {number}: {name}/{pin} is tied by {drivers[net]}, expected its {level}")
            if kind == "flop" and "CLK" not in pins_of.get(name, {}):
                problems.append(f"cluster {number}: {name}/CLK is open")
        for kind, (_, count) in CONTENT.items():
            if counts[kind] != count:
                problems.append(f"cluster {number}: {counts[kind]} {kind} cells, expected {count}")
        gates += sum(counts[kind] for kind in GATES) - sum(
            1 for name in cells if name in used and kind_of(SPARE.match(name).group(2)) in GATES)
        boxes = [box_of(component) for component in cells.values()]
        centres[number] = (sum(centre(box)[0] for box in boxes) / len(boxes), sum(centre(box)[1] for box in boxes) / len(boxes))

        # clear of macros and hard placement blockages
        keepouts = [(b[0] - args.clearance, b[1] - args.clearance, b[2] + args.clearance, b[3] + args.clearance) for b in macros]
        keepouts += [box for kind, box in design.blockages if kind == "PLACEMENT"]
        for name, box in zip(cells, boxes):
            for keepout in keepouts:
                if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                    problems.append(f"cluster {number}: {name} lies in a macro halo or a placement blockage")
                    break

    for name in sorted(used - spare_names):
        problems.append(f"{name} is listed as used but is no spare cell")
    if used:
        print(f"{args.level}: {len(used)} spare cells in use: {', '.join(sorted(used))}")

    share = 100.0 * gates / standard if standard else 0.0
    print(f"{args.level}: {len(clusters)} clusters, {gates} spare gates left in {standard} standard cells ({share:.2f}%)")
    if share < args.share:
        problems.append(f"{gates} spare gates are {share:.2f}% of {standard} standard cells, under {args.share}%")

    worst_name, worst_distance = None, -1.0
    for name, point in registers:
        distance = min((math.dist(point, other) for other in centres.values()), default=math.inf)
        if distance > worst_distance:
            worst_name, worst_distance = name, distance
    if worst_name is not None:
        print(f"{args.level}: worst register {worst_name}, {worst_distance:.1f} um from the nearest cluster, of {len(registers)}")
        if worst_distance > args.reach:
            problems.append(f"register {worst_name} is {worst_distance:.1f} um from the nearest cluster, over {args.reach} um")

    # reach of each kind of cell that is left, for the registers farthest from one
    for kind in GATES + ("flop",):
        if not registers:
            break
        far = max((min((math.dist(point, other) for other in left[kind]), default=math.inf), name)
                  for name, point in registers)
        print(f"{args.level}: {kind} cells left {len(left[kind])}, worst register {far[1]} at {far[0]:.1f} um")

    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    if problems:
        print(f"FAIL spares_{args.level}: {len(problems)} problems")
        return 1
    print(f"PASS spares_{args.level}: {len(clusters)} clusters, {gates} gates ({share:.2f}%), worst register {worst_distance:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
