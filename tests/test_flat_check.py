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


class FlatTiming(unittest.TestCase):
    """A slice SPEF that holds one net: the rest would be timed as ideal wires."""

    def test_missing_parasitics_fail(self):
        status, output = run("flat_check.py", "--level", "ebp_slice",
                             "--spef", ".=" + os.path.join(CASES, "flat_bad", "ebp_slice_one_net.spef"),
                             "--out", os.path.join(OUT, "flat_one_net"))
        self.assertGreater(figure(output, "flat_unannotated_nets_func_slow") or 0, 30000, output)
        self.assertEqual(status, 1, output)


if __name__ == "__main__":
    unittest.main()
