import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RECORD = """== run
  level ebp_top, grid 4 x 2, drc pass, drc_violations 0, stock markers 3
  drawn: w0=0,0 w1=3,1
  rule M1.S.2 (stock, not judged): 0,0:3
"""


def write_def(folder, routed=True):
    route = "+ ROUTED M2 ( 1000 1000 ) ( 25000 * ) M2_M1_via NEW M3 ( 25000 1000 ) ( * 15000 )" if routed else ""
    path = os.path.join(folder, "eco.def")
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 40000 20000 ) ;\n")
        handle.write("NETS 2 ;\n")
        handle.write(f"    - eco_a ( u1 Y ) ( u2 A ) + USE SIGNAL\n      {route} ;\n")
        handle.write("    - other ( u3 Y ) ( u4 A ) + USE SIGNAL\n      + ROUTED M2 ( 35000 15000 ) ( 39000 * ) ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    return path


class EcoWindows(unittest.TestCase):
    def run_script(self, routed=True, nets="nets touched (1): eco_a\n"):
        with tempfile.TemporaryDirectory() as folder:
            record = os.path.join(folder, "record.txt")
            with open(record, "w") as handle:
                handle.write(RECORD)
            eco = os.path.join(folder, "6_0_eco.txt")
            with open(eco, "w") as handle:
                handle.write(nets)
            return subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "eco_windows.py"), record,
                 "--def", write_def(folder, routed), "--eco-record", eco], capture_output=True, text=True)

    def test_windows_of_the_rerouted_wires(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("  rerouted (4): 0,0 1,0 2,0 2,1", result.stdout)
        self.assertIn("  rerouted, drawn (1): 0,0", result.stdout)
        self.assertIn("  rerouted, never drawn (3): 1,0 2,0 2,1", result.stdout)

    def test_net_without_wires_fails(self):
        result = self.run_script(routed=False)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no routed wire on eco_a", result.stderr)

    def test_unreadable_net_list_fails(self):
        result = self.run_script(nets="nets touched (2): eco_a\n")
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
