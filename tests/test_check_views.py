import os
import shutil
import struct
import subprocess
import sys
import tempfile
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
CORNERS = ["slow", "typical", "fast"]
# largest clock-to-output delay of each corner's view, in ns
DELAYS = {"slow": 0.16, "typical": 0.11, "fast": 0.08}

SLICE_SIZE = (10000, 8000)
FRONTEND_SIZE = (12000, 18000)
SLICES = {
    "u_slice_0": (20000, 1000, "N"),
    "u_slice_1": (32000, 1000, "FN"),
    "u_slice_2": (20000, 11000, "FS"),
    "u_slice_3": (32000, 11000, "S"),
}


def real8(value):
    if value == 0:
        return bytes(8)
    sign = 0x80 if value < 0 else 0
    value = abs(value)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([sign | exponent]) + int(round(value * (1 << 56))).to_bytes(7, "big")


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def boundary(layer, points):
    closed = list(points) + [points[0]]
    return (record(0x0800) + record(0x0D02, struct.pack(">h", layer)) + record(0x0E02, struct.pack(">h", 0))
            + record(0x1003, struct.pack(f">{2 * len(closed)}i", *[value for point in closed for value in point]))
            + record(0x1100))


def reference(name, x, y, reflected=False, angle=0):
    data = record(0x0A00) + record(0x1206, text(name))
    if reflected or angle:
        data += record(0x1A01, struct.pack(">H", 0x8000 if reflected else 0))
        data += record(0x1C05, real8(angle))
    return data + record(0x1003, struct.pack(">2i", x, y)) + record(0x1100)


def write_gds(path, structures):
    data = record(0x0002, struct.pack(">h", 600)) + record(0x0102, bytes(24)) + record(0x0206, text("views"))
    data += record(0x0305, real8(0.001) + real8(1e-9))
    for name, elements in structures:
        data += record(0x0502, bytes(24)) + record(0x0606, text(name)) + b"".join(elements) + record(0x0700)
    data += record(0x0400)
    with open(path, "wb") as handle:
        handle.write(data)


def cell_shapes():
    return [boundary(1, [(0, 0), (200, 0), (200, 300), (0, 300)])]


def slice_structures(shift=0, rotate=0):
    outline = [(100 + shift, 100), (9900, 100), (9900, 7900), (100 + shift, 7900)]
    outline = outline[rotate:] + outline[:rotate]
    return [("INVx1", cell_shapes()),
            ("ebp_slice", [boundary(2, outline), reference("INVx1", 500, 500), reference("fakeram_256x64", 2000, 1000)])]


def frontend_structures():
    return [("INVx1", cell_shapes()),
            ("ebp_frontend", [boundary(3, [(0, 0), (12000, 0), (12000, 18000), (0, 18000)]), reference("INVx1", 700, 900)])]


def top_structures(slice_target="ebp_slice", rotate=1, turn_last=False):
    placements = {"N": (False, 0, 0, 0), "FN": (True, 180, SLICE_SIZE[0], 0),
                  "FS": (True, 0, 0, SLICE_SIZE[1]), "S": (False, 180, SLICE_SIZE[0], SLICE_SIZE[1])}
    references = [reference("ebp_frontend", 1000, 1000)]
    for instance, (x, y, orientation) in SLICES.items():
        reflected, angle, dx, dy = placements[orientation]
        target = slice_target if instance == "u_slice_3" else "ebp_slice"
        if turn_last and instance == "u_slice_3":
            angle = 0
        references.append(reference(target, x + dx, y + dy, reflected, angle))
    # the merge adds each copy of a library cell into the one structure
    library = ("INVx1", cell_shapes() + cell_shapes())
    structures = [library, slice_structures(rotate=rotate)[1], frontend_structures()[1],
                  ("ebp_top", [boundary(4, [(0, 0), (50000, 0), (50000, 21000), (0, 21000)])] + references)]
    if slice_target != "ebp_slice":
        structures.append((slice_target, slice_structures(rotate=rotate)[1][1]))
    return structures


def lef(name, size):
    return (f"VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n\nMACRO {name}\n  FOREIGN {name} 0 0 ;\n"
            f"  CLASS BLOCK ;\n  SIZE {size[0] / 1000:g} BY {size[1] / 1000:g} ;\n  PIN core_clk\n    DIRECTION INPUT ;\n"
            f"    PORT\n      LAYER M4 ;\n        RECT 0 1 0.024 1.2 ;\n    END\n  END core_clk\nEND {name}\n\nEND LIBRARY\n")


def liberty(level, corner, delay=None, unit="1ns"):
    delay = DELAYS[corner] if delay is None else delay
    values = f'"{delay * 0.5:.4f}, {delay:.4f}", \\\n          "{delay * 0.6:.4f}, {delay * 0.9:.4f}"'
    return (f"library ({level}_{corner}) {{\n  /* written for {corner} */\n  time_unit : \"{unit}\";\n"
            f"  cell (\"{level}\") {{\n    pin (\"core_clk\") {{ direction : input; clock : true; }}\n"
            f"    pin (\"result\") {{\n      direction : output;\n"
            f"      timing () {{\n        related_pin : \"core_clk\";\n        timing_type : setup_rising;\n"
            f"        rise_constraint (scalar) {{ values (\"{delay * 3:.4f}\"); }}\n      }}\n"
            f"      timing () {{\n        related_pin : \"core_clk\";\n        timing_type : rising_edge;\n"
            f"        cell_rise (delay_template) {{\n          index_1 (\"0.01, 0.1\");\n          values ({values});\n        }}\n"
            f"        cell_fall (delay_template) {{\n          values ({values});\n        }}\n      }}\n    }}\n  }}\n}}\n")


def top_def(masters=None):
    masters = masters or {}
    lines = ["VERSION 5.8 ;", "DESIGN ebp_top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 50000 21000 ) ;",
             "COMPONENTS 6 ;", "    - u_frontend ebp_frontend + FIXED ( 1000 1000 ) N ;"]
    for instance, (x, y, orientation) in SLICES.items():
        lines.append(f"    - {instance} {masters.get(instance, 'ebp_slice')} + FIXED ( {x} {y} ) {orientation} ;")
    lines += ["    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 100 100 ) N ;", "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def netlist():
    lines = ["module ebp_top (core_clk);", " input core_clk;", " ebp_frontend u_frontend (.core_clk(core_clk));"]
    lines += [f" ebp_slice {instance} (.core_clk(core_clk));" for instance in SLICES]
    return "\n".join(lines + ["endmodule"]) + "\n"


class Views(unittest.TestCase):
    """A top and its partitions, with released views that match, and copies that are each wrong in one way."""

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.build = os.path.join(self.folder, "build")
        self.views = os.path.join(self.build, "views")
        self.top_flow = os.path.join(self.build, "ebp_top", "flow")
        self.results = os.path.join(self.top_flow, "results", "asap7", "ebp_top", "base")
        self.logs = os.path.join(self.top_flow, "logs", "asap7", "ebp_top", "base")
        objects = os.path.join(self.top_flow, "objects", "asap7", "ebp_top", "base")
        for path in (self.results, self.logs, objects):
            os.makedirs(path)
        earlier = time.time() - 100

        partitions = {"ebp_slice": (SLICE_SIZE, slice_structures()), "ebp_frontend": (FRONTEND_SIZE, frontend_structures())}
        self.partition_results = {}
        for level, (size, structures) in partitions.items():
            results = os.path.join(self.build, level, "flow", "results", "asap7", level, "base")
            released = os.path.join(self.views, level)
            os.makedirs(results)
            os.makedirs(released)
            self.partition_results[level] = results
            write_gds(os.path.join(results, "6_final.gds"), structures)
            self.write(os.path.join(results, f"{level}.lef"), lef(level, size))
            for corner in CORNERS:
                self.write(os.path.join(results, f"{level}_{corner}.lib"), liberty(level, corner))
            for name in os.listdir(results):
                os.utime(os.path.join(results, name), (earlier, earlier))
            shutil.copy(os.path.join(results, "6_final.gds"), os.path.join(released, f"{level}.gds"))
            for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
                shutil.copy(os.path.join(results, name), os.path.join(released, name))

        write_gds(os.path.join(self.results, "6_final.gds"), top_structures())
        self.write(os.path.join(self.results, "6_final.odb.def"), top_def())
        os.makedirs(os.path.join(self.views, "ebp_top"))
        shutil.copy(os.path.join(self.results, "6_final.gds"), os.path.join(self.views, "ebp_top", "ebp_top.gds"))
        self.write(os.path.join(self.views, "ebp_top", "ebp_top.v"), netlist())
        for corner in CORNERS:
            self.write(os.path.join(self.views, "ebp_top", f"ebp_top_{corner}.lib"), liberty("ebp_top", corner, delay=2 * DELAYS[corner]))

        self.write_logs({level: os.path.join(results, f"{level}.lef") for level, results in self.partition_results.items()})
        self.write(os.path.join(self.logs, "6_1_merge.log"), "KLayout\n\t/kit/cells.gds\n" + "".join(
            f"\t{os.path.join(results, '6_final.gds')}\n" for results in self.partition_results.values()))
        self.write(os.path.join(objects, "klayout.lyt"), "<technology>\n" + "".join(
            f" <lef-files>{os.path.relpath(os.path.join(results, level + '.lef'), self.results)}</lef-files>\n"
            for level, results in self.partition_results.items()) + "</technology>\n")

        macros = ""
        for level, results in self.partition_results.items():
            relative = os.path.relpath(results, self.folder)
            libraries = ", ".join(f'{corner} = "{relative}/{level}_{corner}.lib"' for corner in CORNERS)
            macros += f'[[macro]]\nname = "{level}"\nlef = "{relative}/{level}.lef"\ngds = "{relative}/6_final.gds"\nlib = {{ {libraries} }}\n\n'
        self.signoff = os.path.join(self.folder, "ebp_top.toml")
        self.write(self.signoff, 'design = "designs/ebp_top.json"\n\n' + macros)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, path, content):
        with open(path, "w") as handle:
            handle.write(content)

    def write_logs(self, lefs):
        lines = [f"[INFO ODB-0227] LEF file: {path}, created 1 library cells\n" for path in lefs.values()]
        for level, results in self.partition_results.items():
            lines += [f"read_liberty -corner {corner} {os.path.join(results, f'{level}_{corner}.lib')}\n" for corner in ("slow", "fast")]
        self.write(os.path.join(self.logs, "1_synth.log"), "".join(lines))

    def run_check(self):
        result = subprocess.run([sys.executable, CHECK, self.views, self.top_flow, "--signoff", self.signoff, "--root", self.folder],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, *items):
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertTrue(output.splitlines()[-1].startswith("FAIL views:"), output)
        for item in items:
            self.assertIn("FAIL " + item, output)
        return output

    def test_matching_views_pass(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertTrue(output.splitlines()[-1].startswith("PASS views: 30 items"), output)

    def test_mismatched_slice_gds(self):
        write_gds(os.path.join(self.views, "ebp_slice", "ebp_slice.gds"), slice_structures(shift=4))
        self.assert_fails("ebp_slice GDS read by the top's GDS merge", "ebp_slice structure in the top's GDS",
                          "ebp_slice GDS named by the sign-off configuration")

    def test_released_gds_written_again_passes_the_structure(self):
        write_gds(os.path.join(self.views, "ebp_slice", "ebp_slice.gds"), slice_structures(rotate=2))
        output = self.assert_fails("ebp_slice GDS read by the top's GDS merge")
        self.assertIn("PASS ebp_slice structure in the top's GDS", output)

    def test_mismatched_frontend_lef(self):
        self.write(os.path.join(self.views, "ebp_frontend", "ebp_frontend.lef"), lef("ebp_frontend", (12000, 18500)))
        self.assert_fails("ebp_frontend LEF read by the top's layout", "ebp_frontend LEF read by the top's GDS merge",
                          "ebp_frontend LEF named by the sign-off configuration")

    def test_mismatched_liberty(self):
        self.write(os.path.join(self.views, "ebp_slice", "ebp_slice_fast.lib"), "library (ebp_slice_fast) { time_unit : 1ps; }\n")
        self.assert_fails("ebp_slice fast Liberty read by the top's layout", "ebp_slice fast Liberty named by the sign-off configuration")

    def test_fast_view_with_slow_delays(self):
        # the released fast view and the file that the top read are the same, so only the order tells
        for folder in (self.partition_results["ebp_slice"], os.path.join(self.views, "ebp_slice")):
            self.write(os.path.join(folder, "ebp_slice_fast.lib"), liberty("ebp_slice", "fast", delay=DELAYS["slow"]))
        output = self.assert_fails("ebp_slice Liberty corners in order")
        self.assertIn("PASS ebp_frontend Liberty corners in order", output)
        self.assertIn("not slow > typical > fast", output)

    def test_view_in_other_time_unit(self):
        for folder in (self.partition_results["ebp_frontend"], os.path.join(self.views, "ebp_frontend")):
            self.write(os.path.join(folder, "ebp_frontend_typical.lib"), liberty("ebp_frontend", "typical", delay=110, unit="1ps"))
        output = self.assert_fails("ebp_frontend Liberty corners in order")
        self.assertIn("differ in time unit", output)

    def test_view_without_arcs(self):
        for folder in (self.partition_results["ebp_slice"], os.path.join(self.views, "ebp_slice")):
            self.write(os.path.join(folder, "ebp_slice_slow.lib"), 'library (ebp_slice_slow) {\n  time_unit : "1ns";\n}\n')
        output = self.assert_fails("Liberty corners in order")
        self.assertIn("no clock-to-output arc", output)

    def test_top_fast_view_slower_than_typical(self):
        self.write(os.path.join(self.views, "ebp_top", "ebp_top_fast.lib"), liberty("ebp_top", "fast", delay=0.3))
        output = self.assert_fails("ebp_top Liberty corners in order")
        self.assertIn("PASS ebp_slice Liberty corners in order", output)

    def test_top_built_on_early_views(self):
        early = os.path.join(self.partition_results["ebp_slice"], "ebp_slice_place.lef")
        shutil.copy(os.path.join(self.partition_results["ebp_slice"], "ebp_slice.lef"), early)
        self.write(early, lef("ebp_slice", (10000, 8100)))
        os.utime(early, (time.time() - 100, time.time() - 100))
        self.write_logs({"ebp_slice": early, "ebp_frontend": os.path.join(self.partition_results["ebp_frontend"], "ebp_frontend.lef")})
        self.assert_fails("ebp_slice LEF read by the top's layout")

    def test_lef_written_after_the_top_read_it(self):
        path = os.path.join(self.partition_results["ebp_slice"], "ebp_slice.lef")
        later = time.time() + 100
        os.utime(path, (later, later))
        output = self.assert_fails("ebp_slice LEF read by the top's layout")
        self.assertIn("was written after 1_synth.log read it", output)

    def test_slice_copy_in_top(self):
        write_gds(os.path.join(self.views, "ebp_top", "ebp_top.gds"), top_structures(slice_target="ebp_slice_copy"))
        output = self.assert_fails("top GDS released as built", "slice structure in the top's GDS")
        self.assertIn("ebp_slice_copy", output)
        self.assertIn("refers to ebp_slice 3 times", output)

    def test_slice_turned_in_top(self):
        write_gds(os.path.join(self.views, "ebp_top", "ebp_top.gds"), top_structures(turn_last=True))
        output = self.assert_fails("slice structure in the top's GDS")
        self.assertIn("the DEF places", output)

    def test_wrong_master_in_def(self):
        self.write(os.path.join(self.results, "6_final.odb.def"), top_def({"u_slice_2": "ebp_slice_b"}))
        output = self.assert_fails("slice instances in the top's DEF")
        self.assertIn("u_slice_2 is ebp_slice_b", output)

    def test_missing_merge_log(self):
        os.remove(os.path.join(self.logs, "6_1_merge.log"))
        output = self.assert_fails("partition files read by the top's GDS merge")
        self.assertIn("could not be judged", output)


if __name__ == "__main__":
    unittest.main()
