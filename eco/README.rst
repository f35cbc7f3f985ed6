==================================
CORINNA-PRD metal-only ECO
==================================

Release 1.4 adds ``IRQ_STATUS`` bit 2 ``copy_done`` and ``ID`` revision
0x02 to release 1.3's routed top by wiring its spare cells (specification
at commit 782dcff, sections 3.8 and 7.8). Release 1.3's RTL, testbench,
cases, flow scripts, settings and constraints stay as they are there, so
``make`` still builds release 1.3's databases byte for byte, and the ECO
starts from its routed top.

From release 1.5 on, the ECO's function is part of the RTL and both levels
are rebuilt from synthesis. The patches, stage scripts, settings and
``signoff/corinna_prd_metal.toml`` stay in the tree as they were, but the
Makefile no longer includes ``eco/eco.mk`` and CI no longer runs them. They
run at commit 782dcff, where ``make signoff SIGNOFF_RELEASE=--release`` on
an empty build folder and ``make eco-handoff`` rebuild release 1.4.

1 Patches and netlist
=====================

Every change of RTL, model, testbench, cases and tests is a patch in
``patches/``, listed in the table below. ``make eco-tree`` copies the
release's files to ``build/eco/tree``, applies the patches in name order
with ``patch -p1``, and replaces only the files of the copy that differ.
``make eco-synth`` synthesizes the copy with the release's own script,
which gives the equivalence reference.

=========================  ==================================================================
Patch                      Contents
=========================  ==================================================================
``10_rtl.patch``           the register file's ``copy_done``, its enable, the waiting flop
                           and ``DEVICE_ID``
``20_model.patch``         the model's registers and resets, and its tests
``30_tb.patch``            the testbench's register table, bit 2's prediction and the three
                           new runs
``40_reset_sweep.patch``   bit 2 and every ``COMMIT`` landing in the reset sweep
``45_cases.patch``         the new ``ID`` in every case's first read
``45_slot_floor.patch``    the slot-start bench's last ``IRQ_STATUS`` read
=========================  ==================================================================

``patch/copy_done.v`` is the change on island cell types, and
``patch/copy_done.toml`` binds each of its ports to nets of the routed top:
a function port by the value of its nets on random patterns, a sink port
by the start pin that its partner output takes over. ``make eco-netlist``
runs ``scripts/eco_netlist.py``, which proves the start with the patch
equal to the patched synthesis at every sink on the same patterns, gives
each cell a free spare of its type near its nets, and writes
``build/eco/patch.tcl`` for the layout and ``spares_used.tsv``. ``make
eco-netlist-fault`` shows the proof stop a patch with one gate input
moved.

2 Layout stages
===============

Release 1.4 changes the function of release 1.3's routed top through the
wiring of its spare cells alone (specification, section 7.7). The layout
stages start from the released top's routed database and its chain report,
apply the netlist patch ``build/eco/patch.tcl`` and route the nets that it
touches. Every cell keeps its master, place and orientation, fill
included, and no cell is added or removed, so the base layers stay
release 1.3's. The partition is not touched, and
``build/eco/levels/prd_corr`` is a link to the release's
``build/prd_corr``.

Each stage is a script in ``eco/flow`` that the layout tool runs with the
release's settings of the top and the ECO's own in
``eco/flow/settings.tcl``. Each saves its database under
``build/eco/levels/corinna_prd/stages`` and runs again only when the
content of one of its inputs changes. The stages are listed in the table
below.

============  ===========================  ======================  ==================================================
Stage         Script                       Result                  Work
============  ===========================  ======================  ==================================================
start timing  ``start_timing.tcl``         ``0_start_timing.txt``  the released top extracted and timed at SS and FF
                                                                   in both modes, every endpoint's slack kept
connect       ``connect.tcl``              ``1_connect.odb``       the patch applied, each used flop's clock on the
                                                                   nearest free ``apb_clk`` leaf, its scan enable on
                                                                   the nearest ``scan_en`` net, the flop stitched
                                                                   into the nearest ``apb_clk`` chain
route         ``route.tcl``                ``2_route.odb``         the touched nets routed again, globally and in
                                                                   detail, with every other wire held
check         ``check.tcl``                ``3_check.odb``         extracted timing of every endpoint at SS and FF in
                                                                   both modes, repair with free spares and routing
                                                                   again
fill          ``fill.tcl``                 ``4_fill.odb``          release 1.3's fill checked, nothing added
finish        ``flow/scripts/finish.tcl``  ``final.odb``           the release's final checks, chains traced through
                                                                   the ECO's chain report
============  ===========================  ======================  ==================================================

The connect stage writes the chain report ``reports/scan_chains.rpt`` in
the release's format, and ``eco/scripts/eco_chains.py`` builds it from the
release's report and the stage's insertions. The finish stage is followed
by the DEF, the netlist and its equivalence copy
(``equiv_final/in/net.v``), the release's final stage reports with the
SPEF of each mode, the GDS merged with the partition's GDS, and
``final_eco.png``, which ``eco/scripts/eco_image.py`` draws with the used
spares and the ECO's wires marked. ``make eco-layout`` builds all of them
into ``build/eco/levels``, and ``eco-connect``, ``eco-route`` and
``eco-check`` stop at their stages.

2.1 Connect
-----------

A used spare flop's clock pin joins the nearest leaf of the ``apb_clk``
tree above which no clock gate stands. The gates are found by tracing
each leaf's driver up to the port, and 1,002 of the 1,182 ``apb_clk``
registers lie behind the three gates of ``u_apb``. A leaf takes no more
sinks than the tree builder's clusters, and its slew, taken from
extraction with the new sink's share from placement estimates, must stay
5 ps inside the 80 ps clock-path limit. The flop's scan enable joins the
nearest ``scan_en`` net that already reaches scan enables. The flop goes
between the two neighbours of an ``apb_clk`` chain where the detour is
least, never behind a synchronizer's first stage, and a chain holds 600
flops at most. ``SDFHx1`` has only ``QN``, so the flop takes the later
neighbour's scan input and drives it from ``QN``, and its chain gains an
inversion.

The stage stops when the patch names a cell that is not a spare, a spare
pin that is off its tie net, a used flop's clock or scan pin, or a net
that would have two drivers. ``reports/eco_flops.rpt`` lists each used
flop's clock net and driver, scan enable net, chain and position, and
``reports/eco_touched_nets.txt`` every touched net with its reason.

2.2 Route
---------

The router also moves the wires next to the nets that it routes. Every
net whose wires reach within 10 um of a touched net's pins is therefore
made special for the route, with its shapes as special wires, and gets its
own wire back afterwards. The wires of every other net are compared
before and after, and the stage fails if one of them differs or the
router leaves a violation, which is counted again once the held nets have
their wires back. The nets of the top's worst sign-off hold path
(``u_pusch.north_data[341]`` to ``u_pusch.upper_data[341]``, +0.8 ps in
release 1.3) are passed over in the connect stage where another net will
do, and obstructions 0.3 um wider than their wires stand beside them
during the route. ``reports/eco_route_wires.rpt`` lists each routed net's
length and every routed net that still comes within 0.5 um of them.

2.3 Check
---------

The touched endpoints are those of every path through a touched net, the
data pins on it, and for a touched clock leaf every pin and path of its
registers. Each must keep the flow's margins at SS and FF in both modes,
45 ps of setup and 3 ps of hold, and no pin may exceed a slew, load or
fanout limit. A miss is mended only with free spares: a hold miss by a
``BUFx2`` or ``BUFx4`` at the endpoint's pin, or a pair of ``INVx2`` where
no buffer lies within 40 um, and a limit by a buffer next to the net's
driver. The nets that a repair changes are routed again with every other
wire held, in up to three rounds. ``reports/eco_check.rpt`` gives the
worst slack of the whole top at the start and after, the guarded path's
slack, the router violations and the nets routed, and
``reports/eco_check_endpoints.rpt`` every touched endpoint's slack.

2.4 Known limits
----------------

* The incremental global route states its overflow only in the router's
  own messages, so ``final_metrics.rpt`` gives it as unread. The detailed
  route's violations are counted.
* Global-route capacity cut along the guarded wires did not move the
  incremental route's guides, so the guarded path is held off by
  obstructions in detailed routing alone.
* A setup miss on a touched path stops the check, because no free spare
  mends it by itself.

3 Checks
========

``make eco-equiv`` proves the ECO netlist equal to the patched RTL, in a
copy of the netlist whose used spare flops carry the names of their
registers in the patched synthesis. ``make eco-bench`` and ``make
eco-bench-netlist`` run every release 1.3 run, the floor runs and the new
runs on the patched RTL and on the ECO netlist with release 1.3's
partition, and ``make eco-bench-new`` the new runs alone. The other own
checks of the ECO top are ``eco-flat-timing``, ``eco-port-budget``,
``eco-slvt-share``, ``eco-clock-slew``, ``eco-scan-shift``,
``eco-reset-x``, ``eco-reset-sweep``, ``eco-spares`` (used spares exactly
those of the ECO's list), ``eco-layout-checks``, ``eco-release-same``
(release 1.3's files by their digests in ``release_1.3_files.tsv``, with
``eco-release-fault`` as its bad input), ``eco-hold-compare`` and
``eco-drc-windows``, which lists the windows that hold an ECO wire or a
used spare and the drc seeds that drew them.
