#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/: each check's verdict, item count and notes, from report.json."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with report.json")
    parser.add_argument("--title", required=True, help="first line: the command and commit of the run")
    parser.add_argument("--root", default=".", help="paths under this folder are written relative to it")
    args = parser.parse_args()

    path = os.path.join(args.run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"excerpt: cannot read {path}: {error}", file=sys.stderr)
        return 1

    root = os.path.realpath(args.root) + os.sep
    run_root = os.path.realpath(args.run)
    lines = [f"# {args.title}"]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check["status"].upper()
        lines.append(f"{status:5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', '?')} s")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
    figures = " ".join(f"{key}={value:.5g}" if isinstance(value, float) else f"{key}={value}"
                       for key, value in report.get("figures", {}).items())
    lines.append(f"figures: {figures}")
    lines.append(f"verdict: {verdict}")
    text = "\n".join(lines) + "\n"
    text = text.replace(run_root + os.sep, "RUN/").replace(root, "")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
