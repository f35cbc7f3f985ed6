#!/usr/bin/env python3
# ============================================================================
# gen_retire_cases.py: bench cases of configuration retirement
# ============================================================================
"""Write the retirement cases into tests/cases/retire.

The cases use the stimulus builder of tests/gen_cases.py and the case
builder of tests/gen_floor_cases.py, with the bit-accurate model as the
reference, and have the formats of tests/cases. Their symbols reach the
detector faster than it correlates them, so the last symbols of a
configuration are still in the detector when the next one is activated.
"""

import argparse
import os
import sys
import textwrap
from dataclasses import replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from gen_cases import (PrachUser, PrbPlan, PucchUser, activations,    # noqa: E402
                       base_sequence, matches, report_items, zadoff_chu)
from gen_floor_cases import FloorCase, FloorPlan                     # noqa: E402
from model import words                                              # noqa: E402
from model.prd_model import LANES, run                               # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases", "retire")

ROOT_A, ROOT_B, ROOT_C, ROOT_D = 25, 71, 2, 137
ROOT_NEW_0, ROOT_NEW_1 = 13, 101
CLOSED = 0xFFFF
STATUS_BITS = (1 << words.STATUS_PENDING) | (1 << words.STATUS_EPOCH)


def status(epoch, pending=False):
    return (epoch << words.STATUS_EPOCH) | (int(pending) << words.STATUS_PENDING)


def one_beat(plan, symbols):
    """A slot of one-beat symbols under the configuration of plan."""
    return replace(plan, symbols=symbols, groups={l: ([], []) for l in range(symbols)},
                   prach_users=[], pucch_users=[], dtx=())


# ============================================================================
# Case builder
# ============================================================================

class RetireCase(FloorCase):
    def poll(self, value, mask=STATUS_BITS):
        """Read STATUS until its bits under mask equal value."""
        self.op(words.OP_POLL, words.REG_STATUS, (mask << 16) | value)

    def alongside(self):
        self.op(words.OP_ALONGSIDE, words.REG_STATUS, 0)

    def write(self, folder):
        super().write(folder)
        with open(os.path.join(folder, "README.rst"), "w") as handle:
            handle.write(CASE_README % (self.name, "=" * len(self.name), self.name))

    def solve(self):
        """Every planned user must be among the model's reports. PRACH_THR 0
        reports every zone with a positive peak as well, so other reports are
        allowed."""
        detector = run(self.beats, self.ops, LANES)
        if detector.hazards:
            raise SystemExit("%s: %s" % (self.name, "; ".join(detector.hazards)))
        self.detector = detector
        found = report_items(detector.reports)
        missing = [w for w in self.expected if not any(matches(w, item) for item in found)]
        if missing:
            raise SystemExit("%s: planned reports missing: %s" % (self.name, missing))
        for check in self.checks:
            problem = check(detector)
            if problem:
                raise SystemExit("%s: %s" % (self.name, problem))


def reports_of(detector, symbol):
    """Report words whose last symbol has the index given."""
    return [w for w in detector.reports if words.report_fields(w)["symbol"] == symbol]


# ============================================================================
# Batches decided with the thresholds of a later configuration
# ============================================================================

def plan_e(prach_only):
    """Configuration E and its slot of 14 symbols offered back to back."""
    if prach_only:
        plan = FloorPlan(occasions=1, two_roots=False, start=0, length=1, ncs=2, zones=64,
                         roots=(0, 0), offsets=(150, 0), prach_thr=0, noise=40.0, symbols=14)
        plan.prach_users = [PrachUser(0, 0, 9, 1, 160.0, 3), PrachUser(0, 0, 40, 0, 150.0, 12),
                            PrachUser(0, 0, 17, 1, 170.0, 13), PrachUser(0, 0, 55, 0, 150.0, 13)]
        return plan
    plan = FloorPlan(occasions=1, two_roots=True, start=0, length=1, ncs=4, zones=32,
                     roots=(0, 35), offsets=(150, 0), prach_thr=0, pucch0_thr=0, pucch1_thr=0,
                     hop=(3, 9, 0, 6, 1, 11, 5, 8, 2, 10, 4, 7, 0, 6), noise=40.0, symbols=14)
    plan.prbs = (PrbPlan(False, 2, False, 13, 1, 70), PrbPlan(True, 5, False, 13, 1, 73),
                 PrbPlan(False, 7, True, 13, 1, 76), PrbPlan(True, 9, True, 13, 1, 79))
    plan.prach_users = [PrachUser(0, 0, 5, 1, 150.0, 2), PrachUser(0, 1, 20, 2, 150.0, 7),
                        PrachUser(0, 0, 11, 0, 180.0, 12), PrachUser(0, 1, 3, 3, 150.0, 13),
                        PrachUser(0, 0, 27, 1, 160.0, 13)]
    plan.pucch_users = [PucchUser(0, 90.0, j=1), PucchUser(1, 100.0, bits=0),
                        PucchUser(2, 110.0, j=2), PucchUser(3, 100.0, bits=0)]
    return plan


def build_thresholds(name, seed, summary, prach_only=False, eager=False, late=False):
    """Slot E back to back, F committed behind symbol 13, four one-beat
    symbols that activate F, G committed, and a one-beat symbol 0 that is
    the fourth start since F's activation. Without eager, G is committed
    once STATUS shows F, and with it at once, so that the detector must
    hold that slot start until E has retired. With late, E carries G's
    thresholds, the decisions that a snapshot overwritten by G would
    give."""
    case = RetireCase(name, seed, summary)
    e = plan_e(prach_only)
    f = replace(one_beat(e, 4), prach_thr=CLOSED, pucch0_thr=CLOSED, pucch1_thr=CLOSED,
                prach_min=1)
    g = replace(one_beat(f, 1), prach_min=2)
    if late:
        e = replace(e, prach_thr=g.prach_thr, pucch0_thr=g.pucch0_thr, pucch1_thr=g.pucch1_thr,
                    prach_min=g.prach_min)
    loads = [(0, zadoff_chu(ROOT_A))]
    if not prach_only:
        loads += [(35, zadoff_chu(ROOT_B))] + [(70 + 3 * n, base_sequence(n)) for n in range(4)]

    case.configure(e, loads, check_id=True)
    case.add_slot(e)
    case.add_slot(f, before={0: lambda: case.configure(f)})
    def commit_g():
        if not eager:
            case.poll(status(0))
        case.configure(g)
    case.add_slot(g, before={0: commit_g})
    case.checks.append(activations([(0, 1), (14, 0), (18, 1)]))
    case.poll(status(1))
    return case


def thresholds_case(name, seed, summary, prach_only=False, eager=False):
    case = build_thresholds(name, seed, summary, prach_only, eager)
    late = build_thresholds(name, seed, summary, prach_only, eager, late=True)
    late.detector = run(late.beats, late.ops, LANES)

    def check(detector):
        right = reports_of(detector, 13)
        wrong = reports_of(late.detector, 13)
        kept = [w for w in right if words.report_fields(w)["kind"] == words.REPORT_PRACH]
        if len(kept) < 10 or any(words.report_fields(w)["kind"] == words.REPORT_PRACH
                                 for w in wrong):
            return "G's thresholds do not remove the preambles of symbol 13"
        if not prach_only:
            last, late_last = right[-1], wrong[-1]
            if (words.report_fields(last)["kind"] != words.REPORT_FORMAT1
                    or words.report_fields(last)["dtx"] or not words.report_fields(late_last)["dtx"]
                    or late_last != last | (1 << 55)):
                return "the last report of symbol 13 is not a format 1 report that G makes DTX"
        case.symbol13 = (len(kept), right[-1], wrong[-1] if wrong else None)
        return None
    case.checks.append(check)
    return case


def case_thresholds():
    return thresholds_case(
        "thresholds", 2101,
        "E with two roots, PRACH_THR 0 and four length-1 PUCCH resources at symbol 13, "
        "14 symbols back to back, F committed behind symbol 13 and activated by the first "
        "of four one-beat symbols, G committed once STATUS shows F and activated by the "
        "next one-beat symbol 0. Symbol 13 must be decided with E's thresholds")


def case_prach():
    return thresholds_case(
        "prach", 2202,
        "E for PRACH alone (one root, ncs 2, 64 zones, PRACH_THR 0), F and G at "
        "PRACH_THR 65535, in the order of the thresholds case. The preambles of symbol 13 "
        "must be reported", prach_only=True)


def case_eager():
    return thresholds_case(
        "eager", 2101,
        "the thresholds case with G committed at once behind the four one-beat symbols, "
        "without waiting for STATUS. The one-beat symbol 0 that follows finds E still in "
        "the detector and may activate G only once E has retired",
        eager=True)


# ============================================================================
# Bank words reused by software
# ============================================================================

def build_reuse(name, seed, summary, early=False):
    """Slot A back to back, B committed behind symbol 13, and B's slot start.
    Beside the link from that start, STATUS is read until it shows B, and
    then the words of A's roots are written with other roots. C uses the
    new words. With early, the words are written before A's symbol 12, the
    reports that reuse during A's last symbols would give."""
    case = RetireCase(name, seed, summary)
    a = FloorPlan(occasions=1, two_roots=True, start=0, length=1, ncs=8, zones=17,
                  roots=(0, 40), offsets=(-230, 0), prach_thr=0, noise=40.0, symbols=14)
    a.prach_users = [PrachUser(0, 0, 4, 3, 150.0, 0), PrachUser(0, 1, 12, 6, 150.0, 0),
                     PrachUser(0, 1, 7, 1, 160.0, 11), PrachUser(0, 0, 15, 5, 150.0, 11),
                     PrachUser(0, 0, 9, 2, 150.0, 12), PrachUser(0, 1, 2, 7, 170.0, 12),
                     PrachUser(0, 1, 14, 0, 160.0, 13), PrachUser(0, 0, 1, 4, 150.0, 13)]
    b = replace(a, roots=(80, 120), symbols=4, groups={2: ([], []), 3: ([], [])})
    b.prach_users = [PrachUser(0, 0, 6, 1, 160.0, 1), PrachUser(0, 1, 10, 4, 150.0, 1)]
    c = replace(a, symbols=2)
    c.prach_users = [PrachUser(0, 0, 3, 5, 160.0, 0), PrachUser(0, 1, 16, 2, 150.0, 1)]
    loads = [(0, zadoff_chu(ROOT_A)), (40, zadoff_chu(ROOT_B)),
             (80, zadoff_chu(ROOT_C)), (120, zadoff_chu(ROOT_D))]

    def rewrite():
        case.load(0, zadoff_chu(ROOT_NEW_0))
        case.load(40, zadoff_chu(ROOT_NEW_1))

    def reuse():
        case.alongside()
        case.poll(status(0))
        rewrite()

    case.configure(a, loads, check_id=True)
    case.add_slot(a, before={12: rewrite} if early else None)
    case.add_slot(b, before={0: lambda: case.configure(b), 1: reuse})
    case.add_slot(c, before={0: lambda: case.configure(c)})
    case.checks.append(activations([(0, 1), (14, 0), (18, 1)]))
    return case


def case_reuse():
    case = build_reuse(
        "reuse", 2303,
        "A with two roots at words 0 and 40 and PRACH_THR 0, 14 symbols back to back, B "
        "(roots at 80 and 120) committed behind symbol 13 and activated by the next slot "
        "start. Beside the link from that start, STATUS is read until it shows B and "
        "words 0 to 34 and 40 to 74 are written with other roots, which C then uses. "
        "A's reports must be those of the old words")
    early = build_reuse("reuse", 2303, "", early=True)
    early.detector = run(early.beats, early.ops, LANES)

    def check(detector):
        counts = []
        for symbol in (12, 13):
            right = reports_of(detector, symbol)
            wrong = reports_of(early.detector, symbol)
            if right == wrong:
                return "the new words leave the reports of A's symbol %d as they were" % symbol
            counts.append(len(right))
        case.changed = counts
        return None
    case.checks.append(check)
    return case


CASES = {"thresholds": case_thresholds, "prach": case_prach, "eager": case_eager,
         "reuse": case_reuse}


# ============================================================================
# Main
# ============================================================================

CASE_README = """\
Case %s
=====%s

The files of this folder are generated by ``tests/gen_retire_cases.py`` from
the bit-accurate model. Do not edit them by hand, and regenerate them from
the repository root with ``python3 tests/gen_retire_cases.py %s``.
"""

README_HEAD = """\
=================
Retirement cases
=================

The cases in this folder are generated by ``tests/gen_retire_cases.py`` from
the bit-accurate model in ``model/``, with the stimulus builder of
``tests/gen_cases.py`` and the case builder of ``tests/gen_floor_cases.py``.
Do not edit them by hand. Regenerate them from the repository root with::

    python3 tests/gen_retire_cases.py

and check a case against the model with::

    python3 -m model.prd_model tests/cases/retire/thresholds

The files have the formats of the cases in ``tests/cases``, whose note gives
them, and ``apb.hex`` uses two more operations, which are listed in the
table below. Their address field holds ``STATUS`` (0x00C).

=========  ==================================================================
Operation  Meaning
=========  ==================================================================
4          read the register until its bits under data bits 31 to 16 equal
           data bits 15 to 0
5          the operations after it, up to the next symbol's, start once the
           first beat of the symbol before has been taken and run beside the
           link
=========  ==================================================================

The symbols of every case reach the detector faster than it correlates
them, so the last symbols of a configuration are still in the detector when
the next one becomes active. ``PRACH_THR`` is 0 in the first configuration
of each case, so every zone with a positive peak is reported, and the
planned users are among those reports.

The testbench finds the cases with ``+cases=cases/retire``, a path from
``tests/``. The runs are listed in the table below, with ``CASES`` standing
for that plusarg.

=================  ==========================================================
Run                Plusargs
=================  ==========================================================
retire_thresholds  ``+test=burst +case=thresholds CASES``
retire_prach       ``+test=burst +case=prach CASES``
retire_eager       ``+test=burst +case=eager CASES``
retire_reuse       ``+test=burst +case=reuse CASES``
retire_reuse_wait  ``+test=burst +case=reuse +poll_wait=12041 CASES``
=================  ==========================================================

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
    parser = argparse.ArgumentParser(description="Write the retirement cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the cases")
    args = parser.parse_args(argv)

    built = []
    for name in args.cases or list(CASES):
        case = CASES[name]()
        case.solve()
        case.write(os.path.join(args.out, name))
        built.append(case)
        print("%-10s %3d symbols %6d beats %4d ops %4d reports"
              % (name, case.symbols, len(case.beats), len(case.ops), len(case.detector.reports)))
        if hasattr(case, "symbol13"):
            count, right, wrong = case.symbol13
            print("           symbol 13: %d preambles, last report %016x, %s with G's thresholds"
                  % (count, right, "none" if wrong is None else "%016x" % wrong))
        if hasattr(case, "changed"):
            print("           A's symbols 12 and 13: %d and %d reports, which the new words change"
                  % tuple(case.changed))
    if not args.cases:
        with open(os.path.join(args.out, "README.rst"), "w") as handle:
            handle.write(readme(built))
    return 0


if __name__ == "__main__":
    sys.exit(main())
