import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_undrawn.py")
DECK = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "drc", "asap7.lydrc")

RECORD = """# a record as scripts/drc_windows.py writes it
== tiny/seed1
  level tiny, grid 2 x 2, drc pass, drc_violations 0, stock markers 1
  rule M1.S.2 (stock, not judged): 1,1:1
  rule M1.S.3 (stock, not judged): 1,1:1
== union of 1 runs
  never drawn (2): 0,0 1,1
  judged markers: 0 distinct
"""


def tiny_gds(path, gap_um):
    """A 20 x 20 um die (2 x 2 windows) with two parallel M2 wires in window 0,0, gap_um apart,
    and one M2 wire and two M1 squares with stock markers in window 1,1."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
    m2 = layout.layer(20, 0)
    top.shapes(m2).insert(db.DBox(2.0, 4.0, 6.0, 4.054))  # 54 nm wide: the deck's spacing rules skip
    top.shapes(m2).insert(db.DBox(2.0, 4.054 + gap_um, 6.0, 4.108 + gap_um))  # edges of 36 nm or less
    top.shapes(m2).insert(db.DBox(12.0, 14.0, 16.0, 14.054))
    m1 = layout.layer(19, 0)  # two M1 squares 22 nm apart: M1.S.2, a rule that the deck names in
    top.shapes(m1).insert(db.DBox(13.0, 16.0, 13.03, 16.03))  # its description only, and M1.S.3
    top.shapes(m1).insert(db.DBox(13.052, 16.0, 13.082, 16.03))
    layout.write(path)


def run(folder, gap_um, record=RECORD, label="never drawn", stock_records=()):
    gds, rec = os.path.join(folder, "tiny.gds"), os.path.join(folder, "record.txt")
    tiny_gds(gds, gap_um)
    with open(rec, "w") as file:
        file.write(record)
    extra = []
    for number, text in enumerate(stock_records):
        path = os.path.join(folder, f"stock{number}.txt")
        with open(path, "w") as file:
            file.write(text)
        extra += ["--stock-record", path]
    done = subprocess.run([sys.executable, SCRIPT, "--gds", gds, "--record", rec, "--set", label, "--deck", DECK,
                           "--out", os.path.join(folder, "out"), "-j", "2", "--per-chunk", "1", "--timeout", "600",
                           *extra],
                          capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


class DrcUndrawnTest(unittest.TestCase):
    def test_deck_present(self):
        self.assertTrue(os.path.isfile(DECK), f"the kit's deck is missing: {DECK}")

    def test_clean_windows_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054)
            self.assertEqual(code, 0, out)
            self.assertIn("PASS: 2 windows, 0 markers of judged rules", out)
            self.assertRegex(out, r"window 1,1: M1\.S\.2 1, M1\.S\.3 1\n")

    def test_spacing_marker_fails(self):
        # the bad input: two M2 wires 5 nm apart, against the kit's 18 nm
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.005)
            self.assertEqual(code, 1, out)
            self.assertRegex(out, r"FAIL M2\.S\.\S+ in window 0,0")
            self.assertNotIn("in window 1,1", "\n".join(l for l in out.splitlines() if l.startswith("FAIL")))

    def test_relative_paths(self):
        # the deck reads a relative report path from the GDS's folder: the script must not pass one
        with tempfile.TemporaryDirectory() as folder:
            tiny_gds(os.path.join(folder, "tiny.gds"), 0.005)
            with open(os.path.join(folder, "record.txt"), "w") as file:
                file.write(RECORD)
            done = subprocess.run([sys.executable, SCRIPT, "--gds", "tiny.gds", "--record", "record.txt", "--set",
                                   "never drawn", "--deck", DECK, "--out", "out/run", "--per-chunk", "2"],
                                  capture_output=True, text=True, cwd=folder)
            self.assertEqual(done.returncode, 1, done.stdout)
            self.assertRegex(done.stdout, r"FAIL M2\.S\.\S+ in window 0,0")

    def test_record_paths_relative_to_the_checkout(self):
        # absolute inputs inside the working folder, the GDS through its build link
        with tempfile.TemporaryDirectory() as folder:
            checkout, elsewhere = os.path.join(folder, "checkout"), os.path.join(folder, "elsewhere")
            os.makedirs(checkout)
            os.makedirs(elsewhere)
            os.symlink(elsewhere, os.path.join(checkout, "build"))
            gds, rec = os.path.join(elsewhere, "tiny.gds"), os.path.join(checkout, "record.txt")
            tiny_gds(gds, 0.054)
            for path in (rec, os.path.join(checkout, "stock.txt")):
                with open(path, "w") as file:
                    file.write(RECORD)
            done = subprocess.run([sys.executable, SCRIPT, "--gds", gds, "--record", rec, "--set", "never drawn",
                                   "--deck", DECK, "--out", os.path.join(elsewhere, "out"), "--per-chunk", "2",
                                   "--stock-record", os.path.join(checkout, "stock.txt")],
                                  capture_output=True, text=True, cwd=checkout)
            self.assertEqual(done.returncode, 0, done.stdout + done.stderr)
            self.assertIn("GDS build/tiny.gds sha256 ", done.stdout)
            self.assertIn("('never drawn' in record.txt)", done.stdout)
            self.assertIn("of these, from stock.txt alone", done.stdout)
            self.assertNotIn(folder, done.stdout)

    def test_rule_missing_from_the_draw_fails(self):
        # the bad input: the record's draw never met M1.S.3, so it is judged
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054, record=RECORD.replace("  rule M1.S.3 (stock, not judged): 1,1:1\n", ""))
            self.assertEqual(code, 1, out)
            self.assertIn("FAIL M1.S.3 in window 1,1", out)

    def test_stock_record_adds_its_rules(self):
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054, record=RECORD.replace("  rule M1.S.3 (stock, not judged): 1,1:1\n", ""),
                            stock_records=[RECORD])
            self.assertEqual(code, 0, out)
            self.assertRegex(out, r"of these, from \S+stock0\.txt alone: M1\.S\.3\n")

    def test_stock_record_of_another_grid_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054, stock_records=[RECORD.replace("grid 2 x 2", "grid 3 x 2")])
            self.assertEqual(code, 1, out)
            self.assertIn("grid 3 x 2, not that of", out)

    def test_missing_record_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054, label="wanted, never drawn")
            self.assertEqual(code, 1, out)
            self.assertIn("ERROR", out)

    def test_judged_record_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, out = run(folder, 0.054, record=RECORD + "  rule M2.S.1: 0,0:1\n")
            self.assertEqual(code, 1, out)
            self.assertIn("judged markers of ['M2.S.1']", out)

    def test_def_without_taps_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            gds, rec, def_file = (os.path.join(folder, name) for name in ("tiny.gds", "record.txt", "tiny.def"))
            tiny_gds(gds, 0.054)
            with open(rec, "w") as file:
                file.write(RECORD)
            with open(def_file, "w") as file:
                file.write("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
            done = subprocess.run([sys.executable, SCRIPT, "--gds", gds, "--record", rec, "--set", "never drawn",
                                   "--deck", DECK, "--out", os.path.join(folder, "o"), "--def", def_file],
                                  capture_output=True, text=True)
            self.assertEqual(done.returncode, 1, done.stdout)
            self.assertIn("no tap cell placed", done.stdout)

    def test_missing_deck_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            gds = os.path.join(folder, "tiny.gds")
            tiny_gds(gds, 0.054)
            rec = os.path.join(folder, "record.txt")
            with open(rec, "w") as file:
                file.write(RECORD)
            done = subprocess.run([sys.executable, SCRIPT, "--gds", gds, "--record", rec, "--set", "never drawn",
                                   "--deck", os.path.join(folder, "none.lydrc"), "--out", os.path.join(folder, "o")],
                                  capture_output=True, text=True)
            self.assertEqual(done.returncode, 1, done.stdout)
            self.assertIn("no such file", done.stdout)


if __name__ == "__main__":
    unittest.main()
