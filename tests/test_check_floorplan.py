# ============================================================================
# test_check_floorplan.py    floorplan check against written partition DEFs
# ============================================================================
"""The floorplan check passes a partition and a top laid out as planned, and
fails them with a turned macro or partition, pins off their edges, a wide
channel and broken or mixed scan chains, and a DEF that it cannot read."""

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

SETTINGS = """\
set die_area        {0 0 178 176}
set core_area       {0 0 177.984 175.77}
set signal_layers   M1-M6
set pdn_pin_layers  {M6}
set pdn_straps {
    {M5  0.120  0.072  5.4  0.300}
    {M6  0.288  0.096  5.4  0.513}
}
"""

# Columns from the far edge: x, then (master, y) from the bottom.
COLUMNS = [
    (0.0, [("fakeram_256x128", 4.32), ("fakeram_256x128", 88.32)]),
    (26.72, [("fakeram_256x128", 4.32), ("fakeram_256x128", 88.32)]),
    (53.44, [("fakeram_256x128", 4.32), ("fakeram_256x64", 130.32)]),
    (80.16, [("fakeram_256x64", 4.32), ("fakeram_256x64", 46.32), ("fakeram_256x64", 88.32),
             ("fakeram_256x64", 130.32)]),
]

# Pin groups, north to south, spread from their first to their last y.
PIN_SPANS = [("smp_", 174.0, 161.0), ("bank_", 160.0, 142.0), ("cfg_", 141.0, 90.0),
             ("clk", 88.0, 88.0), ("rst_n", 87.52, 87.52), ("met_", 86.0, 60.0), ("scan_", 58.0, 40.0)]


def um(value):
    return int(round(value * DBU))


def partition_def(turn_macro=False, pin_north=None, wide_channel=False, break_chain=None):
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
            x, y = 178.0, first + index * step
            if name == pin_north:
                x, y = 150.0, 176.0
            pins.append(f"- {name} + NET {name} + DIRECTION {ports[name][1]} + USE SIGNAL + PORT "
                        f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INPUT + USE {use} + PORT "
                    f"+ LAYER M6 ( -500 -144 ) ( 500 144 ) + FIXED ( 170000 {um(100.0 if use == 'POWER' else 101.0)} ) N ;")

    clock = ["( PIN clk )"]
    for chain in range(16):
        flop = f"u_lane.chain_{chain}_reg"
        components.append(f"- {flop} {FLOP} + PLACED ( {um(120.0)} {um(40.0 + chain * 0.27)} ) N ;")
        clock.append(f"( {flop} CLK )")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {flop} SI ) + USE SIGNAL ;")
        end = "" if chain == break_chain else f" ( PIN scan_out[{chain}] )"
        nets.append(f"- chain_{chain}_q ( {flop} QN ){end} + USE SIGNAL ;")
    nets.append(f"- clk {' '.join(clock)} + USE CLOCK ;")
    components.append(f"- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( {um(100.0)} {um(10.0)} ) N ;")

    special = [f"- {supply} ( * {supply} ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {um(offset)} ) ( 178000 {um(offset)} ) "
               f"NEW M2 18 + SHAPE FOLLOWPIN ( 0 {um(offset)} ) ( 178000 {um(offset)} ) "
               f"NEW M5 120 + SHAPE STRIPE ( {um(offset + 100)} 0 ) ( {um(offset + 100)} 176000 ) "
               f"NEW M6 288 + SHAPE STRIPE ( 0 {um(offset + 50)} ) ( 178000 {um(offset + 50)} ) + USE {use} ;"
               for supply, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 0.27))]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN prd_corr ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( 0 0 ) ( 178000 176000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 FS DO 659 BY 1 STEP 270 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


TOP_SETTINGS = """\
set die_area        {0 0 416 364}
set core_area       {0 0 415.98 363.96}
set signal_layers   M2-M7
set pdn_straps {
    {M7  0.544  0.400  10.0  1.0}
    {M8  1.600  1.000  25.0  2.0}
    {M9  1.600  1.000  25.0  2.0}
}
"""

# Corner of each partition, its orientation and its first chain at the top.
PLACES = {"u_corr_nw": (0.0, 188.0, "N"), "u_corr_sw": (0.0, 0.0, "N"),
          "u_corr_ne": (238.0, 188.0, "FN"), "u_corr_se": (238.0, 0.0, "FN")}


def partition_lef():
    """An abstract of the partition with every pin on its east edge."""
    ports = check_floorplan.expected_ports(
        check_floorplan.read_port_table(ROOT / "doc" / "interface.rst", "7 Partition ports"))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO prd_corr", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  SIZE 178 BY 176 ;"]
    for index, (name, (_, direction)) in enumerate(ports.items()):
        y = 174.0 - index * 0.25
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 177.9 {y:.3f} 178 {y + 0.024:.3f} ;", "    END", f"  END {name}"]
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
                x, y, layer = 416.0, 177.0 + index * 10.0 / len(names), "M4"
            else:
                x = 208.0 if name == "clk" else 179.0 + index * 58.0 / len(names)
                y, layer = (364.0 if edge == "north" else 0.0), "M5"
            pins.append(f"- {name} + NET {name} + DIRECTION {ports[name][1]} + USE SIGNAL + PORT "
                        f"+ LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")

    clocks = {"clk": ["( PIN clk )"], "apb_clk": ["( PIN apb_clk )"]}
    for chain in range(98):
        if chain < 64:
            block, bit = list(PLACES)[chain // 16], chain % 16
            nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {block} scan_in[{bit}] ) ;")
            nets.append(f"- scan_out[{chain}] ( {block} scan_out[{bit}] ) ( PIN scan_out[{chain}] ) ;")
            continue
        clock = "clk" if chain < 96 and not (mixed_chain and chain == 70) else "apb_clk"
        flop = f"u_spine.chain_{chain}_reg"
        components.append(f"- {flop} {FLOP} + PLACED ( {um(190.0)} {um(100.0 + chain * 0.27)} ) N ;")
        clocks[clock].append(f"( {flop} CLK )")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {flop} SI ) ;")
        nets.append(f"- chain_{chain}_q ( {flop} QN ) ( PIN scan_out[{chain}] ) ;")
    nets += [f"- {clock} {' '.join(terms)} + USE CLOCK ;" for clock, terms in clocks.items()]

    special = [f"- {supply} ( * {supply} ) + ROUTED M7 544 + SHAPE STRIPE ( {um(200 + offset)} 0 ) ( {um(200 + offset)} 364000 ) "
               f"NEW M8 1600 + SHAPE STRIPE ( 0 {um(100 + offset)} ) ( 416000 {um(100 + offset)} ) "
               f"NEW M9 1600 + SHAPE STRIPE ( {um(150 + offset)} 0 ) ( {um(150 + offset)} 364000 ) + USE {use} ;"
               for supply, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 5.0))]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corinna_prd ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( 0 0 ) ( 416000 364000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


class CheckFloorplan(unittest.TestCase):

    def run_check(self, text):
        with tempfile.TemporaryDirectory() as folder:
            settings = Path(folder) / "prd_corr.tcl"
            settings.write_text(SETTINGS)
            def_file = Path(folder) / "place.def"
            def_file.write_text(text)
            return subprocess.run([sys.executable, str(CHECK), "prd_corr", str(def_file), "--settings", str(settings)],
                                  capture_output=True, text=True, timeout=300)

    def test_planned_partition_passes(self):
        result = self.run_check(partition_def())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("MISS", result.stdout)

    def test_bad_partition_fails(self):
        result = self.run_check(partition_def(turn_macro=True, pin_north="smp_valid", wide_channel=True,
                                              break_chain=3))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        misses = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("MISS")}
        self.assertEqual(misses, {"macros/orientation", "pins/edge", "macros/channels", "scan/chains"})
        self.assertIn("ram_1_0 (N): pins face west", result.stdout)
        self.assertIn("smp_valid on north", result.stdout)
        self.assertIn("chain 3 ends nowhere", result.stdout)

    def run_top_check(self, text):
        platform = check_floorplan.default_lefs("prd_corr")
        with tempfile.TemporaryDirectory() as folder:
            settings = Path(folder) / "corinna_prd.tcl"
            settings.write_text(TOP_SETTINGS)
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
        self.assertIn("chain 70 holds flip-flops clocked from ['apb_clk']", result.stdout)

    def test_unreadable_def_fails(self):
        text = partition_def()
        result = self.run_check(text[:text.index("END COMPONENTS") - 40])
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("cannot check prd_corr", result.stderr)


if __name__ == "__main__":
    unittest.main()
