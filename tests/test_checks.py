import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
OUT = os.path.join(ROOT, "build", "checks", "cases")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def figure(output, name):
    found = re.findall(r"^FIGURE " + name + r" (-?[\d.]+)$", output, flags=re.MULTILINE)
    return float(found[-1]) if found else None


class Latency(unittest.TestCase):

    def test_two_extra_stages_fail(self):
        status, output = run("rtl_check.py", "latency", "--patch", os.path.join(CASES, "latency_two_stages.patch"),
                             "--out", os.path.join(OUT, "latency_two_stages"))
        self.assertEqual(figure(output, "hit_to_count_read_cycles"), 8, output)
        self.assertEqual(status, 1, output)

    def test_one_extra_stage_meets_the_limit(self):
        status, output = run("rtl_check.py", "latency", "--patch", os.path.join(CASES, "latency_station_stage.patch"),
                             "--out", os.path.join(OUT, "latency_station_stage"))
        self.assertEqual(figure(output, "hit_to_count_read_cycles"), 7, output)
        self.assertEqual(status, 0, output)


class ResetUnknowns(unittest.TestCase):

    def test_error_flag_without_reset_fails(self):
        out = os.path.join(OUT, "reset_x_error_flag")
        status, output = run("rtl_check.py", "reset_x", "--patch", os.path.join(CASES, "reset_x_error_flag.patch"),
                             "--out", out)
        self.assertGreater(figure(output, "unknown_control_samples") or 0, 0, output)
        self.assertEqual(status, 1, output)
        with open(os.path.join(out, "sim.log")) as log:
            self.assertIn("u_frontend.sts_error is unknown", log.read())


class ClockGates(unittest.TestCase):

    def test_open_read_gate_fails(self):
        out = os.path.join(OUT, "clock_gate_open")
        status, output = run("rtl_check.py", "clock_gates", "--patch", os.path.join(CASES, "clock_gate_open.patch"),
                             "--out", out)
        self.assertEqual(figure(output, "failing_clock_gates"), 1, output)
        self.assertEqual(status, 1, output)
        with open(os.path.join(out, "sim.log")) as log:
            self.assertIn("u_slice_3.g_subspace[1].u_subspace.u_bank1 rclk: edge while not selected", log.read())

    def test_bank_read_on_other_bank_update_fails(self):
        out = os.path.join(OUT, "bank_read_any_update")
        status, output = run("rtl_check.py", "clock_gates", "--patch", os.path.join(CASES, "bank_read_any_update.patch"),
                             "--out", out)
        self.assertEqual(figure(output, "failing_clock_gates"), 4, output)
        self.assertGreater(figure(output, "unrequested_selects") or 0, 0, output)
        self.assertEqual(figure(output, "extra_edges"), 0, output)
        self.assertEqual(status, 1, output)
        with open(os.path.join(out, "sim.log")) as log:
            self.assertIn("u_slice_0.g_subspace[1].u_subspace.u_bank1 rclk: selected with no drain of it and no update to it",
                          log.read())


class SlvtShare(unittest.TestCase):

    def test_heavy_netlist_fails(self):
        status, output = run("vt_share.py", os.path.join(CASES, "slvt_heavy.v"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL slvt_heavy: SLVT 30.0% of cells, limit 28%", output)


class ScanShift(unittest.TestCase):
    """Chain 2 lacks its end inverter and chain 3 skips a flop."""

    def test_broken_chains_fail(self):
        case = os.path.join(CASES, "scan_bad")
        status, output = run("scan_check.py", "ebp_slice", "--netlist", os.path.join(case, "ebp_slice.v"),
                             "--chains", "ebp_slice=" + os.path.join(case, "scan_chains.tsv"),
                             "--out", os.path.join(OUT, "scan_bad"))
        self.assertEqual(figure(output, "scan_chains_failing"), 2, output)
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"chain 2: .*best fit 3 flops inverted")
        self.assertRegex(output, r"chain 3: .*best fit 2 flops inverted")
        self.assertIn("chain 0: 3 flops", output)


if __name__ == "__main__":
    unittest.main()
