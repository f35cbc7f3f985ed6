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
tested where they stand. The partition has a testbench of its own, which
sign-off runs as the partition's bench (section 3), and the stitched scan
chains of both levels are shifted in a gate-level simulation (section 5).

1.1 Structure
-------------

The parts of the testbench are listed in the table below.

===========================  ===========================================================================
Part                         Function
===========================  ===========================================================================
clocks                       ``clk`` at the period of ``+period_ns`` (0.7407 ns by default), ``apb_clk``
                             at 10 ns starting 3.3 ns late, so the two clocks slide past each other
input drivers                every input is staged at once and lands 0.1 ns after the clock edge that
                             the calling task woke on, from a process of its own
case loader                  reads ``count.hex``, ``beats.hex``, ``apb.hex`` and ``reports.hex`` of one
                             case, splits the beats into symbols at each ``smp_first``
sample driver                puts the first beat of a symbol just after a ``clk`` edge, then offers the
                             beats one a cycle and holds a beat while ``smp_ready`` is low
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

The drivers do not use an intra-assignment delay (``x <= #d v``), because
the sign-off simulator holds the calling task for the delay. Six of them in
a row once made the sample driver miss the edge that took a first beat, so
the partitions saw that beat twice and dropped the symbol.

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

The cases in ``tests/cases`` are generated from the model, and their own
note gives the word formats. The folder ``tests/bench_cases`` holds cases
that only the testbenches use, written in the same formats by
``tests/bench_cases/gen_bench_cases.py`` with the same stimulus builder and
the model as reference. ``+cases=bench_cases`` selects that folder. The
testbench uses the cases as follows.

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
* The metric stream file of ``u_corr_nw`` is used by the partition
  testbench only, because ``corinna_tb`` does not look inside the design.

The case ``zones`` fills the zone tables up to index 63, with one root and
64 zones of 2 shifts and with two roots of 32 zones, and follows each such
slot with a slot of fewer zones. The last occasion before each of those
slots has a detection at index 59, and index 31 is detected with one root
and with two, so a table entry that is not written, or a stale entry taken
as written, changes the reports.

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

The runs of the sign-off bench, their plusargs and the CPU time that each
took in the sign-off simulator are listed in the table below.
``+period_ns=0.7407`` is added to every run. The times come from the run
folder ``build/verif/so_bench``, taken on a machine shared with other jobs
(load about 10), and they vary by about a fifth from one run to the next.

==========  ==============================================  ==========  ========  ===========================================
Run         Plusargs                                        Case        CPU s     Covers
==========  ==============================================  ==========  ========  ===========================================
workload    ``+test=workload``                              workload    5.4       throughput, sustained workload, power
prach       ``+test=prach +pace=6000``                      prach       4.9       PRACH detection
pucch       ``+test=pucch +pace=1200``                      pucch       1.8       PUCCH formats 0 and 1
config      ``+test=config +pace=4000``                     config      6.8       configuration in time, collisions
stall       ``+test=stall``                                 workload    5.5       report queue, drops, events, ``irq``
resets      ``+test=resets``                                prach       3.8       each reset, minimum lengths, cut transfers
pusch       ``+test=pusch +seed=11``                        none        0.06      PUSCH bus through ``rst_n``
apb         ``+test=apb``                                   none        0.25      register map, copy in flight
zones       ``+test=prach +case=zones``                     zones       2.1       zone tables up to index 63
            ``+cases=bench_cases +pace=6000``
==========  ==============================================  ==========  ========  ===========================================

The runs took 30.5 s together, against the bar of 40 s. ``+case=NAME``
runs a test on another case, ``+cases=FOLDER`` takes the case from
``tests/FOLDER``, and ``+seed=N`` seeds the PUSCH data. ``+pace=N`` sets
the cycles between the first offers of two symbols in a paced run, from 700
to the symbol period of 12,041 (the default). A shorter pace removes idle
cycles and keeps every check, and a symbol that the detector cannot take at
once is held at the link.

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

2.2 prach, pucch and zones
--------------------------

Each run sends its case with the first beat of each symbol offered one pace
after the one before. It fails if a symbol is not taken within 12,041 cycles
of its offer. Before each symbol, 600 cycles after the previous first beat,
it reads ``STATUS`` and compares the new-pending bit and the epoch with the
tracker. Every report is compared. The prach run covers review cases R1,
R3, T1 and T2, and the pucch run A1, A2, A4, R2, T3, T4 and T9, each
through the parts of its case named in the case note. The zones run covers
the zone tables of noise and peak and the preamble index r x ``zones`` + z
of specification section 3.8.

2.3 config
----------

The run performs the operations of symbol 0 and then the steps below, before
it sends the case at its pace.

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
   cycles. ``rst_n`` steps in ``clk`` cycles, at most 100 steps a sweep
   (every second or third cycle at 1.35 GHz), and ``apb_rst_n`` in
   ``apb_clk`` cycles. A ``BANK_HI`` that ``rst_n`` meets may end either
   way, and an access that ``apb_rst_n`` cuts is given up. After each step
   the ``clk`` side must come out of reset, the copy must end and
   ``STATUS`` must agree with the tracker.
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
* A read of ``COMMIT``, and of ``STATUS``, in the access right after a
  ``COMMIT`` write must show the copy in flight. A copy takes several
  ``apb_clk`` cycles, so the read comes before the copy's request has
  risen.
* During ``rst_n`` the local registers can be written and read, and
  ``COMMIT`` and ``BANK_HI`` end at once with ``apb_slverr``.
* After ``apb_rst_n`` every register is back to its reset value, and a read
  in the first cycle after it is served normally.

3 Partition testbench
=====================

The testbench ``prd_corr_tb`` drives the ports of ``prd_corr`` as the spine
does and compares its metric stream word by word, ``met_last`` included,
with the case's ``met_nw.hex``. It sends streams 0 and 1 of every beat, one
beat a cycle while ``smp_ready`` was high at the edge before. It keeps the
shadow, the committed image, the pending set and the active set as the
spine does, and changes ``cfg_*`` only with a first beat, by the activation
rule of specification section 3.2. A ``BANK_HI`` of the case becomes a
``bank_we`` pulse, at most one in four cycles.

Unlike the spine, the testbench can hold ``met_ready`` low, in a share of
the cycles set by ``+stall=P`` (percent) and for ``+hold=N`` cycles at a
time about once in 4,096 cycles, seeded by ``+seed``. The output stage and
the 32-word queue then fill, and the credits of the scheduler stop the
passes. Sign-off runs this testbench as the bench of the partition, so the
partition's coverage and mutant figures are its own. The runs and the CPU
time of each in the sign-off simulator (run folder
``build/verif/so_corrB``) are listed in the table below. They take 4.9 s
together, and the run without stalls gives the partition's power activity.

================  =================================================  =======  =============
Run               Plusargs                                           CPU s    Metric words
================  =================================================  =======  =============
workload          ``+case=workload``                                 0.79     1,976
workload, stall   ``+case=workload +stall=30 +hold=400 +seed=3``     1.37     1,976
pucch             ``+case=pucch +stall=30 +hold=400 +seed=5``        0.35     1,012
config            ``+case=config +stall=20 +hold=300 +seed=7``       0.68     2,565
prach             ``+case=prach +stall=10 +seed=9``                  1.33     2,520
zones             ``+case=zones +cases=bench_cases +stall=30``       0.35     2,240
                  ``+hold=400 +seed=11``
================  =================================================  =======  =============

``make -f tools/sim.mk bench-partition`` runs them in the sign-off
simulator and ``bench-partition-four-state`` in the four-state simulator.

4 Four-state simulation
=======================

The same testbenches run in the four-state simulator with behavioural
models of ``fakeram_256x64``, ``fakeram_256x128`` and ``ICGx2_ASAP7_75t_L``.
The models write whole words, give read data after the clock edge, and give
an unknown word when the macro is not enabled. The run lists are the same,
and every comparison uses ``!==``, so an unknown value fails.

The reset test ``reset_x_tb`` starts from an unknown state with every input
known and both resets at their minimum from power-up. From the 12th ``clk``
edge and the 4th ``apb_clk`` edge on, it fails if ``smp_ready``,
``rpt_valid``, ``irq`` or ``apb_ready`` is unknown, or if ``apb_slverr`` is
unknown when an access ends. From the fifth ``clk`` edge on it fails if
``pusch_out_valid`` is unknown. It reads ``ID`` and ``STATUS`` after the
release and fails on an unknown read word.

5 Scan shift simulation
=======================

The scan shift test ``scan_shift_tb`` loads the stitched netlist of a level
at gate level and shifts a pattern through every chain with ``scan_en``
high. Its inputs are listed in the table below.

=================  ==========================================================================
Input              Source
=================  ==========================================================================
netlist            written by the layout tool from ``build/route/LEVEL/final.odb``, without
                   taps, fillers and decaps; the top adds the partition's netlist
chain table        ``tests/scan_shift/chains.py`` from the level's chain report, and for the
                   chains through a partition from the partition's report
cells              the kit's cell models, copied at run time for each threshold voltage
clock gate         the testbench's own ``ICGx2_ASAP7_75t_L``
macros             the testbench's own ``fakeram`` models
=================  ==========================================================================

The chain table script stops on any line of a report that it does not
read, and checks each chain's length against its flop lines. The test runs
in the four-state simulator from an unknown state, with the functional
inputs left open. It pulses ``clk`` alone at 10 ns for the ``clk`` chains
and then ``apb_clk`` alone for the ``apb_clk`` chains, for the longest chain
plus 48 pulses, driving a random bit into each chain half a period before
each pulse and sampling ``scan_out`` half a period after it. For each
clock, ``scan_en`` is raised while the clock is stopped, two periods before
its first pulse, and lowered after its last pulse. The checks are listed
below.

* From pulse L on, where L is the chain's length in the report, ``scan_out``
  equals the bit driven L - 1 pulses earlier, inverted when L is odd,
  because every scan flop feeds the next from QN. On a mismatch the test
  finds and prints the delay and polarity that the data fit.
* After L - 1 pulses ``scan_out`` is still unknown, so the chain holds no
  fewer flops than the report says.
* The chains of the clock that is not pulsed hold their outputs, so no
  chain crosses from one clock to the other.
* No chain holds more than 600 flops (specification, section 2.1).
* Every rising edge of ``clk``, and at the top of ``apb_clk``, reaches the
  design at least two periods (20 ns) after ``scan_en`` last changed,
  because the layout gives the paths from ``scan_en`` two cycles
  (integration notes, section 4). A change in the time step of an edge
  fails whichever of the two the simulator takes first.

``make -f tools/sim.mk scan-shift`` runs both levels, and a level fails
when its netlist or chain report is missing. A chain table with one length
one too long and a netlist with one scan input tied to 0 were each seen to
fail the test. The results on the netlists stitched with 20 chains in each
partition and 114 at the top are given in the table below (run folder
``build/verif/tb/scan``).

=============  ========  ================================  ===========  =========  ========
Level          Chains    Clocks                            Longest      Pulses     Result
=============  ========  ================================  ===========  =========  ========
prd_corr       20        20 ``clk``                        555          603        passes
corinna_prd    114       112 ``clk`` (80 through the       575          603, 623   passes
                         partitions), 2 ``apb_clk``
=============  ========  ================================  ===========  =========  ========

The test covers shift only. Capture, the scan outputs' timing and the
chains' order against the placement are not checked here.

5.1 Late scan_en
----------------

The plusarg ``+scan_en_late=CLOCK`` raises ``scan_en`` one period before
the first pulse of CLOCK, or of ``clk`` when no clock is named.
``make -f tools/sim.mk scan-en-late`` runs the test with it, and a run
passes only when the test ends with ``SCAN FAIL`` and every error that it
prints is the settling message for that clock. The runs on the netlists of
run r1 and their messages are given in the table below (run folder
``build/scan_assert/scan``).

=============  ============================  ====================================================
Level          Plusarg                       Message
=============  ============================  ====================================================
prd_corr       ``+scan_en_late=clk``         scan_en settled for 10.0 ns before clk rose at
                                             15.0 ns, under the 20.0 ns of two cycles
corinna_prd    ``+scan_en_late=clk``         the same
corinna_prd    ``+scan_en_late=apb_clk``     scan_en settled for 10.0 ns before apb_clk rose at
                                             6065.0 ns, under the 20.0 ns of two cycles
=============  ============================  ====================================================

A change of ``scan_en`` in the time step of a ``clk`` edge, made once
before and once after the edge's own processes, failed the check as well.
The normal runs of both levels pass with the check in place and give the
figures of the table above. The functional testbenches ``corinna_tb`` and
``prd_corr_tb`` tie ``scan_en`` to 0 for the whole run, so they carry no
such check.

6 Results
=========

6.1 Runs
--------

The results on the RTL with ``LANES`` = 4 are given in the table below. The
sign-off simulator's results come from the sign-off bench check (run folder
``build/verif/so_bench``), the four-state results from
``make -f tools/sim.mk bench-four-state``.

==========  ==========================================  ===========
Run         Sign-off simulator                          Four-state
==========  ==========================================  ===========
workload    passes, N = 10,205                          passes
prach       passes                                      passes
pucch       passes                                      passes
config      passes                                      passes
stall       passes                                      passes
resets      passes                                      passes
pusch       passes                                      passes
apb         passes                                      passes
zones       passes                                      passes
reset_x     not run there                               passes
==========  ==========================================  ===========

The six runs of the partition testbench pass in both simulators. The
stimulus is the same in both simulators cycle by cycle, since the input
drivers stopped using intra-assignment delays.

6.2 Coverage
------------

Coverage is measured by sign-off over all runs of a level's bench. The
figures are given in the table below.

=============  ========================  =====================  ==========================
Level          Lines                     Branches               Run folder
=============  ========================  =====================  ==========================
corinna_prd    99.46% (1,836 of 1,846)   98.19% (760 of 774)    ``build/verif/so_cov``
prd_corr       99.80% (988 of 990)       98.53% (401 of 407)    ``build/verif/so_corrB``
=============  ========================  =====================  ==========================

No code is excluded. The points not reached are listed in section 8.

6.3 Mutants
-----------

The mutant figures of sign-off are given in the table below. The module
``prd_corr_ingest`` is simulated as written, with no mutant inside, for the
reason given in section 8.

=============  =====================  =====================  ===============================
Level          All (bar 85%)          Control (bar 70%)      Run folder
=============  =====================  =====================  ===============================
corinna_prd    28 of 30 (93.3%)       17 of 20 (85%)         ``build/verif/so_mut``
prd_corr       28 of 30 (93.3%)       15 of 20 (75%)         ``build/verif/so_mut_corrB``
=============  =====================  =====================  ===============================

Before the tests of this plan's revision the figures were 26 of 30 and 16
of 20 at the top, and 28 of 30 and 12 of 20 at the partition, which missed
its bar. The ``COMMIT`` read in the apb run, the zones run and the stalls of
the partition testbench were added for survivors of those draws. Sign-off
replaced or set aside the mutants that it proved or ruled harmless, and the
survivors left are listed in section 8.

7 Readings of the specification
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
* ``COMMIT`` reads 1 from the access after its write until the copy has
  landed.

8 Not covered and known misses
==============================

The points below are not checked, or fall short.

* The metric stream of ``u_corr_sw``, ``u_corr_ne`` and ``u_corr_se``. Only
  ``u_corr_nw``'s stream has an expected file, and only the partition
  testbench compares it.
* An event in the same cycle as a W1C or ``DROPPED`` write, and a copy
  landing in the cycle of an activation, which the ports cannot align.
* A bank write and read of one word with different data, whose outcome is
  either word.
* ``join_error``, which needs partitions that disagree. Every run checks
  that it stays clear.
* The sign-off simulator reads an indexed part-select at a negative signed
  base (``v[$signed(b) +: 60]``) as if the base were positive. Yosys writes
  the variable part-select write of ``prd_corr_ingest`` (``packed_word``
  at 20 ``s3_slot``) in that form, so the bench failed on the RTL as Yosys
  reads it, while it passed on the RTL and, in four states, on the same
  Yosys form. ``prd_corr_ingest`` is therefore kept out of the mutants at
  both levels. A case statement over ``s3_slot`` in the RTL would avoid the
  form.
* ``DROPPED`` and the ``clk`` side's drop count at their saturation of
  65,535 (``corinna_prd_apb`` line 426, ``corinna_prd_link`` lines 162 and
  209), which would take about 5,000 symbols of drops.
* A send of the event handshake cut by ``apb_rst_n`` (``corinna_prd_link``
  line 182). The runs do not align ``apb_rst_n`` with the four ``apb_clk``
  cycles of a send.
* ``m0`` of 12 to 15 (``corinna_prd_pucch`` line 52), which the register
  rules exclude.
* The partition's output stage with ``met_ready`` low
  (``prd_corr_metric`` lines 552 to 568) at the top, where the spine never
  stalls it. The partition testbench covers it.
* Code that ``LANES`` = 4 leaves unreachable: a last lane pair at the first
  burst cycle and the unused state codes of the combiner (lines 126, 130
  and 140), a PUCCH pass with fewer than four lanes and a second metric
  word in a PRACH pass (``prd_corr_metric`` lines 137 and 246), and
  occasion 1 (``prd_corr_sched`` line 390).
* Mutants that survive at the top: the job queue's entry 6 loading on
  every push (``corinna_prd_decide`` line 59), which needs seven jobs
  queued while a symbol gives at most five, decided faster than they
  arrive; a cover phase bit stuck in ``u_corr_se`` (``prd_corr_fanout``
  line 160), which turns one partition's share of R and I by 1/8 turn and
  moves the sum by at most about 11 degrees, inside the margin of every
  decision; the divider's quotient stepping in the cycle of an activation
  (``corinna_prd_config`` line 158), which matters only if activations
  came within nine cycles; the descriptor's PUCCH bit taken from the group
  before the launch (``prd_corr_sched`` line 422), which every user samples
  while the pass runs; and a queue write past the tail
  (``prd_corr_metric`` line 504), which lands in words reserved for the same
  pass and is overwritten before it is read.
* Mutants that survive at the partition: negative saturation of a lane's
  segment sum (``prd_corr_pkg`` line 128), unreachable because a segment
  sum stays below 35 x 1,014; the lane clock gate held open
  (``prd_clock_gate``), which changes only power; two queue writes past the
  tail (``prd_corr_metric`` line 504); the bank's pending address taken in
  every cycle (``prd_corr_bank`` line 43), equal because the address
  changes only with a new word; the PUCCH bit of the descriptor (as at the
  top); and ``step_valid`` not cleared by reset (``prd_corr_metric`` line
  308), which empties within five cycles of a reset that lasts longer.
* The figures of a release count only a level's own bench. The partition's
  figures are those of ``prd_corr_tb``, so they bind. The top's bench no
  longer counts toward the partition.
