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
sample driver                puts the first beat of a symbol just after a ``clk`` edge, or at once behind
                             the last beat of the symbol before, then offers the beats one a cycle and
                             holds a beat while ``smp_ready`` is low
APB master                   setup and access phases, waits for ``apb_ready``, back to back where one
                             access follows another
case operations              write, read and compare, ``COMMIT`` followed by polling ``COMMIT`` until it
                             reads 0, and a poll of ``STATUS``, done before the first beat of their
                             symbol or, after a marker, beside the link from the symbol before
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
the model as reference. ``+cases=bench_cases`` selects that folder, and
``+cases=cases/floor`` the PRACH floor cases of section 7 and
``+cases=cases/retire`` the retirement cases of section 9. The testbench
uses the cases as follows.

* The beats of a symbol run from one ``smp_first`` beat to the next. Beats
  after ``smp_last``, ``smp_occasion`` 3 beats and a symbol that ends early
  are sent as they stand.
* The operations of symbol n are done after the last beat of symbol n - 1
  has been taken and before the first beat of symbol n is offered.
  Operations with an index past the last symbol are done after the reports
  have drained.
* Operations of symbol n that open with the marker operation 5 start
  instead once the first beat of symbol n - 1 has been taken, and the link
  goes on meanwhile. Later operations wait until they have ended.
* A poll (operation 4) reads ``STATUS`` until the field that it names
  shows its value, and fails after 2,000 reads. ``+poll_wait=N`` adds N
  ``clk`` cycles after each poll.
* Each report belongs to a symbol, found by taking the first symbol at or
  after the previous report's whose index in the slot is the report's last
  symbol. A run that sends only the first symbols of a case expects the
  reports of those symbols.
* The metric stream file of ``u_corr_nw`` is used by the partition
  testbench only, because ``corinna_tb`` does not look inside the design.

The case ``zones`` fills the zone tables up to index 63, with one root and
64 zones of 2 shifts and with two roots of 32 zones, and follows each such
slot with a slot of fewer zones, down to one zone. The first occasion of
each of those slots carries no signal, so its sum is 0 and any stale entry
with a peak would be reported if it were taken as written. Index 31 is
detected with one root and with two, so an entry that is not written
changes the reports as well. The segment sums span 35 subcarriers, so peaks
closer than four shifts merge and a zone beside a strong peak often has no
local maximum of its own. The last occasions before the smaller slots
therefore place users seven shifts apart at indices 58 and 59. Of the
entries 1 to 63, all but 8, 12, 18, 31, 57 and 60 are stale at least once
with a peak that would be reported. The generator prints that list and
stops when 58 or 59 drops out of it.

The case ``burst`` sends one-beat symbols, each a single ``smp_occasion`` 3
beat with ``smp_first`` and ``smp_last`` set. The parts of the case are
listed below.

* Symbol 1 ends a format 1 resource and carries an unconfigured occasion 0
  group, so it takes longer to arrive than symbol 0 takes to correlate. A
  one-beat symbol follows it at once into the free buffer, so the first beat
  of symbol 3 waits while the buffer of symbol 1 is still closing.
* The format 1 user reaches streams 6 and 7 alone, the streams of
  ``u_corr_se``. Its data symbol arrives 20 degrees short of its QPSK point
  with a cover difference of 0, so a turn of 1/8 in that partition's share
  changes the reported value.
* A run of nine one-beat symbols follows with nothing armed. The link takes
  five of them at once and the rest one in seven cycles or slower, as the
  spine's start gap and the partitions' ready allow.
* Symbols 7 and 8 arm a PUCCH resource, and three one-beat symbols follow
  while both symbol buffers are busy. The first of them lies in the resource
  and disarms it. If it were judged with the record of one of the two behind
  it, the resource would report at symbol 10.
* No operation lies between the runs of one-beat symbols and the symbols
  that follow them, so the link never idles behind a run.

The case ``records`` sends a PUCCH resource in symbols 0 and 1, a run of
nine one-beat symbols, and at once behind them a format 0 resource in
symbols 3 and 4. Each symbol must be correlated with the record latched at
its own first beat. A symbol judged with a one-beat symbol's record, or
with none, loses the report of its resource.

The case ``closing`` brings a symbol start to the head of a partition's
FIFO in the third cycle of the close of the buffer that it is to fill. A
one-beat symbol between symbols 0 and 1 takes the free buffer, so symbol 1
waits for the buffer of symbol 0 while the FIFO fills behind it. Symbol 1
carries only the PUCCH group of PRB slot 0, 12 beats, and ends the format 0
resource of symbols 0 and 1. A one-beat symbol and symbol 3 follow it at
once. The one-beat symbol takes the other buffer in the cycle after symbol
1 ends, and the first beat of symbol 3 reaches the FIFO head two cycles
later, when the close of symbol 1 is in its third pipeline cycle and its
buffer is not yet marked full. A start taken in that cycle overwrites the
configuration of that buffer with its own record, and the report of symbol
1 is lost. Symbol 1 must be short,
because the FIFO drains to a beat or two within a long symbol, and symbol 3
is held six cycles behind the one-beat symbol by the spine's start gap.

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
every symbol start that a partition's        specification, section 3.2
ingest takes keeps its record (record
check)
once ``STATUS`` shows the active epoch, no   specification, section 3.2
partition reads the bank for a symbol of
the other epoch or sends a batch header
with it until the next activation (retire
check)
===========================================  ========================================================

The grace of 12 ``clk`` and 4 ``apb_clk`` edges covers the synchronizer,
the spine stations and the output register between a reset pin and a port.

The record check reads ``record_push`` and ``record_kept`` of the ingest in
each of ``u_corr_nw``, ``u_corr_sw``, ``u_corr_ne`` and ``u_corr_se``. It
is compiled only when ``RECORD_CHECK`` is defined, which the make include of
the simulators does for every build of both testbenches. The sign-off bench
is built without it, because that bench may not look inside the design and
the netlists of the gate-level runs lack the ingest's signals. A build of
the top with the spine's start gap set to 0 in a copy of the ingress, as the
spine stood before the fix, fails the records run on the record check at
cycle 2,087 in all four partitions (``make -f tools/sim.mk
bench-record-faults``).

The retire check watches the register behind ``STATUS`` bit 5 on the APB
side, the epoch of the active configuration, the bank reads of each
partition's scheduler with the epoch of the symbol being correlated, and
the first word of every batch on each partition's metric stream. It holds
once ``STATUS`` has shown the active epoch after the last ``apb_rst_n`` or
``rst_n``, and until the next activation gives the other epoch to a new
configuration. It is compiled only when ``RETIRE_CHECK`` is defined, which
the make include also does for every build of the top's testbench. On the
RTL before the retirement was added it fails the prach, config and zones
runs, the floor runs commit, commit_config, max and noise, and all five
runs of section 9, each first at a bank read by ``u_corr_nw`` for the epoch
that ``STATUS`` had already left, while the reports of the release runs
are still right.

2 Runs
======

The runs of the sign-off bench, their plusargs and the CPU time that each
took in the sign-off simulator are listed in the table below.
``+period_ns=0.7407`` is added to every run. The times come from the run
folder ``build/tb_records/signoff_top``, taken on a machine shared with
other jobs (load about 10), and they vary by about a fifth from one run to
the next.

==========  ==============================================  ==========  ========  ===========================================
Run         Plusargs                                        Case        CPU s     Covers
==========  ==============================================  ==========  ========  ===========================================
workload    ``+test=workload``                              workload    6.0       throughput, sustained workload, power
prach       ``+test=prach +pace=6000``                      prach       4.8       PRACH detection
pucch       ``+test=pucch +pace=1200``                      pucch       2.2       PUCCH formats 0 and 1
config      ``+test=config +pace=4000``                     config      3.7       configuration in time, collisions
stall       ``+test=stall``                                 workload    4.6       report queue, drops, events, ``irq``
resets      ``+test=resets``                                prach       3.3       each reset, minimum lengths, cut transfers
pusch       ``+test=pusch +seed=11``                        none        0.03      PUSCH bus through ``rst_n``
apb         ``+test=apb``                                   none        0.20      register map, copy in flight
zones       ``+test=prach +case=zones``                     zones       2.2       zone tables up to index 63, stale entries
            ``+cases=bench_cases +pace=6000``
burst       ``+test=burst +case=burst``                     burst       0.07      one-beat symbols back to back
            ``+cases=bench_cases``
records     ``+test=burst +case=records``                   records     0.10      symbol records behind a run of one-beat
            ``+cases=bench_cases``                                                symbols
closing     ``+test=burst +case=closing``                   closing     0.05      a start in the third cycle of a close
            ``+cases=bench_cases``
==========  ==============================================  ==========  ========  ===========================================

The runs took 27.1 s together, against the bar of 40 s, and the same runs
from ``make -f tools/sim.mk bench`` took 28.1 s. The time of the closing
run comes from the run folder ``build/mut100/signoff_bench``, in which the
twelve runs took 21.1 s together. ``+case=NAME``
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
Every beat is taken once, and the first beat of a symbol is offered in the
cycle after the last beat of the symbol before. The run prints
``FIGURE symbol_cycles N``, where N is the largest number of cycles between
the first beats taken of two consecutive symbols from the third symbol on,
and it fails if N exceeds 12,041. Pairs with case operations between them are
left out. The PUSCH bus carries random words, because the run also gives
the power activity. Every report is compared. It covers the
specification's sections 3.5 and 6 and review cases A2, A3, B5, C3 and T2.

2.2 prach, pucch and zones
--------------------------

Each run sends its case with the first beat of each symbol offered one pace
after the one before. It fails if a symbol is not taken within 12,041
cycles of its offer. Before each symbol, 600 cycles after the previous
first beat, it reads ``STATUS`` and compares the new-pending bit and the
epoch with the tracker. After an activation ``STATUS`` shows the new epoch
only once the configuration before it has retired, so while it still shows
the old epoch it is read again, for three symbol periods at most. Every
report is compared. The prach run covers review cases R1, R3, T1 and T2,
and the pucch run A1, A2, A4, R2, T3, T4 and T9, each through the parts of
its case named in the case note. The zones run covers the zone tables of
noise and peak and the preamble index r x ``zones`` + z of specification
section 3.8.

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

The reset sweep of section 4.1 steps the resets over every cycle of these
transfers from random start states.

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

2.8 burst
---------

The run sends the burst case back to back, as the workload run sends its
case, and compares every report, but it prints no figure. It covers the
hand-over of a symbol buffer right behind a symbol, starts held at the link
while two starts wait in the partitions, and the cover rotation of one
partition's share apart from the others.

2.9 records
-----------

The run sends the records case back to back with the burst test. The
resource behind the run of one-beat symbols must give its report, so the
run fails if either of its symbols is judged with another symbol's record.
It covers the start rule of specification section 3.2 at the link,
together with the record check of section 1.4.

2.10 closing
------------

The run sends the closing case back to back with the burst test. The
report of the resource that symbol 1 ends must arrive, so the run fails if
the ingest takes a buffer as free while its close is still in the
pipeline.

3 Partition testbench
=====================

The testbench ``prd_corr_tb`` drives the ports of ``prd_corr`` as the spine
does and compares its metric stream word by word, ``met_last`` included,
with the case's ``met_nw.hex``. It sends streams 0 and 1 of every beat, one
beat a cycle while ``smp_ready`` was high at the edge before. A beat with
``smp_first`` also waits for a ``smp_ready`` that the partition drove after
it took the previous one (interface, section 7). The partition answers a
start with its ready one edge after it takes it, so a start goes out three
cycles after the previous one at the earliest, and one-beat symbols go at
that rate while the ready stays high. It keeps the shadow, the committed
image, the pending set and the active set as the spine does, and changes
``cfg_*`` only with a first beat, by the activation rule of specification
section 3.2. A ``BANK_HI`` of the case becomes a ``bank_we`` pulse, four to
seven cycles after the one before. While ``bank_we`` is low, ``bank_addr``
and ``bank_wdata`` carry random values.

Unlike the spine, the testbench can hold ``met_ready`` low, in a share of
the cycles set by ``+stall=P`` (percent) and for ``+hold=N`` cycles at a
time about once in 4,096 cycles, seeded by ``+seed``. With
``+hold_words=M`` a hold starts instead each time M more words have been
taken since the last one ended. The output stage and the 32-word queue then
fill, and the credits of the scheduler stop the passes. A hold of 1,300
cycles lets eight PRACH passes queue their words, so the queue stops with
29 to 32 words. Because M = 37 is no multiple of four, it stops with its
write pointer at a new place each time. Sign-off runs this testbench as the
bench of the partition, so the partition's coverage and mutant figures are
its own.

A check at the port fails the run when a beat with ``smp_first`` comes
earlier than the start rule allows, and the record check of section 1.4
watches the partition's ingest in the builds that define ``RECORD_CHECK``.
The plusarg ``+break_start_rule`` makes the driver send starts on
``smp_ready`` alone, as it did before the rule, to inject a fault. The
records run with it fails on both checks, first on the port check at cycle
248 with a start one cycle after the previous one, and then on the record
check at cycle 251 (``make -f tools/sim.mk bench-record-faults``). A driver
built with a wait of two cycles in place of three fails both checks in the
same way.

In every run without stalls the testbench also checks ``cfg_busy``: each
metric word must leave while the bit of its batch's epoch is high, and the
run prints the least number of cycles that a bit stayed high after the last
word of its epoch (96 in the workload and records runs, 215 in burst). The
partition promises this only while ``met_ready`` stays high, as the spine
drives it, so the runs with stalls skip the check. The planted fault
``tests/faults/busy_short_tail.patch`` cuts the tail after a buffer's
release from 126 to 15 cycles, and the workload and records runs then fail
on a word that leaves with ``cfg_busy`` low (a ``[[fault]]`` entry of the
partition's sign-off). The pucch run without stalls was added because only
it ends with a lone symbol in symbol buffer 0, so a ``cfg_busy`` that
missed that buffer survived the other runs.

The runs and the CPU time of each in the sign-off simulator (run folder
``build/tb_records/signoff_part``) are listed in the table below. They take
5.6 s together, the pucch run without stalls aside, and the run without
stalls gives the partition's power activity.

================  =================================================  =======  =============
Run               Plusargs                                           CPU s    Metric words
================  =================================================  =======  =============
workload          ``+case=workload``                                 1.38     1,976
workload, stall   ``+case=workload +stall=30 +hold=400 +seed=3``     1.26     1,976
pucch             ``+case=pucch +stall=30 +hold=400 +seed=5``        0.30     1,012
config            ``+case=config +stall=20 +hold=300 +seed=7``       0.56     2,565
prach             ``+case=prach +stall=10 +seed=9``                  0.80     2,520
zones             ``+case=zones +cases=bench_cases +stall=30``       0.57     2,520
                  ``+hold=400 +seed=11``
config, full      ``+case=config +hold=1300 +hold_words=37``         0.74     2,565
burst             ``+case=burst +cases=bench_cases``                 0.01     111
records           ``+case=records +cases=bench_cases``               0.01     74
pucch, steady     ``+case=pucch``                                    0.16     1,012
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

4.1 Reset sweep
---------------

The reset sweep testbench ``reset_sweep_tb`` asserts a reset in every cycle
of each transfer between the clocks and checks after each reset what the
specification promises (specification, sections 2.2 and 2.3, and
interface, section 8). It drives the top's ports as ``corinna_tb`` does,
with the same register map, input drivers, report comparison and
configuration tracker. Its traffic is the floor case ``sweep`` (section
7.1), four symbols sent back to back under the floor 0x0100, whose three
reports are compared word by word with the model's. Two of its peaks lie
exactly at 0x0100 x 2^12 and at 0x00FF x 2^12 - 1, so only the floors
0x00FF and 0x0100 give its reports.

The design starts from a random state. The four-state simulator runs
``corinna_prd`` in two states with every flip-flop, latch and SRAM word
drawn from the seed, and the sign-off simulator draws every variable at the
start of the run. Before the first clock edge the testbench reads three
words of each of the 40 SRAM models, the committed image and the pending
set. The run fails if fewer than 40 models are read, or if any of these
values is unknown, all words are 0 or all are alike. The seed also sets the
phase of ``apb_clk`` against ``clk``, the point in its cycle at which each
reset is asserted, and the PUSCH words, so each seed meets the crossings at
other alignments.

4.1.1 Sequence
~~~~~~~~~~~~~~

The run begins with both resets from power-up at their minimum, a
``PRACH_MIN`` and an ``ID`` read from the first ``apb_clk`` cycle after
``apb_rst_n`` and a symbol that is no slot start in the first ``clk`` cycle
after ``rst_n``. No report may follow, and every register must read its
reset value. The setup of the case then loads the bank and the
configuration, and the traffic must give its reports.

The testbench then measures the window of each transfer, from its start to
the end of the status copy that it causes, as the APB side sees it in
``STATUS``, and adds 8 ``apb_clk`` cycles. The windows are given in the
table below. The status copy window is one ``clk`` cycle shorter at some
phases of ``apb_clk``.

=====================  =======================================  ==============  ==============
Transfer               Window starts at                         ``apb_clk``     ``clk``
                                                                cycles          cycles
=====================  =======================================  ==============  ==============
configuration copy     the setup phase of ``COMMIT``            18              244
bank word              the setup phase of ``BANK_HI``           15              203
status copy            the first beat of symbol 0 taken with    14              202 or 203
                       a new pending set
drop increment         the edge that takes the first of three   20              284
                       drops
join error increment   the edge that takes the join error       14              202 or 203
=====================  =======================================  ==============  ==============

Each window is swept three times, with ``rst_n`` alone asserted in each
``clk`` cycle, ``apb_rst_n`` alone in each ``apb_clk`` cycle and both
together in each ``clk`` cycle. Each reset is held for its minimum in both
columns of section 1.2. The windows of the copy and the bank word start at
the setup phase of their access (``apb_sel`` high, ``apb_enable`` low), so
each reset also falls in every cycle of that phase. The status copy is
started by the ``clk`` side and has no such access. Seed 1 makes 2,368
steps, 2,282 of them with ``rst_n``, and a seed whose windows are a cycle
shorter makes a few fewer. A step of the three copies runs as follows.

#. The transfer starts. ``COMMIT`` copies the configuration, and
   ``BANK_HI`` writes word 17 of root 0 of occasion 0 again with its own
   value, so that either outcome leaves the bank as it was and a word
   written wrongly or at another address changes the reports. Ahead of
   each ``COMMIT`` the step writes ``PRACH_MIN`` with 0x00FF and 0x0100 in
   turn, so that every copy carries new floor bits. For the status copy,
   ``COMMIT`` makes a new pending set and the traffic starts.
#. The reset is asserted its offset after the start of the window and
   released after its minimum. An access that ``apb_rst_n`` cuts is given
   up at the first ``apb_clk`` edge of the reset, also in its setup phase,
   where its access phase is then never driven. A ``PRACH_MIN`` read
   starts in the first ``apb_clk`` cycle after the reset, or right after
   an access that ``rst_n`` alone leaves running, and after ``apb_rst_n``
   an ``ID`` read follows at once.
#. The testbench waits until ``STATUS`` shows the ``clk`` side out of reset
   and the copy that follows every reset has ended, and it compares
   ``STATUS`` with the tracker and ``PRACH_MIN`` with the register
   mirror.
#. After ``apb_rst_n`` every register must read its reset value, and the
   configuration is written and committed again without the bank.
#. The traffic is sent again and must give its three reports. ``STATUS`` is
   then compared with the tracker once more.

The increments of the event copy are swept in the same way. The testbench
forces the report queue's drop high for three consecutive ``clk`` cycles
(one drop goes out in its own send and two wait behind it), or the join
error for one cycle, because the ports cannot fill the queue or make the
partitions disagree within a step. A step clears ``IRQ_STATUS`` and
``DROPPED`` with ``IRQ_ENABLE`` set, injects the increments, asserts the
reset and waits until the event handshake is idle. A monitor counts the
increments that the APB side takes, from its own handshake registers. No
traffic follows an event step, and one traffic is sent after the three
sweeps of each kind.

4.1.2 Checks
~~~~~~~~~~~~

The checks of the sweep are listed in the table below. The monitors of
section 1.4 on ``smp_ready``, ``rpt_valid`` and ``apb_ready`` run in every
cycle as well.

=================================================  ==================================================
Check                                              Rule
=================================================  ==================================================
``STATUS`` shows the ``clk`` side out of reset     specification, section 2.2
and the copy ended after every reset, within
2,000 reads
``STATUS`` equals the tracker after every reset    specification, section 3.2
and every traffic, ``irq`` is low
no report is taken from the 12th ``clk`` edge of   specification, section 2.2 (queued reports are
``rst_n`` until the next traffic starts            lost)
``COMMIT`` never ends with ``apb_slverr``, and     interface, section 8
``BANK_HI`` only when ``rst_n`` meets it
an access that ``apb_rst_n`` cuts is given up,     interface, section 8
and an ``ID`` read right after it is served
``PRACH_MIN`` read in the first ``apb_clk``        interface, sections 6 and 8
cycle after a reset gives 0 after
``apb_rst_n`` and the written value after
``rst_n`` alone
every register reads its reset value after         specification, section 2.2
``apb_rst_n``
the traffic gives exactly the case's reports       specification, section 2.2, and interface,
after every step                                   section 8 (the bank keeps its other words)
``pusch_out_*`` equals ``pusch_in_*`` of four      interface, section 4
cycles before, also during every ``rst_n``
every planned step is made and at least one        (the testbench itself)
PUSCH cycle falls in ``rst_n``
without ``rst_n`` every increment is taken         specification, section 2.3, and interface,
exactly once, and with it none is taken twice      section 8
``DROPPED``, ``IRQ_STATUS``, ``STATUS`` bits 2     interface, sections 6 and 8
and 3 and ``irq`` agree with the increments
taken since the last ``apb_rst_n``
=================================================  ==================================================

4.1.3 Runs
~~~~~~~~~~

``make -f tools/reset.mk reset-sweep`` builds the testbench and runs the
seeds in the table below, four at a time. A seed passes only when its run
exits without error, prints no error and ends on ``RESET SWEEP PASS``, so a
crash, a time-out of 20 minutes, a missing log and an unknown last line all
fail. The run with an unknown start runs in four states and requires no
random state, and both it and the sign-off simulator's run take every
fourth or tenth offset to stay within the time of one whole seed. The
results of one run are given in the table below (run folder
``build/fold/reset``, on a machine shared with other jobs at a load of
about 2). Every reset of every run was followed by its ``PRACH_MIN`` read
in the first ``apb_clk`` cycle after it, since no access was still running.

====  ================================  ===========  ===========  ========  ========
Seed  Simulation                        Offsets      Steps        Wall s    Result
====  ================================  ===========  ===========  ========  ========
1     two states, random start          each         2,368        39.9      passes
2     two states, random start          each         2,368        57.7      passes
3     two states, random start          each         2,366        61.7      passes
4     two states, random start          each         2,364        61.8      passes
6     four states, unknown start        every 4th    595          30.5      passes
5     sign-off simulator, random start  every 10th   245          52.9      passes
====  ================================  ===========  ===========  ========  ========

The accesses that ended with ``apb_slverr`` or were cut, and the
increments lost, in seed 1 are given in the table below. No access was
refused or cut in the sweeps over the status copy, which has none. A
``BANK_HI`` whose setup phase meets ``rst_n`` always ends with
``apb_slverr``, which the interface allows. ``rst_n`` may lose increments
that the APB side has not yet taken, as the specification allows, and
``apb_rst_n`` alone lost none.

======================================  ======  ===============  ===========  ============
Sweep                                   Steps   ``apb_slverr``   Cut          Lost
======================================  ======  ===============  ===========  ============
``rst_n``, copy                         245     0                0
``apb_rst_n``, copy                     19      0                2
both, copy                              245     0                28
``rst_n``, bank                         204     52               0
``apb_rst_n``, bank                     16      0                7
both, bank                              204     0                95
``rst_n``, drop increment               285                                   115
``apb_rst_n``, drop increment           21                                    0
both, drop increment                    285                                   116
``rst_n``, join error increment         203                                   34
``apb_rst_n``, join error increment     15                                    0
both, join error increment              203                                   35
======================================  ======  ===============  ===========  ============

The sweep covers the rows of the interface's section 8 on ``COMMIT`` and
``BANK_HI`` while the ``clk`` side is in reset, any access during
``apb_rst_n``, a bank word in flight at ``rst_n`` and the status part of
the events during either reset. It also reaches the send of the event
handshake cut by ``apb_rst_n`` (``corinna_prd_link`` line 182), which
section 11 lists as not reached. With release 1.1's traffic, the first four
symbols of the prach case, a monitor on that line saw six steps of seed 1
cut a send, with ``apb_rst_n`` one to three ``apb_clk`` cycles into a copy
and zero to two into a status copy. The sign-off coverage figures do not
count the sweep.

The target took 2 minutes 25 seconds from an empty folder. A seed simulates
about 34 million ``clk`` cycles (25 ms), which cannot fit the sign-off
bench's bar of 40 s,
so the sweep runs as a simulator target of its own, which CI and
``make signoff`` run. No seed has found a failure.

4.1.4 Bad inputs
~~~~~~~~~~~~~~~~

``make -f tools/reset.mk reset-sweep-bad`` runs the sweep on the bad inputs
of the table below, every 50th offset, and passes only when each run fails
with its own first error.

========================================  ============================================================
Bad input                                 First error
========================================  ============================================================
``+short_rst_n``, the sweep's ``rst_n``   ``STATUS`` reads 00000001 instead of 00000011 after ``rst_n``
held for four ``clk`` edges and no        at offset 100 of the copy, so no copy followed the reset
``apb_clk`` edge
``+tracker_skew``, the tracker's epoch    ``STATUS`` reads 00000011 instead of 00000031 at power-up
inverted
``+bank_garble``, the swept bank word     report 0 of the traffic after ``rst_n`` at offset 50 of the
complemented                              bank word is a preamble of symbol 2 (metric 00143463) instead
                                          of the one of symbol 0 at the floor (metric 00040000)
sign-off simulator without random         the SRAM models are not random (all 120 words are 0)
initial values
``+setup_garble``, ``CTRL`` = 0           the traffic after offset 0 of the copy, in its setup phase,
committed at the copy's setup phase       gives 0 of its 3 reports
``+floor_garble``, the floor above the    report 0 of the traffic after offset 0 of the copy, in its
case's (0x0101) committed in the copy     setup phase, is the preamble of symbol 2 instead of the one
steps                                     of symbol 0 at the floor (metric 00040000)
``+drop_extra``, one drop more counted    4 drops taken, more than the 3 injected
``+drop_short``, one drop fewer counted   2 of 3 drops taken with no ``rst_n``
``+join_missing``, the join error not     0 of 1 join errors taken
injected
``+dropped_clear``, ``DROPPED`` cleared   ``DROPPED`` reads 0, 1 expected
behind the checks
``+irq_clear``, ``IRQ_STATUS`` cleared    ``IRQ_STATUS`` reads 0, 1 expected
behind the checks
``+irq_mask``, ``IRQ_ENABLE`` cleared     ``irq`` is 0, 1 expected
behind the checks
========================================  ============================================================

4.1.5 Not covered
~~~~~~~~~~~~~~~~~

The increments are injected by forcing the spine's drop and join error
nets, so a real full queue and partitions that disagree are not swept. The
delivery count reads two registers of the APB side's handshake, because
the ports cannot show whether an increment was taken just before
``apb_rst_n`` cleared it. ``STATUS`` bits 2 and 3 have no bad input of their
own and sit in the comparison whose failure ``+tracker_skew`` shows. The
random start reaches the
logic that each reset clears only up to the first reset, while the data
registers that have no reset keep their random values until they are
written.

4.2 Crossing hold bench
-----------------------

The crossing hold bench ``tests/crossing_hold/crossing_hold_tb.sv`` checks
the rule of the specification's section 2.3 that the data register of a
crossing stays as loaded while the other side may capture it. It drives the
top's ports and reads the handshakes inside the design, so it is not part
of the sign-off bench and runs on the RTL only.

A window opens at the rise of a crossing's request and closes at the first
edge of the receiving clock that takes the word outside the receiving
side's reset, or once the request has fallen and left the receiver's first
synchronizer stage, after which nothing can take it. The data register must
not change while a window is open. The windows are given in the table
below.

==================  =========================  =====================================================
Data register       Request                    Taken at a receiving edge with
==================  =========================  =====================================================
event word          ``u_link.event_req``       ``u_apb.take_event`` outside ``apb_rst_n``
committed image     ``u_apb.cfg_req``          ``u_link.landed`` outside the link's ``rst_n``
bank word           ``u_apb.bank_req``         ``u_link.take_bank`` outside the link's ``rst_n``
==================  =========================  =====================================================

The detector is configured with four format 0 PUCCH resources of one
symbol at symbol 0 and every threshold at 0, so a symbol 0 of four PUCCH
groups (48 beats) gives four reports. An event step holds ``rpt_ready`` low,
sends four such symbols to fill the report queue, and then a symbol of one
group whose report is dropped. The clk edge that shows the drop anchors the
step, and the clk side starts the send of the event word 0x00001 (one drop)
a cycle later. A copy step writes ``PRACH_THR`` with a new value and then
``COMMIT``, and a bank step writes ``BANK_HI`` to word 200 with new data,
each anchored at the first clk edge of the access's setup phase. Each
transfer is first measured without a reset, from its anchor until its
handshake is idle, and 8 ``apb_clk`` cycles are added (179, 191 and 191
``clk`` cycles). ``rst_n`` alone and then ``apb_rst_n`` alone is asserted
in every clk cycle of that span, a quarter period after the edge, at its
minimum length (section 1.2). After each step the bench waits until
``STATUS`` shows the ``clk`` side out of reset, the copy ended and every
handshake idle, and configures the detector again after ``apb_rst_n``.

The checks are listed below.

* No data register changes while its window is open (the hold check).
* After an event step ``DROPPED`` reads 0 or 1, and 1 without a reset, and
  ``IRQ_STATUS`` bit 0 is set exactly when ``DROPPED`` is not 0.
* After an event step 16 reports leave the queue once ``rpt_ready`` rises,
  none after ``rst_n``, which loses the queue.
* A ``COMMIT`` never ends with ``apb_slverr``, and a ``BANK_HI`` only where
  ``rst_n`` meets it.
* Every sweep meets an open window with its reset at least once and sees a
  word taken, so a sweep that no longer reaches its crossing fails.

``make -f tools/sim.mk crossing-hold`` runs the bench in the four-state
simulator and passes only on ``CROSSING HOLD PASS`` as the last line with
no error. ``make -f tools/sim.mk crossing-hold-bad`` runs it three times
with ``+disturb=event``, ``copy`` and ``bank``, which flip bit 0 of that
data register at the first ``clk`` falling edge of the window of the
measured transfer, and passes only when each run fails first on the hold
check of its own crossing.

The results after the mend are given in the table below, with the outcome
of the same sweep before it. On the RTL before the mend,
``send_start`` of ``corinna_prd_link`` had no term for the link's reset and
``rst_n`` set ``status_stale``, so the send registers were loaded again in
every cycle of the reset with the cleared drop count and the current
status. The first error of that run is ``[rst_n 0 clk cycles into a event
word] event word changed from 00001 to 00000 2.590 ns after its request
rose, while the other side could still take it``.

==========================  =====  =======  ========  =====  ========  ===================
Sweep                       Steps  Windows  Met by    Taken  Given up  Before the mend
                                            a reset
==========================  =====  =======  ========  =====  ========  ===================
``rst_n``, event word       180    900      30        899    1         fails, 47 changes
``apb_rst_n``, event word   180    900      31        896    4         passes
``rst_n``, image            192    373      32        345    28        passes
``apb_rst_n``, image        192    563      29        550    13        passes
``rst_n``, bank word        192    181      32        152    29        passes
``apb_rst_n``, bank word    192    179      30        166    13        passes
==========================  =====  =======  ========  =====  ========  ===================

After the mend all six sweeps pass, 1,128 steps in 3 to 4 s. The image
and bank word sweeps pass on both RTLs because the APB side cannot change
either while the clk side may take it. The image is loaded only by a
``COMMIT`` whose copy has not started, and before the mend it was cleared
during ``apb_rst_n`` only with ``cfg_req`` low and the acknowledge idle, by
when the link has seen the request fall. The bank word is loaded only by a
``BANK_HI`` outside reset with no word in flight. The window counts
include the status sends and copies that every step makes. Event windows
last only until the APB side takes the word (two to three ``apb_clk``
edges), so about a sixth of the event steps put the reset inside one.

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
``build/tb_records/signoff_top``), the four-state results from the same runs
in the four-state simulator with the record check (run folder
``build/tb/four-state``). The runs of ``make -f tools/sim.mk bench``, with
the record check, pass as well (run folder ``build/tb/verilator``). The
closing run's results come from the run folders
``build/mut100/signoff_bench`` and ``build/mut100/tb/four-state``, and
the twelve runs of ``make -f tools/sim.mk bench`` pass in
``build/mut100/tb/verilator``.

==========  ==========================================  ===========
Run         Sign-off simulator                          Four-state
==========  ==========================================  ===========
workload    passes, N = 10,206                          passes
prach       passes                                      passes
pucch       passes                                      passes
config      passes                                      passes
stall       passes                                      passes
resets      passes                                      passes
pusch       passes                                      passes
apb         passes                                      passes
zones       passes                                      passes
burst       passes                                      passes
records     passes                                      passes
closing     passes                                      passes
reset_x     not run there                               passes
==========  ==========================================  ===========

The nine runs of the partition testbench pass in both simulators, in the
sign-off bench check (run folder ``build/tb_records/signoff_part``) and with
the record check (run folders ``build/tb/partition/verilator`` and
``build/tb/partition/four-state``). The stimulus is the same in both
simulators cycle by cycle, since the input drivers stopped using
intra-assignment delays.

6.2 Coverage
------------

Coverage is measured by sign-off over all runs of a level's bench. The
figures of the release run of run r6 are given in the table below.

=============  ========================  =====================  ==========================
Level          Lines                     Branches               Run
=============  ========================  =====================  ==========================
corinna_prd    99.46% (1,843 of 1,853)   98.20% (764 of 778)    r6, release
prd_corr       99.80% (988 of 990)       98.53% (401 of 407)    r6, release
=============  ========================  =====================  ==========================

No code is excluded. The points not reached are listed in section 11.

6.3 Mutants
-----------

The mutant figures of sign-off in the release run of run r6 are given in
the table below.

=============  =====================  =====================  ===============================
Level          All (bar 85%)          Control (bar 70%)      Survivors
=============  =====================  =====================  ===============================
corinna_prd    29 of 30 (96.7%)       16 of 20 (80%)         4, 90, 92, 94, 108
prd_corr       28 of 30 (93.3%)       18 of 20 (90%)         8, 12, 102, 104
=============  =====================  =====================  ===============================

Before the tests of this plan's revision the figures of run r2 were 27 of
30 and 14 of 20 at the top, and 28 of 30 and 16 of 20 at the partition, and
the same checks on the unchanged benches gave them again (run folders
``build/mutfix/top_base`` and ``build/mutfix/part_base``). The survivors of
that draw that the new tests catch are listed in the table below.

=============  ======  ===================================================  ==================================
Level          Number  Mutant                                               Caught by
=============  ======  ===================================================  ==================================
corinna_prd    8       zone table entry 58 of occasion 0 taken as written   zones
                       in every cycle but its own write
corinna_prd    14      cover phase bit 4 stuck at 1 in ``u_corr_se``        burst
corinna_prd    100     a closing buffer taken for free in the third cycle   closing
                       of its close, in ``u_corr_nw``
prd_corr       102     the record of a start kept behind two waiting        none since the start rule, argued
                                                                            in section 11
prd_corr       105     the bank's write address taken in every cycle        config (both runs)
prd_corr       110     queue word 29 written in every cycle with the        config, full
                       write pointer at 27
=============  ======  ===================================================  ==================================

Sign-off replaced or set aside the mutants that it proved or ruled
harmless, and the survivors left are argued in section 11. Mutant 14 at the
top is still caught by the burst case without its idles. Mutant 100 at the
top survived the burst case once its idles were removed, and the closing
run catches it. Built with a copy of the ingest in which the third term of
``fill_closing`` reads ``s3_buffer != fill``, the top fails the closing run
on report 0, a format 0 report of PRB slot 1 at symbol 4 where the report
of PRB slot 0 at symbol 1 is expected, and it receives 1 of 2 reports. With
the copy in all four partitions the mismatch comes at cycle 2,179. With it
in ``u_corr_nw`` alone it comes at cycle 2,235, and ``STATUS`` shows a join
error at the end (run folder ``build/mut100``). The same run passes on the
RTL, and the release run at commit 0c24cd7 counts mutant 100 as caught by
it.

7 PRACH floor
=============

The floor of the PRACH decision (specification, section 3.8) is checked by
eight floor runs of ``corinna_tb`` on the cases of ``tests/cases/floor``,
by the slot-start bench ``slot_floor_tb`` and by the reset sweep's traffic
(section 4.1). The register table of the testbench lists 0x03C with the
mask 0x0000_FFFF, so the ``apb`` run writes and reads it as a register
rather than as an unlisted word. In release 1.2 these checks ran on a
patched copy of the tree beside release 1.1's own RTL and cases, and from
release 1.3 on they run on the tree itself.

7.1 Floor cases
---------------

``tests/gen_floor_cases.py`` writes the floor cases from the model with the
stimulus builder of ``tests/gen_cases.py``, and each case folder says that
its files are generated. A tuned peak lies exactly at the spine sum that
its case names. The runs and their cases are given in the table below.
Every run reads 0x03C back after writing it.

==============  ===========================================  ===================================================================
Run             Plusargs (with ``+cases=cases/floor``)       Case
==============  ===========================================  ===================================================================
edge            ``+test=burst +case=edge``                   floor 0x05A5 with two roots, peaks at 0x5A5000 - 1, 0x5A5000 and
                                                             0x5A5001 on each root, all meeting the relative rule, and a weak
                                                             root 1 user beside a strong root 0 user
max             ``+test=burst +case=max``                    floor 0xFFFF, peaks at 0xFFFF000 (kept), 0xFFFEFFF (removed) and
                                                             2^28 + 0x123456 (kept through bit 28 alone), PUCCH unchanged
noise           ``+test=burst +case=noise``                  noise-only occasions at a very low level, whose 1 to 3 zones meet
                                                             the relative rule, all removed by a floor of 1
commit          ``+test=burst +case=commit``                 floor raised to 0x0100 in mid-slot and lowered to 0 in the next,
                                                             each symbol 13 batch decided after the next slot start with the
                                                             floor of its own epoch
commit_config   ``+test=config +case=commit +pace=1200``     the same case under the configuration run's pacing
slot_new        ``+test=burst +case=slot_new``               the expected reports when the new floor makes the slot
slot_old        ``+test=burst +case=slot_old``               the expected reports when the old floor keeps the slot
sweep_resets    ``+test=resets +case=sweep``                 the reset sweep's traffic under the ``resets`` run
==============  ===========================================  ===================================================================

With ``prach_min`` at 0 the model writes ``tests/cases`` and
``tests/bench_cases`` again byte for byte, which ``tests/test_model_floor.py``
checks. The same test sees a single changed byte, and it also checks that
the generator writes the floor cases as they stand.

7.2 Floor runs
--------------

The design's bench already holds twelve runs, the most that sign-off takes,
so the floor runs form a second bench. ``signoff/corinna_prd.toml`` lists
them and the slot-start bench as ``[[extra_bench]]`` entries, which count
toward coverage and mutants but not toward the bench check or the release
bars. The targets of ``make -f tools/sim.mk`` in the table below give them
a verdict of their own, and each run passes only on ``BENCH PASS`` as its
last line.

=======================  ==========================================================================
Target                   Runs
=======================  ==========================================================================
``floor-bench``          the eight floor runs on the RTL, two states, with the record check
``floor-bench-netlist``  the eight floor runs on the netlists of both routed levels, four states,
                         with the kit's cell models
``slot-floor``           the slot-start bench on the RTL, two states, with its landing probe
=======================  ==========================================================================

The netlists are those that the scan shift writes from the levels in
``SCAN_ROUTE`` (section 5). ``make signoff`` runs all three targets as
steps, and CI runs ``floor-bench`` and ``slot-floor``.

7.3 Slot-start bench
--------------------

``tests/slot_floor/slot_floor_tb.sv`` sweeps the first beat of a slot across
the ``PRACH_MIN`` write, the ``COMMIT`` and the landing of the copy,
coarsely and then in every cycle near the switch, and checks the reports
against ``slot_new`` or ``slot_old``, the status bits and the order of
outcomes. Some steps put the slot's first beat inside the access phase of
the write. The sweep runs 32 steps and switches between delays 146 and 147,
and two steps land the copy in the cycle of a slot start, which then waits
for the next slot start as it must.

7.4 Faults
----------

Four faults of the floor logic are ``[[fault]]`` entries of
``signoff/corinna_prd.toml``, with their patches in ``tests/faults``. The
sign-off faults check plants each in a copy of the project, runs
``make -f tools/sim.mk floor-bench`` there and requires the command to
fail with the line that the entry names, after the same command has passed
on a clean copy. The faults and the floor runs that each fails are given in
the table below.

=====================  =============================================  ============  ================================================
Fault                  Change                                         Runs failed   Required line (first error of a run)
=====================  =============================================  ============  ================================================
``floor_ignored``      the decision ignores the floor                 8 of 8        max: report 5 is the peak at 0xFFFF x 2^12 - 1
``floor_strict``       a peak exactly at the floor is removed         3 of 8        max: the peak at 0xFFFF x 2^12 is missing
``floor_other_epoch``  a batch takes the other epoch's floor          7 of 8        commit: the last symbol 13 preamble of the
                                                                                    open slot is missing
``readback_missing``   0x03C reads 0                                  8 of 8        every run: 0x03c reads 00000000
=====================  =============================================  ============  ================================================

A fault that moved ``prach_min`` inside ``config_t`` was tried in release
1.2 against the ECO's netlist patch. It changes no function, so it has no
entry.

7.5 Results
-----------

The results on the tree are given in the table below.

========================================  ==================================================================
Check                                     Result
========================================  ==================================================================
release runs, sign-off bench check        12 of 12 pass (run folder ``build/fold/so_bench``)
floor runs on the RTL                     8 of 8 pass, 9.4 s together (run folder ``build/fold/tb``)
floor runs on run s4's netlists           8 of 8 pass, 12.4 to 67.4 s each (run folder
                                          ``build/tb/netlist``)
floor runs on release 1.2's netlists      8 of 8 pass, 9.6 to 84.1 s each (run folder
                                          ``build/fold/tb/netlist``)
floor runs on release 1.1's netlists      8 of 8 fail, each on 0x03C reading 0 (run folder
                                          ``build/fold/tb_rel11/netlist``)
slot-start bench                          passes, 32 steps
slot-start bench, ``floor_ignored``       fails at step 0, whose 4 reports match neither outcome
planted
reset sweep with the floor traffic        passes: 2,368, 2,368, 2,366 and 2,364 steps (seeds 1 to 4), 595
                                          four-state and 245 Verilator steps (run folder
                                          ``build/fold/reset``)
reset sweep bad inputs                    12 of 12 fail with their own first error
faults check                              4 of 4 faults fail the floor runs, 461 s
                                          (run folder ``build/fold/so_faults``)
model tests                               pass, among the 213 tests of ``tests/``
========================================  ==================================================================

The floor runs were run on release 1.2's layouts while release 1.3's were
being rebuilt, and again on run s4's routed netlists of both levels, with
the spare cells in.

8 Copy-done interrupt
=====================

``IRQ_STATUS`` bit 2 ``copy_done`` and the revision in ``ID`` (specification,
section 3.8) come in release 1.4 as a metal-only ECO, so release 1.3's RTL,
testbench and cases stay as they are and every change of the checks is a
patch in ``eco/patches`` that ``make eco-tree`` applies to a copy of the
tree. The testbench's register table gives ``ID`` as 0x50524402 and the
masks of 0x010 and 0x014 as 0x7, every case reads the new ``ID`` first,
and every run predicts bit 2. An accepted ``COMMIT`` owes one set, which is
due once ``COMMIT`` reads 0 again, and ``apb_rst_n`` clears it. A monitor
samples ``irq`` at every falling edge of ``apb_clk``.

8.1 Runs
--------

Three runs of ``corinna_tb`` cover the rules of the bit. They take no case
and are listed in the table below.

====================  ====================================================================================
Run                   Checks
====================  ====================================================================================
``copy_done``         ``ID`` reads 0x50524402, bits 2 to 0 of ``IRQ_ENABLE`` write and read back, the bit
                      sets in the landing cycle (``irq`` against back-to-back ``COMMIT`` reads) and not
                      before, W1C of bit 2, a clearing write in each cycle from before to after the
                      landing three times over (the set wins in the landing's own cycle), ``irq`` for all
                      eight enables, four back-to-back ``COMMIT`` writes give four rises of ``irq``
``copy_done_resets``  reset values of 0x000, 0x010 and 0x014 after ``apb_rst_n`` alone, ``rst_n`` alone
                      and both, read in the first access after the reset and after the settling copy,
                      with ``irq`` sampled every cycle and bit 2 enabled across each reset; bit 2 kept by
                      ``rst_n`` and cleared by ``apb_rst_n``; ``COMMIT`` during ``rst_n`` ends with
                      ``apb_slverr`` and sets nothing then or later
``copy_done_cut``     ``rst_n`` at its minimum started at 0.3 and 0.8 of each ``apb_clk`` cycle from the
                      ``COMMIT``'s setup phase to four cycles after the landing (22 steps), exactly one
                      ``copy_done`` each; ``apb_rst_n`` over the same cycles sets nothing after the reset
====================  ====================================================================================

The runs form a second bench of ``corinna_tb`` in ``corinna_prd_metal``'s
configuration, beside the floor runs. Every run of release 1.3, the floor
runs and the three new runs also run on the patched RTL and on the ECO's
routed netlist with release 1.3's partition (``make eco-bench`` and
``make eco-bench-netlist``), and the reset sweep of section 4.1 tracks bit
2 and every ``COMMIT`` landing (``make eco-reset-sweep``).

8.2 Faults
----------

Each planted fault below is a patch of ``tests/faults`` on the patched copy
and a ``[[fault]]`` entry of ``corinna_prd_metal``, whose command runs the
three new runs in the four-state simulator.

===========================  ===============================================  =========================
Fault                        Change                                           Runs that fail
===========================  ===============================================  =========================
``copy_done_at_start``       set when the copy starts, not when it lands      copy_done, copy_done_cut
``copy_done_reset_copies``   every landing sets, the reset copies too         all three
``copy_done_no_w1c``         W1C ignored on bit 2                             all three
``copy_done_no_enable``      bit 2 reaches ``irq`` whatever the enable        copy_done
``copy_done_old_id``         ``ID`` stays 0x50524401                          all three
``copy_done_clear_wins``     a clearing write in the landing cycle wins       copy_done
``copy_done_cut_lost``       ``rst_n`` drops the waiting image                copy_done_cut
``copy_done_apb_kept``       ``apb_rst_n`` leaves bit 2 as it was             all three
===========================  ===============================================  =========================

The reset sweep also fails on ``copy_done_cut_lost`` and
``copy_done_reset_copies``.

9 Configuration retirement
==========================

A configuration retires once none of its symbols is left in the detector,
and only then may the next activation rewrite its decision snapshot and
``STATUS`` show the new epoch (specification, section 3.2). Five runs of
``corinna_tb`` in the second bench send symbols faster than the detector
correlates them, so that the last symbols of a configuration are still in
the partitions when the next one becomes active. Their cases are generated
by ``tests/gen_retire_cases.py`` from the model into ``tests/cases/retire``,
whose note gives the two case operations that they add (section 1.3).
Every run uses the burst test, so every symbol is offered as soon as the
link takes it and every report is compared with the model's.

9.1 Runs
--------

The runs are listed in the table below. They also run in ``make -f
tools/sim.mk retire-bench``.

=====================  ============================================  =================================================
Run                    Plusargs (with ``+cases=cases/retire``)       Covers
=====================  ============================================  =================================================
retire_thresholds      ``+test=burst +case=thresholds``              specification, sections 3.2 and 3.8, interface,
                                                                     sections 3 and 8 (configuration write during a
                                                                     preamble)
retire_prach           ``+test=burst +case=prach``                   the same, for PRACH alone
retire_eager           ``+test=burst +case=eager``                   specification, section 3.2 (a slot start held
                                                                     until the old configuration has retired)
retire_reuse           ``+test=burst +case=reuse``                   specification, sections 3.2 and 5.3,
                                                                     integration notes, section 3
retire_reuse_wait      ``+test=burst +case=reuse +poll_wait=12041``  the same, with the wait that the documents
                                                                     gave before the mend
=====================  ============================================  =================================================

The thresholds run configures E (PRACH occasion 0, start 0, length 1, two
roots, ``ncs`` 4, 32 zones, ``PRACH_THR`` 0, and PRB slots 0 to 3 with start
13 and length 1, slots 1 and 3 format 1, both PUCCH thresholds 0) and sends
one slot of 14 symbols back to back, each with the occasion 0 group and the
four PUCCH groups, with five PRACH users and one PUCCH user in each PRB
slot. Behind symbol 13 it commits F (thresholds 65535, ``PRACH_MIN`` 1)
while symbols 12 and 13 are still in the detector, then sends four one-beat
symbols 0 to 3, the first of which activates F. It polls ``STATUS`` until
bit 5 shows F's epoch and bit 4 is clear, commits G (thresholds 65535,
``PRACH_MIN`` 2), sends a one-beat symbol 0, the fourth start since F's
activation, and polls ``STATUS`` until it shows G. With ``PRACH_THR`` 0 every
zone with a positive peak is a report, 675 in all, and symbol 13 gives 52
preambles and the four PUCCH reports, the last of them format 1 of PRB slot
3 (0xfd12000000001875). The generator checks that G's thresholds would
remove every preamble of symbol 13 and make that last report DTX. The prach
run does the same with E for PRACH alone (one root, ``ncs`` 2, 64 zones,
``PRACH_THR`` 0, no PRB slot), 362 reports with 28 preambles at symbol 13.

The eager run commits G as soon as the four one-beat symbols have been
taken, without reading ``STATUS``. The one-beat symbol 0 that follows
reaches the detector while symbols 12 and 13 of E still wait, so the
detector must hold it until E has retired before it activates G. Its
reports are those of the thresholds run.

The reuse run loads roots at bank words 0, 40, 80 and 120 and configures A
(occasion 0, start 0, length 1, roots at words 0 and 40, ``ncs`` 8, 17
zones, ``PRACH_THR`` 0). It sends one slot of 14 symbols back to back with
the occasion 0 group alone and two PRACH users in symbols 0, 11, 12 and 13,
commits B (A with its roots at words 80 and 120) behind symbol 13, and sends
B's slot, whose symbol 0 activates B. From the cycle in which that first
beat is taken, and beside the link, it polls ``STATUS`` until bit 5 shows
B's epoch and bit 4 is clear, and then writes other roots into words 0 to
34 and 40 to 74, with no further wait. B's slot continues with a full
symbol and two one-beat symbols, and configuration C then reads the new
words in two symbols, whose reports show that the words were written. Every
report of A's slot must be that of the old words. The generator checks that
the new words would change the reports of A's symbols 12 and 13. The
reuse_wait run waits 12,041 ``clk`` cycles after the poll, as software did
before the mend.

9.2 Results
-----------

The runs before the mend used the RTL of release 1.4's function as folded
into the tree (commit 2d710da) in a separate worktree, with the bench and
cases of this revision, by giving ``SIM_RTL`` the worktree's files on the
make command line. Each run failed for the reason that the problem
describes. In the thresholds and eager runs, G became active while symbol
13 still waited for its decisions, and the last of them read G's snapshot.
In the prach run the whole occasion of symbol 13 was decided with it. In
the reuse runs the new words reached symbols 12 and 13, or symbol 13 alone
after the wait. The first error of each run, in the build of the sign-off
bench (no ``RETIRE_CHECK``), is given in the table below.

=================  ==============================================================================================
Run                First error before the mend
=================  ==============================================================================================
retire_thresholds  report 674 mismatch: got fd92000000001875 (PUCCH f1 slot 3 sym 13 dtx 1 value 0 hyp 9 energy
                   00001875), expected fd12000000001875 (PUCCH f1 slot 3 sym 13 dtx 0 value 0 hyp 9 energy
                   00001875)
retire_prach       burst reports: 334 reports received, 362 expected
retire_eager       the same report 674
retire_reuse       report 394 mismatch: got 4c041c0000003bc0 (PRACH occ 0 sym 12 preamble 1 advance 7 metric
                   00003bc0), expected 4c04140000002a0c (PRACH occ 0 sym 12 preamble 1 advance 5 metric
                   00002a0c), 195 errors
retire_reuse_wait  report 428 mismatch: got 4d0410000001b9b0 (PRACH occ 0 sym 13 preamble 1 advance 4 metric
                   0001b9b0), expected 4d041000000360e1 (PRACH occ 0 sym 13 preamble 1 advance 4 metric
                   000360e1), 15 errors
=================  ==============================================================================================

In the project's builds, which define ``RETIRE_CHECK``, each of the five
runs failed first on the retire check, ``retire check: u_corr_nw reads the
bank for epoch 1 after STATUS showed epoch 0``, before the report errors
above. Both simulators gave the same errors in the same cycles.

After the mend all five pass in the two-state simulator with the record
and retire checks, taking 0.9 to 2.1 s each, and in the four-state
simulator with the checks and without them. With this revision's bench the
twelve release runs, the floor runs and the copy-done runs pass as well,
in the same builds, so the retire check stays silent in every run of both
benches (``make -f tools/sim.mk bench second-bench``, as the release
run's second-bench step ran them in ``build/tb/verilator``). The paced runs now read ``STATUS`` again
after an activation until the new epoch shows. Before the mend their first
read showed it already, so they read nothing more there.

10 Readings of the specification
================================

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
* ``STATUS`` is copied back within 600 ``clk`` cycles. Bit 5 turns to a
  new epoch within three symbol periods of the activation, because the
  old configuration holds at most two symbol correlations by then.
* The ports do not show when a configuration has retired. The tracker
  activates at every slot start that the rule of four symbols allows,
  because the detector holds such a slot start until the old configuration
  has retired rather than letting it pass.
* ``COMMIT`` reads 1 from the access after its write until the copy has
  landed.

11 Not covered and known misses
===============================

A run of one-beat symbols, which the interface allows (interface, section
3), once lost symbol records at both levels, because the ingest keeps the
records of two waiting starts and the spine sent starts faster than the
partitions' ready could return. The spine now sends a beat with
``smp_first`` into the partitions only six cycles or more after the
previous one, so at most one start is in flight and no start finds two
records waiting (specification, section 3.2). The case ``records``, which
showed the loss, is a sign-off run at both levels and passes, and no known
miss is listed (``make -f tools/sim.mk bench-misses``).

The points below are not checked, or fall short.

* The retirement runs check the decisions, the bank reuse and the held
  activation at ``LANES`` = 4 with the symbol rates that the bench's link
  gives. The gap between a configuration's last symbol and its retirement
  comes from the RTL, not from the model, so a retirement that ended early
  would show only where a case places a symbol of correlator work there,
  and the retire check covers the bank reads and batch headers but not the
  PRACH peak and PUCCH stages behind the join.
* A slot start held until the old configuration has retired is met in the
  eager run only, and only through its reports. No run reads ``STATUS``
  while the slot start is held, nor checks the stall that the hold puts on
  the sample link.
* The crossing hold bench runs in zero-delay simulation, so it sees a data
  register change inside a window but not a change a fraction of a
  nanosecond after the capturing edge, which a hold violation on the
  crossing would need. It sweeps each reset alone, not both together, with
  one alignment of ``apb_clk``, and only the drop increment of the event
  word, not a join error.

* The metric stream of ``u_corr_sw``, ``u_corr_ne`` and ``u_corr_se``. Only
  ``u_corr_nw``'s stream has an expected file, and only the partition
  testbench compares it.
* An event in the same cycle as a W1C or ``DROPPED`` write, and a copy
  landing in the cycle of an activation, which the ports cannot align.
* A bank write and read of one word with different data, whose outcome is
  either word.
* ``join_error`` from partitions that disagree. Every run checks that it
  stays clear, and the reset sweep forces the net (section 4.1).
* ``DROPPED`` and the ``clk`` side's drop count at their saturation of
  65,535 (``corinna_prd_apb`` line 426, ``corinna_prd_link`` lines 162 and
  209), which would take about 5,000 symbols of drops.
* A send of the event handshake cut by ``apb_rst_n`` (``corinna_prd_link``
  line 182) in the bench runs. The reset sweep reaches it (section 4.1.3):
  in one seed it cut 13 sends, each resent.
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
* Mutants that survive at the top, each of which no input within the
  specification can tell from the RTL, are listed below.

  - Mutant 4 loads job queue entry 6 on every push (``corinna_prd_decide``
    line 59), which matters only with seven jobs queued. A symbol gives at
    most five jobs at ``LANES`` = 4, each with the last word of its batch,
    and the batches reach the spine one word a cycle. A PRACH batch is 140
    words and a PUCCH batch 37, while a decision takes about 85 cycles, so
    no more than three jobs can wait. A monitor on the job count in a debug
    build of every run saw one at most (run folder ``build/mutfix/dbg``).
  - Mutant 90 loads ``sc_buffer`` in every cycle but the launch
    (``prd_corr_sched`` line 381), and mutant 108 does the same for the
    descriptor's PUCCH bit (line 422). ``current`` and the group change only
    in the IDLE and SELECT states, before the launch, so ``sc_buffer`` holds
    its value in every cycle with a valid subcarrier. The PUCCH bit can hold
    the previous group's kind in the first subcarrier of a pass launched
    right after SELECT, where the segment bounds of both kinds agree, and
    the lanes take it four cycles later.
  - Mutant 92 writes queue word 1 past the tail in every cycle at one
    position (``prd_corr_metric`` line 504), which overwrites an unread word
    only with 31 words queued. At the top ``met_ready`` is high outside
    reset, so the queue is popped in every cycle, and no run queued more
    than 6 words. The partition testbench catches this kind of mutant with
    its holds (section 3).
  - Mutant 94 takes ``cfg.symbol >= start`` as true (``prd_corr_sched``
    line 137). The term follows from the others, because for a symbol
    before the start the 4-bit position is at least 16 - start, while a
    resource inside the slot is at most 14 - start long.
  - Mutant 102 shifts the divider's quotient also in the cycle of an
    activation (``corinna_prd_config`` line 158). Every division shifts all
    eight bits of the quotient before the zone start takes it, so an
    earlier value never shows. Only an activation exactly eight cycles after
    the previous one, on its last step, gives another zone start, and then
    for the epoch in between, whose symbols hold at most eight beats and so
    no PRACH batch that would read it. Sign-off proved it equivalent in the
    release run of run r6.

* Mutants that survive at the partition, each of which no input can tell
  from the RTL, are listed below.

  - Mutant 8 gives -2,047 for the negative saturation of a lane's segment
    sum (``prd_corr_pkg`` line 128), which no sum reaches. A part of z is at
    most 1,024 in magnitude (s10 samples times s8 sequence values, shifted
    by 7), and the twiddles have magnitude 512.5 at most, so a product p is
    at most 1,450 and a segment of 35 sums to at most 50,750. That is 1,585
    after the shift by 5, well inside 12 bits.
  - Mutant 12 holds the lane clock gate open (``prd_clock_gate``), which
    changes only power. The gate is open while a subcarrier is anywhere
    from stage 4 to stage 8, and every lane register that reaches the hold
    registers is loaded at the pass start or the segment start before it is
    used.
  - Mutant 102 holds ``record_taken`` at 1 in ``record_kept``
    (``prd_corr_ingest`` line 171), which keeps the record of a start that
    finds two starts waiting. Under the start rule no start finds two
    waiting, because the ready that the driver waits for is low while two
    wait, so the mutant is equal to the RTL for every input that keeps the
    rule. A copy of the ingest with this change passed the burst and records
    runs. With ``+break_start_rule`` the burst run received 74 of its 111
    metric words (run folder ``build/tb_records/mutant102``). The release
    run of run r6 drew it again, and it survived as this argument expects.
  - Mutant 104 writes queue word 1 from a push of one word on, at one
    position (``prd_corr_metric`` line 504). Only a header is pushed alone,
    and a pass launches only with credits for its header and its metrics,
    so the queue then holds at most 27 words and the extra word lands in
    free space that the pass's next push writes.

* The figures of a release count only a level's own bench. The partition's
  figures are those of ``prd_corr_tb``, so they bind. The top's bench no
  longer counts toward the partition.
