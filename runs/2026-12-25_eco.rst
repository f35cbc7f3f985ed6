==============================================
Run record: PRACH floor ECO on the top of r7
==============================================

Run e1 is release 1.2's top: the PRACH floor (``PRACH_MIN``, specification,
section 3.8) added as an ECO on the routed top of run r7, the release run of
release 1.1. The partition is r7's own. The figures below come from ``make
eco`` and ``make eco-checks`` at commit ae43620 and from the whole sign-off
run of ``corinna_prd_eco`` with ``--record`` on the same layout.

1 What the ECO changed
======================

The netlist patch compared the patched synthesis with r7's routed netlist
on 16,384 random leaf values. It found 99 new registers and 17 changed
sinks of the release, ``u_apb.apb_rdata[15:0]`` (the read-back of 0x03C)
and ``u_decide.report_valid`` (the floor in the PRACH decision). No other
register's logic changed, and no register of the release changed its name
or bit. The patch report gives::

    start registers    14814
    new registers      99
    changed sinks      116
    cone cells         540
    removed gates      203

The layout stages then gave the figures in the table below, which the
``[frozen]`` check of the whole sign-off run confirms.

==========================================  ==================================================
Figure                                      Run e1
==========================================  ==================================================
cells added                                 673 (540 cone cells, 99 scan flops, 34 repair
                                            buffers), target at most 1,500
start cells moved                           0
start cells removed                         203, each gate left without a load and listed in
                                            ``signoff/corinna_prd_eco.except.toml``
start cells resized                         0
nets rerouted                               2,001 of the top's 43,674 nets (4.6%)
flops added by domain                       32 ``apb_clk`` (16 in each of chains 112 and 113,
                                            now 591 flops), 67 ``clk`` (in chains 100, 104,
                                            109, 110 and 111, at most 470 flops)
routed cells, top                           42,420 (r7: 41,950)
router and antenna violations               0 and 0
==========================================  ==================================================

Each new flop was joined to the clock leaf within 40 um whose arrival lies
nearest the mean arrival of the registers that feed it. The 109 new cells
that found no free site near their logic were legalized up to 27 um away,
and the repair and check stages timed and repaired their paths.

2 Trials
========

Three layouts were made. Their figures at the end of the ECO's check stage
are given in the table below.

=====  ==============================================  ===========  =========  ==========================================
Run    Change                                          Setup, SS    Hold, FF   Outcome
=====  ==============================================  ===========  =========  ==========================================
e1a    new flops on the nearest leaf                   +54.7 ps     +3.5 ps    dropped: setup below the 64 ps margin
e1b    leaf by the feeding registers' arrival          +68.4 ps     +3.1 ps    dropped: 7 ``apb_addr`` ports fed new
                                                                               gates with no buffer between
e1     cone inputs from each input port's buffer       +68.7 ps     +3.1 ps    kept
=====  ==============================================  ===========  =========  ==========================================

In e1a the worst path ran from ``u_decide.stage1_metric[14]`` through the
new 16-bit floor compare to ``u_decide.stage2_floor``::

    458.8  clock network delay (propagated)      launch, stage1_metric
    329.4  clock network delay (propagated)      capture, stage2_floor
    54.7   slack (MET)

The nearest leaf of ``stage2_floor`` lay 129 ps earlier than its launching
register's, and the compare is a chain of 13 gates, so the capture leaf is
now chosen by arrival. In e1b the sign-off electrical check failed on
``port_buffers`` (``apb_addr[7]`` to ``[11]`` and two more), because the new
read-back cone took the port nets themselves. Each input port drives its
logic through a buffer of its own, and the new loads now share it.

3 Timing before and after
=========================

The ECO's check stage timed every endpoint on extracted wires after its
route, at SS and FF with the layout constraints (both modes)::

    after the route, ss setup / hold         62.7 / 11.5
    after the route, ff setup / hold        163.0 / 1.2
    round 1 repaired and routed          10 nets, 0 router violations
    after round 1, ss setup / hold           67.9 / 11.5
    after round 1, ff setup / hold          163.0 / 3.2
    corners below the margins            0

The route moved the FF hold of the worst endpoint from +3.1 ps to +1.2 ps,
below the 3 ps margin, and one round of repair and routing brought it back.
The release and the ECO are compared in the table below.

======================================  ====================  ====================
Figure                                  Run r7                Run e1
======================================  ====================  ====================
flow setup at SS / hold at FF           +68.3 / +3.1 ps       +68.7 / +3.1 ps
sign-off setup / hold                   +59.3 / +2.6 ps       +60.9 / +2.8 ps
flat setup at SS / hold at FF           +18.3 / +3.1 ps       +18.3 / +3.1 ps
port budgets                            33 ports kept         33 ports kept
clock-tree slew, top, SS                64.5 ps               64.7 ps
SLVT share, whole design                21.2%                 21.2%
longest scan chain                      575                   591
======================================  ====================  ====================

4 Checks
========

The ECO netlist is proved equal to the patched RTL by the equivalence
checker in the patched copy, and sign-off's ``equiv`` and ``rtl`` checks of
``corinna_prd_eco`` compare it with the patched synthesis and RTL. The
register check stops on ``eco/faults/prach_min_after_thr.patch`` with the
fields that it moves. The twelve release runs and the eight floor runs pass
on the patched RTL, the floor runs on the ECO netlist in four states, the
scan shift through all 114 chains, the reset sweep of the patched copy, the
four-state reset simulation and the slot-start bench.

5 Stage time
============

The release run rebuilt both levels and the ECO from a clean checkout, with
4 threads for the placement and netlist stages and 8 for routing, as the
release's settings give. The times are given in the table below, from the
build folder's stage logs.

==============================================  ==========
Work                                            Time
==============================================  ==========
top of release 1.1, synthesis to GDS, reports   109 s
ECO step of ``make signoff`` (patched copy,     93 s
synthesis, patch, stages, fill, GDS, reports)
ECO layout stages (netlist 4 s, repair 7 s,     36 s
route 15 s, check 10 s)
==============================================  ==========

The ECO's route stage, global and detailed routing of 1,269 touched nets,
took 15 s, beside 9 s for the release's detailed route of the whole top, so the ECO saves little
time on this machine. What it keeps is the partitions, the placement and
the wiring of the start.

6 Release run
=============

``make signoff SIGNOFF_CORES=8 SIGNOFF_RELEASE=--release`` at commit
ac43aaf, from a clean checkout on an empty build folder, passed all 35
steps in 6,589 s. It rebuilt release 1.1, whose DEFs and GDS content equal
those of run r7 by their recorded digests, and then the ECO, whose DEF is
the same file as run e1's. The whole runs ended::

    SIGNOFF PASS prd_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_prd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS corinna_prd_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run, with the release bars, read::

    PASS  frozen       6 of 6 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 1910 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

7 Not checked
=============

* The floor runs count toward coverage and mutants as a second bench, which
  the release bars leave out, so a release's mutant figures come from the
  twelve release runs alone.
* The netlist patch classifies a sink as unchanged on random values. A
  sink that differs only on values it did not draw would be missed, and the
  equivalence proof of the ECO netlist stands behind it.
* The ECO repairs the touched paths only. Paths that the route disturbed
  elsewhere are timed and repaired in the check stage.
