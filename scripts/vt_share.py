#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")

# fill, tap and decap cells hold no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def verilog_masters(text):
    modules = re.findall(r"^\s*module\s+", text, flags=re.MULTILINE)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, expected one flat module")
    masters = Counter()
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = Counter()
    for line in section.group(2).splitlines():
        match = DEF_COMPONENT.match(line)
        if match:
            masters[match.group(2)] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise ValueError(f"read {sum(masters.values())} components, the section declares {declared}")
    return masters


def share(path, limit, label):
    text = read_text(path)
    masters = def_masters(text) if re.search(r"\.def(\.gz)?$", path) else verilog_masters(text)

    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        match = KIT_CELL.search(master)
        if not match:
            others[master] += count
        elif PHYSICAL.match(master):
            physical += count
        elif match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            raise ValueError(f"cell {master} has no known threshold flavour")

    cells = sum(flavours.values())
    if cells == 0:
        raise ValueError("no kit cells found")
    percent = 100.0 * flavours["SLVT"] / cells
    parts = ", ".join(f"{name} {flavours[name]} ({100.0 * flavours[name] / cells:.1f}%)" for name in ("SLVT", "LVT", "RVT"))
    print(f"{label}: {cells} cells, {parts}; {physical} fill, tap and decap cells and "
          f"{sum(others.values())} other instances left out")
    print(f"FIGURE slvt_percent_{label} {percent:.1f}")
    return percent <= limit, percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=FILE or FILE, a flat Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()

    failed = 0
    for item in args.netlists:
        label, _, path = item.rpartition("=")
        label = label or re.sub(r"\.(v|def)(\.gz)?$", "", os.path.basename(path))
        try:
            passed, percent = share(path, args.limit, label)
        except (OSError, ValueError) as problem:
            print(f"FAIL {label}: {problem}")
            failed += 1
            continue
        if passed:
            print(f"PASS {label}: SLVT {percent:.1f}% of cells, limit {args.limit:g}%")
        else:
            print(f"FAIL {label}: SLVT {percent:.1f}% of cells, limit {args.limit:g}%")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
