==============================================
Run record: first placement at eight lanes
==============================================

1 Run
=====

Both levels were taken from synthesis through detailed placement at full
size with ``LANES`` at 8, the partition outline of the plan (178 um by
176 um) and the die of the plan (416 um by 364 um), timed at SS with the
functional constraints, scan flip-flops in and ideal clocks.

2 Result
========

The figures are given in the table below.

==========================  ==============  ==============
Figure                      ``prd_corr``    ``corinna_prd``
==========================  ==============  ==============
cells after synthesis       86,922          32,682
cells after placement       90,526          37,367
taps and end cells          5,879           4,342
cell area                   13,215 um2
utilization                 76.5%           87.8%
WNS at SS                   -142.0 ps       -37.8 ps
TNS at SS                   -8,395.5 ps     -2,123.7 ps
==========================  ==============  ==============

The ten worst partition paths start at the input ``met_ready`` and end in
the metric queue's counters::

    met_ready (in)                     444.4 ps external delay
    ... 3 x FAx1 carry chain ...
    u_metric.queue_count[5]/D         851.6 ps arrival, -160.2 ps slack

The worst path inside the partition is -68.9 ps, from the fan-out's
duplicated ``z`` registers to a lane's product register. At the top the
worst path runs from ``rpt_ready`` into the report queue's output register
(-37.8 ps).

3 Diagnosis and fix
===================

``met_ready`` is the one partition input that is not registered at the
port, against the interface specification's rule, and the spine's 60% share
of the cycle leaves only 296 ps for the queue's count update behind it. The
port is to be registered, with the queue allowing for the extra cycle. The
partition's cells need 13,215 um2 against the 8,889 um2 that the plan's
outline gives at 62%, and four partitions with the top come to about 399,000
placed cells. Both led to the choice of 4 lanes and a new outline (run record
of the choice of ``LANES``).

4 Not checked
=============

Clock trees, hold, routing and scan stitching were not run. One placement
seed was used.
