import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

# instance, cell, internal, switching, leakage in watts
INSTANCES = [
    ("upd_valid_q$_SDFF_PPN_", "SDFHx1_ASAP7_75t_R", 20e-6, 2e-6, 1e-9),
    ("g_subspace[0].u_subspace.read_valid$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 20e-6, 2e-6, 1e-9),
    ("u_drain.busy$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 20e-6, 1e-6, 1e-9),
    ("_100_", "AND2x2_ASAP7_75t_R", 1e-6, 3e-6, 2e-9),
    ("_101_", "INVx1_ASAP7_75t_R", 1e-6, 1e-6, 1e-9),
    ("hold1", "BUFx2_ASAP7_75t_R", 1e-6, 1e-6, 1e-9),
    ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R", 10e-6, 15e-6, 1e-9),
    ("g_subspace[0].u_subspace.u_bank0.u_macro", "fakeregfile_128x64", 5.742e-3, 20e-6, 128.9e-6),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
GROUPS = {"upd_valid_q$_SDFF_PPN_": "sequential", "g_subspace[0].u_subspace.read_valid$_SDFF_PP0_": "sequential",
          "u_drain.busy$_SDFF_PP0_": "sequential", "g_subspace[0].u_subspace.u_bank0.u_macro": "sequential",
          "clkbuf_0_core_clk": "clock"}
NETLIST = """module ebp_slice (core_clk,
    upd_valid,
    bank_free);
 input core_clk;
 input upd_valid;
 output [1:0] bank_free;

 wire clknet_0_core_clk;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_R \\upd_valid_q$_SDFF_PPN_  (.CLK(clknet_0_core_clk),
    .D(upd_valid),
    .QN(_1_));
 AND2x2_ASAP7_75t_R _100_ (.A(_1_),
    .B(_3_),
    .Y(_2_));
 BUFx2_ASAP7_75t_R hold1 (.A(_2_),
    .Y(_4_));
 SDFHx1_ASAP7_75t_R \\g_subspace[0].u_subspace.read_valid$_SDFF_PP0_  (.CLK(clknet_0_core_clk),
    .D(_4_),
    .QN(_3_));
 INVx1_ASAP7_75t_R _101_ (.A(_3_),
    .Y(bank_free[0]));
 SDFHx1_ASAP7_75t_R \\u_drain.busy$_SDFF_PP0_  (.CLK(clknet_0_core_clk),
    .D(_1_),
    .QN(bank_free[1]));
 fakeregfile_128x64 \\g_subspace[0].u_subspace.u_bank0.u_macro  (.rclk(clknet_0_core_clk),
    .wclk(clknet_0_core_clk),
    .ren_in(_2_),
    .wen_in(_3_),
    .rdata_out({_5_,
    _6_}));
endmodule
"""
ACTIVITY = {
    "core_clk": (2.13458e9, 0.5),
    "upd_valid": (3.0e6, 0.99),
    "upd_valid_q$_SDFF_PPN_.QN": (3.0e6, 0.01),
    "g_subspace[0].u_subspace.read_valid$_SDFF_PP0_.QN": (3.0e6, 0.02),
    "u_drain.busy$_SDFF_PP0_.QN": (4.0e5, 0.75),
    "g_subspace[0].u_subspace.u_bank0.u_macro.ren_in": (3.0e8, 0.55),
    "g_subspace[0].u_subspace.u_bank0.u_macro.wen_in": (3.0e8, 0.54),
}
LOOP = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


class PowerBreakdownTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.run_folder = os.path.join(self.folder, "run")
        self.figures = self.make_run(self.run_folder, INSTANCES, GROUPS, NETLIST, ACTIVITY)
        self.limits = os.path.join(self.folder, "limits.toml")
        with open(self.limits, "w") as handle:
            handle.write("[power.macro_mw]\nfakeregfile_128x64 = 3.0\n")

    def make_run(self, run_folder, instances, cell_groups, netlist, activity):
        for sub in ("power", "activity", "layout"):
            os.makedirs(os.path.join(run_folder, sub))
        total = sum(internal + switching + leakage for _, _, internal, switching, leakage in instances)
        groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 3e-3}
        lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        for name, cell, internal, switching, leakage in instances:
            power = internal + switching + leakage
            lines.append("\t".join([name, cell] + [repr(value) for value in (internal, switching, leakage, power)]))
            group = "macro" if cell.startswith("fake") else cell_groups.get(name, "combinational")
            groups[group] += power
        self.write("power/instances.tsv", "\n".join(lines) + "\n", run_folder)
        figures = {"power_mw": (total + 3e-3) * 1e3, "workload_ns": 8634.5}
        for group, power in groups.items():
            figures[f"{group}_power_mw"] = power * 1e3
        self.write_report(figures, run_folder)
        log = [f"GROUP {group} {name}" for name, group in cell_groups.items()]
        self.write("power/clocks.log", "\n".join(log + ["CLOCK core_clk 9.37e-10 3", "SCRIPT FINISHED"]) + "\n", run_folder)
        lines = [f'set "::so::activity({tcl_name(name)})" {{{rate:g} {duty:g}}}' for name, (rate, duty) in activity.items()]
        self.write("activity/activity.tcl", "\n".join(lines) + "\n" + LOOP, run_folder)
        self.write("layout/final.v", netlist, run_folder)
        return figures

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text, run_folder=None):
        with open(os.path.join(run_folder or self.run_folder, name), "w") as handle:
            handle.write(text)

    def write_report(self, figures, run_folder=None):
        notes = ["activity is counted from 14150.1 to 22784.6 ns of the run's 23051.6"]
        report = {"figures": figures, "checks": {"power": {"status": "pass", "items": [], "notes": notes}}}
        self.write("report.json", json.dumps(report), run_folder)

    def breakdown(self, *options):
        return subprocess.run([sys.executable, SCRIPT, self.run_folder, "ebp_slice", "--limits", self.limits, *options],
                              capture_output=True, text=True)

    def test_totals_add_up(self):
        result = self.breakdown()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("- total: ", result.stdout)
        self.assertNotIn("FAIL", result.stdout)
        # the AND gate reaches read_valid and the bank's read select, the inverter only a port behind read_valid
        self.assertIn("   * - count pipelines\n     - 1\n     - 0.028\n", result.stdout)
        self.assertIn("other: hold buffers", result.stdout)
        self.assertIn("98.00 %, update valid (read_valid)", result.stdout)
        self.assertIn("25.00 %, drain busy (u_drain.busy)", result.stdout)
        self.assertIn("ren_in 55.00 %, wen_in 54.00 %", result.stdout)
        self.assertIn("3.000", result.stdout)

    def write_layout(self, leave_out=None):
        folder = os.path.join(self.folder, "layout")
        os.makedirs(folder, exist_ok=True)
        full = []
        clock = []
        for name, cell, internal, switching, leakage in INSTANCES:
            if name == leave_out:
                continue
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            full.append({"name": escaped, "internal": internal, "switching": switching, "leakage": leakage,
                         "total": internal + switching + leakage})
            pins = 15e-6 if cell.startswith("SDF") else 5.742e-3 if cell.startswith("fake") else 0.0
            clock.append({"name": escaped, "internal": pins, "switching": 0.0, "leakage": leakage,
                          "total": pins + leakage})
        groups = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
                  for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
        groups["Total"]["total"] = sum(entry["total"] for entry in full)
        for name, data in (("instances.json", full), ("clock_instances.json", clock), ("groups.json", groups)):
            with open(os.path.join(folder, name), "w") as handle:
                json.dump(data, handle)
        return folder

    def test_layout_report_splits_clock_pins(self):
        folder = self.write_layout()
        result = self.breakdown("--layout", folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("   * - clock network\n     - flip-flop clock pins\n     - 0.045\n", result.stdout)
        self.assertIn("   * - sequential\n     - flip-flops, data side\n     - 0.020\n", result.stdout)
        self.assertIn("     - Liberty, clock pins\n     - 5.742\n", result.stdout)
        self.assertIn("- layout tool total, compared only: ", result.stdout)

    def test_layout_report_of_other_instances_fails(self):
        folder = self.write_layout(leave_out="_101_")
        result = self.breakdown("--layout", folder)
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not list the instances", result.stderr)

    def test_totals_that_do_not_add_up_fail(self):
        figures = dict(self.figures, power_mw=self.figures["power_mw"] * 1.01)
        self.write_report(figures)
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)

    def test_missing_activity_fails(self):
        os.remove(os.path.join(self.run_folder, "activity", "activity.tcl"))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing file", result.stderr)

    def test_unparsed_activity_line_fails(self):
        with open(os.path.join(self.run_folder, "activity", "activity.tcl"), "a") as handle:
            handle.write("set_power_activity -global -activity 0.1\n")
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stderr)

    def test_report_without_power_fails(self):
        report = {"figures": {}, "checks": {"power": {"status": "error", "items": [{"text": "no file"}]}}}
        self.write("report.json", json.dumps(report))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds no power_mw", result.stderr)

    # the bank's read clock behind a gate and a tree buffer, as in release 1.3; by its name alone the gate would
    # go to the count pipelines
    def make_gated_run(self):
        gate = "g_subspace[0].u_subspace.u_bank0.u_read_gate.u_icg"
        instances = [row for row in INSTANCES if not row[1].startswith("fake")]
        instances += [("g_subspace[0].u_subspace.u_bank0.u_macro", "fakeregfile_128x64", 2.871e-3, 20e-6, 128.9e-6),
                      (gate, "ICGx1_ASAP7_75t_R", 10e-6, 2e-6, 1e-9),
                      ("clkbuf_0__8_", "BUFx4_ASAP7_75t_R", 5e-6, 5e-6, 1e-9)]
        groups = dict(GROUPS, **{gate: "clock", "clkbuf_0__8_": "clock"})
        netlist = NETLIST.replace(" wire _4_;\n", " wire _4_;\n wire _8_;\n wire clknet_0__8_;\n")
        netlist = netlist.replace(".rclk(clknet_0_core_clk)", ".rclk(clknet_0__8_)")
        netlist = netlist.replace("endmodule", f"""ICGx1_ASAP7_75t_R \\{gate}  (.CLK(clknet_0_core_clk),
    .ENA(_2_),
    .GCLK(_8_));
 BUFx4_ASAP7_75t_R clkbuf_0__8_ (.A(_8_),
    .Y(clknet_0__8_));
endmodule""")
        activity = dict(ACTIVITY, **{f"{gate}.ENA": (3.0e8, 0.55), f"{gate}.GCLK": (1.17402e9, 0.275),
                                     "g_subspace[0].u_subspace.u_bank0.u_macro.rclk": (1.17402e9, 0.275)})
        after = os.path.join(self.folder, "after")
        return after, self.make_run(after, instances, groups, netlist, activity)

    def compare(self, after, *options):
        return subprocess.run([sys.executable, SCRIPT, after, "ebp_slice", "--limits", self.limits,
                               "--before", self.run_folder, *options], capture_output=True, text=True)

    def test_before_compares_the_releases(self):
        after, _ = self.make_gated_run()
        result = self.compare(after)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("FAIL", result.stdout)
        self.assertIn("     - release 1.2 mW\n     - release 1.3 mW\n     - change mW\n     - change %\n", result.stdout)
        self.assertIn("   * - clock network, clock gates\n     - 0.000\n     - 0.012\n     - 0.012\n     - new\n", result.stdout)
        # the gate counts with the bank it clocks, the macro at half its clock power and the same fixed figure
        before_bank = 5.742e-3 + 20e-6 + 128.9e-6 + 3e-3
        after_bank = 2.871e-3 + 20e-6 + 128.9e-6 + 3e-3 + 12.001e-6
        self.assertIn(f"   * - bin banks (estimate)\n     - {before_bank * 1e3:.3f}\n     - {after_bank * 1e3:.3f}\n", result.stdout)
        self.assertIn("   * - count pipelines\n     - 0.028\n     - 0.028\n     - 0.000\n     - +0.00 %\n", result.stdout)
        self.assertIn("   * - fakeregfile_128x64\n     - 1\n     - 5.891\n     - 3.020\n     - 3.000\n     - 3.000\n"
                      "     - rclk 55.00 %, wclk 54.00 % (wen_in duty)\n", result.stdout)
        for name in ("by group, release 1.2 column", "by unit, release 1.3 column", "memories, release 1.3 Liberty and fixed",
                     "release 1.2, total", "release 1.3, clock group"):
            self.assertRegex(result.stdout, f"- {name}: .* pass")
        self.assertNotIn("Memories, every figure an estimate", result.stdout)

    def test_before_that_does_not_add_up_fails(self):
        after, figures = self.make_gated_run()
        self.write_report(dict(figures, power_mw=figures["power_mw"] * 1.002), after)
        result = self.compare(after)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"- by group, release 1\.3 column: .* -0\.1996 % .*: FAIL")
        self.assertRegex(result.stdout, r"- by unit, release 1\.3 column: .*: FAIL")
        self.assertRegex(result.stdout, r"- by unit, release 1\.2 column: .*: pass")

    def test_gate_of_two_units_fails(self):
        after, _ = self.make_gated_run()
        with open(os.path.join(after, "layout", "final.v")) as handle:
            netlist = handle.read()
        codebook = """ fakeram_256x64 \\g_subspace[0].u_subspace.u_codebook.u_macro  (.clk(clknet_0__8_),
    .ce_in(_2_));
endmodule"""
        self.write("layout/final.v", netlist.replace("endmodule", codebook), after)
        result = self.compare(after)
        self.assertEqual(result.returncode, 1)
        self.assertIn("clocks macros of several units", result.stderr)

    def test_before_with_an_unparsed_line_fails(self):
        after, _ = self.make_gated_run()
        with open(os.path.join(self.run_folder, "power", "clocks.log"), "a") as handle:
            handle.write("GROUP unknown _100_\n")
        result = self.compare(after)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line: GROUP unknown _100_", result.stderr)

    def test_before_with_a_missing_file_fails(self):
        after, _ = self.make_gated_run()
        os.remove(os.path.join(self.run_folder, "layout", "final.v"))
        result = self.compare(after)
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing file", result.stderr)


if __name__ == "__main__":
    unittest.main()
