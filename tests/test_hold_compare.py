# ============================================================================
# test_hold_compare.py    endpoint comparison of flow and sign-off hold
# ============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_compare.py"

# ----------------------------------------------------------------------------
# Small design
# ----------------------------------------------------------------------------

# A clock buffer feeds a launching register s and three capturing registers,
# and s drives every endpoint through one buffer u1. Slacks are in ps, the
# flow's first and sign-off's second. rb sits below the 3 ps margin at
# sign-off with a gap of 2.5 ps, and rc has a wide gap far from the margin.
ENDPOINTS = {
    "ra/D":  ("register", 10.0, 9.0),
    "rb/D":  ("register", 5.0, 2.5),
    "rc/SI": ("register", 40.0, 30.0),
    "q":     ("output", 60.0, 61.0),
}
NETS = {
    "clk": [("PIN", "clk"), ("ck", "A")],
    "clk_leaf": [("ck", "Y"), ("s", "CLK"), ("ra", "CLK"), ("rb", "CLK"), ("rc", "CLK")],
    "n1": [("s", "QN"), ("u1", "A")],
    "n2": [("u1", "Y"), ("ra", "D"), ("rb", "D"), ("rc", "SI"), ("PIN", "q")],
}
CELLS = {"ck": "BUFx4_ASAP7_75t_L", "s": "SDFHx1_ASAP7_75t_L", "u1": "BUFx2_ASAP7_75t_L",
         "ra": "SDFHx1_ASAP7_75t_L", "rb": "SDFHx1_ASAP7_75t_L", "rc": "SDFHx1_ASAP7_75t_L"}


def path_points(endpoint):
    """Launch and capture points of the path to an endpoint, times in ps.

    The timer's JSON lists every pin, its text report the output pins and
    the register pins alone, as without the input_pin field.
    """
    capture = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
    launch = [("clk", "in", 5.0), ("ck/A", CELLS["ck"], 6.0), ("ck/Y", CELLS["ck"], 20.0),
              ("s/CLK", CELLS["s"], 21.0), ("s/QN", CELLS["s"], 50.0), ("u1/A", CELLS["u1"], 51.0),
              ("u1/Y", CELLS["u1"], 60.0), (endpoint, "out" if capture is None else CELLS[capture], 61.0)]
    clock = [("clk", "in", 5.0), ("ck/A", CELLS["ck"], 6.0), ("ck/Y", CELLS["ck"], 20.0)]
    if capture:
        clock.append((f"{capture}/CLK", CELLS[capture], 21.0))
    return launch, clock


def shown(points):
    return [point for point in points if not point[0].endswith("/A")]


def timing_report(endpoint, slack_ps, scale, digits, corner):
    """A full report of one hold path, in the timer's layout, times divided by scale."""
    launch, clock = path_points(endpoint)
    def value(ps):
        return f"{ps / scale:.{digits}f}"
    capture = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    lines = ["Startpoint: s", "            (rising edge-triggered flip-flop clocked by clk)",
             f"Endpoint: {capture}", "          (rising edge-triggered flip-flop clocked by clk)",
             "Path Group: clk", "Path Type: min"]
    if corner:
        lines.append(f"Corner: {corner}")
    lines += ["", "Fanout       Cap      Slew     Delay      Time   Description", "-" * 70,
              f"{'':>30}{value(0):>10}{value(0):>10}   clock clk (rise edge)"]
    for pin, cell, time in shown(launch):
        lines.append(f"     1    2.0000{value(10):>10}{value(1):>10}{value(time):>10} ^ {pin} ({cell})")
    lines += [f"{'':>40}{value(launch[-1][2]):>10}   data arrival time", "",
              f"{'':>30}{value(0):>10}{value(0):>10}   clock clk (rise edge)"]
    for pin, cell, time in shown(clock):
        lines.append(f"{'':>20}{value(10):>10}{value(1):>10}{value(time):>10} ^ {pin} ({cell})")
    required = launch[-1][2] - slack_ps
    lines += [f"{'':>30}{value(8):>10}{value(29):>10}   clock uncertainty",
              f"{'':>30}{value(required - 29):>10}{value(required):>10}   library hold time",
              f"{'':>40}{value(required):>10}   data required time", "-" * 70,
              f"{'':>40}{value(required):>10}   data required time",
              f"{'':>40}{value(-launch[-1][2]):>10}   data arrival time", "-" * 70,
              f"{'':>40}{value(slack_ps):>10}   slack (MET)", "", ""]
    return lines


def json_path(endpoint, slack_ps):
    launch, clock = path_points(endpoint)
    nets = {(instance, pin): net for net, pins in NETS.items() for instance, pin in pins}
    def point(pin, cell, time):
        instance, _, name = pin.rpartition("/")
        entry = {"instance": instance, "cell": cell, "pin": pin, "arrival": time * 1e-12}
        if instance:
            entry["net"] = nets[(instance, name)]
        return entry
    return {"checks": [{
        "type": "check", "path_group": "clk", "path_type": "min",
        "startpoint": "s/QN", "endpoint": endpoint,
        "source_clock_path": [point(*entry) for entry in launch[:4]],
        "source_path": [point(*entry) for entry in launch[4:]],
        "target_clock_path": [point(*entry) for entry in clock],
        "slack": slack_ps * 1e-12}]}


def def_text():
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER ;",
             "END SPECIALNETS", f"NETS {len(NETS)} ;"]
    for net, pins in NETS.items():
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins[:2]))
        for instance, pin in pins[2:]:
            lines.append(f"      ( {instance} {pin} )")
        lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 100 200 ) ( 300 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Case:
    """A good set of inputs for mode func, which a test may spoil before the run."""

    def __init__(self, folder, endpoints=None, margin="3"):
        self.folder = folder
        self.endpoints = dict(ENDPOINTS if endpoints is None else endpoints)
        self.settings = folder / "settings.tcl"
        self.flow = folder / "flow"
        self.reports = folder / "reports"
        self.signoff = folder / "signoff"
        self.timing = self.signoff / "timing" / "func" / "FF"
        self.output = folder / "out" / "hold_compare.rpt"
        self.margin = margin
        self.signoff_only = {}

    def write(self):
        for path in (self.flow, self.reports, self.timing, self.signoff / "layout"):
            path.mkdir(parents=True, exist_ok=True)
        self.settings.write_text("set thread_count 4\n\n"
                                 f"set repair_hold_margin      {self.margin}\n")
        flow = {name: (kind, slack) for name, (kind, slack, _) in self.endpoints.items()}
        signoff = {name: (kind, slack) for name, (kind, _, slack) in self.endpoints.items()}
        signoff.update(self.signoff_only)
        flow_worst = min(flow, key=lambda name: flow[name][1])
        signoff_worst = min(signoff, key=lambda name: signoff[name][1])

        rows = sorted(flow, key=lambda name: flow[name][1])
        lines = ["# design\ttiny", "# mode\tfunc", "# corner\tff", "# database\tfinal.odb",
                 "# constraints\ttiny.func.sdc", f"# worst hold (ps)\t{flow[flow_worst][1]:.3f}",
                 "endpoint\tslack_ps\tkind\tcell\trole\tgroup\tstartpoint"]
        for name in rows:
            kind, slack = flow[name]
            role = "output hold" if kind == "output" else "hold"
            lines.append(f"{name}\t{slack:.3f}\t{kind}\tSDFHx1_ASAP7_75t_L\t{role}\tclk\ts/QN")
        lines.append(f"# endpoints\t{len(rows)}")
        (self.flow / "func_endpoints.tsv").write_text("\n".join(lines) + "\n")
        (self.flow / "func_path.json").write_text(json.dumps(json_path(flow_worst, flow[flow_worst][1])))

        (self.reports / "final_metrics.rpt").write_text(
            "design                               tiny\n"
            f"func hold WNS ff (ps)               {flow[flow_worst][1]:.1f}\n")
        (self.reports / "final_func_hold_ff.rpt").write_text(
            "\n".join(timing_report(flow_worst, flow[flow_worst][1], 1.0, 1, "ff")) + "\n")

        lines = ["sdc\tcreate_clock\t-name\tclk\t-period\t0.740700\tports:clk",
                 "clock\tclk\t0.740700\t\tclk",
                 "slack\tmax\tsetup\t0\t0.300000\tra/D\ts/QN"]
        for name, (kind, slack) in signoff.items():
            port = "1" if kind == "output" else "0"
            role = "output hold" if kind == "output" else "hold"
            lines.append(f"slack\tmin\t{role}\t{port}\t{slack / 1000:.6f}\t{name}\ts/QN")
        lines += ["worst\tmax\t0.300000", f"worst\tmin\t{signoff[signoff_worst][1] / 1000:.6f}"]
        (self.timing / "sta.tsv").write_text("\n".join(lines) + "\n")

        # The timer orders paths by group, so a wider path of another group
        # comes first, as in the real report.
        first = [line.replace("Path Group: clk", "Path Group: apb_clk")
                 for line in timing_report("ra/D", signoff["ra/D"][1] + 50, 1000.0, 4, None)]
        (self.timing / "hold.rpt").write_text(
            "[WARNING STA-1010] No common period was found between clocks clk and apb_clk.\n"
            + "\n".join(first + timing_report(signoff_worst, signoff[signoff_worst][1], 1000.0, 4, None)) + "\n")
        (self.timing / "sta.tcl").write_text(
            'set ::so::odb "/run/layout/final.odb"\n'
            'set ::so::spef "/run/parasitics/FF.spef"\n'
            'set ::so::sdc [list "/run/flow/constraints/tiny.func.sdc"]\n'
            'set ::so::vars [list "SIGNOFF_CORNER" "FF" "SIGNOFF_ROLE" "fast" "SIGNOFF_MODE" "func"]\n')
        (self.signoff / "layout" / "final.def").write_text(def_text())
        return self

    def run(self, *options):
        command = [sys.executable, str(SCRIPT), "--settings", str(self.settings), "--flow", str(self.flow),
                   "--flow-reports", str(self.reports), "--signoff", str(self.signoff),
                   "--modes", "func", "--output", str(self.output), *options]
        result = subprocess.run(command, capture_output=True, text=True)
        result.report = self.output.read_text() if self.output.exists() else ""
        return result


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def fails(result, *words):
    assert result.returncode == 1, result.stdout + result.stderr
    said = result.stdout + result.stderr
    for word in words:
        assert word in said, said


# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------

def test_good_input_passes(tmp_path):
    result = Case(tmp_path).write().run()
    assert result.returncode == 0, result.stdout + result.stderr
    report = result.report
    assert "hold compare: PASS in func" in report
    assert "hold margin         3 ps" in report
    assert "  6. an endpoint that a --judged pattern names has sign-off hold slack below" in report
    assert "   1 func      10.000     40.000         30.000  register    rc/SI" in report
    assert "gap above 2 ps                 2 of 4" in report
    assert "covered by the margin    rb/D" in report
    assert "data nets            n1, n2" in report
    assert report.count("capture clock nets   clk, clk_leaf") == 2
    assert "The flow's worst path passes every pin of sign-off's: yes." in report
    assert "DIFFERS" not in report


def test_port_startpoint_is_read(tmp_path):
    case = Case(tmp_path).write()
    report = case.reports / "final_func_hold_ff.rpt"
    port_path = ["Startpoint: p_in (input port clocked by clk)",
                 "Endpoint: rb", "          (rising edge-triggered flip-flop clocked by clk)",
                 "Path Group: clk", "Path Type: min", "Corner: ff", "",
                 "Fanout       Cap      Slew     Delay      Time   Description", "-" * 70,
                 f"{'':>30}{'0.0':>10}{'0.0':>10}   clock clk (rise edge)",
                 f"{'':>30}{'40.0':>10}{'40.0':>10}   clock network delay (propagated)",
                 f"{'':>30}{'0.0':>10}{'40.0':>10} v input external delay",
                 f"     1    2.0000{'10.0':>10}{'5.0':>10}{'45.0':>10} v p_in (in)",
                 f"{'':>20}{'10.0':>10}{'5.0':>10}{'50.0':>10} v rb/D (DFFHQNx1_ASAP7_75t_L)",
                 f"{'':>40}{'50.0':>10}   data arrival time", "",
                 f"{'':>30}{'0.0':>10}{'0.0':>10}   clock clk (rise edge)",
                 f"{'':>30}{'40.0':>10}{'40.0':>10}   clock network delay (propagated)",
                 f"{'':>30}{'8.0':>10}{'48.0':>10}   clock uncertainty",
                 f"{'':>30}{'1.0':>10}{'49.0':>10}   library hold time",
                 f"{'':>40}{'49.0':>10}   data required time", "-" * 70,
                 f"{'':>40}{'49.0':>10}   data required time",
                 f"{'':>40}{'-50.0':>10}   data arrival time", "-" * 70,
                 f"{'':>40}{'1.0':>10}   slack (MET)", "", ""]
    report.write_text(report.read_text() + "\n".join(port_path) + "\n")
    result = case.run()
    assert "cannot be parsed" not in result.stdout + result.stderr, result.stdout + result.stderr


def test_usage_states_the_rules():
    result = subprocess.run([sys.executable, str(SCRIPT), "--help"], capture_output=True, text=True)
    assert result.returncode == 0
    assert "a gap beyond the margin" in result.stdout
    assert "--one-sided" in result.stdout


# ----------------------------------------------------------------------------
# Missing inputs and sections
# ----------------------------------------------------------------------------

def drop_hold_report(case):
    (case.timing / "hold.rpt").unlink()


def drop_worst_row(case):
    path = case.timing / "sta.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if not line.startswith("worst\tmin")))


def cut_flow_table(case):
    path = case.flow / "func_endpoints.tsv"
    path.write_text("".join(path.read_text().splitlines(True)[:-1]))


def drop_margin(case):
    case.settings.write_text("set thread_count 4\n")


def drop_nets(case):
    path = case.signoff / "layout" / "final.def"
    path.write_text(path.read_text().replace("NETS 4 ;", "PINS 4 ;").replace("END NETS", "END PINS"))


def drop_metric(case):
    edit(case.reports / "final_metrics.rpt", "func hold WNS ff (ps)", "func setup WNS ss (ps)")


def empty_hold_report(case):
    (case.timing / "hold.rpt").write_text("")


@pytest.mark.parametrize("spoil, words", [
    (drop_hold_report, ["hold.rpt: cannot be read"]),
    (drop_worst_row, ["has no worst hold row"]),
    (cut_flow_table, ["cut short"]),
    (drop_margin, ["repair_hold_margin 0 times"]),
    (drop_nets, ["has no NETS section"]),
    (drop_metric, ["gives no 'func hold WNS ff (ps)'"]),
    (empty_hold_report, ["holds no path"]),
])
def test_missing_section_fails(tmp_path, spoil, words):
    case = Case(tmp_path).write()
    spoil(case)
    fails(case.run(), "the comparison cannot run", *words)
    assert not case.output.exists()


# ----------------------------------------------------------------------------
# Lines that cannot be parsed
# ----------------------------------------------------------------------------

def garble_hold_report(case):
    edit(case.timing / "hold.rpt", "   clock uncertainty", "   clock uncertain by a lot")


def short_slack_row(case):
    edit(case.timing / "sta.tsv", "\trb/D\ts/QN", "\trb/D")


def word_for_slack(case):
    edit(case.flow / "func_endpoints.tsv", "rb/D\t5.000", "rb/D\tfive")


def broken_json(case):
    (case.flow / "func_path.json").write_text('{"checks": [')


@pytest.mark.parametrize("spoil, words", [
    (garble_hold_report, ["hold.rpt:", "cannot be parsed", "clock uncertain by a lot"]),
    (short_slack_row, ["sta.tsv:", "cannot be parsed"]),
    (word_for_slack, ["func_endpoints.tsv:", "'five' is not a number"]),
    (broken_json, ["func_path.json:1: cannot be parsed"]),
])
def test_unparsed_line_fails(tmp_path, spoil, words):
    case = Case(tmp_path).write()
    spoil(case)
    fails(case.run(), "the comparison cannot run", *words)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def test_no_endpoints_fails(tmp_path):
    case = Case(tmp_path).write()
    path = case.timing / "sta.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if not line.startswith("slack\tmin")))
    fails(case.run(), "rule 3: sign-off has no endpoints")


def test_negative_signoff_hold_fails(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rb/D": ("register", 2.0, -0.4)})
    result = Case(tmp_path, endpoints).write().run()
    fails(result, "rule 5: rb/D has -0.400 ps of hold at sign-off")
    assert "rule 6" not in result.stdout
    assert "hold compare: FAIL in func, 1 fault" in result.report


def test_gap_beyond_margin_near_critical_fails(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rb/D": ("register", 6.0, 2.5)})
    result = Case(tmp_path, endpoints).write().run("--judged", "r*/D")
    fails(result, "rule 6: rb/D has 2.500 ps at sign-off and a gap of 3.500 ps, beyond the 3 ps margin")
    assert "gap beyond the margin    rb/D" in result.report


def test_gap_beyond_margin_on_an_endpoint_not_judged_is_a_finding(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rb/D": ("register", 6.0, 2.5)})
    result = Case(tmp_path, endpoints).write().run("--judged", "rc/*")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note  func: rb/D has 2.500 ps at sign-off and a gap of 3.500 ps" in result.report


def test_judged_endpoints_from_a_file(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rb/D": ("register", 6.0, 2.5)})
    case = Case(tmp_path, endpoints).write()
    (tmp_path / "judged.txt").write_text("# touched\nrb/D\n")
    fails(case.run("--judged-file", str(tmp_path / "judged.txt")), "rule 6: rb/D")
    (tmp_path / "empty.txt").write_text("# nothing\n")
    fails(case.run("--judged-file", str(tmp_path / "empty.txt")), "names no endpoint")


def test_margin_comes_from_the_settings(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rb/D": ("register", 6.0, 2.5)})
    result = Case(tmp_path, endpoints, margin="4").write().run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold margin         4 ps" in result.report


def test_wide_gap_above_margin_passes(tmp_path):
    endpoints = dict(ENDPOINTS, **{"rc/SI": ("register", 40.0, 3.5)})
    result = Case(tmp_path, endpoints).write().run()
    assert result.returncode == 0, result.stdout + result.stderr


def test_one_sided_endpoint_fails_unless_named(tmp_path):
    case = Case(tmp_path)
    case.signoff_only = {"rd/D": ("register", 20.0)}
    case.write()
    fails(case.run(), "rule 4: rd/D is timed by the sign-off alone")
    assert "(not named)" in case.output.read_text()
    result = case.run("--one-sided", "rd/*")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "named by rd/*" in result.report


def test_flow_worst_against_final_report_fails(tmp_path):
    case = Case(tmp_path).write()
    edit(case.reports / "final_metrics.rpt", "func hold WNS ff (ps)               5.0",
         "func hold WNS ff (ps)               4.2")
    fails(case.run(), "rule 7: final metrics give 4.2 ps")


def test_hold_report_against_signoff_table_fails(tmp_path):
    case = Case(tmp_path).write()
    edit(case.timing / "sta.tsv", "0.002500\trb/D", "0.002900\trb/D")
    edit(case.timing / "sta.tsv", "worst\tmin\t0.002500", "worst\tmin\t0.002900")
    fails(case.run(), "rule 7: hold.rpt's least-slack path ends at rb/D")


def test_session_of_another_mode_fails(tmp_path):
    case = Case(tmp_path).write()
    edit(case.timing / "sta.tcl", '"SIGNOFF_MODE" "func"', '"SIGNOFF_MODE" "shift"')
    fails(case.run(), "times mode shift at FF, not func at FF")


# ----------------------------------------------------------------------------
# Endpoint session
# ----------------------------------------------------------------------------

PLATFORM = Path(os.environ.get("PLATFORM_DIR",
                               Path(os.environ.get("FLOW_HOME", "/missing")) / "platforms" / "asap7"))
LIBRARIES = {corner: [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
                      PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"]
             for corner in ("SS", "FF")}
SESSION = ROOT / "flow" / "scripts" / "hold_endpoints.tcl"

# Two registers, one of them behind a clock gate, and an output port.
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
endmodule
"""

ROUTE = """\
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {folder}/tiny.v
link_design tiny
initialize_floorplan -die_area {{0 0 10 10}} -core_area {{1 1 9 9}} -site asap7sc7p5t
source {platform}/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
set_routing_layers -signal M2-M5
global_route
detailed_route
write_db {folder}/tiny.odb
"""

CLOCKED = """\
create_clock -name clk -period 740.7 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d scan_en}]
set_output_delay 0 -clock clk [get_ports q]
"""

HARNESS = """\
include {root}/tools/flow.mk
STAGE_TIMEOUT = 5m
session:
\t@$(call run_layout,,$(SCRIPT),$(LOG))
"""


def run_layout(folder, script, log, environment):
    command = ["make", "--no-print-directory", "-f", str(folder / "harness.mk"), "session",
               f"SCRIPT={script}", f"LOG={log}"]
    return subprocess.run(command, cwd=folder, capture_output=True, text=True,
                          env={**os.environ, **environment})


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("routed")
    (folder / "harness.mk").write_text(HARNESS.format(root=ROOT))
    (folder / "settings.tcl").write_text("set thread_count 1\nset cts_wire_layer M5\n")
    (folder / "tiny.v").write_text(NETLIST)
    (folder / "route.tcl").write_text(ROUTE.format(platform=PLATFORM, folder=folder,
                                                   libraries=" ".join(map(str, LIBRARIES["SS"]))))
    result = run_layout(folder, folder / "route.tcl", folder / "route.log", {})
    assert result.returncode == 0, (folder / "route.log").read_text()
    return folder


def session(folder, name, constraints):
    (folder / f"{name}.sdc").write_text(constraints)
    environment = {
        "SETTINGS": str(folder / "settings.tcl"),
        "PLATFORM_DIR": str(PLATFORM),
        "LIB_FILES_SS": " ".join(map(str, LIBRARIES["SS"])),
        "LIB_FILES_FF": " ".join(map(str, LIBRARIES["FF"])),
        "INPUT_DB": str(folder / "tiny.odb"),
        "SDC_FILE": str(folder / f"{name}.sdc"),
        "MODE": "func",
        "HOLD_DIR": str(folder / name),
        "HOLD_THREADS": "1",
    }
    log = folder / f"{name}.log"
    result = run_layout(folder, SESSION, log, environment)
    return result.returncode, log.read_text() if log.exists() else result.stderr


def test_session_writes_every_endpoint(routed):
    code, log = session(routed, "clocked", CLOCKED)
    assert code == 0, log
    lines = (routed / "clocked" / "func_endpoints.tsv").read_text().splitlines()
    header = dict(line[2:].split("\t") for line in lines if line.startswith("# "))
    rows = [line.split("\t") for line in lines if not line.startswith("#")][1:]
    assert header["mode"] == "func" and header["corner"] == "ff"
    assert header["endpoints"] == str(len(rows))
    assert {(row[0], row[2]) for row in rows} == {
        ("first/D", "register"), ("second/D", "register"), ("gate/ENA", "clock_gate"),
        ("gate/SE", "clock_gate"), ("q", "output")}
    slacks = [float(row[1]) for row in rows]
    assert slacks == sorted(slacks)
    assert float(header["worst hold (ps)"]) == pytest.approx(slacks[0], abs=0.001)
    path = json.loads((routed / "clocked" / "func_path.json").read_text())["checks"]
    assert len(path) == 1 and path[0]["endpoint"] == rows[0][0]
    assert all(point.get("net") for point in path[0]["source_path"] if point["instance"])
    assert not (routed / "clocked" / "func.spef").exists()


def test_session_without_clocks_fails(routed):
    code, log = session(routed, "unclocked", "set_load 4 [get_ports q]\n")
    assert code != 0
    assert "no endpoint has a hold check at ff in mode func" in log
    assert not (routed / "unclocked" / "func_endpoints.tsv").exists()
