# ============================================================================
# test_check_spares.py    spare-cell check on written layouts
# ============================================================================
"""The spare check passes a level whose islands are complete, tied, unloaded,
as inserted and close to every cell, and fails each kind of fault and every
input that it cannot read."""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.py"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

DBU = 1000
SUFFIX = "_ASAP7_75t_L"

# Kind, cell, inputs and output of each spare of an island.
ISLAND = [
    ("inv_0", "INVx2", ["A"], "Y"), ("buf_0", "BUFx2", ["A"], "Y"), ("buf_1", "BUFx4", ["A"], "Y"),
    ("nand2_0", "NAND2x1", ["A", "B"], "Y"), ("nand2_1", "NAND2x1", ["A", "B"], "Y"),
    ("nor2_0", "NOR2x1", ["A", "B"], "Y"), ("nor2_1", "NOR2x1", ["A", "B"], "Y"),
    ("aoi22_0", "AOI22x1", ["A1", "A2", "B1", "B2"], "Y"), ("oai22_0", "OAI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    ("ao21_0", "AO21x1", ["A1", "A2", "B"], "Y"), ("oa21_0", "OA21x2", ["A1", "A2", "B"], "Y"),
    ("xor2_0", "XOR2x2", ["A", "B"], "Y"), ("flop_0", "SDFHx1", ["CLK", "D", "SE", "SI"], "QN"),
    ("flop_1", "SDFHx1", ["CLK", "D", "SE", "SI"], "QN"), ("tie", "TIELOx1", [], "L"),
]

# Four islands on a 25 um grid cover the 50 um square that holds the
# functional cells, whose 200 cells of 4.374 um2 put the spares at 0.92%
# of their area.
CENTRES = {1: (12.5, 12.5), 2: (37.5, 12.5), 3: (12.5, 37.5), 4: (37.5, 37.5)}
CELL_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 0.81 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END LOGIC
END LIBRARY
"""


def um(value):
    return int(round(value * DBU))


def layout(level="prd_corr", drop=(), functional_net=None, loaded=None, resize=None, far_cell=False,
           functional_count=200, unfixed=None, island_count=4, joins=()):
    """(DEF text, insertion report text) of a level with its spares as inserted, then changed as asked."""
    components, nets, report = [], {}, [f"design    {level}", "radius    17.50"]
    placed = {}
    for island, (cx, cy) in list(CENTRES.items())[:island_count]:
        report.append(f"island    {island} {cx:.3f} {cy:.3f}")
        tie_net = f"spare_{island}_low"
        nets[tie_net] = [(f"spare_{island}_tie", "L")]
        for index, (kind, cell, inputs, _) in enumerate(ISLAND):
            name = f"spare_{island}_{kind}"
            x, y = cx - 3.0 + (index % 5) * 1.35, cy - 0.405 + (index // 5) * 0.27
            placed[name] = (cell + SUFFIX, x, y)
            report.append(f"cell      {island} {name} {cell}{SUFFIX} {x:.3f} {y:.3f} N")
            for pin in inputs:
                nets[tie_net].append((name, pin))
    for name, (master, x, y) in placed.items():
        if name in drop:
            continue
        status = "PLACED" if name == unfixed else "FIXED"
        if name == resize:
            master = master.replace("x1_", "x2_")
        components.append(f"- {name} {master} + SOURCE DIST + {status} ( {um(x)} {um(y)} ) N ;")
    nets = {net: [term for term in terms if term[0] not in drop] for net, terms in nets.items()}

    # Functional cells on a 5 um by 2.5 um grid, each feeding the next.
    cells = [f"u_logic.cell_{index}" for index in range(functional_count)]
    for index, name in enumerate(cells):
        x, y = (index % 10) * 5.0, (index // 10) * 2.5
        components.append(f"- {name} LOGIC + PLACED ( {um(x)} {um(y)} ) N ;")
        if index:
            nets[f"n_{index}"] = [(cells[index - 1], "Y"), (name, "A")]
    if far_cell:
        components.append(f"- u_logic.far LOGIC + PLACED ( {um(70.0)} {um(45.0)} ) N ;")
    components.append(f"- FILLER_0_1 DECAPx10{SUFFIX} + SOURCE DIST + PLACED ( {um(95.0)} 0 ) N ;")
    components.append(f"- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( {um(95.0)} {um(48.0)} ) N ;")
    components.append(f"- u_ram fakeram_256x64 + FIXED ( {um(60.0)} 0 ) FN ;")

    if functional_net:
        name, pin = functional_net
        for terms in nets.values():
            if (name, pin) in terms:
                terms.remove((name, pin))
        nets["n_5"].append((name, pin))
    if loaded:
        nets["n_spare_out"] = [loaded, (cells[0], "A")]
    for instance, pin, net in joins:
        for terms in nets.values():
            if (instance, pin) in terms:
                terms.remove((instance, pin))
        nets.setdefault(net, []).append((instance, pin))

    net_lines = [f"- {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in terms) + " + USE SIGNAL ;"
                 for net, terms in nets.items()]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {level} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(100.0)} {um(50.0)} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN", ""]
    return "\n".join(lines), "\n".join(report) + "\n"


class SpareCase(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        (self.path / "logic.lef").write_text(CELL_LEF)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, def_text, report_text, level="prd_corr", report=True, used=None):
        def_file = self.path / "final.def"
        if def_text is not None:
            def_file.write_text(def_text)
        report_file = self.path / "spare_cells.rpt"
        if report:
            report_file.write_text(report_text)
        lefs = [KIT_LEF / "asap7_tech_1x_201209.lef", KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
                KIT_LEF / "fakeram_256x64.lef", self.path / "logic.lef"]
        arguments = [sys.executable, str(CHECK), level, str(def_file), "--report", str(report_file),
                     "--output", str(self.path / "verdicts.txt")]
        arguments += [word for lef in lefs for word in ("--lef", str(lef))]
        if used is not None:
            (self.path / "used.tsv").write_text(used)
            arguments += ["--used", str(self.path / "used.tsv")]
        return subprocess.run(arguments, capture_output=True, text=True, timeout=300)

    def verdicts(self, result):
        return {line.split()[1]: line.split()[0] for line in result.stdout.splitlines()
                if line.startswith(("PASS ", "FAIL "))}

    def assert_fails(self, result, *items):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        failed = {item for item, verdict in self.verdicts(result).items() if verdict == "FAIL"}
        self.assertEqual(failed, set(items), result.stdout)



class CheckSpares(SpareCase):
    # ------------------------------------------------------------------------
    # A level with complete islands
    # ------------------------------------------------------------------------

    def test_complete_islands_pass(self):
        result = self.run_check(*layout())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        verdicts = self.verdicts(result)
        self.assertEqual(set(verdicts), {"report", "islands", "share", "coverage", "inputs", "outputs", "scan",
                                         "unchanged"})
        self.assertEqual(set(verdicts.values()), {"PASS"})
        self.assertIn("4 islands, 60 spares (4 INVx2, 4 BUFx2, 4 BUFx4, 8 NAND2x1", result.stdout)
        self.assertIn("8 SDFHx1, 4 TIELOx1), 15 cells to an island", result.stdout)
        self.assertIn("0.91% of 874.8 um2 (at most 1%)", result.stdout)
        self.assertIn("60 spares, 30.00% of 200 functional cells", result.stdout)
        self.assertIn("200 functional standard cells, 874.8 um2, spares apart", result.stdout)
        self.assertIn("spares prd_corr: 8 of 8 items passed", result.stdout)
        self.assertEqual((self.path / "verdicts.txt").read_text(), result.stdout)

    def test_the_top_takes_the_wider_limit(self):
        result = self.run_check(*layout(level="corinna_prd", functional_count=100), level="corinna_prd")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("1.83% of 437.4 um2 (at most 2%)", result.stdout)

    def test_database_orientations_and_insertion_figures_are_read(self):
        def_text, report_text = layout()
        def_text = def_text.replace(f"( {um(9.5)} {um(12.095)} ) N ;", f"( {um(9.5)} {um(12.095)} ) FS ;")
        report_text = report_text.replace(" N\n", " R0\n").replace("9.500 12.095 R0", "9.500 12.095 MX")
        report_text = report_text.replace("radius    17.50\n", "radius    17.50\npitch 25.0\nislands 4\nfarthest 17.25\n")
        result = self.run_check(def_text, report_text)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("insertion reach 17.50 um and farthest row point 17.25 um", result.stdout)

    # ------------------------------------------------------------------------
    # Each fault fails
    # ------------------------------------------------------------------------

    def test_a_missing_island_cell_fails(self):
        def_text, report_text = layout(drop=("spare_3_oa21_0",))
        result = self.run_check(def_text, report_text)
        self.assert_fails(result, "islands", "unchanged")
        self.assertIn("island 3 lacks 1 OA21x2", result.stdout)
        self.assertIn("spare_3_oa21_0 is removed", result.stdout)

    def test_a_spare_input_on_a_functional_net_fails(self):
        result = self.run_check(*layout(functional_net=("spare_2_nand2_0", "B")))
        self.assert_fails(result, "inputs")
        self.assertIn("spare_2_nand2_0/B is on n_5", result.stdout)

    def test_a_spare_scan_input_on_a_functional_net_fails(self):
        result = self.run_check(*layout(functional_net=("spare_4_flop_1", "SI")))
        self.assert_fails(result, "inputs", "scan")
        self.assertIn("spare_4_flop_1/SI is fed from n_5, not the tie", result.stdout)

    def test_a_loaded_spare_output_fails(self):
        result = self.run_check(*layout(loaded=("spare_1_inv_0", "Y")))
        self.assert_fails(result, "outputs")
        self.assertIn("spare_1_inv_0/Y drives n_spare_out", result.stdout)

    def test_a_loaded_spare_flop_fails_the_scan_item_too(self):
        result = self.run_check(*layout(loaded=("spare_2_flop_0", "QN")))
        self.assert_fails(result, "outputs", "scan")
        self.assertIn("spare_2_flop_0/QN feeds n_spare_out", result.stdout)

    def test_a_moved_spare_fails(self):
        def_text, report_text = layout()
        report_text = report_text.replace("spare_1_xor2_0 XOR2x2_ASAP7_75t_L 10.850", "spare_1_xor2_0 XOR2x2_ASAP7_75t_L 10.904")
        result = self.run_check(def_text, report_text)
        self.assert_fails(result, "unchanged")
        self.assertIn("spare_1_xor2_0 is moved from (10.904, 12.635) to (10.850, 12.635)", result.stdout)

    def test_a_turned_spare_fails(self):
        def_text, report_text = layout()
        def_text = def_text.replace(f"( {um(9.5)} {um(12.095)} ) N ;", f"( {um(9.5)} {um(12.095)} ) FN ;")
        result = self.run_check(def_text, report_text)
        self.assert_fails(result, "unchanged")
        self.assertIn("spare_1_inv_0 is turned from N to FN", result.stdout)

    def test_an_unfixed_spare_fails(self):
        result = self.run_check(*layout(unfixed="spare_4_tie"))
        self.assert_fails(result, "unchanged")
        self.assertIn("spare_4_tie is PLACED, not FIXED", result.stdout)

    def test_a_resized_spare_fails(self):
        result = self.run_check(*layout(resize="spare_2_nor2_1"))
        self.assert_fails(result, "islands", "unchanged")
        self.assertIn("spare_2_nor2_1 is resized from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L", result.stdout)
        self.assertIn("island 2 lacks 1 NOR2x1 and has 1 NOR2x2 too", result.stdout)

    def test_a_spare_that_the_report_lacks_fails(self):
        def_text, report_text = layout()
        report_text = "\n".join(line for line in report_text.splitlines() if "spare_3_buf_1" not in line) + "\n"
        result = self.run_check(def_text, report_text)
        self.assert_fails(result, "unchanged")
        self.assertIn("spare_3_buf_1 is not in the insertion report", result.stdout)

    def test_an_uncovered_cell_fails(self):
        result = self.run_check(*layout(far_cell=True))
        self.assert_fails(result, "coverage")
        self.assertIn("u_logic.far is 43.24 um from island 4", result.stdout)

    def test_spare_area_over_the_limit_fails(self):
        result = self.run_check(*layout(functional_count=180))
        self.assert_fails(result, "share")
        self.assertIn("spare area 1.01% is over 1%", result.stdout)

    def test_a_tie_net_that_reaches_a_functional_pin_fails(self):
        def_text, report_text = layout()
        def_text = def_text.replace("( spare_1_tie L )", "( spare_1_tie L ) ( u_logic.cell_0 A )")
        result = self.run_check(def_text, report_text)
        self.assert_fails(result, "inputs")
        self.assertIn("spare_1_low also reaches u_logic.cell_0/A", result.stdout)

    # ------------------------------------------------------------------------
    # Inputs that cannot be read fail
    # ------------------------------------------------------------------------

    def test_a_truncated_def_fails(self):
        def_text, report_text = layout()
        result = self.run_check(def_text[:def_text.index("END COMPONENTS") - 30], report_text)
        self.assert_fails(result, "input")
        self.assertIn("spares prd_corr: 0 of 1 items passed, failed: input", result.stdout)

    def test_a_missing_def_fails(self):
        result = self.run_check(None, layout()[1])
        self.assert_fails(result, "input")
        self.assertIn("No such file or directory", result.stdout)

    def test_a_missing_report_fails(self):
        result = self.run_check(*layout(), report=False)
        self.assert_fails(result, "report", "unchanged")
        self.assertIn("No such file or directory", result.stdout)

    def test_an_unread_report_line_fails(self):
        def_text, report_text = layout()
        result = self.run_check(def_text, report_text + "spare cells placed\n")
        self.assert_fails(result, "report", "unchanged")
        self.assertIn("cannot read 'spare cells placed'", result.stdout)

    def test_an_island_count_other_than_the_list_fails(self):
        def_text, report_text = layout()
        result = self.run_check(def_text, report_text.replace("radius    17.50\n", "radius    17.50\nislands 5\n"))
        self.assert_fails(result, "report", "unchanged")
        self.assertIn("5 islands counted and 4 listed", result.stdout)

    def test_a_report_of_another_level_fails(self):
        def_text, report_text = layout()
        result = self.run_check(def_text, report_text.replace("design    prd_corr", "design    corinna_prd"))
        self.assert_fails(result, "report", "unchanged")
        self.assertIn("not prd_corr", result.stdout)

    def test_a_level_without_islands_fails(self):
        def_text, _ = layout(island_count=0)
        result = self.run_check(def_text, "design prd_corr\nradius 0\n")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        failed = {item for item, verdict in self.verdicts(result).items() if verdict == "FAIL"}
        self.assertTrue({"report", "islands", "coverage", "scan", "unchanged"} <= failed, result.stdout)
        self.assertIn("no spare islands", result.stdout)


if __name__ == "__main__":
    unittest.main()


# ----------------------------------------------------------------------------
# Spares that an ECO joins
# ----------------------------------------------------------------------------

# A NAND2 of island 1 takes two functional nets and drives cell 7's input,
# and a flop of island 2 takes its clock, enable and scan input in layout.
JOINS = [("spare_1_nand2_0", "A", "n_3"), ("spare_1_nand2_0", "B", "n_4"),
         ("spare_1_nand2_0", "Y", "eco_y"), ("u_logic.cell_7", "A", "eco_y"),
         ("spare_2_flop_0", "D", "eco_y"), ("spare_2_flop_0", "QN", "eco_q"),
         ("spare_2_flop_0", "CLK", "n_9"), ("spare_2_flop_0", "SE", "n_10"), ("spare_2_flop_0", "SI", "n_11")]
USED = ("spare\tisland\tcell\trole\tnets\n"
        "spare_1_nand2_0\t1\tNAND2x1_ASAP7_75t_L\tg_one\tA=n_3,B=n_4,Y=eco_y\n"
        "spare_2_flop_0\t2\tSDFHx1_ASAP7_75t_L\tu_one\tD=eco_y,QN=eco_q\n")


class CheckUsedSpares(SpareCase):
    def test_listed_joins_pass(self):
        result = self.run_check(*layout(joins=JOINS), used=USED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.verdicts(result)["used"], "PASS")
        self.assertIn("2 spares used (1 NAND2x1, 1 SDFHx1) in islands 1, 2", result.stdout)
        self.assertIn("(2 used spares apart)", result.stdout)

    def test_a_join_that_the_table_lacks_fails(self):
        joins = JOINS + [("spare_3_inv_0", "A", "n_12")]
        result = self.run_check(*layout(joins=joins), used=USED)
        self.assert_fails(result, "used", "inputs")
        self.assertIn("spare_3_inv_0 is joined but not listed", result.stdout)

    def test_a_pin_on_another_net_fails(self):
        joins = [join if join[:2] != ("spare_1_nand2_0", "B") else ("spare_1_nand2_0", "B", "n_5") for join in JOINS]
        result = self.run_check(*layout(joins=joins), used=USED)
        self.assert_fails(result, "used")
        self.assertIn("spare_1_nand2_0/B is on n_5, listed on n_4", result.stdout)

    def test_a_used_flop_left_unclocked_fails(self):
        joins = [join for join in JOINS if join[:2] != ("spare_2_flop_0", "CLK")]
        result = self.run_check(*layout(joins=joins), used=USED)
        self.assert_fails(result, "used", "inputs")
        self.assertIn("spare_2_flop_0/CLK is not joined", result.stdout)

    def test_an_unread_table_fails(self):
        result = self.run_check(*layout(joins=JOINS), used="spare\tisland\tcell\trole\tnets\nspare_1_nand2_0\t1\n")
        self.assert_fails(result, "used", "inputs", "outputs", "scan")
