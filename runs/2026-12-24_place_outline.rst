====================================================
Run record: placement with repair on the new outline
====================================================

1 Run
=====

Both levels were taken from synthesis through detailed placement, timed at
SS with the functional constraints, scan flip-flops in and ideal clocks
(run p5 of the run table). The partition outline grew from 184 um by 180 um
to 188 um by 183.6 um, and detailed placement now repairs setup with a
10 ps margin after design repair.

2 Result
========

The figures of the run before (p4, without repair) and of this run are
given in the table below.

==========================  ==============  ==============  ==============  ==============
Figure                      partition p4    partition p5    top p4          top p5
==========================  ==============  ==============  ==============  ==============
outline                     184 x 180 um    188 x 183.6 um  428 x 372 um    436 x 379.2 um
cells after placement       69,862          69,287          37,398          37,519
utilization                 63.6%           61.0%           n/a             n/a
SLVT share                  not counted     21.2%           not counted     8.4%
WNS at SS                   -86.5 ps        +31.7 ps        -65.5 ps        +81.9 ps
TNS at SS                   -1,245.9 ps     0               -4,050.6 ps     0
==========================  ==============  ==============  ==============  ==============

The design counts 4 x 69,287 + 37,519 = 314,667 placed cells. The worst
partition path now runs through the combiner's energy adder::

    g_combine[0].u_combiner.x2_product[168]/CLK     0.0 ps
    _124702_/Y (MAJx2_ASAP7_75t_SL)                581.5
    g_combine[0].u_combiner.out_energy[47]/D        653.1 ps arrival, +31.7 ps slack

3 Diagnosis and fix
===================

The paths of run p4 that started at ``met_ready``, ``rpt_ready`` and the
reset station ended in nets that the placement stage never buffered, such
as one OR3x4 that drove 46 loads and one BUFx4 that drove 64. Setup repair
in detailed placement buffers and sizes them, so no RTL change was needed.
The outline grew because 186 um by 182 um already reached 62.1% before
repair. At 183.6 um the partition is 85 steps of the 2.16 um macro grid, and
the north pair of the top stands on a whole number of M4 tracks.

The layout constraints give paths from ``scan_en`` two cycles. Without that
exception the tree to every scan-enable pin took most of the partition's
repair, and at the top the path from the south pin to the north pair missed
by 64 ps, which left paths in ``u_decide`` at -33.8 ps.

4 Not checked
=============

Timing is at placement with ideal clocks and one placement seed. Clock
trees, hold and routing follow in the route run.
