#!/usr/bin/env python3
# ============================================================================
# gen_floor_cases.py: bench cases of the PRACH floor
# ============================================================================
"""Write the PRACH floor cases into tests/cases/floor.

The cases use the stimulus builder of tests/gen_cases.py and the
bit-accurate model as the reference, and have the formats of tests/cases.
A tuned user is scaled until its zone peak lies just under a chosen spine
sum, and steps of single I or Q samples of its last preamble symbol then
move the peak onto that sum exactly, so a case can put a peak at a floor,
one below it or one above it.
"""

import argparse
import os
import sys
import textwrap
from dataclasses import dataclass, field, replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from gen_cases import (PRACH_SIZE, PUCCH_SIZE, STREAMS, Case, PrachUser,   # noqa: E402
                       PrbPlan, PucchUser, SlotPlan, activations, bank_values,
                       base_sequence, zadoff_chu)
from model import words                                                   # noqa: E402
from model.prd_model import (LANES, combine, despread, per_partition,  # noqa: E402
                             prach_sums, rotate_samples, run, zone_peaks)
from model.tables import (SEGMENT_STARTS, TW139_COS, TW139_SIN, saturate,  # noqa: E402
                          wrap)

CASES_DIR = os.path.join(ROOT, "tests", "cases", "floor")
FLOOR_STEP = 1 << 12

ROOT_A, ROOT_B = 25, 71
SEGMENTS = list(SEGMENT_STARTS[:-1])
SEGMENT_OF = np.searchsorted(SEGMENT_STARTS, np.arange(PRACH_SIZE), side="right") - 1

# A step of one I or Q sample by 1 moves a stored sum C only one time in 32,
# because C keeps the bits above 5 of a 35-sample sum, so larger steps are
# offered as well.
STEP_SIZES = [1, 2, 4, 8, 16, 24, 32, 40, 48]


# ============================================================================
# Plans
# ============================================================================

@dataclass
class FloorPlan(SlotPlan):
    prach_min: int = 0
    tuned: dict = field(default_factory=dict)    # user index -> spine sum of its zone peak

    def registers(self):
        return super().registers() + [(words.REG_PRACH_MIN, self.prach_min)]


def quantize(y):
    i_part = np.clip(np.round(y.real), -512, 511)
    q_part = np.clip(np.round(y.imag), -512, 511)
    return i_part + 1j * q_part


def shift_cells(y_i, y_q, x_i, x_q, position, constant, shift):
    """Stored sums C at one shift, shape (..., 4 segments), as prach_sums."""
    r_i, r_q = rotate_samples(y_i, y_q, position, constant)
    z_i, z_q = despread(r_i, r_q, x_i, x_q)
    index = (np.arange(PRACH_SIZE) * shift) % PRACH_SIZE
    w_c, w_s = TW139_COS[index], TW139_SIN[index]
    p_i = (z_i * w_c - z_q * w_s) >> 9
    p_q = (z_i * w_s + z_q * w_c) >> 9
    s_i = np.add.reduceat(p_i, SEGMENTS, axis=-1)
    s_q = np.add.reduceat(p_q, SEGMENTS, axis=-1)
    return saturate(s_i >> 5, 12), saturate(s_q >> 5, 12)


def floor_passes(prach_min, metric):
    return prach_min == 0 or metric >= prach_min * FLOOR_STEP


# ============================================================================
# Case builder
# ============================================================================

class FloorCase(Case):
    def __init__(self, name, seed, summary):
        super().__init__(name, seed, summary)
        self.tunes = []           # (count of the last symbol, occasion, root, zone, metric)

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def configure(self, plan, loads=(), check_id=False):
        super().configure(plan, loads, check_id)
        commit = self.ops.pop()
        self.op(words.OP_READ, words.REG_PRACH_MIN, plan.prach_min)
        self.ops.append(commit)

    def set_floor(self, value):
        """Write PRACH_MIN alone and commit it."""
        self.op(words.OP_WRITE, words.REG_PRACH_MIN, value)
        self.op(words.OP_READ, words.REG_PRACH_MIN, value & 0xFFFF)
        self.op(words.OP_COMMIT, words.REG_COMMIT, 1)

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    def user_signals(self, plan):
        """[(user, {(occasion, symbol): samples of unit amplitude})]"""
        k = np.arange(PRACH_SIZE)
        result = []
        for user in plan.prach_users:
            phi = self.phases(user, plan.length)
            values = self.sequences[plan.roots[user.root]].advanced(user.zone * plan.ncs)
            offset = plan.offsets[user.occasion]
            signal = {}
            for p in range(plan.length):
                one = (values * np.exp(-2j * np.pi * k * user.advance / PRACH_SIZE)
                       * np.exp(2j * np.pi * 9 * (offset + k) * p / 128))
                signal[(user.occasion, user.first + p)] = (one[None, :]
                                                           * np.exp(1j * phi[:, p])[:, None])
            if user.report:
                self.expected.append((words.REPORT_PRACH, user.occasion,
                                      user.first + plan.length - 1,
                                      user.root * plan.zones + user.zone, user.advance))
            result.append((user, signal))
        return result

    def add_slot(self, plan, before=None):
        """Build, tune and send one slot; returns the count of its first symbol."""
        first = self.symbols
        users = self.user_signals(plan)
        pucch = self.pucch_signals(plan)

        groups = {}
        for l in range(plan.symbols):
            sigma = plan.quiet.get(l, plan.noise)
            occasions, slots = plan.sent_groups(l)
            items = []
            for o in occasions:
                y = self.noise(sigma, PRACH_SIZE)
                for index, (user, signal) in enumerate(users):
                    if (o, l) in signal and index not in plan.tuned:
                        y = y + user.amplitude * signal[(o, l)]
                items.append([o, y])
            for s in slots:
                items.append([2, self.noise(sigma, PUCCH_SIZE) + pucch.get((s, l), 0)])
            groups[l] = items

        for index, target in sorted(plan.tuned.items()):
            self.tune(plan, first, groups, users[index], target)

        for l in range(plan.symbols):
            if before and l in before:
                before[l]()
            self.send(plan, l, [(o, y) for o, y in groups[l]])
            self.symbols += 1
        return first

    def send(self, plan, symbol, groups):
        if groups:
            super().send(plan, symbol, groups)
            return
        beat = self.junk(3, symbol)
        beat.first = beat.last = 1
        self.beats.append(beat)

    # ------------------------------------------------------------------------
    # Tuning of a zone peak
    # ------------------------------------------------------------------------

    def bank(self, base):
        pairs = bank_values(self.sequences[base].values)
        return (np.array([p[0] for p in pairs], dtype=np.int64),
                np.array([p[1] for p in pairs], dtype=np.int64))

    def zone_metric(self, plan, occasion, x, samples, zone):
        """(shift, spine sum) of a zone's peak over the preamble's samples."""
        constant = plan.constants()[occasion]
        previous = None
        running = None
        for p, y in enumerate(samples):
            y_i, y_q = y.real.astype(np.int64), y.imag.astype(np.int64)
            c_i, c_q = prach_sums(y_i, y_q, x[0], x[1], p, constant)
            energy, cross, _ = combine(c_i, c_q, previous if p else None)
            previous = (c_i, c_q)
            total = per_partition((energy + cross).sum(axis=2))
            running = total if p == 0 else wrap(running + total, 32)
        metrics = [int(v) for v in running.sum(axis=0)]
        for z, v, d, m in zone_peaks(metrics, plan.ncs, plan.zones):
            if z == zone:
                return v, m
        return None, None

    def tune(self, plan, first, groups, user_signal, target):
        user, signal = user_signal
        o = user.occasion
        symbols = [user.first + p for p in range(plan.length)]
        items = [next(item for item in groups[l] if item[0] == o) for l in symbols]
        rest = [item[1] for item in items]
        x = self.bank(plan.roots[user.root])
        shift = (user.advance - user.zone * plan.ncs) % PRACH_SIZE
        constant = plan.constants()[o]

        def build(amplitude):
            return [quantize(rest[p] + amplitude * signal[(o, l)]) for p, l in enumerate(symbols)]

        def metric(samples):
            v, m = self.zone_metric(plan, o, x, samples, user.zone)
            if v != shift:
                raise SystemExit("%s: tuned user of zone %d peaks at shift %s, not %d"
                                 % (self.name, user.zone, v, shift))
            return m

        # largest amplitude whose peak stays at or below the target
        low, high = 0.0, user.amplitude
        while metric(build(high)) <= target:
            low, high = high, 2 * high
            if high > 1e5:
                raise SystemExit("%s: no amplitude reaches %d" % (self.name, target))
        for _ in range(40):
            middle = (low + high) / 2
            if metric(build(middle)) <= target:
                low = middle
            else:
                high = middle
        samples = build(low)

        # steps of single samples of the last symbol, at most two a round
        last = len(samples) - 1
        previous = None
        if last > 0:
            y = samples[last - 1]
            previous = shift_cells(y.real.astype(np.int64), y.imag.astype(np.int64),
                                   x[0], x[1], last - 1, constant, shift)
        y = samples[last]
        full = prach_sums(y.real.astype(np.int64), y.imag.astype(np.int64), x[0], x[1], last,
                          constant)
        one = shift_cells(y.real.astype(np.int64), y.imag.astype(np.int64), x[0], x[1], last,
                          constant, shift)
        if not (np.array_equal(full[0][:, shift, :], one[0])
                and np.array_equal(full[1][:, shift, :], one[1])):
            raise SystemExit("%s: the sums at shift %d differ from the model's" % (self.name, shift))
        steps = np.random.RandomState(target & 0xFFFF)
        for _ in range(200):
            gap = target - metric(samples)
            if gap == 0:
                break
            moves = self.moves(samples[last], x, last, constant, shift, previous)
            chosen = self.choose(moves, gap, steps)
            if not chosen:
                raise SystemExit("%s: no step moves zone %d towards %d (gap %d)"
                                 % (self.name, user.zone, target, gap))
            y = samples[last].copy()
            for _, s, k, part, step, _ in chosen:
                if part == 0:
                    y[s, k] += step
                else:
                    y[s, k] += 1j * step
            samples[last] = y
        else:
            raise SystemExit("%s: zone %d not tuned to %d" % (self.name, user.zone, target))

        for item, y in zip(items, samples):
            item[1] = y
        self.tunes.append((first + symbols[-1], o, user.root, user.zone, target))

    @staticmethod
    def moves(y, x, position, constant, shift, previous):
        """[(change of the peak, stream, k, part, step, cell)] of the steps of one sample."""
        y_i, y_q = y.real.astype(np.int64), y.imag.astype(np.int64)
        c_i, c_q = shift_cells(y_i, y_q, x[0], x[1], position, constant, shift)

        def value(a_i, a_q, s, g):
            v = a_i * a_i + a_q * a_q
            if previous is not None:
                v = v + a_i * previous[0][s, g] + a_q * previous[1][s, g]
            return v

        sizes = np.array(STEP_SIZES + [-t for t in STEP_SIZES])
        k = np.repeat(np.arange(PRACH_SIZE), 2 * len(sizes))
        part = np.tile(np.repeat([0, 1], len(sizes)), PRACH_SIZE)
        step = np.tile(np.concatenate([sizes, sizes]), PRACH_SIZE)
        g = SEGMENT_OF[k]
        rows = np.arange(len(k))
        result = []
        for s in range(STREAMS):
            t_i = np.repeat(y_i[s][None, :], len(k), axis=0)
            t_q = np.repeat(y_q[s][None, :], len(k), axis=0)
            t_i[rows, k] += np.where(part == 0, step, 0)
            t_q[rows, k] += np.where(part == 1, step, 0)
            inside = ((t_i[rows, k] >= -512) & (t_i[rows, k] <= 511)
                      & (t_q[rows, k] >= -512) & (t_q[rows, k] <= 511))
            n_i, n_q = shift_cells(t_i, t_q, x[0], x[1], position, constant, shift)
            new = value(n_i[rows, g], n_q[rows, g], s, g)
            old = value(c_i[s, g], c_q[s, g], s, g)
            change = new - old
            for r in np.nonzero(inside & (change != 0))[0]:
                result.append((int(change[r]), s, int(k[r]), int(part[r]), int(step[r]),
                               (s, int(g[r]))))
        return result

    @staticmethod
    def choose(moves, gap, rng):
        """One or two steps in different cells whose change comes closest to
        the gap. A random step is taken where none brings the peak closer."""
        if not moves:
            return []
        change = np.array([m[0] for m in moves], dtype=np.int64)
        cell = np.array([m[5][0] * 4 + m[5][1] for m in moves])
        order = np.argsort(change, kind="stable")
        ranked = change[order]
        best = int(np.argmin(np.abs(gap - change)))
        chosen, residual = [moves[best]], abs(gap - int(change[best]))
        place = np.searchsorted(ranked, gap - change)
        for offset in (-1, 0):
            other = order[np.clip(place + offset, 0, len(order) - 1)]
            left = np.abs(gap - change - change[other])
            left[cell[other] == cell] = np.iinfo(np.int64).max
            i = int(np.argmin(left))
            if left[i] < residual:
                chosen, residual = [moves[i], moves[int(other[i])]], int(left[i])
        if residual < abs(gap):
            return chosen
        return [moves[rng.randint(len(moves))]]

    # ------------------------------------------------------------------------
    # Expected results
    # ------------------------------------------------------------------------

    def solve(self):
        """Add the release 1.1 detections of the noise-only occasions that run
        with the floor at 0, then solve as every case does."""
        counts = getattr(self, "reported_noise", [])
        if counts:
            detector = run(self.beats, self.ops, LANES)
            found = 0
            for count in counts:
                batch = next(b for b in detector.prach_spine if b["count"] == count)
                ncs, zones = self.zone_rule(count)
                for r, metrics in enumerate(batch["metrics"]):
                    for z, v, d, m in zone_peaks(metrics, ncs, zones):
                        if self.relative(batch, m, count):
                            self.expected.append((words.REPORT_PRACH, batch["occasion"],
                                                  batch["symbol"], r * zones + z, d))
                            found += 1
            if not found:
                raise SystemExit("%s: the noise-only occasions at floor 0 give no report"
                                 % self.name)
        super().solve()

    def write(self, folder):
        super().write(folder)
        with open(os.path.join(folder, "README.rst"), "w") as handle:
            handle.write(CASE_README % (self.name, "=" * len(self.name), self.name))

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def check_tunes(self, detector):
        for count, occasion, root, zone, target in self.tunes:
            batch = next((b for b in detector.prach_spine
                          if b["count"] == count and b["occasion"] == occasion), None)
            if batch is None:
                return "no PRACH batch at symbol %d" % count
            peaks = [p for p in zone_peaks(batch["metrics"][root], *self.zone_rule(count))
                     if p[0] == zone]
            if not peaks or peaks[0][3] != target:
                return ("zone %d of symbol %d peaks at %s, tuned to %d"
                        % (zone, count, peaks[0][3] if peaks else None, target))
            if not self.relative(batch, peaks[0][3], count):
                return "zone %d of symbol %d misses the relative rule" % (zone, count)
        return None

    def relative(self, batch, metric, count):
        total = sum(sum(m) for m in batch["metrics"])
        return 16 * PRACH_SIZE * len(batch["metrics"]) * metric > self.threshold(count) * total


def slot_rules(case, slots):
    """Give the case the zone rule and threshold of the slot holding each symbol."""
    def plan_of(count):
        return [plan for start, plan in slots if start <= count][-1]
    case.zone_rule = lambda count: (plan_of(count).ncs, plan_of(count).zones)
    case.threshold = lambda count: plan_of(count).prach_thr


def noise_removed(case, counts, occasion=0):
    """Each noise-only occasion has a zone that meets the relative rule."""
    def check(detector):
        for count in counts:
            batch = next((b for b in detector.prach_spine
                          if b["count"] == count and b["occasion"] == occasion), None)
            if batch is None:
                return "no PRACH batch at symbol %d" % count
            passing = [m for metrics in batch["metrics"]
                       for _, _, _, m in zone_peaks(metrics, *case.zone_rule(count))
                       if case.relative(batch, m, count)]
            if not passing:
                return "noise-only symbol %d has no zone that meets the relative rule" % count
            case.noise_peaks.append((count, len(passing), max(passing)))
        return None
    return check


# ============================================================================
# Cases
# ============================================================================

def case_edge():
    case = FloorCase("edge", 5005, "peaks of both roots one below, at and one above the "
                     "floor 0x05A5 x 2^12 with the relative rule met, and a weak root 1 user "
                     "beside a strong root 0 user in one occasion")
    floor = 0x05A5
    at = floor * FLOOR_STEP
    loads = [(0, zadoff_chu(ROOT_A)), (35, zadoff_chu(ROOT_B))]
    slot = FloorPlan(occasions=1, two_roots=True, start=0, length=1, ncs=13, zones=5,
                     roots=(0, 35), offsets=(211, 0), prach_thr=32, noise=3.0, symbols=7,
                     prach_min=floor)
    slot.prach_users = [
        PrachUser(0, 0, 1, 3, 300.0, 0, report=False),
        PrachUser(0, 0, 2, 5, 300.0, 1),
        PrachUser(0, 0, 3, 0, 300.0, 2),
        PrachUser(0, 1, 0, 7, 300.0, 3, report=False),
        PrachUser(0, 1, 4, 2, 300.0, 4),
        PrachUser(0, 1, 2, 11, 300.0, 5),
        PrachUser(0, 0, 1, 9, 500.0, 6),
        PrachUser(0, 1, 3, 4, 150.0, 6, report=False),
    ]
    slot.tuned = {0: at - 1, 1: at, 2: at + 1, 3: at - 1, 4: at, 5: at + 1}
    case.configure(slot, loads, check_id=True)
    slot_rules(case, [(0, slot)])
    case.add_slot(slot)
    case.checks.append(case.check_tunes)
    case.checks.append(weak_beside_strong(case, 6, 1, 3, floor))
    return case


def weak_beside_strong(case, count, root, zone, floor):
    """The weak user meets the relative rule and lies under the floor."""
    def check(detector):
        batch = next(b for b in detector.prach_spine if b["count"] == count)
        peaks = [p for p in zone_peaks(batch["metrics"][root], *case.zone_rule(count))
                 if p[0] == zone]
        if not peaks:
            return "no peak in zone %d of root %d at symbol %d" % (zone, root, count)
        m = peaks[0][3]
        if not case.relative(batch, m, count) or floor_passes(floor, m):
            return "weak user of symbol %d at %d is no floor case" % (count, m)
        return None
    return check


def case_max():
    case = FloorCase("max", 6006, "floor 0xFFFF: length-14 preambles whose peaks lie at "
                     "0xFFFF x 2^12, one below it and at 2^28 + 0x123456 (bit 28 set, bits 27 "
                     "to 12 under the floor), PUCCH format 0 and a DTX format 1 resource beside "
                     "them")
    floor = 0xFFFF
    at = floor * FLOOR_STEP
    loads = [(0, zadoff_chu(ROOT_A)), (70, base_sequence(0)), (73, base_sequence(1))]
    targets = [(2, 4, at, True), (5, 9, at - 1, False), (7, 1, (1 << 28) + 0x123456, True)]
    slots = []
    for n, (zone, advance, target, report) in enumerate(targets):
        slot = FloorPlan(occasions=1, start=0, length=14, ncs=13, zones=10, roots=(0, 0),
                         offsets=(-640, 0), prach_thr=64, pucch0_thr=64, pucch1_thr=48,
                         hop=(0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5), noise=3.0,
                         symbols=14, prach_min=floor)
        slot.prbs = (PrbPlan(False, 3, False, 0, 2, 70),
                     PrbPlan(True, 5, False, 2, 4, 73, cover=1), None, None)
        slot.prach_users = [PrachUser(0, 0, zone, advance, 900.0, 0, drift=0.0, phase=0.3 * n,
                                      report=report)]
        slot.pucch_users = [PucchUser(0, 60.0, j=1)]
        slot.dtx = (1,)
        slot.tuned = {0: target}
        case.configure(slot, loads if n == 0 else (), check_id=n == 0)
        slots.append((case.symbols, slot))
        slot_rules(case, slots)
        case.add_slot(slot)
    case.checks.append(case.check_tunes)
    return case


def case_noise():
    case = FloorCase("noise", 7007, "noise-only occasions at a very low level, whose small "
                     "peaks meet the relative rule, all removed by the floor 1 beside a user "
                     "above it, then the same occasions with the floor at 0 reported as in "
                     "release 1.1")
    loads = [(0, zadoff_chu(ROOT_A))]
    quiet = FloorPlan(occasions=1, start=0, length=1, ncs=13, zones=10, roots=(0, 0),
                      offsets=(-95, 0), prach_thr=19, noise=1.5, symbols=5, prach_min=1)
    quiet.prach_users = [PrachUser(0, 0, 6, 8, 40.0, 4)]
    case.configure(quiet, loads, check_id=True)
    slots = [(case.symbols, quiet)]
    slot_rules(case, slots)
    first = case.add_slot(quiet)

    open_slot = replace(quiet, prach_min=0, symbols=4, prach_users=[])
    case.set_floor(0)
    slots.append((case.symbols, open_slot))
    second = case.add_slot(open_slot)
    case.noise_peaks = []
    case.checks.append(noise_removed(case, [first + l for l in range(4)]))
    case.checks.append(activations([(0, 1), (5, 0)]))
    case.reported_noise = [second + l for l in range(4)]
    return case


def case_commit():
    case = FloorCase("commit", 8008, "PRACH_MIN raised to 0x0100 by COMMIT in mid-slot and "
                     "lowered to 0 in the next, each active from the next slot start, with the "
                     "old epoch's preambles decided with the old floor, the last of each slot "
                     "after the new epoch has started")
    loads = [(0, zadoff_chu(ROOT_A))]
    high = 0x0100
    groups = {l: ([0] if l in (0, 1, 5, 13) else [], []) for l in range(14)}

    open_slot = FloorPlan(occasions=1, start=0, length=1, ncs=13, zones=10, roots=(0, 0),
                          offsets=(333, 0), prach_thr=32, noise=6.0, symbols=14,
                          prach_min=0, groups=groups)
    open_slot.prach_users = [PrachUser(0, 0, 1, 2, 100.0, 0), PrachUser(0, 0, 4, 6, 300.0, 1),
                             PrachUser(0, 0, 6, 0, 100.0, 5), PrachUser(0, 0, 2, 10, 100.0, 13)]
    case.configure(open_slot, loads, check_id=True)
    slots = [(case.symbols, open_slot)]
    slot_rules(case, slots)
    case.add_slot(open_slot, before={5: lambda: case.set_floor(high)})

    closed = replace(open_slot, prach_min=high)
    closed.prach_users = [PrachUser(0, 0, 3, 1, 100.0, 0, report=False),
                          PrachUser(0, 0, 8, 4, 300.0, 0),
                          PrachUser(0, 0, 5, 7, 100.0, 1, report=False),
                          PrachUser(0, 0, 0, 3, 100.0, 5, report=False),
                          PrachUser(0, 0, 7, 12, 100.0, 13, report=False)]
    slots.append((case.symbols, closed))
    case.add_slot(closed, before={5: lambda: case.set_floor(0)})

    reopened = replace(open_slot, symbols=2, groups={})
    reopened.prach_users = [PrachUser(0, 0, 9, 5, 100.0, 0), PrachUser(0, 0, 1, 8, 100.0, 1)]
    slots.append((case.symbols, reopened))
    case.add_slot(reopened)
    case.checks.append(activations([(0, 1), (14, 0), (28, 1)]))
    case.checks.append(between_floors(case, high))
    return case


def between_floors(case, high):
    """Every 100-amplitude peak meets the relative rule and lies under the high floor."""
    def check(detector):
        for entry in detector.decisions:
            if entry["kind"] != words.REPORT_PRACH or not entry["relative"]:
                continue
            m = entry["metric"]
            if FLOOR_STEP * 0x40 < m < FLOOR_STEP * high:
                continue
            if m >= FLOOR_STEP * 2 * high:
                continue
            return "peak %d of symbol %d is too close to a floor" % (m, entry["symbol"])
        return None
    return check


def case_slot(variant):
    """The cases of the slot-start bench. Slot R activates the floor 0x0040
    and holds four one-beat symbols. COMMIT of 0x0200 comes before the first
    symbol of slot A (new) or before its second (old)."""
    old = variant == "old"
    case = FloorCase("slot_" + variant, 9009, "PRACH_MIN raised from 0x0040 to 0x0200 by a "
                     "COMMIT %s the first symbol of slot A, so that the floor changes at slot "
                     "%s. The slot-start bench moves that COMMIT across the symbol's first beat"
                     % ("after" if old else "before", "B" if old else "A"))
    loads = [(0, zadoff_chu(ROOT_A))]
    low, high = 0x0040, 0x0200
    markers = {l: ([], []) for l in range(4)}
    groups = dict(markers)
    groups[0] = ([0], [])
    plan = FloorPlan(occasions=1, start=0, length=1, ncs=13, zones=10, roots=(0, 0),
                     offsets=(57, 0), prach_thr=32, noise=5.0, symbols=4, prach_min=low,
                     groups=markers)
    case.configure(plan, loads, check_id=True)
    slots = [(case.symbols, plan)]
    slot_rules(case, slots)
    case.add_slot(plan)

    commit = {1 if old else 0: lambda: case.set_floor(high)}
    slot_a = replace(plan, prach_min=high, groups=groups)
    slot_a.prach_users = [PrachUser(0, 0, 2, 3, 150.0, 0, report=old),
                          PrachUser(0, 0, 7, 1, 400.0, 0)]
    slots.append((case.symbols, slot_a))
    case.add_slot(slot_a, before=commit)

    slot_b = replace(slot_a)
    slot_b.prach_users = [PrachUser(0, 0, 4, 6, 150.0, 0, report=False),
                          PrachUser(0, 0, 8, 0, 400.0, 0)]
    slots.append((case.symbols, slot_b))
    case.add_slot(slot_b)
    case.checks.append(activations([(0, 1), (8, 0)] if old else [(0, 1), (4, 0)]))
    case.checks.append(between_slot_floors(low, high))
    return case


def between_slot_floors(low, high):
    def check(detector):
        for entry in detector.decisions:
            if entry["kind"] != words.REPORT_PRACH or not entry["relative"]:
                continue
            m = entry["metric"]
            if 2 * low * FLOOR_STEP < m < high * FLOOR_STEP // 2 or m > 2 * high * FLOOR_STEP:
                continue
            return "peak %d of symbol %d is too close to a floor" % (m, entry["symbol"])
        return None
    return check


def case_sweep():
    case = FloorCase("sweep", 1212, "reset sweep traffic: floor 0x0100 with peaks at exactly "
                     "0x0100 x 2^12 and 0x00FF x 2^12 - 1, so that 0x00FF and 0x0100 are the "
                     "only floors that give its reports")
    loads = [(0, zadoff_chu(ROOT_A))]
    plan = FloorPlan(occasions=1, start=0, length=1, ncs=13, zones=10, roots=(0, 0),
                     offsets=(-411, 0), prach_thr=32, noise=3.0, symbols=4, prach_min=0x0100)
    plan.prach_users = [PrachUser(0, 0, 3, 2, 170.0, 0),
                        PrachUser(0, 0, 6, 5, 170.0, 1, report=False),
                        PrachUser(0, 0, 8, 9, 400.0, 2),
                        PrachUser(0, 0, 1, 4, 300.0, 3)]
    plan.tuned = {0: 0x0100 * FLOOR_STEP, 1: 0x00FF * FLOOR_STEP - 1}
    case.configure(plan, loads, check_id=True)
    slot_rules(case, [(0, plan)])
    case.add_slot(plan)
    case.checks.append(case.check_tunes)
    return case


CASES = {"edge": case_edge, "max": case_max, "noise": case_noise, "commit": case_commit,
         "slot_new": lambda: case_slot("new"), "slot_old": lambda: case_slot("old"),
         "sweep": case_sweep}


# ============================================================================
# Main
# ============================================================================

CASE_README = """\
Case %s
=====%s

The files of this folder are generated by ``tests/gen_floor_cases.py`` from
the bit-accurate model. Do not edit them by hand, and regenerate them from
the repository root with ``python3 tests/gen_floor_cases.py %s``.
"""

README_HEAD = """\
=================
PRACH floor cases
=================

The cases in this folder are generated by ``tests/gen_floor_cases.py`` from
the bit-accurate model in ``model/``, with the stimulus builder of
``tests/gen_cases.py``. Do not edit them by hand. Regenerate them from the
repository root with::

    python3 tests/gen_floor_cases.py

and check a case against the model with::

    python3 -m model.prd_model tests/cases/floor/edge

The files have the formats of the cases in ``tests/cases``, whose note gives
them. Every case writes ``PRACH_MIN`` with its other configuration registers
and reads it back before each ``COMMIT``. A tuned peak lies exactly at the
spine sum that its case names. The ``slot_new`` and ``slot_old`` cases hold
the same beats and differ only in the symbol before which ``COMMIT`` is
done. The slot-start bench in ``tests/slot_floor`` and the reset sweep read
them from this folder as well.

The testbench finds the cases with ``+cases=cases/floor``, a path from
``tests/``. The floor runs are listed in the table below, with ``CASES``
standing for that plusarg.

==============  ==========================================================
Run             Plusargs
==============  ==========================================================
edge            ``+test=burst +case=edge CASES``
max             ``+test=burst +case=max CASES``
noise           ``+test=burst +case=noise CASES``
commit          ``+test=burst +case=commit CASES``
commit_config   ``+test=config +case=commit +pace=1200 CASES``
slot_new        ``+test=burst +case=slot_new CASES``
slot_old        ``+test=burst +case=slot_old CASES``
sweep_resets    ``+test=resets +case=sweep CASES``
==============  ==========================================================

The cases are listed in the table below.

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
    parser = argparse.ArgumentParser(description="Write the PRACH floor cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the cases")
    args = parser.parse_args(argv)

    built = []
    for name in args.cases or list(CASES):
        case = CASES[name]()
        case.solve()
        case.write(os.path.join(args.out, name))
        built.append(case)
        print("%-8s %3d symbols %6d beats %4d ops %3d reports"
              % (name, case.symbols, len(case.beats), len(case.ops), len(case.detector.reports)))
        for count, occasion, root, zone, target in case.tunes:
            print("         symbol %2d root %d zone %d peak 0x%09x" % (count, root, zone, target))
        for count, passing, largest in getattr(case, "noise_peaks", []):
            print("         noise-only symbol %2d: %d zones meet the relative rule, largest peak %d"
                  % (count, passing, largest))
    if not args.cases:
        with open(os.path.join(args.out, "README.rst"), "w") as handle:
            handle.write(readme(built))
    return 0


if __name__ == "__main__":
    sys.exit(main())
