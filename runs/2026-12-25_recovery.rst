==========================================
Run record: hold-repair recovery (r7)
==========================================

Release 1.0 (run r6) spent about 36,000 of the design's 358,892 routed
cells on hold repair: 6,064 buffers in each partition and 11,688 at the
top. Run r7 rebuilds both levels from the same RTL with the chains ordered
along the clock tree, a hold margin of 3 ps with the flat reference kept to
the top's ``clk`` ports, repair of missed endpoints only and the kit's hold
cells, and holds 8,795 hold cells in the whole design. ``make growth`` and
``make growth-prd_corr`` give the breakdowns of both runs, whose reports
lie beside this record (``growth_r6_prd_corr.rst``,
``growth_r6_corinna_prd.rst`` and the same for run r7).

1 Paths that were read
======================

The hold buffers of runs r6 and r7 are given by path in the table below,
from the growth reports. A buffer is needed where its endpoint would miss
without it, serves the margin where the endpoint would land between 0 and
the margin (6 ps in the partition and 12 ps at the top in run r6, 3 ps in
run r7), and is padding where the endpoint met the margin without it.

=====================================  ======================================  ======================================
Path                                   r6: buffers, needed, margin, padding    r7: buffers, needed, margin, padding
=====================================  ======================================  ======================================
partition, SRAM inputs                 3,137   3,117   18      2               1,239   1,231   8       0
partition, scan shift                  1,275   204     415     656             0       0       0       0
partition, ``cfg_*`` inputs            1,108   1,108   0       0               511     511     0       0
partition, ``bank_*`` and ``smp_*``    424     424     0       0               113     113     0       0
partition, other                       120     59      3       58              12      11      1       0
top, scan shift (``clk``)              8,620   1,797   6,718   105             3       3       0       0
top, ``pusch_in_data`` and stations    1,570   1,240   270     60              755     701     23      31
top, ``smp_*`` and ``scan_in``         715     715     0       0               368     368     0       0
top, other                             783     119     635     29              158     110     21      27
=====================================  ======================================  ======================================

Four causes stand out. Neighbouring chain flops hung on different
branches of the tree, so the 5% clock-path derate of their unshared
segments and the 8 ps hold uncertainty failed their Q-to-SI paths
(1,797 needed buffers at the top, 204 in the partition). The top's 12 ps
margin, which only the flat timing of its ports needs, took 6,718 buffers
on scan shift paths alone. The partition's repair padded met endpoints
(716 buffers), most of them at global route. The SRAM inputs need about
50 ps of hold at FF, which the repair built from stacks of BUFx2 and BUFx4.

2 Fix
=====

* The tree stage orders each domain's chains again as one walk over the
  tree it built, leaf group by leaf group, and cuts the walk into chains of
  equal length. 10,592 of 11,062 neighbour pairs in the partition and
  13,519 of 14,606 at the top share their leaf, the chains stay at 555 and
  575 flops at most, and the flop-to-flop wire fell from 21,910 um to
  20,429 um in the partition and from 40,556 um to 36,730 um at the top.
  The scan shift simulation passes through every chain.
* Both levels repair hold to 3 ps, only below it, and the top's layout
  constraints time the ``clk`` ports from the flat mean arrival
  (specification, section 7.6).
* Hold repair runs after setup repair and alone may use the HB hold cells.
  In run r7, 1,614 of the partition's 1,875 hold cells and 981 of the 1,284
  that the top's final database holds are HB cells.
* Hold repair at the top keeps 60 ps of setup (section 3).

3 Tried and dropped
===================

The trials are given in the table below. Each is a full route of both
levels from the same placement, judged at the stage reports and, where
marked, at sign-off.

=====  =====================================================  =========  =========  =======  ===========================================
Run    Change                                                 Top setup  Top hold   Top      Outcome
                                                              (flow)     (flow)     cells
=====  =====================================================  =========  =========  =======  ===========================================
h1     all of section 2, setup margin 5 ps, the flat          +19.3 ps   +3.5 ps    42,522   dropped: the constraints formed the flat
       reference formed when the constraints are read                                        mean without wires (313 ps against 403 ps),
                                                                                             so the check was 24 ps early and hold cells
                                                                                             on ``rpt_ready`` took its setup
h2     flat reference applied once the wires are in           +38.5 ps   +3.9 ps    42,429   dropped: a hold cell at the ``rpt_ready``
                                                                                             port cost every report-queue path 21 ps
r7a    setup margin 45 ps, also for hold repair               +47.3 ps   +3.5 ps    41,955   recorded, then dropped: sign-off read
                                                                                             +43.6 ps, 10.6 ps below release 1.0
r7     hold repair keeps 60 ps of setup                       +68.3 ps   +3.1 ps    41,950   released
=====  =====================================================  =========  =========  =======  ===========================================

The partition was the same in all four (72,687 cells, +18.3 ps and
+2.5 ps in the flow). In run r7a the worst sign-off paths ran from
``rpt_ready`` to ``u_report.count[0]``, with two hold buffers on the shared
last stage and sign-off's reference register for the input budget at
448.9 ps against the flow's 440.2 ps at SS::

    0.3700    0.8189 v input external delay
    0.0244    1.0125 v hold9891/Y (BUFx2_ASAP7_75t_L)
    0.0292    1.0416 v hold9892/Y (BUFx4_ASAP7_75t_L)
              0.0436   slack (MET)

The flat reference first took the spine register nearest the flat mean at
both corners, which left gaps of up to 6.6 ps at one corner and more at
the other. It now takes the register whose gap is most nearly the same at
both corners (spreads of 4.0 to 6.3 ps) and moves the check by the larger
gap.

4 Release sign-off
==================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RELEASE=--release`` ran at commit
fed489c from a clean checkout on an empty build folder. Its build gave the
recorded layouts of both levels DEF for DEF, all 16 steps passed, and both
whole runs ended SIGNOFF PASS under the release bars and matched the
record, as the lines below show. ``make handoff`` on the same databases
built 110 views and read all 73 checks back (``2026-12-25_handoff_r7.rst``).

::

    SIGNOFF PASS prd_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_prd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       14 of 14 items passed      (prd_corr)
    PASS  record       16 of 16 items passed      (corinna_prd)
    signoff: all 16 steps passed

5 Before and after
==================

The figures of both releases are given in the table below. Run r6 is
release 1.0 (``make signoff`` at commit 0c24cd7), and run r7 release 1.1
(``make signoff`` at commit fed489c, with the same figures as its recorded
runs).

==============================  ====================  ====================
Figure                          r6                    r7
==============================  ====================  ====================
hold cells, partition           6,064                 1,875
hold cells, top                 11,688                1,284
routed cells, partition         76,568                72,687
routed cells, top               52,620                41,950
routed cells, design            358,892               332,698
cell area, partition / top      10,993 / 8,896 um2    10,635 / 8,033 um2
power, partition (sign-off)     96.49 mW              96.31 mW
power, top with partitions      423.13 mW             422.36 mW
setup, partition (sign-off)     +26.3 ps              +24.2 ps
hold, partition (sign-off)      +8.1 ps               +3.5 ps
setup, top (sign-off)           +54.2 ps              +59.3 ps
hold, top (sign-off)            +11.0 ps              +2.6 ps
flat setup / hold               +21.4 / +5.2 ps       +18.3 / +3.1 ps
port budgets kept (of 33)       33 (worst 52.8%)      33 (worst 46.0%)
clock-tree slew, SS             61.1 / 54.9 ps        61.4 / 64.5 ps
SLVT share, design              17.7%                 21.2%
static drop, partition / top    0.40% / 2.14%         0.39% / 2.14%
==============================  ====================  ====================

The partition's power fell by 0.2%, because its ten SRAMs draw 53.8 mW of
its 96.3 mW and its flops and clock tree 28.8 mW, while the hold buffers
that were removed drew little. The top states each partition at 100 mW, as
in release 1.0, so its figure moves with the spine alone (23.1 mW to 22.4 mW). The SLVT share
rose because setup repair now runs on its own ahead of hold repair and
swapped more cells, and because the cells it counts against fell by 26,000.

6 Not checked
=============

* The trials h1, h2 and r7a were judged by the flow's reports, and r7a
  also by a whole sign-off run of the top. Their databases were not kept.
* The gap between the flow's and sign-off's hold was read at the worst
  endpoint of each level, not endpoint by endpoint.
* The hold cells' own router faults and pin access were judged by the
  router's checks and sign-off's sampled DRC windows only.
