#!/usr/bin/env python3
# ============================================================================
# test_model_copy_done.py: checks of copy_done and the ID in the model
# ============================================================================
"""Tests of IRQ_STATUS bit 2. Run with pytest, or as a script where pytest is absent."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import words                                          # noqa: E402
from model.prd_model import Detector, run                         # noqa: E402
from model.words import parse_apb, parse_beat                      # noqa: E402

COPY_DONE = 1 << words.IRQ_COPY_DONE
CASES = os.path.join(ROOT, "tests", "cases")


def irq_status(detector):
    return detector.read(words.REG_IRQ_STATUS)


def read_case(name):
    folder = os.path.join(CASES, name)
    with open(os.path.join(folder, "beats.hex")) as handle:
        beats = [parse_beat(line.strip()) for line in handle if line.strip()]
    with open(os.path.join(folder, "apb.hex")) as handle:
        ops = [parse_apb(line.strip()) for line in handle if line.strip()]
    return beats, ops


# ============================================================================
# Registers
# ============================================================================

def test_id_and_reset_values():
    detector = Detector()
    assert words.ID_VALUE == 0x50524402
    assert detector.read(words.REG_ID) == 0x50524402
    assert detector.read(words.REG_ID) & 0xFF == 0x02
    detector.write(words.REG_ID, 0x12345678)
    assert detector.read(words.REG_ID) == 0x50524402
    assert irq_status(detector) == 0
    assert detector.read(words.REG_IRQ_ENABLE) == 0
    assert not detector.irq


def test_enable_holds_three_bits():
    detector = Detector()
    detector.write(words.REG_IRQ_ENABLE, 0xFFFFFFFF)
    assert detector.read(words.REG_IRQ_ENABLE) == 0x7
    detector.write(words.REG_IRQ_ENABLE, 0xA5A5A5A5)
    assert detector.read(words.REG_IRQ_ENABLE) == 0x5
    detector.write(words.REG_IRQ_ENABLE, 0)
    assert detector.read(words.REG_IRQ_ENABLE) == 0


def test_commit_sets_copy_done():
    detector = Detector()
    detector.write(words.REG_COMMIT, 0)
    assert irq_status(detector) == 0
    assert detector.write(words.REG_COMMIT, 1) is False
    assert irq_status(detector) == COPY_DONE
    assert detector.read(words.REG_COMMIT) == 0


def test_w1c_clears_only_bit_two():
    detector = Detector()
    detector.write(words.REG_COMMIT, 1)
    detector.write(words.REG_IRQ_STATUS, 0)
    assert irq_status(detector) == COPY_DONE
    detector.write(words.REG_IRQ_STATUS, 0x3)
    assert irq_status(detector) == COPY_DONE
    detector.write(words.REG_IRQ_STATUS, COPY_DONE)
    assert irq_status(detector) == 0
    detector.write(words.REG_COMMIT, 1)
    detector.write(words.REG_IRQ_STATUS, 0xFFFFFFFF)
    assert irq_status(detector) == 0


def test_enable_gates_irq():
    detector = Detector()
    detector.write(words.REG_COMMIT, 1)
    assert not detector.irq
    detector.write(words.REG_IRQ_ENABLE, 0x3)
    assert not detector.irq
    detector.write(words.REG_IRQ_ENABLE, COPY_DONE)
    assert detector.irq
    detector.write(words.REG_IRQ_STATUS, COPY_DONE)
    assert not detector.irq


def test_back_to_back_commits_set_once_each():
    detector = Detector()
    sets = 0
    for _ in range(3):
        detector.write(words.REG_COMMIT, 1)
        if irq_status(detector) & COPY_DONE:
            sets += 1
            detector.write(words.REG_IRQ_STATUS, COPY_DONE)
    assert sets == 3
    assert irq_status(detector) == 0


# ============================================================================
# Resets
# ============================================================================

def test_reset_copies_set_nothing():
    for apb, clk in ((True, False), (False, True), (True, True)):
        detector = Detector()
        detector.write(words.REG_CTRL, 1)
        detector.write(words.REG_COMMIT, 1)
        detector.write(words.REG_IRQ_STATUS, COPY_DONE)
        detector.write(words.REG_IRQ_ENABLE, 0x7)
        detector.reset(apb=apb, clk=clk)
        assert irq_status(detector) == 0, (apb, clk)
        detector.release_clk()
        assert irq_status(detector) == 0, (apb, clk)
        assert detector.read(words.REG_IRQ_ENABLE) == (0 if apb else 0x7), (apb, clk)
        assert detector.read(words.REG_ID) == words.ID_VALUE
        assert detector.read(words.REG_STATUS) == 0x11, (apb, clk)
        assert detector.pending.enable == (not apb), (apb, clk)
        assert not detector.irq


def test_apb_reset_clears_copy_done_and_rst_n_keeps_it():
    detector = Detector()
    detector.write(words.REG_COMMIT, 1)
    detector.reset(clk=True)
    detector.release_clk()
    assert irq_status(detector) == COPY_DONE
    detector.reset(apb=True)
    assert irq_status(detector) == 0


def test_commit_refused_during_rst_n_sets_nothing():
    detector = Detector()
    detector.write(words.REG_BANK_ADDR, 7)
    detector.reset(clk=True)
    assert detector.read(words.REG_STATUS) == 0
    assert detector.write(words.REG_COMMIT, 1) is True
    assert detector.write(words.REG_COMMIT, 0) is False
    assert detector.write(words.REG_BANK_HI, 0x1234) is True
    assert detector.read(words.REG_BANK_ADDR) == 7 and detector.bank[7] is None
    assert irq_status(detector) == 0
    detector.write(words.REG_IRQ_ENABLE, 0x7)
    detector.release_clk()
    assert detector.read(words.REG_STATUS) == 0x11
    assert irq_status(detector) == 0 and not detector.irq
    assert detector.write(words.REG_COMMIT, 1) is False
    assert irq_status(detector) == COPY_DONE and detector.irq


def test_rst_n_sends_the_committed_image_again():
    detector = Detector()
    detector.write(words.REG_CTRL, 1)
    detector.write(words.REG_COMMIT, 1)
    detector.beat(words.Beat(1, 3, 0, 0, 1))
    assert detector.active.enable and detector.epoch == 1
    detector.write(words.REG_CTRL, 0)
    detector.reset(clk=True)
    assert not detector.active.enable and detector.epoch == 0
    try:
        detector.beat(words.Beat(1, 3, 0, 0, 1))
    except ValueError:
        pass
    else:
        raise AssertionError("a beat during rst_n was taken")
    detector.release_clk()
    detector.beat(words.Beat(1, 3, 0, 0, 1))
    assert detector.active.enable and detector.epoch == 1


# ============================================================================
# Cases
# ============================================================================

def test_cases_end_with_copy_done_set():
    for name in ("prach", "pucch", "config", "workload"):
        beats, ops = read_case(name)
        commits = sum(op.op == words.OP_COMMIT for op in ops)
        assert commits > 0, name
        detector = run(beats, ops)
        assert irq_status(detector) == COPY_DONE, name
        assert not detector.irq, name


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
