import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
HOLD = "HB1xp67_ASAP7_75t_R"


def write_case(folder, end_x=None, broken=False, hold=False):
    """A slice-sized die, 4 chains of 3 flops each running south from ports on the north edge;
    end_x moves chain 2's last flop along the edge, broken drives a flop's SI from a NAND gate."""
    die = 100000
    components = []
    nets = []
    pins = []
    for chain in range(4):
        port_x = 50000 + 1000 * chain
        pins.append((f"scan_in[{chain}]", "INPUT", port_x, die))
        pins.append((f"scan_out[{chain}]", "OUTPUT", port_x + 500, die))
        flops = [f"c{chain}_f{index}" for index in range(3)]
        points = [(port_x, die - 2000), (port_x, die - 8000), (port_x + 500, die - 3000)]
        if chain == 2 and end_x is not None:
            points[2] = (end_x, die - 3000)
        for flop, (x, y) in zip(flops, points):
            components.append((flop, FLOP, x, y))
        source = ("PIN", f"scan_in[{chain}]")
        for index, flop in enumerate(flops):
            if hold and chain == 1 and index == 1:
                components.append(("hold1", HOLD, port_x, die - 5000))
                nets.append((f"n{chain}_{index}h", [source, ("hold1", "A")]))
                source = ("hold1", "Y")
            if broken and chain == 3 and index == 1:
                components.append(("logic1", "NAND2xp33_ASAP7_75t_R", port_x, die - 5000))
                nets.append((f"n{chain}_{index}l", [source, ("logic1", "A")]))
                source = ("logic1", "Y")
            nets.append((f"n{chain}_{index}", [source, (flop, "SI")]))
            source = (flop, "QN")
        components.append((f"end{chain}", BUFFER, port_x + 500, die - 1000))
        nets.append((f"n{chain}_end", [source, (f"end{chain}", "A")]))
        nets.append((f"scan_out[{chain}]", [(f"end{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]))
    lines = ["VERSION 5.8 ;", "DESIGN ebp_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die} {die} ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M5 ( -12 -42 ) ( 12 42 )", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, conns in nets:
        text = " ".join(f"( {inst} {pin} )" for inst, pin in conns)
        lines.append(f"    - {name} {text} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path = os.path.join(folder, "case.def")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(def_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scan_order_check.py"),
                             "--level", "ebp_slice", "--def", def_path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def figure(output, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", output, re.M)
    return float(match.group(1)) if match else None


class ScanOrderCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_near_ends_pass(self):
        status, output = run(write_case(self.folder.name, hold=True))
        self.assertEqual(status, 0, output)
        self.assertIn("PASS scan_order_ebp_slice", output)
        self.assertEqual(figure(output, "scan_hold_cells"), 1, output)
        self.assertEqual(figure(output, "scan_reach_um"), 3.0, output)

    def test_far_end_fails(self):
        # chain 2's port is at x = 52 um; its last flop 25 um along the edge is 28 um from scan_out[2]
        status, output = run(write_case(self.folder.name, end_x=77500))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL scan_order_ebp_slice", output)
        self.assertIn("chain 2 ends 28.0 um from its port", output)

    def test_logic_on_a_shift_path_fails(self):
        status, output = run(write_case(self.folder.name, broken=True))
        self.assertEqual(status, 1, output)
        self.assertIn("cannot run", output)


if __name__ == "__main__":
    unittest.main()
