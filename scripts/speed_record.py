#!/usr/bin/env python3
"""Tables of the speed record from the timing sessions of scripts/speed_all.sh.

Each table goes between the lines '.. generated: NAME' and '.. end: NAME' of the record,
and the text around them is kept.
"""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["ebp_slice", "ebp_frontend", "ebp_top", "flat"]
LEVEL_NAMES = {"ebp_slice": "slice", "ebp_frontend": "front-end", "ebp_top": "top", "flat": "flat"}
STAGES = ["synth", "routed"]

CLASSES = [
    ("sram_read", "SRAM read"),
    ("sram_write", "SRAM write"),
    ("count_forward", "count pipeline and repeated-code forward"),
    ("lanes", "Booth lanes and carry-save reduction"),
    ("drain_result", "drain and result buffer"),
    ("lookup", "lookup and tag compare"),
    ("miss_table", "miss table"),
    ("read_return", "read and return"),
    ("axi", "AXI ports"),
    ("stream", "index and pooled ports"),
    ("station_gather", "top station and gather"),
    ("macro_gate", "macro clock gate enables"),
    ("scan", "scan ports in func"),
]

# home level of each class, where its partition is timed alone
HOME = {
    "sram_read": ["ebp_slice", "ebp_frontend"],
    "sram_write": ["ebp_slice", "ebp_frontend"],
    "count_forward": ["ebp_slice"],
    "lanes": ["ebp_slice"],
    "drain_result": ["ebp_slice"],
    "lookup": ["ebp_frontend"],
    "miss_table": ["ebp_frontend"],
    "read_return": ["ebp_frontend"],
    "axi": ["ebp_frontend", "ebp_top"],
    "stream": ["ebp_frontend", "ebp_top"],
    "station_gather": ["ebp_top"],
    "macro_gate": ["ebp_slice", "ebp_frontend"],
    "scan": ["ebp_slice", "ebp_frontend", "ebp_top"],
}

# cause and fix of each class, read off the split of its worst routed path and the timing after
# the threshold swap; a cost of "swap" is the class's share of the swap at its own levels
FIXES = {
    "sram_read": (
        "cell: the bin bank's read, the six-way operand select and the 32-bit add, with 13 of its 16 standard cells LVT or SLVT already",
        "cell choice",
        "swap",
    ),
    "sram_write": ("met", "none", "none"),
    "count_forward": ("cell: the code compare and the touched bit's 256-way select", "cell choice", "swap"),
    "lanes": (
        "structure: Booth select, three carry-save levels and the 16-bit carry-propagate add of each half in one "
        "accumulation loop",
        "structure: the accumulator's carry-propagate add split in quarters with their carries deferred, as it is split "
        "in halves now, and the three carries resolved in the drain's read-out",
        "no cycle, about 32 flops and 100 cells a slice (two carry flops a lane), well under 0.1 mW",
    ),
    "drain_result": ("cell: an all-RVT path from the accumulator's final carry add into the result word", "cell choice",
                     "swap"),
    "lookup": (
        "structure: the 36-bit ripple add of table_base and stage_row",
        "structure: a carry select, with the upper 18 bits formed with and without the low half's carry beside the "
        "low add and chosen by it, since the swap alone meets by a few ps",
        "no cycle, an 18-bit adder and 18 muxes (about 80 cells), under 0.01 mW",
    ),
    "miss_table": ("cell: the search for the lowest free entry, in groups of eight", "cell choice", "swap"),
    "read_return": ("met", "none", "none"),
    "axi": (
        "structure: axi_arready enables the request's address, id and length registers in the cycle it arrives, after "
        "the 470 ps input budget",
        "pipeline: a two-entry register slice on the AR channel at the front-end's pins, so that axi_arready reaches "
        "only its own flop",
        "1 cycle of miss latency, about 120 flops, about 0.1 mW",
    ),
    "stream": ("port budget: the front-end's 600 ps input delay on idx_data, which flat timing meets", "cell choice", "swap"),
    "station_gather": ("met, by +12.9 ps", "none", "none"),
    "macro_gate": (
        "cell and skew: the tag gate is clocked 95 ps ahead of the count register, as a gate ahead of its macro's "
        "tree must be",
        "cell choice",
        "swap",
    ),
    "scan": (
        "wire and cell: a slice's chain end drives the top's wire to the west edge, which the top alone reads "
        "through the slice's view",
        "cell choice on the slices' chain ends, which the top sees once the slice's views are written again",
        "swap",
    ),
}

# classes outside the list above that fail at some level
OTHER_FIXES = {
    "other:u_bags": ("cell: the outstanding count's add of counted and subtract of returned and failed misses, 15 of "
                     "17 cells RVT", "cell choice", "swap"),
    "other:u_control": ("cell: the 32-bit status counters' ripple increment", "cell choice", "swap"),
    "other:u_admit": ("cell: the invalidation flag through the admission decision", "cell choice", "swap"),
    "other:u_subspace.u_search": ("cell: the search's AND tree over the touched map's groups", "cell choice", "swap"),
    "other:u_subspace.u_touched_bank": ("cell and skew: the slice reset into the map gates' enables, which are "
                                        "clocked early", "cell choice", "swap"),
}

OTHER_HOME = {"other:u_subspace.u_search": ["ebp_slice"], "other:u_subspace.u_touched_bank": ["ebp_slice"]}


def home_of(name):
    return HOME.get(name) or OTHER_HOME.get(name) or ["ebp_frontend"]


# leakage that a cell adds in SLVT at TT: the mean state leakage of the kit's SLVT AO and OA cells
SLVT_LEAKAGE_MW = 7e-6


def cost_text(sessions, name, cost):
    if cost != "swap":
        return cost
    parts = []
    for level in home_of(name) + ["flat"]:
        count = sessions[level]["routed"].get("swap", {}).get(name)
        if count:
            parts.append(f"{count:,} {'flat' if level == 'flat' else 'at the ' + LEVEL_NAMES[level]}")
    if not parts:
        return "none fail"
    most = max(sessions[level]["routed"].get("swap", {}).get(name, 0) for level in home_of(name) + ["flat"])
    return (f"no cycle, {' and '.join(parts)} cells to SLVT, under {max(most * SLVT_LEAKAGE_MW, 0.001):.3f} mW of "
            "leakage at TT")


def read_session(path):
    rows = {"endpoints": [], "worst": {}, "cells": {}, "sources": [], "parasitics": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"speed record: {path} is cut short")
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            rows["period"] = float(fields[3])
        elif kind == "source":
            rows["sources"].append(fields[2])
        elif kind == "parasitics":
            rows["parasitics"].append((fields[1], fields[2]))
        elif kind == "annotation":
            rows["annotation"] = (int(fields[1]), int(fields[2]))
        elif kind == "total":
            rows["total"] = (None if fields[1] == "INF" else float(fields[1]), float(fields[2]), int(fields[3]))
        elif kind == "endpoint":
            rows["endpoints"].append((fields[1], float(fields[2]), fields[3], fields[4]))
        elif kind == "worst":
            names = ["cell", "wire", "input", "output", "launch", "capture", "setup", "uncertainty", "crpr", "levels"]
            figures = dict(zip(names, (float(value) for value in fields[5:15])))
            slvt = None if fields[15] in ("-", "INF") else float(fields[15])
            rows["worst"][fields[1]] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4], **figures,
                                        "slvt": slvt, "swapped": int(fields[16])}
        elif kind == "flavours":
            rows["flavours"] = (int(fields[1]), int(fields[2]))
        elif kind == "swapped":
            rows["swapped"] = (int(fields[1]), float(fields[2]), float(fields[3]), int(fields[4]), fields[5])
        elif kind == "after":
            rows.setdefault("after", {})[fields[1]] = (float(fields[2]), int(fields[3]))
        elif kind == "swap":
            rows.setdefault("swap", {})[fields[1]] = int(fields[2])
        elif kind == "cells":
            cells = fields[2:]
            rows["cells"][fields[1]] = [tuple(cells[index:index + 3]) for index in range(0, len(cells), 3)]
        else:
            sys.exit(f"speed record: unknown row '{kind}' in {path}")
    for key in ("total", "period"):
        if key not in rows:
            sys.exit(f"speed record: no {key} row in {path}")
    return rows


def by_class(session):
    figures = {}
    for name, slack, _, _ in session["endpoints"]:
        entry = figures.setdefault(name, {"wns": slack, "tns": 0.0, "failing": 0, "endpoints": 0})
        entry["wns"] = min(entry["wns"], slack)
        entry["endpoints"] += 1
        if slack < 0:
            entry["tns"] += slack
            entry["failing"] += 1
    return figures


def ps(value, digits=1):
    return f"{value:+.{digits}f}"


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    return out


def class_label(name):
    for key, label in CLASSES:
        if key == name:
            return label
    if name.startswith("other:"):
        return f"other, {name.split(':', 1)[1]}"
    return name


def class_order(names):
    known = [key for key, _ in CLASSES]
    first = [name for name in known if name in names]
    rest = sorted(name for name in names if name not in known)
    return first + rest


def short(name):
    return f"``{re.sub(r'[$]_[A-Z0-9_]+_(?=/|$)', '', name)}``"


def split_figures(worst):
    skew = worst["launch"] - worst["capture"] - worst["crpr"]
    margin = -worst["setup"] - worst["uncertainty"]
    return skew, margin


def table_levels(sessions):
    rows = []
    for level in LEVELS:
        for stage in STAGES:
            session = sessions[level][stage]
            wns, tns, failing = session["total"]
            rows.append([LEVEL_NAMES[level], {"synth": "synthesized", "routed": "routed"}[stage],
                         "met" if wns is None else ps(wns), f"{tns:.1f}", str(failing), f"{len(session['endpoints']):,}"])
    return list_table(["level", "netlist", "WNS (ps)", "TNS (ps)", "failing endpoints", "endpoints timed"], rows)


def table_classes(sessions, stage):
    figures = {level: by_class(sessions[level][stage]) for level in LEVELS}
    names = set()
    for level in LEVELS:
        names.update(figures[level])
    rows = []
    for name in class_order(names):
        row = [class_label(name)]
        for level in LEVELS:
            entry = figures[level].get(name)
            if entry is None:
                row.append("-")
            else:
                row.append(f"{ps(entry['wns'])} / {entry['tns']:.1f} / {entry['failing']}")
        rows.append(row)
    return list_table(["class"] + [LEVEL_NAMES[level] for level in LEVELS], rows, [34, 17, 17, 17, 17])


def table_split(sessions, levels):
    rows = []
    names = set()
    for level in levels:
        names.update(sessions[level]["routed"]["worst"])
    names.discard("trace_lookup_address")
    for name in class_order(names):
        for level in levels:
            worst = sessions[level]["routed"]["worst"].get(name)
            if worst is None or (name in HOME and level != "flat" and level not in HOME[name]):
                continue
            if name not in HOME and worst["slack"] >= 0:
                continue
            skew, margin = split_figures(worst)
            external = worst["input"] + worst["output"]
            rows.append([class_label(name), LEVEL_NAMES[level], ps(worst["slack"]),
                         f"{short(worst['start'])} to {short(worst['end'])}",
                         f"{worst['cell']:.0f}", f"{worst['wire']:.0f}", f"{skew:+.0f}",
                         f"{external:.0f}" if external else "-", f"{margin:.0f}",
                         flavour_mix(sessions[level]["routed"]["cells"].get(name, [])),
                         "-" if worst["slvt"] is None or not worst["swapped"] else ps(worst["slvt"])])
    return list_table(["class", "timing", "slack (ps)", "worst path", "cell (ps)", "wire (ps)", "skew (ps)",
                       "port delay (ps)", "setup and uncertainty (ps)", "cells (R/L/SL)", "slack, path in SLVT (ps)"],
                      rows)


def flavour_mix(cells):
    counts = {"R": 0, "L": 0, "SL": 0}
    for _, cell, _ in cells:
        match = re.search(r"_75t_(R|L|SL)$", cell)
        if match:
            counts[match.group(1)] += 1
    return f"{len(cells)} ({counts['R']}/{counts['L']}/{counts['SL']})"


def def_locations(def_path, names):
    wanted = {name: None for name in names}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        wanted[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return wanted


def table_trace(sessions, def_path):
    routed = sessions["ebp_frontend"]["routed"]["cells"].get("trace_lookup_address")
    if routed is None or "trace_lookup_address" not in sessions["ebp_frontend"]["synth"]["worst"]:
        sys.exit("speed record: no trace of the lookup address path")
    names = [instance for instance, _, _ in routed]
    places = def_locations(def_path, names)
    rows = []
    for index, (instance, cell, delay) in enumerate(routed):
        place = places.get(instance)
        where = "-" if place is None else f"{place[0]:.1f}, {place[1]:.1f}"
        rows.append([str(index + 1), short(instance), cell, f"{float(delay):.1f}", where])
    return list_table(["stage", "instance", "cell", "delay (ps)", "x, y (um)"], rows)


def trace_summary(sessions, def_path):
    worst = sessions["ebp_frontend"]["routed"]["worst"]["trace_lookup_address"]
    cells = sessions["ebp_frontend"]["routed"]["cells"]["trace_lookup_address"]
    places = [place for place in def_locations(def_path, [instance for instance, _, _ in cells]).values() if place]
    skew, margin = split_figures(worst)
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    kinds = {}
    for _, cell, _ in cells:
        kind = cell.split("_ASAP7")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
    flat = sessions["flat"]["routed"]["worst"].get("trace_lookup_address")
    synth = sessions["ebp_frontend"]["synth"]["worst"]["trace_lookup_address"]
    lines = list_table(["figure", "value"], [
        ["slack, front-end alone (routed, synthesized)", f"{ps(worst['slack'])} ps, {ps(synth['slack'])} ps"],
        ["slack, flat", "-" if flat is None else f"{ps(flat['slack'])} ps"],
        ["cells on the path, start register included", f"{len(cells)} ({mix})"],
        ["cell, wire, skew (ps)", f"{worst['cell']:.1f}, {worst['wire']:.1f}, {skew:+.1f}"],
        ["setup and uncertainty (ps)", f"{margin:.1f}"],
        ["box of the path's cells (um)", f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}"
         if places else "not placed"],
    ])
    return lines


def synth_figures(folder):
    figures = {}
    for name in ("estimate.txt", "counts.txt"):
        path = folder / name
        if not path.exists():
            sys.exit(f"speed record: no {path}")
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["flavour"] and len(words) == 4:
                figures[f"share_{words[1]}"] = float(words[3].rstrip("%"))
            elif len(words) == 2:
                figures[words[0]] = words[1]
    for key in ("estimate_slack_ps", "ideal_slack_ps", "area_um2", "cells", "share_SL"):
        if key not in figures:
            sys.exit(f"speed record: no {key} in {folder}")
    return figures


def table_synthesis(trials):
    rows = []
    for level in ["ebp_slice", "ebp_frontend", "ebp_top"]:
        for label, folder in trials:
            figures = synth_figures(folder / level / "synth")
            rows.append([LEVEL_NAMES[level], label, ps(float(figures["estimate_slack_ps"]), 0),
                         ps(float(figures["ideal_slack_ps"])), f"{int(figures['cells']):,}",
                         f"{float(figures['area_um2']):,.1f}", f"{figures['share_SL']:.1f}%"])
    return list_table(["level", "flavours", "estimated slack (ps)", "ideal-clock slack (ps)", "cells",
                       "area (um2)", "SLVT share"], rows)


def table_calibration(calibration, build):
    rows = []
    for level in LEVELS:
        session = calibration.get(level)
        if session is None:
            continue
        wns = session["total"][0]
        if level == "flat":
            reference = "-"
        else:
            report = build / "signoff" / level / "report.json"
            reference = "-"
            if report.exists():
                found = re.search(r'"setup_slack_ns":\s*(-?[0-9.]+)', report.read_text())
                if found:
                    reference = ps(float(found.group(1)) * 1000)
        rows.append([LEVEL_NAMES[level], "met" if wns is None else ps(wns), reference])
    return list_table(["level", "this timing at 0.937 ns (ps)", "sign-off setup slack at 0.937 ns (ps)"], rows)


def table_summary(sessions):
    rows = []
    for name, label in CLASSES:
        worst_flat = sessions["flat"]["routed"]["worst"].get(name)
        homes = [sessions[level]["routed"]["worst"].get(name) for level in HOME[name]]
        homes = [worst for worst in homes if worst]
        cause, fix, cost = FIXES[name]
        home = min((worst["slack"] for worst in homes), default=None)
        rows.append([label, "-" if home is None else ps(home), "-" if worst_flat is None else ps(worst_flat["slack"]),
                     after_text(sessions, name), cause, fix, cost_text(sessions, name, cost)])
    for name, (cause, fix, cost) in OTHER_FIXES.items():
        slacks = [sessions[level]["routed"]["worst"][name]["slack"] for level in LEVELS
                  if name in sessions[level]["routed"]["worst"] and level != "flat"]
        worst_flat = sessions["flat"]["routed"]["worst"].get(name)
        rows.append([class_label(name), ps(min(slacks)) if slacks else "-",
                     "-" if worst_flat is None else ps(worst_flat["slack"]), after_text(sessions, name), cause, fix,
                     cost_text(sessions, name, cost)])
    return list_table(["class", "worst slack, level alone (ps)", "worst slack, flat (ps)",
                       "after the swap, level alone and flat (ps)",
                       "cause", "fix at the cause", "estimated cost (cycles, cells, power)"], rows, [14, 8, 8, 8, 22, 22, 18])


def after_text(sessions, name):
    texts = []
    for level in home_of(name) + ["flat"]:
        session = sessions[level]["routed"]
        if name not in session["worst"]:
            continue
        found = session.get("after", {}).get(name)
        texts.append(f"{LEVEL_NAMES[level]} " + ("met" if found is None else f"{ps(found[0])} ({found[1]})"))
    return ", ".join(texts)


def table_swap(sessions):
    rows = []
    for level in LEVELS:
        session = sessions[level]["routed"]
        cells, slvt = session["flavours"]
        swap = session.get("swap", {}).get("all", 0)
        unread = session.get("swap", {}).get("unread", 0)
        _, wns, tns, failing, worst_class = session["swapped"]
        before = session["total"]
        rows.append([LEVEL_NAMES[level], f"{cells:,}", f"{slvt:,} ({100 * slvt / cells:.1f}%)", f"{swap:,}",
                     f"{100 * (slvt + swap) / cells:.1f}%", f"{ps(before[0])} / {before[1]:.1f} / {before[2]}",
                     f"{ps(wns)} / {tns:.1f} / {failing}", class_label(worst_class), f"{unread:,}"])
    return list_table(["level", "standard cells", "SLVT now", "RVT and LVT cells on failing paths",
                       "SLVT share with them swapped", "WNS / TNS / failing before (ps)",
                       "WNS / TNS / failing after (ps)", "worst class after", "path points unread"], rows)


def check_annotation(sessions):
    for level in LEVELS:
        session = sessions[level]["routed"]
        if "annotation" not in session:
            sys.exit(f"speed record: {level} routed has no parasitics annotation row")
        if session["annotation"][1] != 0:
            sys.exit(f"speed record: {level} has {session['annotation'][1]} loaded nets without parasitics")


def fill(record, blocks, generator):
    text = record.read_text()
    for name, lines in blocks.items():
        begin = f".. generated: {name}"
        end = f".. end: {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if not pattern.search(text):
            sys.exit(f"speed record: no block {name} in {record}")
        body = "\n".join([begin, f"   ({generator})", ""] + lines + ["", end])
        text = pattern.sub(lambda _: body, text)
    record.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder of the timing sessions")
    parser.add_argument("--build", required=True, type=Path, help="the layout build that was timed")
    parser.add_argument("--synth", action="append", default=[], metavar="LABEL=FOLDER",
                        help="a synthesis trial: its flavours and its build folder")
    parser.add_argument("--calibration", type=Path, help="folder of sessions at the release period")
    parser.add_argument("--record", required=True, type=Path)
    parser.add_argument("--generator", default="generated by scripts/speed_record.py")
    args = parser.parse_args()

    sessions = {level: {stage: read_session(args.run / f"{level}.{stage}.tsv") for stage in STAGES} for level in LEVELS}
    check_annotation(sessions)
    def_path = args.build / "ebp_frontend/flow/results/asap7/ebp_frontend/base/6_final.odb.def"
    blocks = {
        "levels": table_levels(sessions),
        "classes-routed": table_classes(sessions, "routed"),
        "classes-synth": table_classes(sessions, "synth"),
        "split-levels": table_split(sessions, ["ebp_slice", "ebp_frontend", "ebp_top"]),
        "split-flat": table_split(sessions, ["flat"]),
        "trace-summary": trace_summary(sessions, def_path),
        "trace": table_trace(sessions, def_path),
        "summary": table_summary(sessions),
        "swap": table_swap(sessions),
    }
    if args.synth:
        trials = []
        for item in args.synth:
            label, folder = item.split("=", 1)
            trials.append((label, Path(folder)))
        blocks["synthesis"] = table_synthesis(trials)
    if args.calibration:
        calibration = {}
        for level in LEVELS:
            path = args.calibration / f"{level}.routed.tsv"
            if path.exists():
                calibration[level] = read_session(path)
        blocks["calibration"] = table_calibration(calibration, args.build)
    fill(args.record, blocks, args.generator)


if __name__ == "__main__":
    main()
