==================================================
Run record: re-spin with the floor and spare cells
==================================================

Runs s1 to s4 rebuild both levels from synthesis for release 1.3, with the
PRACH floor in the RTL and spare-cell islands in both levels
(specification, sections 3.8 and 7.7). Run s4 is the release layout. Its
figures come from the flow at commit 2dc89c8 and from the whole sign-off
runs of both levels with ``--record`` on the same layouts.

1 What the fold and the spares changed
======================================

The partition's RTL is unchanged, and its synthesized netlist is byte for
byte that of release 1.1 (run r7). Its layout changes only through the
islands, which detailed placement, the tree and repair work around. The
top is synthesized again from the folded RTL, so the floor's 99 flops and
its compare are placed, clocked and chained with the rest of the spine
rather than patched in. The floorplan DEF of each level keeps release
1.2's units, outline, rows, tracks, pins, block places and grid
(``runs/floorplan_r7.tsv``, checked by ``make signoff``).

The islands are given in the table below (``reports/spare_cells.rpt`` and
the spare-cell check of run s4).

==================================  ==================  ==================
Figure                              Partition           Top
==================================  ==================  ==================
islands (grid, added, dropped)      50 (32, 23, 5)      56 (18, 38, 0)
spare cells                         750                 840
spare area, share of cell area      99.9 um2, 0.94%     111.9 um2, 1.38%
farthest functional cell            24.41 um            24.30 um
functional cells (spares apart)     72,594              42,552
==================================  ==================  ==================

At the top most added islands stand in the channels between the partition
pairs, whose rows hold few cells but must be covered all the same.

2 Runs
======

The layouts are given in the table below, with the flow's final stage
report (setup at SS and hold at FF with the functional constraints) and
the sign-off slack (``--only slack``, the whole runs for run s4).

=====  ====================================================  ================  ================  ===============
Run    Change                                                Flow, top         Sign-off, top     Sign-off, part.
=====  ====================================================  ================  ================  ===============
s1     release 1.1's flow, settings and margins with the     +40.0 / +3.7 ps   +40.5 / +3.5 ps   +21.7 / -1.3 ps
       spare stage
s2     the routed ECO takes out idle hold cells on paths     +44.0 / +3.8 ps   +47.0 / +3.5 ps   (as s1)
       below 70 ps of setup, one a path
s3     the partition's inputs held 6 ps more in layout       +58.9 / +3.8 ps   +64.5 / +2.5 ps   +25.4 / +2.9 ps
s4a    every idle hold cell taken out, by the resizer's      +46.0 / +3.3 ps
       removal, with a 64-endpoint bound
s4b    own removal of each cell, the resizer's hold repair   +52.7 / +3.6 ps   +50.9 / +0.8 ps
       for the misses after the ECO's route
s4     up to three passes, a ``BUFx2`` at each endpoint      +58.8 / +3.6 ps   +66.0 / +0.8 ps   +25.4 / +2.8 ps
       that the ECO's route leaves short
=====  ====================================================  ================  ================  ===============

Run s1's top bound on ``rpt_ready`` into ``u_report.count[0]``, whose path
carried three hold cells that the global-route stage's repair had placed on
estimated wires and on that stage's flat reference::

    370.0  813.4 v input external delay
     30.3  844.6 v hold10933/Y (BUFx4_ASAP7_75t_L)
     43.9  888.5 v port_buffer6471/Y (BUFx2_ASAP7_75t_L)
    ...
     32.6 1009.8 v hold10863/Y (BUFx4_ASAP7_75t_L)
     30.5 1040.3 v hold10864/Y (BUFx4_ASAP7_75t_L)
                               40.0   slack (MET)

Extraction gave that endpoint 41.7 ps of hold to spare at FF. The
partition's sign-off read ``scan_in[8]`` into ``u_metric.queue[7][22]`` at
-1.3 ps of hold, 6.2 ps below the flow's layout session, because it forms
the input's reference from a register of its own session. Run s3 met both
levels, but its top kept 1,901 hold cells against a target of 1,800, so the
ECO took out every idle hold cell in the runs after it. The spare net's
rename from ``spare_N_tie`` to ``spare_N_low`` between s3 and s4a changed
the partition's placement and with it the top's, which explains the
spread of the top's figures from s3 to s4. In run s4a the resizer's
removal kept 38 cells next to ports and the bound of 64 endpoints kept the
shared hold cell at ``rpt_ready``; in run s4b the resizer's hold repair put
three buffers in a row on ``u_report.write_ptr[2]`` for a miss of 3.3 ps
after the ECO's route. Run s4's ECO report gives::

    idle hold cells removed          688 of 1948 in 2 passes, 6 below 70 ps of setup
    misses after the first route     min ss -0.2, min ff -3.7
    endpoints given a hold cell      21
    misses after                     none

Run s4's worst setup paths are ``u_decide.product_low[2]`` to
``u_decide.stage4_above_low`` at the top (+58.8 ps in the flow) and
``u_metric.taken_rotation[23]`` to ``u_metric.product_high[46]`` in the
partition (+22.8 ps).

3 Figures
=========

The figures of release 1.2 and run s4 are given in the table below.

==========================================  ==================  ==================
Figure                                      Release 1.2         Run s4
==========================================  ==================  ==================
sign-off setup, partition / top             +24.2 / +60.9 ps    +25.4 / +66.0 ps
sign-off hold, partition / top              +3.5 / +2.8 ps      +2.8 / +0.8 ps
flat setup / hold, SS and FF                +18.3 / +3.1 ps     +22.8 / +3.6 ps
hold cells, partition / top                 1,875 / 1,284       1,920 / 1,282
routed cells without spares, part. / top    72,687 / 42,420     72,594 / 42,552
clock-tree slew, partition / top (SS)       61.4 / 64.7 ps      58.1 / 75.6 ps
SLVT share, whole design                    21.2%               19.2% (spares in)
power, partition (sign-off)                 96.31 mW            96.28 mW
power, top with partitions (sign-off)       422.47 mW           422.60 mW
static IR drop, partition / top             0.39% / 2.14%       0.35% / 2.14%
scan chains, longest                        591 flops           591 flops
==========================================  ==================  ==================

4 Whole runs
============

The whole runs with ``--record`` on run s4 took 62 minutes together at 8
cores and ended::

    SIGNOFF PASS prd_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corinna_prd: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's ``faults`` check ran the floor runs on each planted fault::

    floor_ignored      printed 'report 5 mismatch: got 4d14240003fffbff (PRACH occ 0 sym 13 preamble 5 ...)'
    readback_missing   printed '0x03c reads 00000000, expected'
    floor_other_epoch  printed 'expected 4d08280000016b15 (PRACH occ 0 sym 13 preamble 2 advance 10 ...)'
    floor_strict       printed 'expected 4d08100003fffc00 (PRACH occ 0 sym 13 preamble 2 advance 4 ...)'

Power is 96.28 mW in the partition and 422.6 mW at the top with its
partitions, and the static drop 0.35% and 2.14%. Coverage is 99.8% of lines
and 98.5% of branches in the partition and 99.5% and 98.2% at the top, and
the mutants are caught at 93.3% / 90% and 96.7% / 80%, with the survivors
of release 1.1.

5 What failed or went unchecked
===============================

* The top's sign-off hold is +0.8 ps, against +2.8 ps in release 1.2. It
  meets the target (not negative), but it is below the flow's 3 ps hold
  margin, which covered the gap between the flow and sign-off until now.
* The top's clock-tree slew rose to 75.6 ps, within the 80 ps limit.
* The clock-tree slew check stopped on the spare flops' tied clock pins
  (100 outside the clock network in the partition) until it counted a
  spare clock pin on a tie-low net apart. It still fails on any other
  register outside the tree.
* The first insertion trials failed the placement check on spare flops
  across the top's upright M3 straps and 1.2 to 2 um from a partition's
  edge, and the first grid needed 59 islands in the partition (1.12% of
  its cell area) before the added islands were chosen by the points they
  cover and the redundant ones dropped.
* The shared-cell move of run s3 (a shared hold cell replaced by cells at
  the few endpoints that need it) moved no cell in any run and is not in
  run s4's flow.
* ``make route`` leaves ``place.def`` and the placement report as an
  earlier ``make place`` wrote them, because they are made by ``make
  place`` alone. In the working build they were still run s1's, so the
  placed figures of release 1.3 are those of CI at commit 12ddf7c, whose
  placed DEFs equal the release run's (partition +30.6 ps and 69,897
  cells, top +39.0 ps and 38,083 cells, spares in).
* The pitch of 22 um was chosen from three insertion trials (21, 22 and
  23 um) on the partition's global placement, not derived in closed form.
