# ============================================================================
# test_rebudget.py
# The rebudget generator on a small table, on bad tables, and against the
# committed budget files
# ============================================================================

import re
import subprocess
import sys
import tempfile
import tomllib
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "rebudget"
SCRIPT = ROOT / "scripts" / "rebudget.py"
# The flat timing table that the committed budgets were made from.
SOURCE = "runs/031-budget-table-before.csv"


def generate(table, folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--flat", str(table), "--constraints", str(folder),
                           "--signoff", str(folder)], cwd=ROOT, capture_output=True, text=True)


def tcl_budgets(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"set budget\((\S+),(input|output)\) \{(\S+) (\S+)\}", line)
        if match:
            found[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return found


class Rebudget(unittest.TestCase):
    def test_small_table(self):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            result = generate(CASES / "table.csv", folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            budgets = tcl_budgets(folder / "part_a_budgets.tcl")
            # Worst flat setup 5.1 over both instances: the partition keeps 2.5.
            self.assertEqual(budgets[("in_*", "input")], (705.1, -6.0))
            self.assertEqual(budgets[("out_*", "output")], (494.9, -45.8))
            # No flat path: the budget stays.
            self.assertEqual(budgets[("scan_en", "input")], (500.0, 0.0))
            entries = tomllib.loads((folder / "part_a-budgets.toml").read_text())["timing"]["port"]
            named = {entry["name"]: entry for entry in entries}
            self.assertEqual(named["in_*"]["input_ns"], [-0.006, 0.7051])
            self.assertEqual(named["out_*"]["output_ns"], [-0.0458, 0.4949])
            # The catch-all is looser than every named entry.
            catch_all = named["*"]
            for entry in entries:
                for key in ("input_ns", "output_ns"):
                    if key in entry:
                        self.assertLessEqual(entry[key][0], catch_all[key][0])
                        self.assertGreaterEqual(entry[key][1], catch_all[key][1])

    def test_bad_tables_fail(self):
        for name in ("split_budget.csv", "missing_hold.csv"):
            with self.subTest(name), tempfile.TemporaryDirectory() as folder:
                result = generate(CASES / name, Path(folder))
                self.assertNotEqual(result.returncode, 0)
                self.assertIn("FAIL", result.stdout + result.stderr)

    def test_committed_budgets_match_their_source(self):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            result = generate(SOURCE, folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            for partition in ("lane_decoder", "tx_engine"):
                for made, committed in ((f"{partition}_budgets.tcl", ROOT / "constraints" / f"{partition}_budgets.tcl"),
                                        (f"{partition}-budgets.toml", ROOT / "signoff" / f"{partition}-budgets.toml")):
                    self.assertEqual((folder / made).read_text(), committed.read_text(), made)


if __name__ == "__main__":
    unittest.main()
