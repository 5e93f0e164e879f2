import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")


class BadFloorplan(unittest.TestCase):
    """A slice with a macro turned the wrong way, the clock on the south edge, no chains and M7 routing."""

    def test_every_fault_is_reported(self):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "ebp_slice",
             "--def", os.path.join(CASE, "ebp_slice.def"), "--config", os.path.join(CASE, "config.mk")],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for fault in ("MAX_ROUTING_LAYER is M7",
                      "pin core_clk is on the south edge",
                      "clock pin core_clk is not at the north-east corner",
                      "a fakeram_256x64 is R0, not MY",
                      "macro pins stand in 2 columns, expected 4",
                      "utilization 5.6% is not within 2 points of 52%",
                      "scan chain 0 does not run from scan_in[0] to scan_out[0]",
                      "1 scan flops are on no chain"):
            self.assertIn(fault, result.stdout)


if __name__ == "__main__":
    unittest.main()
