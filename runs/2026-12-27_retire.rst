=============================================================
Run record: configuration retirement and crossing hold
=============================================================

Run c1 rebuilds both levels from synthesis for release 1.5. The RTL carries
release 1.4's ``copy_done`` and revision, the retirement of a configuration
(specification, section 3.2), the crossings held in reset (section 2.3)
and the partition's new output ``cfg_busy[1:0]``. The flow, its settings,
constraints and margins are release 1.3's, with the two new pins and their
budget rows. Its figures come from the flow at commit 32993d3 (layout
inputs unchanged up to the recording commit) and from the whole sign-off
runs of both levels with ``--record`` on the same layouts.

1 Faults and fixes
==================

A batch waits in the decision queue, and a symbol in a partition's records
and buffers, for as long as the correlator takes for the symbols before it.
The activation rule counted symbol starts at the spine, and one-beat
symbols pass the spine in a few cycles each, so four starts could pass
while a batch of the configuration before the active one still waited.
The next activation then rewrote that configuration's snapshot under it
(its format 1 report of PRB slot 3 came as DTX), and ``STATUS`` showed the
new epoch while the old configuration's last symbols were still to read
their bank words.

Each partition now drives ``cfg_busy``, one bit an epoch, high from the
arrival of a symbol's first beat until 126 cycles after the scheduler
releases its buffer. The spine retires the configuration before the active
one once no partition has shown its epoch for 64 cycles and the decision
queue is empty, and only then shows the new epoch in ``STATUS``. A slot
start that would activate a new set waits in the spine's input FIFO while
the configuration before the active one is retiring, so every set still
becomes active at the slot start that the rule gives. A first trial let
such a set wait for a later slot start instead. The prach, config and
zones runs then read epochs that the model did not give, because which
slot a configuration ruled depended on the correlator's backlog, so the
trial was dropped.

In the link, a clk-side reset set ``status_stale`` and left ``event_req``
low, so a send started in every cycle of the reset and loaded the event
word again, while APB, which sees that reset only through a synchronizer,
could still take the old word. No send starts during that reset now. The
APB side cleared the committed image during its own reset, one
``apb_clk`` cycle after ``cfg_req`` fell, which was safe only because the
clk side sees ``cfg_req`` fall within three of its cycles. The image is now
cleared only after the reset has ended.

The flat sessions wrote their figures but no step judged them. The check
``scripts/flat_timing_check.py`` fails ``make timing-flat`` on a missing
session or figure, a negative setup or hold slack, a violating endpoint or
an unconstrained endpoint, and CI keeps flat timing, port budgets and the
SLVT share under separate verdicts. The two unused low address bits,
``apb_addr[1:0]``, had been listed as unconstrained endpoints, because the
timer lists an input that drives nothing as one while it has an input
delay. The sessions now count them apart as unread inputs, which the check
allows only where the top's sign-off configuration allows them.

2 Layout
========

Both levels are built from synthesis with release 1.3's flow, settings and
margins. The partition's two new pins lie in the gap between
``cfg_pucch_hop`` and ``clk`` on its spine-facing edge, and the other 570
pins, the outline, rows, tracks, macro places and grid of both levels equal
release 1.2's record (``runs/floorplan_c1.tsv``). Run c1 is compared with
release 1.3's run s4 in the table below, from the flow's final stage
reports (setup at SS, hold at FF) and the whole sign-off runs.

========================================  ====================  ====================
Figure                                    Run s4 (release 1.3)  Run c1 (release 1.5)
========================================  ====================  ====================
synthesized cells, partition / top        66,870 / 33,005       67,393 / 33,443
placed WNS at SS, partition / top         +30.6 / +39.0 ps      +35.9 / +88.7 ps
flow setup / hold, partition              +22.8 / +4.0 ps       +16.0 / +3.4 ps
flow setup / hold, top                    +58.8 / +3.6 ps       +46.3 / +4.2 ps
sign-off setup / hold, partition          +25.4 / +2.8 ps       +20.5 / +1.6 ps
sign-off setup / hold, top                +66.0 / +0.8 ps       +44.8 / +2.9 ps
flat setup / hold                         +22.8 / +3.6 ps       +15.1 / +3.4 ps
routed cells, partition / top             73,344 / 43,392       74,058 / 43,465
power, partition / top                    96.28 / 422.60 mW     96.58 / 421.93 mW
static drop, top                          2.14%                 2.24%
========================================  ====================  ====================

The partition's worst setup paths run from the combiner's square and
product registers to its outputs and through the metric accumulator's
product (``x2_product`` to ``out_cross_re``, +16.0 ps in the flow), and
the top's from ``rpt_ready`` into the report queue's read pointer
(+46.3 ps), whose capture flops sit at 380 ps on the clock tree against
the 443 ps of the port's reference. None of them touches the new logic,
whose worst path, ``cfg_busy`` into ``u_config.busy_seen``, has +536 ps of
flat setup and +7.5 ps of hold at SS. Both levels meet with the new
placement, and no further run was spent on release 1.3's margins.

3 Runs before and after
=======================

Each fault has runs of the project's own benches that fail on release
1.4's function as folded into the tree (commit 2d710da) and pass on
release 1.5's RTL. The first error of each run before the fix is given in
the table below (verification plan, sections 4.2 and 9).

==================  ==========================================================  ======
Run                 First error on release 1.4's function                       After
==================  ==========================================================  ======
retire_thresholds   report 674, format 1 of PRB slot 3 of symbol 13 as DTX      pass
                    (fd92... for fd12...)
retire_prach        362 reports due, 334 received (symbol 13's 28 preambles)    pass
retire_eager        report 674 as in retire_thresholds                          pass
retire_reuse        report 394 of symbol 12 with the new words (195 errors)     pass
retire_reuse_wait   report 428 of symbol 13 after the old 12,041-cycle wait     pass
crossing-hold       event word changed 2.59 ns after its request rose in the    pass
                    ``rst_n`` sweep (47 changes)
==================  ==========================================================  ======

With the bench's retire check defined, the prach, config and zones runs
and the floor runs commit, commit_config, max and noise also fail on
release 1.4's function, because ordinary paced traffic reads bank words
of an old epoch after ``STATUS`` has shown the new one.

4 Checks seen failing
=====================

* ``tests/faults/busy_short_tail.patch`` cuts ``cfg_busy``'s tail to 15
  cycles, and the partition bench's workload and records runs fail on a
  metric word that leaves with ``cfg_busy`` low. The pucch run without
  stalls was added because mutant 5 of the partition (buffer 0 left out of
  ``cfg_busy``) survived the other runs. It fails that mutant on metric
  word 668.
* ``make -f tools/sim.mk crossing-hold-bad`` disturbs each monitored data
  register of the crossing hold bench and must see each monitor fail.
* The flat-timing check fails its tests' bad summaries, and on run c1's
  levels a ``func`` session with the period cut to 720 ps failed at
  -5.6 ps, and sessions with the ``rpt_*`` output delays removed failed on
  65 unconstrained endpoints.
* The hold comparison stopped on run c1's first hold path from an input
  port. Its parser now reads such a path, and its test with a port
  startpoint failed on the old parser.

5 Release run
=============

``make signoff SIGNOFF_CORES=12 SIGNOFF_RELEASE=--release`` ran at commit
ffe2e69 from a clean checkout on an empty build folder, with CI beside it
for its first 35 minutes. Its 27 steps all passed in 5,055 s:

::

    PASS  build                      198 s
    PASS  signoff-prd_corr          1000 s
    PASS  partition-power              0 s
    PASS  signoff-corinna_prd       2427 s
    PASS  flat-timing                 71 s
    PASS  second-bench               503 s
    PASS  second-bench-netlist       492 s
    PASS  crossing-hold                9 s
    PASS  hold-compare                15 s
    signoff: all 27 steps passed

The rebuilt final DEFs of both levels equal run c1's byte for byte. The
whole runs end as below, and each matched the record (14 and 16 figures).

::

    SIGNOFF PASS prd_corr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS corinna_prd: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The release run's folder lies outside the project's parent folder, where
the lock is kept, so its lock check had nothing to compare and is N/A.
The lock check passed in both recorded runs on run c1, and ``signoff
lock`` passes at the release commit. The partition's mutants are caught
at 93.3% and 90% (control), with mutant 5 caught by the pucch run without
stalls, and the top's at 96.7% and 80%. ``make handoff`` on the release
run's databases built 112 views and read back 73 of 73
(``runs/2026-12-27_handoff_c1.rst``). CI, ``.ci/run`` from a clean
checkout with an empty HOME, passed at commit dc3c839 in 1,813 s and at
commit ffe2e69 in 2,037 s, beside the release run.

6 Failed or unchecked
=====================

* The first whole run of the top with ``--record`` failed its faults
  check, because the eight copy-done fault patches still named the ECO's
  patched copy. Its figures were recorded, and the faults check run alone
  after the fix passed 12 of 12. The release run passed the whole check.
* Release 1.3's own targets of sign-off setup and partition power are
  missed (section 2), and no run was spent on them.
* The length of the link stall that the held slot start causes is not
  measured, and that the sustained workload never meets the hold is
  argued, not run.
* ``cfg_busy``'s tail holds only with ``met_ready`` high, and the partition
  bench checks it only in its runs without stalls.
* The crossing hold bench is zero-delay, and its image and bank-word
  sweeps passed on release 1.4's RTL too.
* The first trial of the retirement, which let a set wait for a later slot
  start, was simulated but never laid out.
