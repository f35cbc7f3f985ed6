# ============================================================================
# test_floorplan_digest.py    floorplan record against changed DEFs
# ============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "floorplan_digest.py"

DEF = """\
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 54 0 N DO 100 BY 1 STEP 54 0 ;
TRACKS X 0 DO 100 STEP 100 LAYER M2 ;
COMPONENTS 2 ;
    - u_ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 54 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 5000 10000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 54 0 ) ( 5454 0 ) ;
END SPECIALNETS
END DESIGN
"""


class FloorplanDigest(unittest.TestCase):
    def run_script(self, *arguments):
        return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.record = self.folder / "record.tsv"
        self.good = self.folder / "good.def"
        self.good.write_text(DEF)
        result = self.run_script("top", str(self.good), "--blocks", "fakeram.*", "--record", str(self.record), "--write")
        self.assertEqual(result.returncode, 0, result.stderr)

    def check(self, text):
        path = self.folder / "changed.def"
        path.write_text(text)
        return self.run_script("top", str(path), "--blocks", "fakeram.*", "--record", str(self.record))

    def test_the_same_floorplan_passes(self):
        result = self.check(DEF.replace("u_logic INVx2_ASAP7_75t_L + PLACED ( 54 0 )",
                                        "u_logic INVx2_ASAP7_75t_L + PLACED ( 108 0 )"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("keeps all 7 sections", result.stdout)

    def test_a_moved_pin_fails(self):
        result = self.check(DEF.replace("PLACED ( 5000 10000 ) S", "PLACED ( 5048 10000 ) S"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top pins", result.stdout)

    def test_a_moved_macro_fails(self):
        result = self.check(DEF.replace("FIXED ( 1000 1000 )", "FIXED ( 1000 1216 )"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top blocks", result.stdout)

    def test_a_changed_grid_fails(self):
        result = self.check(DEF.replace("( 5454 0 )", "( 5400 0 )"))
        self.assertIn("FAIL  top grid", result.stdout)

    def test_a_def_without_pins_cannot_pass(self):
        result = self.check(DEF.replace("PINS 1 ;", "").replace("END PINS\n", ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no PINS section", result.stderr)


if __name__ == "__main__":
    unittest.main()
