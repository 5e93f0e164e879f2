import os
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import speed_record  # noqa: E402

WORST = "\t".join(["worst", "lanes", "-54.31", "a/QN", "b/D", "796.3", "5.4", "0", "0", "280.4", "235.2", "-22.7",
                   "-30.0", "12.4", "16", "5.72", "12"])


def session_text(endpoints, end=True, annotation=(583, 0)):
    lines = ["session\tebp_slice\trouted\t833.000000", "source\tebp_slice\tnetlist.v",
             f"annotation\t{annotation[0]}\t{annotation[1]}", "total\t-54.7256\t-60.0000\t2"]
    lines += [f"endpoint\t{name}\t{slack}\tstart\tend" for name, slack in endpoints]
    lines.append(WORST)
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


class SpeedRecordTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def write(self, text):
        path = self.folder / "ebp_slice.routed.tsv"
        path.write_text(text)
        return path

    def test_classes_count_each_endpoint_once(self):
        session = speed_record.read_session(self.write(session_text(
            [("lanes", "-54.310"), ("lanes", "-5.690"), ("lanes", "12.000"), ("sram_read", "-0.004")])))
        figures = speed_record.by_class(session)
        self.assertEqual(figures["lanes"]["failing"], 2)
        self.assertAlmostEqual(figures["lanes"]["tns"], -60.0)
        self.assertAlmostEqual(figures["lanes"]["wns"], -54.31)
        self.assertEqual(figures["lanes"]["endpoints"], 3)
        self.assertEqual(figures["sram_read"]["failing"], 1)

    def test_worst_path_split(self):
        session = speed_record.read_session(self.write(session_text([("lanes", "-54.310")])))
        skew, margin = speed_record.split_figures(session["worst"]["lanes"])
        self.assertAlmostEqual(skew, 280.4 - 235.2 - 12.4)
        self.assertAlmostEqual(margin, 52.7)
        self.assertEqual(session["worst"]["lanes"]["swapped"], 12)

    def test_cut_session_fails(self):
        path = self.write(session_text([("lanes", "-54.310")], end=False))
        with self.assertRaises(SystemExit):
            speed_record.read_session(path)

    def test_unknown_row_fails(self):
        path = self.write(session_text([("lanes", "-54.310")]).replace("end\n", "surprise\t1\nend\n"))
        with self.assertRaises(SystemExit):
            speed_record.read_session(path)

    def test_loaded_nets_without_parasitics_fail(self):
        good = speed_record.read_session(self.write(session_text([("lanes", "-1.000")])))
        bad = speed_record.read_session(self.write(session_text([("lanes", "-1.000")], annotation=(583, 4))))
        sessions = {level: {"routed": good} for level in speed_record.LEVELS}
        speed_record.check_annotation(sessions)
        sessions["flat"] = {"routed": bad}
        with self.assertRaises(SystemExit):
            speed_record.check_annotation(sessions)

    def test_fill_keeps_text_and_needs_its_markers(self):
        record = self.folder / "record.rst"
        record.write_text("Title\n\n.. generated: levels\nold\n.. end: levels\n\nafter\n")
        speed_record.fill(record, {"levels": ["new table"]}, "made here")
        text = record.read_text()
        self.assertIn("new table", text)
        self.assertNotIn("old", text)
        self.assertTrue(text.startswith("Title\n") and text.endswith("after\n"))
        with self.assertRaises(SystemExit):
            speed_record.fill(record, {"classes-routed": ["x"]}, "made here")


if __name__ == "__main__":
    unittest.main()
