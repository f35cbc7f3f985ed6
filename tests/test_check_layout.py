# ============================================================================
# test_check_layout.py    layout items on written check and stage reports
# ============================================================================
"""The layout checker passes a clean routed level and fails each item on a
report that breaks it. Spare clock pins on a tie net are counted apart and
fail only where the report does not show them as such. A pending row makes
the item OPEN, which still fails under --strict. Missing, unknown or unread
report lines are refused."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_layout.py"

LEVEL = "prd_corr"
ITEMS = ["unconstrained", "sdc_unmatched", "macros", "supply", "unrouted", "router_drc", "antennas", "slack"]


def check_report(mode, changes=None, details=None, design=LEVEL, drop=(), extra=""):
    """A layout check report in the form of the layout script."""
    figures = {
        "design": design, "mode": mode, "corner": "SS",
        "unmatched sdc objects": 0, "other sdc warnings": 0, "unconstrained endpoints": 0,
        "unread inputs": 0, "inputs without delay": 0, "outputs without delay": 0,
        "unclocked registers": 0, "spare clock pins on a tie net": 0, "setup WNS (ps)": 22.0, "hold WNS (ps)": 26.2, "macros": 10,
        "macro faults": 0, "open supply pins": 0, "VDD grid faults": 0, "VSS grid faults": 0,
        "nets with pins": 82599, "nets without wires": 0, "router violations": 0,
    }
    figures.update(changes or {})
    lines = []
    for name, value in figures.items():
        if name in drop:
            continue
        lines.append(f"{name:<28} {value}")
        lines += [f"    {detail}" for detail in (details or {}).get(name, [])]
    return "\n".join(lines) + "\n" + extra


def metrics(stage_figures):
    return "\n".join(f"{name:<36} {value}" for name, value in stage_figures.items()) + "\n"


FINAL_METRICS = {
    "design": LEVEL, "stage": "final", "parasitics": "extracted",
    "func setup WNS ss (ps)": 16.5, "func setup TNS ss (ps)": 0.0, "func hold WNS ss (ps)": 22.4,
    "func setup WNS ff (ps)": 158.0, "func hold WNS ff (ps)": 7.7,
    "clk macro pins ss (ps)": "157.5 to 169.9", "cells": 76500,
    "overflow": 0, "router violations": 0, "antenna violations": 0,
}
SHIFT_METRICS = {
    "design": LEVEL, "stage": "final", "parasitics": "extracted",
    "shift hold WNS ss (ps)": 22.4, "shift hold WNS ff (ps)": 7.7,
}
FINISH_CHECKS = {
    "router violations": 0, "antenna violations": 0, "unplaced cells": 0,
    "scan chains traced": 20, "scan chain faults": 0,
}

# Spare clock pins as the layout script lists them.
SPARE_PINS = [f"spare_{island}_flop_{flop}/CLK (SDFHx1_ASAP7_75t_L) on spare_{island}_tie from "
              f"spare_{island}_tie/L (TIELOx1_ASAP7_75t_L)" for island in (3, 4) for flop in (0, 1)]

MARKER = "violation type: Metal Spacing\n\tsrcs: net:_011339_ net:VSS\n\tbbox = (16.6960, 92.6400) - (16.7200, 92.6880) on Layer M4\n"


class CheckLayout(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.reports = self.path / "reports"
        self.reports.mkdir()
        self.write("func.rpt", check_report("func"))
        self.write("shift.rpt", check_report("shift"))
        self.stage()
        self.write("pending", "# open items\n\ncorinna_prd:drc       an item of sign-off's own\n")

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = self.path / name
        path.write_text(text)
        return path

    def stage(self, final=None, shift=None, finish=None, markers=0):
        (self.reports / "final_metrics.rpt").write_text(metrics({**FINAL_METRICS, **(final or {})}))
        (self.reports / "final_shift_metrics.rpt").write_text(metrics({**SHIFT_METRICS, **(shift or {})}))
        (self.reports / "finish_checks.rpt").write_text(
            "\n".join(f"{name:<32} {value}" for name, value in {**FINISH_CHECKS, **(finish or {})}.items()) + "\n")
        (self.reports / "finish_drc.rpt").write_text(MARKER * markers)

    def run_check(self, *options, checks=("func", "shift")):
        arguments = [sys.executable, str(CHECK), LEVEL, "--reports", str(self.reports),
                     "--pending", str(self.path / "pending"), *options]
        for mode in checks:
            arguments += ["--checks", f"{mode}={self.path / (mode + '.rpt')}"]
        return subprocess.run(arguments, capture_output=True, text=True)

    def verdict(self, result, item):
        key = f"layout:{LEVEL}:{item}"
        for line in result.stdout.splitlines():
            words = line.split()
            if len(words) > 1 and words[1] == key:
                return words[0]
        self.fail(f"no verdict for {key} in:\n{result.stdout}")

    def assert_fails(self, item, result):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.verdict(result, item), "FAIL")
        for other in ITEMS:
            if other != item:
                self.assertEqual(self.verdict(result, other), "PASS", other)

    # ------------------------------------------------------------------------
    # A clean level
    # ------------------------------------------------------------------------

    def test_a_clean_level_passes_every_item(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        for item in ITEMS:
            self.assertEqual(self.verdict(result, item), "PASS", item)

    def test_unread_inputs_and_other_warnings_are_notes(self):
        self.write("func.rpt", check_report(
            "func", {"unread inputs": 1, "other sdc warnings": 1},
            {"unread inputs": ["apb_addr[0]"], "other sdc warnings": ["[WARNING STA-3793] tied pins"]}))
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(f"note  {LEVEL} func: unread input apb_addr[0]", result.stdout)
        self.assertIn("[WARNING STA-3793] tied pins", result.stdout)

    # ------------------------------------------------------------------------
    # Each item fails
    # ------------------------------------------------------------------------

    def test_an_unconstrained_endpoint_fails(self):
        self.write("func.rpt", check_report("func", {"unconstrained endpoints": 1},
                                            {"unconstrained endpoints": ["u_lane/sum_reg/D"]}))
        result = self.run_check()
        self.assert_fails("unconstrained", result)
        self.assertIn("func: u_lane/sum_reg/D", result.stdout)

    def test_an_input_without_delay_in_shift_mode_fails(self):
        self.write("shift.rpt", check_report("shift", {"inputs without delay": 2}))
        self.assert_fails("unconstrained", self.run_check())

    def test_an_unclocked_register_fails(self):
        self.write("func.rpt", check_report("func", {"unclocked registers": 1}))
        self.assert_fails("unconstrained", self.run_check())

    def test_spare_clock_pins_on_a_tie_net_are_counted_apart(self):
        for mode in ("func", "shift"):
            self.write(f"{mode}.rpt", check_report(mode, {"spare clock pins on a tie net": 4},
                                                   {"spare clock pins on a tie net": SPARE_PINS}))
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.verdict(result, "unconstrained"), "PASS")
        self.assertIn("func: none; shift: none; spare clock pins on a tie net: func 4, shift 4", result.stdout)

    def test_another_unclocked_pin_beside_spare_clock_pins_fails(self):
        self.write("func.rpt", check_report("func", {"unclocked registers": 1, "spare clock pins on a tie net": 4},
                                            {"unclocked registers": ["u_lane/sum_reg/CLK"],
                                             "spare clock pins on a tie net": SPARE_PINS}))
        result = self.run_check()
        self.assert_fails("unconstrained", result)
        self.assertIn("func: 1 unclocked registers; shift: none; spare clock pins on a tie net: func 4, shift 0",
                      result.stdout)
        self.assertIn("func: u_lane/sum_reg/CLK", result.stdout)

    def test_a_spare_clock_pin_driven_by_no_tie_cell_fails(self):
        pins = SPARE_PINS[:3] + [SPARE_PINS[3].replace("(TIELOx1_ASAP7_75t_L)", "(BUFx2_ASAP7_75t_L)")]
        self.write("shift.rpt", check_report("shift", {"spare clock pins on a tie net": 4},
                                             {"spare clock pins on a tie net": pins}))
        result = self.run_check()
        self.assert_fails("unconstrained", result)
        self.assertIn("shift: not a spare clock pin on a tie net: spare_4_flop_1/CLK", result.stdout)

    def test_spare_clock_pins_counted_but_not_listed_fail(self):
        self.write("func.rpt", check_report("func", {"spare clock pins on a tie net": 5},
                                            {"spare clock pins on a tie net": SPARE_PINS}))
        result = self.run_check()
        self.assert_fails("unconstrained", result)
        self.assertIn("func: 5 spare clock pins counted and 4 listed", result.stdout)

    def test_a_report_without_the_spare_clock_figure_is_refused(self):
        self.write("shift.rpt", check_report("shift", drop=("spare clock pins on a tie net",)))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("no spare clock pins on a tie net", result.stderr)

    def test_an_sdc_object_that_matches_nothing_fails(self):
        self.write("shift.rpt", check_report("shift", {"unmatched sdc objects": 1},
                                             {"unmatched sdc objects": ["[WARNING STA-0366] port 'smp_x' not found."]}))
        result = self.run_check()
        self.assert_fails("sdc_unmatched", result)
        self.assertIn("port 'smp_x' not found", result.stdout)

    def test_a_macro_fault_fails(self):
        self.write("func.rpt", check_report("func", {"macro faults": 1},
                                            {"macro faults": ["u_macro at (26.720, 94.800) is off the site grid"]}))
        result = self.run_check()
        self.assert_fails("macros", result)
        self.assertIn("off the site grid", result.stdout)

    def test_an_open_supply_pin_fails(self):
        self.write("func.rpt", check_report("func", {"open supply pins": 3}))
        self.assert_fails("supply", self.run_check())

    def test_a_layout_fault_of_the_second_mode_fails(self):
        self.write("shift.rpt", check_report("shift", {"open supply pins": 1},
                                             {"open supply pins": ["_072429_/VDD"]}))
        result = self.run_check()
        self.assert_fails("supply", result)
        self.assertIn("_072429_/VDD", result.stdout)

    def test_a_grid_fault_fails(self):
        self.write("func.rpt", check_report("func", {"VSS grid faults": 1}))
        self.assert_fails("supply", self.run_check())

    def test_a_net_without_wires_fails(self):
        self.write("func.rpt", check_report("func", {"nets without wires": 1},
                                            {"nets without wires": ["_011339_"]}))
        self.assert_fails("unrouted", self.run_check())

    def test_a_level_without_nets_fails(self):
        self.write("func.rpt", check_report("func", {"nets with pins": 0}))
        self.assert_fails("unrouted", self.run_check())

    def test_a_router_violation_of_the_check_fails(self):
        self.write("func.rpt", check_report("func", {"router violations": 2},
                                            {"router violations": ["2 Metal Spacing"]}))
        self.assert_fails("router_drc", self.run_check())

    def test_a_router_violation_of_the_finish_stage_fails(self):
        self.stage(finish={"router violations": 1}, markers=1)
        self.assert_fails("router_drc", self.run_check())

    def test_a_router_violation_of_the_final_report_fails(self):
        self.stage(final={"router violations": 1})
        self.assert_fails("router_drc", self.run_check())

    def test_markers_that_the_finish_stage_did_not_count_fail(self):
        self.stage(markers=2)
        result = self.run_check()
        self.assert_fails("router_drc", result)
        self.assertIn("holds 2 markers", result.stdout)

    def test_an_antenna_violation_fails(self):
        self.stage(finish={"antenna violations": 1})
        self.assert_fails("antennas", self.run_check())

    def test_negative_setup_slack_of_the_check_fails(self):
        self.write("func.rpt", check_report("func", {"setup WNS (ps)": -3.2}))
        result = self.run_check()
        self.assert_fails("slack", result)
        self.assertIn("func setup SS -3.2 ps", result.stdout)

    def test_a_slack_with_no_timed_path_fails(self):
        self.write("shift.rpt", check_report("shift", {"setup WNS (ps)": 1e30}))
        result = self.run_check()
        self.assert_fails("slack", result)
        self.assertIn("no timed path: shift setup SS", result.stdout)

    def test_negative_hold_slack_of_the_stage_report_fails(self):
        self.stage(shift={"shift hold WNS ff (ps)": -0.4})
        result = self.run_check()
        self.assert_fails("slack", result)
        self.assertIn("stage shift hold FF -0.4 ps", result.stdout)

    # ------------------------------------------------------------------------
    # Pending rows
    # ------------------------------------------------------------------------

    def test_a_pending_row_makes_the_item_open(self):
        self.write("func.rpt", check_report("func", {"macro faults": 1}))
        self.write("pending", f"layout:{LEVEL}:macros    the macros sit on the M4 track grid\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(self.verdict(result, "macros"), "OPEN")

    def test_a_pending_row_with_a_wildcard_covers_the_item(self):
        self.write("func.rpt", check_report("func", {"setup WNS (ps)": -1.0}))
        self.write("pending", "layout:*:slack    setup misses at SS\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(self.verdict(result, "slack"), "OPEN")

    def test_an_open_item_fails_under_strict(self):
        self.write("func.rpt", check_report("func", {"macro faults": 1}))
        self.write("pending", f"layout:{LEVEL}:macros    the macros sit on the M4 track grid\n")
        result = self.run_check("--strict")
        self.assertEqual(result.returncode, 1)
        self.assertEqual(self.verdict(result, "macros"), "OPEN")
        self.assertIn("do not excuse", result.stderr)

    def test_a_row_of_another_item_does_not_excuse(self):
        self.write("func.rpt", check_report("func", {"macro faults": 1}))
        self.write("pending", f"layout:{LEVEL}:slack    setup misses\n{LEVEL}:macros    sign-off's own\n")
        self.assert_fails("macros", self.run_check())

    # ------------------------------------------------------------------------
    # Refused inputs
    # ------------------------------------------------------------------------

    def test_a_missing_mode_is_refused(self):
        result = self.run_check(checks=("func",))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no layout check report of mode shift", result.stderr)

    def test_a_missing_check_report_is_refused(self):
        (self.path / "shift.rpt").unlink()
        self.assertEqual(self.run_check().returncode, 2)

    def test_a_missing_figure_is_refused(self):
        self.write("func.rpt", check_report("func", drop=("nets without wires",)))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("no nets without wires", result.stderr)

    def test_an_unknown_figure_is_refused(self):
        self.write("func.rpt", check_report("func", extra="spare figure                 0\n"))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("unknown figure 'spare figure'", result.stderr)

    def test_an_unread_line_is_refused(self):
        self.write("func.rpt", check_report("func", extra="garbled\n"))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("unread line", result.stderr)

    def test_a_value_that_is_no_number_is_refused(self):
        self.write("func.rpt", check_report("func", {"hold WNS (ps)": "INF"}))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("is not a number", result.stderr)

    def test_a_report_of_another_mode_is_refused(self):
        self.write("shift.rpt", check_report("func"))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("not shift", result.stderr)

    def test_a_report_of_another_level_is_refused(self):
        self.write("func.rpt", check_report("func", design="corinna_prd"))
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("not prd_corr", result.stderr)

    def test_a_stage_report_of_another_level_is_refused(self):
        self.stage(final={"design": "corinna_prd"})
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("final_metrics.rpt: the report is of corinna_prd", result.stderr)

    def test_a_missing_stage_report_is_refused(self):
        (self.reports / "final_shift_metrics.rpt").unlink()
        self.assertEqual(self.run_check().returncode, 2)

    def test_a_stage_report_without_its_figure_is_refused(self):
        (self.reports / "finish_checks.rpt").write_text("router violations                0\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("no antenna violations", result.stderr)

    def test_an_unread_marker_line_is_refused(self):
        (self.reports / "finish_drc.rpt").write_text("markers follow\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 2)
        self.assertIn("unread line", result.stderr)

    def test_a_missing_pending_list_is_refused(self):
        (self.path / "pending").unlink()
        self.assertEqual(self.run_check().returncode, 2)


if __name__ == "__main__":
    unittest.main()
