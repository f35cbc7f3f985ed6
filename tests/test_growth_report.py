# ============================================================================
# test_growth_report.py    growth report on written stage tables
# ============================================================================
"""The growth report counts added cells by cause, groups repeaters by net
and judges hold buffers against the margin, at the top and at the
partition. It refuses a missing table, an unreadable line, a cell of no
known origin, an unknown or untraced hold load, an unknown level and a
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
                   "--hold-pattern", "hold*", "--log", f"cts={self.log}",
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
        self.assertIn("1 hold buffers, 0 needed, 1 for the margin, 0 padding", result.stdout)
        self.assertRegex(text, r"final\s+1\s+0\s+1\s+0")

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

    def test_untraced_hold_load_fails(self):
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", [("hold1", "-")])
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("hold buffer hold1 has no load that could be traced", result.stderr)

    def test_hold_buffer_missing_from_loads_fails(self):
        (self.data / "final.hold_loads.tsv").write_text("\t".join(growth_report.COLUMNS["hold_loads"]) + "\n")
        write_table(self.data / "final.hold_endpoints.tsv", "hold_endpoints", [])
        result = self.run_report()
        self.assertEqual(result.returncode, 2)
        self.assertIn("1 hold buffers have no row in the load table, first hold1", result.stderr)

    def test_unknown_level_fails(self):
        result = self.run_report(["--design", "prd_spine"])
        self.assertEqual(result.returncode, 2)
        self.assertIn("none of", result.stderr)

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


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

COMBINER = "g_combine[0].u_combiner.assembly[20]$_DFFE_PP_"
SRAM = "g_combine[0].u_previous_low.u_macro"
PARTITION_PLACE = [
    (COMBINER, "SDFHx1_ASAP7_75t_L", "flop", "0.2900"),
    ("cfg_enable_q$_DFF_P_", "SDFHx1_ASAP7_75t_L", "flop", "0.2900"),
    ("u_metric.total[3]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "flop", "0.2900"),
    ("_100_", "AO21x1_ASAP7_75t_L", "logic", "0.0800"),
    ("TAP_1", "TAPCELL_ASAP7_75t_L", "tap", "0.0300"),
    (SRAM, "fakeram_256x128", "block", "1052.4500"),
]
PARTITION_FINAL = PARTITION_PLACE + [
    ("hold1", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("hold2", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("hold3", "BUFx2_ASAP7_75t_L", "buffer", "0.0729"),
    ("clkbuf_0_clk", "BUFx16f_ASAP7_75t_L", "buffer", "0.3208"),
]
PARTITION_REPEATERS = [
    ("hold1", "flop:QN:u_combiner", f"{COMBINER}/QN",
     "sram:wd_in:fakeram_256x128=1,logic:B1:-=1", f"{SRAM}/wd_in[20],_100_/B1"),
    ("hold2", "port_in:cfg_enable:-", "cfg_enable", "flop:D:-=1", "cfg_enable_q$_DFF_P_/D"),
    ("hold3", "flop:QN:u_metric", "u_metric.total[3]$_DFFE_PP_/QN", "flop:SI:u_combiner=1", f"{COMBINER}/SI"),
    ("clkbuf_0_clk", "port_in:clk:-", "clk", "flop:CLK:u_combiner=2,sram:clk:fakeram_256x128=1",
     f"{COMBINER}/CLK,{SRAM}/clk"),
]
PARTITION_LOADS = [("hold1", f"{SRAM}/wd_in[20]"), ("hold1", "_100_/B1"),
                   ("hold2", "cfg_enable_q$_DFF_P_/D"), ("hold3", f"{COMBINER}/SI")]
# endpoint, kind, load, startpoint, ss slack, ss hold delay, ff slack, ff hold delay
PARTITION_ENDPOINTS = [
    (f"{SRAM}/wd_in[20]", "sram:wd_in:fakeram_256x128", f"{SRAM}/wd_in[20]", f"{COMBINER}/QN",
     "90.00", "74.00", "21.00", "39.00"),
    (f"{COMBINER}/D", "flop:D:u_combiner", "_100_/B1", f"{COMBINER}/QN", "110.00", "52.00", "88.00", "30.00"),
    ("cfg_enable_q$_DFF_P_/D", "flop:D:-", "cfg_enable_q$_DFF_P_/D", "cfg_enable",
     "40.00", "20.00", "20.00", "16.00"),
    (f"{COMBINER}/SI", "flop:SI:u_combiner", f"{COMBINER}/SI", "u_metric.total[3]$_DFFE_PP_/QN",
     "45.00", "15.00", "30.00", "10.00"),
]
PARTITION_AREAS = [("die", "34517.0", "1"), ("core", "34502.1", "1"), ("rows", "22881.3", "2468"),
                   ("rows_blocked", "0.0", "10"), ("rows_on_blocks", "0.0", "1"),
                   ("core_on_blocks", "1052.4", "1"), ("cells_block", "1052.4", "1"),
                   ("cells_flop", "0.9", "3"), ("cells_buffer", "0.6", "4"), ("cells_tap", "0.03", "1")]


class TestPartitionReport(GrowthCase):

    def setUp(self):
        super().setUp()
        cell_row = lambda cell: (*cell, "1.000", "2.000")
        write_table(self.data / "place.cells.tsv", "cells", [cell_row(cell) for cell in PARTITION_PLACE])
        write_table(self.data / "final.cells.tsv", "cells", [cell_row(cell) for cell in PARTITION_FINAL])
        write_table(self.data / "final.repeaters.tsv", "repeaters",
                    [(name, "BUFx2_ASAP7_75t_L", "0.0729", root, pin, "0", reach, example, "net1")
                     for name, root, pin, reach, example in PARTITION_REPEATERS])
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", PARTITION_LOADS)
        rows = []
        for endpoint, kind, load, start, ss_slack, ss_delay, ff_slack, ff_delay in PARTITION_ENDPOINTS:
            rows.append([endpoint, kind, "1", load, start, "clk", "clk", min(ss_slack, ff_slack, key=float),
                         ss_slack, ss_delay, ff_slack, ff_delay, "1", "140.00", "130.00", "50.00"])
        write_table(self.data / "final.hold_endpoints.tsv", "hold_endpoints", rows)
        write_table(self.data / "final.areas.tsv", "areas", PARTITION_AREAS)

    def test_partition_tables(self):
        result = self.run_report(["--design", "prd_corr"])
        self.assertEqual(result.returncode, 0, result.stderr)
        text = self.output.read_text()
        self.assertIn("3 hold buffers, 1 needed, 1 for the margin, 1 padding", result.stdout)
        self.assertRegex(text, r"several classes\s+0\s+1\s+1\s+0\s+0\s+-\s+-")
        self.assertRegex(text, r"register to fakeram_256x128 inputs\s+1\s+0\s+0\s+0\s+0\s+21\.0\s+-18\.0")
        self.assertRegex(text, r"register to register, u_combiner\s+1\s+0\s+0\s+0\s+0\s+88\.0\s+58\.0")
        self.assertRegex(text, r"cfg_\* to registers\s+1\s+1\s+0\s+1\s+0\s+20\.0\s+4\.0")
        self.assertRegex(text, r"scan shift, register to register\s+1\s+1\s+0\s+0\s+1\s+30\.0\s+20\.0")
        self.assertRegex(text, r"total\s+4\s+3\s+1\s+1\s+1")
        self.assertRegex(text, r"\nregister to fakeram_256x128 inputs\s+1\s+1\s+0\s+0\n")
        self.assertRegex(text, r"hold repair\s+0\s+0\s+1\s+0\s+1\s+1\s+0\s+0\s+3")
        self.assertRegex(text, r"clock tree(\s+0){6}\s+1\s+0\s+1")
        self.assertRegex(text, r"\nfinal\s+3\s+1\s+1\s+1\n")
        self.assertIn("5 Partition utilization", text)
        self.assertRegex(text, r"SRAMs within the core\s+1,052\.4\s+1")

    def test_partition_untraced_hold_load_fails(self):
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", PARTITION_LOADS[:2] + [("hold2", "-")]
                    + PARTITION_LOADS[3:])
        result = self.run_report(["--design", "prd_corr"])
        self.assertEqual(result.returncode, 2)
        self.assertIn("hold buffer hold2 has no load that could be traced", result.stderr)

    def test_partition_hold_buffer_dropped_from_loads_fails(self):
        write_table(self.data / "final.hold_loads.tsv", "hold_loads", PARTITION_LOADS[:3])
        result = self.run_report(["--design", "prd_corr"])
        self.assertEqual(result.returncode, 2)
        self.assertIn("first hold3", result.stderr)


class TestPartitionGroups(unittest.TestCase):

    def group(self, cause, root, reach):
        return growth_report.partition_group(cause, root, growth_report.reach_kinds(reach, "test"))

    def test_groups(self):
        cases = [
            ("clock tree", "port_in:clk:-", "flop:CLK:u_ingest=3", "clock"),
            ("clock tree", "flop:QN:u_ingest", "sram:clk:fakeram_256x64=1", "clock"),
            ("hold repair", "flop:QN:u_metric", "flop:SI:u_lane0=1", "scan"),
            ("hold repair", "port_in:scan_in:-", "flop:SI:u_metric=1", "scan"),
            ("hold repair", "port_in:smp_data:-", "flop:D:-=1", "sample inputs"),
            ("hold repair", "port_in:bank_wdata:-", "flop:D:-=1", "bank inputs"),
            ("hold repair", "port_in:cfg_pucch_cover:-", "flop:D:-=1", "configuration"),
            ("port buffers", "flop:QN:u_metric", "port_out:met_data:-=1", "metric outputs"),
            ("hold repair", "port_in:met_ready:-", "flop:D:u_metric=1", "metric outputs"),
            ("hold repair", "flop:QN:u_combiner", "sram:wd_in:fakeram_256x128=1,logic:B1:-=1", "SRAM inputs"),
            ("setup repair", "logic:Y:-", "flop:D:u_ingest=2", "other"),
        ]
        for cause, root, reach, expected in cases:
            with self.subTest(root=root, reach=reach):
                self.assertEqual(self.group(cause, root, reach), expected)


class TestPartitionClasses(unittest.TestCase):

    def test_classes(self):
        row = dict(ENDPOINT, kind="flop:SI:u_lane1", startpoint="u_metric.met_data[18]$_DFFE_PP_/QN")
        cases = [
            ({}, "scan shift, register to register"),
            ({"startpoint": "scan_in[11]"}, "scan_in to the chain heads"),
            ({"kind": "sram:wd_in:fakeram_256x64", "startpoint": "u_ingest.ram_wdata[244]$_DFFE_PP_/QN"},
             "register to fakeram_256x64 inputs"),
            ({"kind": "sram:addr_in:fakeram_256x128",
              "startpoint": "g_combine[0].u_combiner.ram_addr[4]$_DFFE_PP_/QN"},
             "register to fakeram_256x128 inputs"),
            ({"kind": "flop:D:-", "startpoint": "cfg_pucch_cover[7]"}, "cfg_* to registers"),
            ({"kind": "flop:D:-", "startpoint": "smp_data[39]"}, "smp_* to registers"),
            ({"kind": "flop:D:-", "startpoint": "bank_wdata[3]"}, "bank_* to registers"),
            ({"kind": "flop:D:-", "startpoint": "rst_n"}, "rst_n to registers"),
            ({"kind": "port_out:met_data:-", "startpoint": "u_metric.met_data[3]$_DFFE_PP_/QN"},
             "register to met_* outputs"),
            ({"kind": "flop:D:u_combiner", "startpoint": "g_combine[1].u_combiner.assembly[53]$_DFFE_PP_/QN"},
             "register to register, u_combiner"),
            ({"kind": "flop:D:u_lane0", "startpoint": "u_fanout.lane_data[3]$_DFF_P_/QN"},
             "register to register, u_lane0"),
            ({"kind": "flop:D:-", "startpoint": "u_ingest.cfg_seen$_DFF_P_/QN"}, "other"),
        ]
        for change, expected in cases:
            with self.subTest(change=change):
                self.assertEqual(growth_report.partition_class(dict(row, **change)), expected)

    def test_owner_skips_generate_scopes(self):
        self.assertEqual(growth_report.owner_of("g_stream[0].g_buffer[1].u_symbol_buffer.u_macro/wd_in[3]"),
                         "u_symbol_buffer")
        self.assertEqual(growth_report.owner_of("u_config.g_snapshot[0].kept[10]$_DFF_P_/QN"), "u_config")
        self.assertEqual(growth_report.owner_of("cfg_enable_q$_DFF_P_/QN"), "-")


class TestGroups(unittest.TestCase):

    def group(self, cause, root, reach):
        return growth_report.top_group(cause, root, growth_report.reach_kinds(reach, "test"))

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
        self.assertEqual(growth_report.top_class(row), "scan shift, register to register (clk to clk)")
        row.update(kind="flop:D:u_pusch", startpoint="pusch_in_data[3]")
        self.assertEqual(growth_report.top_class(row), "pusch_in_data port to u_pusch (clk to clk)")
        row.update(startpoint="u_pusch.north_data[3]$_DFF_P_/QN")
        self.assertEqual(growth_report.top_class(row), "PUSCH station to station (clk to clk)")
        row.update(kind="flop:D:u_join", startpoint="u_corr_nw/met_data[3]")
        self.assertEqual(growth_report.top_class(row), "partition to spine (clk to clk)")


if __name__ == "__main__":
    unittest.main()
