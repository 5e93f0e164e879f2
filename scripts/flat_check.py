#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")

# one session a mode and corner, since several corners in one session mix clock latencies
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def results(level):
    flow = os.environ.get("FLAT_FLOW_" + level) or os.path.join(ROOT, "build", level, "flow")
    return os.path.join(flow, "results", "asap7", level, os.environ.get("LAYOUT_VARIANT_" + level) or "base")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="ebp_top", choices=["ebp_top", "ebp_frontend", "ebp_slice"])
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE=FILE in place of the flow's ('.' for the level)")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default=os.environ.get("CHECK_STA"),
                        help="timing command with {script}; default $CHECK_STA")
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", "flat", args.level))
    label = f"flat_{args.level}"

    def verdict(passed, reason):
        print(("PASS " if passed else "FAIL ") + label + ": " + reason)
        return 0 if passed else 1

    if not args.sta:
        return verdict(False, "no timing command (set CHECK_STA)")
    parts = ["ebp_top", "ebp_frontend", "ebp_slice"] if args.level == "ebp_top" else [args.level]
    for part in parts:
        for name in ("6_final.v", "6_final.spef"):
            if not os.path.isfile(os.path.join(results(part), name)):
                return verdict(False, f"cannot run: no {name} of {part}")
    for item in args.spef:
        if not os.path.isfile(item.partition("=")[2]):
            return verdict(False, f"cannot run: no {item}")
    os.makedirs(out, exist_ok=True)

    failed = []
    for mode, corner in SESSIONS:
        environment = dict(os.environ, FLAT_LEVEL=args.level, FLAT_MODE=mode, FLAT_CORNER=corner,
                           FLAT_SPEF=" ".join(args.spef))
        command = [word.format(script=SCRIPT) for word in shlex.split(args.sta)]
        log = os.path.join(out, f"{mode}_{corner}.log")
        try:
            with open(log, "w") as handle:
                run = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except FileNotFoundError:
            return verdict(False, "timing command not found: " + command[0])
        except subprocess.TimeoutExpired:
            failed.append(f"{mode} {corner} (no end after {args.timeout} s)")
            continue
        lines = [line.strip() for line in open(log, errors="replace")]
        for line in lines:
            if line.startswith("FIGURE ") or line.startswith("flat: no parasitics"):
                print(line)
        if run.returncode != 0 or f"PASS flat {mode}_{corner}" not in lines:
            failed.append(f"{mode} {corner}")
    if failed:
        return verdict(False, "failed in " + ", ".join(failed) + f"; logs in {out}")
    return verdict(True, "setup at slow, hold at slow and fast, in func and shift")


if __name__ == "__main__":
    sys.exit(main())
