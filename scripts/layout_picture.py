#!/usr/bin/env python3
"""Draw a small PNG of a placed level from its DEF: macros, cells, spare clusters, pins and blockages."""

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
}
SPARE = re.compile(r"spare_(\d+)_")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    design = Def(arguments.design)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + arguments.lef)
    llx, lly, urx, ury = design.die
    scale = arguments.width / (urx - llx)
    width = arguments.width
    height = max(1, int(round((ury - lly) * scale)))
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(x0, y0, x1, y1, colour, hatch=False):
        left = max(0, int((x0 - llx) * scale))
        right = min(width, max(left + 1, int((x1 - llx) * scale)))
        bottom = max(0, int((y0 - lly) * scale))
        top = min(height, max(bottom + 1, int((y1 - lly) * scale)))
        for row in range(bottom, top):
            base = (height - 1 - row) * width
            for column in range(left, right):
                if hatch and (row + column) % 4:
                    continue
                pixels[(base + column) * 3:(base + column) * 3 + 3] = bytes(colour)

    for kind, box in design.blockages:
        if kind == "PLACEMENT":
            fill(*box, COLOURS["blockage"], hatch=True)

    macros = []
    clusters = {}
    for name, component in design.components.items():
        if component["x"] is None:
            continue
        size_x, size_y = sizes.get(component["master"], (0.0, 0.0))
        if component["orientation"] in ("R90", "R270", "E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (component["x"], component["y"], component["x"] + size_x, component["y"] + size_y)
        master = component["master"]
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(spare.group(1), []).append(box)
        elif size_x * size_y > 20.0:
            macros.append((box, component["orientation"], master.startswith("fake")))
        elif master.startswith("TAPCELL"):
            fill(*box, COLOURS["tap"])
        elif master.startswith(("SDF", "DFF")):
            fill(*box, COLOURS["flop"])
        else:
            fill(*box, COLOURS["cell"])

    # blocks, and the pin edge of each SRAM (its left edge in R0)
    for box, orientation, sram in macros:
        fill(*box, COLOURS["macro"])
        edge = 1.0
        if sram and orientation in ("MY", "R180"):
            fill(box[2] - edge, box[1], box[2], box[3], COLOURS["pin_side"])
        elif sram:
            fill(box[0], box[1], box[0] + edge, box[3], COLOURS["pin_side"])
        for x0, y0, x1, y1 in ((box[0], box[1], box[2], box[1] + 0.3), (box[0], box[3] - 0.3, box[2], box[3]),
                               (box[0], box[1], box[0] + 0.3, box[3]), (box[2] - 0.3, box[1], box[2], box[3])):
            fill(x0, y0, x1, y1, COLOURS["macro_edge"])

    # spare clusters, each in a square ring
    ring = max(3.0, 6.0 / scale)
    for boxes in clusters.values():
        for box in boxes:
            fill(*box, COLOURS["spare"])
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        line = 2.0 / scale
        for x0, y0, x1, y1 in ((x - ring, y - ring, x + ring, y - ring + line), (x - ring, y + ring - line, x + ring, y + ring),
                               (x - ring, y - ring, x - ring + line, y + ring), (x + ring - line, y - ring, x + ring, y + ring)):
            fill(x0, y0, x1, y1, COLOURS["spare"])

    for pin in design.pins.values():
        if pin["x"] is not None:
            fill(pin["x"] - 0.4, pin["y"] - 0.4, pin["x"] + 0.4, pin["y"] + 0.4, COLOURS["pin"])

    write_png(arguments.png, pixels, width, height)
    print(f"layout picture: {arguments.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
