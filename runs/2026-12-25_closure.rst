====================================================
Run record: closure after the symbol-record fix
====================================================

Runs r4 to r6 rebuild both levels after the one RTL change since the
freeze, and the release sign-off of run r6 judges them. Run r6 was first
built in a scratch folder and then rebuilt from a clean checkout on an
empty build folder by ``make signoff`` at commits 530be70 and 0c24cd7, which
gave the same layouts and figures.

1 Cause and fix
===============

The bench case ``records`` failed at both levels in both simulators. A run
of one-beat symbols brought a third symbol start into a partition while two
waited, and the ingest keeps two records, so every start behind the lost
record took the next symbol's configuration. The spine's ingress now sends
a beat with ``smp_first`` only six cycles after the previous one, once the
partitions' ready that follows it has come back (specification, section
3.2, and interface, section 7). The partition's logic is unchanged, and
its layout of run r4 equals that of run r3 cell for cell.

``records`` is now a sign-off bench run at both levels, and ``burst``
sends its one-beat symbols back to back again. Both testbenches fail a run
in which a partition takes a start whose record it does not keep, which was
seen with the spine's gap set to 0.

2 Cell growth of the top
========================

``make growth`` lists the cells of every stage database of the top by the
step that added them, and traces each repeater to its net group. In run r3
the top grew from 37,038 placed cells to 52,860, as the table below gives.

===================  =======  =======  =========
Cause                r3       r6       Change
===================  =======  =======  =========
hold repair          +11,868  +11,688  -180
design repair        +1,814   +1,801   -13
clock tree           +1,377   +1,396   +19
port buffers         +788     +731     -57
rebuilt logic        +58      +46      -12
setup repair         -53      -61      -8
long-wire repeaters  +4       +11      +7
synthesis cells      -34      -50      -16
total                +15,822  +15,562  -260
===================  =======  =======  =========

Hold repair makes three quarters of the growth. In run r3 about 5,000 of
its buffers sat on endpoints that met the 6 ps margin, because the repair
pads met endpoints unless told not to. The top's repair now keeps to
endpoints below its margin. Without the padding the top's own hold stayed
at +6.1 ps (run r5), but flat timing left the PUSCH inputs at +0.3 ps,
because the port budgets count from the mean clock arrival of the whole
design's registers, which lies earlier than the top's own. The margin,
which exists for flat timing, is therefore 12 ps at the top (run r6), and
the hold buffers are back at 11,688, now each for an endpoint below that
margin.

The hold buffers of run r6 are given by path in the table below. A buffer
is needed where its endpoint would miss without it, and serves the margin
where the endpoint would land between 0 and 12 ps.

=============================================  =========  =======  ======  ======  ============
Path                                           Endpoints  Buffers  Needed  Margin  Worst without
=============================================  =========  =======  ======  ======  ============
scan shift, ``clk`` register to register       7,771      8,620    1,797   6,718   -20.3 ps
``pusch_in_data`` to the north stations        447        1,382    1,203   172     -37.6 ps
``smp_*`` to the spine's input FIFO            170        549      549     0       -24.2 ps
scan shift, ``apb_clk``                        395        396      39      347     -2.2 ps
PUSCH station to station                       157        188      37      98      -5.5 ps
``scan_in`` to the chain heads                 32         166      166     0       -59.1 ps
other register to register                     662        387      80      288     -7.5 ps
=============================================  =========  =======  ======  ======  ============

The rest stands for the following reasons.

* Scan shift paths need hold buffers because the 5% clock-path variation
  of the specification applies to the segments of the tree that two
  neighbouring chain flops do not share. Timing without the clock-path
  derate left 2 such endpoints below 0 instead of 869. Fewer buffers would
  need the chains stitched within clock-gate groups.
* The inputs from the front end and the FFT block are launched from the
  reference register's early arrival with a minimum delay of 0 and no
  common-path credit, which sign-off reads as written. A minimum delay
  agreed with those blocks would remove most of these buffers.
* Design repair buffers 1,810 nets for crosstalk near the partitions
  (846 of them on the PUSCH bus). No limit asks for them, but the design has
  no crosstalk sign-off, so the router's own repair is kept.
* The partition inputs have no hold check in layout, because the output
  delay that bounds their setup drops it. The constraints' note said the
  opposite and is corrected. The sign-off constraints check every one, and
  the worst had +53.5 ps in run r3.

The spine is not full. Its standard cells take 9,029 um2 of 25,987 um2 of
rows (34.7%). The 89% that the flow reports counts the four partitions as
cells of the core.

3 Before and after
==================

The results of the top are given in the table below. Setup is at SS and
hold at FF with extracted wires, and flat timing covers both levels with
their parasitics in ``func`` and ``shift``. The partition's layout is the
same in all four runs (76,568 cells, setup +21.4 ps, hold +6.8 ps).

==============================  ========  ========  ========  ========
Figure                          r3        r4        r5        r6
==============================  ========  ========  ========  ========
RTL                             frozen    fixed     fixed     fixed
hold repair of met endpoints    padded    padded    none      none
hold margin                     6 ps      6 ps      6 ps      12 ps
cells                           52,860    51,680    47,061    52,620
buffers                         20,145    18,847    14,237    19,796
setup WNS                       +54.8 ps  +27.7 ps  +24.6 ps  +47.1 ps
hold WNS                        +7.3 ps   +6.5 ps   +6.1 ps   +12.0 ps
flat setup WNS                  +21.4 ps  +21.4 ps  +21.4 ps  +21.4 ps
flat hold WNS                   +6.8 ps   +3.9 ps   +0.3 ps   +5.2 ps
port budgets kept (of 33)       33        33        33        33
clock-tree slew, worst          53.6 ps   53.2 ps   53.4 ps   54.9 ps
==============================  ========  ========  ========  ========

The whole sign-off run of the top on run r4 passed 28 checks, DRC on 335
of 1,672 windows among them, and failed only levels (the partition's pass
had been copied from run r3) and record (the top's power with partitions at
100 mW, and setup slack). Run r5 was judged at the flow's checks and flat
timing only.

4 Worst paths
=============

The worst paths that remain are given in the table below, with what would
be tried next on each.

============================  ========  ===============================================  ==========================================
Level and check               Slack     Path                                             Next
============================  ========  ===============================================  ==========================================
partition setup, SS           +21.4 ps  ``u_combiner.x1_previous[1]`` to                 a pipeline register in the product, or
                                        ``x2_product[94]`` (combiner product)            SLVT on its adder
partition hold, FF            +6.8 ps   ``x2_product[166]`` to ``out_energy[46]``        none needed, met with the 6 ps margin
top setup, SS                 +47.1 ps  ``u_peak.newer_metric[0]`` to                    none needed
                                        ``u_peak.cand_peak``
top hold, FF                  +12.0 ps  spine input FIFO, ``beat[76]`` to ``beat[74]``   none needed
flat hold, SS                 +5.2 ps   ``pusch_in_data[366]`` to                        a minimum input delay agreed with the
                                        ``u_pusch.north_data[366]``                      front end
flat setup, SS                +21.4 ps  the partition's combiner path above              as the partition
============================  ========  ===============================================  ==========================================

5 Release sign-off
==================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RELEASE=--release`` ran at commit
530be70 and again at commit 0c24cd7, which adds the top's closing run, each
from a clean checkout on an empty build folder. All 16 steps passed both
times, and both whole runs ended SIGNOFF PASS under the release bars, as
the lines of the run at 0c24cd7 below show.

::

    SIGNOFF PASS prd_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_prd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  partition-power: top states 100.00 mW, partition run measured 96.49 mW

The steps of ``make signoff`` at 0c24cd7 ended as below.

::

    PASS  build                      156 s
    PASS  signoff-prd_corr           944 s
    PASS  partition-power              0 s
    PASS  signoff-corinna_prd       2191 s
    PASS  flat-timing                 10 s
    PASS  port-budget                 11 s
    PASS  slvt-share                   9 s
    PASS  floorplan-prd_corr           4 s
    PASS  floorplan-corinna_prd        3 s
    PASS  scan-shift                   5 s
    PASS  scan-en-late                 4 s
    PASS  reset-x                      0 s
    PASS  reset-sweep                192 s
    PASS  layout-prd_corr             21 s
    PASS  layout-corinna_prd          22 s
    PASS  clock-slew                  34 s

The figures of the whole runs are given in the table below.

=============================  ====================  ====================
Figure                         ``prd_corr``          ``corinna_prd``
=============================  ====================  ====================
setup slack (sign-off)         +26.3 ps              +54.2 ps
hold slack (sign-off)          +8.1 ps               +11.0 ps
static drop                    0.40%                 2.14%
power                          96.5 mW               423.1 mW
coverage, lines / branches     99.80% / 98.53%       99.46% / 98.20%
mutants, all / control         28 of 30 / 18 of 20   29 of 30 / 16 of 20
DRC windows drawn              73 of 361             335 of 1,672
=============================  ====================  ====================

The surviving mutants are 8, 12, 102 and 104 at the partition and 4, 90,
92, 94 and 108 at the top. Mutant 100 at the top (a buffer taken as free
in the third cycle of its close) survived the run at 530be70, because the
back-to-back burst run and the spine's start gap keep starts out of that
cycle. The closing run added at 0c24cd7 catches it. The routed netlists of both levels were proved equal to
the RTL (``make equiv-final-prd_corr equiv-final-corinna_prd``), and
``make handoff`` built and read back every hand-off view
(``2026-12-25_handoff.rst``).

6 Not checked
=============

* The DRC deck runs on the windows that the sign-off command draws, not on
  the whole layout.
* Run r5's layouts were not given to a whole sign-off run.
* Crosstalk is not analysed; the router's own crosstalk repair stands in.
