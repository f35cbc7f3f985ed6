#!/usr/bin/env python3
# ============================================================================
# test_retire_cases.py: checks of configuration retirement in the model
# ============================================================================
"""Tests of the retirement operations and cases. Run with pytest, or as a
script where pytest is absent."""

import filecmp
import os
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from model import words                                  # noqa: E402
from model.prd_model import Detector, check_case         # noqa: E402

RETIRE_CASES = os.path.join(ROOT, "tests", "cases", "retire")
CASE_FILES = ("count.hex", "beats.hex", "apb.hex", "reports.hex", "met_nw.hex", "README.rst")


# ============================================================================
# Inputs
# ============================================================================

def marker(symbol):
    """A one-beat symbol that carries no group."""
    return words.Beat(1, 3, symbol, 0, 1)


def commit(detector, prach_thr):
    detector.apb(words.ApbOp(0, words.OP_WRITE, words.REG_PRACH_THR, prach_thr))
    detector.apb(words.ApbOp(0, words.OP_WRITE, words.REG_CTRL, 1))
    detector.apb(words.ApbOp(0, words.OP_COMMIT, words.REG_COMMIT, 1))


def poll(detector, value, mask=0x30):
    detector.apb(words.ApbOp(0, words.OP_POLL, words.REG_STATUS, (mask << 16) | value))


def two_activations():
    """A detector whose second configuration became active at symbol 4."""
    detector = Detector()
    commit(detector, 1)
    detector.beat(marker(0))
    commit(detector, 2)
    for symbol in (1, 2, 3, 0):
        detector.beat(marker(symbol))
    assert detector.activations == [(0, 1), (4, 0)]
    return detector


# ============================================================================
# Operations
# ============================================================================

def test_a_poll_ends_at_once_when_status_shows_its_value():
    detector = two_activations()
    poll(detector, 0x00)
    commit(detector, 3)
    poll(detector, 0x10)
    poll(detector, 0x01, mask=0x01)


def test_a_poll_that_cannot_end_is_an_error():
    detector = two_activations()
    try:
        poll(detector, 0x20)
    except ValueError as error:
        assert "never ends" in str(error)
    else:
        raise AssertionError("a poll for the wrong epoch ended")


def test_alongside_changes_nothing():
    detector = two_activations()
    detector.apb(words.ApbOp(0, words.OP_ALONGSIDE, words.REG_STATUS, 0))
    assert detector.read(words.REG_STATUS) == 0x01
    assert detector.activations == [(0, 1), (4, 0)]


# ============================================================================
# Cases
# ============================================================================

def test_retire_cases_match_the_model():
    names = sorted(n for n in os.listdir(RETIRE_CASES) if os.path.isdir(os.path.join(RETIRE_CASES, n)))
    assert names == ["eager", "prach", "reuse", "thresholds"]
    for name in names:
        ok, messages = check_case(os.path.join(RETIRE_CASES, name))
        assert ok, (name, messages)
        assert not any(m.startswith("hazard") for m in messages), messages


def test_a_wrong_poll_fails_the_case_check():
    with tempfile.TemporaryDirectory() as folder:
        case = os.path.join(folder, "thresholds")
        shutil.copytree(os.path.join(RETIRE_CASES, "thresholds"), case)
        path = os.path.join(case, "apb.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        polls = [n for n, line in enumerate(lines) if words.parse_apb(line).op == words.OP_POLL]
        assert polls
        op = words.parse_apb(lines[polls[0]])
        op.data ^= 1 << words.STATUS_EPOCH
        lines[polls[0]] = words.apb_line(op)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            check_case(case)
        except ValueError as error:
            assert "never ends" in str(error)
        else:
            raise AssertionError("a poll for the wrong epoch passed the case check")


def test_generator_rebuilds_the_retire_cases():
    import gen_retire_cases

    with tempfile.TemporaryDirectory() as folder:
        assert gen_retire_cases.main(["--out", folder]) == 0
        assert filecmp.cmp(os.path.join(folder, "README.rst"),
                           os.path.join(RETIRE_CASES, "README.rst"), shallow=False)
        for name in sorted(os.listdir(RETIRE_CASES)):
            if not os.path.isdir(os.path.join(RETIRE_CASES, name)):
                continue
            for file_name in CASE_FILES:
                assert filecmp.cmp(os.path.join(folder, name, file_name),
                                   os.path.join(RETIRE_CASES, name, file_name),
                                   shallow=False), (name, file_name)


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
