==================================
CORINNA-PRD verification plan
==================================

1 Testbench
===========

The self-checking testbench ``corinna_tb`` drives every port of
``corinna_prd`` and checks every output that the specification defines. Its
stimulus and expected reports come from the generated bench cases, which the
bit-accurate model writes, and every report word is compared exactly with
the model's. The design stands once, as ``dut``, with its parameters as
written. The testbench sees only the top's ports, so the partitions are
tested where they stand, ``u_corr_nw`` included.

1.1 Structure
-------------

The parts of the testbench are listed in the table below.

===========================  ===========================================================================
Part                         Function
===========================  ===========================================================================
clocks                       ``clk`` at the period of ``+period_ns`` (0.7407 ns by default), ``apb_clk``
                             at 10 ns starting 3.3 ns late, so the two clocks slide past each other
case loader                  reads ``count.hex``, ``beats.hex``, ``apb.hex`` and ``reports.hex`` of one
                             case, splits the beats into symbols at each ``smp_first``
sample driver                offers the beats of a symbol as they stand, one a cycle, and holds a beat
                             while ``smp_ready`` is low
APB master                   setup and access phases, waits for ``apb_ready``, back to back where one
                             access follows another
case operations              write, read and compare, and ``COMMIT`` followed by polling ``COMMIT``
                             until it reads 0, done before the first beat of their symbol
register mirror              the values written to the shadow and the bank, used to restore registers
                             and to choose free and used bank words
configuration tracker        the new-pending flag and the epoch that ``STATUS`` must show, kept from
                             the copies that land and the symbol-0 beats that are taken
report monitor               records every report taken and compares a window of them with the case
PUSCH source and checker     drives ``pusch_in_*`` and compares ``pusch_out_*`` with the input of four
                             cycles before in every cycle
reset monitors               check that no port accepts a transfer while its logic is in reset
watchdog                     ends a run that has no verdict within a time set from its case
===========================  ===========================================================================

A run prints ``BENCH PASS`` as its last line when no check failed. Otherwise
it prints every mismatch (the first 20 unless ``+errors=N`` is given), then
``BENCH FAIL`` with the first one, and ends with ``$fatal``. ``+verbose``
prints the cycle at which each symbol was offered and taken and every report.

1.2 Clocks and resets
---------------------

Both resets are asserted and released between clock edges. A reset applied
at its minimum length is held for the edges that the specification's reset
table gives in both columns, and it is released 0.1 ns after the last of
them. The minimum lengths are given in the table below.

==============  ===========  ===============  ===========================================
Reset           ``clk``      ``apb_clk``      Held at 1.35 GHz
==============  ===========  ===============  ===========================================
``rst_n``       64 edges     6 edges          about 81 ``clk`` cycles, set by ``apb_clk``
``apb_rst_n``   16 edges     6 edges          about 81 ``clk`` cycles, set by ``apb_clk``
==============  ===========  ===============  ===========================================

A run that needs no particular reset starts with both resets held for 100
``clk`` and 10 ``apb_clk`` edges. It then waits until ``STATUS`` shows the
``clk`` side out of reset and the copy that follows every reset has ended.

1.3 Cases
---------

The cases are generated, and their own note gives the word formats. The
testbench uses them as follows.

* The beats of a symbol run from one ``smp_first`` beat to the next. Beats
  after ``smp_last``, ``smp_occasion`` 3 beats and a symbol that ends early
  are sent as they stand.
* The operations of symbol n are done after the last beat of symbol n - 1
  has been taken and before the first beat of symbol n is offered.
  Operations with an index past the last symbol are done after the reports
  have drained.
* Each report belongs to a symbol, found by taking the first symbol at or
  after the previous report's whose index in the slot is the report's last
  symbol. A run that sends only the first symbols of a case expects the
  reports of those symbols.
* The metric stream file of ``u_corr_nw`` is not used, because the
  testbench does not look inside the design.

1.4 Checks in every run
-----------------------

The checks below run in every run, whatever it drives.

===========================================  ========================================================
Check                                        Rule
===========================================  ========================================================
``smp_ready`` and ``rpt_valid`` are 0 from   no port accepts a transfer while its logic is in reset
the 12th ``clk`` edge of ``rst_n`` to its    (specification, section 2.2)
release
``apb_ready`` is 0 from the 4th ``apb_clk``  any access during ``apb_rst_n`` is not accepted
edge of ``apb_rst_n`` to its release         (interface, section 8)
``smp_ready``, ``rpt_valid``, ``irq`` and    no control output is unknown once reset has acted
``apb_ready`` are 0 or 1 after reset
``pusch_out_*`` equals ``pusch_in_*`` of     interface, section 4
four cycles before, from the fifth cycle
after power-up, through both resets
every report taken after the first reset     interface, section 5
has acted is known, and equals the expected
word in the run's window
every access that needs no error ends        interface, section 6
without ``apb_slverr``
the link takes every symbol                  interface, section 3
===========================================  ========================================================

The grace of 12 ``clk`` and 4 ``apb_clk`` edges covers the synchronizer,
the spine stations and the output register between a reset pin and a port.

2 Runs
======

The runs, their plusargs and the CPU time that each took in Verilator on the
RTL are listed in the table below. ``+period_ns=0.7407`` is added to every
run.

==========  ==========================  ==========  ========  ====================================================
Run         Plusargs                    Case        CPU s     Covers
==========  ==========================  ==========  ========  ====================================================
workload    ``+test=workload``          workload    2.7       throughput, sustained workload, power activity
prach       ``+test=prach``             prach       5.0       PRACH detection at the symbol period
pucch       ``+test=pucch``             pucch       6.6       PUCCH formats 0 and 1 at the symbol period
config      ``+test=config``            config      6.2       configuration in time, collisions
stall       ``+test=stall``             workload    2.6       report queue, drops, events, ``irq``
resets      ``+test=resets``            prach       3.6       each reset, minimum lengths, cut transfers
pusch       ``+test=pusch +seed=11``    none        0.04      PUSCH bus through ``rst_n``
apb         ``+test=apb``               none        0.18      register map
==========  ==========================  ==========  ========  ====================================================

The runs took 27 s together. On that RTL the first slot after a reset was
not activated in Verilator, so slot 0 of every case was not processed and
the stall run ended early. A fully processed workload and stall add an
estimated 5 s. ``+case=NAME`` runs a test on another case, and ``+seed=N``
seeds the PUSCH data.

2.1 workload
------------

The run sends the workload case with ``smp_valid`` held high from the first
beat to the last, so the link takes a symbol as soon as the detector can.
It prints ``FIGURE symbol_cycles N``, where N is the largest number of
cycles between the first beats taken of two consecutive symbols from the
third symbol on, and it fails if N exceeds 12,041. Pairs with case
operations between them are left out. The PUSCH bus carries random words,
because the run also gives the power activity. Every report is compared.
It covers the specification's sections 3.5 and 6 and review cases A2, A3, B5,
C3 and T2.

2.2 prach and pucch
-------------------

Each run sends its case with the first beat of each symbol offered 12,041
cycles after the one before. It fails if a symbol is not taken within its
period. Before each symbol, 600 cycles after the previous first beat, it
reads ``STATUS`` and compares the new-pending bit and the epoch with the
tracker. Every report is compared. The prach run covers review cases R1, R3,
T1 and T2, and the pucch run A1, A2, A4, R2, T3, T4 and T9, each through the
parts of its case named in the case note.

2.3 config
----------

The run performs the operations of symbol 0 and then the steps below, before
it sends the case at the symbol period.

#. It asserts ``rst_n`` and waits until ``STATUS`` shows the ``clk`` side in
   reset. ``COMMIT`` and a ``BANK_HI`` write of the complement of a used
   word must end at once with ``apb_slverr``. It then writes the complement
   of every configuration register into the shadow and reads one back.
#. It releases ``rst_n``. Only the committed image may be sent again, so
   the complemented shadow must not reach the detector. After the copy the
   shadow must still hold the complements, and it is then written back.

While the case runs, the testbench adds the writes below. None of them may
change a report.

* After every ``COMMIT`` of the case, ``PRACH_THR``, ``PUCCH_THR`` and
  ``CTRL`` are complemented while the copy is in flight and put back after
  it has landed, because the copy carries the committed image.
* Before a symbol of index 5, every configuration register is complemented
  in the shadow and read back, and it is put back before the next symbol.
* Before a symbol of index 9, two bank words that no configuration of the
  case uses are written, and one word in use is written again with its own
  value while it is being read.

The run covers the specification's section 3.2, the interface's section 8
(configuration write during a preamble or a copy, ``COMMIT`` and
``BANK_HI`` during ``rst_n``, bank write and read of one word) and review
cases A5, B2, R4, T6, T7 and T8.

2.4 stall
---------

The run sends the workload case back to back with ``IRQ_ENABLE`` bit 0 set,
and ``rpt_ready`` falls once the planned number of reports has been taken.
The plan puts the first drops, with the APB side running, three or more
symbols ahead of the others. The steps are listed below.

#. ``irq`` must stay low until the first drop. Once ``DROPPED`` shows the
   first drops it must equal their number, with ``IRQ_STATUS`` bit 0,
   ``STATUS`` bit 3 and ``irq`` high.
#. ``apb_rst_n`` is then held until two symbols after the traffic. After it
   ``DROPPED`` must hold exactly the drops made during the reset, with
   ``IRQ_STATUS`` bit 0 set and ``irq`` low.
#. With ``IRQ_ENABLE`` set again ``irq`` must rise. Writing 0 to
   ``IRQ_STATUS`` must leave it set, and writing 1 must clear it and
   ``irq``.
#. ``rpt_ready`` rises. Exactly 16 reports must come out, and every report
   taken in the run must equal the case's reports in order.
#. After a ``rst_n`` pulse ``DROPPED`` must be unchanged. A write to
   ``DROPPED`` must clear it.

The run covers the interface's sections 5 and 8 (queue full, events during
``apb_rst_n`` and ``rst_n``) and review cases B1, B4 and T10.

2.5 resets
----------

The run uses the first symbols of the prach case, four at least and enough
for a report, as its traffic. It sends them back to back. The steps are
listed below.

#. Both resets are applied together from power-up at their minimum. A read
   of ``ID`` starts in the first ``apb_clk`` cycle after ``apb_rst_n`` and a
   symbol that is no slot start is offered in the first ``clk`` cycle after
   ``rst_n``. No report may follow.
#. After the case's setup, ``rst_n`` alone is applied at its minimum in the
   middle of the second symbol. No report may come after its release. The
   rest of the cut symbol is taken and discarded. After the copy that
   follows the reset the traffic must give its reports.
#. ``apb_rst_n`` alone is applied at its minimum in the middle of the second
   symbol, with an ``ID`` read in the first cycle after it. The detector
   runs on, so the traffic must give its reports. Every register must then
   read its reset value, and the next slot must give no report, because the
   reset image is applied at its start.
#. ``COMMIT`` and a ``BANK_HI`` write of the complement of a used word are
   made during ``rst_n`` and must end at once with ``apb_slverr``.
#. A reset is swept over the cycles from the access phase of a ``COMMIT``
   or of a ``BANK_HI`` write to the end of its transfer. The sweep spans
   the measured time of a copy or of a bank word plus eight ``apb_clk``
   cycles. ``rst_n`` steps in ``clk`` cycles, at most 250 steps a sweep, and
   ``apb_rst_n`` in ``apb_clk`` cycles. A ``BANK_HI`` that ``rst_n`` meets
   may end either way, and an access that ``apb_rst_n`` cuts is given up.
   After each step the ``clk`` side must come out of reset, the copy must
   end and ``STATUS`` must agree with the tracker.
#. Both resets are applied together at their minimum. The configuration is
   written and committed again without the bank, and the traffic must give
   its reports. A word sent by the refused ``BANK_HI`` would show here.

The run covers the specification's sections 2.2 and 3.1 (discarding until
``smp_first``), the interface's section 8 (accesses across resets, bank word
in flight at ``rst_n``, events) and review cases B3, B4, R5, T6, T8 and T10.

2.6 pusch
---------

The run drives random ``pusch_in_valid`` and ``pusch_in_data`` in every
cycle from time 0, seeded by ``+seed``. It releases both resets, holds
``rst_n`` low for 300 cycles, and pulses it again at its minimum. The
common PUSCH check compares every cycle after the fourth. The run covers
the interface's section 4 and review case B3.

2.7 apb
-------

The run checks the register map of the interface's section 6. The checks
are listed below.

* Every register reads its reset value, ``ID`` reads 0x50524401 and
  ``STATUS`` agrees with the tracker. Writes to ``ID``, ``STATUS`` and
  unlisted addresses are ignored, and ``DROPPED`` is cleared by a write.
* Each read-write register takes all ones, 0xA5A5A5A5, 0x5A5A5A5A and 0, and
  reads back only the bits of its fields.
* Address bits 1 to 0 are ignored. Every unlisted address from 0x000 to
  0x0FC, every 0x100 boundary and 0xFFC reads 0 after a write of all ones,
  without ``apb_slverr``.
* ``IRQ_STATUS`` stays 0 when written with nothing to clear, and ``irq``
  stays low.
* ``BANK_HI`` steps ``BANK_ADDR`` from 254 to 255 and from 255 to 0, and
  reads 0.
* ``COMMIT`` written with 0 starts nothing, and two ``COMMIT`` writes in a
  row both end without error.
* During ``rst_n`` the local registers can be written and read, and
  ``COMMIT`` and ``BANK_HI`` end at once with ``apb_slverr``.
* After ``apb_rst_n`` every register is back to its reset value, and a read
  in the first cycle after it is served normally.

3 Four-state simulation
=======================

The same testbench runs in the four-state simulator with behavioural models
of ``fakeram_256x64``, ``fakeram_256x128`` and ``ICGx2_ASAP7_75t_L``. The
models write whole words, give read data after the clock edge, and give an
unknown word when the macro is not enabled. The run list is the same, and
every comparison uses ``!==``, so an unknown value fails.

The reset test ``reset_x_tb`` starts from an unknown state with every input
known and both resets at their minimum from power-up. From the 12th ``clk``
edge and the 4th ``apb_clk`` edge on, it fails if ``smp_ready``,
``rpt_valid``, ``irq`` or ``apb_ready`` is unknown, or if ``apb_slverr`` is
unknown when an access ends. From the fifth ``clk`` edge on it fails if
``pusch_out_valid`` is unknown. It reads ``ID`` and ``STATUS`` after the
release and fails on an unknown read word.

4 Results
=========

The results on the RTL with ``LANES`` = 4 and the cases generated for it are
given in the table below.

==========  ==========================================================  ===========
Run         Verilator                                                   Four-state
==========  ==========================================================  ===========
workload    fails: slot 0 is not activated, so report 0 is slot 1's     passes,
            first report (the 13 reports taken equal those of slot 1)   N = 10206
prach       fails: ``STATUS`` shows the pending set waiting and epoch   passes
            0 after the first symbol-0 beat
pucch       fails as prach                                              passes
config      fails as prach                                              passes
stall       fails: no report is dropped, because slot 0 gives none      passes
resets      fails: no report after the copy that follows ``rst_n``      passes
pusch       passes                                                      passes
apb         passes                                                      passes
reset_x     not run there                                               passes
==========  ==========================================================  ===========

The stimulus is the same in both simulators cycle by cycle. Verilator fails
in the same way from zero, one and random starts, with explicit unknowns
taken as 0, with either clock-gate model and at other clock periods. The
four-state simulator passes from unknown, zero and random starts and agrees
with the model.

5 Readings of the specification
===============================

Where the documents leave a point open, the testbench takes the readings
below.

* A reset's minimum length must be met in both columns of the reset table,
  so at 1.35 GHz both resets are held for six ``apb_clk`` edges.
* Bits outside the fields of a read-write register read 0, and
  ``BANK_HI`` reads 0.
* ``BANK_ADDR`` wraps from 255 to 0.
* ``COMMIT`` or ``BANK_HI`` refused during ``rst_n`` ends with no wait
  cycle.
* A refused ``COMMIT`` does not load the committed image. The testbench
  does not depend on this, because the shadow holds committed values when
  it is refused.
* "Four symbols since the previous activation" counts the ``smp_first``
  beats after the activating beat, the beat being decided included, and
  there is no limit before the first activation after a reset.
* ``IRQ_STATUS`` bit 0 is set by a drop whether or not it is enabled, also
  by an increment delivered after ``apb_rst_n``.
* ``STATUS`` is copied back within 600 ``clk`` cycles.

6 Not covered
=============

The points below are not checked by this testbench.

* The metric stream of each partition, which only the partition's own
  tests see.
* An event in the same cycle as a W1C or ``DROPPED`` write, and a copy
  landing in the cycle of an activation, which the ports cannot align.
* A bank write and read of one word with different data, whose outcome is
  either word.
* ``join_error``, which needs partitions that disagree. Every run checks
  that it stays clear.
* Scan, which the scan shift simulation covers.
