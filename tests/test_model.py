#!/usr/bin/env python3
# ============================================================================
# test_model.py: checks of the bit-accurate model and case files
# ============================================================================
"""Tests of the model. Run with pytest, or as a script where pytest is absent."""

import os
import re
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from model import tables, words                                   # noqa: E402
from model.prd_model import (Detector, check_case, local_maxima,      # noqa: E402
                             prach_sums, pucch_sums, run, zone_peaks)

K139 = np.arange(139)
K12 = np.arange(12)


# ============================================================================
# Stimulus helpers
# ============================================================================

def zc_bank(root):
    n = K139
    values = np.fft.fft(np.exp(-1j * np.pi * root * n * (n + 1) / 139))
    values = values / max(np.abs(values.real).max(), np.abs(values.imag).max())
    return values, [(int(round(127 * v.real)), int(round(127 * v.imag))) for v in values]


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


def config_ops(registers):
    ops = [words.ApbOp(0, words.OP_WRITE, a, v) for a, v in registers]
    ops.append(words.ApbOp(0, words.OP_WRITE, words.REG_CTRL, 1))
    ops.append(words.ApbOp(0, words.OP_COMMIT, words.REG_COMMIT, 1))
    return ops


def beats_of(symbol, groups):
    """groups: list of (occasion, complex samples [stream, k])."""
    beats = []
    first = 1
    for occasion, y in groups:
        i_part = np.clip(np.round(y.real), -512, 511).astype(int)
        q_part = np.clip(np.round(y.imag), -512, 511).astype(int)
        for k in range(y.shape[1]):
            data = words.pack_data([(i_part[s, k], q_part[s, k]) for s in range(8)])
            beats.append(words.Beat(first, occasion, symbol, data))
            first = 0
    return beats


# ============================================================================
# Tables
# ============================================================================

def test_rotation_table():
    assert (tables.ROT_COS[0], tables.ROT_SIN[0]) == (512, 0)
    assert (tables.ROT_COS[16], tables.ROT_SIN[16]) == (362, 362)
    assert (tables.ROT_COS[32], tables.ROT_SIN[32]) == (0, 512)
    assert (tables.ROT_COS[64], tables.ROT_SIN[64]) == (-512, 0)
    assert (tables.ROT_COS[9], tables.ROT_SIN[9]) == (463, 219)
    assert tables.rotation_index(138, 13) == (9 * 138 * 13) % 128 == 18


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


def scalar_sum(y, x, shift, subcarriers, size, position):
    """One stored sum C, step by step as the number format table gives it."""
    total_i = total_q = 0
    for k in subcarriers:
        y_i, y_q = y[k]
        if size == 139:
            q = (9 * k * position) % 128
            rc, rs = int(tables.ROT_COS[q]), int(tables.ROT_SIN[q])
            y_i, y_q = (max(-512, min(511, (y_i * rc + y_q * rs) >> 9)),
                        max(-512, min(511, (y_q * rc - y_i * rs) >> 9)))
            m = k * shift % 139
            w_i, w_q = int(tables.TW139_COS[m]), int(tables.TW139_SIN[m])
        else:
            w_i, w_q = int(tables.TW12_COS[k * shift % 12]), int(tables.TW12_SIN[k * shift % 12])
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
    c_i, c_q = prach_sums(y[..., 0], y[..., 1], x[:, 0], x[:, 1], 3)
    for stream, shift, segment in ((0, 0, 0), (3, 17, 1), (7, 138, 3), (5, 70, 2)):
        ks = range(tables.SEGMENT_STARTS[segment], tables.SEGMENT_STARTS[segment + 1])
        want = scalar_sum([tuple(v) for v in y[stream]], [tuple(v) for v in x], shift, ks,
                          139, 3)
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


def test_zone_peaks_keep_lower_shift_and_cut_at_138():
    m = [0] * 139
    m[4], m[6] = 70, 70
    m[7] = 60                         # zone 1 (4 to 7): equal peaks, lower shift kept
    m[136] = 90                       # zone 34 holds only shifts 136 to 138
    assert zone_peaks(m, 4, 35) == [(1, 4, 70), (34, 136, 90)]
    m[19], m[20] = 80, 100            # zone 4 rises into zone 5: zone 4 has no peak
    found = dict((z, v) for z, v, _ in zone_peaks(m, 4, 35))
    assert 4 not in found and found[5] == 20


# ============================================================================
# End to end
# ============================================================================

def prach_registers(ncs, zones, threshold, start=0, length=4, two_roots=True):
    return [(words.REG_PRACH_CFG, words.prach_cfg_word(1, two_roots, start, length, ncs, zones)),
            (words.REG_PRACH_ROOT, 0 | (35 << 8)),
            (words.REG_PRACH_THR, threshold)]


def test_noise_free_preamble_at_its_timing_advance():
    values, samples = zc_bank(25)
    _, other = zc_bank(71)
    ops = bank_ops(0, samples) + bank_ops(35, other)
    ops += config_ops(prach_registers(ncs=4, zones=32, threshold=256))
    beats = []
    delay = 4 * 10                    # first shift of zone 10
    phase = np.exp(1j * np.linspace(0.3, 2.9, 8))[:, None]
    for p in range(4):
        y = (150 * values * np.exp(-2j * np.pi * K139 * delay / 139)
             * np.exp(2j * np.pi * 9 * K139 * p / 128))[None, :] * phase
        beats += beats_of(p, [(0, y)])
    detector = run(beats, ops)
    fields = [words.report_fields(w) for w in detector.reports]
    assert len(fields) == 1
    assert (fields[0]["index"], fields[0]["advance"], fields[0]["symbol"]) == (10, 0, 3)

    # metric stream: epoch 1 header, peak at the delay, met_last on shift 138
    stream = detector.metrics[0]
    header = stream[0][1]
    assert header >> 30 == 1 and header >> 29 & 1 == 1 and (header >> 22) & 0xF == 3
    metric = [tables.to_signed(d, 32) for _, d in stream[1:140]]
    assert int(np.argmax(metric)) == delay
    assert stream[139][0] == 1 and not any(last for last, _ in stream[1:139])


def test_format1_bits_under_rotated_phase():
    values, samples = qpsk_bank()
    hop = (0, 5, 2, 7, 11, 3, 8, 1, 10, 4, 9, 6, 2, 5)
    cover = (0, 1, 0, 2, 0, 3, 0, 1, 0, 2, 0, 3, 0, 0)
    hop0, hop1 = words.hop_words(hop)
    for two_bits, values_to_send in ((False, (0, 1)), (True, (0, 1, 2, 3))):
        for bits in values_to_send:
            for phase in (0.0, 1.1, 2.6, -2.2):
                m0 = 7
                ops = bank_ops(70, samples)
                ops += config_ops([
                    (words.REG_PUCCH_THR, 16 | (48 << 16)),
                    (words.reg_pucch_prb(0), words.pucch_prb_word(True, True, m0, two_bits,
                                                                  0, 14, 70)),
                    (words.reg_pucch_cover(0), words.cover_word(cover)),
                    (words.REG_PUCCH_HOP0, hop0), (words.REG_PUCCH_HOP1, hop1)])
                if two_bits:
                    d = ((1 - 2 * (bits & 1)) + 1j * (1 - 2 * (bits >> 1))) / np.sqrt(2)
                else:
                    d = (1 - 2 * bits) * (1 + 1j) / np.sqrt(2)
                beats = []
                for l in range(14):
                    u = (m0 + hop[l]) % 12
                    y = 100 * values * np.exp(-2j * np.pi * K12 * u / 12) * np.exp(1j * phase)
                    if l % 2:
                        y = y * d * 1j ** cover[l]
                    beats += beats_of(l, [(2, np.tile(y, (8, 1)))])
                detector = run(beats, ops)
                assert len(detector.reports) == 1
                f = words.report_fields(detector.reports[0])
                assert (f["kind"], f["dtx"], f["value"], f["hypothesis"], f["symbol"]) == \
                    (3, 0, bits, m0, 13), (two_bits, bits, phase, f)


def test_epoch_toggles_at_every_slot_start():
    detector = Detector()
    for op in config_ops([(words.REG_PRACH_CFG, words.prach_cfg_word(1, False, 0, 1, 1, 1))]):
        detector.apb(op)
    epochs = []
    for symbol in (0, 1, 0, 5, 0):
        detector.beat(words.Beat(1, 3, symbol, 0))
        epochs.append(detector.epoch)
    assert epochs == [1, 1, 0, 0, 1]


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
        first = int(lines["beats.hex"][0], 16)
        assert first >> 167 == 0 and first >> 166 & 1 and (first >> 160) & 0xF == 0
        symbols = [int(line, 16) >> 48 for line in lines["apb.hex"]]
        assert symbols == sorted(symbols) and symbols[0] == 0
        opening = [int(line, 16) for line in lines["apb.hex"] if int(line, 16) >> 48 == 0]
        assert opening[-1] >> 44 & 0xF == words.OP_COMMIT
        ok, messages = check_case(case)
        assert ok, messages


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
