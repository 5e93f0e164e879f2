#!/usr/bin/env python3
"""Hold the released views of the partitions to what the top was built and signed off on."""

import argparse
import glob
import hashlib
import os
import re
import struct
import sys
import tomllib

PLATFORM = "asap7"
VARIANT = "base"
TOP = "ebp_top"
PARTITIONS = ["ebp_slice", "ebp_frontend"]
CORNERS = ["slow", "typical", "fast"]
SLICES = [f"u_slice_{index}" for index in range(4)]

# GDSII record types
ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x04, 0x05, 0x06, 0x07
UNITS = 0x03
BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D
XY, ENDEL, SNAME, STRANS, ANGLE = 0x10, 0x11, 0x12, 0x1A, 0x1C
ELEMENTS = {BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX}
# properties and flags carry no geometry
IGNORED = {0x26, 0x2B, 0x2C, 0x2F}


class Gds:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.definitions = {}
        self.shapes = {}
        self.references = {}
        with open(path, "rb") as handle:
            data = handle.read()
        self.parse(data)
        self.digests = {}

    def parse(self, data):
        position = 0
        name = None
        element = None
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, position)
            if length < 4 or position + length > len(data):
                raise ValueError(f"{self.path}: broken record at byte {position}")
            body = data[position + 4:position + length]
            position += length
            record = kind >> 8
            if record == ENDLIB:
                return
            if record == UNITS:
                self.units = body
            elif record == BGNSTR:
                name = None
            elif record == STRNAME:
                name = body.rstrip(b"\0").decode("ascii", "replace")
                self.definitions[name] = self.definitions.get(name, 0) + 1
                self.shapes.setdefault(name, set())
                self.references.setdefault(name, [])
            elif record == ENDSTR:
                name = None
            elif record in ELEMENTS:
                if name is None:
                    raise ValueError(f"{self.path}: element outside a structure at byte {position}")
                element = {"kind": record, "parts": [], "child": None, "strans": 0, "angle": 0.0, "xy": ()}
            elif element is not None and record == ENDEL:
                self.add(name, element)
                element = None
            elif element is not None and record not in IGNORED:
                self.take(element, record, kind, body)
        raise ValueError(f"{self.path}: no end of library")

    def take(self, element, record, kind, body):
        if record == SNAME:
            element["child"] = body.rstrip(b"\0").decode("ascii", "replace")
            return
        if record == XY:
            points = struct.unpack(f">{len(body) // 4}i", body)
            element["xy"] = points
            if element["kind"] == BOUNDARY:
                polygon = canonical_polygon(points)
                body = struct.pack(f">{len(polygon)}i", *polygon)
        elif record == STRANS:
            element["strans"] = struct.unpack(">H", body)[0]
        elif record == ANGLE:
            element["angle"] = real8(body)
        element["parts"].append(struct.pack(">H", kind) + body)

    def add(self, name, element):
        blob = struct.pack(">H", element["kind"]) + b"".join(element["parts"])
        if element["kind"] in (SREF, AREF):
            self.references[name].append((element["child"], blob, element))
        else:
            self.shapes[name].add(hashlib.blake2b(blob, digest_size=20).digest())

    def digest(self, name, trail=()):
        if name in self.digests:
            return self.digests[name]
        if name not in self.shapes:
            return hashlib.blake2b(b"undefined " + name.encode(), digest_size=20).digest()
        if name in trail:
            raise ValueError(f"{self.path}: structure {name} refers to itself")
        # The merge adds every copy of a library cell into one structure, so equal shapes and
        # equal references count once.
        references = {hashlib.blake2b(self.digest(child, trail + (name,)) + blob, digest_size=20).digest()
                      for child, blob, _ in self.references[name]}
        contents = b"".join(sorted(self.shapes[name])) + b"|" + b"".join(sorted(references))
        self.digests[name] = hashlib.blake2b(contents, digest_size=20).digest()
        return self.digests[name]

    def below(self, name):
        found = set()
        waiting = [name]
        while waiting:
            current = waiting.pop()
            if current in found:
                continue
            found.add(current)
            waiting.extend(child for child, _, _ in self.references.get(current, []))
        return found

    def tops(self):
        referenced = {child for references in self.references.values() for child, _, _ in references}
        return sorted(set(self.shapes) - referenced)

    def metres_per_unit(self):
        return real8(self.units[8:16])


def real8(body):
    """GDSII eight-byte real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    (value,) = struct.unpack(">Q", body)
    if value & ~(1 << 63) == 0:
        return 0.0
    sign = -1.0 if value >> 63 else 1.0
    exponent = ((value >> 56) & 0x7F) - 64
    mantissa = (value & ((1 << 56) - 1)) / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def canonical_polygon(points):
    pairs = list(zip(points[0::2], points[1::2]))
    if len(pairs) > 1 and pairs[0] == pairs[-1]:
        pairs.pop()
    if not pairs:
        return ()
    start = pairs.index(min(pairs))
    pairs = pairs[start:] + pairs[:start]
    if len(pairs) > 2 and pairs[-1] < pairs[1]:
        pairs = [pairs[0]] + pairs[:0:-1]
    return tuple(value for pair in pairs for value in pair)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_summary(path):
    size = None
    pins = 0
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE":
            size = f"{words[1]} x {words[3]}"
        elif len(words) >= 2 and words[0] == "PIN":
            pins += 1
    return f"SIZE {size}, {pins} pins"


def lef_macro(path, name):
    size = None
    origin = (0.0, 0.0)
    inside = False
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            inside = words[1] == name
        elif inside and words and words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif inside and words and words[0] == "FOREIGN" and len(words) >= 4:
            origin = (float(words[2]), float(words[3]))
    if size is None:
        raise ValueError(f"{path}: no SIZE for macro {name}")
    return size, origin


def def_components(path):
    scale = None
    components = {}
    inside = False
    statement = ""
    for line in open(path, errors="replace"):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            scale = float(stripped.split()[3])
        elif stripped.startswith("COMPONENTS"):
            inside = True
        elif stripped.startswith("END COMPONENTS"):
            break
        elif inside and stripped:
            statement += " " + stripped
            if stripped.endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    components[match.group(1).replace("\\", "")] = {
                        "master": match.group(2),
                        "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                    }
                statement = ""
    if scale is None or not inside:
        raise ValueError(f"{path}: no units or no components")
    return scale, components


def gds_placement(x, y, orientation, width, height):
    """Reflection, angle and origin of a GDSII reference that puts a block where DEF places it."""
    table = {
        "N": (False, 0, x, y),
        "S": (False, 180, x + width, y + height),
        "FS": (True, 0, x, y + height),
        "FN": (True, 180, x + width, y),
        "W": (False, 90, x + height, y),
        "E": (False, 270, x, y + width),
        "FW": (True, 90, x, y),
        "FE": (True, 270, x + height, y + width),
    }
    return table[orientation]


def verilog_instances(path, names):
    found = {}
    defined = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\?\S+?)\s*\(")
    for line in open(path, errors="replace"):
        module = re.match(r"^\s*module\s+([\w$]+)", line)
        if module:
            defined.add(module.group(1))
            continue
        match = pattern.match(line)
        if match and match.group(2) in names:
            found[match.group(2)] = match.group(1)
    return found, defined


def block_at(text, start):
    """Text between the brace that opens at or after start and the brace that closes it."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("a group is not closed")


NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def clock_to_output(path):
    """Time unit and the largest clock-to-output delay of a Liberty view's edge-triggered arcs."""
    text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
    unit = re.search(r"\btime_unit\s*:\s*\"?([^\";\s]+)", text)
    if unit is None:
        raise ValueError(f"{path} has no time_unit")
    largest = None
    arcs = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        body = block_at(text, match.start())
        if not re.search(r"\btiming_type\s*:\s*\"?(rising_edge|falling_edge)\b", body):
            continue
        for table in re.finditer(r"\bcell_(rise|fall)\s*\([^)]*\)\s*\{", body):
            values = re.search(r"\bvalues\s*\((.*?)\)\s*;", block_at(body, table.start()), flags=re.S)
            if values is None:
                raise ValueError(f"{path}: a cell_{table.group(1)} table has no values")
            numbers = [float(value) for value in re.findall(NUMBER, values.group(1))]
            if not numbers:
                raise ValueError(f"{path}: a cell_{table.group(1)} table has no numbers")
            arcs += 1
            largest = max(numbers + ([largest] if largest is not None else []))
    if largest is None:
        raise ValueError(f"{path} has no clock-to-output arc")
    return unit.group(1), largest, arcs


class Report:
    def __init__(self):
        self.items = []

    def item(self, name, passed, reason):
        self.items.append((name, passed, reason))
        print(("PASS " if passed else "FAIL ") + name + ": " + reason)

    def guard(self, name, action):
        try:
            action()
        except (OSError, ValueError, KeyError, struct.error, tomllib.TOMLDecodeError) as error:
            self.item(name, False, f"could not be judged: {error}")


class Views:
    def __init__(self, views, top_flow, signoff, root, variant=VARIANT):
        self.views = views
        self.results = os.path.join(top_flow, "results", PLATFORM, TOP, variant)
        self.logs = os.path.join(top_flow, "logs", PLATFORM, TOP, variant)
        self.objects = os.path.join(top_flow, "objects", PLATFORM, TOP, variant)
        # a variant that changes the routed layout in metal reads its LEFs with the base layout
        self.lef_logs = [self.logs] + ([os.path.join(top_flow, "logs", PLATFORM, TOP, VARIANT)] if variant != VARIANT else [])
        self.signoff = signoff
        self.root = root
        self.report = Report()
        self.top_gds = None
        self.released = {}

    def view(self, level, suffix):
        return os.path.join(self.views, level, level + suffix)

    def same_file(self, name, path, released, read_at=None):
        if not os.path.isfile(path):
            self.report.item(name, False, f"{path} is missing")
            return
        if not os.path.isfile(released):
            self.report.item(name, False, f"the released {released} is missing")
            return
        if read_at is not None and os.path.getmtime(path) > read_at[1]:
            self.report.item(name, False, f"{path} was written after {read_at[0]} read it")
            return
        if file_digest(path) == file_digest(released):
            self.report.item(name, True, f"{path} equals {released}")
        elif released.endswith(".lef"):
            self.report.item(name, False, f"{path} ({lef_summary(path)}) differs from {released} ({lef_summary(released)})")
        else:
            self.report.item(name, False, f"{path} differs from {released}")

    def layout_logs(self):
        # the numbered logs are the layout's own steps, the others later sessions on its results
        logs = sorted(glob.glob(os.path.join(self.logs, "[0-9]*.log")))
        if not logs:
            raise ValueError(f"no logs of the layout's steps in {self.logs}")
        return logs

    def logged_lefs(self):
        reads = {}
        logs = [log for folder in self.lef_logs for log in sorted(glob.glob(os.path.join(folder, "[0-9]*.log")))]
        if not logs:
            raise ValueError(f"no logs of the layout's steps in {', '.join(self.lef_logs)}")
        for log in logs:
            for line in open(log, errors="replace"):
                match = re.search(r"LEF file: (\S+?),", line)
                if match:
                    reads.setdefault(os.path.realpath(match.group(1)), []).append((log, os.path.getmtime(log)))
        return reads

    def merged_files(self):
        log = os.path.join(self.logs, "6_1_merge.log")
        files = [line.strip() for line in open(log, errors="replace")
                 if line.startswith("\t") and line.strip().endswith((".gds", ".oas"))]
        if not files:
            raise ValueError(f"{log} lists no merged files")
        return log, files

    def merge_lefs(self):
        technology = os.path.join(self.objects, "klayout.lyt")
        text = open(technology, errors="replace").read()
        return [os.path.normpath(os.path.join(self.results, path)) for path in re.findall(r"<lef-files>([^<]+)</lef-files>", text)]

    def check_layout_lefs(self):
        reads = self.logged_lefs()
        for level in PARTITIONS:
            name = f"{level} LEF read by the top's layout"
            paths = sorted(path for path in reads if re.fullmatch(rf"{level}(_\w+)?\.lef", os.path.basename(path)))
            if len(paths) != 1:
                self.report.item(name, False, f"the top's logs name {len(paths)} LEF files of {level}: {', '.join(paths) or 'none'}")
                continue
            first = min(reads[paths[0]], key=lambda read: read[1])
            self.same_file(name, paths[0], self.view(level, ".lef"), (os.path.basename(first[0]), first[1]))

    def check_layout_libraries(self):
        reads = {}
        for log in self.layout_logs():
            for line in open(log, errors="replace"):
                match = re.match(r"read_liberty -corner (\w+) (\S+)", line)
                if match:
                    path = os.path.realpath(match.group(2))
                    reads.setdefault((match.group(1), path), []).append((log, os.path.getmtime(log)))
        for level in PARTITIONS:
            for corner in ("slow", "fast"):
                name = f"{level} {corner} Liberty read by the top's layout"
                paths = sorted({path for (read_corner, path) in reads if read_corner == corner
                                and re.fullmatch(rf"{level}(_\w+)?_{corner}\.lib", os.path.basename(path))})
                if len(paths) != 1:
                    self.report.item(name, False, f"the top's logs name {len(paths)} {corner} Liberty files of {level}")
                    continue
                first = min(reads[(corner, paths[0])], key=lambda read: read[1])
                self.same_file(name, paths[0], self.view(level, f"_{corner}.lib"), (os.path.basename(first[0]), first[1]))

    def check_merge_inputs(self):
        lefs = self.merge_lefs()
        log, files = self.merged_files()
        read_at = (os.path.basename(log), os.path.getmtime(log))
        for level in PARTITIONS:
            name = f"{level} LEF read by the top's GDS merge"
            paths = [path for path in lefs if re.fullmatch(rf"{level}(_\w+)?\.lef", os.path.basename(path))]
            if len(paths) != 1:
                self.report.item(name, False, f"the merge's technology file names {len(paths)} LEF files of {level}")
            else:
                self.same_file(name, paths[0], self.view(level, ".lef"))
            name = f"{level} GDS read by the top's GDS merge"
            paths = [path for path in files if level in os.path.normpath(path).split(os.sep)]
            if len(paths) != 1:
                self.report.item(name, False, f"{log} lists {len(paths)} files of {level}")
            else:
                self.same_file(name, paths[0], self.view(level, ".gds"), read_at)

    def load_top_gds(self):
        if self.top_gds is None:
            released = self.view(TOP, ".gds")
            self.top_gds = False
            self.same_file("top GDS released as built", os.path.join(self.results, "6_final.gds"), released)
            self.top_gds = Gds(released)
        if not self.top_gds:
            raise ValueError("the top's GDS could not be read")
        return self.top_gds

    def check_structures(self):
        top = self.load_top_gds()
        for level in PARTITIONS:
            name = f"{level} structure in the top's GDS"
            released = Gds(self.view(level, ".gds"))
            self.released[level] = released
            if released.tops() != [level]:
                self.report.item(name, False, f"the released GDS has top structures {released.tops()}, not {level}")
                continue
            if released.units != top.units:
                self.report.item(name, False, "the released GDS and the top's have different units")
                continue
            if level not in top.shapes:
                self.report.item(name, False, f"the top's GDS has no structure {level}")
                continue
            if top.digest(level) == released.digest(level):
                count = len(released.below(level))
                self.report.item(name, True, f"equals the released {level} with its {count - 1} structures below it")
                continue
            differing = sorted(child for child in released.below(level)
                               if child in top.shapes and top.digest(child) != released.digest(child))
            missing = sorted(child for child in released.below(level) if child in released.shapes and child not in top.shapes)
            detail = f"differs from the released {level}"
            if differing:
                detail += f"; differing structures: {', '.join(differing[:6])}"
            if missing:
                detail += f"; not in the top: {', '.join(missing[:6])}"
            self.report.item(name, False, detail)

    def check_instances(self):
        scale, components = def_components(os.path.join(self.results, "6_final.odb.def"))
        name = "slice instances in the top's DEF"
        masters = {instance: components[instance]["master"] for instance in SLICES if instance in components}
        others = sorted(instance for instance, component in components.items()
                        if component["master"] == "ebp_slice" and instance not in SLICES)
        wrong = [f"{instance} is {masters.get(instance, 'missing')}" for instance in SLICES if masters.get(instance) != "ebp_slice"]
        if wrong or others:
            self.report.item(name, False, "; ".join(wrong + [f"{instance} is also an ebp_slice" for instance in others]))
        else:
            self.report.item(name, True, f"{', '.join(SLICES)} are each an ebp_slice, and no other instance is")
        frontends = sorted(instance for instance, component in components.items() if component["master"] == "ebp_frontend")
        self.report.item("front-end instance in the top's DEF", len(frontends) == 1,
                         f"{len(frontends)} instances of ebp_frontend ({', '.join(frontends)})")

        top = self.load_top_gds()
        name = "slice structure in the top's GDS"
        problems = []
        if top.definitions.get("ebp_slice") != 1:
            problems.append(f"ebp_slice is defined {top.definitions.get('ebp_slice', 0)} times")
        copies = sorted(structure for structure in top.shapes
                        if structure != "ebp_slice" and (structure.startswith("ebp_slice")
                                                         or ("ebp_slice" in top.shapes and top.digest(structure) == top.digest("ebp_slice"))))
        if copies:
            problems.append(f"other structures look like the slice: {', '.join(copies)}")
        tops = top.tops()
        if tops != [TOP]:
            problems.append(f"top structures are {tops}")
        references = [element for child, _, element in top.references.get(TOP, []) if child == "ebp_slice"]
        arrays = [element for element in references if element["kind"] == AREF]
        if arrays:
            problems.append(f"{len(arrays)} arrays of ebp_slice")
        if len(references) != 4:
            problems.append(f"{TOP} refers to ebp_slice {len(references)} times, not 4")
        else:
            (width, height), (origin_x, origin_y) = lef_macro(self.view("ebp_slice", ".lef"), "ebp_slice")
            unit = top.metres_per_unit()
            placed = []
            for element in references:
                x, y = element["xy"][:2]
                placed.append((bool(element["strans"] & 0x8000), round(element["angle"]) % 360,
                               round(x * unit * 1e9), round(y * unit * 1e9)))
            expected = []
            for instance in SLICES:
                if components.get(instance, {}).get("place") is None:
                    continue
                x, y, orientation = components[instance]["place"]
                reflected, angle, gds_x, gds_y = gds_placement(x / scale, y / scale, orientation, width, height)
                expected.append((reflected, angle, round((gds_x - origin_x) * 1e3), round((gds_y - origin_y) * 1e3)))
            if sorted(placed) != sorted(expected):
                problems.append(f"the slice references sit at {sorted(placed)}, the DEF places {sorted(expected)} (nm)")
        if problems:
            self.report.item(name, False, "; ".join(problems))
        else:
            self.report.item(name, True, "one ebp_slice structure, referred to four times where the DEF places u_slice_0 to u_slice_3")

        name = "slice instances in the top's netlist"
        found, defined = verilog_instances(self.view(TOP, ".v"), set(SLICES))
        wrong = [f"{instance} is {found.get(instance, 'missing')}" for instance in SLICES if found.get(instance) != "ebp_slice"]
        if "ebp_slice" in defined:
            wrong.append("the netlist defines a module ebp_slice")
        self.report.item(name, not wrong, "; ".join(wrong) or "u_slice_0 to u_slice_3 are each an ebp_slice, left as a block")

    def check_signoff(self):
        with open(self.signoff, "rb") as handle:
            configuration = tomllib.load(handle)
        macros = {macro.get("name"): macro for macro in configuration.get("macro", [])}
        for level in PARTITIONS:
            macro = macros.get(level)
            if macro is None:
                self.report.item(f"{level} in the sign-off configuration", False, f"{self.signoff} has no [[macro]] {level}")
                continue
            for key, suffix in (("lef", ".lef"), ("gds", ".gds")):
                name = f"{level} {key.upper()} named by the sign-off configuration"
                if key not in macro:
                    self.report.item(name, False, f"no {key} under [[macro]] {level}")
                else:
                    self.same_file(name, os.path.join(self.root, macro[key]), self.view(level, suffix))
            libraries = macro.get("lib", {})
            for corner in CORNERS:
                name = f"{level} {corner} Liberty named by the sign-off configuration"
                if corner not in libraries:
                    self.report.item(name, False, f"no {corner} lib under [[macro]] {level}")
                else:
                    self.same_file(name, os.path.join(self.root, libraries[corner]), self.view(level, f"_{corner}.lib"))

    def check_corner_order(self):
        # A view written with several corners loaded takes the slow delays into the fast one,
        # which would hide hold misses one level up; each corner must keep its own delays.
        for level in PARTITIONS + [TOP]:
            name = f"{level} Liberty corners in order"
            found = {corner: clock_to_output(self.view(level, f"_{corner}.lib")) for corner in CORNERS}
            units = {unit for unit, _, _ in found.values()}
            summary = ", ".join(f"{corner} {found[corner][1]:g} ({found[corner][2]} tables)" for corner in CORNERS)
            if len(units) != 1:
                self.report.item(name, False, f"the views differ in time unit ({', '.join(sorted(units))})")
            elif found["slow"][1] > found["typical"][1] > found["fast"][1]:
                self.report.item(name, True, f"largest clock-to-output {summary}, in {units.pop()}")
            else:
                self.report.item(name, False, f"largest clock-to-output is not slow > typical > fast: {summary}")

    def run(self):
        self.report.guard("partition LEF files read by the top's layout", self.check_layout_lefs)
        self.report.guard("partition Liberty read by the top's layout", self.check_layout_libraries)
        self.report.guard("partition files read by the top's GDS merge", self.check_merge_inputs)
        self.report.guard("partition structures in the top's GDS", self.check_structures)
        self.report.guard("slice instances of the top", self.check_instances)
        self.report.guard("Liberty corners in order", self.check_corner_order)
        if self.signoff:
            self.report.guard("partition views named by the sign-off configuration", self.check_signoff)
        failed = [name for name, passed, _ in self.report.items if not passed]
        total = len(self.report.items)
        scope = "" if self.signoff else ", sign-off configuration not compared"
        if failed:
            print(f"FAIL views: {len(failed)} of {total} items failed ({', '.join(failed)}){scope}")
            return 1
        print(f"PASS views: {total} items{scope}")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the released views, one folder a level")
    parser.add_argument("top_flow", help="layout folder of the top (its results, logs and objects)")
    parser.add_argument("--signoff", help="sign-off configuration of the top, whose partition views are compared too")
    parser.add_argument("--root", default=os.getcwd(), help="folder that the sign-off configuration's paths count from")
    parser.add_argument("--variant", default=VARIANT, help="flow variant of the top's layout (eco for release 1.2)")
    arguments = parser.parse_args()
    return Views(arguments.views, arguments.top_flow, arguments.signoff, arguments.root, arguments.variant).run()


if __name__ == "__main__":
    sys.exit(main())
