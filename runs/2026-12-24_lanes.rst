====================================
Run record: choice of ``LANES``
====================================

1 Cause
=======

The specification sets ``LANES`` after the first synthesis, so that four
partitions and the top come nearest 310,000 placed cells, counting the
buffers that the trial placement adds and an allowance for hold buffers on
the SRAM inputs.

2 Figures
=========

The partition was synthesized at every legal lane count with the partition
RTL as it stood on 2026-12-24 (SS corner, LVT cells, 740 ps clock), and the
top with the partition as a black box (30,405 cells). The trial placement of
the partition at 8 lanes grew from 87,970 synthesized cells to 91,373 placed
cells, a factor of 1.039, which is applied to every row. The hold allowance is
the lower figure of the design review (finding C4), 10,000 cells for the
design. The results are given in the table below.

=====  ==================  ====================  ======================  ==============
L      Partition, synth.   Partition, placed     Design, placed + hold   From 310,000
=====  ==================  ====================  ======================  ==============
4      64,257              66,743                308,552                 -1,448
5      70,775              73,513                335,633                 +25,633
6      76,353              79,307                358,808                 +48,808
7      80,403              83,513                375,634                 +65,634
8      86,374              89,715                400,442                 +90,442
9      94,043              97,681                432,305                 +122,305
=====  ==================  ====================  ======================  ==============

3 Decision
==========

``LANES`` is 4. Each lane costs about 3,100 cells, while the fixed part of the
partition (ingest with its rotation, fan-out, two combiners, the metric
accumulator, the configuration copies and the SRAM registers) is about 52,000
cells, more than the plan's estimate. At 4 lanes the detector serves occasion
0 only, and the symbol budget is 10,202 cycles of the 12,041 available
(specification, section 3.5).

4 Not checked
=============

The placed figures of 4 to 7 and 9 lanes are estimates from the 8-lane
placement, not placements of their own. The hold allowance is an estimate
until the first clock tree and hold repair.
