#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(os.environ.get("MODEL_ARCS", ROOT / "scripts" / "model_arcs.py"))
CASES = ROOT / "tests" / "cases" / "model_arcs"
VALUES = re.compile(r'^\s*values\s*\("([^"]*)"\)\s*;\s*$')

# Every values line of the corrected model, in file order
CORRECTED = [
    [1.975], [1.880], [2.375], [2.280],
    [1.540], [1.630], [-1.140], [-1.250],
    [1.420], [1.460], [0.100], [0.100],
    [1.250],
    [3.075, 3.175, 3.275], [0.046, 0.165, 0.260],
    [2.975, 3.075, 3.175], [0.039, 0.137, 0.212],
]


def table_values(text):
    return [[float(number) for number in match.group(1).split(",")]
            for match in map(VALUES.match, text.splitlines()) if match]


class ModelArcs(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.model = (CASES / "model.lib").read_text()
        self.corrections = (CASES / "corrections.csv").read_text()

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, model, corrections):
        folder = Path(self.folder.name)
        (folder / "model.lib").write_text(model)
        (folder / "corrections.csv").write_text(corrections)
        output = folder / "corrected.lib"
        result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "corrections.csv"), str(folder / "model.lib"),
                                 str(output)], capture_output=True, text=True, timeout=60)
        text = output.read_text() if output.exists() else None
        return result.returncode, result.stdout + result.stderr, text

    def assert_fails(self, model, corrections, message):
        code, printed, text = self.run_script(model, corrections)
        self.assertNotEqual(code, 0, printed)
        self.assertIn(message, printed)
        self.assertIsNone(text, "a corrected model was written")

    def assert_close(self, found, expected):
        self.assertEqual(len(found), len(expected))
        for found_row, expected_row in zip(found, expected):
            self.assertEqual(len(found_row), len(expected_row))
            for number, value in zip(found_row, expected_row):
                self.assertAlmostEqual(number, value, places=5)

    # CORRECTED MODELS
    def test_corrections_applied(self):
        code, printed, text = self.run_script(self.model, self.corrections)
        self.assertEqual(code, 0, printed)
        self.assertIn("13 corrections applied", printed)
        self.assert_close(table_values(text), CORRECTED)
        kept = [line for line in text.splitlines()[2:] if not VALUES.match(line)]
        self.assertEqual(kept, [line for line in self.model.splitlines() if not VALUES.match(line)])

    def test_picoseconds(self):
        lines = []
        for line in self.model.replace('"1ns"', '"1ps"').splitlines():
            match = VALUES.match(line)
            if match:
                numbers = ",".join(f"{float(number) * 1000:.2f}" for number in match.group(1).split(","))
                line = f'{line[:line.index("(")]}("{numbers}");'
            lines.append(line)
        code, printed, text = self.run_script("\n".join(lines) + "\n", self.corrections)
        self.assertEqual(code, 0, printed)
        self.assert_close(table_values(text), [[number * 1000 for number in row] for row in CORRECTED])

    # BAD INPUTS
    def test_corrected_twice(self):
        self.assert_fails(self.model, self.corrections + "data[0],clk,hold,rise,shift,0.02000\n", "is corrected twice")

    def test_unknown_operation(self):
        self.assert_fails(self.model, self.corrections.replace("rise,set,", "rise,scale,"), "unknown operation scale")

    def test_time_unit(self):
        model = self.model.replace('"1ns"', '"1us"')
        self.assert_fails(model, self.corrections, "time_unit 1us is not handled")

    def test_value_not_finite(self):
        self.assert_fails(self.model, self.corrections.replace("rise,set,1.25000", "rise,set,nan"), "no finite value")

    def test_value_not_a_number(self):
        self.assert_fails(self.model, self.corrections.replace("rise,set,1.25000", "rise,set,1.25 ns"), "no finite value")

    def test_arc_without_correction(self):
        corrections = self.corrections.replace("result,clk,clock_to_output,fall,shift,-0.02500\n", "")
        self.assert_fails(self.model, corrections, "no correction for clock_to_output fall against 'clk'")

    def test_correction_without_arc(self):
        self.assert_fails(self.model, self.corrections + "data[2],clk,setup,rise,shift,0.01000\n", "matches no arc")

    def test_set_on_table(self):
        corrections = self.corrections.replace("clock_to_output,rise,shift,-0.02500", "clock_to_output,rise,set,3.00000")
        self.assert_fails(self.model, corrections, "can only be shifted")

    def test_timing_type_not_handled(self):
        model = self.model.replace("timing_type : hold_rising", "timing_type : non_seq_hold_rising")
        self.assert_fails(model, self.corrections, "timing_type non_seq_hold_rising is not handled")

    # CORRECTIONS THAT LEAVE A PROBLEM
    def test_negative_clock_tree_path(self):
        corrections = self.corrections.replace("clock_tree_path,fall,shift,-0.02000", "clock_tree_path,fall,shift,-4.27500")
        self.assert_fails(self.model, corrections, "clk: clock_tree_path fall against '' is negative")

    def test_negative_clock_to_output(self):
        corrections = self.corrections.replace("clock_to_output,rise,shift,-0.02500", "clock_to_output,rise,shift,-3.15000")
        self.assert_fails(self.model, corrections, "result: clock_to_output rise against 'clk' is negative")

    def test_tree_paths_crossed(self):
        model = self.model.replace('values("2.00000")', 'values("2.50000")')
        self.assert_fails(model, self.corrections, "clk: min_clock_tree_path rise lies above max_clock_tree_path")


if __name__ == "__main__":
    unittest.main(verbosity=2)
