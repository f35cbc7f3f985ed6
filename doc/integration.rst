=================================
CORINNA-PRD integration notes
=================================

1 Placement in the chip
=======================

CORINNA-PRD is a 436 um by 379.2 um block (165,331 um2). The sample link and
the PUSCH input are on the north edge, the PUSCH output, the report link and
scan on the south edge, and APB with the interrupt on the east edge. The
north edge abuts the FFT block. The pins are placed as given in the table
below. Positions are along the edge from the block's south-west corner, and
the spine runs from x = 188 um to x = 248 um.

==============  ==============================================  ========  ====================
Edge            Pins                                            Layers    Position (um)
==============  ==============================================  ========  ====================
north           ``pusch_in_valid``, ``pusch_in_data[255:0]``    M5, M7    x 188.6 to 207.4
north           ``rst_n``, ``smp_*`` control                    M3, M5    x 208.6 to 217.4
north           ``smp_data``                                    M3, M5    x 218.6 to 227.4
north           ``clk``                                         M7        x 218.0
north           ``pusch_in_data[511:256]``                      M5, M7    x 228.6 to 247.4
south           ``pusch_out_valid``, ``pusch_out_data[255:0]``  M5, M7    x 188.6 to 207.4
south           ``rpt_*``                                       M3, M5    x 208.6 to 213.0
south           ``scan_en``, ``scan_in``, ``scan_out``          M3, M5    x 213.6 to 227.4
south           ``pusch_out_data[511:256]``                     M5, M7    x 228.6 to 247.4
east            ``apb_*``, ``irq``                              M4, M6    y 183.6 to 195.6
==============  ==============================================  ========  ====================

``make handoff`` writes the pin file of the block by edge and the pin order
of the partition from the routed databases (section 9). Signals route on M2
to M7 inside the block. The four partitions block M1 to M6 over their whole
outlines, and the block's own wires cross them on M7 only. The block's M7
straps cross the partitions to reach their M6 supply pins. M8 and M9 carry
the supply grid and must be left to it over the whole outline.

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
clock and reset             ``clk`` at the north pin on the spine's centre line, resets as in
                            section 5
==========================  ========================================================================

``smp_ready`` falls when both symbol buffers are busy, when symbols start
more often than once in seven cycles, and while a slot start that activates
a new configuration waits for the configuration before the active one to
retire. Only runs of very short symbols meet the last two.

3 Software sequence
===================

After both resets the detector is disabled. Software loads the roots and base
sequences into the bank (``BANK_ADDR``, then ``BANK_LO`` and ``BANK_HI`` for
each word), writes the PRACH and PUCCH registers, sets ``CTRL.enable`` and
writes ``COMMIT``. The copy lands in the ``clk`` domain, and ``COMMIT``
reads 0 again, 4 ``apb_clk`` cycles after the ``COMMIT`` write ends. It
becomes active at the next slot start, which the detector holds until the
configuration before the active one has retired (specification,
section 3.2), and ``STATUS`` bit 4 stays set until then. Hopping offsets
and covers that change every slot are written and committed once a slot,
before the slot starts, and only after bit 4 has cleared, because a copy
that lands while a set is pending replaces it.

``STATUS`` bit 5 turns to the new epoch once the configuration that the new
one replaced has retired. No symbol of the old configuration is then left
in the detector, so software may rewrite at once the bank words that only
the old configuration read. A bank word that the active configuration reads
must not be rewritten. The worst-case delays of ``STATUS``, ``DROPPED``,
``IRQ_STATUS`` and ``BANK_HI`` are given in the interface description,
section 6.

``PRACH_MIN`` (0x03C) holds the PRACH floor (interface description,
section 6). It resets to 0, which leaves the floor off, so software that
never writes it is unaffected. A floor is written with the other
configuration registers ahead of ``COMMIT`` and takes effect at the next
slot start. Release 1.1 read 0 at 0x03C, so a driver written for it that
checks unlisted addresses must leave 0x03C out of that check.

From release 1.4 on, a driver can wait for ``IRQ_STATUS`` bit 2
(``copy_done``) with ``IRQ_ENABLE`` bit 2 set instead of polling
``COMMIT`` until it reads 0. The bit is set once for each ``COMMIT`` when
its copy lands, also when ``rst_n`` cut the copy off and it landed after
the reset, and never by the copies sent after a reset, so the bit can be
enabled at boot. It is cleared by writing 1, as bits 0 and 1 are. Bits 7 to
0 of ``ID`` give the revision, 0x02 from release 1.4 on, so a driver reads
``ID`` before it relies on bit 2. Releases up to 1.3 read 0x01 there and 0
in bit 2.

4 Clocks
========

``clk`` enters at the north pin on the spine's centre line and runs to the
die centre, then to the four partition clock pins at the middles of the
spine-facing edges. ``apb_clk`` enters at the east edge and is asynchronous
to ``clk``. Both trees are propagated in the timing views. The insertion
delays and skews of run c1 (release 1.5), from the final stage reports with
extracted wires, are given in the table below. The partition's own figures
count from its clock pin.

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
``clk``, mean insertion delay       417.2 ps        248.3 ps
``clk``, skew                       32.7 ps         22.2 ps
``clk`` at the partition pins       199.3 to        123.0 to
                                    204.8 ps        125.8 ps
partition ``clk``, mean delay       210.4 ps        124.9 ps
partition ``clk``, skew             26.1 ps         18.0 ps
``apb_clk``, mean insertion delay   293.5 ps        179.9 ps
``apb_clk``, skew                   11.1 ps         10.0 ps
==================================  ==============  ==============

The clock-tree slew is at most 80 ps at every clock-tree pin (set by the
constraints), and run c1 reached 60.8 ps in the partition and 53.9 ps in the
top at SS (``make clock-slew``). Scan shift runs both clocks at 10 ns.

5 Resets
========

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins and
synchronized inside. Their minimum lengths are given in the table below.

==============  ====================  ========================
Reset           Minimum in ``clk``    Minimum in ``apb_clk``
==============  ====================  ========================
``rst_n``       64 cycles             6 cycles
``apb_rst_n``   16 cycles             6 cycles
==============  ====================  ========================

Either reset may be asserted and released at any time and in any order.
The PUSCH bus keeps passing data during ``rst_n``. An APB access that needs
the ``clk`` side during ``rst_n`` ends at once with ``apb_slverr``. The
raw reset inputs are timed with a one-period bound and no hold check.

6 Scan
======

Scan is full scan with 114 chains. Chains 79 to 0 lie in the partitions
(20 each, 555 flops at most), chains 111 to 80 are the top's ``clk`` chains
(425 flops at most) and 113 and 112 its ``apb_clk`` chains (593 and 592
flops), as run c1 stitched them. No spare cell is used, and every spare flop is on no chain
(section 10). The chains are ordered along the clock tree after it is
built, so that neighbouring flops
share their leaf buffer, and the chain report of each level gives the
order. ``scan_en``
selects shift for every chain and the test enable of every clock gate. The
layout gives paths from ``scan_en`` two ``clk`` cycles, so ``scan_en`` must
be stable for two cycles of its clock before the first shift edge and
before the capture edge. ``scan_in`` and ``scan_out`` take 30% of the shift
period outside the block.

7 Power
=======

The power of each level from run c1 is given in the table below. It is the
sign-off estimate at TT from the sign-off bench's activity, without glitch
power. The top carries each partition at the 100 mW that its configuration
states, which is above the partition's own figure.

===================  ============  ====================  ======================
Level                Power         Static drop           Allowance
===================  ============  ====================  ======================
``prd_corr``         96.6 mW       0.37%                 0.75%
top with partitions  421.9 mW      2.24%                 2.25%
===================  ============  ====================  ======================

The supply grid is built on M7, M8 and M9 and is fed at bumps on the M9
straps at a 50 um pitch for each rail. The M9 supply pins are 2 um straps in
pairs at a 25 um pitch, VSS at x = 15 um and VDD at x = 18 um plus multiples
of 25 um. The analysis feeds VDD at x = 43 um + 50 i and y = 14.6 um + 50 j
(64 points) and VSS at x = 40 um + 50 i and y = 39.6 um + 50 j (56 points),
one point a bump. The chip's bump array must match these positions, or the
static drop must be rerun with the real bump positions. The partitions are
fed over their M6 pins from the top grid.

8 Budgets
=========

Every port's outside share counts from the mean clock arrival at the port
registers. The shares of the top are 260 ps for the sample link, 330 ps for
the PUSCH bus, 370 ps for the report link and 4 ns for APB in ``func``, and
30% of each clock's period in ``shift``. Inside the block each partition
port group is split between the partition and the spine, one split for all
four instances and both orientations. The spine takes 60% of the ``clk``
period on most groups and the partition the rest, the spine takes 40% of
``met_ready``, which steers the partition's output stage, and 50% of
``scan_en``. The budget file of the hand-off lists every group with
its direction, width, both shares in ps and in percent, and its worst flat
slack of run c1. In flat timing of run c1 all 34 port groups keep their
budgets.

9 Views
=======

``make handoff`` builds every hand-off view into ``build/handoff`` from the
final routed databases, and reads each one back with the open tools. The
manifest names the run that built the databases, which is the latest
release's run unless ``HANDOFF_RUN=rN`` names another (``make handoff
HANDOFF_RUN=r8``, say, for a build of run r8). The
views are listed in the table below.

===============================  ==================================================
View                             Contents
===============================  ==================================================
GDS                              the partition, and the top merged with its four
                                 partitions (the SRAMs are empty cells)
LEF                              abstracts of both levels
Liberty                          SS, TT and FF of both levels
netlists                         both levels, with and without supply pins
SPEF                             both levels at the sign-off extraction corner
SDC                              both levels in ``func`` and ``shift``, for each
                                 corner, every value resolved into numbers and
                                 every exception with its reason
pins                             the partition's pin order in R0 and MY, the top's
                                 pins by edge
budget                           partition port groups with shares and flat slack
timing                           flat timing reports by group at SS and FF
spares                           every spare cell of both levels with its island,
                                 master, place, orientation and tie net, and the
                                 island table of section 10
``MANIFEST.tsv``                 every view with its level, corner or mode, size,
                                 SHA-256, commit and run
===============================  ==================================================

ASAP7 has a single RC set, so one SPEF of each level serves SS, TT and FF.

Release 1.4's hand-off, the top after its metal-only ECO with the list of
used spares, is built by ``make eco-handoff`` at commit 782dcff.

10 Spare cells
==============

Both levels carry islands of spare cells for fixes in the metal layers
alone (specification, section 7.7). Every spare is named ``spare_N_KIND``,
with N its island, and every input of an island is tied low on the net
``spare_N_low``, the flops' clock pins included. A fix connects the spares
that it uses with new wires on M2 and above, disconnects their inputs from
the tie net as needed, and joins a spare flop's ``CLK`` to a leaf of the
domain that it needs. Spare outputs are open. Spare flops are on no scan
chain, so a fix that keeps one must stitch it or leave it out of the chain
counts. The release uses no spare cell. In the partition the positions are
in its own outline, so in the mirrored instances ``u_corr_ne`` and
``u_corr_se`` an island stands at 188 um less its x.

.. include:: spare_islands.rst

11 Known limits
===============

The following are known limits of the hand-off.

* The DRC deck runs on a sample of windows that the sign-off command draws
  (of 361 windows in the partition and 1,672 at the top), not on the whole
  layout.
* ASAP7 has no LVS deck. The sign-off check traces the GDS metal and vias to
  the cells' pins and extracts no device, and it does not look inside the
  partitions at the top.
* The SRAM macros are the kit's abstract memories, with no layout inside.
* Power and IR drop are estimates. The bumps are modelled one feed point
  each, and the chip's bump array is not known yet.
* The top's Liberty leaves out the ``scan_en`` exceptions that are given
  with ``-through`` or ``-to``, so it may be pessimistic on ``scan_en``.
* The hand-off SDC carries each output's common-path credit from the worst
  path through it.
