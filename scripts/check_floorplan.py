#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

ORIENTATION = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# targets by level, as the specification gives them
TARGETS = {
    "ebp_slice": {
        "utilization": 52.0,
        "top_layer": "M6",
        "chains": 4,
        "pin_edges": {"*": {"north", "east"}},
        "clock_corner": "northeast",
        "inputs_first_from": "northeast",
        "macros": {"fakeram_256x64": ("MY", 4), "fakeregfile_128x64": ("MY", 8)},
        "macro_columns": 4,
    },
    "ebp_frontend": {
        "utilization": 54.0,
        "top_layer": "M6",
        "chains": 4,
        "pin_edges": {"upd_*": {"east"}, "bank_free*": {"east"}, "axi_*": {"south"}, "idx_*": {"west"}},
        "middle_of": {"east": ["upd_*", "bank_free*"]},
        "macros": {"fakeram_256x128": (None, 4), "fakeram7_256x32": ("R0", 4), "fakeregfile_64x64": ("R0", 1)},
        "west_column": ("fakeram_256x128", "MY", 3),
    },
    "ebp_top": {
        "top_layer": "M7",
        "chains": 24,
        "pin_edges": {"core_clk": {"west"}, "ahb_*": {"west"}, "idx_*": {"west"}, "scan_*": {"west"},
                      "test_mode": {"west"}, "core_rst_n": {"west"}, "axi_*": {"south"}, "pool_*": {"east"}},
        "keepout": 35.0,
        "partitions": {"ebp_frontend": ["R0"], "ebp_slice": ["R0", "MY", "MX", "R180"]},
        "channel": 12.0,
        "margin": 8.0,
    },
}

TOLERANCE = 2.0


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.die = None
        self.scale = 1000.0
        section = None
        statement = ""
        for line in open(path):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                    self.die = [value / self.scale for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            self.add(section, statement.strip())
            statement = ""
        if self.die is None:
            raise ValueError(f"{path}: no DIEAREA")

    def add(self, section, text):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name = unescape(match.group(1))
                self.components[name] = {
                    "master": match.group(2),
                    "x": int(place.group(2)) / self.scale if place else None,
                    "y": int(place.group(3)) / self.scale if place else None,
                    "orientation": ORIENTATION.get(place.group(4), place.group(4)) if place else None,
                }
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not match or "+ SPECIAL" in text:
                return
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            self.pins[match.group(1)] = {
                "net": unescape(match.group(2)),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "direction": direction.group(1) if direction else None,
            }
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            if match:
                connections = re.findall(r"\( (\S+) (\S+) \)", text)
                self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in connections]
        elif section == "BLOCKAGES":
            kind = re.match(r"- (PLACEMENT|LAYER (\S+))", text)
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if kind and rect:
                box = [int(value) / self.scale for value in rect.groups()]
                self.blockages.append((kind.group(2) or "PLACEMENT", box))


def unescape(name):
    return name.replace("\\", "")


def edge_of(pin, die):
    llx, lly, urx, ury = die
    distances = {"west": pin["x"] - llx, "east": urx - pin["x"], "south": pin["y"] - lly, "north": ury - pin["y"]}
    return min(distances, key=distances.get)


def matches(name, pattern):
    base = name.split("[")[0]
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def check_pins(design, targets, problems):
    die = design.die
    for name, pin in design.pins.items():
        if pin["x"] is None:
            problems.append(f"pin {name} is not placed")
            continue
        edge = edge_of(pin, die)
        pin["edge"] = edge
        for pattern, edges in targets.get("pin_edges", {}).items():
            if (pattern == "*" or matches(name, pattern)) and edge not in edges:
                problems.append(f"pin {name} is on the {edge} edge, not {'/'.join(sorted(edges))}")
                break
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(targets["top_layer"]):
            problems.append(f"pin {name} is on {pin['layer']}, above {targets['top_layer']}")

    corner = targets.get("clock_corner")
    if corner == "northeast":
        clock = design.pins.get("core_clk")
        if clock and (die[2] - clock["x"]) + (die[3] - clock["y"]) > 3.0:
            problems.append("clock pin core_clk is not at the north-east corner")

    if targets.get("inputs_first_from") == "northeast":
        for edge in ("north", "east"):
            reach = {"north": lambda pin: die[2] - pin["x"], "east": lambda pin: die[3] - pin["y"]}[edge]
            inputs = [reach(pin) for pin in design.pins.values() if pin.get("edge") == edge and pin["direction"] == "INPUT"]
            outputs = [reach(pin) for pin in design.pins.values() if pin.get("edge") == edge and pin["direction"] == "OUTPUT"]
            if inputs and outputs and max(inputs) > min(outputs):
                problems.append(f"on the {edge} edge an output lies nearer the north-east corner than an input")

    for edge, patterns in targets.get("middle_of", {}).items():
        along = [pin["y"] for name, pin in design.pins.items()
                 if any(matches(name, pattern) for pattern in patterns)]
        if along:
            middle = (min(along) + max(along)) / 2
            height = die[3] - die[1]
            if abs(middle - (die[1] + die[3]) / 2) > 0.1 * height:
                problems.append(f"pins {', '.join(patterns)} are not at mid-height of the {edge} edge")


def pin_edge(component, sizes):
    width = sizes.get(component["master"], (0.0, 0.0))[0]
    return component["x"] + width if component["orientation"] in ("MY", "R180") else component["x"]


def check_macros(design, targets, sizes, problems):
    for master, (orientation, count) in targets.get("macros", {}).items():
        found = [component for component in design.components.values() if component["master"] == master]
        if len(found) != count:
            problems.append(f"{len(found)} instances of {master}, expected {count}")
        for component in found:
            if orientation and component["orientation"] != orientation:
                problems.append(f"a {master} is {component['orientation']}, not {orientation}")

    if "macro_columns" in targets:
        masters = set(targets["macros"])
        edges = sorted({round(pin_edge(component, sizes), 1) for component in design.components.values()
                        if component["master"] in masters})
        if len(edges) != targets["macro_columns"]:
            problems.append(f"macro pins stand in {len(edges)} columns, expected {targets['macro_columns']}")
        width = design.die[2] - design.die[0]
        if edges and max(edges) > width / 2:
            problems.append("a macro column is not in the west half")

    if "west_column" in targets:
        master, orientation, count = targets["west_column"]
        west = [component for component in design.components.values()
                if component["master"] == master and component["x"] < design.die[0] + 5.0]
        if len(west) != count or any(component["orientation"] != orientation for component in west):
            problems.append(f"the west column does not hold {count} {master} in {orientation}")


def check_top(design, targets, sizes, problems):
    llx, lly, urx, ury = design.die
    keepout = targets["keepout"]
    box = (urx - keepout, ury - keepout, urx, ury)
    placement = [rect for kind, rect in design.blockages if kind == "PLACEMENT" and covers(rect, box)]
    if not placement:
        problems.append("no placement blockage covers the monitor keep-out")
    for layer in LAYERS[:7]:
        if not any(kind == layer and covers(rect, box) for kind, rect in design.blockages):
            problems.append(f"no {layer} routing blockage covers the monitor keep-out")
    for name, component in design.components.items():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["x"] is None:
            continue
        if component["x"] < box[2] and component["x"] + width > box[0] and component["y"] < box[3] and component["y"] + height > box[1]:
            problems.append(f"{name} lies in the monitor keep-out")

    for master, orientations in targets["partitions"].items():
        found = sorted(component["orientation"] for component in design.components.values() if component["master"] == master)
        if found != sorted(orientations):
            problems.append(f"{master} placed as {found}, expected {sorted(orientations)}")

    boxes = {}
    for master in ("ebp_frontend", "ebp_slice"):
        width, height = sizes.get(master, (0.0, 0.0))
        for component in design.components.values():
            if component["master"] == master and component["x"] is not None:
                if component["orientation"] in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                boxes.setdefault(master, []).append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    slices = sorted(boxes.get("ebp_slice", []))
    if boxes.get("ebp_frontend") and len(slices) == 4:
        frontend_east = boxes["ebp_frontend"][0][2]
        west_column = [box for box in slices if box[0] < min(b[0] for b in slices) + 1.0]
        east_column = [box for box in slices if box not in west_column]
        gaps = {
            "front-end to slices": min(box[0] for box in west_column) - frontend_east,
            "cross, east-west": min(box[0] for box in east_column) - max(box[2] for box in west_column),
        }
        south_row = [box for box in slices if box[1] < min(b[1] for b in slices) + 1.0]
        north_row = [box for box in slices if box not in south_row]
        gaps["cross, north-south"] = min(box[1] for box in north_row) - max(box[3] for box in south_row)
        for name, gap in gaps.items():
            print(f"check_floorplan: channel {name} {gap:.3f} um")
            if gap > targets["channel"] + 1e-3:
                problems.append(f"channel {name} is {gap:.3f} um, over {targets['channel']:.0f} um")
    else:
        problems.append("top: the front-end and four slices were not all found placed")

    frontend = [component for component in design.components.values() if component["master"] == "ebp_frontend"]
    if frontend:
        component = frontend[0]
        if abs(component["x"] - llx - targets["margin"]) > 0.5 or abs(component["y"] - lly - targets["margin"]) > 0.5:
            problems.append("the front-end is not 8 um from the west and south edges")


def covers(rect, box):
    return rect[0] <= box[0] + 1e-3 and rect[1] <= box[1] + 1e-3 and rect[2] >= box[2] - 1e-3 and rect[3] >= box[3] - 1e-3


def trace_chains(design, count, problems):
    drivers = {}
    pin_nets = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                continue
            master = design.components.get(component, {}).get("master", "")
            if pin in ("QN", "Q", "Y") or (pin.startswith("scan_out") and master.startswith("ebp_")):
                drivers[net] = (component, pin)
    port_nets = {name: pin["net"] for name, pin in design.pins.items()}
    lengths = []
    stitched = set()
    for chain in range(count):
        net = port_nets.get(f"scan_out[{chain}]")
        start = port_nets.get(f"scan_in[{chain}]")
        length = 0
        for _ in range(200000):
            if net is None:
                break
            if net == start:
                break
            driver = drivers.get(net)
            if driver is None:
                net = None
                break
            component, pin = driver
            master = design.components[component]["master"]
            if re.match(r"SDF[HL]x", master):
                length += 1
                stitched.add(component)
                net = pin_nets.get((component, "SI"))
            elif master.startswith("ebp_"):
                length += 1
                net = pin_nets.get((component, pin.replace("scan_out", "scan_in")))
            elif (component, "A") in pin_nets:
                net = pin_nets[(component, "A")]
            else:
                net = None
        if net is None or net != start or length == 0:
            problems.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    # spare flip-flops stay out of the chains until a change uses them
    flops = {name for name, component in design.components.items()
             if re.match(r"SDF[HL]x", component["master"]) and not re.match(r"spare_\d+_flop", name)}
    missing = flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return lengths


def synthesized_master(master):
    match = re.fullmatch(r"SDFHx(\d)_ASAP7_75t_(\w+)", master)
    if not match:
        return master
    drive, flavour = match.groups()
    return f"DFFHQx4_ASAP7_75t_{flavour}" if drive == "4" else f"DFFHQNx{drive}_ASAP7_75t_{flavour}"


def utilization(design, sizes, margin, problems):
    cells = 0.0
    for name, component in design.components.items():
        # scan flops count as the flops that synthesis wrote
        master = synthesized_master(component["master"])
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            problems.append(f"no LEF size for {master}")
            return None
        width, height = sizes[master]
        cells += width * height
    llx, lly, urx, ury = design.die
    core = (urx - llx - 2 * margin) * (ury - lly - 2 * margin)
    return 100.0 * cells / core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--floorplan", help="design at the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (partition abstracts)")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    problems = []
    settings = read_config(arguments.config)
    common = os.path.join(os.path.dirname(arguments.config), "..", "common.mk")
    if os.path.exists(common):
        settings = {**read_config(common), **settings}

    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != targets["top_layer"]:
        problems.append(f"MAX_ROUTING_LAYER is {top_layer}, the target is {targets['top_layer']}")

    design = Def(arguments.placed)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + arguments.lef)

    check_pins(design, targets, problems)
    check_macros(design, targets, sizes, problems)
    if arguments.level == "ebp_top":
        check_top(design, targets, sizes, problems)

    if "utilization" in targets:
        margin = float(settings.get("CORE_MARGIN", "0"))
        start = Def(arguments.floorplan) if arguments.floorplan else design
        value = utilization(start, sizes, margin, problems)
        if value is not None:
            print(f"check floorplan: utilization {value:.1f}% against {targets['utilization']:.0f}%")
            if abs(value - targets["utilization"]) > TOLERANCE:
                problems.append(f"utilization {value:.1f}% is not within {TOLERANCE:.0f} points of {targets['utilization']:.0f}%")

    lengths = trace_chains(design, targets["chains"], problems)
    print(f"check floorplan: scan chain lengths {lengths}")

    for problem in problems:
        print(f"check floorplan: FAIL {problem}")
    if problems:
        return 1
    print(f"check floorplan: {arguments.level} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
