# ============================================================================
# test_clock_slew.py    clock-tree slew check and session table
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "clock_slew.tcl"
TABLE = ROOT / "scripts" / "clock_slew_report.py"
PLATFORM = Path(os.environ.get("PLATFORM_DIR",
                               Path(os.environ.get("FLOW_HOME", "/missing")) / "platforms" / "asap7"))
LIBRARIES = [PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
             PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]

# ----------------------------------------------------------------------------
# Small clocked design
# ----------------------------------------------------------------------------

# A root buffer feeds one register directly and one behind a clock gate. The
# second netlist adds a register clocked from a data input.
NETLIST = """\
module tiny (clk, scan_en, d, q);
  input clk, scan_en, d;
  output q;
  wire clk_root, clk_gated, n1, n2;
  BUFx4_ASAP7_75t_L root (.A(clk), .Y(clk_root));
  ICGx2_ASAP7_75t_L gate (.CLK(clk_root), .ENA(d), .SE(scan_en), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_root), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_gated), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_L drive (.A(n2), .Y(q));
{extra}endmodule
"""
STRAY = "  DFFHQNx1_ASAP7_75t_L stray (.CLK(d), .D(n2), .QN());\n"

# Net: driver, then each load with its capacitance (fF).
NETS = {
    "clk": ("*P clk", [("*I root:A", 1.0)]),
    "clk_root": ("*I root:Y", [("*I gate:CLK", 3.0), ("*I first:CLK", 3.0)]),
    "clk_gated": ("*I gate:GCLK", [("*I second:CLK", 2.0)]),
    "d": ("*P d", [("*I gate:ENA", 1.0), ("*I first:D", 1.0)]),
    "scan_en": ("*P scan_en", [("*I gate:SE", 1.0)]),
    "n1": ("*I first:QN", [("*I second:D", 1.0)]),
    "n2": ("*I second:QN", [("*I drive:A", 1.0)]),
    "q": ("*I drive:Y", [("*P q", 1.0)]),
}
PORTS = {"clk": "I", "scan_en": "I", "d": "I", "q": "O"}
CLOCK_PINS = {"clk", "root/A", "root/Y", "gate/CLK", "gate/GCLK", "first/CLK", "second/CLK"}

BUILD = """\
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog {netlist}
link_design tiny
write_db {database}
"""

SDC = """\
create_clock -name clk -period 740.7 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
"""

HARNESS = """\
include {root}/tools/flow.mk
STAGE_TIMEOUT = 5m
session:
\t@$(call run_layout,,$(SCRIPT),$(LOG))
"""


def spef(nets):
    """A SPEF with one resistor from each driver to each of its loads."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "tiny"', '*DATE "0"', '*VENDOR "test"',
             '*PROGRAM "test"', '*VERSION "0"', '*DESIGN_FLOW "test"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in PORTS.items()]
    for net, (driver, loads) in nets.items():
        node = driver.split()[1]
        total = 0.5 + sum(cap for _, cap in loads)
        lines += ["", f"*D_NET {net} {total:.2f}", "*CONN",
                  f"{driver} {'I' if driver.startswith('*P') else 'O'}"]
        lines += [f"{load} {'O' if load.startswith('*P') else 'I'}" for load, _ in loads]
        lines += ["*CAP", f"1 {node} 0.5"]
        lines += [f"{number} {load.split()[1]} {cap}" for number, (load, cap) in enumerate(loads, 2)]
        lines += ["*RES"]
        lines += [f"{number} {node} {load.split()[1]} 0.05" for number, (load, _) in enumerate(loads, 1)]
        lines += ["*END"]
    return "\n".join(lines) + "\n"


def summary(design="prd_corr", mode="func", corner="SS", limit="80.0", pins="12387", over="0",
            worst="59.4", verdict="PASS", skip=()):
    """A session summary in the layout script's form."""
    fields = [("design", design), ("mode", mode), ("corner", corner), ("limit clk (ps)", "80.0 rise, 80.0 fall"),
              ("limit (ps)", limit), ("pins read", pins), ("pins over", over), ("worst slew (ps)", worst),
              ("worst pin", "clkbuf_0_clk/A (buffer, rise)"), ("constraint warnings", "0"),
              ("verdict", verdict)]
    return "".join(f"{name:<36} {value}\n" for name, value in fields if name not in skip)


# ----------------------------------------------------------------------------
# Layout script
# ----------------------------------------------------------------------------

class ClockSlewSession(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.path = Path(cls.folder.name)
        (cls.path / "harness.mk").write_text(HARNESS.format(root=ROOT))
        (cls.path / "settings.tcl").write_text("set thread_count 1\n")
        (cls.path / "tiny.spef").write_text(spef(NETS))
        for name, extra in (("tiny", ""), ("stray", STRAY)):
            (cls.path / f"{name}.v").write_text(NETLIST.format(extra=extra))
            (cls.path / f"{name}.tcl").write_text(BUILD.format(
                platform=PLATFORM, netlist=cls.path / f"{name}.v", database=cls.path / f"{name}.odb"))
            result = cls.run_layout(cls.path / f"{name}.tcl", cls.path / f"{name}.log", {})
            if result.returncode:
                raise RuntimeError(f"the test design {name} was not built:\n{result.stdout}{result.stderr}")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    @classmethod
    def run_layout(cls, script, log, environment):
        command = ["make", "--no-print-directory", "-f", str(cls.path / "harness.mk"), "session",
                   f"SCRIPT={script}", f"LOG={log}"]
        return subprocess.run(command, cwd=cls.path, capture_output=True, text=True,
                              env={**os.environ, **environment})

    def check(self, constraints, name, database="tiny", parasitics="tiny.spef"):
        """Run a session on the design, returning its exit code, log and report."""
        sdc = self.path / f"{name}.sdc"
        sdc.write_text(SDC + constraints)
        reports = self.path / name
        environment = {
            "SETTINGS": str(self.path / "settings.tcl"),
            "INPUT_DB": str(self.path / f"{database}.odb"),
            "SPEF_FILE": str(self.path / parasitics),
            "LIB_FILES": "  ".join(str(library) for library in LIBRARIES) + " ",
            "SDC_FILE": str(sdc),
            "SLEW_MODE": "func",
            "SLEW_CORNER": "SS",
            "REPORTS_DIR": str(reports),
            "WORST_COUNT": "20",
        }
        log = self.path / f"{name}.log"
        result = self.run_layout(SCRIPT, log, environment)
        report = reports / "clock_slew.rpt"
        return (result.returncode, log.read_text() if log.exists() else result.stderr,
                report.read_text() if report.exists() else "")

    def over_pins(self, report):
        section = report.split("over the limit\n", 1)[1].split("\n\n", 1)[0]
        return {line.split()[-1] for line in section.splitlines()[1:] if line.strip()}

    def worst_slew(self, report):
        return float(re.search(r"^worst slew \(ps\)\s+(\S+)", report, re.M).group(1))

    def test_passes_under_a_wide_limit(self):
        code, log, report = self.check("set_max_transition -clock_path 500 [all_clocks]\n", "wide")
        self.assertEqual(code, 0, log)
        self.assertRegex(report, r"pins read\s+7\n")
        self.assertRegex(report, r"pins over\s+0\n")
        self.assertRegex(report, r"limit \(ps\)\s+500\.0\n")
        self.assertRegex(report, r"verdict\s+PASS")
        self.assertTrue((self.path / "wide" / "summary.rpt").exists())
        listed = re.findall(r"^\s+[0-9.]+\s+500\.0\s+\S+\s+\S+\s+clk\s+\S+\s+(\S+)$", report, re.M)
        self.assertEqual(set(listed), CLOCK_PINS)

    def test_fails_every_pin_under_a_tight_limit(self):
        code, log, report = self.check("set_max_transition -clock_path 1 [all_clocks]\n", "tight")
        self.assertNotEqual(code, 0)
        self.assertIn("7 clock pins of tiny are over the clock-path limit", log)
        self.assertEqual(self.over_pins(report), CLOCK_PINS)
        self.assertRegex(report, r"verdict\s+FAIL")
        self.assertFalse((self.path / "tight" / "summary.rpt").exists())

    def test_fails_only_the_pins_over_the_limit(self):
        code, log, report = self.check("set_max_transition -clock_path 500 [all_clocks]\n", "measure")
        self.assertEqual(code, 0, log)
        slews = {pin: float(slew) for slew, pin in
                 re.findall(r"^\s+([0-9.]+)\s+500\.0\s+\S+\s+\S+\s+clk\s+\S+\s+(\S+)$", report, re.M)}
        levels = sorted(set(slews.values()))
        gap, low, high = max((high - low, low, high) for low, high in zip(levels, levels[1:]))
        self.assertGreater(gap, 0.5)
        code, log, report = self.check(f"set_max_transition -clock_path {(low + high) / 2:.2f} [all_clocks]\n",
                                       "between")
        self.assertNotEqual(code, 0)
        self.assertEqual(self.over_pins(report), {pin for pin, slew in slews.items() if slew >= high})

    def test_takes_the_tightest_clock_limit(self):
        code, log, report = self.check("set_max_transition -clock_path 500 [all_clocks]\n"
                                       "set_max_transition 1 [current_design]\n"
                                       "set_max_transition 2 [get_clocks clk]\n", "tightest")
        self.assertNotEqual(code, 0)
        self.assertRegex(report, r"limit \(ps\)\s+2\.0\n")

    def test_ignores_a_design_limit(self):
        code, log, report = self.check("set_max_transition -clock_path 500 [all_clocks]\n"
                                       "set_max_transition 1 [current_design]\n", "design")
        self.assertEqual(code, 0, log)
        self.assertRegex(report, r"limit \(ps\)\s+500\.0\n")

    def test_fails_without_a_limit(self):
        code, log, _ = self.check("", "none")
        self.assertNotEqual(code, 0)
        self.assertIn("sets no clock-path slew limit", log)

    def test_fails_with_a_data_path_limit_alone(self):
        code, log, _ = self.check("set_max_transition -data_path 500 [all_clocks]\n", "data")
        self.assertNotEqual(code, 0)
        self.assertIn("sets no clock-path slew limit", log)

    def test_fails_with_one_edge_limited(self):
        code, log, _ = self.check("set_max_transition -clock_path -rise 500 [all_clocks]\n", "rise")
        self.assertNotEqual(code, 0)
        self.assertIn("without a clock-path slew limit: clk fall", log)

    def test_fails_on_a_limit_that_names_no_clock(self):
        code, log, _ = self.check("set_max_transition -clock_path 500 [get_ports clk]\n", "port")
        self.assertNotEqual(code, 0)
        self.assertIn("sets no clock-path slew limit", log)

    def test_fails_on_an_sdc_error(self):
        code, log, _ = self.check("set_max_transition -clock_path 500 [all_clocks]\nno_such_command\n",
                                  "broken")
        self.assertNotEqual(code, 0)
        self.assertIn("read_sdc", log)

    def test_fails_on_a_missing_input(self):
        code, log, _ = self.check("set_max_transition -clock_path 500 [all_clocks]\n", "missing",
                                  parasitics="absent.spef")
        self.assertNotEqual(code, 0)
        self.assertIn("inputs are missing", log)
        self.assertIn("absent.spef", log)

    def test_fails_on_a_clock_net_without_parasitics(self):
        nets = {net: value for net, value in NETS.items() if net != "clk_gated"}
        (self.path / "partial.spef").write_text(spef(nets))
        code, log, _ = self.check("set_max_transition -clock_path 500 [all_clocks]\n", "partial",
                                  parasitics="partial.spef")
        self.assertNotEqual(code, 0)
        self.assertIn("clock net drivers have no parasitics, first gate/GCLK", log)

    def test_fails_on_a_register_outside_the_tree(self):
        code, log, _ = self.check("set_max_transition -clock_path 500 [all_clocks]\n", "stray",
                                  database="stray")
        self.assertNotEqual(code, 0)
        self.assertIn("register clock pins lie outside the clock network, first stray/CLK", log)


# ----------------------------------------------------------------------------
# Session table
# ----------------------------------------------------------------------------

class ClockSlewTable(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def table(self, sessions):
        arguments = []
        for session, text in sessions.items():
            path = self.path / (session.replace("/", "_") + ".rpt")
            if text is not None:
                path.write_text(text)
            arguments.append(f"{session}={path}")
        output = self.path / "table.rpt"
        result = subprocess.run([sys.executable, str(TABLE), "--output", str(output), *arguments],
                                capture_output=True, text=True)
        return result, output.read_text() if output.exists() else ""

    def test_passes_every_session(self):
        result, text = self.table({
            "prd_corr/func_ss": summary(),
            "prd_corr/shift_ff": summary(mode="shift", corner="FF", worst="39.4"),
            "corinna_prd/func_ss": summary(design="corinna_prd", worst="67.7", pins="17291"),
        })
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(text, r"prd_corr\s+shift\s+FF\s+80\.0\s+12387\s+0\s+39\.4\s+PASS")
        self.assertRegex(text, r"corinna_prd\s+func\s+SS\s+80\.0\s+17291\s+0\s+67\.7\s+PASS")
        self.assertIn("all 3 sessions passed", text)

    def test_fails_a_session_with_pins_over(self):
        result, text = self.table({"prd_corr/func_ss": summary(over="3", worst="91.0", verdict="FAIL")})
        self.assertEqual(result.returncode, 1)
        self.assertIn("3 pins over the limit", text)
        self.assertIn("1 of 1 sessions failed", text)

    def test_fails_a_worst_slew_over_the_limit(self):
        result, text = self.table({"prd_corr/func_ss": summary(worst="80.5")})
        self.assertEqual(result.returncode, 1)
        self.assertIn("over the limit with no pin counted over it", text)

    def test_fails_a_missing_summary(self):
        result, text = self.table({"prd_corr/func_ss": summary(), "prd_corr/func_ff": None})
        self.assertEqual(result.returncode, 1)
        self.assertRegex(text, r"prd_corr\s+func\s+FF\s+-\s+-\s+-\s+-\s+FAIL")

    def test_fails_a_summary_without_a_figure(self):
        result, text = self.table({"prd_corr/func_ss": summary(skip=("pins read",))})
        self.assertEqual(result.returncode, 1)
        self.assertIn("lacks pins read", text)

    def test_fails_an_unreadable_line(self):
        result, text = self.table({"prd_corr/func_ss": summary() + "stray\n"})
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot be read: stray", text)

    def test_fails_a_summary_of_another_session(self):
        result, text = self.table({"prd_corr/shift_ss": summary(mode="func")})
        self.assertEqual(result.returncode, 1)
        self.assertIn("mode is func, not shift", text)

    def test_fails_a_session_without_pins(self):
        result, text = self.table({"prd_corr/func_ss": summary(pins="0")})
        self.assertEqual(result.returncode, 1)
        self.assertIn("no clock pins read", text)

    def test_fails_a_figure_that_is_no_number(self):
        result, text = self.table({"prd_corr/func_ss": summary(limit="none")})
        self.assertEqual(result.returncode, 1)
        self.assertIn("a figure cannot be read", text)


if __name__ == "__main__":
    unittest.main()
