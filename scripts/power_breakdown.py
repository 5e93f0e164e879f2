#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from types import SimpleNamespace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.001

# units by instance name, first match wins; a memory unit holds SRAM macros and their clock gates only, and
# the logic in front of them goes to the unit named beside it
UNITS = {
    "ebp_slice": [
        (r"g_subspace\[\d\]\.u_subspace\.u_bank[01]\.u_macro", "bin banks", "count pipelines"),
        (r"g_subspace\[\d\]\.u_subspace\.u_codebook\.u_macro", "codebooks", "drain"),
        (r"g_subspace\[\d\]\.u_subspace\.u_touched_bank[01]\.", "touched maps", None),
        (r"g_subspace\[\d\]\.u_subspace\.u_search\.", "drain", None),
        (r"g_subspace\[\d\]\.u_subspace\.(drain_valid|drain_read_bank|drain_read_high)\$", "drain", None),
        (r"g_subspace\[\d\]\.u_subspace\.", "count pipelines", None),
        (r"u_drain\.", "drain", None),
        (r"u_recon\.", "reconstruction lanes", None),
        (r"u_result\.", "result buffer", None),
        (r"(srst_n|upd_\w+|cbw_\w+|res_ready_q)(\[\d+\])?\$", "input registers", None),
    ],
    "ebp_frontend": [
        (r"u_lookup\.g_bank\[\d\]\.u_tag\.u_macro", "tag banks", "lookup"),
        (r"u_lookup\.g_bank\[\d\]\.u_data\.u_macro", "data banks", "lookup"),
        (r"u_table\.u_table\.u_macro", "miss table memory", "miss table"),
        (r"u_input\.", "input", None),
        (r"u_admit\.", "admission", None),
        (r"u_bags\.", "bag control", None),
        (r"(u_control\.|reset_n\$)", "control and status", None),
        (r"u_lookup\.", "lookup", None),
        (r"u_table\.", "miss table", None),
        (r"u_(read|return)\.", "read and return", None),
        (r"u_merge\.", "merge", None),
    ],
    "ebp_top": [
        (r"u_station\.", "station", None),
        (r"u_gather\.u_output\.", "pool output", None),
        (r"u_gather\.", "gather", None),
        (r"u_(ahb|regs)\.", "AHB and registers", None),
        (r"u_reset\.", "reset", None),
        (r"u_bank_join\.", "bank join", None),
        (r"u_slice_\d$", "slices, own runs", None),
        (r"u_frontend$", "front-end, own run", None),
    ],
}

# cells without a unit, by name; "logic" is given to units through the netlist
KINDS = [
    (r"clkbuf_.*", "clock tree"),
    (r"(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.*", "taps and fill"),
    (r"spare_.*", "spare cells"),
    (r"hold\d+", "hold buffers"),
    (r"(rebuffer|load_slew|max_cap|max_length)\d+", "repair buffers"),
    (r"(input|output)\d+", "port buffers"),
    (r"(tie_.*|u_frontend_\d+)", "tie cells"),
    (r"scan_end_.*", "scan chain ends"),
    (r"(_\d+_|_\d+__\d+|remap\d+)", "logic"),
]
STOPS = {"clock tree", "taps and fill", "spare cells", "tie cells"}

# signals of useful work: (unit, label, register pattern, scale); several registers give their mean,
# or their sum times the scale
WORK = {
    "ebp_slice": [
        ("count pipelines", "update valid (read_valid)", r"g_subspace\[\d\]\.u_subspace\.read_valid", None),
        ("drain", "drain busy (u_drain.busy)", r"u_drain\.busy", None),
        # each lane group takes the bins of one subspace of two at a time
        ("reconstruction lanes", "bins to the lanes (the four drain_valid, summed, over two lane groups)",
         r"g_subspace\[\d\]\.u_subspace\.drain_valid", 0.5),
        ("input registers", "update valid (upd_valid_q)", r"upd_valid_q", None),
    ],
    "ebp_frontend": [
        ("input", "index at the pin (u_input.pin_valid)", r"u_input\.pin_valid", None),
        ("admission", "admission open (u_admit.go)", r"u_admit\.go", None),
        ("bag control", "bag receiving (u_bags.receiving)", r"u_bags\.receiving", None),
        ("lookup", "lookup in the banks (u_lookup.stage_valid)", r"u_lookup\.stage_valid", None),
        ("miss table", "entry allocated (u_lookup.result_miss)", r"u_lookup\.result_miss", None),
        ("read and return", "read request (u_read.axi_arvalid)", r"u_read\.axi_arvalid", None),
        ("read and return", "line returned (u_return.done)", r"u_return\.done", None),
        ("merge", "update sent (u_merge.upd_valid)", r"u_merge\.upd_valid", None),
        ("tag banks", "lookup (u_lookup.stage_valid), over the four banks", r"u_lookup\.stage_valid", None),
        ("data banks", "hit, data used (u_lookup.result_hit), over the four banks", r"u_lookup\.result_hit", None),
        ("miss table memory", "line returned (u_return.done)", r"u_return\.done", None),
    ],
    "ebp_top": [
        ("station", "update sent (u_station.out_valid)", r"u_station\.out_valid", None),
        ("pool output", "pooled result valid (u_gather.u_output.pool_valid)", r"u_gather\.u_output\.pool_valid", None),
        ("AHB and registers", "register access (u_regs.access)", r"u_regs\.access", None),
        ("AHB and registers", "bus request pending (u_ahb.request)", r"u_ahb\.request", None),
    ],
}

# registers that mark a memory read whose data is used: (memory pattern, label, register pattern), where
# {s} and {b} stand for the memory's subspace and bank
USED_READS = {
    "ebp_slice": [
        (r"g_subspace\[(\d)\]\.u_subspace\.u_bank([01])\.u_macro", "take_bank{b}_low and take_bank{b}_high",
         r"g_subspace\[{s}\]\.u_subspace\.take_bank{b}_(low|high)"),
        (r"g_subspace\[(\d)\]\.u_subspace\.u_codebook\.u_macro", "drain_valid",
         r"g_subspace\[{s}\]\.u_subspace\.drain_valid"),
    ],
    "ebp_frontend": [],
    "ebp_top": [],
}

SELECTS = {"fakeram": ["ce_in", "we_in"], "fakeregfile": ["ren_in", "wen_in"]}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "CLK", "D", "E", "ENA", "RESETN", "SE", "SETN", "SI"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file: {path}")
    return path


def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {})
    if "power_mw" not in figures:
        texts = "; ".join(item.get("text", "") for item in power.get("items", []))
        raise BreakdownError(f"{run}/report.json holds no power_mw (power check {power.get('status', 'absent')}: {texts})")
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise BreakdownError(f"{run}/report.json holds no {name}")
    window = None
    for note in power.get("notes", []):
        found = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups())
    if window is None:
        raise BreakdownError(f"{run}/report.json gives no activity window among the power check's notes")
    return figures, window


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise BreakdownError(f"{path}:1: not the header of an instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
        rows.append({"name": fields[0], "cell": fields[1], "internal": values[0], "switching": values[1],
                     "leakage": values[2], "total": values[3]})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_layout_instances(path):
    with open(need(path)) as handle:
        try:
            entries = json.load(handle)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: {error}")
    table = {}
    for entry in entries:
        if set(entry) != {"name", "internal", "switching", "leakage", "total"}:
            raise BreakdownError(f"{path}: unparsed entry {entry}")
        table[entry["name"].replace("\\", "")] = entry
    return table


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    loop = 0
    for number, line in enumerate(lines, 1):
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found and not loop:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
        elif loop < len(ACTIVITY_LOOP) and line.strip() == ACTIVITY_LOOP[loop]:
            loop += 1
        else:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_groups(path):
    groups = {}
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            fields = line.split(" ")
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
                if fields[1] == "clock" or fields[2] not in groups:
                    groups[fields[2]] = fields[1]
            elif fields[0] == "CLOCK" and len(fields) == 4:
                continue
            elif line == "SCRIPT FINISHED":
                finished = True
            elif not line.startswith("[WARNING"):
                raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        raise BreakdownError(f"{path}: the group listing did not finish")
    return groups


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "wire"):
            continue
        if head in ("input", "output", "inout"):
            found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not found:
                raise BreakdownError(f"{path}: unparsed declaration: {statement}")
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not found:
            raise BreakdownError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body)
        if len(connections) != len(re.findall(r"\.\w+\s*\(", body)):
            raise BreakdownError(f"{path}: unparsed connections of {name}")
        for pin, net in connections:
            nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
            pins[pin] = [plain(part) for part in nets if part]
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return ports, instances


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def pin_is_output(cell, pin, path):
    if cell.startswith("fake"):
        return pin.endswith("_out")
    if pin in OUTPUT_PINS:
        return True
    if pin in INPUT_PINS:
        return False
    raise BreakdownError(f"{path}: pin {pin} of {cell} is of no known direction")


def connectivity(ports, instances, partitions, path):
    drivers = {}
    loads = defaultdict(list)
    open_pins = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if cell in partitions:
                    open_pins[net].append(name)
                elif pin_is_output(cell, pin, path):
                    if net in drivers:
                        raise BreakdownError(f"{path}: net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                else:
                    loads[net].append(name)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    # a partition pin drives its net where nothing else does
    for net, names in open_pins.items():
        if net in drivers:
            loads[net].extend(names)
        else:
            drivers[net] = names[0]
            loads[net].extend(names[1:])
    return drivers, loads


def classify(level, name, cell):
    for pattern, unit, logic in UNITS[level]:
        if re.match(pattern, name):
            return unit, logic or unit
    for pattern, kind in KINDS:
        if re.fullmatch(pattern, name):
            return ("other", kind), ("other", kind)
    return ("other", "names of no known kind"), ("other", "names of no known kind")


def attribute(level, rows, groups, netlist, partitions, path):
    ports, instances = netlist
    missing = {row["name"] for row in rows if row["name"] not in instances
               and classify(level, row["name"], row["cell"])[0] != ("other", "taps and fill")}
    if missing:
        raise BreakdownError(f"{path}: {len(missing)} instances of the power table are not in the netlist, such as {sorted(missing)[0]}")
    drivers, loads = connectivity(ports, instances, partitions, path)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, driver in drivers.items():
        for load in loads.get(net, []):
            if isinstance(load, str):
                outputs[driver if isinstance(driver, str) else None].append(load)
            if isinstance(driver, str) and isinstance(load, str):
                inputs[load].append(driver)
    cells = {name: cell for name, (cell, _) in instances.items()}
    owner = {}
    for name, cell in cells.items():
        owner[name] = classify(level, name, cell)[1]

    # a clock gate goes with the macros on its gated clock, whatever its name, and the logic at its enable with
    # the logic at their selects
    served = {}
    for name, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        macros = set()
        seen = {name}
        stack = [name]
        while stack:
            for load in outputs.get(stack.pop(), []):
                if cells[load].startswith("fake"):
                    macros.add(load)
                elif owner[load] == ("other", "clock tree") and load not in seen:
                    seen.add(load)
                    stack.append(load)
        found = {classify(level, macro, cells[macro]) for macro in macros}
        if len(found) > 1:
            raise BreakdownError(f"{path}: clock gate {name} clocks macros of several units: {', '.join(sorted(macros))}")
        if found:
            served[name] = found.pop()
            owner[name] = served[name][1]

    def endpoint(name):
        cell = cells[name]
        return groups.get(name) == "sequential" or cell.startswith(("ICG", "fake")) or cell in partitions

    def passes(name):
        return not endpoint(name) and not (isinstance(owner[name], tuple) and owner[name][1] in STOPS)

    def unit_of(name):
        if endpoint(name) and isinstance(owner[name], str) and cells[name] not in partitions:
            return owner[name]
        return None

    # units that a cell's fan-out reaches, found once per cell in a depth-first walk
    forward = {}

    def fanout_units(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                units = set()
                for other in outputs.get(name, []):
                    if unit_of(other):
                        units.add(unit_of(other))
                    elif passes(other):
                        units |= forward[other]
                forward[name] = units
            elif name not in forward:
                forward[name] = set()
                stack.append((name, True))
                stack.extend((other, False) for other in outputs.get(name, []) if passes(other) and other not in forward)
        return forward[start]

    def fanin_units(start):
        units = set()
        seen = {start}
        stack = [start]
        while stack:
            for other in inputs.get(stack.pop(), []):
                if unit_of(other):
                    units.add(unit_of(other))
                elif passes(other) and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return units

    shares = {}
    for row in rows:
        unit = served[row["name"]][0] if row["name"] in served else classify(level, row["name"], row["cell"])[0]
        if unit == ("other", "logic"):
            units = fanout_units(row["name"]) or fanin_units(row["name"])
            if units:
                shares[row["name"]] = {unit: 1 / len(units) for unit in sorted(units)}
                continue
            unit = ("other", "logic between ports and partitions")
        shares[row["name"]] = {unit: 1.0}
    return shares


def read_limits(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    return limits.get("power", {}).get("macro_mw", {})


def unit_label(unit):
    return unit if isinstance(unit, str) else f"other: {unit[1]}"


def register_duty(activity, pattern):
    # share of time each matching register holds a one
    values = []
    for name, (_, duty) in activity.items():
        found = re.fullmatch(r"(.*)\.(QN|Q)", name)
        if found and re.fullmatch(pattern + r"\$.*", found.group(1)):
            values.append(1 - duty if found.group(2) == "QN" else duty)
    return values


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}" if value is not None else "not run"


def percent(value):
    return f"{value * 100:.2f} %" if value is not None else "not in activity.tcl"


def measure(level, run, limits, part_options, option, layout_folder=None):
    if level not in UNITS:
        raise BreakdownError(f"no units are known for level {level}")
    figures, window = read_report(run)
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    groups = read_groups(os.path.join(run, "power", "clocks.log"))
    netlist = read_netlist(os.path.join(run, "layout", "final.v"))
    fixed_by_cell = read_limits(limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml"))
    parts = {}
    for part in part_options:
        cell, _, path = part.partition("=")
        parts[cell] = (read_report(path)[0]["power_mw"] / 1e3, path)
    partitions = {row["cell"] for row in rows if row["cell"].startswith("ebp_")}
    if partitions - set(parts):
        raise BreakdownError(f"no power given for the partitions {', '.join(sorted(partitions - set(parts)))} of {run} ({option} CELL=RUN)")
    layout = clock_only = layout_groups = None
    if layout_folder:
        layout = read_layout_instances(os.path.join(layout_folder, "instances.json"))
        clock_only = read_layout_instances(os.path.join(layout_folder, "clock_instances.json"))
        with open(need(os.path.join(layout_folder, "groups.json"))) as handle:
            layout_groups = json.load(handle)
        if set(layout) != {row["name"] for row in rows}:
            raise BreakdownError(f"{layout_folder}/instances.json does not list the instances of the power table")

    shares = attribute(level, rows, groups, netlist, partitions, os.path.join(run, "layout", "final.v"))
    clock_rate = activity.get("core_clk", (None, None))[0]
    if not clock_rate:
        raise BreakdownError(f"{run}/activity/activity.tcl gives no toggle rate of core_clk")

    # groups
    total = 0.0
    sums = defaultdict(float)
    signoff_groups = defaultdict(float)
    memories = []
    units = defaultdict(lambda: defaultdict(float))
    for row in rows:
        dynamic = row["internal"] + row["switching"]
        cell = row["cell"]
        fixed = 0.0
        pins = None
        if cell.startswith("fake"):
            if cell not in fixed_by_cell:
                raise BreakdownError(f"no power.macro_mw for {cell} in the limits")
            fixed = fixed_by_cell[cell] / 1e3
            sums["memories, fixed"] += fixed
            signoff_groups["macro"] += row["total"] + fixed
            if clock_only:
                pins = clock_only[row["name"]]["internal"] + clock_only[row["name"]]["switching"]
                sums["memory clock pins"] += pins
                sums["memories, other pins"] += dynamic - pins
            else:
                sums["memories, Liberty"] += dynamic
            memories.append((row, fixed, pins))
        elif cell in partitions:
            if row["total"]:
                raise BreakdownError(f"partition {row['name']} has power of its own in the power table")
            continue
        elif groups.get(row["name"]) == "clock":
            kind = "clock gates" if cell.startswith("ICG") else "clock tree"
            sums[kind] += dynamic
            signoff_groups["clock"] += row["total"]
        elif groups.get(row["name"]) == "sequential":
            if clock_only:
                pins = clock_only[row["name"]]["internal"] + clock_only[row["name"]]["switching"]
                sums["flip-flop clock pins"] += pins
                sums["flip-flops, data"] += dynamic - pins
            else:
                sums["flip-flops"] += dynamic
            signoff_groups["sequential"] += row["total"]
        else:
            sums["combinational"] += dynamic
            signoff_groups["combinational"] += row["total"]
        sums["leakage"] += row["leakage"]
        total += row["total"] + fixed
        laid = layout[row["name"]]["total"] if layout else 0.0
        for unit, share in shares[row["name"]].items():
            record = units[unit]
            record["power"] += share * (row["total"] + fixed)
            record["layout"] += share * (laid + fixed)
            record["flops"] += share * (groups.get(row["name"]) == "sequential" and not cell.startswith("fake"))
            if pins is not None and not cell.startswith("fake"):
                record["pins"] += share * pins
    memory_units = defaultdict(list)
    for row, _, _ in memories:
        memory_units[next(iter(shares[row["name"]]))].append(row)

    # a top's figure counts its partitions where its run was given theirs
    power = figures["power_mw"] / 1e3
    counts = defaultdict(int)
    partition_units = defaultdict(float)
    for row in rows:
        if row["cell"] in partitions:
            counts[row["cell"]] += 1
            partition_units[classify(level, row["name"], row["cell"])[0]] += parts[row["cell"]][0]
    whole = total + sum(partition_units.values())
    inclusive = bool(partitions) and abs(whole - power) <= TOLERANCE * power < abs(total - power)
    if inclusive:
        checks = [("total with the partitions' own runs", whole, power, (whole - power) / power)]
    else:
        checks = [("total", total, power, (total - power) / power)]
    for name in ("clock", "sequential", "combinational", "macro"):
        value = figures[f"{name}_power_mw"] / 1e3
        if value:
            error = (signoff_groups[name] - value) / value
        else:
            error = 0.0 if abs(signoff_groups[name]) < 1e-12 else float("inf")
        checks.append((f"{name} group", signoff_groups[name], value, error))

    return SimpleNamespace(
        level=level, run=run, figures=figures, window=window, rows=rows, activity=activity, groups=groups,
        layout=layout, clock_only=clock_only, layout_groups=layout_groups, parts=parts, partitions=partitions,
        shares=shares, clock_rate=clock_rate, total=total, sums=sums, memories=memories, units=units,
        memory_units=memory_units, counts=counts, partition_units=partition_units, whole=whole,
        inclusive=inclusive, measure=total if inclusive else power, checks=checks)


def heading(measured, release=None):
    start, end, length = measured.window
    lead = f"{release}, sign-off" if release else "Sign-off"
    return (f"{lead} power check of {measured.level} ({measured.run}): {measured.figures['power_mw']:.2f} mW at TT, "
            f"activity from {start} to {end} ns of the run's {length} ns ({measured.figures['workload_ns']:.1f} ns).\n")


def tables(measured):
    level = measured.level
    rows = measured.rows
    activity = measured.activity
    shares = measured.shares
    sums = measured.sums
    units = measured.units
    memories = measured.memories
    memory_units = measured.memory_units
    clock_only = measured.clock_only
    layout = measured.layout
    measure = measured.measure
    out = [heading(measured)]

    # by group
    group_rows = []
    labels = [
        ("clock network", "tree buffers and inverters", "clock tree", "sign-off"),
        ("clock network", "clock gates", "clock gates", "sign-off"),
        ("clock network", "flip-flop clock pins", "flip-flop clock pins", "layout tool, clock alone"),
        ("sequential", "flip-flops, data side", "flip-flops, data", "sign-off less the clock pins"),
        ("sequential", "flip-flops (clock pins inside)", "flip-flops", "sign-off"),
        ("combinational", "logic and buffers", "combinational", "sign-off"),
        ("memories (estimate)", "Liberty, clock pins", "memory clock pins", "layout tool, clock alone"),
        ("memories (estimate)", "Liberty, other pins", "memories, other pins", "sign-off less the clock pins"),
        ("memories (estimate)", "Liberty", "memories, Liberty", "sign-off"),
        ("memories (estimate)", "fixed power.macro_mw", "memories, fixed", "limits"),
        ("leakage", "every cell", "leakage", "sign-off"),
    ]
    for group, part, key, source in labels:
        if key in sums:
            group_rows.append([group, part, mw(sums[key]), percent(sums[key] / measure), source])
    group_rows.append(["total", "", mw(sum(sums.values())), percent(sum(sums.values()) / measure), "sum"])
    out.append("By group:\n")
    out.append(table(["group", "part", "mW", "share", "from"], group_rows))

    # by unit
    work = defaultdict(list)

    def mean(values, label):
        count = f", mean of {len(values)}" if len(values) > 1 else ""
        return f"{percent(sum(values) / len(values))}, {label}{count}"

    for unit, label, pattern, scale in WORK[level]:
        values = register_duty(activity, pattern)
        if not values:
            work[unit].append(f"{label}: not in activity.tcl")
        elif scale is None:
            work[unit].append(mean(values, label))
        else:
            work[unit].append(f"{percent(sum(values) * scale)}, {label}")
    gates = []
    enables = defaultdict(list)
    for row in rows:
        if row["cell"].startswith("ICG"):
            enable = activity.get(f"{row['name']}.ENA")
            clock = activity.get(f"{row['name']}.GCLK")
            unit = next(iter(shares[row["name"]]))
            gates.append([row["name"], unit_label(unit), percent(enable[1]) if enable else "not in activity.tcl",
                          percent(clock[0] / measured.clock_rate) if clock else "not in activity.tcl"])
            if enable:
                enables[unit].append(enable[1])
    for unit, values in enables.items():
        work[unit].append(mean(values, "clock gate enable"))
    for unit, members in memory_units.items():
        selects = [activity.get(f"{row['name']}.{'ce_in' if row['cell'].startswith('fakeram') else 'ren_in'}") for row in members]
        if None in selects:
            work[unit].append("read select: not in activity.tcl")
        else:
            work[unit].append(mean([select[1] for select in selects], "read select"))

    def order(unit):
        return (isinstance(unit, tuple), -units[unit]["power"])

    unit_rows = []
    for unit in sorted(units, key=order):
        record = units[unit]
        if isinstance(unit, tuple):
            useful = ""
        else:
            useful = "; ".join(work.get(unit, [])) or "no valid signal"
        unit_rows.append([unit_label(unit) + (" (estimate)" if unit in memory_units else ""),
                          "" if unit in memory_units else f"{record['flops']:.0f}",
                          mw(record["power"]), percent(record["power"] / measure),
                          "" if unit in memory_units else mw(record["pins"]) if clock_only else "not run",
                          mw(record["layout"]) if layout else "not run", useful])
    unit_rows.append(["total", f"{sum(record['flops'] for record in units.values()):.0f}",
                      mw(sum(record["power"] for record in units.values())), "",
                      mw(sum(record["pins"] for record in units.values())) if clock_only else "not run",
                      mw(sum(record["layout"] for record in units.values())) if layout else "not run", ""])
    logic = [row for row in rows if classify(level, row["name"], row["cell"])[0] == ("other", "logic")]
    split = sum(row["total"] for row in logic if len(shares[row["name"]]) > 1)
    out.append(f"By unit, with the share of cycles of useful work. Of the {mw(sum(row['total'] for row in logic))} mW "
               f"of synthesized logic without a hierarchical name, {mw(split)} mW is split between units.\n")
    out.append(table(["unit", "flip-flops", "mW", "share", "flip-flop clock pins mW (layout tool)", "layout tool mW", "useful work"], unit_rows))

    # whole design
    if measured.partitions:
        whole_rows = [[f"own cells of {level}", "", mw(measured.total)]]
        for cell, count in sorted(measured.counts.items()):
            power, path = measured.parts[cell]
            whole_rows.append([f"{cell}, at power_mw of {path}", str(count), mw(count * power)])
        whole_rows.append(["total", "", mw(measured.whole)])
        out.append("Whole design, each partition at its own run's figure:\n")
        out.append(table(["part", "instances", "mW"], whole_rows))

    # memories
    if memories:
        memory_rows = []
        used = {}
        for pattern, label, registers in USED_READS[level]:
            for row, _, _ in memories:
                found = re.fullmatch(pattern, row["name"])
                if found:
                    subspace, bank = (found.groups() + ("",))[:2]
                    values = register_duty(activity, registers.format(s=subspace, b=bank))
                    text = label.format(b=bank)
                    used[row["name"]] = f"{percent(sum(values))} ({text})" if values else f"{text}: not in activity.tcl"
        for row, fixed, pins in memories:
            selects = []
            for pin in SELECTS["fakeram" if row["cell"].startswith("fakeram") else "fakeregfile"]:
                found = activity.get(f"{row['name']}.{pin}")
                selects.append(f"{pin} {percent(found[1])}" if found else f"{pin} not in activity.tcl")
            dynamic = row["internal"] + row["switching"]
            memory_rows.append([row["name"], row["cell"], mw(dynamic), mw(pins) if pins is not None else "not run",
                                mw(fixed), mw(row["leakage"]), mw(row["total"] + fixed), ", ".join(selects),
                                used.get(row["name"], "")])
        pins = [pins for _, _, pins in memories]
        memory_rows.append(["total", f"{len(memories)} macros",
                            mw(sum(row["internal"] + row["switching"] for row, _, _ in memories)),
                            mw(sum(pins)) if None not in pins else "not run",
                            mw(sum(fixed for _, fixed, _ in memories)),
                            mw(sum(row["leakage"] for row, _, _ in memories)),
                            mw(sum(row["total"] + fixed for row, fixed, _ in memories)), "", ""])
        out.append("Memories, every figure an estimate:\n")
        out.append(table(["instance", "cell", "Liberty mW", "clock pins mW (layout tool)", "fixed mW", "leakage mW", "total mW",
                          "select duty", "reads used"], memory_rows))

    # clock gates
    if gates:
        out.append("Clock gates:\n")
        out.append(table(["instance", "unit", "enable duty", "gated clock toggles over core_clk's"], gates))

    # layout tool
    if measured.layout_groups:
        pairs = [("Sequential", "sequential"), ("Combinational", "combinational"), ("Clock", "clock"), ("Macro", "macro")]
        layout_rows = []
        for name, key in pairs:
            value = measured.layout_groups[name]["total"]
            signoff = measured.figures[f"{key}_power_mw"] / 1e3 - (sums["memories, fixed"] if key == "macro" else 0.0)
            layout_rows.append([name, mw(value), mw(signoff), mw(value - signoff)])
        value = measured.layout_groups["Total"]["total"] + sums["memories, fixed"]
        layout_rows.append(["Total with the fixed parts", mw(value), mw(measure), mw(value - measure)])
        out.append("Layout tool against the sign-off (memories without their fixed part):\n")
        out.append(table(["group", "layout tool mW", "sign-off mW", "difference mW"], layout_rows))
        measured.checks.append(("layout tool total", value, measure, None))
    return out


# rows of the comparison by group, the layout tool's clock pins folded back into sign-off parts
COMPARED_GROUPS = [
    ("clock network, tree buffers and inverters", ["clock tree"]),
    ("clock network, clock gates", ["clock gates"]),
    ("sequential, flip-flops (clock pins inside)", ["flip-flops", "flip-flop clock pins", "flip-flops, data"]),
    ("combinational, logic and buffers", ["combinational"]),
    ("memories (estimate), Liberty", ["memories, Liberty", "memory clock pins", "memories, other pins"]),
    ("memories (estimate), fixed power.macro_mw", ["memories, fixed"]),
    ("leakage, every cell", ["leakage"]),
]
MACRO_CLOCKS = {"fakeram": [("clk", "ce_in")], "fakeregfile": [("rclk", "ren_in"), ("wclk", "wen_in")]}


def change(before, after):
    # a percentage of a figure that prints as 0.000 mW says nothing
    if abs(before) >= 0.5e-6:
        return f"{(after - before) / before * 100:+.2f} %"
    return "new" if before == 0 and after else ""


def clock_open(measured, members):
    # share of cycles in which each clock pin of the macros pulses, from the pin's toggles or else the select's duty
    family = "fakeram" if members[0]["cell"].startswith("fakeram") else "fakeregfile"
    texts = []
    for clock, select in MACRO_CLOCKS[family]:
        values = []
        from_select = 0
        for row in members:
            found = measured.activity.get(f"{row['name']}.{clock}")
            if found:
                values.append(found[0] / measured.clock_rate)
                continue
            found = measured.activity.get(f"{row['name']}.{select}")
            if not found:
                break
            values.append(found[1])
            from_select += 1
        if len(values) < len(members):
            texts.append(f"{clock} not in activity.tcl")
        elif from_select == len(members):
            texts.append(f"{clock} {percent(sum(values) / len(values))} ({select} duty)")
        elif from_select:
            texts.append(f"{clock} {percent(sum(values) / len(values))} ({select} duty for {from_select} of {len(members)})")
        else:
            texts.append(f"{clock} {percent(sum(values) / len(values))}")
    return ", ".join(texts)


def comparison(before, after, names):
    out = [heading(before, names[0].capitalize()), heading(after, names[1].capitalize())]
    header = ["row", f"{names[0]} mW", f"{names[1]} mW", "change mW", "change %"]
    checks = []

    def row_of(label, old, new):
        return [label, mw(old), mw(new), mw(new - old), change(old, new)]

    def check(name, value, reference):
        checks.append((name, value, reference, (value - reference) / reference))

    # by group
    group_rows = []
    columns = [0.0, 0.0]
    for label, keys in COMPARED_GROUPS:
        if not any(key in measured.sums for measured in (before, after) for key in keys):
            continue
        values = [sum(measured.sums.get(key, 0.0) for key in keys) for measured in (before, after)]
        columns = [column + value for column, value in zip(columns, values)]
        group_rows.append(row_of(label, *values))
    group_rows.append(row_of("total", *columns))
    for name, measured, column in zip(names, (before, after), columns):
        extra = sum(measured.partition_units.values()) if measured.inclusive else 0.0
        check(f"by group, {name} column", column + extra, measured.figures["power_mw"] / 1e3)
    own = ", its own cells" if before.partitions or after.partitions else ""
    out.append(f"By group of {before.level}{own}:\n")
    out.append(table(header, group_rows))

    # by unit
    memory_units = set(before.memory_units) | set(after.memory_units)
    every = set(before.units) | set(after.units) | set(before.partition_units) | set(after.partition_units)

    def power_of(measured, unit):
        return measured.units[unit]["power"] if unit in measured.units else measured.partition_units.get(unit, 0.0)

    def order(unit):
        return (isinstance(unit, tuple), -power_of(after, unit), -power_of(before, unit), unit_label(unit))

    unit_rows = []
    columns = [0.0, 0.0]
    for unit in sorted(every, key=order):
        values = [power_of(measured, unit) for measured in (before, after)]
        columns = [column + value for column, value in zip(columns, values)]
        unit_rows.append(row_of(unit_label(unit) + (" (estimate)" if unit in memory_units else ""), *values))
    unit_rows.append(row_of("total", *columns))
    for name, measured, column in zip(names, (before, after), columns):
        extra = 0.0 if measured.inclusive else sum(measured.partition_units.values())
        check(f"by unit, {name} column", column, measured.figures["power_mw"] / 1e3 + extra)
    sources = []
    for name, measured in zip(names, (before, after)):
        used = [f"{cell} at {path}" for cell, (_, path) in sorted(measured.parts.items()) if cell in measured.counts]
        if used:
            sources.append(" and ".join(used) + f" for {name}")
    if sources:
        out.append(f"By unit of {before.level}, each partition at the power_mw of its own run: {', '.join(sources)}.\n")
    else:
        out.append(f"By unit of {before.level}:\n")
    out.append(table(header, unit_rows))

    # memories by macro type
    if before.memories or after.memories:
        types = defaultdict(lambda: [[], []])
        for side, measured in enumerate((before, after)):
            for row, fixed, _ in measured.memories:
                types[row["cell"]][side].append((row, fixed))
        memory_rows = []
        columns = [0, 0, 0.0, 0.0, 0.0, 0.0]
        for cell in sorted(types):
            old, new = types[cell]
            counts = [len(old), len(new)]
            values = [sum(row["total"] for row, _ in old), sum(row["total"] for row, _ in new),
                      sum(fixed for _, fixed in old), sum(fixed for _, fixed in new)]
            columns = [column + value for column, value in zip(columns, counts + values)]
            memory_rows.append([cell, str(counts[1]) if counts[0] == counts[1] else f"{counts[0]}, now {counts[1]}",
                                *(mw(value) for value in values),
                                clock_open(after, [row for row, _ in new]) if new else ""])
        memory_rows.append(["total", str(columns[1]) if columns[0] == columns[1] else f"{columns[0]}, now {columns[1]}",
                            *(mw(value) for value in columns[2:]), ""])
        for name, measured, liberty, fixed in zip(names, (before, after), columns[2:4], columns[4:6]):
            check(f"memories, {name} Liberty and fixed", liberty + fixed, measured.figures["macro_power_mw"] / 1e3)
        out.append("Memories by macro type, Liberty power with the macros' leakage, every figure an estimate:\n")
        out.append(table(["type", "count", f"Liberty mW, {names[0]}", f"Liberty mW, {names[1]}",
                          f"fixed mW, {names[0]}", f"fixed mW, {names[1]}", f"clock open, {names[1]}"], memory_rows))

    for name, measured in zip(names, (before, after)):
        checks.extend((f"{name}, {label}", value, reference, error) for label, value, reference, error in measured.checks)
    return out, checks


def breakdown(args):
    if args.before and args.layout:
        raise BreakdownError("--layout is not used with --before, whose tables take the sign-off figures alone")
    after = measure(args.level, args.run, args.limits, args.part, "--part", args.layout)
    if args.before:
        before = measure(args.level, args.before, args.limits, args.before_part, "--before-part")
        out, checks = comparison(before, after, [f"release {name}" for name in args.releases])
    else:
        out = tables(after)
        checks = after.checks

    failed = False
    out.append("Checks:\n")
    for name, value, reference, error in checks:
        if error is None:
            out.append(f"- {name}, compared only: {value * 1e3:.4f} mW against {reference * 1e3:.4f} mW, "
                       f"{(value - reference) * 100 / reference:+.4f} %")
            continue
        verdict = "pass" if abs(error) <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        out.append(f"- {name}: {value * 1e3:.4f} mW against {reference * 1e3:.4f} mW, {error * 100:+.4f} % "
                   f"(within {TOLERANCE * 100:.1f} %): {verdict}")
    print("\n".join(out))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="power of a level by group, unit and memory from a sign-off run")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("level", help="design name of the level")
    parser.add_argument("--limits", help="limits file with power.macro_mw, by default signoff/LEVEL.limits.toml, "
                                         "and with --before for both runs")
    parser.add_argument("--layout", help="folder of the layout tool's power report (flow/power_report.tcl)")
    parser.add_argument("--part", action="append", default=[], metavar="CELL=RUN",
                        help="sign-off run of a partition cell, whose power_mw each instance counts")
    parser.add_argument("--before", metavar="RUN",
                        help="sign-off run of the same level from the release before, whose tables by group, unit and "
                             "macro type are printed beside those of RUN in place of RUN's own tables (the checks of "
                             "both runs follow)")
    parser.add_argument("--before-part", action="append", default=[], metavar="CELL=RUN",
                        help="as --part, for the partitions of the --before run")
    parser.add_argument("--releases", nargs=2, default=["1.2", "1.3"], metavar=("BEFORE", "AFTER"),
                        help="release names of the --before run and of RUN in the column headers (1.2 and 1.3)")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (BreakdownError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
