=================================
CORINNA-PRD integration notes
=================================

1 Placement in the chip
=======================

CORINNA-PRD is a 436 um by 379.2 um block with its sample link and the PUSCH
input on the north edge, the PUSCH output, the report link and scan on the
south edge, and APB with the interrupt on the east edge. The north edge abuts
the FFT block. The north and south signal pins lie within the 60 um spine at
the middle of the edge, on M3, M5 and M7. The APB pins lie on M4 and M6 at the
mouth of the east channel, 183.6 um to 195.6 um from the south edge. Signals route
up to M7 inside the block. M8 and M9 carry the block's supply grid and must be
left to it over the whole outline.

2 Neighbours
============

The block expects the following from its neighbours. The figures are those
of the CORINNA-PRD interface specification.

==========================  ========================================================================
Neighbour                   What it must provide
==========================  ========================================================================
FFT block                   one beat a cycle at most, groups in the order of the specification,
                            ``smp_first`` on every symbol's first beat, a held beat while
                            ``smp_ready`` is low, outputs valid 260 ps before the clock at the pins
uplink front end            ``pusch_in_*`` launched from a register, 330 ps of the cycle used outside
equalizer                   takes ``pusch_out_*`` every cycle, no ready, within 330 ps of the cycle
control processor           takes ``rpt_*`` with ``rpt_ready``, 370 ps of the cycle on each side,
                            drains at least 16 reports in a symbol under full load
APB master                  100 MHz ``apb_clk``, any phase to ``clk``, waits on ``apb_ready``
clock and reset             ``clk`` at the north pin on the spine's centre line, ``rst_n`` at least
                            64 ``clk`` and 6 ``apb_clk`` cycles, ``apb_rst_n`` at least 16 ``clk``
                            and 6 ``apb_clk`` cycles
==========================  ========================================================================

3 Software sequence
===================

After both resets the detector is disabled. Software loads the roots and base
sequences into the bank (``BANK_ADDR``, then ``BANK_LO`` and ``BANK_HI`` for
each word), writes the PRACH and PUCCH registers, sets ``CTRL.enable`` and
writes ``COMMIT``. The copy lands in the ``clk`` domain within a few APB
cycles and becomes active at the next slot start. Hopping offsets and covers
that change every slot are written and committed once a slot, before the
slot starts. A bank word that the active configuration reads must not be
rewritten until a configuration that no longer reads it is active.

4 Clock
=======

The clock enters at the north pin on the spine's centre line and runs to the
die centre, then to the four partition clock pins at the middles of the
spine-facing edges. The block's insertion delay is given with its timing
views. ``apb_clk`` enters at the east edge and is asynchronous to ``clk``.
Scan shift runs both clocks at 10 ns with ``scan_en`` high. The layout gives
paths from ``scan_en`` two ``clk`` cycles, so ``scan_en`` must be stable for
two clock cycles before the first shift edge and before the capture edge.

5 Power
=======

The supply grid is built on M7, M8 and M9 and is fed at bumps on the M9
straps at a 50 um pitch for each rail. The M9 supply pins are 2 um straps in
pairs at a 25 um pitch, VSS at x = 15 um and VDD at x = 18 um plus multiples
of 25 um, and the bumps are modelled at VDD x = 43 um and VSS x = 40 um plus
multiples of 50 um. The chip's bump array must match these positions, or the
static drop must be rerun with the real bump positions. The partitions are fed over their M6 pins from the top grid.
The static IR drop allowance of 3% is shared as 0.75% in each partition and
2.25% in the top.

6 Views
=======

The hand-off consists of the GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, SPEF and the SDC of each mode, with the
partition's LEF, Liberty, pin order and budget files. The README says which of
them the current flow builds.
