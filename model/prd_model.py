# ============================================================================
# prd_model.py: bit-accurate model of the detector, partition and spine
# ============================================================================
"""Bit-accurate model of CORINNA-PRD.

The model follows the CORINNA-PRD specification (sections 3 and 4) and the
CORINNA-PRD interface (sections 3 and 5 to 7). It takes the sample beats and
the APB operations of a case in link order and gives the report words and
the metric stream of every partition. Where the documents leave a detail
open, the model takes the reading below.

* Sample link. In the 20 bits of a stream, I is bits 19 to 10 and Q bits 9
  to 0, as in the symbol buffer. smp_first and smp_last act on any beat,
  whatever its smp_occasion, and smp_occasion = 3 only keeps that beat's
  data out of every group. A group takes its kind from its first beat, and
  the smp_occasion of its later beats is not checked except for 3. A group
  that smp_last cuts short is discarded, so its occasion or PRB slot lacks
  its group in that symbol. A second group of one occasion in a symbol
  replaces the first, because both are written to the same buffer words.
  The order of the groups is not checked.
* Symbol records. Every symbol is judged with the configuration latched at
  its own first beat, in every order of symbols that the sample link
  allows. The hardware keeps two records of waiting starts in each
  partition and stalls the link so that no third one arrives
  (specification, section 3.2); the model needs no such limit, because it
  takes the beats in link order without timing.
* Missing groups. An occasion or PRB slot is correlated in a symbol when its
  mask or enable bit is set, the symbol lies in a used preamble position or
  in the resource, and it is armed or the symbol is its first one. Only
  then does a missing group skip and disarm it.
* Configuration in time. After reset the active copy is cleared (detector
  disabled) and the epoch is 0. The copy that follows the reset lands as a
  new pending set, so the first slot start activates whatever was committed
  by then and runs with epoch 1. "Four symbols since the previous
  activation" counts the smp_first beats after the activating beat, the
  beat being decided included, so the fourth symbol after an activation can
  activate again. Before the first activation there is no such limit. The
  operations of a case fall between symbols, so a copy never lands in the
  cycle of an activation. A symbol latched while disabled is dropped and
  disarms every occasion and resource, as an early-ended symbol does.
* Retirement. The hardware holds a slot start that would activate a new
  pending set until the configuration before the active one has retired,
  and STATUS bit 5 shows a new epoch only from then on. The model decides
  every symbol at its last beat, so a configuration retires as soon as the
  next one is active, and the slot start activates at once. An ``OP_POLL``
  of STATUS therefore ends at once in the model, while the testbench reads
  until the hardware shows the same value.
* Operations beside the link. The operations that follow an
  ``OP_ALONGSIDE`` start in the testbench once the first beat of the
  symbol before theirs has been taken, and run while the link goes on. The
  model applies them before their own symbol, so a case lets them touch
  nothing that the symbols in between use.
* PUCCH resources. A resource with start + len > 14 is never correlated,
  which gives the same reports and metric stream as correlating it without
  a last symbol. The hypothesis sums are scaled and saturated like a PRACH
  segment sum, C = sat12(S >>> 5). m0 and the hopping offsets are used
  modulo 12.
* Cover rotation. Each partition rotates the sum of its two streams' x, so
  the metric stream carries R and I after the rotation and its truncation.
* Spine. Metrics and their sums are exact integers (s34 spine sums, and the
  sum S and the threshold products without any truncation). A configuration
  that breaks a register rule (zones x ncs above 139, too many zones, ncs or
  zones of 0, a length of 0, m0 or an offset above 11) is listed in
  ``Detector.hazards`` when it becomes active, and zone 0 then keeps shifts
  0 to ncs - 1 before any other zone.
* Thresholds. prach_thr, pucch0_thr and pucch1_thr are unsigned 16-bit
  multipliers in the signed comparisons.
* PRACH floor. A zone peak m that meets the relative rule is reported only
  when prach_min is 0 or m >= prach_min x 2^12, with m the exact s34 spine
  sum, so a negative peak never meets a floor above 0. The floor belongs to
  the configuration, so a batch is decided with the floor of its own epoch.
* Reports. Within a symbol, occasion 0 is decided after its last root, then
  occasion 1, then the PRB slots in order. The report link is taken as never
  stalled, so every report reaches the output in decision order and none is
  dropped. The partitions run in lock step, so no join error arises.
* Registers. Bits outside the fields of a register read 0, BANK_HI reads 0,
  and COMMIT reads 0 because a copy lands at once. STATUS gives bit 0 as 1,
  bits 4 and 5 from the pending set and the epoch at the moment of the
  read, and bits 1 to 3 as 0. The hardware copies the status back to
  apb_clk with some delay, so the cases read STATUS only by polling it.
* Copy done. Every COMMIT that is not refused sets IRQ_STATUS bit 2 as its
  copy lands, which in the model is at once, so no image is ever left
  waiting. The copies that follow a reset set nothing. Operations never
  meet in the model, so the rule that a set wins over a clearing write in
  the same cycle is left to the testbench. ``irq`` is the OR of the status
  bits, each ANDed with its enable.
* Resets. ``reset(apb=..., clk=...)`` asserts either reset or both, and
  ``release_clk()`` ends rst_n. apb_rst_n clears every register and the
  committed image, whose cleared copy is then pending. rst_n clears the
  active copy, the epoch and every partial sum, STATUS reads 0 and COMMIT
  and BANK_HI are refused with apb_slverr until the release, which sends
  the committed image again. The bank keeps its words through both resets.
* Bank. A root or base sequence that reaches past word 255 wraps to word 0.
  Reading a word that was never written is an error of the case. A bank
  write into a word that the active configuration uses is listed in
  ``Detector.hazards``, because the hardware may give either word.
* Lanes. LANES is 4 unless another size is given. The metric stream and the
  reports do not depend on it, except that with 4 to 6 lanes occasion 1 is
  not correlated. Its group is still taken and stored, but the occasion is
  never armed, so its mask bit, its drift constant and a missing group of
  it change nothing, and it gives no batch and no report. Lanes that test
  a shift of 139 or more or a hypothesis of 12 or more never reach the
  metric stream and are not modelled.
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

LANES = 4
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
    cover: tuple              # c_n of data symbols 0 to 6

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
    rotation: tuple           # drift constants c_0 and c_1
    prach_thr: int
    pucch0_thr: int
    pucch1_thr: int
    hop: tuple
    slots: tuple
    prach_min: int = 0

    @classmethod
    def from_registers(cls, registers):
        def reg(address):
            return registers.get(address, 0)

        prach = reg(words.REG_PRACH_CFG)
        root = reg(words.REG_PRACH_ROOT)
        rot = reg(words.REG_PRACH_ROT)
        thr = reg(words.REG_PUCCH_THR)
        hop_bits = reg(words.REG_PUCCH_HOP0) | (reg(words.REG_PUCCH_HOP1) << 32)
        slots = []
        for s in range(4):
            prb = reg(words.reg_pucch_prb(s))
            cover = reg(words.reg_pucch_cov0(s)) | (reg(words.reg_pucch_cov1(s)) << 32)
            slots.append(PucchSlot(
                enable=bool(prb & 1), format1=bool(prb >> 1 & 1), m0=(prb >> 2) & 0xF,
                two_bits=bool(prb >> 6 & 1), start=(prb >> 8) & 0xF,
                length=(prb >> 12) & 0xF, base=(prb >> 16) & 0xFF,
                cover=tuple((cover >> (8 * n)) & 0x7F for n in range(7))))
        return cls(
            enable=bool(reg(words.REG_CTRL) & 1),
            occasions=prach & 3, two_roots=bool(prach >> 2 & 1),
            start=(prach >> 4) & 0xF, length=(prach >> 8) & 0xF,
            ncs=(prach >> 12) & 0xFF, zones=(prach >> 20) & 0x7F,
            root_base=(root & 0xFF, (root >> 8) & 0xFF),
            rotation=(rot & 0x7F, (rot >> 8) & 0x7F),
            prach_thr=reg(words.REG_PRACH_THR) & 0xFFFF,
            pucch0_thr=thr & 0xFFFF, pucch1_thr=(thr >> 16) & 0xFFFF,
            hop=tuple((hop_bits >> (4 * l)) & 0xF for l in range(SYMBOLS_PER_SLOT)),
            slots=tuple(slots),
            prach_min=reg(words.REG_PRACH_MIN) & 0xFFFF)

    @property
    def roots(self):
        return 2 if self.two_roots else 1

    def enabled_slots(self):
        return [s for s in range(4) if self.slots[s].enable]

    def prach_position(self, symbol):
        """(position, last) of a symbol in its preamble, or None if unused."""
        if self.length == 0 or symbol < self.start:
            return None
        index, position = divmod(symbol - self.start, self.length)
        if (index + 1) * self.length + self.start > SYMBOLS_PER_SLOT:
            return None
        return position, position == self.length - 1

    def rule_errors(self):
        """Register rules that this configuration breaks, as messages."""
        errors = []
        if not self.enable:
            return errors
        if self.occasions:
            limit = 32 if self.two_roots else 64
            if not 1 <= self.length <= SYMBOLS_PER_SLOT:
                errors.append("PRACH len %d" % self.length)
            if not 1 <= self.ncs <= PRACH_SIZE or not 1 <= self.zones <= limit:
                errors.append("ncs %d with %d zones" % (self.ncs, self.zones))
            elif self.zones * self.ncs > PRACH_SIZE:
                errors.append("zones x ncs = %d" % (self.zones * self.ncs))
        for s in self.enabled_slots():
            slot = self.slots[s]
            if not 1 <= slot.length <= SYMBOLS_PER_SLOT or slot.m0 >= PUCCH_SIZE:
                errors.append("PRB slot %d with length %d and m0 %d" % (s, slot.length, slot.m0))
        if self.enabled_slots() and max(self.hop) >= PUCCH_SIZE:
            errors.append("hopping offset above 11")
        return errors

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


def rotate_samples(y_i, y_q, position, constant=0):
    """Remove the drift rotation of preamble position p (s10 in and out)."""
    q = rotation_index(_K139, position, constant)
    cos, sin = ROT_COS[q], ROT_SIN[q]
    out_i = saturate((y_i * cos + y_q * sin) >> 9, 10)
    out_q = saturate((y_q * cos - y_i * sin) >> 9, 10)
    return out_i, out_q


def despread(y_i, y_q, x_i, x_q):
    """z = y conj(x), s12."""
    return (y_i * x_i + y_q * x_q) >> 7, (y_q * x_i - y_i * x_q) >> 7


def prach_sums(y_i, y_q, x_i, x_q, position, constant=0):
    """Stored sums C of every stream, shift and segment.

    y has shape (streams, 139) and x shape (139,). The result has shape
    (streams, 139 shifts, 4 segments).
    """
    r_i, r_q = rotate_samples(y_i, y_q, position, constant)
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
    index = (-np.outer(shifts, k)) % PUCCH_SIZE               # [m, k]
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
    """Rotate x by exp(-j 2 pi c / 128), c the 7-bit cover difference."""
    cos, sin = ROT_COS[cover & 0x7F], ROT_SIN[cover & 0x7F]
    return (x_r * cos + x_i * sin) >> 9, (x_i * cos - x_r * sin) >> 9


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


def zone_of(shift, ncs):
    """(zone, timing advance) of a shift under NR's advanced cyclic shifts."""
    if shift < ncs:
        return 0, shift
    zone = (PRACH_SIZE - shift + ncs - 1) // ncs
    return zone, shift + zone * ncs - PRACH_SIZE


def zone_peaks(metrics, ncs, zones):
    """[(zone, shift, advance, metric)] of each zone's largest local maximum.

    Zones come in order. Of equal peaks the lower timing advance is kept.
    """
    if ncs == 0:
        return []
    peak = local_maxima(metrics)
    best = {}
    for v in range(len(metrics)):
        if not peak[v]:
            continue
        z, d = zone_of(v, ncs)
        if z >= zones:
            continue
        kept = best.get(z)
        if kept is None or metrics[v] > kept[3] or (metrics[v] == kept[3] and d < kept[2]):
            best[z] = (z, v, d, metrics[v])
    return [best[z] for z in sorted(best)]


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
        for z, v, d, m in zone_peaks(metrics, cfg.ncs, cfg.zones):
            relative = 16 * count * m > cfg.prach_thr * total
            floor = cfg.prach_min == 0 or m >= cfg.prach_min << 12
            detected = relative and floor
            if log is not None:
                log.append({"kind": words.REPORT_PRACH, "group": occasion, "symbol": symbol,
                            "root": r, "zone": z, "shift": v, "advance": d, "metric": m,
                            "relative": relative, "floor": floor, "detected": detected,
                            "margin": margin(16 * count * m, cfg.prach_thr * total)})
            if detected:
                reports.append(words.prach_report(occasion, symbol, r * cfg.zones + z, d, m))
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

    def __init__(self, lanes=LANES):
        if not 4 <= lanes <= 9:
            raise ValueError("LANES must be 4 to 9")
        self.lanes = lanes
        self.registers = {}
        self.bank = [None] * BANK_WORDS
        self.reports = []
        self.metrics = [[] for _ in range(words.PARTITIONS)]
        self.hazards = []
        self.decisions = []
        self.prach_spine = []
        self.symbols_done = []

        # configuration in time, with the copy that follows reset pending
        self.active = Config.from_registers({})
        self.committed = self.active
        self.pending = self.active
        self.pending_new = True
        self.clk_up = True
        self.epoch = 0
        self.since_activation = None
        self.activations = []

        # ingest
        self.count = 0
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
        elif op.op == words.OP_POLL:
            mask, value = op.data >> 16, op.data & 0xFFFF
            if self.read(op.address) & mask != value:
                raise ValueError("APB poll of 0x%03x never ends: it reads 0x%08x, the case waits "
                                 "for 0x%04x under the mask 0x%04x"
                                 % (op.address, self.read(op.address), value, mask))
        elif op.op == words.OP_ALONGSIDE:
            pass
        else:
            raise ValueError("unknown APB operation %d" % op.op)

    def write(self, address, data):
        """Write a register. Returns True where the write ends with apb_slverr."""
        address &= 0xFFC
        if not self.clk_up and (address == words.REG_BANK_HI
                                or (address == words.REG_COMMIT and data & 1)):
            return True
        if address == words.REG_COMMIT:
            if data & 1:
                self.committed = Config.from_registers(self.registers)
                self.pending = self.committed
                self.pending_new = True
                self.registers[words.REG_IRQ_STATUS] = (self.registers.get(words.REG_IRQ_STATUS, 0)
                                                        | 1 << words.IRQ_COPY_DONE)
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
        return False

    def read(self, address):
        address &= 0xFFC
        if address == words.REG_ID:
            return words.ID_VALUE
        if address == words.REG_STATUS:
            return ((int(self.clk_up) << words.STATUS_CLK_UP)
                    | (int(self.pending_new) << words.STATUS_PENDING)
                    | (self.epoch << words.STATUS_EPOCH))
        return self.registers.get(address, 0)

    @property
    def irq(self):
        return bool(self.registers.get(words.REG_IRQ_STATUS, 0)
                    & self.registers.get(words.REG_IRQ_ENABLE, 0))

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset(self, apb=False, clk=False):
        """Assert apb_rst_n, rst_n or both between operations.

        apb_rst_n is released at once. rst_n holds the clk side until
        release_clk().
        """
        if clk:
            self.active = Config.from_registers({})
            self.pending_new = False
            self.epoch = 0
            self.since_activation = None
            self.symbol = None
            self.group = None
            self.disarm()
            self.clk_up = False
        if apb:
            self.registers = {}
            self.committed = Config.from_registers({})
            if self.clk_up:
                self.pending = self.committed
                self.pending_new = True

    def release_clk(self):
        """End rst_n. The committed image is copied again and sets nothing."""
        if not self.clk_up:
            self.clk_up = True
            self.pending = self.committed
            self.pending_new = True

    # ------------------------------------------------------------------------
    # Sample ingest
    # ------------------------------------------------------------------------

    def activate(self):
        self.active = self.pending
        self.pending_new = False
        self.epoch ^= 1
        self.since_activation = 0
        self.activations.append((self.count, self.epoch))
        for error in self.active.rule_errors():
            self.hazards.append("symbol %d activates a configuration with %s"
                                % (self.count, error))

    def beat(self, beat):
        if not self.clk_up:
            raise ValueError("a beat is sent during rst_n, when smp_ready is low")
        if beat.first:
            if self.symbol is not None and not self.symbol["complete"]:
                self.disarm()
            if self.since_activation is not None:
                self.since_activation += 1
            if (beat.symbol == 0 and self.pending_new
                    and (self.since_activation is None or self.since_activation >= 4)):
                self.activate()
            cfg = self.active
            self.group = None
            self.symbol = {"cfg": cfg, "epoch": self.epoch, "index": beat.symbol,
                           "count": self.count, "prach": {}, "pucch": {}, "pucch_groups": 0,
                           "complete": False}
            self.count += 1
            if not cfg.enable:
                self.symbol["complete"] = True
                self.disarm()
                return
        elif self.symbol is None or self.symbol["complete"]:
            return

        if beat.occasion != 3:
            if self.group is None:
                size = PRACH_SIZE if beat.occasion < 2 else PUCCH_SIZE
                self.group = {"occasion": beat.occasion, "size": size, "samples": []}
            self.group["samples"].append([beat.stream(s) for s in range(words.STREAMS)])
            if len(self.group["samples"]) == self.group["size"]:
                self.store_group(self.group)
                self.group = None
        if beat.last:
            self.group = None
            self.symbol["complete"] = True
            self.correlate(self.symbol)
            self.symbols_done.append(self.symbol["count"])

    def store_group(self, group):
        samples = np.array(group["samples"], dtype=np.int64)     # [k, stream, iq]
        y = (samples[:, :, 0].T.copy(), samples[:, :, 1].T.copy())
        if group["occasion"] < 2:
            self.symbol["prach"][group["occasion"]] = y
            return
        enabled = self.symbol["cfg"].enabled_slots()
        n = self.symbol["pucch_groups"]
        self.symbol["pucch_groups"] += 1
        if n < len(enabled):
            self.symbol["pucch"][enabled[n]] = y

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
            if position != 0 and not self.prach_armed[o]:
                continue
            if o not in symbol["prach"]:
                self.prach_armed[o] = False
                continue
            self.prach_armed[o] = True
            y_i, y_q = symbol["prach"][o]
            root_metrics = []
            for r in range(cfg.roots):
                x_i, x_q = self.sequence(cfg.root_base[r], PRACH_SIZE)
                c_i, c_q = prach_sums(y_i, y_q, x_i, x_q, position, cfg.rotation[o])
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
                self.prach_spine.append({"count": symbol["count"], "occasion": o,
                                         "symbol": l, "epoch": epoch, "metrics": root_metrics})
                self.reports.extend(decide_prach(cfg, o, l, root_metrics, self.decisions))

        # PUCCH PRB slots
        for s in cfg.enabled_slots():
            slot = cfg.slots[s]
            position = slot.position(l)
            if position is None:
                continue
            if position != 0 and not self.pucch_armed[s]:
                continue
            if s not in symbol["pucch"]:
                self.pucch_armed[s] = False
                continue
            self.pucch_armed[s] = True
            last = position == slot.length - 1
            y_i, y_q = symbol["pucch"][s]
            x_i, x_q = self.sequence(slot.base, PUCCH_SIZE)
            c_i, c_q = pucch_sums(y_i, y_q, x_i, x_q, cfg.hop[l] % PUCCH_SIZE)
            previous = self.pucch_previous.get(s) if position else None
            energy, cross_r, cross_i = combine(c_i, c_q, previous)
            self.pucch_previous[s] = (c_i, c_q)

            energy = per_partition(energy)
            if slot.format1 and position % 2 == 1:
                real, imag = rotate_cover(per_partition(cross_r), per_partition(cross_i),
                                          slot.cover[position // 2])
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

def run(beats, ops, lanes=LANES):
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


def check_case(folder, lanes=LANES):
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
    parser.add_argument("--lanes", type=int, default=LANES,
                        help="LANES of the partition, 4 to 9 (default %d)" % LANES)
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
