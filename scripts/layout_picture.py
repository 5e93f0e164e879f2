#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed level from its DEF: partitions, macros, cells, spare clusters, pins and blockages."""

import argparse
import glob
import os
import re
import struct
import zlib

from check_floorplan import Def, read_lef_sizes

COLOURS = {
    "die": (255, 255, 255),
    "macro": (110, 110, 120),
    "macro_edge": (40, 40, 50),
    "pin_side": (230, 160, 0),
    "cell": (70, 110, 200),
    "flop": (40, 160, 80),
    "tap": (190, 190, 190),
    "blockage": (220, 60, 60),
    "pin": (200, 0, 0),
    "spare": (220, 0, 200),
    "partition_edge": (20, 20, 30),
}
PARTITION_FILLS = [(196, 212, 236), (200, 228, 196), (236, 222, 190), (220, 204, 232)]
SPARE = re.compile(r"spare_(\d+)_")
FILL_CELLS = ("FILLER", "DECAP")
MACRO_AREA = 20.0
SIDE_FLIPS = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}


def write_png(path, pixels, width, height, comment):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def component_box(component, sizes):
    size_x, size_y = sizes.get(component["master"], (0.0, 0.0))
    if component["orientation"] in ("R90", "R270", "E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return (component["x"], component["y"], component["x"] + size_x, component["y"] + size_y)


def placed_in(box, orientation, inner_die, outer_box):
    """A box of a partition's own DEF, placed where the top puts the partition."""
    if orientation not in SIDE_FLIPS:
        raise SystemExit(f"layout picture: partition orientation {orientation} is not drawn")
    flip_x, flip_y = SIDE_FLIPS[orientation]
    x0, y0, x1, y1 = (box[0] - inner_die[0], box[1] - inner_die[1], box[2] - inner_die[0], box[3] - inner_die[1])
    width, height = inner_die[2] - inner_die[0], inner_die[3] - inner_die[1]
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (x0 + outer_box[0], y0 + outer_box[1], x1 + outer_box[0], y1 + outer_box[1])


def macro_shapes(box, orientation, sram):
    """The outline, edge lines and (for an SRAM) pin edge of a block, as (box, colour) pairs."""
    shapes = [(box, "macro")]
    edge = 1.0
    if sram and orientation in ("MY", "R180"):
        shapes.append(((box[2] - edge, box[1], box[2], box[3]), "pin_side"))
    elif sram:
        shapes.append(((box[0], box[1], box[0] + edge, box[3]), "pin_side"))
    line = 0.3
    for x0, y0, x1, y1 in ((box[0], box[1], box[2], box[1] + line), (box[0], box[3] - line, box[2], box[3]),
                           (box[0], box[1], box[0] + line, box[3]), (box[2] - line, box[1], box[2], box[3])):
        shapes.append(((x0, y0, x1, y1), "macro_edge"))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="a partition's own DEF, whose macros are drawn inside each instance of MASTER")
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=800, help="pixels along the die's longer side")
    arguments = parser.parse_args()

    design = Def(arguments.design)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + arguments.lef)
    partitions = {}
    for item in arguments.partition:
        master, _, path = item.partition("=")
        if not path or master not in read_lef_sizes(arguments.lef):
            raise SystemExit(f"layout picture: --partition {item} names no DEF, or a master that no --lef holds")
        partitions[master] = Def(path)

    llx, lly, urx, ury = design.die
    scale = arguments.size / max(urx - llx, ury - lly)
    width = max(1, int(round((urx - llx) * scale)))
    height = max(1, int(round((ury - lly) * scale)))
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(x0, y0, x1, y1, colour, hatch=False):
        left = max(0, int((x0 - llx) * scale))
        right = min(width, max(left + 1, int((x1 - llx) * scale)))
        bottom = max(0, int((y0 - lly) * scale))
        top = min(height, max(bottom + 1, int((y1 - lly) * scale)))
        if right <= left or top <= bottom:
            return
        span = bytes(colour) * (right - left)
        for row in range(bottom, top):
            start = ((height - 1 - row) * width + left) * 3
            if hatch:
                for column in range(left, right):
                    if not (row + column) % 4:
                        pixels[start + (column - left) * 3:start + (column - left) * 3 + 3] = bytes(colour)
            else:
                pixels[start:start + len(span)] = span

    def outline(box, colour, line):
        x0, y0, x1, y1 = box
        for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            fill(*edge, colour)

    # partitions first, each with a fill and the macros of its own layout
    blocks = sorted(read_lef_sizes(arguments.lef))
    fills = {master: PARTITION_FILLS[number % len(PARTITION_FILLS)] for number, master in enumerate(blocks)}
    parts, macros, cells, clusters = [], [], [], {}
    for name, component in design.components.items():
        if component["x"] is None:
            continue
        master = component["master"]
        box = component_box(component, sizes)
        spare = SPARE.match(name)
        if master in fills:
            parts.append((box, component["orientation"], master))
        elif spare:
            clusters.setdefault(spare.group(1), []).append(box)
        elif (box[2] - box[0]) * (box[3] - box[1]) > MACRO_AREA:
            macros.append((box, component["orientation"], master.startswith("fake")))
        elif not master.startswith(FILL_CELLS):
            cells.append((box, master))

    for box, orientation, master in parts:
        fill(*box, fills[master])
        inner = partitions.get(master)
        if not inner:
            continue
        for inner_component in inner.components.values():
            if inner_component["x"] is None:
                continue
            inner_box = component_box(inner_component, sizes)
            if (inner_box[2] - inner_box[0]) * (inner_box[3] - inner_box[1]) <= MACRO_AREA:
                continue
            for shape, colour in macro_shapes(inner_box, inner_component["orientation"],
                                              inner_component["master"].startswith("fake")):
                fill(*placed_in(shape, orientation, inner.die, box), COLOURS[colour])
    for box, _, _ in parts:
        outline(box, COLOURS["partition_edge"], 1.5 / scale)

    for kind, box in design.blockages:
        if kind == "PLACEMENT":
            fill(*box, COLOURS["blockage"], hatch=True)
            outline(box, COLOURS["blockage"], 1.0 / scale)

    for box, master in cells:
        if master.startswith("TAPCELL"):
            fill(*box, COLOURS["tap"])
        elif master.startswith(("SDF", "DFF")):
            fill(*box, COLOURS["flop"])
        else:
            fill(*box, COLOURS["cell"])

    # the level's own macros, with the pin edge of each SRAM (its left edge in R0)
    for box, orientation, sram in macros:
        for shape, colour in macro_shapes(box, orientation, sram):
            fill(*shape, COLOURS[colour])

    # spare clusters, each in a square ring
    ring = max(3.0, 6.0 / scale)
    for boxes in clusters.values():
        for box in boxes:
            fill(*box, COLOURS["spare"])
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        outline((x - ring, y - ring, x + ring, y + ring), COLOURS["spare"], 2.0 / scale)

    for pin in design.pins.values():
        if pin["x"] is not None:
            fill(pin["x"] - 0.4, pin["y"] - 0.4, pin["x"] + 0.4, pin["y"] + 0.4, COLOURS["pin"])

    def shown(path):
        absolute, here = os.path.abspath(path), os.getcwd()
        return os.path.relpath(absolute, here) if os.path.commonpath([absolute, here]) == here else path

    write_png(arguments.png, pixels, width, height, f"generated by scripts/layout_picture.py from {shown(arguments.design)}"
              + "".join(f", {master} from {shown(path)}" for master, path in
                        (item.split("=", 1) for item in arguments.partition)))
    print(f"layout picture: {arguments.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
