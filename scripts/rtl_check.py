#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# bench, top module, verdict word, and the figure each run must print with its bounds
BENCHES = {
    "latency": ("tests/latency/ebp_latency_tb.sv", "ebp_latency_tb", "LATENCY",
                "hit_to_count_read_cycles", 0, 7),
    "reset_x": ("tests/reset_x/ebp_reset_x_tb.sv", "ebp_reset_x_tb", "RESET_X",
                "unknown_control_samples", 0, 0),
    "clock_gates": ("tests/clock_gates/ebp_gate_tb.sv", "ebp_gate_tb", "CLOCK_GATES",
                    "failing_clock_gates", 0, 0),
}

# further figures that a run must print, given in its verdict line
COUNTS = {
    "clock_gates": ("gated_clocks", "selected_cycles", "macro_clock_edges", "extra_edges", "missed_edges",
                    "unrequested_selects"),
}

RTL_ORDER = ["ebp_pkg.sv", "lib", "mem", "frontend", "slice", "top"]


def rtl_files(rtl):
    files = []
    for entry in RTL_ORDER:
        path = os.path.join(rtl, entry)
        if os.path.isdir(path):
            files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise FileNotFoundError(path)
    return files


def model_files():
    files = []
    for folder in ("sim/cells", "sim/macros"):
        path = os.path.join(ROOT, folder)
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".v"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--patch", help="applied to a copy of the RTL under --out")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--sim", default=os.environ.get("CHECK_SIM"),
                        help="simulator command with {files}, {top} and {seed}; default $CHECK_SIM")
    args = parser.parse_args()

    bench, top, word, figure, low, high = BENCHES[args.bench]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", args.bench))
    label = args.bench + (" with " + os.path.basename(args.patch) if args.patch else "")

    def verdict(passed, reason):
        print(("PASS " if passed else "FAIL ") + label + ": " + reason)
        return 0 if passed else 1

    if not args.sim:
        return verdict(False, "no simulator command (set CHECK_SIM)")
    os.makedirs(out, exist_ok=True)

    # patched copy of the RTL
    rtl = os.path.abspath(args.rtl)
    if args.patch:
        copy = os.path.join(out, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", out, "-i", os.path.abspath(args.patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            return verdict(False, "patch does not apply: " + applied.stdout.strip().splitlines()[-1])
        rtl = copy

    try:
        files = rtl_files(rtl) + model_files()
    except FileNotFoundError as missing:
        return verdict(False, "missing " + str(missing))
    common = os.path.join(ROOT, "tests", "common")
    files += [os.path.join(common, "ebp_check_pkg.sv"), os.path.join(common, "ebp_check_memory.sv"),
              "+incdir+" + common, os.path.join(ROOT, bench)]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = [word_.format(files=file_list, top=top, seed=args.seed) for word_ in shlex.split(args.sim)]
    log = os.path.join(out, "sim.log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        return verdict(False, "simulator not found: " + command[0])
    except subprocess.TimeoutExpired:
        return verdict(False, f"no end after {args.timeout} s, see {log}")

    lines = open(log, errors="replace").read().splitlines()
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            found[match.group(1)] = int(match.group(2))
        if line.startswith("FIGURE "):
            print(line)
    if figure not in found:
        return verdict(False, f"no FIGURE {figure} line in {log}")
    value = found[figure]
    missing = [name for name in COUNTS.get(args.bench, ()) if name not in found]
    if missing:
        return verdict(False, f"no FIGURE {missing[0]} line in {log}")
    counts = "".join(f", {name} {found[name]}" for name in COUNTS.get(args.bench, ()))
    if run.returncode != 0:
        return verdict(False, f"simulator exit {run.returncode}, {figure} {value}{counts}, see {log}")
    if word + " PASS" not in (line.strip() for line in lines) or word + " FAIL" in (line.strip() for line in lines):
        return verdict(False, f"no {word} PASS line, {figure} {value}{counts}, see {log}")
    if not low <= value <= high:
        return verdict(False, f"{figure} {value} outside {low} to {high}{counts}")
    return verdict(True, f"{figure} {value}{counts}")


if __name__ == "__main__":
    sys.exit(main())
