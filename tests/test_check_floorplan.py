# ============================================================================
# test_check_floorplan.py    floorplan check against written partition DEFs
# ============================================================================
"""The floorplan check passes a partition and a top laid out as planned, with
or without spare islands, and fails them with a turned macro or partition,
pins off their edges, a wide channel, broken or mixed scan chains, a flop off
its chain, spare flops other than two an island or on a chain, and a DEF that
it cannot read."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402

DBU = 1000
FLOP = "SDFHx1_ASAP7_75t_L"

# Partition outline and the die around it, written out here and in the
# settings below, so that a change of the check's targets shows as a failure.
WIDTH = 188.0
HEIGHT = 183.6
MIDDLE = HEIGHT / 2
TOP_WIDTH = 436.0
TOP_HEIGHT = 379.2
SPINE_LEFT = WIDTH
SPINE_CENTRE = WIDTH + 30.0

SETTINGS = """\
set die_area        {0 0 188 183.6}
set core_area       {0.054 0 187.974 183.6}
set signal_layers   M1-M6
set pdn_pin_layers  {M6}
set pdn_straps {
    {M5  0.120  0.072  5.4  0.300}
    {M6  0.288  0.096  5.4  0.513}
}
"""

# Columns from the far edge: x, then (master, y) from the bottom. The stack
# of 168 um starts on the 2.16 um grid nearest the middle.
SPAN_BOTTOM = 8.64
COLUMNS = [
    (0.0, [("fakeram_256x128", SPAN_BOTTOM), ("fakeram_256x128", SPAN_BOTTOM + 84.0)]),
    (26.72, [("fakeram_256x128", SPAN_BOTTOM), ("fakeram_256x128", SPAN_BOTTOM + 84.0)]),
    (53.44, [("fakeram_256x128", SPAN_BOTTOM), ("fakeram_256x64", SPAN_BOTTOM + 126.0)]),
    (80.16, [("fakeram_256x64", SPAN_BOTTOM), ("fakeram_256x64", SPAN_BOTTOM + 42.0),
             ("fakeram_256x64", SPAN_BOTTOM + 84.0), ("fakeram_256x64", SPAN_BOTTOM + 126.0)]),
]

# Pin groups, north to south, spread from their first to their last y.
PIN_SPANS = [("smp_", MIDDLE + 86.0, MIDDLE + 73.0), ("bank_", MIDDLE + 72.0, MIDDLE + 54.0),
             ("cfg_", MIDDLE + 53.0, MIDDLE + 2.0), ("clk", MIDDLE, MIDDLE), ("rst_n", MIDDLE - 0.48, MIDDLE - 0.48),
             ("met_", MIDDLE - 2.0, MIDDLE - 28.0), ("scan_", MIDDLE - 30.0, MIDDLE - 48.0)]


# Spares of an island: kind, cell and inputs. Every input hangs on the
# island's tie net and every output is left open.
SPARE_CELLS = [
    ("inv_0", "INVx2", "A"), ("buf_0", "BUFx2", "A"), ("buf_1", "BUFx4", "A"), ("nand2_0", "NAND2x1", "A B"),
    ("nand2_1", "NAND2x1", "A B"), ("nor2_0", "NOR2x1", "A B"), ("nor2_1", "NOR2x1", "A B"),
    ("aoi22_0", "AOI22x1", "A1 A2 B1 B2"), ("oai22_0", "OAI22x1", "A1 A2 B1 B2"), ("ao21_0", "AO21x1", "A1 A2 B"),
    ("oa21_0", "OA21x2", "A1 A2 B"), ("xor2_0", "XOR2x1", "A B"), ("flop_0", "SDFHx1", "CLK D SE SI"),
    ("flop_1", "SDFHx1", "CLK D SE SI"), ("tie", "TIELOx1", ""),
]


def um(value):
    return int(round(value * DBU))


def spare_island(island, x, y, drop=()):
    """Components and nets of one spare island whose cells start at (x, y)."""
    components, terms = [], [f"( spare_{island}_tie L )"]
    for index, (kind, cell, inputs) in enumerate(SPARE_CELLS):
        name = f"spare_{island}_{kind}"
        if kind in drop:
            continue
        components.append(f"- {name} {cell}_ASAP7_75t_L + FIXED ( {um(x + index * 1.35)} {um(y)} ) N ;")
        terms += [f"( {name} {pin} )" for pin in inputs.split()]
    return components, [f"- spare_{island}_tie {' '.join(terms)} + USE SIGNAL ;"]


def partition_def(turn_macro=False, pin_north=None, wide_channel=False, break_chain=None, islands=0,
                  unchained=False, drop_spare=()):
    components, pins, nets = [], [], []

    for column, (x, stack) in enumerate(COLUMNS):
        if wide_channel and column == 3:
            x += 15.0
        for row, (master, y) in enumerate(stack):
            orient = "N" if turn_macro and (column, row) == (1, 0) else "FN"
            components.append(f"- ram_{column}_{row} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")

    ports = check_floorplan.expected_ports(
        check_floorplan.read_port_table(ROOT / "doc" / "interface.rst", "7 Partition ports"))
    for prefix, first, last in PIN_SPANS:
        group = [name for name in ports if name.startswith(prefix)]
        step = (last - first) / (len(group) - 1) if len(group) > 1 else 0.0
        for index, name in enumerate(group):
            x, y = WIDTH, first + index * step
            if name == pin_north:
                x, y = 150.0, HEIGHT
            pins.append(f"- {name} + NET {name} + DIRECTION {ports[name][1]} + USE SIGNAL + PORT "
                        f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INPUT + USE {use} + PORT "
                    f"+ LAYER M6 ( -500 -144 ) ( 500 144 ) + FIXED ( 170000 {um(100.0 if use == 'POWER' else 101.0)} ) N ;")

    clock = ["( PIN clk )"]
    for chain in range(20):
        flop = f"u_lane.chain_{chain}_reg"
        components.append(f"- {flop} {FLOP} + PLACED ( {um(120.0)} {um(40.0 + chain * 0.27)} ) N ;")
        clock.append(f"( {flop} CLK )")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {flop} SI ) + USE SIGNAL ;")
        end = "" if chain == break_chain else f" ( PIN scan_out[{chain}] )"
        nets.append(f"- chain_{chain}_q ( {flop} QN ){end} + USE SIGNAL ;")
    if unchained:
        components.append(f"- u_lane.loose_reg {FLOP} + PLACED ( {um(121.0)} {um(40.0)} ) N ;")
        clock.append("( u_lane.loose_reg CLK )")
    nets.append(f"- clk {' '.join(clock)} + USE CLOCK ;")
    components.append(f"- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( {um(100.0)} {um(10.0)} ) N ;")
    for island in range(islands):
        cells, tie = spare_island(island, 110.0 + 30.0 * (island % 2), 20.0 + 30.0 * (island // 2), drop_spare)
        components += cells
        nets += tie

    special = [f"- {supply} ( * {supply} ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {um(offset)} ) ( {um(WIDTH)} {um(offset)} ) "
               f"NEW M2 18 + SHAPE FOLLOWPIN ( 0 {um(offset)} ) ( {um(WIDTH)} {um(offset)} ) "
               f"NEW M5 120 + SHAPE STRIPE ( {um(offset + 100)} 0 ) ( {um(offset + 100)} {um(HEIGHT)} ) "
               f"NEW M6 288 + SHAPE STRIPE ( 0 {um(offset + 50)} ) ( {um(WIDTH)} {um(offset + 50)} ) + USE {use} ;"
               for supply, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 0.27))]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN prd_corr ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(WIDTH)} {um(HEIGHT)} ) ;",
             "ROW ROW_0 asap7sc7p5t 54 0 FS DO 3480 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


TOP_SETTINGS = """\
set die_area        {0 0 436 379.2}
set core_area       {0.054 0 435.946 379.2}
set signal_layers   M2-M7
set pdn_straps {
    {M7  0.544  0.400  10.0  1.0}
    {M8  1.600  1.000  25.0  2.0}
    {M9  1.600  1.000  25.0  2.0}
}
"""

# Corner of each partition, its orientation and its first chain at the top.
PLACES = {"u_corr_nw": (0.0, HEIGHT + 12.0, "N"), "u_corr_sw": (0.0, 0.0, "N"),
          "u_corr_ne": (WIDTH + 60.0, HEIGHT + 12.0, "FN"), "u_corr_se": (WIDTH + 60.0, 0.0, "FN")}


def partition_lef():
    """An abstract of the partition with every pin on its east edge."""
    ports = check_floorplan.expected_ports(
        check_floorplan.read_port_table(ROOT / "doc" / "interface.rst", "7 Partition ports"))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO prd_corr", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for index, (name, (_, direction)) in enumerate(ports.items()):
        y = HEIGHT - 2.0 - index * 0.25
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT {WIDTH - 0.1:g} {y:.3f} {WIDTH:g} {y + 0.024:.3f} ;", "    END",
                  f"  END {name}"]
    lines += ["END prd_corr", "END LIBRARY", ""]
    return "\n".join(lines)


def top_def(turn_block=False, apb_north=False, mixed_chain=False):
    components, pins, nets = [], [], []
    for name, (x, y, orient) in PLACES.items():
        if turn_block and name == "u_corr_ne":
            orient = "N"
        components.append(f"- {name} prd_corr + PLACED ( {um(x)} {um(y)} ) {orient} ;")

    ports = check_floorplan.expected_ports(
        check_floorplan.read_port_table(ROOT / "doc" / "interface.rst", "2 Top ports"))
    edges = {"north": [], "south": [], "east": []}
    for name in ports:
        port = name.split("[")[0]
        edge = next(side for pattern, side in check_floorplan.TOP_EDGES if __import__("re").match(pattern, port))
        edges["north" if apb_north and name == "apb_sel" else edge].append(name)
    for edge, names in edges.items():
        names.sort(key=lambda name: name != "clk")
        for index, name in enumerate(names):
            if edge == "east":
                x, y, layer = TOP_WIDTH, HEIGHT + 1.0 + index * 10.0 / len(names), "M4"
            else:
                x = SPINE_CENTRE if name == "clk" else SPINE_LEFT + 1.0 + index * 58.0 / len(names)
                y, layer = (TOP_HEIGHT if edge == "north" else 0.0), "M5"
            pins.append(f"- {name} + NET {name} + DIRECTION {ports[name][1]} + USE SIGNAL + PORT "
                        f"+ LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")

    clocks = {"clk": ["( PIN clk )"], "apb_clk": ["( PIN apb_clk )"]}
    for chain in range(114):
        if chain < 80:
            block, bit = list(PLACES)[chain // 20], chain % 20
            nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {block} scan_in[{bit}] ) ;")
            nets.append(f"- scan_out[{chain}] ( {block} scan_out[{bit}] ) ( PIN scan_out[{chain}] ) ;")
            continue
        clock = "clk" if chain < 112 and not (mixed_chain and chain == 90) else "apb_clk"
        flop = f"u_spine.chain_{chain}_reg"
        components.append(f"- {flop} {FLOP} + PLACED ( {um(190.0)} {um(100.0 + chain * 0.27)} ) N ;")
        clocks[clock].append(f"( {flop} CLK )")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {flop} SI ) ;")
        nets.append(f"- chain_{chain}_q ( {flop} QN ) ( PIN scan_out[{chain}] ) ;")
    nets += [f"- {clock} {' '.join(terms)} + USE CLOCK ;" for clock, terms in clocks.items()]

    special = [f"- {supply} ( * {supply} ) + ROUTED M7 544 + SHAPE STRIPE ( {um(200 + offset)} 0 ) ( {um(200 + offset)} {um(TOP_HEIGHT)} ) "
               f"NEW M8 1600 + SHAPE STRIPE ( 0 {um(100 + offset)} ) ( {um(TOP_WIDTH)} {um(100 + offset)} ) "
               f"NEW M9 1600 + SHAPE STRIPE ( {um(150 + offset)} 0 ) ( {um(150 + offset)} {um(TOP_HEIGHT)} ) + USE {use} ;"
               for supply, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 5.0))]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corinna_prd ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(TOP_WIDTH)} {um(TOP_HEIGHT)} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


class CheckFloorplan(unittest.TestCase):

    def run_check(self, text, settings_text=SETTINGS):
        with tempfile.TemporaryDirectory() as folder:
            settings = Path(folder) / "prd_corr.tcl"
            settings.write_text(settings_text)
            def_file = Path(folder) / "place.def"
            def_file.write_text(text)
            return subprocess.run([sys.executable, str(CHECK), "prd_corr", str(def_file), "--settings", str(settings)],
                                  capture_output=True, text=True, timeout=300)

    def test_planned_partition_passes(self):
        result = self.run_check(partition_def())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("MISS", result.stdout)

    def test_a_partition_with_spares_passes(self):
        result = self.run_check(partition_def(islands=4))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("MISS", result.stdout)
        self.assertIn("PASS  scan/coverage: all 20 flip-flops on a chain, spares apart", result.stdout)
        self.assertIn("PASS  scan/spares: 8 spare flip-flops in 4 islands, tied low and off every chain", result.stdout)
        self.assertIn("spares 8 um2", result.stdout)

    def test_a_functional_flop_off_its_chain_fails_beside_spares(self):
        result = self.run_check(partition_def(islands=4, unchained=True))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"scan/coverage"})
        self.assertIn("1 flip-flops on no chain, such as u_lane.loose_reg", result.stdout)

    def test_a_spare_flop_count_other_than_two_an_island_fails(self):
        result = self.run_check(partition_def(islands=4, drop_spare=("flop_1",)))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"scan/spares"})
        self.assertIn("4 spare flip-flops in 4 islands, not 8", result.stdout)

    def test_a_spare_flop_on_a_chain_fails(self):
        text = partition_def(islands=1).replace("( spare_0_flop_0 SI ) ", "")
        text = text.replace("( u_lane.chain_4_reg QN )", "( u_lane.chain_4_reg QN ) ( spare_0_flop_0 SI )")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"scan/spares"})
        self.assertIn("spare_0_flop_0/SI is on chain_4_q, not a tie net", result.stdout)

    def test_bad_partition_fails(self):
        result = self.run_check(partition_def(turn_macro=True, pin_north="smp_valid", wide_channel=True,
                                              break_chain=3))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"macros/orientation", "pins/edge", "macros/channels", "scan/chains"})
        self.assertIn("ram_1_0 (N): pins face west", result.stdout)
        self.assertIn("smp_valid on north", result.stdout)
        self.assertIn("chain 3 ends nowhere", result.stdout)

    def test_old_partition_outline_fails(self):
        old = SETTINGS.replace("{0 0 188 183.6}", "{0 0 184 180}").replace("{0.054 0 187.974 183.6}",
                                                                           "{0.054 0 183.978 179.82}")
        result = self.run_check(partition_def(), old)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"settings/die", "die/settings"})
        self.assertIn("184 x 180 um (target 188 x 183.6)", result.stdout)

    def test_taps_count_in_utilization(self):
        masters = {}
        for name, kind, size in (("fakeram_256x64", "BLOCK", (16.72, 42.0)), ("fakeram_256x128", "BLOCK", (16.72, 84.0)),
                                 ("CELL", "CORE", (100.0, 108.0)), ("TAPCELL_ASAP7_75t_L", "CORE WELLTAP", (100.0, 2.0))):
            masters[name] = check_floorplan.Macro(name)
            masters[name].kind, masters[name].size = kind, size
        design = check_floorplan.Design()
        design.components = {f"ram_{master}_{index}": {"master": master}
                             for master in ("fakeram_256x64", "fakeram_256x128") for index in range(5)}
        design.components.update({"cell": {"master": "CELL"}, "tap": {"master": "TAPCELL_ASAP7_75t_L"}})
        die = (0.0, 0.0, WIDTH, HEIGHT)

        # 10,534 um2 of macros and 10,800 um2 of cells fill 61.8%, and 200 um2
        # of taps bring them to 62.4%.
        with_taps = check_floorplan.Report()
        check_floorplan.check_utilization(with_taps, design, masters, die)
        del design.components["tap"]
        without_taps = check_floorplan.Report()
        check_floorplan.check_utilization(without_taps, design, masters, die)
        self.assertEqual(with_taps.misses, ["utilization"])
        self.assertIn("62.4% (cells 10,800 um2, taps 200 um2", with_taps.results[0][2])
        self.assertEqual(without_taps.misses, [])

    def run_top_check(self, text, settings_text=TOP_SETTINGS):
        platform = check_floorplan.default_lefs("prd_corr")
        with tempfile.TemporaryDirectory() as folder:
            settings = Path(folder) / "corinna_prd.tcl"
            settings.write_text(settings_text)
            lef = Path(folder) / "prd_corr.lef"
            lef.write_text(partition_lef())
            def_file = Path(folder) / "place.def"
            def_file.write_text(text)
            lefs = [word for path in [*platform, lef] for word in ("--lef", str(path))]
            return subprocess.run([sys.executable, str(CHECK), "corinna_prd", str(def_file), "--settings", str(settings),
                                   *lefs], capture_output=True, text=True, timeout=300)

    def test_planned_top_passes(self):
        result = self.run_top_check(top_def())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("MISS", result.stdout)

    def test_bad_top_fails(self):
        result = self.run_top_check(top_def(turn_block=True, apb_north=True, mixed_chain=True))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"blocks/placement", "pins/edge", "scan/domains"})
        self.assertIn("u_corr_ne is N, not FN", result.stdout)
        self.assertIn("apb_sel on north, not east", result.stdout)
        self.assertIn("chain 90 holds flip-flops clocked from ['apb_clk']", result.stdout)

    def test_old_top_outline_fails(self):
        old = TOP_SETTINGS.replace("{0 0 436 379.2}", "{0 0 428 372}").replace("{0.054 0 435.946 379.2}",
                                                                              "{0.054 0 427.946 372}")
        result = self.run_top_check(top_def(), old)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"settings/die", "die/settings"})
        self.assertIn("428 x 372 um (target 436 x 379.2)", result.stdout)

    def test_unreadable_def_fails(self):
        text = partition_def()
        result = self.run_check(text[:text.index("END COMPONENTS") - 40])
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("cannot check prd_corr", result.stderr)


if __name__ == "__main__":
    unittest.main()
