# ============================================================================
# prd_model.py: bit-accurate model of the detector, partition and spine
# ============================================================================
"""Bit-accurate model of CORINNA-PRD.

The model follows the CORINNA-PRD specification (sections 3 and 4) and the
CORINNA-PRD interface (sections 5 to 7). It takes the sample beats and the
APB operations of a case in link order and gives the report words and the
metric stream of every partition. Where the documents leave a detail open,
the model takes the reading below.

* Sample link. In the 20 bits of a stream, I is bits 19 to 10 and Q bits 9
  to 0, as in the symbol buffer.
* Configuration in time. The clk side starts with a cleared active copy
  (detector disabled) and epoch 0, and its pending set holds the full copy
  taken after reset. Every beat with smp_first and smp_symbol = 0 makes the
  pending set active and toggles the epoch, also when no COMMIT came since
  the last slot start. The first slot of a run therefore has epoch 1.
* Ingest. The group count of a symbol comes from the configuration latched
  with its first beat. A symbol latched while disabled is dropped and
  disarms every occasion and resource, as an early-ended symbol does.
* PUCCH resources. PRB slot s has one resource in every slot, at symbols
  start to start + len - 1. A resource with start + len > 14 is never
  correlated. Position 0 arms it, and later positions are correlated only
  while it is armed. The hypothesis sums are scaled and saturated like a
  PRACH segment sum, C = sat12(S >>> 5). m0 and the hopping offsets are
  used modulo 12.
* Spine. Metrics and their sums are exact integers (s34 spine sums, and the
  sum S and the threshold products without any truncation). Zones run from
  z x ncs to z x ncs + ncs - 1 and are cut at shift 138. The preamble index
  keeps its low six bits, so software keeps 2 x zones <= 64 with two roots.
* Thresholds. prach_thr, pucch0_thr and pucch1_thr are unsigned 16-bit
  multipliers in the signed comparisons.
* Reports. Within a symbol, occasion 0 is decided after its last root, then
  occasion 1, then the PRB slots in order. The report link is taken as never
  stalled, so every report reaches the output in decision order and none is
  dropped.
* Registers. Bits outside the fields of a register read 0, BANK_HI reads 0,
  and STATUS reads 1 (clk side out of reset, nothing in flight).
* Bank. A root or base sequence that reaches past word 255 wraps to word 0.
  Reading a word that was never written is an error of the case. A bank
  write into a word that the active configuration uses is listed in
  ``Detector.hazards``, because the hardware may give either word.
* Lanes. The metric stream and the reports do not depend on LANES, except
  that with 4 to 6 lanes occasion 1 is not correlated.
"""

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

from . import words
from .tables import (PRACH_SIZE, PUCCH_SIZE, ROT_COS, ROT_SIN, SEGMENT_STARTS,
                     TW12_COS, TW12_SIN, TW139_COS, TW139_SIN, rotation_index,
                     saturate, wrap)

SYMBOLS_PER_SLOT = 14
BANK_WORDS = 256
ROOT_WORDS = 35
BASE_WORDS = 3


# ============================================================================
# Configuration
# ============================================================================

@dataclass(frozen=True)
class PucchSlot:
    enable: bool
    format1: bool
    m0: int
    two_bits: bool
    start: int
    length: int
    base: int
    cover: tuple

    def position(self, symbol):
        """Position of a symbol in the resource, or None outside it."""
        if not self.enable or self.length == 0 or self.start + self.length > SYMBOLS_PER_SLOT:
            return None
        if self.start <= symbol < self.start + self.length:
            return symbol - self.start
        return None


@dataclass(frozen=True)
class Config:
    enable: bool
    occasions: int
    two_roots: bool
    start: int
    length: int
    ncs: int
    zones: int
    root_base: tuple
    prach_thr: int
    pucch0_thr: int
    pucch1_thr: int
    hop: tuple
    slots: tuple

    @classmethod
    def from_registers(cls, registers):
        def reg(address):
            return registers.get(address, 0)

        prach = reg(words.REG_PRACH_CFG)
        root = reg(words.REG_PRACH_ROOT)
        thr = reg(words.REG_PUCCH_THR)
        hop_bits = reg(words.REG_PUCCH_HOP0) | (reg(words.REG_PUCCH_HOP1) << 32)
        slots = []
        for s in range(4):
            prb = reg(words.reg_pucch_prb(s))
            cover = reg(words.reg_pucch_cover(s))
            slots.append(PucchSlot(
                enable=bool(prb & 1), format1=bool(prb >> 1 & 1), m0=(prb >> 2) & 0xF,
                two_bits=bool(prb >> 6 & 1), start=(prb >> 8) & 0xF,
                length=(prb >> 12) & 0xF, base=(prb >> 16) & 0xFF,
                cover=tuple((cover >> (2 * l)) & 3 for l in range(SYMBOLS_PER_SLOT))))
        return cls(
            enable=bool(reg(words.REG_CTRL) & 1),
            occasions=prach & 3, two_roots=bool(prach >> 2 & 1),
            start=(prach >> 4) & 0xF, length=(prach >> 8) & 0xF,
            ncs=(prach >> 12) & 0xFF, zones=(prach >> 20) & 0x7F,
            root_base=(root & 0xFF, (root >> 8) & 0xFF),
            prach_thr=reg(words.REG_PRACH_THR) & 0xFFFF,
            pucch0_thr=thr & 0xFFFF, pucch1_thr=(thr >> 16) & 0xFFFF,
            hop=tuple((hop_bits >> (4 * l)) & 0xF for l in range(SYMBOLS_PER_SLOT)),
            slots=tuple(slots))

    @property
    def roots(self):
        return 2 if self.two_roots else 1

    def prach_position(self, symbol):
        """(position, last) of a symbol in its preamble, or None if unused."""
        if self.length == 0 or symbol < self.start:
            return None
        index, position = divmod(symbol - self.start, self.length)
        if (index + 1) * self.length + self.start > SYMBOLS_PER_SLOT:
            return None
        return position, position == self.length - 1

    def group_count(self):
        return bin(self.occasions).count("1") + sum(1 for slot in self.slots if slot.enable)

    def bank_words_used(self):
        used = set()
        if self.enable and self.occasions:
            for r in range(self.roots):
                used.update((self.root_base[r] + k) % BANK_WORDS for k in range(ROOT_WORDS))
        for slot in self.slots:
            if self.enable and slot.enable:
                used.update((slot.base + k) % BANK_WORDS for k in range(BASE_WORDS))
        return used


# ============================================================================
# Correlator arithmetic
# ============================================================================

_K139 = np.arange(PRACH_SIZE)
_PRACH_INDEX = np.outer(_K139, _K139) % PRACH_SIZE           # [shift, k]
_PRACH_W_COS = TW139_COS[_PRACH_INDEX]
_PRACH_W_SIN = TW139_SIN[_PRACH_INDEX]
_SEGMENTS = list(SEGMENT_STARTS[:-1])


def rotate_samples(y_i, y_q, position):
    """Remove the drift rotation of preamble position p (s10 in and out)."""
    q = rotation_index(_K139, position)
    cos, sin = ROT_COS[q], ROT_SIN[q]
    out_i = saturate((y_i * cos + y_q * sin) >> 9, 10)
    out_q = saturate((y_q * cos - y_i * sin) >> 9, 10)
    return out_i, out_q


def despread(y_i, y_q, x_i, x_q):
    """z = y conj(x), s12."""
    return (y_i * x_i + y_q * x_q) >> 7, (y_q * x_i - y_i * x_q) >> 7


def prach_sums(y_i, y_q, x_i, x_q, position):
    """Stored sums C of every stream, shift and segment.

    y has shape (streams, 139) and x shape (139,). The result has shape
    (streams, 139 shifts, 4 segments).
    """
    r_i, r_q = rotate_samples(y_i, y_q, position)
    z_i, z_q = despread(r_i, r_q, x_i, x_q)
    z_i = z_i[:, None, :]
    z_q = z_q[:, None, :]
    p_i = (z_i * _PRACH_W_COS - z_q * _PRACH_W_SIN) >> 9
    p_q = (z_i * _PRACH_W_SIN + z_q * _PRACH_W_COS) >> 9
    s_i = np.add.reduceat(p_i, _SEGMENTS, axis=2)
    s_q = np.add.reduceat(p_q, _SEGMENTS, axis=2)
    return saturate(s_i >> 5, 12), saturate(s_q >> 5, 12)


def pucch_sums(y_i, y_q, x_i, x_q, hop):
    """Stored sums C of every stream and hypothesis, shape (streams, 12)."""
    k = np.arange(PUCCH_SIZE)
    shifts = (np.arange(PUCCH_SIZE) + hop) % PUCCH_SIZE       # hypothesis m at u = m + h
    index = np.outer(shifts, k) % PUCCH_SIZE                  # [m, k]
    w_i, w_q = TW12_COS[index], TW12_SIN[index]
    z_i, z_q = despread(y_i, y_q, x_i, x_q)
    z_i = z_i[:, None, :]
    z_q = z_q[:, None, :]
    p_i = (z_i * w_i - z_q * w_q) >> 9
    p_q = (z_i * w_q + z_q * w_i) >> 9
    return saturate(p_i.sum(axis=2) >> 5, 12), saturate(p_q.sum(axis=2) >> 5, 12)


def combine(c_i, c_q, previous):
    """Segment combiner: e = |C|^2 and x = C conj(P), x = 0 without P."""
    energy = c_i * c_i + c_q * c_q
    if previous is None:
        zero = np.zeros_like(energy)
        return energy, zero, zero
    p_i, p_q = previous
    return energy, c_i * p_i + c_q * p_q, c_q * p_i - c_i * p_q


def rotate_cover(x_r, x_i, cover):
    """Rotate (R, I) by -c quarter turns."""
    return [(x_r, x_i), (x_i, -x_r), (-x_r, -x_i), (-x_i, x_r)][cover & 3]


def per_partition(values):
    """Sum a (streams, ...) array over the two streams of each partition."""
    return values.reshape((words.PARTITIONS, 2) + values.shape[1:]).sum(axis=1)


# ============================================================================
# Spine decisions
# ============================================================================

def local_maxima(metrics):
    """m[v] > m[v-1] and m[v] >= m[v+1], neighbours taken cyclically."""
    m = np.asarray(metrics, dtype=object)
    before = np.roll(m, 1)
    after = np.roll(m, -1)
    return [bool(m[v] > before[v] and m[v] >= after[v]) for v in range(len(m))]


def zone_peaks(metrics, ncs, zones):
    """[(zone, shift, metric)] of the largest local maximum in each zone."""
    peak = local_maxima(metrics)
    found = []
    for z in range(zones):
        low = z * ncs
        if low >= len(metrics):
            break
        best = None
        for v in range(low, min(low + ncs, len(metrics))):
            if peak[v] and (best is None or metrics[v] > metrics[best]):
                best = v
        if best is not None:
            found.append((z, best, metrics[best]))
    return found


def margin(left, right):
    """left / right of a threshold test left > right, for messages only."""
    if right > 0:
        return left / right
    return float("inf") if left > right else float("-inf")


def decide_prach(cfg, occasion, symbol, root_metrics, log=None):
    """Reports of one occasion from the spine sums of each of its roots."""
    count = PRACH_SIZE * len(root_metrics)
    total = sum(sum(metrics) for metrics in root_metrics)
    reports = []
    for r, metrics in enumerate(root_metrics):
        for z, v, m in zone_peaks(metrics, cfg.ncs, cfg.zones):
            detected = 16 * count * m > cfg.prach_thr * total
            if log is not None:
                log.append({"kind": words.REPORT_PRACH, "group": occasion, "symbol": symbol,
                            "root": r, "zone": z, "shift": v, "detected": detected,
                            "margin": margin(16 * count * m, cfg.prach_thr * total)})
            if detected:
                reports.append(words.prach_report(occasion, symbol, r * cfg.zones + z,
                                                  v - z * cfg.ncs, m))
    return reports


def format0_hypotheses(slot):
    step, count = (3, 4) if slot.two_bits else (6, 2)
    return [(slot.m0 + j * step) % PUCCH_SIZE for j in range(count)]


def decide_pucch(cfg, slot_index, symbol, energy, real, imag, log=None):
    """Report of one PUCCH resource from the spine sums E, R and I."""
    slot = cfg.slots[slot_index]
    if slot.format1:
        hypothesis = slot.m0 % PUCCH_SIZE
        e = energy[hypothesis]
        rest = sum(energy) - e
        detected = 16 * 11 * e > cfg.pucch1_thr * rest
        if log is not None:
            log.append({"kind": words.REPORT_FORMAT1, "group": slot_index, "symbol": symbol,
                        "detected": detected,
                        "margin": margin(16 * 11 * e, cfg.pucch1_thr * rest)})
        value = 0
        if detected:
            r, i = real[hypothesis], imag[hypothesis]
            value = ((int(i < 0) << 1) | int(r < 0)) if slot.two_bits else int(r + i < 0)
        return words.pucch_report(True, slot_index, symbol, not detected, value,
                                  hypothesis, e)

    used = format0_hypotheses(slot)
    winner = 0
    for j, m in enumerate(used):
        if energy[m] > energy[used[winner]]:
            winner = j
    e = energy[used[winner]]
    unused = [m for m in range(PUCCH_SIZE) if m not in used]
    rest = sum(energy[m] for m in unused)
    detected = 16 * len(unused) * e > cfg.pucch0_thr * rest
    if log is not None:
        log.append({"kind": words.REPORT_FORMAT0, "group": slot_index, "symbol": symbol,
                    "detected": detected,
                    "margin": margin(16 * len(unused) * e, cfg.pucch0_thr * rest)})
    return words.pucch_report(False, slot_index, symbol, not detected,
                              winner if detected else 0, used[winner], e)


# ============================================================================
# Detector
# ============================================================================

class Detector:
    """Sample ingest, four partitions and the spine, fed beat by beat."""

    def __init__(self, lanes=8):
        if not 4 <= lanes <= 9:
            raise ValueError("LANES must be 4 to 9")
        self.lanes = lanes
        self.registers = {}
        self.bank = [None] * BANK_WORDS
        self.pending = Config.from_registers({})
        self.active = self.pending
        self.epoch = 0
        self.reports = []
        self.metrics = [[] for _ in range(words.PARTITIONS)]
        self.hazards = []
        self.decisions = []
        self.symbols_done = []

        # ingest
        self.in_symbol = False
        self.symbol = None
        self.group = None

        # correlator state
        self.prach_armed = [False, False]
        self.prach_previous = {}
        self.prach_running = {}
        self.pucch_armed = [False] * 4
        self.pucch_previous = {}
        self.pucch_running = {}

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def apb(self, op):
        if op.op == words.OP_WRITE:
            self.write(op.address, op.data)
        elif op.op == words.OP_READ:
            value = self.read(op.address)
            if value != op.data:
                raise ValueError("APB read of 0x%03x gives 0x%08x, case expects 0x%08x"
                                 % (op.address, value, op.data))
        elif op.op == words.OP_COMMIT:
            self.write(words.REG_COMMIT, 1)
        else:
            raise ValueError("unknown APB operation %d" % op.op)

    def write(self, address, data):
        address &= 0xFFC
        if address == words.REG_COMMIT:
            if data & 1:
                self.pending = Config.from_registers(self.registers)
        elif address == words.REG_BANK_HI:
            word_address = self.registers.get(words.REG_BANK_ADDR, 0)
            if self.active.enable and word_address in self.active.bank_words_used():
                self.hazards.append("bank word %d written while in use" % word_address)
            self.bank[word_address] = ((data & 0xFFFFFFFF) << 32) | self.registers.get(
                words.REG_BANK_LO, 0)
            self.registers[words.REG_BANK_ADDR] = (word_address + 1) & 0xFF
        elif address == words.REG_DROPPED:
            pass
        elif address == words.REG_IRQ_STATUS:
            self.registers[address] = self.registers.get(address, 0) & ~data
        elif address in words.REGISTER_MASKS:
            self.registers[address] = data & words.REGISTER_MASKS[address]

    def read(self, address):
        address &= 0xFFC
        if address == words.REG_ID:
            return words.ID_VALUE
        if address == words.REG_STATUS:
            return 1
        return self.registers.get(address, 0)

    # ------------------------------------------------------------------------
    # Sample ingest
    # ------------------------------------------------------------------------

    def beat(self, beat):
        if beat.first:
            if self.in_symbol and not self.symbol["complete"]:
                self.disarm()
            if beat.symbol == 0:
                self.active = self.pending
                self.epoch ^= 1
            cfg = self.active
            self.in_symbol = True
            self.group = None
            self.symbol = {"cfg": cfg, "epoch": self.epoch, "index": beat.symbol,
                           "prach": {}, "pucch": [], "groups": 0,
                           "expected": cfg.group_count(), "complete": False}
            if not cfg.enable:
                self.symbol["complete"] = True
                self.disarm()
                return
            if self.symbol["expected"] == 0:
                self.finish_symbol()
                return
        elif not self.in_symbol or self.symbol["complete"]:
            return

        if self.group is None:
            if beat.occasion == 3:
                return
            size = PRACH_SIZE if beat.occasion < 2 else PUCCH_SIZE
            self.group = {"occasion": beat.occasion, "size": size, "samples": []}
        self.group["samples"].append([beat.stream(s) for s in range(words.STREAMS)])
        if len(self.group["samples"]) == self.group["size"]:
            self.store_group(self.group)
            self.group = None

    def store_group(self, group):
        samples = np.array(group["samples"], dtype=np.int64)     # [k, stream, iq]
        y_i = samples[:, :, 0].T.copy()
        y_q = samples[:, :, 1].T.copy()
        if group["occasion"] < 2:
            self.symbol["prach"][group["occasion"]] = (y_i, y_q)
        else:
            self.symbol["pucch"].append((y_i, y_q))
        self.symbol["groups"] += 1
        if self.symbol["groups"] == self.symbol["expected"]:
            self.finish_symbol()

    def finish_symbol(self):
        self.symbol["complete"] = True
        self.correlate(self.symbol)
        self.symbols_done.append(self.symbol["index"])

    def disarm(self):
        self.prach_armed = [False, False]
        self.pucch_armed = [False] * 4

    # ------------------------------------------------------------------------
    # Bank
    # ------------------------------------------------------------------------

    def sequence(self, base, length):
        samples = []
        for w in range((length + 3) // 4):
            address = (base + w) % BANK_WORDS
            if self.bank[address] is None:
                raise ValueError("bank word %d is read but was never written" % address)
            samples.extend(words.bank_samples(self.bank[address]))
        samples = np.array(samples[:length], dtype=np.int64)
        return samples[:, 0], samples[:, 1]

    # ------------------------------------------------------------------------
    # Correlation, accumulation and decisions of one symbol
    # ------------------------------------------------------------------------

    def emit(self, header, values):
        """Send one batch on every partition's metric stream."""
        for j in range(words.PARTITIONS):
            batch = [header] + [int(v) & 0xFFFFFFFF for v in values[j]]
            for n, data in enumerate(batch):
                self.metrics[j].append((int(n == len(batch) - 1), data))

    def correlate(self, symbol):
        cfg = symbol["cfg"]
        l = symbol["index"]
        epoch = symbol["epoch"]

        # PRACH occasions
        for o in range(2):
            if not cfg.occasions >> o & 1:
                continue
            if o == 1 and self.lanes < 7:
                continue
            place = cfg.prach_position(l)
            if place is None:
                continue
            position, last = place
            if position == 0:
                self.prach_armed[o] = True
            elif not self.prach_armed[o]:
                continue
            y_i, y_q = symbol["prach"].get(o, (np.zeros((8, PRACH_SIZE), np.int64),) * 2)
            root_metrics = []
            for r in range(cfg.roots):
                x_i, x_q = self.sequence(cfg.root_base[r], PRACH_SIZE)
                c_i, c_q = prach_sums(y_i, y_q, x_i, x_q, position)
                previous = self.prach_previous.get((o, r)) if position else None
                energy, cross, _ = combine(c_i, c_q, previous)
                self.prach_previous[(o, r)] = (c_i, c_q)
                total = per_partition((energy + cross).sum(axis=2))     # [partition, shift]
                running = total if position == 0 else wrap(self.prach_running[(o, r)] + total, 32)
                if last:
                    self.emit(words.metric_header(words.KIND_PRACH, epoch, o, r, l), running)
                    root_metrics.append([int(v) for v in running.sum(axis=0)])
                else:
                    self.prach_running[(o, r)] = running
            if last:
                self.prach_armed[o] = False
                self.reports.extend(decide_prach(cfg, o, l, root_metrics, self.decisions))

        # PUCCH PRB slots
        enabled = [s for s in range(4) if cfg.slots[s].enable]
        for n, s in enumerate(enabled):
            slot = cfg.slots[s]
            position = slot.position(l)
            if position is None:
                continue
            if position == 0:
                self.pucch_armed[s] = True
            elif not self.pucch_armed[s]:
                continue
            last = position == slot.length - 1
            if n < len(symbol["pucch"]):
                y_i, y_q = symbol["pucch"][n]
            else:
                y_i = y_q = np.zeros((8, PUCCH_SIZE), np.int64)
            x_i, x_q = self.sequence(slot.base, PUCCH_SIZE)
            c_i, c_q = pucch_sums(y_i, y_q, x_i, x_q, cfg.hop[l])
            previous = self.pucch_previous.get(s) if position else None
            energy, cross_r, cross_i = combine(c_i, c_q, previous)
            self.pucch_previous[s] = (c_i, c_q)

            energy = per_partition(energy)
            if slot.format1 and position % 2 == 1:
                cross_r, cross_i = rotate_cover(cross_r, cross_i, slot.cover[l])
                real, imag = per_partition(cross_r), per_partition(cross_i)
            else:
                real = imag = np.zeros_like(energy)
            if position == 0:
                running = (energy, real, imag)
            else:
                running = tuple(wrap(a + b, 32) for a, b in zip(self.pucch_running[s],
                                                               (energy, real, imag)))
            if last:
                values = np.stack(running, axis=2).reshape(words.PARTITIONS, 3 * PUCCH_SIZE)
                self.emit(words.metric_header(words.KIND_PUCCH, epoch, s, 0, l), values)
                spine = [[int(v) for v in part.sum(axis=0)] for part in running]
                self.reports.append(decide_pucch(cfg, s, l, *spine, log=self.decisions))
                self.pucch_armed[s] = False
            else:
                self.pucch_running[s] = running


# ============================================================================
# Cases
# ============================================================================

def run(beats, ops, lanes=8):
    """Run a case and return the detector with its reports and metrics."""
    detector = Detector(lanes)
    ops = sorted(ops, key=lambda op: op.symbol)
    next_op = 0
    symbol_count = 0
    for beat in beats:
        if beat.first:
            while next_op < len(ops) and ops[next_op].symbol <= symbol_count:
                detector.apb(ops[next_op])
                next_op += 1
            symbol_count += 1
        detector.beat(beat)
    while next_op < len(ops):
        detector.apb(ops[next_op])
        next_op += 1
    return detector


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def check_case(folder, lanes=8):
    """Recompute a case folder and compare it; returns (ok, message lines)."""
    beats = [words.parse_beat(line) for line in read_lines(os.path.join(folder, "beats.hex"))]
    ops = [words.parse_apb(line) for line in read_lines(os.path.join(folder, "apb.hex"))]
    detector = run(beats, ops, lanes)
    reports = [words.report_line(w) for w in detector.reports]
    metrics = [words.metric_line(last, data) for last, data in detector.metrics[0]]
    counts = ["%08x" % n for n in (len(beats), len(ops), len(reports), len(metrics))]

    ok = True
    lines = []
    for name, computed in (("reports.hex", reports), ("met_nw.hex", metrics),
                           ("count.hex", counts)):
        expected = [line.lower() for line in read_lines(os.path.join(folder, name))]
        if expected == computed:
            lines.append("%-12s %6d lines match" % (name, len(computed)))
            continue
        ok = False
        first = next((n for n, (a, b) in enumerate(zip(expected, computed)) if a != b),
                     min(len(expected), len(computed)))
        lines.append("%-12s MISMATCH: %d lines in the case, %d computed, first difference at "
                     "line %d" % (name, len(expected), len(computed), first + 1))
        if name == "reports.hex":
            for label, text in (("case", expected), ("model", computed)):
                if first < len(text):
                    lines.append("    %-5s %s %s" % (label, text[first],
                                                     words.report_fields(int(text[first], 16))))
    for hazard in detector.hazards:
        lines.append("hazard: %s" % hazard)
    return ok, lines


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.prd_model",
        description="Recompute the reports and the u_corr_nw metric stream of case folders "
                    "from their beats.hex and apb.hex, and compare them with the files.")
    parser.add_argument("cases", nargs="+",
                        help="case folder (tests/cases/prach) or a folder of cases (tests/cases)")
    parser.add_argument("--lanes", type=int, default=8, help="LANES of the partition (4 to 9)")
    args = parser.parse_args(argv)

    folders = []
    for folder in args.cases:
        if os.path.isfile(os.path.join(folder, "beats.hex")) or not os.path.isdir(folder):
            folders.append(folder)
        else:
            folders += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                              if os.path.isfile(os.path.join(folder, name, "beats.hex")))

    failed = 0
    for folder in folders:
        try:
            ok, lines = check_case(folder, args.lanes)
        except (OSError, ValueError) as error:
            ok, lines = False, ["error: %s" % error]
        print("%s: %s" % (folder, "match" if ok else "FAIL"))
        for line in lines:
            print("  " + line)
        failed += not ok
    print("%d passed, %d failed" % (len(folders) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
