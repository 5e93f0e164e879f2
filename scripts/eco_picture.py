#!/usr/bin/env python3
"""Draw a PNG of the area of a metal-only change: its cells, the spare cells used, and the rerouted wires."""

import argparse
import glob
import os
import sys

from check_floorplan import Def, read_lef_sizes
from eco_windows import Unreadable, net_boxes, touched_nets
from layout_picture import SPARE, write_png

COLOURS = {
    "die": (255, 255, 255),
    "cell": (170, 185, 215),
    "flop": (150, 200, 160),
    "tap": (225, 225, 225),
    "spare": (235, 170, 235),
    "used": (200, 0, 190),
    "wire": (220, 40, 20),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--eco-record", required=True, help="the ECO script's record, with its touched nets")
    parser.add_argument("--used", required=True, help="the spare cells used, comma-separated")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 of the area in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    try:
        llx, lly, urx, ury = (float(value) for value in args.box.split(","))
        _, wires, _ = net_boxes(args.design, touched_nets(args.eco_record))
    except (OSError, ValueError, Unreadable) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1
    used = set(args.used.split(","))
    design = Def(args.design)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")))
    scale = args.width / (urx - llx)
    width, height = args.width, max(1, int(round((ury - lly) * scale)))
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left, right = max(0, int((x0 - llx) * scale)), min(width, int((x1 - llx) * scale) + 1)
        bottom, top = max(0, int((y0 - lly) * scale)), min(height, int((y1 - lly) * scale) + 1)
        for row in range(bottom, top):
            base = (height - 1 - row) * width
            for column in range(left, right):
                pixels[(base + column) * 3:(base + column) * 3 + 3] = bytes(colour)

    # cells, then the spare cells, the used ones last
    layers = {"cell": [], "spare": [], "used": []}
    for name, component in design.components.items():
        size = sizes.get(component["master"])
        if component["x"] is None or size is None:
            continue
        box = (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        if box[2] < llx or box[0] > urx or box[3] < lly or box[1] > ury:
            continue
        if name in used:
            layers["used"].append(box)
        elif SPARE.match(name):
            layers["spare"].append(box)
        else:
            master = component["master"]
            if master.startswith(("FILLER", "DECAP")):
                continue
            kind = "tap" if master.startswith("TAPCELL") else "flop" if master.startswith("SDF") else "cell"
            layers["cell"].append((box, kind))
    for box, kind in layers["cell"]:
        fill(box[0] + 0.02, box[1] + 0.02, box[2] - 0.02, box[3] - 0.02, COLOURS[kind])
    for box in layers["spare"]:
        fill(*box, COLOURS["spare"])
    for box in layers["used"]:
        fill(*box, COLOURS["used"])

    # a ring round the used cells
    if layers["used"]:
        x0 = min(box[0] for box in layers["used"]) - 1.0
        y0 = min(box[1] for box in layers["used"]) - 1.0
        x1 = max(box[2] for box in layers["used"]) + 1.0
        y1 = max(box[3] for box in layers["used"]) + 1.0
        line = 1.5 / scale
        for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            fill(*box, COLOURS["used"])

    # rerouted wires, drawn at least a pixel wide
    half = 0.6 / scale
    for segments in wires.values():
        for x1, y1, x2, y2 in segments:
            fill(x1 - half, y1 - half, x2 + half, y2 + half, COLOURS["wire"])

    write_png(args.png, pixels, width, height)
    print(f"eco picture: {args.png}, {width} x {height} pixels, {len(layers['used'])} used spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
