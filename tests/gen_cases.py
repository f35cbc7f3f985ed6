#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: stimulus and expected results of the bench cases
# ============================================================================
"""Write the bench cases of CORINNA-PRD into tests/cases.

Each case is built as slots of received samples from a physical stimulus,
run through the bit-accurate model at the model's lane count, checked
against the outcome the case was designed for, and written as count.hex,
beats.hex, apb.hex, reports.hex and met_nw.hex (word formats in
tests/cases/README.rst).

At 4 lanes occasion 1 is not served. Its users stay in the stimulus and
must give no report. They are also checked on a run at 8 lanes, where each
of them must be reported, so that their absence at 4 lanes is not just a
weak signal.

Stimulus:

* PRACH roots are NR Zadoff-Chu sequences x_u(n) = exp(-j pi u n (n + 1) /
  139), transformed by a 139-point DFT. The bank holds round(127 v / peak),
  where peak is the largest |I| or |Q| of the transformed root, and a user
  transmits v / peak unquantized.
* A PRACH user of zone z with timing advance d sends the root advanced by
  z x ncs samples (NR's cyclic shift), delayed by d samples, so that it
  peaks at shift v = (d - z x ncs) mod 139. Its FFT window in preamble
  position p starts p x 9/128 of a repetition late, which turns absolute
  subcarrier K_o + k by exp(+j 2 pi 9 (K_o + k) p / 128), where K_o is the
  occasion's first subcarrier counted from the FFT centre. PRACH_ROT holds
  c_o = 9 K_o mod 128. phi is a phase per stream plus a random walk from
  symbol to symbol (phase noise).
* PUCCH base sequences are fixed QPSK sequences of 12 unit samples (phases
  of odd multiples of pi/4), held in the bank as I, Q = +-127. A user on
  hypothesis m in symbol l sends b[k] exp(+j 2 pi k u / 12) with
  u = (m + h[l]) mod 12, NR's cyclic shift.
* A format 1 user spreads with NR's orthogonal sequence of index i: DMRS
  symbol n (position 2 n) carries exp(j 2 pi phi_R(n) / N_R) and data
  symbol n (position 2 n + 1) carries the modulation symbol times
  exp(j 2 pi phi_D(n) / N_D), with N_R = ceil(len / 2) and N_D =
  floor(len / 2) as in NR without intra-slot hopping. The stimulus uses the
  exact phases and the configuration the difference rounded to 1/128 turn.
  A PUCCH user can reach chosen streams only, and a format 1 user's data
  symbols can carry an extra phase.
* The FFT block sends the groups of its own configuration, normally those
  of the detector's. A slot plan can change them for chosen symbols, insert
  smp_occasion = 3 beats, add beats after smp_last or cut a symbol short.
* Complex Gaussian noise of the given sigma per component is added, and the
  sum is rounded and saturated to s10.

The random streams come from numpy's RandomState, whose output is frozen
across numpy versions, so the cases are reproducible.
"""

import argparse
import os
import sys
import textwrap
from dataclasses import dataclass, field, replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import words                                   # noqa: E402
from model.prd_model import LANES, run                    # noqa: E402

PRACH_SIZE = 139
PUCCH_SIZE = 12
STREAMS = 8
EXTRA_PRB = -1            # a PUCCH group that no PRB slot of the detector takes
FULL_LANES = 8            # a size that serves occasion 1
CASES_DIR = os.path.join(ROOT, "tests", "cases")

BASE_PHASES = [
    [-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3],
    [-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3],
    [-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3],
    [-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3],
]

# NR orthogonal sequences of PUCCH format 1, phi of index i for each N_SF
COVER_PHI = {
    1: [[0]],
    2: [[0, 0], [0, 1]],
    3: [[0, 0, 0], [0, 1, 2], [0, 2, 1]],
    4: [[0, 0, 0, 0], [0, 2, 0, 2], [0, 0, 2, 2], [0, 2, 2, 0]],
    5: [[0, 0, 0, 0, 0], [0, 1, 2, 3, 4], [0, 2, 4, 1, 3], [0, 3, 1, 4, 2], [0, 4, 3, 2, 1]],
    6: [[0, 0, 0, 0, 0, 0], [0, 1, 2, 3, 4, 5], [0, 2, 4, 0, 2, 4], [0, 3, 0, 3, 0, 3],
        [0, 4, 2, 0, 4, 2], [0, 5, 4, 3, 2, 1]],
    7: [[0, 0, 0, 0, 0, 0, 0], [0, 1, 2, 3, 4, 5, 6], [0, 2, 4, 6, 1, 3, 5],
        [0, 3, 6, 2, 5, 1, 4], [0, 4, 1, 5, 2, 6, 3], [0, 5, 3, 1, 6, 4, 2],
        [0, 6, 5, 4, 3, 2, 1]],
}


# ============================================================================
# Sequences
# ============================================================================

@dataclass
class Sequence:
    values: np.ndarray        # what the bank approximates, peak |I| or |Q| of 1
    root: int = None          # Zadoff-Chu root, None for a PUCCH base sequence
    scale: float = 1.0

    def advanced(self, samples):
        """DFT of the root advanced by samples, on the scale of values."""
        n = np.arange(PRACH_SIZE)
        time = np.exp(-1j * np.pi * self.root * n * (n + 1) / PRACH_SIZE)
        return np.fft.fft(np.roll(time, -samples)) / self.scale


def zadoff_chu(root):
    n = np.arange(PRACH_SIZE)
    values = np.fft.fft(np.exp(-1j * np.pi * root * n * (n + 1) / PRACH_SIZE))
    scale = max(np.abs(values.real).max(), np.abs(values.imag).max())
    return Sequence(values / scale, root, scale)


def base_sequence(index):
    return Sequence(np.exp(1j * np.pi * np.array(BASE_PHASES[index]) / 4))


def bank_values(values):
    """round(127 v / peak) as (I, Q) pairs."""
    peak = max(np.abs(values.real).max(), np.abs(values.imag).max())
    scaled = 127 * values / peak
    return [(int(round(v.real)), int(round(v.imag))) for v in scaled]


def drift_constant(offset):
    """c_o of an occasion whose first subcarrier is offset from the centre."""
    return (9 * offset) % 128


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
    report: bool = True       # whether a detector that serves the occasion reports it


@dataclass
class PucchUser:
    slot: int
    amplitude: float
    j: int = 0                # format 0: index of the used hypothesis
    bits: int = 0             # format 1: BPSK bit, or QPSK bit 1 and bit 0
    drift: float = 0.02
    phase: object = None
    report: bool = True
    streams: tuple = None     # streams that receive the user, None for all
    skew: float = 0.0         # format 1: extra phase of the data symbols, radians


@dataclass
class PrbPlan:
    format1: bool
    m0: int
    two_bits: bool
    start: int
    length: int
    base: int                 # bank word
    cover: int = 0            # NR orthogonal sequence index i (format 1)

    def cover_turns(self, position):
        """Phase in turns of the orthogonal cover at a position of the resource."""
        if not self.format1:
            return 0.0
        n, data = divmod(position, 2)
        spread = self.length // 2 if data else (self.length + 1) // 2
        return COVER_PHI[spread][self.cover][n] / spread

    def differences(self):
        """c_n of the data symbols, rounded to the 128-point grid."""
        if not self.format1:
            return [0] * 7
        result = []
        for n in range(7):
            if 2 * n + 1 < self.length:
                turns = self.cover_turns(2 * n + 1) - self.cover_turns(2 * n)
                result.append(int(round(128 * turns)) % 128)
            else:
                result.append(0)
        return result


@dataclass
class SlotPlan:
    occasions: int = 0
    two_roots: bool = False
    start: int = 0
    length: int = 1
    ncs: int = 1
    zones: int = 1
    roots: tuple = (0, 0)     # bank words
    offsets: tuple = (0, 0)   # first subcarrier of each occasion from the FFT centre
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
    groups: dict = field(default_factory=dict)   # symbol -> (occasions, PRB slots) sent
    drops: dict = field(default_factory=dict)    # symbol -> [(data beat, smp_occasion 3 beats)]
    tails: dict = field(default_factory=dict)    # symbol -> beats after smp_last
    cuts: dict = field(default_factory=dict)     # symbol -> beats sent before it ends early

    def constants(self):
        return tuple(drift_constant(k) for k in self.offsets)

    def registers(self):
        hop0, hop1 = words.hop_words(self.hop)
        regs = [
            (words.REG_PRACH_CFG, words.prach_cfg_word(self.occasions, self.two_roots,
                                                       self.start, self.length, self.ncs,
                                                       self.zones)),
            (words.REG_PRACH_ROOT, self.roots[0] | (self.roots[1] << 8)),
            (words.REG_PRACH_ROT, words.prach_rot_word(self.constants())),
            (words.REG_PRACH_THR, self.prach_thr),
            (words.REG_PUCCH_THR, self.pucch0_thr | (self.pucch1_thr << 16)),
        ]
        for s, prb in enumerate(self.prbs):
            if prb is None:
                regs += [(words.reg_pucch_prb(s), 0), (words.reg_pucch_cov0(s), 0),
                         (words.reg_pucch_cov1(s), 0)]
                continue
            cov0, cov1 = words.cover_words(prb.differences())
            regs += [(words.reg_pucch_prb(s),
                      words.pucch_prb_word(True, prb.format1, prb.m0, prb.two_bits,
                                           prb.start, prb.length, prb.base)),
                     (words.reg_pucch_cov0(s), cov0), (words.reg_pucch_cov1(s), cov1)]
        regs += [(words.REG_PUCCH_HOP0, hop0), (words.REG_PUCCH_HOP1, hop1)]
        return regs

    def sent_groups(self, symbol):
        default = ([o for o in range(2) if self.occasions >> o & 1],
                   [s for s, prb in enumerate(self.prbs) if prb is not None])
        return self.groups.get(symbol, default)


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
        self.sequences = {}       # bank word -> Sequence
        self.expected = []
        self.unserved = []        # reports expected only where occasion 1 is served
        self.checks = []

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def op(self, kind, address, data=0):
        self.ops.append(words.ApbOp(self.symbols, kind, address, data & 0xFFFFFFFF))

    def load(self, base, sequence):
        """Write a sequence into the bank from word base on."""
        self.sequences[base] = sequence
        self.op(words.OP_WRITE, words.REG_BANK_ADDR, base)
        for word in words.sequence_words(bank_values(sequence.values)):
            self.op(words.OP_WRITE, words.REG_BANK_LO, word & 0xFFFFFFFF)
            self.op(words.OP_WRITE, words.REG_BANK_HI, word >> 32)

    def configure(self, plan, loads=(), check_id=False):
        """Program every configuration register, load the bank and commit."""
        if check_id:
            self.op(words.OP_READ, words.REG_ID, words.ID_VALUE)
        registers = dict(plan.registers())
        for address, value in plan.registers():
            self.op(words.OP_WRITE, address, value)
        for base, sequence in loads:
            self.load(base, sequence)
        self.op(words.OP_WRITE, words.REG_CTRL, int(plan.enable))
        for address in (words.REG_PRACH_CFG, words.REG_PRACH_ROT, words.reg_pucch_cov0(3),
                        words.reg_pucch_cov1(3)):
            self.op(words.OP_READ, address, registers[address])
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

    def prach_signals(self, plan):
        k = np.arange(PRACH_SIZE)
        signals = {}
        for user in plan.prach_users:
            phi = self.phases(user, plan.length)
            values = self.sequences[plan.roots[user.root]].advanced(user.zone * plan.ncs)
            offset = plan.offsets[user.occasion]
            for p in range(plan.length):
                signal = (user.amplitude * values
                          * np.exp(-2j * np.pi * k * user.advance / PRACH_SIZE)
                          * np.exp(2j * np.pi * 9 * (offset + k) * p / 128))
                key = (user.occasion, user.first + p)
                signals[key] = (signals.get(key, 0)
                                + signal[None, :] * np.exp(1j * phi[:, p])[:, None])
            if user.report:
                last = user.first + plan.length - 1
                item = (words.REPORT_PRACH, user.occasion, last,
                        user.root * plan.zones + user.zone, user.advance)
                if user.occasion == 1 and LANES < 7:
                    self.unserved.append(item)
                else:
                    self.expected.append(item)
        return signals

    def pucch_signals(self, plan):
        k = np.arange(PUCCH_SIZE)
        signals = {}
        for user in plan.pucch_users:
            prb = plan.prbs[user.slot]
            phi = self.phases(user, prb.length)
            base = self.sequences[prb.base].values
            if prb.format1:
                m = prb.m0 % PUCCH_SIZE
                if prb.two_bits:
                    b1, b0 = user.bits >> 1 & 1, user.bits & 1
                    data = ((1 - 2 * b0) + 1j * (1 - 2 * b1)) / np.sqrt(2)
                else:
                    data = (1 - 2 * user.bits) * (1 + 1j) / np.sqrt(2)
                value = user.bits
            else:
                step = 3 if prb.two_bits else 6
                m = (prb.m0 + user.j * step) % PUCCH_SIZE
                data, value = 1, user.j
            for position in range(prb.length):
                l = prb.start + position
                u = (m + plan.hop[l]) % PUCCH_SIZE
                signal = user.amplitude * base * np.exp(2j * np.pi * k * u / PUCCH_SIZE)
                signal = signal * np.exp(2j * np.pi * prb.cover_turns(position))
                if prb.format1 and position % 2 == 1:
                    signal = signal * data * np.exp(1j * user.skew)
                gain = np.ones(STREAMS)
                if user.streams is not None:
                    gain = np.isin(np.arange(STREAMS), user.streams).astype(float)
                signals[(user.slot, l)] = (signal[None, :] * gain[:, None]
                                           * np.exp(1j * phi[:, position])[:, None])
            if user.report:
                self.expected.append((words.REPORT_FORMAT1 if prb.format1
                                      else words.REPORT_FORMAT0,
                                      user.slot, prb.start + prb.length - 1, 0, value, m))
        for s in plan.dtx:
            prb = plan.prbs[s]
            self.expected.append((words.REPORT_FORMAT1 if prb.format1 else words.REPORT_FORMAT0,
                                  s, prb.start + prb.length - 1, 1, 0, None))
        return signals

    def add_slot(self, plan, before=None):
        """Build the samples of one slot and append them as beats.

        before maps a symbol of the slot to a function that adds the APB
        operations done before that symbol. Returns the run's count of the
        slot's first symbol.
        """
        first_count = self.symbols
        prach = self.prach_signals(plan)
        pucch = self.pucch_signals(plan)

        for l in range(plan.symbols):
            if before and l in before:
                before[l]()
            sigma = plan.quiet.get(l, plan.noise)
            occasions, slots = plan.sent_groups(l)
            groups = []
            for o in occasions:
                groups.append((o, self.noise(sigma, PRACH_SIZE) + prach.get((o, l), 0)))
            for s in slots:
                groups.append((2, self.noise(sigma, PUCCH_SIZE) + pucch.get((s, l), 0)))
            self.send(plan, l, groups)
            self.symbols += 1
        return first_count

    def send(self, plan, symbol, groups):
        beats = []
        for occasion, y in groups:
            i_part = np.clip(np.round(y.real), -512, 511).astype(int)
            q_part = np.clip(np.round(y.imag), -512, 511).astype(int)
            for k in range(y.shape[1]):
                data = words.pack_data([(i_part[s, k], q_part[s, k]) for s in range(STREAMS)])
                beats.append(words.Beat(0, occasion, symbol, data))

        # smp_occasion 3 beats, inserted from the back so indices hold
        for index, count in sorted(plan.drops.get(symbol, []), reverse=True):
            beats[index:index] = [self.junk(3, symbol) for _ in range(count)]
        if symbol in plan.cuts:
            beats = beats[:plan.cuts[symbol]]
        else:
            beats[-1].last = 1
            beats += [self.junk(self.rng.randint(3), symbol)
                      for _ in range(plan.tails.get(symbol, 0))]
        beats[0].first = 1
        self.beats += beats

    def junk(self, occasion, symbol):
        samples = self.rng.randint(-512, 512, (STREAMS, 2))
        return words.Beat(0, occasion, symbol, words.pack_data(samples))

    # ------------------------------------------------------------------------
    # Expected results
    # ------------------------------------------------------------------------

    def solve(self):
        detector = run(self.beats, self.ops, LANES)
        if detector.hazards:
            raise SystemExit("%s: %s" % (self.name, "; ".join(detector.hazards)))
        self.detector = detector
        found = report_items(detector.reports)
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
        for check in self.checks:
            problem = check(detector)
            if problem:
                raise SystemExit("%s: %s" % (self.name, problem))

        # Occasion-1 users must be strong enough that a detector serving
        # occasion 1 reports them, or their absence above proves nothing.
        if self.unserved:
            full = report_items(run(self.beats, self.ops, FULL_LANES).reports)
            lost = [w for w in self.unserved if not any(matches(w, f) for f in full)]
            if lost:
                raise SystemExit("%s: occasion 1 users not reported at %d lanes: %s"
                                 % (self.name, FULL_LANES, lost))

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
# Checks beyond the reports
# ============================================================================

def report_items(reports):
    """Report words as tuples in the form of Case.expected."""
    items = []
    for word in reports:
        f = words.report_fields(word)
        if f["kind"] == words.REPORT_PRACH:
            items.append((f["kind"], f["group"], f["symbol"], f["index"], f["advance"]))
        else:
            items.append((f["kind"], f["group"], f["symbol"], f["dtx"], f["value"],
                          f["hypothesis"]))
    return items


def matches(want, got):
    return len(want) == len(got) and all(w is None or w == g for w, g in zip(want, got))


def neighbour_rule(count, occasion, root, shift, neighbour, threshold):
    """The neighbour of a noise-free peak would pass the threshold on its own."""
    def check(detector):
        batch = next((b for b in detector.prach_spine
                      if b["count"] == count and b["occasion"] == occasion), None)
        if batch is None:
            return "no PRACH batch at symbol %d" % count
        metrics = batch["metrics"][root]
        total = sum(sum(m) for m in batch["metrics"])
        ratio = metrics[neighbour] / metrics[shift]
        passes = 16 * PRACH_SIZE * len(batch["metrics"]) * metrics[neighbour] > threshold * total
        if not 0.78 < ratio < 0.84 or not passes or metrics[shift] != max(metrics):
            return ("neighbour %d of shift %d at %.3f of the peak, above threshold %s"
                    % (neighbour, shift, ratio, passes))
        return None
    return check


def activations(expected):
    """The slot starts that activate a configuration, with their epochs."""
    def check(detector):
        if detector.activations != expected:
            return "activations %s, planned %s" % (detector.activations, expected)
        return None
    return check


# ============================================================================
# Cases
# ============================================================================

ROOT_A, ROOT_B, ROOT_C, ROOT_D, ROOT_E = 25, 71, 2, 137, 48


def case_prach():
    case = Case("prach", 1001, "timing advances, SNR from strong to just above threshold, "
                "noise only, NR zones (zone 1 advance 0 at shift 126), neighbouring zones "
                "and the cyclic neighbour, drift rotation with occasions off the FFT centre, "
                "length-1 preambles, strong occasion 1 users that are not reported")
    loads = [(0, zadoff_chu(ROOT_A)), (35, zadoff_chu(ROOT_B))]

    # slot 0: two roots, len 4 from symbol 0, zones of 13, occasion 0 at 7
    # subcarriers from the centre, occasion 1 sent but not served
    slot = SlotPlan(occasions=3, two_roots=True, start=0, length=4, ncs=13, zones=10,
                    roots=(0, 35), offsets=(7, -1300), prach_thr=64, noise=40.0, symbols=12)
    slot.prach_users = [
        PrachUser(0, 0, 2, 0, 200.0, 0),
        PrachUser(0, 1, 5, 7, 100.0, 0),
        PrachUser(0, 0, 9, 12, 120.0, 0, drift=0.08),
        PrachUser(0, 1, 3, 4, 15.0, 4),
        PrachUser(0, 0, 0, 3, 85.0, 8),
        PrachUser(0, 0, 1, 0, 90.0, 8),
        PrachUser(0, 0, 6, 10, 150.0, 8),
        PrachUser(0, 1, 8, 1, 100.0, 8, drift=0.15),
        PrachUser(1, 0, 4, 6, 250.0, 0),
        PrachUser(1, 1, 7, 2, 200.0, 8),
    ]
    case.configure(slot, loads, check_id=True)
    case.add_slot(slot)

    # slot 1: zones of 4 shifts, two noise-free preambles
    slot = SlotPlan(occasions=1, two_roots=True, start=2, length=4, ncs=4, zones=32,
                    roots=(0, 35), offsets=(-1187, 412), prach_thr=256, noise=30.0)
    slot.quiet = {l: 0.0 for l in (2, 3, 4, 5, 10, 11, 12, 13)}
    slot.prach_users = [
        PrachUser(0, 0, 10, 0, 150.0, 2, drift=0.0),
        PrachUser(0, 1, 20, 2, 120.0, 6),
        PrachUser(0, 1, 0, 0, 150.0, 10, drift=0.0),
    ]
    case.configure(slot)
    count = case.add_slot(slot)
    case.checks.append(neighbour_rule(count + 5, 0, 0, 99, 98, slot.prach_thr))
    case.checks.append(neighbour_rule(count + 13, 0, 1, 0, 138, slot.prach_thr))

    # slot 2: one root, len 1 from symbol 2, symbols 3 and 7 noise only
    slot = SlotPlan(occasions=3, two_roots=False, start=2, length=1, ncs=23, zones=6,
                    roots=(35, 0), offsets=(901, -233), prach_thr=48, noise=50.0, symbols=8)
    slot.prach_users = [
        PrachUser(0, 0, 1, 5, 150.0, 2),
        PrachUser(0, 0, 4, 22, 120.0, 4),
        PrachUser(0, 0, 0, 0, 250.0, 5),
        PrachUser(0, 0, 2, 9, 110.0, 6),
        PrachUser(0, 0, 5, 17, 90.0, 6),
        PrachUser(1, 0, 3, 11, 250.0, 4),
    ]
    case.configure(slot)
    case.add_slot(slot)
    return case


def case_pucch():
    case = Case("pucch", 2002, "PUCCH format 0 with one and two bits, format 1 BPSK and QPSK "
                "with every bit value, NR shift sign (m0 = 1), hopping, NR covers off the "
                "quarter turns (length 5 at 1/6 turn), DTX, PUCCH-only slots, smp_occasion 3 "
                "beats inside groups, PUCCH groups beyond the enabled slots")
    bases = [(70 + 3 * n, base_sequence(n)) for n in range(4)]
    loads = [(0, zadoff_chu(ROOT_A))] + bases
    thresholds = dict(pucch0_thr=64, pucch1_thr=48)

    # slot 0: one PRACH occasion beside four PRB slots
    slot = SlotPlan(occasions=1, start=0, length=4, ncs=13, zones=10, roots=(0, 0),
                    offsets=(-523, 0), prach_thr=64,
                    hop=(0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5), **thresholds)
    slot.prbs = (PrbPlan(False, 0, False, 12, 2, 70),
                 PrbPlan(False, 5, True, 13, 1, 73),
                 PrbPlan(True, 4, False, 0, 14, 76, cover=3),
                 PrbPlan(True, 9, True, 0, 13, 79, cover=5))
    slot.prach_users = [PrachUser(0, 0, 4, 6, 120.0, 0), PrachUser(0, 0, 8, 2, 90.0, 8)]
    slot.pucch_users = [PucchUser(0, 100.0, j=1), PucchUser(1, 120.0, j=2),
                        PucchUser(2, 90.0, bits=1, phase=2.2),
                        PucchUser(3, 110.0, bits=2, phase=-0.9, drift=0.05)]
    case.configure(slot, loads, check_id=True)
    case.add_slot(slot)

    # slot 1: no PRACH occasion, a length-5 QPSK resource at 1/6 turn
    slot = SlotPlan(occasions=0, hop=(7, 1, 10, 4, 0, 9, 3, 11, 6, 2, 8, 5, 1, 10), symbols=7,
                    **thresholds)
    slot.prbs = (PrbPlan(False, 3, False, 0, 2, 70),
                 PrbPlan(False, 7, True, 5, 2, 73),
                 PrbPlan(True, 11, True, 2, 5, 76, cover=1),
                 PrbPlan(True, 0, False, 0, 7, 79, cover=2))
    slot.pucch_users = [PucchUser(0, 80.0, j=0), PucchUser(1, 100.0, j=3),
                        PucchUser(2, 70.0, bits=1, phase=-1.3),
                        PucchUser(3, 130.0, bits=0, phase=1.9)]
    case.configure(slot)
    case.add_slot(slot)

    # slot 2: two-bit format 0 across the m0 wrap and at m0 = 1, QPSK with the
    # other values, smp_occasion 3 beats inside and between groups
    slot = SlotPlan(occasions=0, hop=(11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 11, 10),
                    noise=50.0, symbols=12, **thresholds)
    slot.prbs = (PrbPlan(False, 10, True, 3, 1, 73),
                 PrbPlan(False, 1, True, 8, 2, 70),
                 PrbPlan(True, 6, True, 0, 12, 79, cover=5),
                 PrbPlan(True, 2, True, 1, 11, 76, cover=4))
    slot.pucch_users = [PucchUser(0, 150.0, j=1), PucchUser(1, 90.0, j=0),
                        PucchUser(2, 100.0, bits=3, phase=0.7, drift=0.05),
                        PucchUser(3, 120.0, bits=0, phase=-2.5)]
    slot.drops = {l: [(5, 2), (12, 1), (30, 3), (47, 1)] for l in (1, 4, 8, 9)}
    case.configure(slot)
    case.add_slot(slot)

    # slot 3: DTX in both formats, a fifth PUCCH group that no PRB slot takes
    slot = SlotPlan(occasions=0, hop=(4, 8, 0, 3, 7, 11, 2, 6, 10, 1, 5, 9, 0, 4), symbols=6,
                    **thresholds)
    slot.prbs = (PrbPlan(False, 6, False, 4, 2, 79),
                 PrbPlan(False, 11, False, 0, 1, 70),
                 PrbPlan(True, 8, False, 0, 6, 73, cover=2),
                 PrbPlan(True, 5, False, 0, 6, 76, cover=1))
    slot.pucch_users = [PucchUser(1, 110.0, j=1), PucchUser(3, 100.0, bits=1, phase=3.0)]
    slot.dtx = (0, 2)
    slot.groups = {l: ([], [0, 1, 2, 3, EXTRA_PRB]) for l in range(14)}
    case.configure(slot)
    case.add_slot(slot)
    return case


def case_workload():
    case = Case("workload", 3003, "sustained workload: both occasion groups on every symbol, "
                "two roots with occasion 0 off the FFT centre, four PRBs on every symbol, "
                "users in several zones, strong occasion 1 users that are not reported")
    loads = [(0, zadoff_chu(ROOT_A)), (35, zadoff_chu(ROOT_B))]
    loads += [(70 + 3 * n, base_sequence(n)) for n in range(4)]
    slot = SlotPlan(occasions=3, two_roots=True, start=0, length=4, ncs=10, zones=13,
                    roots=(0, 35), offsets=(-1100, 250), prach_thr=64, pucch0_thr=64,
                    pucch1_thr=48, hop=(3, 9, 0, 6, 1, 11, 5, 8, 2, 10, 4, 7, 0, 6))
    slot.prbs = (PrbPlan(True, 2, False, 0, 14, 70, cover=1),
                 PrbPlan(True, 7, True, 0, 14, 73, cover=4),
                 PrbPlan(False, 1, True, 0, 14, 76),
                 PrbPlan(False, 4, False, 0, 14, 79))
    case.configure(slot, loads, check_id=True)

    slot.prach_users = [
        PrachUser(0, 0, 1, 2, 120.0, 0), PrachUser(0, 1, 7, 9, 110.0, 0),
        PrachUser(0, 0, 12, 0, 150.0, 0), PrachUser(0, 1, 10, 1, 120.0, 0),
        PrachUser(0, 0, 4, 5, 200.0, 4), PrachUser(0, 1, 2, 7, 120.0, 4),
        PrachUser(0, 1, 11, 4, 100.0, 4), PrachUser(0, 0, 8, 6, 130.0, 4),
        PrachUser(0, 0, 9, 3, 110.0, 8), PrachUser(0, 1, 0, 0, 130.0, 8),
        PrachUser(0, 1, 5, 2, 120.0, 8),
        PrachUser(1, 0, 6, 4, 220.0, 0), PrachUser(1, 1, 3, 8, 180.0, 8),
    ]
    slot.pucch_users = [PucchUser(0, 90.0, bits=0, phase=1.2), PucchUser(1, 100.0, bits=3),
                        PucchUser(2, 80.0, j=2), PucchUser(3, 110.0, j=1)]
    case.add_slot(slot)

    slot.prach_users = [
        PrachUser(0, 1, 3, 6, 100.0, 0), PrachUser(0, 0, 6, 1, 140.0, 0),
        PrachUser(0, 0, 11, 7, 130.0, 0),
        PrachUser(0, 0, 10, 9, 160.0, 4), PrachUser(0, 0, 5, 0, 90.0, 4),
        PrachUser(0, 1, 12, 8, 120.0, 4),
        PrachUser(0, 1, 8, 3, 90.0, 8), PrachUser(0, 0, 1, 1, 180.0, 8),
        PrachUser(0, 1, 4, 5, 100.0, 8),
        PrachUser(1, 1, 9, 2, 220.0, 4),
    ]
    slot.pucch_users = [PucchUser(0, 100.0, bits=1, phase=-2.0), PucchUser(1, 90.0, bits=2),
                        PucchUser(2, 120.0, j=0), PucchUser(3, 100.0, j=0)]
    case.add_slot(slot)
    return case


def case_config():
    case = Case("config", 4004, "configuration committed mid-slot and active at the next slot "
                "start, old preamble decided with its epoch, FFT block groups changed one slot "
                "early (extra groups dropped, a missing group disarms), bank writes to unused "
                "words, detector disabled, a new copy held back until four symbols after the "
                "last activation, no toggle without a new copy, a symbol ended early, beats "
                "after smp_last")

    # slot 0: configuration A
    old = SlotPlan(occasions=1, start=2, length=4, ncs=13, zones=10, roots=(0, 0),
                   offsets=(300, 0), prach_thr=64, pucch0_thr=64, pucch1_thr=48,
                   hop=(1, 4, 7, 10, 1, 4, 7, 10, 1, 4, 7, 10, 1, 4), symbols=10)
    old.prbs = (PrbPlan(True, 3, False, 0, 10, 70, cover=3), None, None, None)
    old.prach_users = [PrachUser(0, 0, 3, 5, 120.0, 2), PrachUser(0, 0, 7, 5, 110.0, 6)]
    old.pucch_users = [PucchUser(0, 100.0, bits=1, phase=0.4)]
    # the FFT block carries B's groups from symbol 7 on
    old.groups = {l: ([0, 1], [0, 1]) for l in range(7, 10)}
    case.configure(old, [(0, zadoff_chu(ROOT_A)), (70, base_sequence(0))], check_id=True)

    # configuration B, prepared in the middle of slot 0
    new = SlotPlan(occasions=3, two_roots=True, start=0, length=2, ncs=20, zones=6,
                   roots=(100, 140), offsets=(300, -77), prach_thr=96, pucch0_thr=80,
                   pucch1_thr=40, hop=(0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11, 6, 0), symbols=12)
    new.prbs = (PrbPlan(True, 8, True, 0, 12, 70, cover=5),
                PrbPlan(False, 4, True, 6, 2, 200), None, None)
    new.prach_users = [
        PrachUser(0, 0, 2, 11, 130.0, 0), PrachUser(0, 1, 5, 3, 110.0, 2),
        PrachUser(0, 1, 0, 19, 150.0, 6), PrachUser(0, 0, 4, 0, 100.0, 8),
        PrachUser(0, 0, 1, 7, 90.0, 10, report=False),
        PrachUser(0, 1, 3, 15, 120.0, 10, report=False),
        PrachUser(1, 0, 5, 9, 160.0, 4),
    ]
    new.pucch_users = [PucchUser(0, 90.0, bits=2, phase=-1.7), PucchUser(1, 120.0, j=3)]
    # the FFT block drops occasion 0 and PRB slot 1 one symbol early
    new.groups = {11: ([1], [0])}

    def prepare():
        case.load(100, zadoff_chu(ROOT_C))
        case.load(140, zadoff_chu(ROOT_D))
        case.op(words.OP_READ, words.REG_BANK_ADDR, 175)
        case.load(200, base_sequence(3))
        case.configure(new)

    def shadow_only():
        # never committed with the detector enabled
        case.op(words.OP_WRITE, words.REG_PRACH_THR, 0xFFFF)
        case.op(words.OP_READ, words.REG_PRACH_THR, 0xFFFF)

    def disable():
        case.op(words.OP_WRITE, words.REG_CTRL, 0)
        case.op(words.OP_COMMIT, words.REG_COMMIT, 1)

    case.add_slot(old, before={7: prepare, 9: shadow_only})

    # slot 1: configuration B, disabled from slot 2 on
    case.add_slot(new, before={7: disable})

    # configuration C, committed two symbols before the next slot start
    third = SlotPlan(occasions=1, start=0, length=2, ncs=11, zones=12, roots=(0, 0),
                     offsets=(-450, 0), prach_thr=64, pucch0_thr=64, pucch1_thr=48,
                     hop=(5, 0, 7, 2, 9, 4, 11, 6, 1, 8, 3, 10, 5, 0))
    third.prbs = (None, None, PrbPlan(False, 2, False, 0, 2, 73),
                  PrbPlan(True, 1, True, 4, 5, 70, cover=1))

    def reconfigure():
        case.load(0, zadoff_chu(ROOT_E))
        case.load(73, base_sequence(1))
        case.configure(third)

    # slot 2: disabled, two symbols whose beats are dropped
    quiet = replace(new, symbols=2, groups={}, pucch_users=[],
                    prach_users=[PrachUser(0, 0, 2, 5, 150.0, 0, report=False)])
    case.add_slot(quiet, before={1: reconfigure})

    # slot 3: C waits, the slot start comes two symbols after the last activation
    waiting = replace(third, symbols=4,
                      prach_users=[PrachUser(0, 0, 4, 3, 150.0, 0, report=False)],
                      pucch_users=[PucchUser(2, 120.0, j=1, report=False)])
    case.add_slot(waiting)

    # slot 4: C active, symbol 6 ends early, beats after smp_last in symbol 3
    third.symbols = 10
    third.prach_users = [
        PrachUser(0, 0, 0, 4, 120.0, 0), PrachUser(0, 0, 5, 2, 130.0, 2),
        PrachUser(0, 0, 11, 10, 110.0, 6, report=False),
        PrachUser(0, 0, 3, 0, 140.0, 8),
    ]
    third.pucch_users = [PucchUser(2, 100.0, j=1),
                         PucchUser(3, 110.0, bits=3, phase=0.9, report=False)]
    third.cuts = {6: 70}
    third.tails = {3: 5}
    active = case.add_slot(third)

    # slot 5: no new copy, so C runs on with the same epoch
    repeat = replace(third, symbols=2, cuts={}, tails={},
                     prach_users=[PrachUser(0, 0, 4, 9, 150.0, 0)],
                     pucch_users=[PucchUser(2, 110.0, j=0)])
    case.add_slot(repeat)
    case.checks.append(activations([(0, 1), (10, 0), (22, 1), (active, 0)]))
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

The expected results are those of the detector at ``LANES`` = 4, which
correlates PRACH occasion 0 only. The prach, workload and config cases still
send occasion 1 groups, some with strong users, and these give no metric
batch and no report. The generator checks that the same users are reported
at 8 lanes. ``--lanes`` checks a case at another size, and from 7 lanes on
these cases no longer match.

Every file holds one hex word a line and is read with ``$readmemh``. The
files of a case are listed in the table below.

===============  =========  ===============================================================
File             Digits     Word
===============  =========  ===============================================================
``count.hex``    8          beats, APB operations, reports and metric words, one a line
``beats.hex``    42         bit 167 ``smp_last``, 166 ``smp_first``, 165 to 164
                            ``smp_occasion``, 163 to 160 ``smp_symbol``, 159 to 0 ``smp_data``
``apb.hex``      14         55 to 48 symbol index, 47 to 44 operation (1 write, 2 read and
                            compare, 3 ``COMMIT`` and poll), 43 to 32 address, 31 to 0 data
``reports.hex``  16         expected report words in order
``met_nw.hex``   9          bit 32 ``met_last``, 31 to 0 ``met_data`` of ``u_corr_nw``
===============  =========  ===============================================================

Stream s sits at bits 20 s + 19 to 20 s of ``smp_data``, with I in the upper
ten bits. A symbol runs from one ``smp_first`` beat to the next. Many slots
end after the last symbol that their case needs, so symbol 0 of the next
slot can follow any symbol index. Some symbols hold ``smp_occasion`` = 3
beats inside their groups, some carry beats after their ``smp_last``, and
one ends early without ``smp_last``, so every beat must be sent as it
stands. The APB operations with symbol index n are done before the first
beat of symbol n, counting the symbols of ``beats.hex`` from 0. A read
compares the whole register, so the cases read only registers whose value
they fix and never ``STATUS``. The expected reports assume that
``rpt_ready`` is never held low long enough to fill the report
queue. The cases are listed in the table below.

"""


def readme(cases):
    heading = ("Case", "Symbols", "Beats", "Reports", "Metric words", "Exercises")
    rows = []
    for case in cases:
        summary = textwrap.wrap(case.summary, 64)
        rows.append((case.name, str(case.symbols), str(len(case.beats)),
                     str(len(case.detector.reports)), str(len(case.detector.metrics[0])),
                     summary[0]))
        rows += [("", "", "", "", "", line) for line in summary[1:]]
    widths = [max(len(row[c]) for row in [heading] + rows) for c in range(len(heading))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(v.ljust(w) for v, w in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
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
