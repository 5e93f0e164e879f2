import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CELLS = {
    "NAND2x1_ASAP7_75t_R": ["A", "B"], "NOR2x1_ASAP7_75t_R": ["A", "B"], "INVx1_ASAP7_75t_R": ["A"],
    "AOI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"], "OAI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "XOR2x2_ASAP7_75t_R": ["A", "B"], "BUFx4_ASAP7_75t_R": ["A"], "SDFHx1_ASAP7_75t_R": ["D", "SE", "SI"],
}
CLUSTER = [("nand0", "NAND2x1_ASAP7_75t_R"), ("nand1", "NAND2x1_ASAP7_75t_R"), ("nor0", "NOR2x1_ASAP7_75t_R"),
           ("nor1", "NOR2x1_ASAP7_75t_R"), ("inv0", "INVx1_ASAP7_75t_R"), ("inv1", "INVx1_ASAP7_75t_R"),
           ("aoi", "AOI22x1_ASAP7_75t_R"), ("oai", "OAI22x1_ASAP7_75t_R"), ("xor", "XOR2x2_ASAP7_75t_R"),
           ("buf", "BUFx4_ASAP7_75t_R"), ("flop0", "SDFHx1_ASAP7_75t_R"), ("flop1", "SDFHx1_ASAP7_75t_R")]


def write_case(folder, register_x=20.0, drop=None, output_net=False, foreign_tie=False, extra_cells=0,
               extra_spare=False, open_input=False, wrong_polarity=False, tie_load=False, clock_net="core_clk"):
    lef = os.path.join(folder, "cells.lef")
    with open(lef, "w") as handle:
        for master in list(CELLS) + ["TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"]:
            handle.write(f"MACRO {master}\n  SIZE 0.5 BY 0.27 ;\nEND {master}\n")
    components = []
    nets = {"spare_0_low": [("spare_0_tie_low", "L")], "spare_0_high": [("spare_0_tie_high", "H")],
            "core_clk": [("PIN", "core_clk"), ("reg0", "CLK")], "other_low": [("other_tie", "L")],
            "data": [("reg0", "QN")]}
    components.append(("spare_0_tie_low", "TIELOx1_ASAP7_75t_R", 10.0))
    components.append(("spare_0_tie_high", "TIEHIx1_ASAP7_75t_R", 10.5))
    components.append(("other_tie", "TIELOx1_ASAP7_75t_R", 60.0))
    for index, (suffix, master) in enumerate(CLUSTER):
        name = f"spare_0_{suffix}"
        if name == drop:
            continue
        components.append((name, master, 11.0 + 0.5 * index))
        tie = "spare_0_high" if suffix.startswith(("nor", "oai")) else "spare_0_low"
        if foreign_tie and suffix == "nand0":
            tie = "other_low"
        if wrong_polarity and suffix == "oai":
            tie = "spare_0_low"
        for pin in CELLS[master]:
            if open_input and suffix == "aoi" and pin == "B2":
                continue
            nets[tie].append((name, pin))
        if master.startswith("SDFH"):
            nets.setdefault(clock_net, []).append((name, "CLK"))
        if output_net and suffix == "xor":
            nets["used"] = [(name, "Y"), ("reg0", "D")]
    if extra_spare:
        components.append(("spare_0_nand2", "NAND2x1_ASAP7_75t_R", 17.0))
        nets["spare_0_low"] += [("spare_0_nand2", "A"), ("spare_0_nand2", "B")]
    if tie_load:
        nets["spare_0_low"].append(("reg0", "SE"))
    components.append(("reg0", "SDFHx1_ASAP7_75t_R", register_x))
    for index in range(extra_cells):
        components.append((f"cell{index}", "INVx2_ASAP7_75t_R", 30.0))
    design = os.path.join(folder, "level.def")
    with open(design, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN level ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 200000 20000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x in components:
            handle.write(f"    - {name} {master} + PLACED ( {int(x * 1000)} 10000 ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, pins in nets.items():
            handle.write(f"    - {net} " + " ".join(f"( {a} {b} )" for a, b in pins) + " + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    return design, lef


class SpareCheck(unittest.TestCase):
    def run_check(self, used=None, **case):
        with tempfile.TemporaryDirectory() as folder:
            design, lef = write_case(folder, **case)
            environment = dict(os.environ, FLOW_HOME=folder)
            return subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "spare_check.py"), "--level", "test",
                 "--def", design, "--lef", lef] + (["--used", used] if used else []),
                capture_output=True, text=True, env=environment)

    def test_good_cluster_passes(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS spares_test", result.stdout)

    def test_far_register_fails(self):
        result = self.run_check(register_x=60.0)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("register reg0 is", result.stdout)

    def test_missing_cell_fails(self):
        result = self.run_check(drop="spare_0_aoi")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("0 aoi cells, expected 1", result.stdout)

    def test_connected_output_fails(self):
        result = self.run_check(output_net=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("output spare_0_xor/Y is connected", result.stdout)

    def test_foreign_tie_fails(self):
        result = self.run_check(foreign_tie=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("spare_0_nand0/A is not tied by the cluster's tie cells", result.stdout)

    def test_extra_cell_fails(self):
        result = self.run_check(extra_spare=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("3 nand cells, expected 2", result.stdout)

    def test_open_input_fails(self):
        result = self.run_check(open_input=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("input spare_0_aoi/B2 is open", result.stdout)

    def test_wrong_polarity_fails(self):
        result = self.run_check(wrong_polarity=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("spare_0_oai/A1 is tied by spare_0_tie_low, expected its tie_high", result.stdout)

    def test_tie_net_load_fails(self):
        result = self.run_check(tie_load=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("also drives reg0/SE", result.stdout)

    def test_flop_clock_on_data_fails(self):
        result = self.run_check(clock_net="data")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("spare_0_flop0/CLK is on data, not a clock", result.stdout)

    def test_listed_use_passes(self):
        result = self.run_check(used="spare_0_xor", output_net=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("1 spare cells in use: spare_0_xor", result.stdout)
        self.assertIn("xor cells left 0", result.stdout)

    def test_listed_tie_in_use_passes(self):
        result = self.run_check(used="spare_0_tie_low", tie_load=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_listed_but_unused_fails(self):
        result = self.run_check(used="spare_0_xor")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("spare_0_xor is listed as used but its output is open", result.stdout)

    def test_listed_tie_without_load_fails(self):
        result = self.run_check(used="spare_0_tie_low")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("spare_0_tie_low is listed as used but ties no logic", result.stdout)

    def test_listed_name_that_is_no_spare_fails(self):
        result = self.run_check(used="reg0")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("reg0 is listed as used but is no spare cell", result.stdout)

    def test_small_share_fails(self):
        result = self.run_check(extra_cells=1000)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("under 1.0%", result.stdout)


if __name__ == "__main__":
    unittest.main()
