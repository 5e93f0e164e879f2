#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = {
    "ebp_slice": {"rtl": "rtl/slice/ebp_slice.sv", "instances": ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"],
                  "title": "slice"},
    "ebp_frontend": {"rtl": "rtl/frontend/ebp_frontend.sv", "instances": ["u_frontend"], "title": "front-end"},
}
LEVELS = ["ebp_top", "ebp_slice", "ebp_frontend"]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}
STATUSES = {"clock", "constant", "unloaded"}
# The top's functional constraints cut the setup of scan data, so in the top's func sessions
# these partition ports have no setup path and show as cut; anywhere else an untimed port fails.
CUT_SETUP = {"func": {"scan_in", "scan_out"}}


class SheetError(Exception):
    pass


def number(text):
    return float(text) if re.fullmatch(r"-?\d+(\.\d+)?", text) else None


def read_session(path, level, mode, corner):
    """Rows of one flat session: its sources, contexts and ports, and nothing else."""
    if not os.path.isfile(path):
        raise SheetError(f"no report of {level} {mode} {corner}: {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise SheetError(f"{path}: report does not end with 'end', the session stopped early")
    session = {"sources": {}, "parasitics": {}, "contexts": {}, "ports": {}}
    for number_, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{path}:{number_}"
        if kind == "session" and fields[1:4] == [level, mode, corner] and fields[4:] == CHECKS[corner]:
            session["checks"] = fields[4:]
        elif kind == "source" and len(fields) == 3 and fields[1] in LEVELS:
            session["sources"][fields[1]] = fields[2]
        elif kind == "parasitics" and len(fields) == 3 and fields[2].endswith(".spef"):
            session["parasitics"][fields[1]] = fields[2]
        elif kind == "context" and len(fields) == 9 and fields[1] in CHECKS[corner] \
                and (number(fields[3]) is not None or fields[3:] == ["none"] + ["-"] * 5):
            check, name, slack, start, end, launch, capture, near = fields[1:]
            session["contexts"][(check, name)] = {"slack": number(slack), "start": start, "end": end,
                                                  "launch": launch, "capture": capture,
                                                  "north_east": near == "north-east"}
        elif kind == "port" and len(fields) == 10 and fields[1] in CHECKS[corner] \
                and fields[4] in ("input", "output") and fields[5].isdigit() \
                and (number(fields[6]) is not None or fields[6] in STATUSES | {"untimed"}):
            check, owner, port, direction, bits, slack, bit, start, end = fields[1:]
            key = (check, owner, port)
            if key in session["ports"]:
                raise SheetError(f"{where}: second row for {owner} {port} {check}")
            session["ports"][key] = {"direction": direction, "bits": int(bits), "slack": number(slack),
                                     "status": slack if number(slack) is None else None, "bit": bit,
                                     "start": start, "end": end}
        else:
            raise SheetError(f"{where}: unparsed line: {line!r}")
    if "checks" not in session:
        raise SheetError(f"{path}: no session line for {level} {mode} {corner}")
    return session


def rtl_ports(level):
    """Ports of a partition from the header of its RTL module, in order."""
    path = os.path.join(ROOT, PARTITIONS[level]["rtl"])
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + level + r"\b.*?^\((.*?)^\);", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        raise SheetError(f"{path}: no port list of {level}")
    ports = []
    for line in match.group(1).split("\n"):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        found = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+),?", line)
        if not found:
            raise SheetError(f"{path}: unparsed port line: {line!r}")
        direction, msb, name = found.groups()
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return ports


def round_1(level):
    """Round 1 budgets as (pattern, direction, ps) from the table of the chapter Port budgets."""
    path = os.path.join(ROOT, "doc", "budgets.rst")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Round 1\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        raise SheetError(f"{path}: no section Round 1")
    rows = re.split(r"^   \* - ", match.group(1), flags=re.MULTILINE)[1:]
    if len(rows) < 2:
        raise SheetError(f"{path}: no table in the section Round 1")
    budgets = []
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"^     - ", row, flags=re.MULTILINE)]
        cells[-1] = cells[-1].split("\n\n")[0].strip()
        if len(cells) != 7:
            raise SheetError(f"{path}: Round 1 row of {len(cells)} cells: {cells}")
        owner, ports, direction, _, budget, _, _ = cells
        owners = {"front-end": ["ebp_frontend"], "slice": ["ebp_slice"], "both": ["ebp_frontend", "ebp_slice"]}
        patterns = re.findall(r"``([\w*]+)``", ports)
        found = re.fullmatch(r"(\d+) ps", budget)
        if owner not in owners or not patterns or not found:
            raise SheetError(f"{path}: unparsed Round 1 row: {cells}")
        sense = {"in": "input", "out": "output"}.get(direction.split(",")[0])
        if level in owners[owner]:
            budgets.extend((pattern, sense, int(found.group(1))) for pattern in patterns)
    return budgets


def round_2(level):
    """Budgets that the partition's own constraints set, as (pattern, direction, max or min, ps)."""
    path = os.path.join(ROOT, "constraints", level + ".sdc")
    groups = {}
    budgets = []
    ports_expression = r"\[get_ports (?:\{([^}]*)\}|(\S+))\]"
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number_, line in enumerate(lines, 1):
        line = line.strip()
        found = re.fullmatch(r"set (\w+) " + ports_expression, line)
        if found:
            groups[found.group(1)] = (found.group(2) or found.group(3)).split()
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        found = re.fullmatch(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\d+) (?:\$(\w+)|" + ports_expression + r")",
                             line)
        if not found or (found.group(4) and found.group(4) not in groups):
            raise SheetError(f"{path}:{number_}: unparsed delay: {line!r}")
        direction, bound, delay, group, braced, bare = found.groups()
        names = groups[group] if group else (braced or bare).split()
        for name in names:
            budgets.append((re.sub(r"\[\*\]$", "", name), direction, bound, int(delay)))
    return budgets


def check_contexts(session, mode, corner):
    """The contexts of the top must hold its worst path: none may lie outside them all."""
    for check in CHECKS[corner]:
        whole = session["contexts"].get((check, "all"))
        if whole is None:
            raise SheetError(f"ebp_top {mode} {corner}: no {check} row for the whole level")
        parts = [entry["slack"] for (check_, name), entry in session["contexts"].items()
                 if check_ == check and name != "all" and entry["slack"] is not None]
        if whole["slack"] is not None and (not parts or abs(min(parts) - whole["slack"]) > 0.01):
            raise SheetError(f"ebp_top {mode} {corner}: worst {check} path ({whole['start']} to {whole['end']},"
                             f" {ps(whole['slack'])} ps) lies in no context")


def budget_of(budgets, port, direction, where):
    found = [entry for entry in budgets if fnmatch.fnmatchcase(port, entry[0]) and entry[1] in (None, direction)]
    if not found:
        raise SheetError(f"no budget for {direction} {port} in {where}")
    return found


def ps(value):
    return f"{value:.1f}"


def slack_text(entry):
    return ps(entry["slack"]) if entry["slack"] is not None else entry["status"]


def worst(entries):
    """The worst slack of several contexts, or the status that they share when none is timed."""
    timed = [(entry["slack"], instance) for instance, entry in entries if entry["slack"] is not None]
    if timed:
        return min(timed)
    return None, entries[0][1]["status"]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell if cell else
                         ("   * -" if index == 0 else "     -"))
    return lines + [""]


def source_name(path):
    """A layout folder as the repository names it, under build/ where it lies there."""
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    base = real.split("/results/")[0]
    if os.path.commonpath([base, build]) == build:
        return "build/" + os.path.relpath(base, build)
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' reports")
    parser.add_argument("--out", required=True, help="budget sheet to write")
    parser.add_argument("--contexts", help="also write the worst path of each context here")
    parser.add_argument("--run", help="the layout runs that the folders hold, for the sheet's opening")
    args = parser.parse_args()

    try:
        sessions = {}
        for level in LEVELS:
            for mode, corner in SESSIONS:
                path = os.path.join(args.flat, f"{level}.{mode}_{corner}.tsv")
                sessions[level, mode, corner] = read_session(path, level, mode, corner)
        sources = {}
        for session in sessions.values():
            for level, path in session["sources"].items():
                if sources.setdefault(level, path) != path:
                    raise SheetError(f"sessions read {level} from two folders: {sources[level]} and {path}")
        if set(sources) != set(LEVELS):
            raise SheetError(f"no layout folder of {', '.join(sorted(set(LEVELS) - set(sources)))}")
        for (level, mode, corner), session in sessions.items():
            if level == "ebp_top":
                check_contexts(session, mode, corner)

        sheet = []
        for level, partition in PARTITIONS.items():
            ports = rtl_ports(level)
            first = round_1(level)
            second = round_2(level)
            names = {name for name, _, _ in ports}
            for (level_, mode, corner), session in sessions.items():
                owners = partition["instances"] if level_ == "ebp_top" else [level] if level_ == level else []
                for check, owner, port in session["ports"]:
                    if owner in owners and port not in names:
                        raise SheetError(f"{level_} {mode} {corner}: {owner} has a port {port} that {level} lacks")
            for name, direction, bits in ports:
                row = {"name": name, "direction": direction, "bits": bits, "flat": {}, "alone": {}}
                for mode, corner in SESSIONS:
                    for check in CHECKS[corner]:
                        for owner, level_, into in [(instance, "ebp_top", "flat") for instance in partition["instances"]] \
                                + [(level, level, "alone")]:
                            entry = sessions[level_, mode, corner]["ports"].get((check, owner, name))
                            if entry is None:
                                raise SheetError(f"no {check} row for {owner} {name} in {level_} {mode} {corner}")
                            if entry["direction"] != direction or entry["bits"] != bits:
                                raise SheetError(f"{owner} {name} in {level_} {mode} {corner}: {entry['direction']} "
                                                 f"of {entry['bits']} bits, the RTL has {direction} of {bits}")
                            if entry["status"] == "untimed" and level_ == "ebp_top" and check == "setup" \
                                    and name in CUT_SETUP.get(mode, set()):
                                entry = dict(entry, status="cut")
                            if entry["status"] == "untimed":
                                raise SheetError(f"{owner} {name} in {level_} {mode} {corner}: no {check} path, "
                                                 "though it has loads and is not constant")
                            row[into].setdefault((mode, corner, check), []).append((owner, entry))
                clock = row["alone"][("func", "slow", "setup")][0][1]["status"] == "clock"
                if clock:
                    row["round_1"] = row["round_2"] = None
                else:
                    found = budget_of(first, name, direction, "the section Round 1")
                    if len(found) != 1:
                        raise SheetError(f"{direction} {name} has {len(found)} round 1 budgets")
                    row["round_1"] = found[0][2]
                    found = budget_of(second, name, direction, f"constraints/{level}.sdc")
                    bounds = {bound: delay for _, _, bound, delay in found}
                    if len(found) != 2 or set(bounds) != {"max", "min"}:
                        raise SheetError(f"{direction} {name} needs one -max and one -min delay in "
                                         f"constraints/{level}.sdc, it has {len(found)}")
                    row["round_2"] = bounds["max"]
                    row["round_2_min"] = bounds["min"]
                sheet.append((level, row))
        lines = write_sheet(sheet, sources, sessions, args)
    except (SheetError, OSError) as error:
        print(f"FAIL budget sheet: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    if args.contexts:
        with open(args.contexts, "w") as handle:
            handle.write(contexts_text(sessions))
    print(f"PASS budget sheet: {len(sheet)} ports in {args.out}")
    return 0


def parasitics_text(sessions):
    """Which parasitics the sessions read: one file per level for both corners, or one per corner."""
    files = {os.path.basename(path) for session in sessions.values() for path in session["parasitics"].values()}
    if not files:
        raise SheetError("no session names its parasitics")
    if all(name == "6_final.spef" for name in files):
        return "Each level's parasitics came from the flow's one ``6_final.spef``, read at both corners."
    if all(re.fullmatch(r"\w+_(slow|fast)\.spef", name) for name in files):
        return "Each level's parasitics were read from its SPEF of the corner (``LEVEL_slow.spef``, ``LEVEL_fast.spef``)."
    return "The levels' parasitics came from " + ", ".join(f"``{name}``" for name in sorted(files)) + "."


def write_sheet(sheet, sources, sessions, args):
    minimum_zero = all(row.get("round_2_min", 0) == 0 for _, row in sheet)
    lines = [
        "Port budget sheet",
        "=================",
        "",
        "This chapter is generated by ``scripts/budget_sheet.py`` from the flat timing that"
        f" ``scripts/flat_all.sh`` ran on the layouts in ``{source_name(sources['ebp_top'])}`` (top),"
        f" ``{source_name(sources['ebp_frontend'])}`` (front-end) and ``{source_name(sources['ebp_slice'])}``"
        " (slice, in all four places)" + (f", which hold {args.run}." if args.run else "."),
        "It is rewritten on each run and is not edited by hand.",
        parasitics_text(sessions),
        "",
        "A row gives a port of a partition, or a bus with the bit of its worst path.",
        "Budgets are the ``-max`` port delays in ps, round 1 as derived in the chapter Port budgets and round 2 as the"
        " partition's constraints set them.",
        "Every ``-min`` delay is 0." if minimum_zero else "A round 2 ``-min`` delay other than 0 follows a slash.",
        "Slacks are in ps.",
        "The column alone is the partition timed by itself against its budgets, and flat is the worst path through"
        " the port with every level's netlist and parasitics, over the four slice contexts where it names one.",
        "The outside margin is flat less alone, which is what the top leaves of the budget on that port with the clock"
        " skew between the levels counted in it.",
        "A port without a timed path shows why: its clock, a constant by case analysis, no load on the side that"
        " it drives, or cut, where the top's functional constraints cut the setup of scan data.",
        "",
    ]
    for mode, title in [("func", "Mode func"), ("shift", "Mode shift")]:
        lines += [title, "-" * len(title), ""]
        if mode == "shift":
            lines += ["In shift every port of both levels has 2,500 ps at a 10 ns period, and the budgets overlap"
                      " by the top's own delay, so only the flat slack is a margin here.", ""]
        for level, partition in PARTITIONS.items():
            rows = []
            for level_, row in sheet:
                if level_ != level:
                    continue
                setup = worst(row["flat"][(mode, "slow", "setup")])
                hold_slow = worst(row["flat"][(mode, "slow", "hold")])
                hold_fast = worst(row["flat"][(mode, "fast", "hold")])
                alone = row["alone"][(mode, "slow", "setup")][0][1]
                name = f"``{row['name']}``" if row["bits"] == 1 else f"``{row['name']}[{row['bits'] - 1}:0]``"
                cells = [name, {"input": "in", "output": "out"}[row["direction"]]]
                if mode == "func":
                    cells += ["" if row["round_1"] is None else str(row["round_1"]),
                              "" if row["round_2"] is None else str(row["round_2"])
                              + (f" / {row['round_2_min']}" if row.get("round_2_min") else "")]
                cells.append(slack_text(alone))
                if mode == "func" and len(partition["instances"]) > 1:
                    cells.append(" / ".join(slack_text(entry) for _, entry in row["flat"][(mode, "slow", "setup")]))
                cells.append(describe(setup, row, mode, "slow", "setup", len(partition["instances"]) > 1))
                if mode == "func":
                    timed = setup[0] is not None and alone["slack"] is not None
                    cells.append(ps(setup[0] - alone["slack"]) if timed else "")
                cells.append(describe(hold_slow, row, mode, "slow", "hold", len(partition["instances"]) > 1))
                cells.append(describe(hold_fast, row, mode, "fast", "hold", len(partition["instances"]) > 1))
                rows.append(cells)
            header = ["port", "direction"] + (["round 1", "round 2"] if mode == "func" else []) + ["setup SS alone"]
            if mode == "func" and len(partition["instances"]) > 1:
                header.append("setup SS flat by context (0 / 1 / 2 / 3)")
            header.append("setup SS flat")
            if mode == "func":
                header.append("outside margin")
            header += ["hold SS flat", "hold FF flat"]
            caption = f"{partition['title'].capitalize()} ports in {mode}"
            lines += [caption, "~" * len(caption), ""] + table(header, rows)
    return lines


def describe(found, row, mode, corner, check, contexts):
    """A flat slack with its worst bit, and its context where there are several."""
    slack, owner = found
    if slack is None:
        return owner
    entry = dict(row["flat"][(mode, corner, check)])[owner]
    words = [ps(slack)]
    if row["bits"] > 1 and entry["bit"] != "-":
        words.append(f"``{entry['bit']}``")
    if contexts:
        words.append(f"``{owner}``")
    return " ".join(words)


def contexts_text(sessions):
    lines = []
    for (level, mode, corner), session in sessions.items():
        for (check, name), entry in session["contexts"].items():
            slack = "none" if entry["slack"] is None else ps(entry["slack"])
            mark = " north-east" if entry["north_east"] else ""
            lines.append(f"{level} {mode} {corner} {check} {name} {slack} {entry['start']} -> {entry['end']}"
                         f" ({entry['launch']} to {entry['capture']}){mark}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
