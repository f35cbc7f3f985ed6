# ============================================================================
# test_flat_timing_check.py    flat timing verdicts on written summaries
# ============================================================================
"""The flat timing check passes four clean sessions and fails a negative
setup or hold slack, a violating endpoint, an unconstrained endpoint, an
unread input that sign-off does not allow and a constraint fault. It cannot
judge, and so fails, a missing session, a missing or unreadable figure, a
summary of another session and a session that timed nothing."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "flat_timing_check.py"

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]


def summary(session, **changes):
    """A summary in the layout of the flat timing session. A change of None
    leaves the figure out."""
    mode, corner = session.split("_")
    figures = {
        "design": "corinna_prd", "mode": mode, "corner": corner.upper(),
        "setup WNS (ps)": "22.8", "setup TNS (ps)": "0.0", "setup violating endpoints": "0",
        "setup WNS clk (ps)": "22.8", "setup WNS apb_clk (ps)": "4210.5",
        "hold WNS (ps)": "3.5", "hold TNS (ps)": "0.0", "hold violating endpoints": "0",
        "hold WNS clk (ps)": "3.5", "hold WNS apb_clk (ps)": "41.0",
        "unconstrained endpoints": "0", "unread inputs": "0", "unread input names": "none",
        "clk mean arrival u_corr_nw (ps)": "212.4", "clk mean arrival corinna_prd (ps)": "231.0",
        "partition pins": "2280", "constraint faults": "0",
    }
    figures.update(changes)
    return "".join(f"{name:<36} {value}\n" for name, value in figures.items() if value is not None)


class FlatTimingCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, session, text):
        path = self.path / session / "summary.rpt"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return path

    def run_check(self, changed=None, text=None, sessions=SESSIONS, allowed=None):
        """The check over every session, with one session's summary given
        as text, or left unwritten where the text is None."""
        arguments = [sys.executable, str(CHECK)]
        if allowed is not None:
            arguments += ["--allowed", str(allowed)]
        for session in sessions:
            path = self.path / session / "summary.rpt"
            if session != changed:
                self.write(session, summary(session))
            elif text is not None:
                self.write(session, text)
            arguments.append(f"{session}={path}")
        return subprocess.run(arguments, capture_output=True, text=True)

    def line_of(self, result, session):
        lines = [line for line in result.stdout.splitlines() if line.split()[1:2] == [session]]
        self.assertEqual(len(lines), 1, result.stdout)
        return lines[0]

    def assert_fails(self, result, session, reason, status=1):
        self.assertEqual(result.returncode, status, result.stdout + result.stderr)
        line = self.line_of(result, session)
        self.assertTrue(line.startswith("FAIL"), line)
        self.assertIn(reason, line)
        for other in SESSIONS:
            if other != session:
                self.assertTrue(self.line_of(result, other).startswith("PASS"), result.stdout)

    # ------------------------------------------------------------------------
    # Passes
    # ------------------------------------------------------------------------

    def test_clean_sessions_pass_with_one_line_each(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for session in SESSIONS:
            self.assertRegex(self.line_of(result, session),
                             r"^PASS\s+\S+\s+setup\s+22\.8 ps .* hold\s+3\.5 ps .* unconstrained 0  unread 0$")
        self.assertIn("all 4 sessions pass", result.stdout)

    def test_zero_slack_passes(self):
        result = self.run_check("func_ff", summary("func_ff", **{"hold WNS (ps)": "0.0"}))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_verdicts_are_written_to_the_output(self):
        output = self.path / "flat_timing.rpt"
        arguments = [sys.executable, str(CHECK), "--output", str(output)]
        for session in SESSIONS:
            arguments.append(f"{session}={self.write(session, summary(session))}")
        result = subprocess.run(arguments, capture_output=True, text=True)
        self.assertEqual(result.returncode, 0)
        self.assertEqual(output.read_text(), result.stdout)

    # ------------------------------------------------------------------------
    # Failures
    # ------------------------------------------------------------------------

    def test_negative_setup_wns_fails(self):
        text = summary("func_ss", **{"setup WNS (ps)": "-12.4", "setup TNS (ps)": "-80.2",
                                     "setup violating endpoints": "9"})
        self.assert_fails(self.run_check("func_ss", text), "func_ss", "setup WNS below 0")

    def test_negative_hold_wns_fails(self):
        text = summary("shift_ff", **{"hold WNS (ps)": "-1.2", "hold TNS (ps)": "-1.2",
                                      "hold violating endpoints": "1"})
        self.assert_fails(self.run_check("shift_ff", text), "shift_ff", "hold WNS below 0")

    def test_hold_wns_rounded_to_minus_zero_fails(self):
        text = summary("func_ff", **{"hold WNS (ps)": "-0.0"})
        self.assert_fails(self.run_check("func_ff", text), "func_ff", "hold WNS below 0")

    def test_a_violating_endpoint_fails(self):
        text = summary("func_ss", **{"setup violating endpoints": "1"})
        self.assert_fails(self.run_check("func_ss", text), "func_ss", "1 setup violations")

    def test_an_unconstrained_endpoint_fails(self):
        text = summary("shift_ss", **{"unconstrained endpoints": "1"})
        self.assert_fails(self.run_check("shift_ss", text), "shift_ss", "1 unconstrained endpoints")

    def test_an_unread_input_that_sign_off_allows_passes(self):
        text = summary("func_ss", **{"unread inputs": "2", "unread input names": "apb_addr[0],apb_addr[1]"})
        result = self.run_check("func_ss", text, allowed=ROOT / "signoff" / "corinna_prd.toml")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("unread 2", self.line_of(result, "func_ss"))

    def test_an_unread_input_that_sign_off_does_not_allow_fails(self):
        text = summary("func_ss", **{"unread inputs": "2", "unread input names": "apb_addr[0],apb_wdata[7]"})
        result = self.run_check("func_ss", text, allowed=ROOT / "signoff" / "corinna_prd.toml")
        self.assert_fails(result, "func_ss", "sign-off does not allow: apb_wdata[7]")
        text = summary("func_ss", **{"unread inputs": "1", "unread input names": "apb_addr[0]"})
        self.assert_fails(self.run_check("func_ss", text), "func_ss", "sign-off does not allow: apb_addr[0]")

    def test_unread_names_must_match_their_count(self):
        text = summary("func_ff", **{"unread inputs": "2", "unread input names": "apb_addr[0]"})
        self.assert_fails(self.run_check("func_ff", text), "func_ff", "2 unread inputs, named", status=2)

    def test_a_constraint_fault_fails(self):
        text = summary("func_ss", **{"constraint faults": "2"})
        self.assert_fails(self.run_check("func_ss", text), "func_ss", "2 constraint faults")

    # ------------------------------------------------------------------------
    # Summaries that cannot be judged
    # ------------------------------------------------------------------------

    def test_a_missing_session_fails(self):
        self.assert_fails(self.run_check("shift_ff", None), "shift_ff", "no summary", status=2)

    def test_a_missing_figure_fails(self):
        for figure in ("hold WNS (ps)", "setup violating endpoints", "unconstrained endpoints",
                       "unread inputs", "unread input names", "constraint faults", "mode"):
            with self.subTest(figure=figure):
                text = summary("func_ff", **{figure: None})
                self.assert_fails(self.run_check("func_ff", text), "func_ff", f"no '{figure}'", status=2)

    def test_an_unparsed_figure_fails(self):
        for figure, value in (("setup WNS (ps)", "n/a"), ("hold WNS (ps)", "nan"),
                              ("unconstrained endpoints", "-1"), ("hold violating endpoints", "2.0")):
            with self.subTest(figure=figure, value=value):
                text = summary("func_ss", **{figure: value})
                self.assert_fails(self.run_check("func_ss", text), "func_ss", f"'{figure}'", status=2)

    def test_an_unreadable_line_fails(self):
        text = summary("func_ss") + "orphan\n"
        self.assert_fails(self.run_check("func_ss", text), "func_ss", "cannot read 'orphan'", status=2)

    def test_a_session_that_timed_nothing_fails(self):
        text = summary("shift_ss", **{"setup WNS (ps)": "1000000000000000019884624838656.0"})
        self.assert_fails(self.run_check("shift_ss", text), "shift_ss", "nothing was timed", status=2)

    def test_a_summary_of_another_session_fails(self):
        self.assert_fails(self.run_check("func_ff", summary("func_ss")), "func_ff", "corner is SS", status=2)

    def test_an_empty_summary_fails(self):
        self.assert_fails(self.run_check("func_ss", ""), "func_ss", "no 'mode'", status=2)


if __name__ == "__main__":
    unittest.main()
