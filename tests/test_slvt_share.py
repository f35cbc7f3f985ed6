# ============================================================================
# test_slvt_share.py    SLVT share on written netlists and DEFs
# ============================================================================
"""The SLVT share counts a partition once for each of its instances, passes
shares at the limit and fails an SLVT-heavy level or design. It refuses a
netlist that it cannot read, a DEF whose count is wrong and a design
without one top."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHARE = ROOT / "scripts" / "slvt_share.py"

INSTANCES = ["u_corr_nw", "u_corr_sw", "u_corr_ne", "u_corr_se"]


def netlist(module, lvt, slvt, blocks=(), extra=""):
    """A flat netlist in the form of the layout tool's writer."""
    lines = [f"module {module} (clk,", "    out);", " input clk;", " output out;", "", " wire _001_;"]
    for number in range(lvt):
        lines += [f" INVx1_ASAP7_75t_L _{number:05d}_ (.A(clk),", "    .Y(_001_));"]
    for number in range(slvt):
        lines += [f" NAND2x1_ASAP7_75t_SL \\u_lane[{number}].sum_reg  (.A(clk),", "    .B(_001_),", "    .Y(out));"]
    lines += [" fakeram_256x64 \\g_buffer[0].u_macro  (.clk(clk));"]
    for master, name in blocks:
        lines += [f" {master} {name} (.clk(clk),", "    .out(out));"]
    lines += [extra, "endmodule", ""]
    return "\n".join(lines)


def def_file(design, masters, count=None):
    """A DEF with the given component masters, fill and taps among them."""
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters) if count is None else count} ;"]
    for number, master in enumerate(masters):
        lines.append(f"    - inst{number} {master} + PLACED ( {number * 54} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


class SlvtShare(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = self.path / name
        path.write_text(text)
        return path

    def run_share(self, *levels, limit=None):
        arguments = [sys.executable, str(SHARE), *[f"{name}={path}" for name, path in levels]]
        if limit is not None:
            arguments += ["--limit", str(limit)]
        return subprocess.run(arguments, capture_output=True, text=True)

    def design(self, partition_slvt, top_slvt):
        partition = self.write("prd_corr.v", netlist("prd_corr", 100 - partition_slvt, partition_slvt))
        top = self.write("corinna_prd.v", netlist("corinna_prd", 40 - top_slvt, top_slvt,
                                                  [("prd_corr", name) for name in INSTANCES]))
        return ("prd_corr", partition), ("corinna_prd", top)

    # ------------------------------------------------------------------------
    # Counts
    # ------------------------------------------------------------------------

    def test_each_partition_instance_counts_in_the_whole_design(self):
        result = self.run_share(*self.design(20, 4))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stdout, r"prd_corr\s+own cells\s+100\s+20\s+20\.0\s+ok")
        self.assertRegex(result.stdout, r"corinna_prd\s+own cells\s+40\s+4\s+10\.0\s+ok")
        self.assertRegex(result.stdout, r"corinna_prd\s+whole design\s+440\s+84\s+19\.1\s+ok")

    def test_a_share_at_the_limit_passes(self):
        result = self.run_share(*self.design(25, 10))
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_a_def_leaves_out_taps_and_fill(self):
        masters = (["DFFHQNx1_ASAP7_75t_L"] * 6 + ["BUFx2_ASAP7_75t_SL"] * 2 + ["TAPCELL_ASAP7_75t_L"] * 5
                   + ["FILLERxp5_ASAP7_75t_SL"] * 9 + ["DECAPx10_ASAP7_75t_SL"] * 3 + ["fakeram_256x128"])
        path = self.write("prd_corr.def", def_file("prd_corr", masters))
        result = self.run_share(("prd_corr", path))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stdout, r"prd_corr\s+whole design\s+8\s+2\s+25\.0\s+ok")

    # ------------------------------------------------------------------------
    # Failures
    # ------------------------------------------------------------------------

    def test_an_slvt_heavy_partition_fails(self):
        result = self.run_share(*self.design(26, 4))
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"prd_corr\s+own cells\s+100\s+26\s+26\.0\s+over 25%")
        self.assertIn("over 25%: prd_corr own cells", result.stderr)

    def test_an_slvt_heavy_design_fails_at_a_lower_limit(self):
        result = self.run_share(*self.design(20, 4), limit=19)
        self.assertEqual(result.returncode, 1)
        self.assertIn("corinna_prd whole design", result.stderr)

    # ------------------------------------------------------------------------
    # Refused inputs
    # ------------------------------------------------------------------------

    def test_an_unread_statement_is_refused(self):
        path = self.write("prd_corr.v", netlist("prd_corr", 10, 1, extra=" INVx1_ASAP7_75t_L = broken;"))
        result = self.run_share(("prd_corr", path))
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot read the statement", result.stderr)

    def test_a_netlist_of_another_module_is_refused(self):
        path = self.write("prd_corr.v", netlist("prd_other", 10, 1))
        result = self.run_share(("prd_corr", path))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no module prd_corr", result.stderr)

    def test_a_def_with_a_wrong_count_is_refused(self):
        path = self.write("prd_corr.def", def_file("prd_corr", ["BUFx2_ASAP7_75t_L"] * 4, count=5))
        result = self.run_share(("prd_corr", path))
        self.assertEqual(result.returncode, 2)
        self.assertIn("gives 5 and lists 4", result.stderr)

    def test_two_levels_that_no_other_places_are_refused(self):
        first = self.write("prd_corr.v", netlist("prd_corr", 10, 1))
        second = self.write("prd_spare.v", netlist("prd_spare", 10, 1))
        result = self.run_share(("prd_corr", first), ("prd_spare", second))
        self.assertEqual(result.returncode, 2)
        self.assertIn("one level that no other places", result.stderr)

    def test_a_level_without_cells_is_refused(self):
        path = self.write("prd_corr.v", netlist("prd_corr", 0, 0))
        result = self.run_share(("prd_corr", path))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no standard cells", result.stderr)

    def test_a_missing_file_is_refused(self):
        result = self.run_share(("prd_corr", self.path / "none.v"))
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()
