# ============================================================================
# test_port_budget_report.py    port budget report on written path records
# ============================================================================
"""The port budget report passes paths that keep their shares and flags a
failing path, a side over its share and an untimed pin. It refuses records
with a missing pin, an unreadable line, an unknown pin or a wrong direction."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "scripts" / "port_budget_report.py"
sys.path.insert(0, str(ROOT / "scripts"))

import port_budget_report  # noqa: E402
from budget import INSTANCES, read_table  # noqa: E402

PERIOD = 740.7
REFERENCE = 400.0

TABLE = """\
# ============================================================================
# budget.csv    test table
# ============================================================================
port,direction,bits,partition_pct,spine_pct,spine_side
rst_n,input,1,40,60,reset station to pin
smp_data,input,2,40,60,sample station to pin
met_valid,output,1,40,60,pin to metric join
met_ready,input,1,60,40,metric join register to pin
scan_en,input,1,50,50,scan_en port to pin
scan_out,output,1,40,60,pin to scan_out port
"""

# Pin, direction, and the driving side's share of the period when the path
# keeps its budget.
PINS = [("rst_n", "input", 0.50), ("smp_data[0]", "input", 0.50), ("smp_data[1]", "input", 0.50),
        ("met_valid", "output", 0.30), ("met_ready", "input", 0.30), ("scan_en", "input", None),
        ("scan_out", "output", 0.30)]


def records(mode="func", corner="SS", changes=None, drop=None, extra=()):
    """Record lines of one session; changes maps (side, instance, pin) to fields."""
    changes = changes or {}
    lines = [f"mode {mode}", f"corner {corner}", f"period {PERIOD:.3f}"]
    lines += [f"reference {instance} {REFERENCE:.3f}" for instance in INSTANCES]
    for instance in INSTANCES:
        for pin, direction, driving in PINS:
            for side in ("setup", "hold"):
                key = (side, instance, pin)
                if key == drop:
                    continue
                fields = {"slack": 100.0 if side == "setup" else 20.0,
                          "edge": PERIOD if side == "setup" else 0.0,
                          "crossing": REFERENCE + (driving or 0) * PERIOD}
                fields.update(changes.get(key, {}))
                if driving is None or "reason" in fields:
                    lines.append(f"nopath {side} {instance} {pin} {direction} {fields.get('reason', 'constant')}")
                else:
                    lines.append(f"path {side} {instance} {pin} {direction} {fields['slack']:.3f} "
                                 f"{fields['edge']:.3f} {fields['crossing']:.3f} u_start/Q {instance}/u_end/D")
    lines += list(extra)
    return "\n".join(lines) + "\n"


class PortBudgetReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.table = self.path / "budget.csv"
        self.table.write_text(TABLE)

    def tearDown(self):
        self.folder.cleanup()

    def run_report(self, *sessions):
        files = []
        for number, text in enumerate(sessions):
            path = self.path / f"session{number}.txt"
            path.write_text(text)
            files.append(str(path))
        output = self.path / "report.rpt"
        result = subprocess.run([sys.executable, str(REPORT), "--table", str(self.table), "--output", str(output),
                                 *files], capture_output=True, text=True)
        report = output.read_text() if output.exists() else ""
        return result.returncode, report, result.stderr

    # ------------------------------------------------------------------------
    # Passing paths
    # ------------------------------------------------------------------------

    def test_paths_within_their_shares_pass(self):
        status, report, errors = self.run_report(records(), records(corner="FF"))
        self.assertEqual(status, 0, errors)
        self.assertIn("Ports flagged: 0", report)
        self.assertIn("ok (8 held or unconnected)", report)

    def test_sides_are_split_at_the_crossing(self):
        rows = read_table(self.table)
        pins = port_budget_report.expected_pins(rows)
        self.path.joinpath("one.txt").write_text(records())
        session = port_budget_report.read_session(self.path / "one.txt", pins)
        smp_data = next(row for row in rows if row["port"] == "smp_data")
        met_valid = next(row for row in rows if row["port"] == "met_valid")
        result = port_budget_report.judge_port(smp_data, session, pins)
        self.assertAlmostEqual(result["spine"], 50.0, places=3)
        self.assertAlmostEqual(result["partition"], 100.0 * (0.5 * PERIOD - 100.0) / PERIOD, places=3)
        result = port_budget_report.judge_port(met_valid, session, pins)
        self.assertAlmostEqual(result["partition"], 30.0, places=3)
        self.assertAlmostEqual(result["spine"], 100.0 * (0.7 * PERIOD - 100.0) / PERIOD, places=3)

    def test_the_real_table_passes_complete_records(self):
        rows = read_table(ROOT / "flow" / "budget" / "prd_corr_budget.csv")
        pins = port_budget_report.expected_pins(rows)
        lines = ["mode func", "corner SS", f"period {PERIOD}"]
        lines += [f"reference {instance} {REFERENCE}" for instance in INSTANCES]
        for instance in INSTANCES:
            for pin, row in pins.items():
                driving = row["spine"] if row["direction"] == "input" else row["partition"]
                crossing = REFERENCE + (driving - 0.05) * PERIOD
                for side in ("setup", "hold"):
                    lines.append(f"path {side} {instance} {pin} {row['direction']} {0.1 * PERIOD:.3f} "
                                 f"{PERIOD if side == 'setup' else 0.0} {crossing:.3f} a/Q b/D")
        path = self.path / "real.txt"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, str(REPORT), str(path)], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)

    # ------------------------------------------------------------------------
    # Flagged ports
    # ------------------------------------------------------------------------

    def test_a_failing_setup_path_is_flagged(self):
        status, report, _ = self.run_report(records(changes={("setup", "u_corr_se", "rst_n"): {"slack": -3.0}}))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"rst_n .* setup fails")

    def test_scan_shares_are_judged_in_shift_mode_only(self):
        late = {("setup", instance, "scan_out"): {"slack": 10.0} for instance in INSTANCES}
        status, report, errors = self.run_report(records(changes=late))
        self.assertEqual(status, 0, errors)
        status, report, _ = self.run_report(records(mode="shift", changes=late))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"scan_out .* spine over")

    def test_a_failing_hold_path_is_flagged(self):
        status, report, _ = self.run_report(records(changes={("hold", "u_corr_ne", "met_valid"): {"slack": -0.5}}))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"met_valid .* hold fails")

    def test_a_spine_over_its_share_is_flagged_while_the_path_meets(self):
        crossing = REFERENCE + 0.62 * PERIOD
        status, report, _ = self.run_report(records(changes={("setup", "u_corr_sw", "smp_data[1]"):
                                                             {"crossing": crossing, "slack": 20.0}}))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"smp_data .* spine over")

    def test_a_partition_over_its_share_is_flagged(self):
        crossing = REFERENCE + 0.45 * PERIOD
        status, report, _ = self.run_report(records(changes={("setup", "u_corr_nw", "met_valid"):
                                                             {"crossing": crossing}}))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"met_valid .* partition over")

    def test_an_untimed_pin_is_flagged(self):
        status, report, _ = self.run_report(records(changes={("setup", "u_corr_nw", "met_ready"):
                                                             {"reason": "untimed"}}))
        self.assertEqual(status, 1)
        self.assertRegex(report, r"met_ready .* setup untimed")

    # ------------------------------------------------------------------------
    # Refused records
    # ------------------------------------------------------------------------

    def test_a_missing_pin_is_refused(self):
        status, _, errors = self.run_report(records(drop=("hold", "u_corr_se", "smp_data[1]")))
        self.assertEqual(status, 2)
        self.assertIn("hold u_corr_se/smp_data[1]", errors)

    def test_an_unread_line_is_refused(self):
        status, _, errors = self.run_report(records(extra=["path setup u_corr_nw rst_n input slack"]))
        self.assertEqual(status, 2)
        self.assertIn("cannot read", errors)

    def test_an_empty_line_is_refused(self):
        status, _, errors = self.run_report(records(extra=[""]))
        self.assertEqual(status, 2)
        self.assertIn("cannot read", errors)

    def test_a_pin_outside_the_table_is_refused(self):
        extra = [f"path setup u_corr_nw smp_data[2] input 1.000 {PERIOD} 600.000 a/Q b/D"]
        status, _, errors = self.run_report(records(extra=extra))
        self.assertEqual(status, 2)
        self.assertIn("smp_data[2] is no port", errors)

    def test_a_wrong_direction_is_refused(self):
        self.table.write_text(TABLE.replace("met_valid,output", "met_valid,input"))
        status, _, errors = self.run_report(records())
        self.assertEqual(status, 2)
        self.assertIn("met_valid is an output", errors)

    def test_a_session_given_twice_is_refused(self):
        status, _, errors = self.run_report(records(), records())
        self.assertEqual(status, 2)
        self.assertIn("given twice", errors)

    def test_a_missing_file_is_refused(self):
        result = subprocess.run([sys.executable, str(REPORT), "--table", str(self.table),
                                 str(self.path / "none.txt")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()
