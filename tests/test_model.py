#!/usr/bin/env python3
# ============================================================================
# test_model.py: checks of the bit-accurate model and case files
# ============================================================================
"""Tests of the model. Run with pytest, or as a script where pytest is absent."""

import contextlib
import io
import os
import re
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from model import tables, words                                   # noqa: E402
from model.prd_model import (LANES, Detector, check_case, local_maxima,  # noqa: E402
                             main, prach_sums, pucch_sums, rotate_cover, run, zone_of,
                             zone_peaks)

K139 = np.arange(139)
K12 = np.arange(12)
CASES = os.path.join(ROOT, "tests", "cases")


# ============================================================================
# Stimulus helpers
# ============================================================================

def zc_bank(root, advance=0):
    """DFT of a root (advanced by some samples) and the bank samples of the root."""
    n = K139
    time = np.exp(-1j * np.pi * root * n * (n + 1) / 139)
    values = np.fft.fft(time)
    scale = max(np.abs(values.real).max(), np.abs(values.imag).max())
    bank = [(int(round(127 * v.real / scale)), int(round(127 * v.imag / scale))) for v in values]
    return np.fft.fft(np.roll(time, -advance)) / scale, bank


def qpsk_bank():
    phases = np.array([-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3])
    values = np.exp(1j * np.pi * phases / 4)
    return values, [(int(np.sign(v.real)) * 127, int(np.sign(v.imag)) * 127) for v in values]


def bank_ops(base, samples):
    ops = [words.ApbOp(0, words.OP_WRITE, words.REG_BANK_ADDR, base)]
    for word in words.sequence_words(samples):
        ops.append(words.ApbOp(0, words.OP_WRITE, words.REG_BANK_LO, word & 0xFFFFFFFF))
        ops.append(words.ApbOp(0, words.OP_WRITE, words.REG_BANK_HI, word >> 32))
    return ops


def config_ops(registers, symbol=0):
    ops = [words.ApbOp(symbol, words.OP_WRITE, a, v) for a, v in registers]
    ops.append(words.ApbOp(symbol, words.OP_WRITE, words.REG_CTRL, 1))
    ops.append(words.ApbOp(symbol, words.OP_COMMIT, words.REG_COMMIT, 1))
    return ops


def beats_of(symbol, groups, last=True):
    """groups: list of (occasion, complex samples [stream, k])."""
    beats = []
    for occasion, y in groups:
        i_part = np.clip(np.round(y.real), -512, 511).astype(int)
        q_part = np.clip(np.round(y.imag), -512, 511).astype(int)
        for k in range(y.shape[1]):
            data = words.pack_data([(i_part[s, k], q_part[s, k]) for s in range(8)])
            beats.append(words.Beat(0, occasion, symbol, data))
    beats[0].first = 1
    beats[-1].last = int(last)
    return beats


def marker(symbol):
    """A one-beat symbol that carries no group."""
    return words.Beat(1, 3, symbol, 0, 1)


def preamble(values, delay, position, offset=0, phase=None):
    """One preamble symbol as received, with the drift of an occasion at offset."""
    y = (150 * values * np.exp(-2j * np.pi * K139 * delay / 139)
         * np.exp(2j * np.pi * 9 * (offset + K139) * position / 128))
    if phase is None:
        phase = np.exp(1j * np.linspace(0.3, 2.9, 8))[:, None]
    return y[None, :] * phase


def spine_pucch(detector, slot):
    """E, R and I of the last PUCCH batch of a PRB slot, summed over partitions."""
    totals = None
    for stream in detector.metrics:
        starts = [n for n, (_, data) in enumerate(stream)
                  if (n == 0 or stream[n - 1][0]) and data >> 30 == words.KIND_PUCCH
                  and (data >> 27) & 3 == slot]
        batch = [tables.to_signed(d, 32) for _, d in stream[starts[-1] + 1:starts[-1] + 37]]
        values = np.array(batch, dtype=object).reshape(12, 3)
        totals = values if totals is None else totals + values
    return totals[:, 0], totals[:, 1], totals[:, 2]


# ============================================================================
# Tables and words
# ============================================================================

def test_rotation_table():
    assert (tables.ROT_COS[0], tables.ROT_SIN[0]) == (512, 0)
    assert (tables.ROT_COS[16], tables.ROT_SIN[16]) == (362, 362)
    assert (tables.ROT_COS[32], tables.ROT_SIN[32]) == (0, 512)
    assert (tables.ROT_COS[64], tables.ROT_SIN[64]) == (-512, 0)
    assert (tables.ROT_COS[9], tables.ROT_SIN[9]) == (463, 219)
    assert tables.rotation_index(138, 13) == (9 * 138 * 13) % 128 == 18
    assert tables.rotation_index(138, 13, 63) == (9 * 138 * 13 + 63 * 13) % 128 == 69
    assert tables.rotation_index(5, 0, 63) == 0


def test_twiddle_tables():
    assert list(tables.TW12_COS) == [512, 443, 256, 0, -256, -443, -512, -443, -256, 0, 256, 443]
    assert list(tables.TW12_SIN) == [0, 256, 443, 512, 443, 256, 0, -256, -443, -512, -443, -256]
    assert (tables.TW139_COS[1], tables.TW139_SIN[1]) == (511, 23)
    assert (tables.TW139_COS[35], tables.TW139_SIN[35]) == (-6, 512)
    assert (tables.TW139_COS[69], tables.TW139_SIN[69]) == (-512, 12)
    for cos, sin, size in ((tables.TW139_COS, tables.TW139_SIN, 139),
                           (tables.ROT_COS, tables.ROT_SIN, 128)):
        m = np.arange(1, size)
        assert (cos[size - m] == cos[m]).all() and (sin[size - m] == -sin[m]).all()
        assert cos.max() <= 1023 and min(cos.min(), sin.min()) >= -1024


def test_saturation_and_wrap():
    assert list(tables.saturate(np.array([-3000, -2048, 2047, 2048]), 12)) == [-2048, -2048,
                                                                                2047, 2047]
    assert tables.wrap(2 ** 31, 32) == -2 ** 31
    assert tables.wrap(-2 ** 31 - 1, 32) == 2 ** 31 - 1
    assert (-7) >> 2 == -2


def test_beat_and_register_words():
    beat = words.Beat(1, 2, 13, (1 << 160) - 1, 1)
    line = words.beat_line(beat)
    assert len(line) == 42 and int(line, 16) >> 166 == 3
    assert words.parse_beat(line) == beat
    assert words.parse_beat(words.beat_line(words.Beat(0, 1, 4, 5, 1))).last == 1
    assert words.parse_beat(words.beat_line(words.Beat(1, 1, 4, 5, 0))).last == 0

    assert words.prach_rot_word((63, 76)) == 63 | (76 << 8)
    assert words.cover_words([1, 2, 3, 4, 5, 6, 127]) == (0x04030201, 0x007F0605)
    assert words.cover_words([0, 21]) == (21 << 8, 0)

    detector = Detector()
    writes = [(words.REG_PRACH_ROT, 0xFFFFFFFF, 0x7F7F), (words.reg_pucch_cov0(2), 0xFFFFFFFF,
              0x7F7F7F7F), (words.reg_pucch_cov1(3), 0xFFFFFFFF, 0x007F7F7F)]
    for address, value, expected in writes:
        detector.write(address, value)
        assert detector.read(address) == expected, hex(address)
    assert words.reg_pucch_cov0(1) == 0x054 and words.reg_pucch_cov1(3) == 0x078


def scalar_sum(y, x, shift, subcarriers, size, position, constant=0):
    """One stored sum C, step by step as the number format table gives it."""
    total_i = total_q = 0
    for k in subcarriers:
        y_i, y_q = y[k]
        if size == 139:
            q = (9 * k * position + constant * position) % 128
            rc, rs = int(tables.ROT_COS[q]), int(tables.ROT_SIN[q])
            y_i, y_q = (max(-512, min(511, (y_i * rc + y_q * rs) >> 9)),
                        max(-512, min(511, (y_q * rc - y_i * rs) >> 9)))
            m = k * shift % 139
            w_i, w_q = int(tables.TW139_COS[m]), int(tables.TW139_SIN[m])
        else:
            m = (-k * shift) % 12
            w_i, w_q = int(tables.TW12_COS[m]), int(tables.TW12_SIN[m])
        x_i, x_q = x[k]
        z_i = (y_i * x_i + y_q * x_q) >> 7
        z_q = (y_q * x_i - y_i * x_q) >> 7
        total_i += (z_i * w_i - z_q * w_q) >> 9
        total_q += (z_i * w_q + z_q * w_i) >> 9
    return max(-2048, min(2047, total_i >> 5)), max(-2048, min(2047, total_q >> 5))


def test_vectorized_sums_match_scalar_formulas():
    rng = np.random.RandomState(7)
    y = rng.randint(-512, 512, (8, 139, 2))
    x = rng.randint(-127, 128, (139, 2))
    c_i, c_q = prach_sums(y[..., 0], y[..., 1], x[:, 0], x[:, 1], 3, 63)
    for stream, shift, segment in ((0, 0, 0), (3, 17, 1), (7, 138, 3), (5, 70, 2)):
        ks = range(tables.SEGMENT_STARTS[segment], tables.SEGMENT_STARTS[segment + 1])
        want = scalar_sum([tuple(v) for v in y[stream]], [tuple(v) for v in x], shift, ks,
                          139, 3, 63)
        assert (c_i[stream, shift, segment], c_q[stream, shift, segment]) == want

    y12 = rng.randint(-512, 512, (8, 12, 2))
    x12 = rng.choice([-127, 127], (12, 2))
    c_i, c_q = pucch_sums(y12[..., 0], y12[..., 1], x12[:, 0], x12[:, 1], 5)
    for stream, m in ((0, 0), (2, 7), (6, 11)):
        want = scalar_sum([tuple(v) for v in y12[stream]], [tuple(v) for v in x12],
                          (m + 5) % 12, range(12), 12, 0)
        assert (c_i[stream, m], c_q[stream, m]) == want


# ============================================================================
# Spine rules
# ============================================================================

def test_local_maximum_rule():
    m = [0] * 139
    m[10], m[11] = 50, 50            # plateau: only the first is a maximum
    m[0], m[138] = 40, 30            # cyclic neighbours
    m[20], m[21], m[22] = 5, 9, 30   # ramp into the next zone
    m[23] = 10
    peaks = local_maxima(m)
    assert peaks[10] and not peaks[11]
    assert peaks[0] and not peaks[138]
    assert not peaks[21] and peaks[22]

    m[138] = 40                       # now m[0] is not above its left neighbour
    assert not local_maxima(m)[0] and local_maxima(m)[138]


def test_zone_mapping_at_126_with_ncs_13():
    assert zone_of(126, 13) == (1, 0)
    assert zone_of(12, 13) == (0, 12)
    assert zone_of(125, 13) == (2, 12)
    assert zone_of(13, 13) == (10, 4)
    assert zone_of(138, 4) == (1, 3)

    # a user of zone z with advance d peaks at (d - z ncs) mod 139
    for ncs, zones in ((13, 10), (4, 32), (23, 6), (1, 64), (139, 1), (10, 13)):
        for z in range(zones):
            for d in range(ncs):
                assert zone_of((d - z * ncs) % 139, ncs) == (z, d), (ncs, z, d)

    m = [0] * 139
    m[126] = 500
    assert zone_peaks(m, 13, 10) == [(1, 126, 0, 500)]
    m[13] = 900                       # zone 10 is past zones = 10
    assert zone_peaks(m, 13, 10) == [(1, 126, 0, 500)]
    assert zone_peaks(m, 13, 11) == [(1, 126, 0, 500), (10, 13, 4, 900)]


def test_zone_peaks_keep_lower_advance():
    m = [0] * 139
    m[131], m[133] = 70, 70           # zone 2 of ncs 4: shifts 131 to 134
    m[134] = 60
    m[0], m[2] = 80, 80               # zone 0, advances 0 and 2
    assert zone_peaks(m, 4, 32) == [(0, 0, 0, 80), (2, 131, 0, 70)]
    m[136], m[138] = 90, 90           # zone 1: equal peaks at advances 1 and 3
    found = {z: (v, d) for z, v, d, _ in zone_peaks(m, 4, 32)}
    assert found[1] == (136, 1)
    assert found[0] == (2, 2)         # shift 0 now sits below its cyclic neighbour 138


# ============================================================================
# End to end: PRACH
# ============================================================================

def prach_registers(ncs, zones, threshold, start=0, length=4, two_roots=True, constant=0):
    return [(words.REG_PRACH_CFG, words.prach_cfg_word(1, two_roots, start, length, ncs, zones)),
            (words.REG_PRACH_ROOT, 0 | (35 << 8)),
            (words.REG_PRACH_ROT, words.prach_rot_word((constant, 0))),
            (words.REG_PRACH_THR, threshold)]


def prach_run(zone, advance, ncs, zones, threshold, offset=0, constant=None):
    values, samples = zc_bank(25, zone * ncs)
    _, other = zc_bank(71)
    ops = bank_ops(0, samples) + bank_ops(35, other)
    if constant is None:
        constant = (9 * offset) % 128
    ops += config_ops(prach_registers(ncs, zones, threshold, constant=constant))
    beats = []
    for p in range(4):
        beats += beats_of(p, [(0, preamble(values, advance, p, offset))])
    return run(beats, ops)


def test_noise_free_preamble_reported_once():
    detector = prach_run(10, 0, 4, 32, 256, offset=-1187)
    fields = [words.report_fields(w) for w in detector.reports]
    assert len(fields) == 1
    assert (fields[0]["index"], fields[0]["advance"], fields[0]["symbol"]) == (10, 0, 3)

    # metric stream: epoch 1 header, peak at 139 - 40, met_last on shift 138
    stream = detector.metrics[0]
    header = stream[0][1]
    assert header >> 30 == 1 and header >> 29 & 1 == 1 and (header >> 22) & 0xF == 3
    metric = [tables.to_signed(d, 32) for _, d in stream[1:140]]
    assert int(np.argmax(metric)) == 99
    assert stream[139][0] == 1 and not any(last for last, _ in stream[1:139])

    # the neighbour in zone 11 would pass the threshold on its own
    spine = detector.prach_spine[0]["metrics"]
    total = sum(sum(m) for m in spine)
    assert 0.78 < spine[0][98] / spine[0][99] < 0.84
    assert 16 * 278 * spine[0][98] > 256 * total


def test_zone_one_advance_zero_end_to_end():
    detector = prach_run(1, 0, 13, 10, 64, offset=7)
    fields = [words.report_fields(w) for w in detector.reports]
    assert [(f["index"], f["advance"]) for f in fields] == [(1, 0)]
    assert int(np.argmax(detector.prach_spine[0]["metrics"][0])) == 126


def test_drift_constant_of_an_occasion_off_centre():
    right = prach_run(3, 2, 13, 10, 64, offset=7)
    wrong = prach_run(3, 2, 13, 10, 64, offset=7, constant=0)
    peak_right = max(right.prach_spine[0]["metrics"][0])
    peak_wrong = max(wrong.prach_spine[0]["metrics"][0])
    assert [words.report_fields(w)["index"] for w in right.reports] == [3]
    assert peak_right > 2 * peak_wrong


def test_occasion_one_served_only_from_seven_lanes():
    values_0, samples = zc_bank(25, 5 * 13)
    values_1, _ = zc_bank(25, 2 * 13)
    _, other = zc_bank(71)
    offsets = (-1100, 250)
    ops = bank_ops(0, samples) + bank_ops(35, other)
    ops += config_ops([
        (words.REG_PRACH_CFG, words.prach_cfg_word(3, True, 0, 4, 13, 10)),
        (words.REG_PRACH_ROOT, 0 | (35 << 8)),
        (words.REG_PRACH_ROT, words.prach_rot_word([(9 * k) % 128 for k in offsets])),
        (words.REG_PRACH_THR, 64)])
    beats = []
    for p in range(4):
        beats += beats_of(p, [(0, preamble(values_0, 3, p, offsets[0])),
                              (1, preamble(values_1, 0, p, offsets[1]))])

    # zone 5 advance 3 on occasion 0, zone 2 advance 0 on occasion 1
    wanted = {0: (5, 3), 1: (2, 0)}
    for lanes in range(4, 10):
        detector = run(beats, ops, lanes)
        fields = [words.report_fields(w) for w in detector.reports]
        served = [0, 1] if lanes >= 7 else [0]
        assert [f["group"] for f in fields] == served, (lanes, fields)
        assert all((f["index"], f["advance"], f["symbol"]) == wanted[f["group"]] + (3,)
                   for f in fields), (lanes, fields)
        headers = [d for n, (_, d) in enumerate(detector.metrics[0])
                   if n == 0 or detector.metrics[0][n - 1][0]]
        assert [(h >> 27 & 3, h >> 26 & 1) for h in headers] == \
            [(o, r) for o in served for r in range(2)], lanes

    # the default is the project's size, which leaves occasion 1 out
    assert LANES == 4 and Detector().lanes == 4
    assert run(beats, ops).reports == run(beats, ops, 4).reports


# ============================================================================
# End to end: PUCCH
# ============================================================================

def pucch_ops(slot_word, hop=(0,) * 14, covers=(0,) * 7, thresholds=16 | (48 << 16)):
    _, samples = qpsk_bank()
    hop0, hop1 = words.hop_words(hop)
    cov0, cov1 = words.cover_words(covers)
    return bank_ops(70, samples) + config_ops([
        (words.REG_PUCCH_THR, thresholds),
        (words.reg_pucch_prb(0), slot_word),
        (words.reg_pucch_cov0(0), cov0), (words.reg_pucch_cov1(0), cov1),
        (words.REG_PUCCH_HOP0, hop0), (words.REG_PUCCH_HOP1, hop1)])


def test_pucch_sign_convention():
    values, samples = qpsk_bank()
    x = np.array(samples)
    hop = 7
    for m in range(12):
        u = (m + hop) % 12
        y = 100 * values * np.exp(2j * np.pi * K12 * u / 12)
        y = np.tile(y, (8, 1))
        c_i, c_q = pucch_sums(np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64),
                              x[:, 0], x[:, 1], hop)
        energy = (c_i * c_i + c_q * c_q)[0]
        assert int(np.argmax(energy)) == m
        assert energy[m] > 50 * np.delete(energy, m).max()

    # format 0 with m0 = 1 and hopping, NR's shift sign: hypothesis 1 wins
    hop_offsets = (0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5)
    ops = pucch_ops(words.pucch_prb_word(True, False, 1, False, 3, 2, 70), hop_offsets,
                    thresholds=64)
    beats = []
    for l in range(5):
        u = (1 + hop_offsets[l]) % 12
        y = 100 * values * np.exp(2j * np.pi * K12 * u / 12) * np.exp(0.4j)
        beats += beats_of(l, [(2, np.tile(y, (8, 1)))])
    detector = run(beats, ops)
    f = words.report_fields(detector.reports[0])
    assert (f["kind"], f["dtx"], f["value"], f["hypothesis"], f["symbol"]) == (2, 0, 0, 1, 4)
    assert len(detector.metrics[0]) == 37 and detector.metrics[0][36][0] == 1


def format1_run(length, covers_exact, covers_cfg, bits, two_bits, phase, m0=7):
    values, _ = qpsk_bank()
    hop = (0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5)
    ops = pucch_ops(words.pucch_prb_word(True, True, m0, two_bits, 0, length, 70), hop,
                    covers_cfg)
    if two_bits:
        d = ((1 - 2 * (bits & 1)) + 1j * (1 - 2 * (bits >> 1))) / np.sqrt(2)
    else:
        d = (1 - 2 * bits) * (1 + 1j) / np.sqrt(2)
    beats = []
    for l in range(length):
        u = (m0 + hop[l]) % 12
        y = 100 * values * np.exp(2j * np.pi * K12 * u / 12) * np.exp(1j * phase)
        if l % 2:
            y = y * d * np.exp(2j * np.pi * covers_exact[l // 2])
        beats += beats_of(l, [(2, np.tile(y, (8, 1)))])
    return run(beats, ops), d


def test_cover_rotation_off_quarter_turns():
    # one value by hand: c = 21 is 59.06 degrees
    rc, rs = int(tables.ROT_COS[21]), int(tables.ROT_SIN[21])
    assert (rc, rs) == (263, 439)
    assert rotate_cover(1000, -300, 21) == ((1000 * rc - 300 * rs) >> 9,
                                            (-300 * rc - 1000 * rs) >> 9)
    assert rotate_cover(-5, 7, 0) == (-5, 7)
    assert rotate_cover(1000, 0, 32) == (0, -1000)

    # length 5, DMRS cover of index 1 at 0, 1/3, 2/3 turn and data at 0, 1/2:
    # differences 0 and 1/6 turn, configured as 0 and 21
    exact = (0.0, 1 / 2 - 1 / 3)
    configured = (0, round(128 * exact[1]))
    assert configured == (0, 21)
    for bits in range(4):
        for phase in (0.0, 1.1, 2.6, -2.2):
            detector, d = format1_run(5, exact, configured, bits, True, phase)
            f = words.report_fields(detector.reports[0])
            assert (f["kind"], f["dtx"], f["value"], f["hypothesis"], f["symbol"]) == \
                (3, 0, bits, 7, 4), (bits, phase, f)
            _, real, imag = spine_pucch(detector, 0)
            error = np.angle(complex(real[7], imag[7]) / d, deg=True)
            assert abs(error) < 3, error

    # the quarter turn nearest 1/6 leaves the sum visibly off its symbol
    detector, d = format1_run(5, exact, (0, 32), 0, True, 0.5)
    _, real, imag = spine_pucch(detector, 0)
    assert abs(np.angle(complex(real[7], imag[7]) / d, deg=True)) > 10


def test_format1_bits_under_rotated_phase():
    rng = np.random.RandomState(3)
    turns = rng.uniform(0, 1, 7)
    covers = tuple(int(round(128 * t)) % 128 for t in turns)
    for two_bits, sent in ((False, (0, 1)), (True, (0, 1, 2, 3))):
        for bits in sent:
            for phase in (0.0, 1.1, 2.6, -2.2):
                detector, _ = format1_run(14, turns, covers, bits, two_bits, phase)
                assert len(detector.reports) == 1
                f = words.report_fields(detector.reports[0])
                assert (f["kind"], f["dtx"], f["value"], f["hypothesis"], f["symbol"]) == \
                    (3, 0, bits, 7, 13), (two_bits, bits, phase, f)


# ============================================================================
# Sample link and configuration in time
# ============================================================================

def two_symbol_setup():
    """Occasion 0 with len 2 and PRB slot 0 (format 0, symbols 0 and 1)."""
    values, samples = zc_bank(25, 3 * 13)
    pucch_values, pucch_samples = qpsk_bank()
    _, other = zc_bank(71)
    ops = bank_ops(0, samples) + bank_ops(35, other) + bank_ops(70, pucch_samples)
    ops += config_ops(prach_registers(13, 10, 64, length=2) + [
        (words.REG_PUCCH_THR, 64),
        (words.reg_pucch_prb(0), words.pucch_prb_word(True, False, 2, False, 0, 2, 70))])

    def groups(l, position):
        y12 = 100 * pucch_values * np.exp(2j * np.pi * K12 * 2 / 12)
        return [(0, preamble(values, 5, position)), (2, np.tile(y12, (8, 1)))]
    return ops, groups


def test_symbol_ended_early():
    ops, groups = two_symbol_setup()

    # reference: symbols 0 and 1 whole
    whole = run(beats_of(0, groups(0, 0)) + beats_of(1, groups(1, 1)), ops)
    assert len(whole.reports) == 2

    # symbol 0 loses its smp_last and ends at the next smp_first
    cut = beats_of(0, groups(0, 0), last=False)[:100]
    detector = run(cut + beats_of(1, groups(1, 1)), ops)
    assert detector.reports == [] and detector.metrics[0] == []
    assert detector.symbols_done == [1]
    assert detector.prach_armed == [False, False] and detector.pucch_armed == [False] * 4

    # the next slot is served again
    beats = cut + beats_of(1, groups(1, 1)) + beats_of(0, groups(0, 0)) + beats_of(1, groups(1, 1))
    detector = run(beats, ops)
    assert [w & ~0xFFFFFFFF for w in detector.reports] == [w & ~0xFFFFFFFF for w in whole.reports]


def test_missing_group_skips_and_disarms():
    ops, groups = two_symbol_setup()
    whole = run(beats_of(0, groups(0, 0)) + beats_of(1, groups(1, 1)), ops)

    # symbol 1 without occasion 0: the occasion is skipped, PUCCH still decided
    detector = run(beats_of(0, groups(0, 0)) + beats_of(1, groups(1, 1)[1:]), ops)
    assert [words.report_fields(w)["kind"] for w in detector.reports] == [2]
    assert detector.reports == whole.reports[1:]

    # symbol 0 without occasion 0: never armed, so symbol 1 is ignored
    detector = run(beats_of(0, groups(0, 0)[1:]) + beats_of(1, groups(1, 1)), ops)
    assert [words.report_fields(w)["kind"] for w in detector.reports] == [2]
    assert not any(d >> 30 == words.KIND_PRACH for _, d in detector.metrics[0])

    # a PUCCH group beyond the enabled slots is dropped
    extra = [(2, np.full((8, 12), 300 + 300j))]
    detector = run(beats_of(0, groups(0, 0) + extra) + beats_of(1, groups(1, 1) + extra), ops)
    assert detector.reports == whole.reports and detector.metrics == whole.metrics


def test_drop_beats_and_beats_after_last():
    ops, groups = two_symbol_setup()
    whole = run(beats_of(0, groups(0, 0)) + beats_of(1, groups(1, 1)), ops)

    junk = words.Beat(0, 3, 0, words.pack_data([(-200, 311)] * 8))
    symbol0 = beats_of(0, groups(0, 0))
    symbol0[60:60] = [junk, junk]                         # inside occasion 0's group
    symbol0[145:145] = [junk]                             # inside the PUCCH group
    symbol0[-1].last = 0
    symbol0.append(words.Beat(0, 3, 0, 0, 1))             # smp_last on a dropped beat
    symbol1 = beats_of(1, groups(1, 1))
    symbol1 += [words.Beat(0, o, 1, words.pack_data([(100, 100)] * 8)) for o in (0, 2, 2)]
    detector = run(symbol0 + symbol1, ops)
    assert detector.reports == whole.reports and detector.metrics == whole.metrics


def test_activation_needs_a_new_copy_and_four_symbols():
    detector = Detector()
    assert detector.read(words.REG_STATUS) == 0x11           # copy after reset pending, epoch 0
    for op in config_ops([(words.REG_PRACH_CFG, words.prach_cfg_word(0, False, 0, 1, 1, 1))]):
        detector.apb(op)

    epochs = []
    for symbol in (0, 1, 0, 5, 0):
        detector.beat(marker(symbol))
        epochs.append(detector.epoch)
    assert epochs == [1, 1, 1, 1, 1]                         # no toggle without a new copy
    assert detector.read(words.REG_STATUS) == 0x21

    detector = Detector()
    detector.beat(marker(0))
    assert detector.epoch == 1 and not detector.active.enable
    detector.apb(words.ApbOp(0, words.OP_WRITE, words.REG_CTRL, 1))
    detector.apb(words.ApbOp(0, words.OP_COMMIT, words.REG_COMMIT, 1))
    assert detector.read(words.REG_STATUS) == 0x31
    for symbol in (1, 2, 0):                                # third symbol since: waits
        detector.beat(marker(symbol))
    assert detector.epoch == 1 and not detector.active.enable
    detector.beat(marker(0))                                # fourth: activates
    assert detector.epoch == 0 and detector.active.enable
    assert detector.read(words.REG_STATUS) == 0x01
    assert detector.activations == [(0, 1), (4, 0)]


def test_configuration_rules_are_hazards():
    detector = Detector()
    registers = [(words.REG_PRACH_CFG, words.prach_cfg_word(1, True, 0, 4, 5, 28))]
    for op in config_ops(registers):
        detector.apb(op)
    detector.beat(marker(0))
    assert any("zones x ncs = 140" in h for h in detector.hazards)

    detector = Detector()
    for op in config_ops([(words.REG_PRACH_CFG, words.prach_cfg_word(1, True, 0, 4, 4, 33))]):
        detector.apb(op)
    detector.beat(marker(0))
    assert any("33 zones" in h for h in detector.hazards)


# ============================================================================
# Case files
# ============================================================================

def test_generator_file_format():
    import gen_cases

    widths = {"beats.hex": 42, "apb.hex": 14, "reports.hex": 16, "met_nw.hex": 9,
              "count.hex": 8}
    with tempfile.TemporaryDirectory() as folder:
        assert gen_cases.main(["prach", "--out", folder]) == 0
        case = os.path.join(folder, "prach")
        assert sorted(os.listdir(case)) == sorted(widths)
        lines = {}
        for name, width in widths.items():
            with open(os.path.join(case, name)) as handle:
                lines[name] = handle.read().splitlines()
            assert all(re.fullmatch("[0-9a-f]{%d}" % width, line) for line in lines[name]), name
        counts = [int(line, 16) for line in lines["count.hex"]]
        assert counts == [len(lines[n]) for n in ("beats.hex", "apb.hex", "reports.hex",
                                                  "met_nw.hex")]
        beats = [int(line, 16) for line in lines["beats.hex"]]
        assert beats[0] >> 166 & 1 and (beats[0] >> 160) & 0xF == 0
        firsts = [n for n, b in enumerate(beats) if b >> 166 & 1]
        lasts = [n for n, b in enumerate(beats) if b >> 167]
        assert lasts == [n - 1 for n in firsts[1:]] + [len(beats) - 1]
        symbols = [int(line, 16) >> 48 for line in lines["apb.hex"]]
        assert symbols == sorted(symbols) and symbols[0] == 0
        opening = [int(line, 16) for line in lines["apb.hex"] if int(line, 16) >> 48 == 0]
        assert opening[-1] >> 44 & 0xF == words.OP_COMMIT
        assert not any((int(line, 16) >> 32) & 0xFFF == words.REG_STATUS
                       for line in lines["apb.hex"])
        ok, messages = check_case(case)
        assert ok, messages


def test_cases_match_the_model():
    names = sorted(os.listdir(CASES))
    folders = [os.path.join(CASES, n) for n in names if os.path.isfile(os.path.join(CASES, n, "beats.hex"))]
    assert [os.path.basename(f) for f in folders] == ["config", "prach", "pucch", "workload"]
    for folder in folders:
        ok, messages = check_case(folder)
        assert ok, (folder, messages)
        assert not any(m.startswith("hazard") for m in messages), messages


def test_command_line_default_and_lanes():
    prach = os.path.join(CASES, "prach")
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        assert main([prach]) == 0
        # the case's occasion 1 users are reported once occasion 1 is served
        assert main(["--lanes", "8", prach]) == 1
    text = output.getvalue()
    assert "1 passed, 0 failed" in text and "0 passed, 1 failed" in text, text


# ============================================================================
# Plain runner
# ============================================================================

if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS", name)
            except Exception as error:               # report and go on
                failed += 1
                print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
