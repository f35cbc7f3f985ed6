# ============================================================================
# test_handoff.py    hand-off scripts on small written inputs
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_handoff  # noqa: E402
import handoff_pins  # noqa: E402
import handoff_sdc  # noqa: E402
import handoff_sources  # noqa: E402

SOURCE = """\
set constraint_mode func
source [file join [file dirname [info script]] part.ports.sdc]

# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Functional mode: scan muxes select D.
if {$constraint_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
"""

PORTS = """\
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \\
    [all_inputs]
set_load 4 [all_outputs]

set_max_delay 740 -from [get_ports rst_n]
"""

WRITTEN = """\
create_clock -name clk -period 740.700 [get_ports {clk}]
set_false_path -hold\\
    -from [get_clocks {apb_clk}]\\
    -to [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 444.420 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {din}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {din}]
set_output_delay 444.420 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {dout}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {dout}]
"""

ARRIVALS = {"clk": {"mean": 224.0, "early": 208.0, "late": 240.0, "pin": "u_a/CLK"}}
CREDITS = {("dout", "setup"): (40.0, 7.5), ("dout", "hold"): (30.0, 6.0)}


class SdcTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        (self.folder / "part.func.sdc").write_text(SOURCE)
        (self.folder / "part.ports.sdc").write_text(PORTS)

    def sources(self):
        return handoff_sdc.source_exceptions(self.folder / "part.func.sdc")

    def test_strip_leaves_out_continued_driving_cells(self):
        text, removed = handoff_sdc.strip_driving_cells(PORTS)
        self.assertEqual(removed, 1)
        self.assertNotIn("all_inputs", text)
        self.assertIn("set_load 4", text)

    def test_exceptions_carry_their_reasons(self):
        lines, carried = handoff_sdc.resolve(WRITTEN, self.sources(), ARRIVALS, CREDITS)
        self.assertEqual(carried, 2)
        text = "\n".join(lines)
        self.assertIn("# The two clocks have no phase relation", text)
        self.assertIn("# Functional mode: scan muxes select D.\nset_case_analysis 0", text)

    def test_delays_take_the_reference_arrivals_and_credit(self):
        lines, _ = handoff_sdc.resolve(WRITTEN, self.sources(), ARRIVALS, CREDITS)
        delays = {(line.split()[0], "-max" if " -max " in line else "-min"): float(line.split()[1])
                  for line in lines if "_delay " in line}
        self.assertAlmostEqual(delays[("set_input_delay", "-max")], 444.42 + 240.0)
        self.assertAlmostEqual(delays[("set_input_delay", "-min")], 208.0)
        self.assertAlmostEqual(delays[("set_output_delay", "-max")], 444.42 - 208.0 - 7.5)
        self.assertAlmostEqual(delays[("set_output_delay", "-min")], -240.0 + 6.0)
        self.assertFalse(any("-reference_pin" in line for line in lines))

    def test_exception_without_reason_fails(self):
        (self.folder / "part.ports.sdc").write_text(PORTS.replace("\nset_max_delay", "\nset_load 1 x\nset_max_delay"))
        written = WRITTEN + "set_max_delay -from [get_ports {rst_n}] 740.000\n"
        with self.assertRaisesRegex(handoff_sdc.SdcError, "has no reason comment"):
            handoff_sdc.resolve(written, self.sources(), ARRIVALS, CREDITS)

    def test_exception_without_source_fails(self):
        written = WRITTEN + "set_false_path -from [get_ports {other}]\n"
        with self.assertRaisesRegex(handoff_sdc.SdcError, "no source exception"):
            handoff_sdc.resolve(written, self.sources(), ARRIVALS, CREDITS)

    def test_unmeasured_reference_pin_fails(self):
        written = WRITTEN.replace("u_a/CLK}] [get_ports {din}]", "u_b/CLK}] [get_ports {din}]", 1)
        with self.assertRaisesRegex(handoff_sdc.SdcError, "not the one measured"):
            handoff_sdc.resolve(written, self.sources(), ARRIVALS, CREDITS)

    def test_moved_port_slack_fails(self):
        source, plain = self.folder / "a.ports", self.folder / "b.ports"
        source.write_text("port din setup 10.000 0.000\nport din hold 5.000 0.000\n")
        plain.write_text("port din setup 10.000 0.000\nport din hold 4.000 0.000\n")
        args = argparse.Namespace(source_ports=source, plain_ports=plain, tolerance=0.05)
        with self.assertRaisesRegex(handoff_sdc.SdcError, "1 port slacks differ"):
            handoff_sdc.command_compare(args)
        plain.write_text(source.read_text())
        handoff_sdc.command_compare(args)


# ----------------------------------------------------------------------------
# Read-back verdict
# ----------------------------------------------------------------------------

class CheckTest(unittest.TestCase):
    LEVEL = "blk"

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        base = self.folder / self.LEVEL
        base.mkdir()
        for name in ("blk.lef", "blk.pg.v", "blk.v", "blk.spef", "blk_ss.lib", "blk_func_ss.sdc", "blk.gds"):
            (base / name).write_text("content\n")
        for name, first in (("budget/blk_budget.tsv", "# port budgets"), ("pins/blk_pins.tsv", "#"),
                            ("pins/blk_placed.tsv", "#"), ("timing/port_budget.rpt", "Partition port paths")):
            (self.folder / name).parent.mkdir(exist_ok=True)
            (self.folder / name).write_text(first + "\n")
        self.figures = {"lef": "figure macro blk\nfigure size 10.000 20.000\nfigure signal_ports 3 abc",
                        "link": "figure instances 9\nfigure supply_pins 18\nfigure open_supply_pins 0\n"
                                "figure signal_ports 3 abc",
                        "liberty": "figure cell blk\nfigure signal_ports 3 abc",
                        "netlist": "figure instances 9\nfigure signal_ports 3 abc",
                        "spef": "figure drivers_unannotated 0\nfigure drivers_partial 0\nfigure drivers_unloaded 2",
                        "sdc": "figure clocks 1\nfigure setup 10.000\nfigure hold 5.000"}

    def results(self, changes=None, skip=()):
        changes = changes or {}
        files = {"lef": "blk.lef", "link": "blk.pg.v", "liberty": "blk_ss.lib", "netlist": "blk.v",
                 "spef": "blk.spef", "sdc": "blk_func_ss.sdc"}
        lines = ["session all", "begin kit ", "message Warning 1212: a kit note", "end kit"]
        for step, name in files.items():
            if step in skip:
                continue
            lines += [f"begin {step} {self.folder / self.LEVEL / name}", changes.get(step, self.figures[step]),
                      f"end {step}"]
        lines.append("done")
        path = self.folder / "results.txt"
        path.write_text("\n".join(lines) + "\n")
        return path

    def verdicts(self, results):
        args = argparse.Namespace(folder=self.folder, results=[results], level=[self.LEVEL], corners=["ss"],
                                  modes=["func"], sessions=[], allow=["ORD-2011"], gds=False, block=[], empty=[])
        return {(what, Path(file).name): (state, detail) for state, what, file, detail in check_handoff.check(args)}

    def test_clean_records_pass(self):
        failed = [key for key, (state, _) in self.verdicts(self.results()).items() if state == "FAIL"]
        self.assertEqual(failed, [])

    def test_warning_fails_the_view(self):
        results = self.results({"sdc": self.figures["sdc"] + "\nmessage Warning 366: port 'smp_x' not found."})
        self.assertEqual(self.verdicts(results)[("sdc", "blk_func_ss.sdc")][0], "FAIL")

    def test_allowed_message_passes(self):
        results = self.results({"link": self.figures["link"] + "\nmessage [WARNING ORD-2011] LEF master X"})
        self.assertEqual(self.verdicts(results)[("link", "blk.pg.v")][0], "PASS")

    def test_unannotated_net_fails(self):
        results = self.results({"spef": self.figures["spef"].replace("unannotated 0", "unannotated 4")})
        state, detail = self.verdicts(results)[("spef", "blk.spef")]
        self.assertEqual(state, "FAIL")
        self.assertIn("4 loaded drivers unannotated", detail)

    def test_view_without_read_back_fails(self):
        verdict = self.verdicts(self.results(skip=("liberty",)))[("liberty", "blk_ss.lib")]
        self.assertEqual(verdict, ("FAIL", "no read-back session read it"))

    def test_missing_view_fails(self):
        (self.folder / self.LEVEL / "blk.spef").unlink()
        self.assertEqual(self.verdicts(self.results())[("spef", "blk.spef")], ("FAIL", "missing or empty"))

    def test_ports_that_differ_fail(self):
        results = self.results({"liberty": "figure cell blk\nfigure signal_ports 4 abd"})
        self.assertEqual(self.verdicts(results)[("ports", self.LEVEL)][0], "FAIL")

    def test_stopped_session_fails(self):
        path = self.results()
        path.write_text("\n".join(path.read_text().splitlines()[:6]) + "\n")
        self.assertEqual(self.verdicts(path)[("session", "results.txt")][0], "FAIL")

    def test_manifest_mismatch_fails(self):
        spef = self.folder / self.LEVEL / "blk.spef"
        digest = hashlib.sha256(spef.read_bytes()).hexdigest()
        manifest = self.folder / "MANIFEST.tsv"
        manifest.write_text(f"file\tbytes\tsha256\nblk/blk.spef\t{spef.stat().st_size}\t{digest}\n")
        spef.write_text("contenT\n")
        state, detail = self.verdicts(self.results())[("manifest", "MANIFEST.tsv")]
        self.assertEqual(state, "FAIL")
        self.assertIn("does not match its sha256", detail)


# ----------------------------------------------------------------------------
# Pins, budget and sources
# ----------------------------------------------------------------------------

class PinTest(unittest.TestCase):
    DIE = (0.0, 0.0, 10.0, 20.0)
    PORTS = [{"name": "a", "direction": "input", "layer": "M4", "box": (9.9, 5.0, 10.0, 5.1)},
             {"name": "b", "direction": "output", "layer": "M5", "box": (2.0, 19.9, 2.1, 20.0)}]

    def test_mirror_swaps_east_and_west_and_turns_north(self):
        rows = {row["port"]: row for row in handoff_pins.pin_rows(self.DIE, self.PORTS, mirrored=True)}
        self.assertEqual((rows["a"]["side"], rows["a"]["side_my"]), ("east", "west"))
        self.assertAlmostEqual(rows["a"]["position_my"], 5.05)
        self.assertEqual(rows["b"]["side_my"], "north")
        self.assertAlmostEqual(rows["b"]["position_my"], 7.95)

    def test_instance_pins_in_place_pass_and_moved_pin_fails(self):
        instances = {"u_r0": {"master": "blk", "orient": "R0", "box": (0.0, 0.0, 10.0, 20.0)},
                     "u_my": {"master": "blk", "orient": "MY", "box": (30.0, 0.0, 40.0, 20.0)}}
        pins = {"u_r0": {"a": {"layers": ["M4"], "box": (9.9, 5.0, 10.0, 5.1)},
                         "b": {"layers": ["M5"], "box": (2.0, 19.9, 2.1, 20.0)}},
                "u_my": {"a": {"layers": ["M4"], "box": (30.0, 5.0, 30.1, 5.1)},
                         "b": {"layers": ["M5"], "box": (37.9, 19.9, 38.0, 20.0)}}}
        rows = handoff_pins.check_instances(self.DIE, self.PORTS, instances, pins, "blk")
        self.assertEqual([row[5] for row in rows], [2, 2])
        pins["u_my"]["a"]["box"] = (39.9, 5.0, 40.0, 5.1)
        with self.assertRaisesRegex(handoff_pins.PinError, "u_my/a lies at"):
            handoff_pins.check_instances(self.DIE, self.PORTS, instances, pins, "blk")


class BudgetTest(unittest.TestCase):
    def test_missing_flat_session_fails(self):
        folder = Path(tempfile.mkdtemp())
        session = folder / "port_paths.txt"
        session.write_text("mode func\ncorner SS\nperiod 740.700\n")
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_budget.py"), str(session),
                                 "--output", str(folder / "budget.tsv")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertFalse((folder / "budget.tsv").exists())


class SourcesTest(unittest.TestCase):
    def test_stamp_of_other_content_fails(self):
        folder = Path(tempfile.mkdtemp())
        database = folder / "blk" / "final.odb"
        database.parent.mkdir()
        database.write_text("routed\n")
        stamp = folder / "inputs.stamp"
        digest = hashlib.sha256(b"routed\n").hexdigest()
        stamp.write_text(f"var tool=x\nfile {digest} build/blk/final.odb\n")
        self.assertIsNone(handoff_sources.check(stamp, database))
        database.write_text("rerouted\n")
        self.assertIn("another blk/final.odb", handoff_sources.check(stamp, database))
        self.assertIn("is missing", handoff_sources.check(folder / "none.stamp", database))


if __name__ == "__main__":
    unittest.main()
