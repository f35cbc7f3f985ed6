==============================================
Run record: partition placement at four lanes
==============================================

1 Run
=====

The partition was taken from synthesis through detailed placement with
``LANES`` at 4 in the new 184 um by 180 um outline, timed at SS with the
functional constraints, scan flip-flops in and ideal clocks. The
placement stage repairs slew and capacitance only, so no path had timing
repair.

2 Result
========

The figures before and after the change of lane count and outline are given
in the table below.

==========================  ==============  ==============
Figure                      8 lanes         4 lanes
==========================  ==============  ==============
cells after synthesis       86,922          67,041
cells after placement       90,526          69,983
cell area                   13,215 um2      10,338 um2
core area                   31,284 um2      33,073 um2
utilization                 76.5%           63.6%
WNS at SS                   -142.0 ps       -95.6 ps
TNS at SS                   -8,395.5 ps     -3,667.2 ps
==========================  ==============  ==============

Utilization is 1.6 points over the 62% target. The worst paths still start
at ``met_ready``, now through the new output stage of the metric queue::

    met_ready (in)                      444.4 ps external delay
    _072713_/Y (OR3x4)     fanout 50    575.2
    rebuffer863/Y (INVx1)  fanout 17    670.2
    u_metric.met_last/D                 785.9 ps arrival, -95.6 ps slack

3 Diagnosis and fix
===================

The stage's enables fan out to 33 flip-flops from an input that arrives at
60% of the cycle, and the placement stage does no timing repair, so one
OR3x4 drives 50 loads. ``met_ready`` leaves a register in the spine, so the
budget table now gives the partition 60% of the cycle on that port and the
spine 40%, which keeps the rule of at least 40% on each side.

4 Not checked
=============

The run predates the ``met_ready`` budget change. Clock trees, hold, routing
and scan stitching were not run.
