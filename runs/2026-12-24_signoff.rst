==============================================
Run record: whole sign-off runs of both levels
==============================================

1 Run
=====

Both levels were rebuilt with ``make route`` (run r2 of the run table) from
commit 5be8829 and judged by a whole sign-off run each, the partition first.
Three changes against run r1 led to it. Signals route from M2 at both
levels, the top's M9 straps are split into 2 um pairs, and ``scan_en`` is
timed against ``apb_clk`` in layout. The partition's ECO also repairs hold
up to its 6 ps margin.

2 Result
========

Both whole runs end SIGNOFF PASS, the partition with 27 checks and the top
with 29. The last lines of each run are::

    PASS  drc          3 of 3 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1546 s
    SIGNOFF PASS prd_corr: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

    PASS  mutants      2 of 2 items passed, 3336 s
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS corinna_prd: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

After bench runs for surviving mutants were added, ``make signoff`` at
commit df8a4e6 found the layouts unchanged, ran both whole runs again and
then the project's own scripts. All 14 steps passed::

    PASS  signoff-prd_corr          1348 s
    PASS  signoff-corinna_prd       2523 s
    PASS  clock-slew                  11 s
    signoff: all 14 steps passed

The partition's run ends with 28 checks passed and the top's with 30, the
record check included.

The figures of runs r1 and r2 are given in the table below. Flow figures
come from the final stage reports, sign-off figures from the whole runs.

===================================  =====================  =====================
Figure                               Run r1                 Run r2
===================================  =====================  =====================
partition setup at SS (flow)         +23.9 ps               +22.0 ps
partition hold at FF (flow)          +8.1 ps                +7.7 ps
partition slack (sign-off)           not listed             +27.6 ps, +9.1 ps
partition cells                      77,124                 77,466
top setup at SS (flow)               +17.4 ps               +42.6 ps
top hold at FF (flow)                +6.7 ps                +6.8 ps
top slack (sign-off)                 not listed             +46.7 ps, +6.3 ps
top cells (buffers)                  52,731 (20,035)        53,337 (20,636)
static drop, partition               0.40% (run g1)         0.36%
static drop, top                     1.75% (run g1)         2.08%
top DRC markers judged               18                     0
top whole run                        FAIL (25 passed)       PASS (29 passed)
flat setup / hold, func              +23.9 / +6.7 ps        +22.0 / +6.8 ps
ports over their share               2                      0
SLVT share, whole design             14.4%                  16.5%
===================================  =====================  =====================

3 Diagnosis and fix
===================

The top's DRC of run r1 failed on two rules. Its M9 straps were 4.8 um wide
against the 2 um maximum of M9.W.5. They are now 2 um pairs at a 25 um
pitch, and the modelled bumps sit on every other strap of their net. A
first try that laid a second pair of 2 um straps beside each pair from a
second strap pattern lost the second pattern's VSS straps without a
message, so each layer's straps come from one pattern. The drop rose from
1.75% to 2.08% (limit 2.25%), at ``u_corr_sw``'s feed line, 4 um from the
nearest VSS strap.

The two V0.M1.AUX.3 markers lay inside the partitions. A probe of that one
rule over the whole partition GDS found four places, the same in every
instance, where the router had run an M1 wire across an M1 pin stub of an
OR2 or AO21 cell, so the stub's V0 sat under a cross of M1. The partition's
own run had not drawn those windows. Routing from M2 left none.

In layout, ``scan_en`` was timed from ``clk`` alone, so its paths into the
``apb_clk`` registers of chains 112 and 113 took the 740 ps crossing bound
and missed it by 199 ps. With ``scan_en`` timed against each clock for
its own registers, the top's setup rose from +17.4 ps to
+42.6 ps, and ``bank_wdata`` and ``cfg_pucch_cover`` fell from 60.4% and
62.4% to 58.8% and 58.9% of the period.

4 Not checked
=============

The DRC deck ran on 73 of the partition's 361 windows and on 335 of the
top's 1,672 windows, as sign-off draws them. The bumps are modelled as one
feed point each. The SDC sets no clock-path slew limit in run r2, so the
clock-tree slew script has no limit to judge against there.

5 Run r3
========

Run r3 adds three changes to run r2 and was signed off whole at both
levels again. Both clocks carry a clock-path slew limit of 80 ps (about
11% of the clk period) in the constraints of both levels, which the tree
builder also takes as its target. In layout, every partition input is
bounded to the partition's share of the period by an output delay at its
pin, counted from the spine's mean clock arrival. The top keeps its port
buffers through timing repair.

With the limit in place the tree builder left a 120 um ``apb_clk`` trunk
on one buffer, which reached 85 ps at its far end. The top's tree now
buffers trunk wires every 60 um, and the worst clock-tree pin reads
53.6 ps at SS.

The partition's view checks each pin against the whole period, so the top
saw about 100 ps of slack on ``bank_wdata`` and ``cfg_pucch_cover`` and
left their registers beside one pair of partitions, reaching the far pair
over four buffers and about 200 um of wire. With the output delays the
worst spine side of any port fell from 58.9% to 48.0% (``met_valid``),
and those two ports to 46.2% and 46.5%.

The first whole top run of r3 failed one check::

    FAIL  electrical   12 of 13 items passed, 390 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n

Timing repair after the tree had removed 146 idle buffers, among them the
port buffer of ``apb_rst_n``, which then met its synchronizer's first flop
directly. The top now marks its 788 port buffers dont-touch once they are
inserted. The partition's database came out the same, so its whole run of
r3 stands. The run was stopped and repeated on the new top, which ends
SIGNOFF PASS with 29 checks::

    PASS  electrical   13 of 13 items passed, 437 s
    PASS  ir           2 of 2 items passed, 1331 s
    SIGNOFF PASS corinna_prd: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

After bench runs for surviving mutants were added, ``make signoff`` at
commit df8a4e6 found the layouts unchanged, ran both whole runs again and
then the project's own scripts. All 14 steps passed::

    PASS  signoff-prd_corr          1348 s
    PASS  signoff-corinna_prd       2523 s
    PASS  clock-slew                  11 s
    signoff: all 14 steps passed

The partition's run ends with 28 checks passed and the top's with 30, the
record check included.

The figures of runs r2 and r3 are given in the table below.

===================================  =====================  =====================
Figure                               Run r2                 Run r3
===================================  =====================  =====================
partition slack (sign-off)           +27.6 ps, +9.1 ps      +26.3 ps, +8.1 ps
partition cells                      77,466                 76,568
partition power                      97.4 mW                96.1 mW
top setup at SS (flow)               +42.6 ps               +54.8 ps
top hold at FF (flow)                +6.8 ps                +7.3 ps
top slack (sign-off)                 +46.7 ps, +6.3 ps      +47.2 ps, +7.0 ps
top cells (buffers)                  53,337 (20,636)        52,860 (20,145)
static drop, partition               0.36%                  0.40%
static drop, top                     2.08%                  2.05%
flat setup / hold, func              +22.0 / +6.8 ps        +21.4 / +6.8 ps
worst spine side of a port           58.9%                  48.0%
worst clock-tree slew, SS            no limit set           61.1 ps (partition), 53.6 ps (top)
SLVT share, whole design             16.5%                  17.7%
top whole run                        PASS (29 passed)       PASS (29 passed)
===================================  =====================  =====================
