import json
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_windows.py")


def window_gds(path, cuts, size=20):
    """A clipped window as the sign-off writes it: the size x size um die boundary and some V1 cuts."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, size, size))
    for x, y in cuts:
        top.shapes(layout.layer(21, 0)).insert(db.DBox(x, y, x + 0.018, y + 0.018))
    layout.write(path)


def run_folder(folder, cuts=((10.5, 0.5), (19.4, 9.2)), report=True, size=20):
    """A finished run that drew 1 of the die's windows (2 x 2 at 20 um), with one stock marker."""
    os.makedirs(os.path.join(folder, "drc"))
    window_gds(os.path.join(folder, "drc", "window0.gds"), cuts, size)
    with open(os.path.join(folder, "drc", "violations.txt"), "w") as file:
        file.write("M1.S.2 11.0 1.0 11.1 1.1\n")
    if report:
        drc = {"status": "pass", "items": [{"name": "deck", "status": "pass", "text": "ran 1 rule"}],
               "notes": [f"the deck ran on 1 of the die's {(size // 10) ** 2} windows; --seed draws others"]}
        with open(os.path.join(folder, "report.json"), "w") as file:
            json.dump({"name": "tiny", "inputs": {"tiny.gds": "00"}, "checks": {"drc": drc},
                       "figures": {"drc_violations": 0, "drc_stock_markers": 1}}, file)
    return folder


def run_script(*folders, cwd=None):
    return subprocess.run([sys.executable, SCRIPT, *folders], capture_output=True, text=True, cwd=cwd)


def top_files(folder, die=40000):
    """A top's DEF on a 40 x 40 um die placing one 38 x 38 um partition at (1, 1), and the partition's LEF."""
    def_path, lef_path = os.path.join(folder, "top.def"), os.path.join(folder, "part.lef")
    with open(def_path, "w") as file:
        file.write(f"VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die} {die} ) ;\n"
                   "COMPONENTS 3 ;\n    - u_part part + FIXED ( 1000 1000 ) N ;\n"
                   "    - u_fill FILLERxp5 + PLACED ( 500 500 ) N ;\n"
                   "    - u_nand NAND2xp33 + PLACED ( 39500 39500 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    with open(lef_path, "w") as file:
        file.write("MACRO part\n  CLASS BLOCK ;\n  SIZE 38 BY 38 ;\nEND part\n")
    return ["--def", def_path, "--lef", lef_path]


class DrcWindows(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.addCleanup(self.temp.cleanup)

    def folder(self, name, **kwargs):
        return run_folder(os.path.join(self.temp.name, name), **kwargs)

    def test_good_folder(self):
        result = run_script(self.folder("good"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("w0=1,0", result.stdout)
        self.assertIn("drawn 1 of 4 windows", result.stdout)
        self.assertIn("never drawn (3): 0,0 0,1 1,1", result.stdout)

    def test_paths_relative_to_the_checkout(self):
        # a run folder named by its absolute path, in the checkout and through its build link
        checkout, elsewhere = (os.path.join(self.temp.name, name) for name in ("checkout", "elsewhere"))
        os.makedirs(checkout)
        os.makedirs(os.path.join(elsewhere, "signoff"))
        os.symlink(elsewhere, os.path.join(checkout, "build"))
        inside = run_folder(os.path.join(checkout, "runs", "good"))
        linked = run_folder(os.path.join(elsewhere, "signoff", "tiny"))
        result = run_script(inside, linked, cwd=checkout)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("== runs/good\n", result.stdout)
        self.assertIn("== build/signoff/tiny\n", result.stdout)
        self.assertNotIn(self.temp.name, result.stdout)

    def test_unmappable_window(self):
        # cuts in two windows' interiors: no single window's margin holds them
        result = run_script(self.folder("good"), self.folder("bad", cuts=((5, 5), (15, 15))))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("map to no single window", result.stdout)

    def test_missing_report(self):
        result = run_script(self.folder("killed", report=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("report.json", result.stdout)

    def test_top_split(self):
        # window (1,1) lies inside the partition; the 12 windows of the outer ring are wanted
        folder = self.folder("top", cuts=((10.5, 10.5), (19.4, 19.2)), size=40)
        result = run_script(*top_files(self.temp.name), folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("wanted (the top's own area and the partitions' edges): drawn 0 of 12", result.stdout)
        self.assertIn("interior of u_part (part): drawn 1 of 4", result.stdout)
        # the filler in window (0,0) is not logic, the NAND in window (3,3) is
        self.assertIn("none in 11, 1 to 9 in 1, 10 or more in 0", result.stdout)
        self.assertIn(" 0,0:0 ", result.stdout)
        self.assertIn(" 3,3:1", result.stdout)

    def test_cover(self):
        # window (0,0) lies 9 x 9 um under the block, window (1,2) wholly
        folder = self.folder("top", cuts=((10.5, 10.5), (19.4, 19.2)), size=40)
        result = run_script("--cover", *top_files(self.temp.name), folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(" 0,0:81% ", result.stdout)
        self.assertIn(" 1,2:100% ", result.stdout)
        self.assertNotIn(" 1,1:", result.stdout.split("never drawn, share:")[1])

    def test_top_other_die(self):
        # a DEF whose die is not the windows' die
        folder = self.folder("top", cuts=((10.5, 10.5), (19.4, 19.2)), size=40)
        result = run_script(*top_files(self.temp.name, die=50000), folder)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is not the windows' die", result.stdout)


if __name__ == "__main__":
    unittest.main()
