# ============================================================================
# test_partition_power.py    stated partition power against the measured
# ============================================================================
"""The check passes a stated figure at or above the measured one, fails a
lower one, and refuses a report without the figure, a partial run and a
configuration without the entry."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "partition_power.py"


class PartitionPower(unittest.TestCase):
    def run_check(self, stated, figures, not_run=(), verdict="SIGNOFF PASS", block="prd_corr"):
        with tempfile.TemporaryDirectory() as folder:
            config = Path(folder) / "top.toml"
            lines = ["[power]"]
            if stated is not None:
                lines.append(f"macro_mw = {{ {block} = {stated} }}")
            config.write_text("\n".join(lines) + "\n")
            report = Path(folder) / "report.json"
            report.write_text(json.dumps({"verdict": verdict, "not_run": list(not_run), "figures": figures}))
            result = subprocess.run([sys.executable, str(CHECK), "--config", str(config), "--block", "prd_corr",
                                     "--report", str(report)], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_higher_passes(self):
        self.assertEqual(self.run_check(100.0, {"power_mw": 96.49})[0], 0)

    def test_equal_passes(self):
        self.assertEqual(self.run_check(96.5, {"power_mw": 96.5})[0], 0)

    def test_lower_fails(self):
        code, out = self.run_check(96.1, {"power_mw": 96.49})
        self.assertEqual(code, 1)
        self.assertIn("FAIL", out)

    def test_missing_figure(self):
        self.assertEqual(self.run_check(100.0, {"area_um2": 1.0})[0], 2)

    def test_partial_run(self):
        self.assertEqual(self.run_check(100.0, {"power_mw": 96.49}, not_run=["drc"])[0], 2)

    def test_missing_entry(self):
        self.assertEqual(self.run_check(None, {"power_mw": 96.49})[0], 2)


if __name__ == "__main__":
    unittest.main()
