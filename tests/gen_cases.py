#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: stimulus and expected results of the bench cases
# ============================================================================
"""Write the bench cases of CORINNA-PRD into tests/cases.

Each case is built as slots of received samples from a physical stimulus,
run through the bit-accurate model, checked against the outcome the case
was designed for, and written as count.hex, beats.hex, apb.hex, reports.hex
and met_nw.hex (word formats in tests/cases/README.rst).

Stimulus:

* PRACH roots are Zadoff-Chu sequences of length 139, transformed by a
  139-point DFT. The bank holds round(127 v / peak), where peak is the
  largest |I| or |Q| of the transformed root, and a user transmits v / peak
  unquantized.
* PUCCH base sequences are fixed QPSK sequences of 12 unit samples (phases
  of odd multiples of pi/4), held in the bank as I, Q = +-127.
* A PRACH user with delay d = zone x ncs + advance on stream s in preamble
  position p gives a v[k] exp(-j 2 pi k d / 139) exp(+j 2 pi 9 k p / 128)
  exp(j phi_s,p). phi is a phase per stream plus a random walk from symbol
  to symbol (phase noise).
* A PUCCH user on hypothesis m in symbol l gives a b[k] exp(-j 2 pi k u / 12)
  exp(j phi_s,l) with u = (m + h[l]) mod 12. The detector tests hypothesis
  m with the twiddle exp(+j 2 pi k u / 12), so the user carries the opposite
  sign. A format 1 data symbol is the preceding DMRS symbol's signal times
  the modulation symbol times j^c, with c the cover difference of the data
  symbol, and DMRS symbols carry a free quarter-turn cover of their own.
* Complex Gaussian noise of the given sigma per component is added, and the
  sum is rounded and saturated to s10.

The random streams come from numpy's RandomState, whose output is frozen
across numpy versions, so the cases are reproducible.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import words                                   # noqa: E402
from model.prd_model import Config, run                   # noqa: E402

PRACH_SIZE = 139
PUCCH_SIZE = 12
STREAMS = 8
CASES_DIR = os.path.join(ROOT, "tests", "cases")

BASE_PHASES = [
    [-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3],
    [-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3],
    [-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3],
    [-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3],
]


# ============================================================================
# Sequences
# ============================================================================

def zadoff_chu(root):
    n = np.arange(PRACH_SIZE)
    values = np.fft.fft(np.exp(-1j * np.pi * root * n * (n + 1) / PRACH_SIZE))
    return values / max(np.abs(values.real).max(), np.abs(values.imag).max())


def base_sequence(index):
    return np.exp(1j * np.pi * np.array(BASE_PHASES[index]) / 4)


def bank_values(values):
    """round(127 v / peak) as (I, Q) pairs."""
    peak = max(np.abs(values.real).max(), np.abs(values.imag).max())
    scaled = 127 * values / peak
    return [(int(round(v.real)), int(round(v.imag))) for v in scaled]


# ============================================================================
# Slot plans
# ============================================================================

@dataclass
class PrachUser:
    occasion: int
    root: int                 # 0 or 1, root of the configuration
    zone: int
    advance: int
    amplitude: float
    first: int                # first symbol of its preamble
    drift: float = 0.02       # phase noise, radians rms a symbol
    phase: object = None      # common phase: None random per stream, or a value
    report: bool = True       # whether the case expects the detection


@dataclass
class PucchUser:
    slot: int
    amplitude: float
    j: int = 0                # format 0: index of the used hypothesis
    bits: int = 0             # format 1: BPSK bit, or QPSK bit 1 and bit 0
    drift: float = 0.02
    phase: object = None


@dataclass
class PrbPlan:
    format1: bool
    m0: int
    two_bits: bool
    start: int
    length: int
    base: int                 # bank word
    cover: tuple = (0,) * 14


@dataclass
class SlotPlan:
    occasions: int = 0
    two_roots: bool = False
    start: int = 0
    length: int = 1
    ncs: int = 1
    zones: int = 1
    roots: tuple = (0, 0)     # bank words
    prach_thr: int = 0
    pucch0_thr: int = 0
    pucch1_thr: int = 0
    hop: tuple = (0,) * 14
    prbs: tuple = (None, None, None, None)
    enable: bool = True
    prach_users: list = field(default_factory=list)
    pucch_users: list = field(default_factory=list)
    noise: float = 40.0
    quiet: dict = field(default_factory=dict)    # symbol -> noise sigma
    symbols: int = 14
    dtx: tuple = ()           # PRB slots expected to report DTX

    def registers(self):
        hop0, hop1 = words.hop_words(self.hop)
        regs = [
            (words.REG_PRACH_CFG, words.prach_cfg_word(self.occasions, self.two_roots,
                                                       self.start, self.length, self.ncs,
                                                       self.zones)),
            (words.REG_PRACH_ROOT, self.roots[0] | (self.roots[1] << 8)),
            (words.REG_PRACH_THR, self.prach_thr),
            (words.REG_PUCCH_THR, self.pucch0_thr | (self.pucch1_thr << 16)),
        ]
        for s, prb in enumerate(self.prbs):
            if prb is None:
                regs += [(words.reg_pucch_prb(s), 0), (words.reg_pucch_cover(s), 0)]
                continue
            regs += [(words.reg_pucch_prb(s),
                      words.pucch_prb_word(True, prb.format1, prb.m0, prb.two_bits,
                                           prb.start, prb.length, prb.base)),
                     (words.reg_pucch_cover(s), words.cover_word(prb.cover))]
        regs += [(words.REG_PUCCH_HOP0, hop0), (words.REG_PUCCH_HOP1, hop1)]
        return regs


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = np.random.RandomState(seed)
        self.beats = []
        self.ops = []
        self.symbols = 0
        self.sequences = {}       # bank word -> complex values a user transmits
        self.expected = []

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def op(self, kind, address, data=0):
        self.ops.append(words.ApbOp(self.symbols, kind, address, data & 0xFFFFFFFF))

    def load(self, base, values):
        """Write a sequence into the bank from word base on."""
        self.sequences[base] = values
        self.op(words.OP_WRITE, words.REG_BANK_ADDR, base)
        for word in words.sequence_words(bank_values(values)):
            self.op(words.OP_WRITE, words.REG_BANK_LO, word & 0xFFFFFFFF)
            self.op(words.OP_WRITE, words.REG_BANK_HI, word >> 32)

    def configure(self, plan, loads=(), check_id=False):
        """Program every configuration register, load the bank and commit."""
        if check_id:
            self.op(words.OP_READ, words.REG_ID, words.ID_VALUE)
        registers = plan.registers()
        prach_cfg = registers[0][1]
        for address, value in registers:
            self.op(words.OP_WRITE, address, value)
        for base, values in loads:
            self.load(base, values)
        self.op(words.OP_WRITE, words.REG_CTRL, int(plan.enable))
        self.op(words.OP_READ, words.REG_PRACH_CFG, prach_cfg)
        self.op(words.OP_COMMIT, words.REG_COMMIT, 1)

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    def phases(self, user, symbols):
        """phi[stream, symbol]: start phase and a random walk."""
        if user.phase is None:
            start = self.rng.uniform(0, 2 * np.pi, STREAMS)
        else:
            start = np.full(STREAMS, float(user.phase))
        steps = self.rng.normal(0, user.drift, (STREAMS, symbols))
        steps[:, 0] = 0
        return start[:, None] + np.cumsum(steps, axis=1)

    def noise(self, sigma, size):
        if sigma == 0:
            return np.zeros((STREAMS, size), complex)
        return sigma * (self.rng.normal(size=(STREAMS, size))
                        + 1j * self.rng.normal(size=(STREAMS, size)))

    def add_slot(self, plan, before=None):
        """Build the samples of one slot and append them as beats.

        before maps a symbol of the slot to a function that adds the APB
        operations done before that symbol.
        """
        k139 = np.arange(PRACH_SIZE)
        k12 = np.arange(PUCCH_SIZE)

        # PRACH users over their preamble
        prach = {}
        for user in plan.prach_users:
            phi = self.phases(user, plan.length)
            delay = user.zone * plan.ncs + user.advance
            values = self.sequences[plan.roots[user.root]]
            for p in range(plan.length):
                signal = (user.amplitude * values * np.exp(-2j * np.pi * k139 * delay / PRACH_SIZE)
                          * np.exp(2j * np.pi * 9 * k139 * p / 128))
                key = (user.occasion, user.first + p)
                prach[key] = prach.get(key, 0) + signal[None, :] * np.exp(1j * phi[:, p])[:, None]
            if user.report:
                last = user.first + plan.length - 1
                self.expected.append((words.REPORT_PRACH, user.occasion, last,
                                      user.root * plan.zones + user.zone, user.advance))

        # PUCCH users over their resource
        pucch = {}
        for user in plan.pucch_users:
            prb = plan.prbs[user.slot]
            phi = self.phases(user, prb.length)
            base = self.sequences[prb.base]
            if prb.format1:
                m = prb.m0 % PUCCH_SIZE
                if prb.two_bits:
                    b1, b0 = user.bits >> 1 & 1, user.bits & 1
                    symbol_value = ((1 - 2 * b0) + 1j * (1 - 2 * b1)) / np.sqrt(2)
                else:
                    symbol_value = (1 - 2 * user.bits) * (1 + 1j) / np.sqrt(2)
                hypothesis, value = m, user.bits
            else:
                step = 3 if prb.two_bits else 6
                m = (prb.m0 + user.j * step) % PUCCH_SIZE
                hypothesis, value = m, user.j
            cover_phase = 1
            for position in range(prb.length):
                l = prb.start + position
                u = (m + plan.hop[l]) % PUCCH_SIZE
                signal = user.amplitude * base * np.exp(-2j * np.pi * k12 * u / PUCCH_SIZE)
                if prb.format1 and position % 2 == 1:
                    signal = signal * cover_phase * symbol_value * 1j ** prb.cover[l]
                elif prb.format1:
                    cover_phase = 1j ** self.rng.randint(4)
                    signal = signal * cover_phase
                pucch[(user.slot, l)] = signal[None, :] * np.exp(1j * phi[:, position])[:, None]
            self.expected.append((words.REPORT_FORMAT1 if prb.format1 else words.REPORT_FORMAT0,
                                  user.slot, prb.start + prb.length - 1, 0, value, hypothesis))
        for s in plan.dtx:
            prb = plan.prbs[s]
            self.expected.append((words.REPORT_FORMAT1 if prb.format1 else words.REPORT_FORMAT0,
                                  s, prb.start + prb.length - 1, 1, 0, None))

        # link order
        for l in range(plan.symbols):
            if before and l in before:
                before[l]()
            sigma = plan.quiet.get(l, plan.noise)
            first = 1
            for o in range(2):
                if plan.occasions >> o & 1:
                    y = self.noise(sigma, PRACH_SIZE) + prach.get((o, l), 0)
                    first = self.send(l, o, y, first)
            for s, prb in enumerate(plan.prbs):
                if prb is not None:
                    y = self.noise(sigma, PUCCH_SIZE) + pucch.get((s, l), 0)
                    first = self.send(l, 2, y, first)
            self.symbols += 1

    def send(self, symbol, occasion, y, first):
        i_part = np.clip(np.round(y.real), -512, 511).astype(int)
        q_part = np.clip(np.round(y.imag), -512, 511).astype(int)
        for k in range(y.shape[1]):
            data = words.pack_data([(i_part[s, k], q_part[s, k]) for s in range(STREAMS)])
            self.beats.append(words.Beat(first, occasion, symbol, data))
            first = 0
        return first

    # ------------------------------------------------------------------------
    # Expected results
    # ------------------------------------------------------------------------

    def solve(self):
        detector = run(self.beats, self.ops)
        if detector.hazards:
            raise SystemExit("%s: %s" % (self.name, "; ".join(detector.hazards)))
        self.detector = detector
        found = []
        for word in detector.reports:
            f = words.report_fields(word)
            if f["kind"] == words.REPORT_PRACH:
                found.append((f["kind"], f["group"], f["symbol"], f["index"], f["advance"]))
            else:
                found.append((f["kind"], f["group"], f["symbol"], f["dtx"], f["value"],
                              f["hypothesis"]))

        def matches(want, got):
            return len(want) == len(got) and all(w is None or w == g for w, g in zip(want, got))

        missing = list(self.expected)
        extra = []
        for item in found:
            hit = next((w for w in missing if matches(w, item)), None)
            if hit is None:
                extra.append(item)
            else:
                missing.remove(hit)
        if missing or extra:
            raise SystemExit("%s: reports differ from the plan\n  missing %s\n  extra %s"
                             % (self.name, missing, extra))

    def margins(self):
        """Smallest margin of a detection and largest of a rejection, by kind."""
        table = {}
        for d in self.detector.decisions:
            low, high = table.get(d["kind"], (float("inf"), 0.0))
            if d["detected"]:
                low = min(low, d["margin"])
            else:
                high = max(high, d["margin"])
            table[d["kind"]] = (low, high)
        return table

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        reports = [words.report_line(w) for w in self.detector.reports]
        metrics = [words.metric_line(last, data) for last, data in self.detector.metrics[0]]
        files = {
            "beats.hex": [words.beat_line(b) for b in self.beats],
            "apb.hex": [words.apb_line(op) for op in self.ops],
            "reports.hex": reports,
            "met_nw.hex": metrics,
            "count.hex": ["%08x" % n for n in (len(self.beats), len(self.ops), len(reports),
                                               len(metrics))],
        }
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))


# ============================================================================
# Cases
# ============================================================================

ROOT_A, ROOT_B, ROOT_C, ROOT_D = 25, 71, 2, 137


def case_prach():
    case = Case("prach", 1001, "timing advances, SNR from strong to just above threshold, "
                "noise only, neighbouring zones, drift rotation, length-1 preambles")
    loads = [(0, zadoff_chu(ROOT_A)), (35, zadoff_chu(ROOT_B))]

    # slot 0: two occasions, two roots, len 4 from symbol 0, zones of 13
    slot = SlotPlan(occasions=3, two_roots=True, start=0, length=4, ncs=13, zones=10,
                    roots=(0, 35), prach_thr=64, noise=40.0)
    slot.prach_users = [
        PrachUser(0, 0, 2, 0, 200.0, 0),
        PrachUser(0, 1, 5, 7, 80.0, 0),
        PrachUser(1, 0, 9, 12, 120.0, 0, drift=0.08),
        PrachUser(0, 1, 3, 4, 15.0, 4),
        PrachUser(0, 0, 0, 3, 60.0, 8),
        PrachUser(0, 0, 6, 10, 150.0, 8),
        PrachUser(1, 1, 8, 1, 100.0, 8, drift=0.15),
    ]
    case.configure(slot, loads, check_id=True)
    case.add_slot(slot)

    # slot 1: zones of 4 shifts, the first preamble noise free
    slot = SlotPlan(occasions=1, two_roots=True, start=2, length=4, ncs=4, zones=32,
                    roots=(0, 35), prach_thr=256, noise=30.0)
    slot.quiet = {l: 0.0 for l in range(2, 6)}
    slot.prach_users = [
        PrachUser(0, 0, 10, 0, 150.0, 2, drift=0.0),
        PrachUser(0, 1, 20, 2, 120.0, 6),
    ]
    case.configure(slot)
    case.add_slot(slot)

    # slot 2: occasion 1 alone, len 1 from symbol 9
    slot = SlotPlan(occasions=2, two_roots=False, start=9, length=1, ncs=23, zones=6,
                    roots=(35, 0), prach_thr=48, noise=50.0)
    slot.prach_users = [
        PrachUser(1, 0, 1, 5, 150.0, 9),
        PrachUser(1, 0, 4, 22, 120.0, 11),
        PrachUser(1, 0, 0, 0, 250.0, 12),
        PrachUser(1, 0, 2, 9, 110.0, 13),
        PrachUser(1, 0, 5, 17, 90.0, 13),
    ]
    case.configure(slot)
    case.add_slot(slot)
    return case


def case_pucch():
    case = Case("pucch", 2002, "PUCCH format 0 with one and two bits, format 1 BPSK and QPSK "
                "with every bit value, hopping, covers, DTX, PUCCH-only slots")
    bases = [(70 + 3 * n, base_sequence(n)) for n in range(4)]
    loads = [(0, zadoff_chu(ROOT_A))] + bases
    thresholds = dict(pucch0_thr=64, pucch1_thr=48)

    # slot 0: one PRACH occasion beside four PRB slots
    slot = SlotPlan(occasions=1, start=0, length=4, ncs=13, zones=10, roots=(0, 0),
                    prach_thr=64, hop=(0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5),
                    **thresholds)
    slot.prbs = (PrbPlan(False, 0, False, 12, 2, 70),
                 PrbPlan(False, 5, True, 13, 1, 73),
                 PrbPlan(True, 4, False, 0, 14, 76, (3, 1, 2, 2, 1, 3, 0, 1, 3, 0, 2, 2, 1, 3)),
                 PrbPlan(True, 9, True, 0, 14, 79, (0, 2, 1, 3, 0, 1, 2, 0, 3, 3, 1, 2, 0, 1)))
    slot.prach_users = [PrachUser(0, 0, 4, 6, 120.0, 0), PrachUser(0, 0, 8, 2, 90.0, 8)]
    slot.pucch_users = [PucchUser(0, 100.0, j=1), PucchUser(1, 120.0, j=2),
                        PucchUser(2, 90.0, bits=1, phase=2.2),
                        PucchUser(3, 110.0, bits=2, phase=-0.9, drift=0.05)]
    case.configure(slot, loads, check_id=True)
    case.add_slot(slot)

    # slot 1: no PRACH occasion
    slot = SlotPlan(occasions=0, hop=(7, 1, 10, 4, 0, 9, 3, 11, 6, 2, 8, 5, 1, 10), **thresholds)
    slot.prbs = (PrbPlan(False, 3, False, 0, 2, 70),
                 PrbPlan(False, 7, True, 5, 2, 73),
                 PrbPlan(True, 11, False, 2, 8, 76, (0, 0, 0, 2, 0, 1, 0, 3, 0, 1, 0, 0, 0, 0)),
                 PrbPlan(True, 0, True, 4, 10, 79, (0, 0, 0, 0, 0, 3, 0, 2, 0, 1, 0, 0, 0, 1)))
    slot.pucch_users = [PucchUser(0, 80.0, j=0), PucchUser(1, 100.0, j=3),
                        PucchUser(2, 70.0, bits=0, phase=-1.3),
                        PucchUser(3, 130.0, bits=1, phase=1.9)]
    case.configure(slot)
    case.add_slot(slot)

    # slot 2: two-bit format 0 across the m0 wrap, QPSK with the other values
    slot = SlotPlan(occasions=0, hop=(11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 11, 10),
                    noise=50.0, **thresholds)
    slot.prbs = (PrbPlan(False, 10, True, 3, 1, 73),
                 PrbPlan(False, 1, True, 8, 2, 70),
                 PrbPlan(True, 6, True, 0, 14, 79, (2, 3, 1, 0, 2, 1, 3, 2, 0, 3, 1, 1, 2, 0)),
                 PrbPlan(True, 2, True, 1, 12, 76, (0, 0, 1, 0, 2, 0, 3, 0, 1, 0, 2, 0, 3, 0)))
    slot.pucch_users = [PucchUser(0, 150.0, j=1), PucchUser(1, 90.0, j=0),
                        PucchUser(2, 100.0, bits=3, phase=0.7, drift=0.05),
                        PucchUser(3, 120.0, bits=0, phase=-2.5)]
    case.configure(slot)
    case.add_slot(slot)

    # slot 3: DTX in both formats
    slot = SlotPlan(occasions=0, hop=(4, 8, 0, 3, 7, 11, 2, 6, 10, 1, 5, 9, 0, 4), **thresholds)
    slot.prbs = (PrbPlan(False, 6, False, 12, 2, 79),
                 PrbPlan(False, 11, False, 0, 1, 70),
                 PrbPlan(True, 8, False, 0, 14, 73, (1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2)),
                 PrbPlan(True, 5, False, 0, 4, 76, (0, 3, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)))
    slot.pucch_users = [PucchUser(1, 110.0, j=1), PucchUser(3, 100.0, bits=1, phase=3.0)]
    slot.dtx = (0, 2)
    case.configure(slot)
    case.add_slot(slot)
    return case


def case_workload():
    case = Case("workload", 3003, "sustained workload: two occasions with two roots, "
                "four PRBs on every symbol, users in several zones")
    loads = [(0, zadoff_chu(ROOT_A)), (35, zadoff_chu(ROOT_B))]
    loads += [(70 + 3 * n, base_sequence(n)) for n in range(4)]
    slot = SlotPlan(occasions=3, two_roots=True, start=0, length=4, ncs=10, zones=13,
                    roots=(0, 35), prach_thr=64, pucch0_thr=64, pucch1_thr=48,
                    hop=(3, 9, 0, 6, 1, 11, 5, 8, 2, 10, 4, 7, 0, 6))
    slot.prbs = (PrbPlan(True, 2, False, 0, 14, 70, (0, 1, 0, 2, 0, 3, 0, 0, 0, 1, 0, 2, 0, 3)),
                 PrbPlan(True, 7, True, 0, 14, 73, (0, 3, 0, 2, 0, 1, 0, 0, 0, 3, 0, 2, 0, 1)),
                 PrbPlan(False, 1, True, 0, 14, 76),
                 PrbPlan(False, 4, False, 0, 14, 79))
    case.configure(slot, loads, check_id=True)

    slot.prach_users = [
        PrachUser(0, 0, 1, 2, 120.0, 0), PrachUser(0, 1, 7, 9, 90.0, 0),
        PrachUser(1, 0, 12, 0, 150.0, 0),
        PrachUser(0, 0, 4, 5, 200.0, 4), PrachUser(1, 1, 2, 7, 100.0, 4),
        PrachUser(1, 1, 11, 4, 80.0, 4),
        PrachUser(1, 0, 9, 3, 110.0, 8), PrachUser(0, 1, 0, 0, 130.0, 8),
    ]
    slot.pucch_users = [PucchUser(0, 90.0, bits=0, phase=1.2), PucchUser(1, 100.0, bits=3),
                        PucchUser(2, 80.0, j=2), PucchUser(3, 110.0, j=1)]
    case.add_slot(slot)

    slot.prach_users = [
        PrachUser(0, 1, 3, 6, 100.0, 0), PrachUser(1, 0, 6, 1, 140.0, 0),
        PrachUser(0, 0, 10, 9, 160.0, 4), PrachUser(0, 0, 5, 0, 70.0, 4),
        PrachUser(1, 1, 12, 8, 120.0, 4),
        PrachUser(0, 1, 8, 3, 90.0, 8), PrachUser(1, 0, 1, 1, 180.0, 8),
        PrachUser(1, 1, 4, 5, 100.0, 8),
    ]
    slot.pucch_users = [PucchUser(0, 100.0, bits=1, phase=-2.0), PucchUser(1, 90.0, bits=2),
                        PucchUser(2, 120.0, j=0), PucchUser(3, 100.0, j=0)]
    case.add_slot(slot)
    return case


def case_config():
    case = Case("config", 4004, "configuration committed mid-slot and active at the next slot "
                "start, old preamble decided with its epoch, bank writes to unused words, "
                "detector disabled")

    # slot 0: configuration A
    old = SlotPlan(occasions=1, start=2, length=4, ncs=13, zones=10, roots=(0, 0),
                   prach_thr=64, pucch0_thr=64, pucch1_thr=48,
                   hop=(1, 4, 7, 10, 1, 4, 7, 10, 1, 4, 7, 10, 1, 4))
    old.prbs = (PrbPlan(True, 3, False, 0, 14, 70, (0, 1, 0, 3, 0, 2, 0, 0, 0, 1, 0, 3, 0, 2)),
                None, None, None)
    old.prach_users = [PrachUser(0, 0, 3, 5, 120.0, 2), PrachUser(0, 0, 7, 5, 110.0, 10)]
    old.pucch_users = [PucchUser(0, 100.0, bits=1, phase=0.4)]
    case.configure(old, [(0, zadoff_chu(ROOT_A)), (70, base_sequence(0))], check_id=True)

    # configuration B, prepared in the middle of slot 0
    new = SlotPlan(occasions=3, two_roots=True, start=0, length=2, ncs=20, zones=6,
                   roots=(100, 140), prach_thr=96, pucch0_thr=80, pucch1_thr=40,
                   hop=(0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11, 6, 0))
    new.prbs = (PrbPlan(True, 8, True, 0, 14, 70, (0, 2, 0, 1, 0, 3, 0, 2, 0, 1, 0, 3, 0, 0)),
                PrbPlan(False, 4, True, 12, 2, 200))
    new.prbs += (None, None)
    new.prach_users = [
        PrachUser(0, 0, 2, 11, 130.0, 0), PrachUser(1, 1, 5, 3, 110.0, 2),
        PrachUser(0, 1, 0, 19, 150.0, 6), PrachUser(1, 0, 4, 0, 100.0, 10),
        PrachUser(0, 0, 1, 7, 90.0, 12), PrachUser(1, 1, 3, 15, 120.0, 12),
    ]
    new.pucch_users = [PucchUser(0, 90.0, bits=2, phase=-1.7), PucchUser(1, 120.0, j=3)]

    def prepare():
        case.load(100, zadoff_chu(ROOT_C))
        case.load(140, zadoff_chu(ROOT_D))
        case.op(words.OP_READ, words.REG_BANK_ADDR, 175)
        case.load(200, base_sequence(3))
        case.configure(new)

    def shadow_only():
        # never committed, so slot 1 must keep the threshold of B
        case.op(words.OP_WRITE, words.REG_PRACH_THR, 0xFFFF)
        case.op(words.OP_READ, words.REG_PRACH_THR, 0xFFFF)

    def disable():
        case.op(words.OP_WRITE, words.REG_CTRL, 0)
        case.op(words.OP_COMMIT, words.REG_COMMIT, 1)

    case.add_slot(old, before={7: prepare, 11: shadow_only})

    # slot 1: configuration B, disabled from slot 2 on
    case.add_slot(new, before={7: disable})

    # slot 2: disabled, four symbols whose beats are dropped
    quiet = replace(new, symbols=4, pucch_users=[],
                    prach_users=[PrachUser(0, 0, 2, 5, 150.0, 0, report=False)])
    case.add_slot(quiet)
    return case


CASES = {"prach": case_prach, "pucch": case_pucch, "workload": case_workload,
         "config": case_config}


# ============================================================================
# Main
# ============================================================================

README_HEAD = """\
===========
Bench cases
===========

The cases in this folder are generated by ``tests/gen_cases.py`` from the
bit-accurate model in ``model/``. Do not edit them by hand. Regenerate them
from the repository root with::

    python3 tests/gen_cases.py

and check a case against the model with::

    python3 -m model.prd_model tests/cases/prach

Every file holds one hex word a line and is read with ``$readmemh``. The
files of a case are listed in the table below.

===============  =========  ===============================================================
File             Digits     Word
===============  =========  ===============================================================
``count.hex``    8          beats, APB operations, reports and metric words, one a line
``beats.hex``    42         bit 166 ``smp_first``, 165 to 164 ``smp_occasion``,
                            163 to 160 ``smp_symbol``, 159 to 0 ``smp_data``
``apb.hex``      14         55 to 48 symbol index, 47 to 44 operation (1 write, 2 read and
                            compare, 3 ``COMMIT`` and poll), 43 to 32 address, 31 to 0 data
``reports.hex``  16         expected report words in order
``met_nw.hex``   9          bit 32 ``met_last``, 31 to 0 ``met_data`` of ``u_corr_nw``
===============  =========  ===============================================================

Stream s sits at bits 20 s + 19 to 20 s of ``smp_data``, with I in the upper
ten bits. The APB operations with symbol index n are done before the first
beat of symbol n, counting the symbols of ``beats.hex`` from 0. The expected
reports assume that ``rpt_ready`` is never held low long enough to fill the
report queue. The cases are listed in the table below.

"""


def readme(cases):
    rows = [("Case", "Symbols", "Beats", "Reports", "Metric words", "Exercises")]
    for case in cases:
        rows.append((case.name, str(case.symbols), str(len(case.beats)),
                     str(len(case.detector.reports)), str(len(case.detector.metrics[0])),
                     case.summary))
    widths = [max(len(row[c]) for row in rows) for c in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(v.ljust(w) for v, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the cases")
    args = parser.parse_args(argv)

    names = args.cases or list(CASES)
    built = []
    for name in names:
        case = CASES[name]()
        case.solve()
        case.write(os.path.join(args.out, name))
        built.append(case)
        margins = ", ".join("kind %d detected >= %.2f, rejected <= %.2f" % (k, lo, hi)
                            for k, (lo, hi) in sorted(case.margins().items()))
        print("%-8s %3d symbols %6d beats %4d ops %3d reports %5d metric words  %s"
              % (name, case.symbols, len(case.beats), len(case.ops),
                 len(case.detector.reports), len(case.detector.metrics[0]), margins))
    if not args.cases:
        with open(os.path.join(args.out, "README.rst"), "w") as handle:
            handle.write(readme(built))
    return 0


if __name__ == "__main__":
    sys.exit(main())
