#!/usr/bin/env python3
# ============================================================================
# test_model_floor.py: checks of the PRACH floor in the model
# ============================================================================
"""Tests of PRACH_MIN. Run with pytest, or as a script where pytest is absent."""

import filecmp
import os
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "tests", "bench_cases"))

from model import words                                          # noqa: E402
from model.prd_model import (Config, Detector, check_case,        # noqa: E402
                             decide_prach)

FLOOR_CASES = os.path.join(ROOT, "tests", "cases", "floor")
CASE_FILES = ("count.hex", "beats.hex", "apb.hex", "reports.hex", "met_nw.hex")
STEP = 1 << 12


# ============================================================================
# Inputs
# ============================================================================

def config(prach_min, prach_thr=32, ncs=13, zones=10):
    registers = {words.REG_CTRL: 1, words.REG_PRACH_THR: prach_thr,
                 words.REG_PRACH_CFG: words.prach_cfg_word(1, False, 0, 1, ncs, zones),
                 words.REG_PRACH_MIN: prach_min}
    return Config.from_registers(registers)


def one_peak(peak, base=1000, shift=40):
    """Metrics of one root with a single peak on a flat floor."""
    metrics = [base] * 139
    metrics[shift] = peak
    return [metrics]


def reported(cfg, metrics):
    return [words.report_fields(w)["metric"] for w in decide_prach(cfg, 0, 0, metrics)]


def differing_files(generated, locked):
    """Case files that differ between two folders of cases, or are missing.
    Only folders that hold a case count, so tests/cases/floor is left out."""
    differ = []
    for name in sorted(os.listdir(locked)):
        if not os.path.isfile(os.path.join(locked, name, "count.hex")):
            continue
        for file_name in CASE_FILES:
            a = os.path.join(generated, name, file_name)
            b = os.path.join(locked, name, file_name)
            if not os.path.isfile(a) or not filecmp.cmp(a, b, shallow=False):
                differ.append(os.path.join(name, file_name))
    return differ


# ============================================================================
# Register
# ============================================================================

def test_register_field_and_reset():
    detector = Detector()
    assert detector.read(words.REG_PRACH_MIN) == 0
    detector.write(words.REG_PRACH_MIN, 0xDEADBEEF)
    assert detector.read(words.REG_PRACH_MIN) == 0xBEEF
    assert words.REG_PRACH_MIN in words.CONFIG_REGISTERS
    assert detector.pending.prach_min == 0
    detector.write(words.REG_COMMIT, 1)
    assert detector.pending.prach_min == 0xBEEF
    assert detector.active.prach_min == 0


# ============================================================================
# Decision rule
# ============================================================================

def test_floor_boundary():
    floor = 0x05A5
    at = floor * STEP
    for peak, kept in ((at - 1, False), (at, True), (at + 1, True)):
        assert reported(config(floor), one_peak(peak)) == ([peak >> 2] if kept else []), peak
        assert reported(config(0), one_peak(peak)) == [peak >> 2]


def test_floor_at_its_largest_value():
    at = 0xFFFF * STEP
    for peak, kept in ((at - 1, False), (at, True), ((1 << 28) + 0x123456, True),
                       ((1 << 33) - 1, True)):
        words_out = decide_prach(config(0xFFFF), 0, 0, one_peak(peak))
        assert len(words_out) == int(kept), hex(peak)


def test_floor_never_passes_a_negative_peak():
    # a sum S below 0 lets a negative peak meet the relative rule
    metrics = [[-4000] * 139]
    metrics[0][40] = -5
    assert len(decide_prach(config(0, prach_thr=10), 0, 0, metrics)) == 1
    assert decide_prach(config(1, prach_thr=10), 0, 0, metrics) == []


def test_floor_removes_small_peaks_that_pass_the_relative_rule():
    # most metrics 0, so the sum is small and a peak of 90 passes
    metrics = [[0] * 139]
    metrics[0][40] = 90
    log = []
    assert len(decide_prach(config(0, prach_thr=19), 0, 0, metrics)) == 1
    assert decide_prach(config(1, prach_thr=19), 0, 0, metrics, log) == []
    assert log[0]["relative"] and not log[0]["floor"] and not log[0]["detected"]


# ============================================================================
# Cases
# ============================================================================

def test_floor_cases_match_the_model():
    names = sorted(n for n in os.listdir(FLOOR_CASES) if os.path.isdir(os.path.join(FLOOR_CASES, n)))
    assert names == ["commit", "edge", "max", "noise", "slot_new", "slot_old", "sweep"]
    for name in names:
        ok, messages = check_case(os.path.join(FLOOR_CASES, name))
        assert ok, (name, messages)
        assert not any(m.startswith("hazard") for m in messages), messages


def test_a_changed_report_fails_the_case_check():
    with tempfile.TemporaryDirectory() as folder:
        case = os.path.join(folder, "edge")
        shutil.copytree(os.path.join(FLOOR_CASES, "edge"), case)
        path = os.path.join(case, "reports.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines[0] = "%016x" % (int(lines[0], 16) ^ 1)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        ok, messages = check_case(case)
        assert not ok and any("MISMATCH" in m for m in messages), messages


def test_generator_rebuilds_the_floor_cases():
    import gen_floor_cases

    with tempfile.TemporaryDirectory() as folder:
        assert gen_floor_cases.main(["--out", folder]) == 0
        assert differing_files(folder, FLOOR_CASES) == []
        for name in [""] + sorted(os.listdir(folder)):
            if os.path.isdir(os.path.join(folder, name)):
                assert filecmp.cmp(os.path.join(folder, name, "README.rst"),
                                   os.path.join(FLOOR_CASES, name, "README.rst"),
                                   shallow=False), name


def test_floor_zero_rebuilds_the_release_cases():
    import gen_bench_cases
    import gen_cases

    with tempfile.TemporaryDirectory() as folder:
        assert gen_cases.main(["--out", os.path.join(folder, "cases")]) == 0
        assert gen_bench_cases.main(["--out", os.path.join(folder, "bench_cases")]) == 0
        for name in ("cases", "bench_cases"):
            generated = os.path.join(folder, name)
            locked = os.path.join(ROOT, "tests", name)
            assert differing_files(generated, locked) == [], name
            assert filecmp.cmp(os.path.join(generated, "README.rst"),
                               os.path.join(locked, "README.rst"), shallow=False), name

        # the comparison sees a single changed byte
        path = os.path.join(folder, "cases", "prach", "beats.hex")
        with open(path, "r+b") as handle:
            first = handle.read(1)
            handle.seek(0)
            handle.write(b"1" if first != b"1" else b"2")
        assert differing_files(os.path.join(folder, "cases"),
                               os.path.join(ROOT, "tests", "cases")) == ["prach/beats.hex"]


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
