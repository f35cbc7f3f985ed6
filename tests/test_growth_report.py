# ============================================================================
# test_growth_report.py    growth report on written stage tables
# ============================================================================
"""The growth report counts added cells by cause, groups repeaters by net
and judges hold buffers against the margin. It refuses a missing table, an
unreadable line, a cell of no known origin, an unknown hold load and a
missing log."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "scripts" / "growth_report.py"
sys.path.insert(0, str(ROOT / "scripts"))

import growth_report  # noqa: E402

ORIGINS = ["port_buffer*=port_buffers", "clkbuf_*=clock_tree", "hold*=hold_repair",
           "load_slew*=design_repair", "_*_=synthesis", "u_*=synthesis"]

CELLS_PLACE = [
    ("u_peak.a$_DFF_P_", "SDFHx1_ASAP7_75t_L", "flop", "0.2900"),
    ("u_peak.b$_DFF_P_", "SDFHx1_ASAP7_75t_L", "flop", "0.2900"),
    ("_100_", "NAND2x1_ASAP7_75t_L", "logic", "0.0800"),
    ("TAP_1", "TAPCELL_ASAP7_75t_L", "tap", "0.0300"),
    ("u_corr_nw", "prd_corr", "block", "34517.0000"),
]
CELLS_FINAL = CELLS_PLACE + [
    ("hold1", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("clkbuf_0_clk", "BUFx16f_ASAP7_75t_L", "buffer", "0.3208"),
    ("port_buffer1", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("load_slew5", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("FILLER_1", "FILLER_ASAP7_75t_L", "fill", "0.0100"),
]
REPEATERS = [
    ("hold1", "flop:QN:u_peak", "u_peak.a$_DFF_P_/QN", "flop:SI:u_peak=1", "u_peak.b$_DFF_P_/SI"),
    ("clkbuf_0_clk", "port_in:clk:-", "clk", "flop:CLK:u_peak=2", "u_peak.a$_DFF_P_/CLK"),
    ("port_buffer1", "port_in:pusch_in_data:-", "pusch_in_data[0]", "flop:D:u_pusch=1",
     "u_pusch.north_data[0]$_DFF_P_/D"),
    ("load_slew5", "flop:QN:u_ingress", "u_ingress.edge_beat[0]$_DFF_P_/QN",
     "part:smp_data:u_corr_nw=1", "u_corr_nw/smp_data[0]"),
]
AREAS = [("die", "100.0", "1"), ("core", "90.0", "1"), ("rows", "20.0", "10"),
         ("rows_blocked", "0.0", "0"), ("rows_on_blocks", "0.0", "1"),
         ("core_on_blocks", "60.0", "1"), ("cells_block", "60.0", "1"), ("cells_flop", "4.0", "2"),
         ("cells_buffer", "1.0", "4"), ("cells_tap", "0.5", "1"), ("cells_fill", "3.0", "1")]
ENDPOINT = {"endpoint": "u_peak.b$_DFF_P_/SI", "kind": "flop:SI:u_peak", "holds_behind": "1",
            "load": "u_peak.b$_DFF_P_/SI", "startpoint": "u_peak.a$_DFF_P_/QN", "launch": "clk",
            "capture": "clk", "slack_ps": "15.00", "ss_slack_ps": "20.00", "ss_hold_delay_ps": "12.00",
            "ff_slack_ps": "15.00", "ff_hold_delay_ps": "10.00", "holds_on_path": "1",
            "launch_ps": "240.00", "capture_latency_ps": "270.00", "hold_time_ps": "5.00"}
LOG = "hold step: 1 buffers added\ntree step: 1 buffers added\n"


def write_table(path, name, rows):
    lines = ["\t".join(growth_report.COLUMNS[name])] + ["\t".join(row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


class GrowthCase(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        self.data = self.root / "data"
        self.data.mkdir()
        cell_row = lambda cell: (*cell, "1.000", "2.000")
        write_table(self.data / "place.cells.tsv", "cells", [cell_row(cell) for cell in CELLS_PLACE])
        write_table(self.data / "final.cells.tsv", "cells", [cell_row(cell) for cell in CELLS_FINAL])
        write_table(self.data / "final.repeaters.tsv", "repeaters",
                    [(name, "BUFx2_ASAP7_75t_L", "0.0729", root, pin, "0", reach, example, "net1")
                     for name, root, pin, reach, example in REPEATERS])
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", [("hold1", "u_peak.b$_DFF_P_/SI")])
        self.endpoint = dict(ENDPOINT)
        self.write_endpoints()
        write_table(self.data / "final.areas.tsv", "areas", AREAS)
        self.settings = self.root / "settings.tcl"
        self.settings.write_text("set repair_hold_margin    6\n")
        self.log = self.root / "cts.log"
        self.log.write_text(LOG)
        self.output = self.root / "growth.rst"

    def tearDown(self):
        self.folder.cleanup()

    def write_endpoints(self):
        header = growth_report.COLUMNS["hold_endpoints"]
        write_table(self.data / "final.hold_endpoints.tsv", "hold_endpoints",
                    [[self.endpoint[column] for column in header]])

    def run_report(self, extra=()):
        command = [sys.executable, str(REPORT), "--data", str(self.data), "--stages", "place", "final",
                   "--settings", str(self.settings), "--output", str(self.output),
                   "--log", f"cts={self.log}",
                   "--log-step", r"hold_buffers_inserted=^hold step: ([0-9]+) buffers",
                   "--log-step", r"clock_tree_buffers_created=^tree step: ([0-9]+) buffers"]
        for origin in ORIGINS:
            command += ["--origin", origin]
        return subprocess.run(command + list(extra), capture_output=True, text=True)


class TestReport(GrowthCase):

    def test_good_tables_give_the_report(self):
        result = self.run_report()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = self.output.read_text()
        self.assertRegex(text, r"hold repair\s+0\s+1\s+0\s+\+1")
        self.assertRegex(text, r"total\s+3\s+4\s+0\s+\+4")
        self.assertRegex(text, r"clock tree(\s+0){6}\s+1(\s+0)\s+1")
        self.assertRegex(text, r"design repair\s+0\s+1(\s+0){6}\s+1")
        self.assertRegex(text, r"scan shift, register to register \(clk to clk\)\s+1\s+1\s+0\s+1\s+0")
        self.assertIn("utilization over the rows", text)
        self.assertRegex(text, r"utilization over the rows\s+27\.5%")
        self.assertRegex(text, r"hold buffers inserted\s+1")
        self.assertIn("1 hold buffers, 0 needed, 1 for the margin, 0 in hand", result.stdout)

    def test_a_miss_without_the_buffer_is_needed(self):
        self.endpoint["ss_hold_delay_ps"] = "25.00"
        self.write_endpoints()
        result = self.run_report()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 needed", result.stdout)

    def test_missing_table_fails(self):
        (self.data / "final.repeaters.tsv").unlink()
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("missing", result.stderr)

    def test_short_line_fails(self):
        with (self.data / "final.cells.tsv").open("a") as handle:
            handle.write("broken\tline\n")
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("fields", result.stderr)

    def test_wrong_header_fails(self):
        path = self.data / "final.areas.tsv"
        path.write_text(path.read_text().replace("area_um2", "area"))
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("header", result.stderr)

    def test_cell_of_no_origin_fails(self):
        with (self.data / "final.cells.tsv").open("a") as handle:
            handle.write("mystery7\tBUFx2_ASAP7_75t_L\tbuffer\t0.0729\t1.000\t2.000\n")
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("match no origin", result.stderr)

    def test_hold_load_without_endpoint_fails(self):
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", [("hold1", "u_peak.c$_DFF_P_/SI")])
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("no endpoint row", result.stderr)

    def test_unreadable_slack_fails(self):
        self.endpoint["ff_slack_ps"] = "fast"
        self.write_endpoints()
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("not a number", result.stderr)

    def test_missing_log_fails(self):
        self.log.unlink()
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("missing or empty", result.stderr)

    def test_missing_area_item_fails(self):
        write_table(self.data / "final.areas.tsv", "areas", [row for row in AREAS if row[0] != "rows"])
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("no rows", result.stderr)

    def test_settings_without_margin_fail(self):
        self.settings.write_text("set repair_setup_margin 5\n")
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("repair_hold_margin", result.stderr)


class TestGroups(unittest.TestCase):

    def group(self, cause, root, reach):
        return growth_report.group_of(cause, root, growth_report.reach_kinds(reach, "test"))

    def test_groups(self):
        cases = [
            ("clock tree", "port_in:clk:-", "flop:CLK:u_peak=3", "clock"),
            ("hold repair", "flop:QN:u_peak", "flop:SI:u_peak=1", "scan"),
            ("design repair", "port_in:scan_en:-", "flop:SE:u_peak=9,logic:A:-=1", "scan"),
            ("hold repair", "flop:QN:u_ingress", "part:smp_data:u_corr_nw=1", "sample fan-out"),
            ("hold repair", "port_in:smp_data:-", "flop:D:u_ingress=1", "sample fan-out"),
            ("design repair", "flop:QN:u_config", "part:cfg_enable:u_corr_se=2", "configuration"),
            ("design repair", "part:met_data:u_corr_ne", "flop:D:u_join=1", "metric returns"),
            ("design repair", "flop:QN:u_apb", "part:bank_wdata:u_corr_sw=1", "bank words"),
            ("hold repair", "flop:QN:u_pusch", "flop:D:u_pusch=1", "PUSCH bus"),
            ("port buffers", "flop:QN:u_pusch", "port_out:pusch_out_data:-=1", "PUSCH bus"),
            ("hold repair", "flop:QN:u_peak", "flop:D:u_peak=1,flop:SI:u_peak=1", "other"),
        ]
        for cause, root, reach, expected in cases:
            with self.subTest(root=root, reach=reach):
                self.assertEqual(self.group(cause, root, reach), expected)

    def test_unreadable_kind_fails(self):
        with self.assertRaises(growth_report.ReportError):
            self.group("hold repair", "flop:QN", "flop:SI:u_peak=1")


class TestPathClasses(unittest.TestCase):

    def test_classes(self):
        row = dict(ENDPOINT)
        self.assertEqual(growth_report.path_class(row), "scan shift, register to register (clk to clk)")
        row.update(kind="flop:D:u_pusch", startpoint="pusch_in_data[3]")
        self.assertEqual(growth_report.path_class(row), "pusch_in_data port to u_pusch (clk to clk)")
        row.update(startpoint="u_pusch.north_data[3]$_DFF_P_/QN")
        self.assertEqual(growth_report.path_class(row), "PUSCH station to station (clk to clk)")
        row.update(kind="flop:D:u_join", startpoint="u_corr_nw/met_data[3]")
        self.assertEqual(growth_report.path_class(row), "partition to spine (clk to clk)")


if __name__ == "__main__":
    unittest.main()
