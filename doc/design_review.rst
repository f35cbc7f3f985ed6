===========================
CORINNA-PRD design review
===========================

1 Method
========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. They worked concrete cases through it (area
and pin counts against the floorplan, budgets across boundaries and corners,
clock and power plans, and the design's own hazards) and reported only faults
that they could show with a failing case. A second reading of the plan later
gave five more cases (R1 to R5), and a review of the plan as it stood after
those fixes gave eleven (T1 to T11). Every fix below is in the CORINNA-PRD
specification. The last column names the test or run that must show it, and
the result column says what that test or run has shown so far. The bench
runs and model tests passed in the sign-off runs of run r1, and the layout
findings are shown by the placement and routing runs of the run table.

2 Findings
==========

The findings are listed in the table below. Bench runs are those of the
CORINNA-PRD verification plan.

====  ==========================================  ========  ==============================================  ==================================  =====================
ID    Failing case                                Severity  Fix                                             Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  =====================
A1    Format 1 bits sit in the data symbols'      high      Each hypothesis returns E, R and I, and the     bench ``pucch``                     passed (run r1)
      phase, so one summed metric cannot give                spine decides from the sign or quadrant
      the sign or quadrant
A2    PUCCH had no lane time, and 12 does not     high      Four PRBs are budgeted, lanes hold a            bench ``pucch``, ``workload``       passed (run r1)
      divide 139                                            12-point table for PUCCH mode
A3    At 7 lanes with 28 lost cycles a pass a     high      At most 4 lost lane cycles between passes,      bench ``workload``                  passed, 10,205 cycles
      full symbol overran 12,041 cycles                     budget per lane count (specification 3.5)       (``FIGURE symbol_cycles``)
A4    A PUCCH-only symbol had no noise floor      medium    Format 0 takes its floor from the unused        bench ``pucch`` (PUCCH-only slot)   passed (run r1)
                                                            hypotheses, with its own threshold
A5    The single-port bank was read every         high      Bank read one word in four cycles, a write      bench ``config``                    passed (run r1)
      cycle, so a bank write was lost                       waits at most four cycles
B1    A stall on ``rpt_ready`` backed up into     high      The spine always accepts metrics, a report      bench ``stall``                     passed (run r1)
      the partitions and the sample link                    that finds the queue full is dropped and
                                                            counted, overflow raises ``irq``
B2    A configuration or bank write changed       high      Configuration becomes active only at a slot     bench ``config``                    passed (run r1)
      roots or thresholds mid-correlation                   start and travels with each symbol (epoch)
B3    ``rst_n`` stopped PUSCH, APB waited on a    high      PUSCH stations have no reset, ``apb_slverr``    bench ``resets``, ``pusch``, the    passed (run r1)
      domain in reset, and the first symbol                 for accesses that need ``clk`` in reset,        four-state reset simulation
      after reset read unwritten entries                    occasions wait for a first symbol
B4    Toggle synchronizers lost or doubled an     medium    Events are counts held in ``clk`` until         bench ``resets``                    passed (run r1)
      event across a reset                                  acknowledged by a four-phase handshake
B5    At 7 lanes the budget overran (as A3)       high      As A2 and A3                                    as A3                               passed, 10,205 cycles
B6    Raw resets and crossings had no timing      low       ``set_max_delay -ignore_clock_latency`` of one  sign-off timing, both modes         passed (run r1)
      bound                                                 ``clk`` period with ``set_false_path -hold``
C1    With combiners beside the lanes about       high      Combiners beside their stores, two sums a       partition placement and global      passed, no overflow
      1,500 wires crossed the macro columns                 cycle, about 400 signals over the nearest       route congestion
                                                            column
C2    Five 256x64 macros in one column need       high      Four buffers in the lane-side column, bank      floorplan check                     passed (p5, r1)
      210 um of a 172 um partition                          beside the metric store, height 176 um
C3    The budget counted 12,050 cycles a          medium    Bound 12,041 cycles, overhead per lane count    as A3                               passed, 10,205 cycles
      symbol
C4    Hold buffers on SRAM inputs (10,000 to      medium    ``LANES`` chosen from the trial placement       cell counts in the run table        passed (run p5)
      21,000 cells) were not counted                        with a hold-buffer allowance
C5    Equal IR shares left the top's M9 feed      medium    0.75% partition, 2.25% top, bumps on the M9     sign-off ir at both levels          passed (run r2)
      over its half                                         straps at 50 um
R1    One preamble at the first shift of a        high      Only local maxima enter the zone peaks, with    bench ``prach`` (neighbour-zone     passed (run r1)
      zone of 4 shifts also passed the                      the neighbours taken cyclically per root        case), model test
      threshold in the zone below (0.81 of the
      peak)
R2    PUCCH cyclic-shift hopping moved the user   high      Hopping offsets per symbol in the               bench ``pucch`` (hopping every      passed (run r1)
      between shifts from symbol to symbol                  configuration, added to each lane's shift       symbol)
R3    On the normal-CP grid a short preamble's    high      Ingest rotates PRACH subcarrier k of            bench ``prach`` (length 4 with      passed (run r1)
      peak moves 9.8 shifts a symbol                        position p by exp(-j 2 pi 9 k p / 128)          drift), model test
R4    A configuration change corrupted the        high      Activation at a slot start, configuration       bench ``config``                    passed (run r1)
      preamble or PUCCH resource in flight                  latched with each symbol, epoch in the
                                                            batch header, two snapshots in the spine
R5    After a reset in mid-symbol, samples were   high      ``smp_first`` marks a symbol's first beat,      bench ``resets``                    passed (run r1)
      taken as the wrong subcarriers                        ingest discards until it and drops a symbol
                                                            that ends early
T1    A user of zone 1 with advance 0 peaked at   high      Zones follow NR's advanced cyclic shifts:       bench ``prach``, model test         passed (run r1)
      v = 126 (ncs 13) and was reported as                  zone (139 - v + ncs - 1) div ncs, advance
      preamble 9 with advance 9                             v + z ncs - 139
T2    An occasion 7 subcarriers from the FFT      high      Per-occasion constant c_o in the rotation       bench ``prach``, ``workload``       passed (run r1)
      centre turned x by 0.49 turn a symbol                 index, q = (9 k p + c_o p) mod 128              (occasions off centre)
      and lost 8.5 dB
T3    PUCCH m0 = 1 peaked at hypothesis 11 with   high      NR's shift sign, lanes use w12[(-k u) mod 12]   bench ``pucch``, model test         passed (run r1)
      NR's shift sign, so the report was DTX
T4    At 8 lanes hypotheses 12 to 15 of PRB       high      Lanes with m of 12 or more never reach the      bench ``pucch`` (two PRB slots,     passed (run r1)
      slot 0 overwrote slot 1's running sums                metric store or the stream                      length 4 or more)
T5    Two roots with zones of 4 shifts gave       medium    zones x ncs at most 139, zones at most 32       model test, register rules          passed (run r1)
      preamble index 67 in a 6-bit field                    with two roots
T6    A mask change of the FFT block one slot     medium    ``smp_last`` ends a symbol, ``STATUS`` shows    bench ``resets``, ``config``        passed (run r1)
      before the detector's lost every symbol               a waiting pending set and the active epoch
      of that slot
T7    Two symbol-0 beats one symbol apart         medium    A new pending set activates only at a slot      bench ``config``                    passed (run r1)
      activated twice and overwrote the                     start four or more symbols after the last
      snapshot of a batch still in flight                   activation
T8    A ``rst_n`` pulse sent shadow values that   medium    ``COMMIT`` loads a committed image, which is    bench ``resets``, ``config``        passed (run r1)
      were never committed                                  the only data sent
T9    A length-5 format 1 cover differs by 1/6    medium    Cover difference on a 128-point phase grid      bench ``pucch``, model test         passed (run r1)
      turn, 30 degrees from any quarter turn
T10   ``rst_n`` cleared event data while the      medium    Crossing data registers are not reset, events   bench ``resets``, ``stall``         passed (run r1)
      APB side captured it, and ``apb_rst_n``               cross as increments
      resent a cleared overflow
T11   The top's 16 ``clk`` chains of 600 flops    medium    32 ``clk`` chains, ``scan_in`` and              scan shift simulation               passed (scan shift)
      could not hold about 13,800 flops                     ``scan_out`` 114 bits
T12   The partition's 16 chains of 600 flops      medium    20 chains in each partition, 555 flops at       scan chain report of the layout,    passed, 555 flops
      could not hold its 11,082 scan flops                  most                                            scan shift simulation
====  ==========================================  ========  ==============================================  ==================================  =====================

3 Not faults
============

What the plan leaves to the designers (the exact register map, the report
format and the pass schedule's details) was not raised as a fault. Cases R2
and R4 changed the partition's configuration ports, R5 added ``smp_first``
and T6 ``smp_last`` to the sample link. Gaps of wording found by the third
review (the outcome of a copy landing with an activation, bank registers
written while a word is in flight, an access across the end of
``apb_rst_n``, PUCCH resources past the slot end, ``smp_occasion`` 3 inside
a group, a batch dropped for a join error) were settled in the specification
and the interface's collision table.

4 Review of the first full pass
===============================

The design that run r3 signed off was reviewed against the specification
and the run records. The findings, each with its fix or the reason it
stands, are given in the table below. Run r6 is the closure run of the run
table, rebuilt from a clean checkout by ``make signoff``.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
F1    A run of one-beat symbols lost symbol       high      The spine sends a symbol start only after the   bench ``records`` and ``burst`` at  passed at both levels in
      records, and the case that showed it was              partitions' ready that follows the previous     both levels, record check of both   both simulators (run r6)
      kept out of the sign-off bench                        one, so no partition holds more than two        testbenches
                                                            waiting starts (specification, section 3.2)
F2    The top stated 96.1 mW for each             medium    The top states 100 mW, and ``make signoff``     ``make signoff`` step               passed, 100 mW against the
      partition, below the 96.5 mW that the                 fails where the partition's latest whole run    ``partition-power``, its test of a  partition's own figure
      partition's run measured                              measured more                                   low figure                          (run r6)
F3    The top grew from 37,038 placed cells to    medium    Hold repair padded met endpoints; the top's     ``make growth`` on runs r3 and r6   r6 in the run record
      52,860 routed, 20,145 of them buffers                 repair is now kept to endpoints below its
                                                            margin, which is 12 ps for flat timing. The
                                                            rest is broken down with its reasons in the
                                                            run record
F4    The resets run swept every second or        medium    The reset sweep asserts each reset in every     ``make -f tools/reset.mk            passed, 4 seeds of 1,300
      third cycle and started from power-up                 cycle of each transfer, alone and together, at  reset-sweep``, its bad inputs       steps, one four-state and
                                                            its minimum, from random start states                                               one sign-off simulator run
F5    CI ran the function checks before the       low       The function checks run as one chain beside     CI of this revision                 see the README
      flow, one after the other                             the flow and its layout checks
====  ==========================================  ========  ==============================================  ==================================  ==========================

5 Review of release 1.0
=======================

Release 1.0 (run r6) was reviewed for area and power. The findings, each
with its fix and the run or test that shows it, are given in the table
below. Run r7 is the release run of release 1.1, rebuilt from a clean
checkout by ``make signoff``.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
G1    Hold repair made about 36,000 of the        medium    Chains are ordered along the clock tree after   ``make growth`` at both levels on   8,784 hold cells in the
      design's 358,892 routed cells, mostly on              it is built; both levels repair hold to 3 ps    runs r6 and r7, whole sign-off of   design (4 x 1,875 and
      scan shift paths and margins that did not             and only below it; the top's ``clk`` ports      run r7                              1,284), 332,698 routed
      need them                                             are timed from the flat mean; hold repair                                           cells (run r7)
                                                            alone may use the kit's hold cells
                                                            (specification, section 7.6)
G2    The reset sweep left out a reset in the     medium    The sweep starts the copy and bank word         ``make -f tools/reset.mk            passed, 4 seeds of 2,370
      setup phase of the starting access and                windows at the setup phase of their access,     reset-sweep``, seven new bad        or 2,368 steps, one
      the report-drop and join-error                        and sweeps each reset over forced drop and      inputs                              four-state and one
      increments of the event copy                          join error increments (verification plan,                                           sign-off simulator run;
                                                            section 4.1)                                                                        no design change needed
G3    No whole run of release 1.0 was recorded    low       One whole run of each level on the layouts of   ``runs/signoff.csv``, release run   recorded, then released
                                                            release 1.1 was recorded, and the release run   of run r7                           against it
                                                            compared its figures with that record
G4    CI's measured time was not in the README    low       ``.ci/run`` was timed from a clean checkout     ``.ci/run`` at commits b2fac8e      1,317 s and 1,258 s, of
                                                            with an empty HOME and build folder             and 78cde3a                         which the top's function
                                                                                                                                                checks took 1,062 s and
                                                                                                                                                1,008 s
G5    ``make handoff`` as the README gave it      low       The run defaults to the latest release's run,   ``make handoff`` without            builds and names run r7
      failed at the manifest for want of                    and the variable is given wherever the          ``HANDOFF_RUN``
      ``HANDOFF_RUN``                                       command is
====  ==========================================  ========  ==============================================  ==================================  ==========================

6 Review of the PRACH floor ECO plan
====================================

The plan of release 1.2 adds the PRACH floor as a functional ECO on the
routed top of release 1.1. Its review found the faults H1 to H5, and the
review of release 1.1 found K1. Each is given in the table below with its
fix and the run or test that shows it. Run e1 is the ECO's layout on the
released top of run r7, and the make targets and patches named here are
those of release 1.2's commit ac43aaf.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
H1    The ``apb`` run writes every unlisted       high      The patch lists 0x03C with mask 0x0000_FFFF     ``make eco-bench`` and              the twelve release runs
      word below 0x100 and expects 0, so it                 in the testbench's register table, its only     ``eco-bench-netlist``, whole        and eight floor runs pass
      fails once 0x03C holds a register                     change to the testbench                         sign-off of ``corinna_prd_eco``,    on the patched RTL, the
                                                                                                            ``eco/patches/30_tb.patch``         floor runs on the ECO
                                                                                                                                                netlist; the diff holds
                                                                                                                                                two table lines
H2    The router moves neighbouring wires and     high      After the ECO's route every endpoint is timed   ``eco_check.rpt`` of run e1,        62.7 / 1.2 ps after the
      clock trunks, and nothing timed the top's             at SS and FF on extracted wires, and those      whole sign-off of                   route, 67.9 / 3.2 ps
      worst hold path again after routing                   below the margins are repaired and routed       ``corinna_prd_eco``                 after one round (SS
                                                            again                                                                               setup / FF hold)
H3    The floor changes the report queue's        medium    The ECO's setup repair and the setup that its   whole sign-off of                   sign-off setup +60.9 ps
      push on the binding ``rpt_ready`` paths,              hold repair keeps are 64 ps on the touched      ``corinna_prd_eco``, goal           (goal +54.3 ps)
      which sign-off reads 9 ps below the flow              paths                                           ``setup_slack_ns``
H4    With ``prach_min`` declared after           medium    ``prach_min`` leads ``config_t`` and            ``make eco-register-fault``,        the bad patch stops with
      ``prach_thr``, about 1,360 registers                  ``snapshot_t``, and the patch script stops      ``[frozen]`` and ``equiv`` of       the fields it moves; no
      shift their bit names                                 when a start register changes its name or a     ``corinna_prd_eco``                 start register renamed,
                                                            structure field its bits                                                            equivalence proved
H5    32 new ``apb_clk`` flops in the nearest     medium    The ``apb_clk`` flops are shared 16 and 16      ``eco_netlist.rpt`` of run e1,      both ``apb_clk`` chains
      chain would give it 607 flops                         over both ``apb_clk`` chains                    ``make eco-scan-shift``             hold 591 flops; shift
                                                                                                                                                passes through all 114
                                                                                                                                                chains
K1    One figure carried several values: top      low       Each figure is given once from the run that     ``make growth-corinna_prd`` and     top 1,284 and partition
      hold cells read 1,295, 1,303 and 1,284,               made it: hold cells are those of the hold       the whole sign-off runs of run r7   1,875 hold cells, 8,784
      routed cells of the design 332,698 and                repair left in the final layout, and the                                            in the design; 332,698
      332,703                                               design's routed cells are the top's 41,950                                          routed cells
                                                            and four partitions of 72,687
====  ==========================================  ========  ==============================================  ==================================  ==========================

7 Review of the re-spin plan
============================

Release 1.3 folds release 1.2's floor into the RTL and places spare-cell
islands in both levels (specification, section 7.7). The plan's review
found P1 to P5, the review of release 1.2 as landed found L1 and L2, and
the re-spin's own runs found Q1 to Q4. Each is given in the table below
with its fix and the run or test that shows it. Run s4 is the re-spin's
layout of both levels.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
P1    Spare flops have SI, SE and CLK tied. The   high      The stitch, the reordering after the tree and   CI's flow and floorplan check,      the floorplan check counts
      reordering after the tree stops on a tie              the floorplan check's chain coverage skip       ``tests/test_check_floorplan.py``,  100 and 112 spare flops
      cell, the stitch finds no clock port, and             ``spare_*`` by query, and the check counts      scan shift through every chain      apart (twice 50 and 56
      the floorplan check fails on flops on no              the spare flops apart and fails unless they                                         islands), a functional flop
      chain                                                 are twice the islands or another flop is off                                        left off its chain fails
                                                            a chain
P2    A dont_touch flop stops the tree builder,   high      Combinational spares and tie cells are          clock-tree stage log, layout        tree log: 100 and 112 spare
      and a spare flop with a tied clock is an              dont_touch at insertion, spare flops from       check figures,                      flops held; layout check:
      unclocked register that the layout check              right after the tree. The layout check          ``tests/test_check_layout.py``      100 and 112 spare clock
      fails                                                 reports spare clock pins on a tie net as a                                          pins on a tie net, no other
                                                            figure of its own and fails on any other                                            unclocked pin
                                                            unclocked pin
P3    The register-order fault only moves a       medium    Dropped with the netlist patch that it          ``faults`` of the top's whole       four floor faults caught,
      field inside a packed structure, so as a              guarded. The four floor faults are              sign-off, ``lock``                  lock passes in both
      fault on the floor runs it would pass                 ``tests/faults`` patches opening with                                               configurations
                                                            'deliberate test bug'
P4    The spine's islands could not hold          medium    AO21 and OA21 join the islands, the top may     spare-cell check of both levels     coverage within 25 um at
      release 1.2's change, and the APB port                take 2% of its cell area, islands also stand                                        both levels, 0.94% and
      buffers lie far from the spine                        in the top's channels, the count follows the                                        1.38% of the cell area
                                                            coverage, and the specification states the
                                                            largest change one region holds
P5    The plan's targets were looser than         low       The stricter value of each: +21.3 / +55.9 ps,   whole sign-off runs of both levels  see the README's targets
      release 1.1's                                         73,500 / 46,000 cells, below 96.49 /
                                                            423.13 mW
L1    The ECO check's figures were given as       low       Each is given once from ``eco_check.rpt``, and  the run record and design review    62.7 / 1.2 and 67.9 / 3.2 ps
      62.3 / 1.9 and 68.2 / 3.1 ps in the H2                the run table names its own source (the final   against ``eco_check.rpt``           in both; +68.7 ps is the
      row, 62.7 / 1.2 and 67.9 / 3.2 ps in the              stage report with the functional                                                    final stage report's
      run record, and +68.7 ps in the run table             constraints)
L2    Under the release bars the floor was        medium    The four floor faults are ``[[fault]]``         ``faults`` of the top's whole       each fault fails 3 to 8 of
      judged only by own steps outside the                  entries of the top's configuration whose        sign-off                            the 8 floor runs
      sign-off                                              command runs the floor runs
Q1    Hold cells that the global-route stage      high      The routed ECO takes out every hold cell that   ``eco.rpt`` and                     688 of 1,948 hold cells
      placed on estimated wires held the          (run s1)  extraction shows idle, the late paths first,    ``eco_recovery.rpt`` of run s4,     out at the top; sign-off
      ``rpt_ready`` paths to +40.5 ps at                    and mends the ECO's own last hold misses with   whole sign-off of the top           setup +40.5 ps in run s1,
      sign-off, with 41.7 ps of hold to spare               a cell at each endpoint                                                             +66.0 ps in run s4
Q2    Sign-off read the partition's input hold    high      Layout holds the partition's inputs 6 ps        whole sign-off of the partition     -1.3 ps in run s1, +2.9 ps
      at -1.3 ps (``scan_in[8]``), because it     (run s1)  beyond the hold margin                                                              in run s3
      picks its reference register in a session
      of its own
Q3    Fixed spare flops failed the placement      medium    Islands keep 2 um clear of the partitions and   placement check of the detailed     no placement fault at
      check where the top's upright M3 straps     (run s1)  clear of upright supply wires on M2 and M3      placement stage                     either level
      and a partition's edge block M2
Q4    The resizer's buffer removal keeps a        low       The ECO takes each idle cell out itself and     ``eco.rpt`` of run s4               no cell kept by the
      buffer next to a port (38 idle hold cells   (run s4)  moves its loads, and keeps a hold cell only                                         resizer's rule
      at the top stayed)                                    where a port would lose its buffer
====  ==========================================  ========  ==============================================  ==================================  ==========================

8 Review of the metal-only ECO plan
===================================

Release 1.4 adds ``copy_done`` and the revision to release 1.3's routed top
in the metal layers alone (specification at commit 782dcff, sections 3.8
and 7.8). The
plan's review found M1 to M5, the review of release 1.3 as landed found N1
and N2, and the ECO's own runs found R1 to R4. Each is given in the table
below with its fix and the run or test that shows it. Run m1 is the ECO's
layout of the top on release 1.3's run s4.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
M1    1,002 of the 1,182 ``apb_clk`` flops sit    high      Each used flop is clocked from a leaf of the    ``copy_done`` on the ECO netlist    ``eco_flops.rpt``: leaves 9
      behind the three clock gates, so the                  ungated tree, found by tracing every leaf up    (``make eco-bench-netlist``),       and 4 of ``apb_clk``,
      nearest leaf is most likely gated, and a              to a clock gate; the connect stage stops on a   ``eco_flops.rpt``                   driven by
      flop there loses the enable write or                  gated leaf                                                                          ``clkbuf_leaf_9`` and
      never sets                                                                                                                                ``clkbuf_leaf_4``; bit 2
                                                                                                                                                written, read back and set
M2    ``apb_rst`` sends the cleared image, so a   medium    A third flop, set by the image load and         ``copy_done_resets``                0x010 reads 0 after each
      landing-only rule sets bit 2 about eight              cleared at the landing and by ``apb_rst_n``,                                        reset alone and both, no
      cycles after every reset                              qualifies the set                                                                   ``irq`` with bit 2 enabled
M3    ``rst_n`` at its minimum is seen for        medium    The bit sets at a landing; a cut ``COMMIT``     ``copy_done_cut``                   one ``copy_done`` for each
      about 3 ``apb_clk`` cycles, so the                    still waits and sets it once when its image                                         of 22 cut positions
      plan's ``STATUS`` rule sets the bit twice             lands; the ``STATUS`` rule is dropped
M4    ``[frozen]`` ``layers`` names layers held   medium    ``layers`` holds V7, M8, V8 and M9, which       ``frozen`` of the ECO top           10 of 10 items, 0 cells
      unchanged, so M1 to M7 would fail on                  carry only the grid                                                                 added, removed, moved or
      every rerouted net                                                                                                                        resized
M5    The drc deck checks a fifth of the          low       The ECO's drc check is repeated with further    ``eco-drc-windows`` over seeds 0    56 of 56 ECO windows drawn
      windows, drawn as for release 1.3, so an              ``--seed`` draws and the ECO windows that each  to 3 and 5 to 8 on the release      by seeds 0 to 3 and 5 to 8,
      ECO window is checked with odds of                    drew are listed; ``make signoff`` runs seeds    run's layout of the ECO top         each run clean; see the run
      about one in five                                     2, 3, 6, 7 and 8, which with seed 0 draw all                                        record
                                                            56
N1    Sign-off's hold at the top (+0.8 ps) lay    medium    ``hold-compare`` pairs every endpoint of both   ``hold-compare`` on release 1.3,    31,869 endpoints a mode
      2.8 ps below the flow's at FF, read only              timers at FF in both modes and lists the 20     ``eco-hold-compare`` on the ECO     paired; two endpoints below
      at the worst endpoint                                 widest gaps and the worst path's nets; the      top with the touched endpoints      3 ps with a gap of 3.17 and
                                                            ECO keeps 3 ps on every touched path and                                            3.54 ps; see the run record
                                                            stays 12 um away from the worst paths
N2    ``make route`` left run s1's placement      low       The tree stage of each level waits for the      release run's placement report      38,083 placed cells and
      report beside run s4's layout                         placement report, placed DEF and picture                                            +39.0 ps at the top
R1    The patch's ``copy_irq`` net runs 200 um    medium    The check stage gives the net a free spare      ``eco_check.rpt`` of run m1         529 ps before; 0 limit
      to the ``irq`` buffer's island, 529 ps of             ``BUFx4`` beside its driver, listed among the                                       violations after, 3 nets
      slew against 320 ps                                   used spares                                                                         routed again
R2    Routed plainly, the incremental detailed    high      Every net within 10 um of a touched pin is      wire digest of every net in         0 other nets changed
      route moved 43 nets that the ECO did not              held as special wiring during the route and     ``eco_route_wires.rpt``
      touch                                                 keeps its own wires
R3    With the spare flops under their own        medium    The proof's copy of the netlist gives each      ``eco-equiv``                       equivalent; sign-off's
      names, the proof of the ECO netlist found             used flop the name of its register in the                                           ``equiv`` and ``rtl`` pass
      no relation between the registers and                 patched synthesis                                                                   on the netlist as laid
      gave no answer in 633 s
R4    Sign-off reads a run's cases from the       low       Every run of the ECO configuration names the    ``bench`` of ``corinna_prd_metal``  16 of 16 items
      root's ``tests/``, so the release 1.3 runs            patched copy's case folder                                                          
      read the old ``ID`` there
====  ==========================================  ========  ==============================================  ==================================  ==========================

9 Review of release 1.4 as landed
=================================

Release 1.4 as landed had the faults F1 to F4, and the rebuild of both
levels for release 1.5 (run c1) found V1 to V8. Each is given in the table
below with its fix and the run or test that shows it. The runs before the
fix used release 1.4's function as folded into the tree at commit 2d710da.

====  ==========================================  ========  ==============================================  ==================================  ==========================
ID    Finding                                     Severity  Fix or reason                                   Test or run                         Result
====  ==========================================  ========  ==============================================  ==================================  ==========================
F1    A batch can be decided with the thresholds  high      The configuration before the active one         retire_thresholds, retire_prach,    fail on release 1.4's RTL
      of a later configuration: with one-beat               retires only once no partition holds its epoch  retire_eager (second bench)         (format 1 of PRB slot 3
      symbols, four starts pass the spine while             (cfg_busy) for 64 cycles and the decision                                           DTX, 28 preambles
      the batch still waits, and the next                   queue is empty, and a slot start that would                                         missing), pass on run c1's
      activation rewrites its snapshot                      activate the next set waits in the ingress                                          RTL
                                                            FIFO until then
F2    STATUS shows the new epoch while the old    high      STATUS bit 5 turns only when the previous       retire_reuse, retire_reuse_wait;    fail on release 1.4's RTL
      configuration's last symbols still wait to            configuration has retired, so its words may be  the bench's retire check (own       (symbols 12 and 13, and 13
      read their bank words, so software that               rewritten as soon as STATUS shows the new       builds)                             after the old wait), pass
      reuses them corrupts their reports                    epoch                                                                               on run c1's RTL
F3    In a clk-side reset the link starts a send  high      No send starts during the link's own reset;     crossing-hold (own bench, each      rst_n event sweep fails on
      in every cycle and loads the event word               the image is cleared only after the APB reset   reset alone in every cycle of each  release 1.4's RTL (47
      while APB may still take it                           has ended                                       transfer)                           changes), every sweep
                                                                                                                                                passes on run c1's RTL
F4    make signoff and CI print the flat          medium    scripts/flat_timing_check.py fails timing-flat  tests/test_flat_timing_check.py; a  fails each bad input (-5.6
      sessions' figures but never judge them                on a missing figure or session, negative        session with the period cut to 720  ps, 65 unconstrained
                                                            slack, a violating or an unconstrained          ps; sessions with the rpt_* output  endpoints); passes run c1
                                                            endpoint; CI gives flat timing, port budgets    delays removed
                                                            and SLVT share verdicts of their own
V1    A set that waits for a later slot start     high      The beat is held, not the activation moved, so  prach, config and zones (release    every report as the
      instead of holding the beat makes the slot            the model's slot starts stay exact              runs)                               model's
      that a configuration rules depend on the
      correlator's backlog
V2    The paced release runs read STATUS 600      medium    The bench reads STATUS again for up to three    prach, config, zones,               pass; on release 1.4's RTL
      cycles after an activation and expect the             symbol periods until the new epoch shows        commit_config                       unchanged
      new epoch at once
V3    cfg_busy must cover a symbol's last metric  medium    126 cycles of tail after the release; the       partition bench; busy_short_tail    margin 96 cycles; the
      word, which leaves after its buffer is                partition bench checks every word against       fault (15-cycle tail)               fault fails the workload
      released                                              cfg_busy in its runs without stalls                                                 and records runs
V4    apb_addr[1:0] drive nothing and were        low       Counted apart as unread inputs, allowed only    flat-timing of run c1               2 unread inputs, 0
      listed by the flat sessions as                        as the top's [[allow]] unread_input lists                                           unconstrained endpoints in
      unconstrained endpoints                               them; no constraint removes them                                                    every session
V5    The image and bank-word sweeps never        low       Kept as a listed weakness, since the bench has  crossing-hold                       pass before and after
      failed on release 1.4's RTL, so the image             no delays and the old clear came a whole
      fix has no run that fails first                       apb_clk cycle after cfg_req fell
V6    Mutant 5 of the partition (buffer 0 left    medium    The partition bench gains the pucch case        partition bench, pucch run without  mutant caught (metric word
      out of cfg_busy) survived, because every              without stalls, which ends with a lone symbol   stalls; mutants of the release run  668 leaves with cfg_busy
      run without stalls ended with its last                in buffer 0                                                                         10), 93.3% / 90%
      symbol in symbol buffer 1
V7    The hold comparison stopped on run c1's     low       The parser reads a port startpoint and an       tests/test_hold_compare.py (port    the test failed on the old
      first hold path from an input port, whose             input delay with an edge mark                   startpoint), hold-compare on run    parser; the comparison
      Startpoint line carries its clock                                                                     c1                                  passes in both modes
V8    The eight copy-done fault patches still     medium    The patches name the tree's RTL                 faults of the top's whole run       12 of 12 in the release
      named the ECO's patched copy, so the top's                                                                                                run
      faults check could not apply them
====  ==========================================  ========  ==============================================  ==================================  ==========================
