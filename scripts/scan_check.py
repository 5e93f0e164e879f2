#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
NETLISTS = {"final": "6_final.v", "place": "3_place.v"}


def results(level):
    variant = os.environ.get("LAYOUT_VARIANT_" + level) or "base"
    return os.path.join(ROOT, "build", level, "flow", "results", "asap7", level, variant)


def chain_lengths(path, chains):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = Counter(int(row["chain"]) for row in rows)
    if sorted(lengths) != list(chains):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, expected {chains[0]} to {chains[-1]}")
    return [lengths[chain] for chain in chains]


def flavour_models(out):
    # The kit has models of its RVT cells only, so the LVT and SLVT names get renamed
    # copies at run time, without the primitives, which the RVT files already define.
    paths = [os.path.join(CELL_MODELS, name) for name in MODEL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    for flavour in ("L", "SL"):
        folder = os.path.join(out, "cells", flavour)
        os.makedirs(folder, exist_ok=True)
        for path in paths:
            text = open(path, errors="replace").read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
    copies = sorted(glob.glob(os.path.join(out, "cells", "*", "*.v")))
    return paths + copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ebp_slice", "ebp_frontend", "ebp_top"])
    parser.add_argument("--stage", choices=sorted(NETLISTS), default="final")
    parser.add_argument("--netlist", action="append", help="netlist files in place of the flow's")
    parser.add_argument("--chains", action="append", help="LEVEL=scan_chains.tsv in place of the flow's")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sim", default=os.environ.get("CHECK_GATE_SIM"),
                        help="netlist simulator command with {files}, {top} and {seed}; default $CHECK_GATE_SIM")
    args = parser.parse_args()

    level = args.level
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", "scan", level))
    label = f"scan_{level}"

    def verdict(passed, reason):
        print(("PASS " if passed else "FAIL ") + label + ": " + reason)
        return 0 if passed else 1

    if not args.sim:
        return verdict(False, "no netlist simulator command (set CHECK_GATE_SIM)")
    os.makedirs(out, exist_ok=True)

    # netlists and chains of the level and, at the top, of its partitions
    parts = ["ebp_top", "ebp_frontend", "ebp_slice"] if level == "ebp_top" else [level]
    netlists = args.netlist or [os.path.join(results(part), NETLISTS[args.stage]) for part in parts]
    tables = dict(item.split("=", 1) for item in args.chains or [])
    try:
        for netlist in netlists:
            if not os.path.isfile(netlist):
                raise FileNotFoundError(netlist)
        # the top's table lists its own chains, 20 to 23
        lengths = {part: chain_lengths(tables.get(part, os.path.join(results(part), "scan_chains.tsv")),
                                       range(20, 24) if part == "ebp_top" else range(4)) for part in parts}
        models = flavour_models(out)
    except (OSError, ValueError, KeyError) as problem:
        return verdict(False, f"cannot run: {problem}")

    # top chains 0 to 3 pass through the front-end, 4 to 19 through the slices
    if level == "ebp_top":
        chains = lengths["ebp_frontend"] + lengths["ebp_slice"] * 4 + lengths["ebp_top"]
    else:
        chains = lengths[level]

    macros = sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v")))
    bench = os.path.join(ROOT, "tests", "scan", f"{level}_scan_tb.sv")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + macros + [os.path.abspath(netlist) for netlist in netlists]:
            handle.write(path + "\n")
        handle.write("+incdir+" + os.path.join(ROOT, "tests", "scan") + "\n" + bench + "\n")
        for chain, length in enumerate(chains):
            handle.write(f"+length_{chain}={length}\n")

    command = [word.format(files=file_list, top=f"{level}_scan_tb", seed=args.seed) for word in shlex.split(args.sim)]
    log = os.path.join(out, "sim.log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        return verdict(False, "simulator not found: " + command[0])
    except subprocess.TimeoutExpired:
        return verdict(False, f"no end after {args.timeout} s, see {log}")

    lines = [line.strip() for line in open(log, errors="replace")]
    for line in lines:
        if line.startswith("FIGURE ") or re.match(r"chain \d+:", line) or "ERROR" in line:
            print(line)
    failing = [int(match.group(1)) for match in (re.fullmatch(r"FIGURE scan_chains_failing (\d+)", line)
                                                 for line in lines) if match]
    if not failing:
        return verdict(False, f"no FIGURE scan_chains_failing line, see {log}")
    source = "given netlist" if args.netlist else f"{args.stage} netlist"
    summary = f"{len(chains)} chains of {min(chains)} to {max(chains)} flops on the {source}, {failing[-1]} failing"
    if run.returncode != 0 or "SCAN PASS" not in lines or failing[-1] != 0:
        return verdict(False, summary + f", see {log}")
    return verdict(True, summary)


if __name__ == "__main__":
    sys.exit(main())
