import json
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_windows.py")


def window_gds(path, cuts):
    """A clipped window as the sign-off writes it: the 20 x 20 um die boundary and some V1 cuts."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
    for x, y in cuts:
        top.shapes(layout.layer(21, 0)).insert(db.DBox(x, y, x + 0.018, y + 0.018))
    layout.write(path)


def run_folder(folder, cuts=((10.5, 0.5), (19.4, 9.2)), report=True):
    """A finished run that drew 1 of the die's 2 x 2 windows, with one stock marker."""
    os.makedirs(os.path.join(folder, "drc"))
    window_gds(os.path.join(folder, "drc", "window0.gds"), cuts)
    with open(os.path.join(folder, "drc", "violations.txt"), "w") as file:
        file.write("M1.S.2 11.0 1.0 11.1 1.1\n")
    if report:
        drc = {"status": "pass", "items": [{"name": "deck", "status": "pass", "text": "ran 1 rule"}],
               "notes": ["the deck ran on 1 of the die's 4 windows; --seed draws others"]}
        with open(os.path.join(folder, "report.json"), "w") as file:
            json.dump({"name": "tiny", "inputs": {"tiny.gds": "00"}, "checks": {"drc": drc},
                       "figures": {"drc_violations": 0, "drc_stock_markers": 1}}, file)
    return folder


def run_script(*folders):
    return subprocess.run([sys.executable, SCRIPT, *folders], capture_output=True, text=True)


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

    def test_unmappable_window(self):
        # cuts in two windows' interiors: no single window's margin holds them
        result = run_script(self.folder("good"), self.folder("bad", cuts=((5, 5), (15, 15))))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("map to no single window", result.stdout)

    def test_missing_report(self):
        result = run_script(self.folder("killed", report=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("report.json", result.stdout)


if __name__ == "__main__":
    unittest.main()
