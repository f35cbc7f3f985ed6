==========================================
Run m1: metal-only ECO of release 1.4
==========================================

Run m1 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2 (``copy_done``) and
``ID`` revision 0x02 to the routed top of release 1.3 (run s4) by joining
spare cells, with every start cell, fill included, in its place
(specification, sections 3.8 and 7.8). The partition is release 1.3's.

1 Gate-level change
===================

The patched RTL adds three registers (``u_apb.irq_status[2]``,
``u_apb.irq_enable[2]`` and ``u_apb.commit_waiting``) and changes the next
state of ``apb_rdata`` bits 0 to 2 and the ``irq`` output. The patch
netlist ``eco/patch/copy_done.v`` maps the change onto 20 gates and 3 flops
of the island types and joins 17 existing nets of the routed top, found by
their values on 16,384 random patterns. Its four outputs take over the
``D`` pins of ``apb_rdata[0]`` to ``[2]`` and the input of ``irq``'s port
buffer ``load_slew9501``, whose old nets stay loaded by the patch, so no
start gate loses its last load. On the same patterns, the start with the
patch equals the patched synthesis at all 17,578 sinks
(``build/eco/patch.rpt``)::

    patch cells          23 (3 flops)
    islands used         6 (4, 14, 21, 23, 28, 37)
    new nets             23
    rewired start pins   4
    estimated wire       1239.7 um (first placement 4491.4 um, 4 rounds)
    sinks compared       17578
    sinks that differ    0
    start gates unloaded 0

The used spares are given in the table below. No spare within 12 um of the
registers of the top's three worst hold paths was used, which kept
islands 26 and 55 out.

=================  ======  ==========  ==========================  ==============================================
Spare              Island  Cell        Role                        Nets joined
=================  ======  ==========  ==========================  ==============================================
spare_4_flop_1     4       SDFHx1      ``u_apb.irq_status[2]``     D ``eco_copy_done_d``, QN ``eco_copy_done_n``
spare_4_oa21       4       OA21x2      copy_done next state        B on the APB reset (``net9345``)
spare_14_ao21      14      AO21x1      ``apb_rdata[2]`` data       B on the old data net ``_16127_``
spare_14_nand2_0   14      NAND2x1     write of word 4             ``_17133_``, ``_16744_``
spare_14_nand2_1   14      NAND2x1     write of bit 2              ``_16539_``, ``net4083``
spare_14_nor2_0    14      NOR2x1      W1C clear of bit 2
spare_14_nor2_1    14      NOR2x1      read taken                  ``net3281``, ``net217``
spare_14_oa21      14      OA21x2      ``apb_rdata[0]`` data       B on the old data net ``_16101_``
spare_14_oai22     14      OAI22x1     read of bit 2 at 0x010,     ``_16012_``, ``_16063_``
                                       0x014
spare_21_ao21      21      AO21x1      ``apb_rdata[1]`` data       B on the old data net ``_16115_``
spare_21_inv       21      INVx2       read of word 0              ``_16060_``
spare_23_ao21      23      AO21x1      ``irq``                     B on the old ``irq`` net ``net9336``
spare_28_flop_0    28      SDFHx1      ``u_apb.irq_enable[2]``     D ``eco_copy_enable_d``, QN ``eco_copy_enable_n``
spare_28_nor2_0    28      NOR2x1      copy_done AND enable
spare_28_oa21      28      OA21x2      enable next state           B on the APB reset (``net3932``)
spare_28_oai22     28      OAI22x1     enable write mux            ``_17282_``, ``_00559_``, ``_17281_``
spare_28_buf4      28      BUFx4       repair of ``eco_copy_irq``  drives the 200 um net to island 23
spare_37_flop_0    37      SDFHx1      ``u_apb.commit_waiting``    D ``eco_commit_waiting_d``
spare_37_inv       37      INVx2       landing
spare_37_nand2_1   37      NAND2x1     landing, inverted           ``_14441_`` (``clk_rst_seen`` inverted)
spare_37_nor2_0    37      NOR2x1      waiting next state          ``net217`` (APB reset)
spare_37_nor2_1    37      NOR2x1      request acknowledged        ``_14447_``, ``_14446_`` (``cfg_req``, ack)
spare_37_oa21      37      OA21x2      waiting kept                ``_14550_`` (``commit_taken`` inverted)
spare_37_oai22     37      OAI22x1     copy_done set or kept
=================  ======  ==========  ==========================  ==============================================

2 Layout
========

The used flops were clocked, enabled and stitched as the table below
gives (``eco_flops.rpt``). Every leaf is a leaf of the ungated
``apb_clk`` tree; the connect stage traced 1,002 of the 1,182 ``apb_clk``
registers behind the three clock gates and left their leaves out.

=================  =========================  ===========  ==========  =========================
Flop               Clock leaf                 Distance     SE net      Chain, position
=================  =========================  ===========  ==========  =========================
spare_37_flop_0    ``clknet_leaf_9_apb_clk``  37.6 um      net3776     113, 465
spare_28_flop_0    ``clknet_leaf_4_apb_clk``  4.7 um       net3830     113, 148
spare_4_flop_1     ``clknet_leaf_9_apb_clk``  34.9 um      net5920     113, 464
=================  =========================  ===========  ==========  =========================

Chain 113 grew from 591 to 594 flops. The route stage destroyed the wires
of the 58 touched nets (20 joined, 4 rewired, 2 clock leaves, 3 scan enable
nets, 6 tie nets and 23 new nets) and routed them again incrementally. Run
plainly, the detailed route moved 43 nets that the ECO did not touch, so
every net with wires within 10 um of a touched pin (19,631 nets) was held
as special wiring during the route and given its own wires back; a wire
digest of every net shows no other net changed. The check stage found the
patch's ``eco_copy_irq`` net, 200 um long from island 28 to the ``irq``
buffer's island 23, at 529 ps of slew against 320 ps, and gave it a free
spare ``BUFx4``; that round routed 3 nets. Sign-off counts 59 nets
rerouted. Router violations were 0 after each round, and the incremental
route's overflow is not read (tools' notes).

3 Timing
========

The flow's extracted timing of the top before and after the ECO is given in
the table below (``eco_check.rpt``, worst slack of the whole top).

=============  ============  ============  ============  ============
Slack (ps)     func SS       func FF       shift SS      shift FF
=============  ============  ============  ============  ============
setup, before  58.76         190.53        486.75        600.88
setup, after   58.66         190.52        469.92        590.89
hold, before   21.78         3.58          21.78         3.58
hold, after    21.78         3.53          21.78         3.53
=============  ============  ============  ============  ============

All 1,307 touched endpoints keep 45 ps of setup and 3 ps of hold; the
worst touched hold is ``u_apb.bank_word[11]$_DFF_P_/SI`` at 8.26 ps (FF),
the chain neighbour of a new flop. The shift setup at SS fell because the
APB reset's net took new loads, which moved
``u_reset.u_sync_apb_in_clk.first_stage``'s path. The top's worst hold
path (``u_pusch.north_data[341]`` to ``upper_data[341]``) was guarded: its
24 nets were held and 485 obstructions kept the new wires 0.3 um off them,
and 7 routed nets still pass within 0.5 um. Its flow hold fell from 3.58
to 3.53 ps, where the rerouted nets' coupling to its clock nets changed.

4 Hold of the two timers
========================

``make eco-hold-compare`` pairs all 31,875 endpoints of the ECO top in each
mode at FF, six more than release 1.3's (the new flops' ``D`` and ``SI``).
The worst endpoint is unchanged, ``u_pusch.upper_data[341]$_DFF_P_/D``,
with +3.533 ps in the flow and +0.754 ps at sign-off (release 1.3: +3.578
and +0.813 ps). The ECO's route did not touch the worst path's nets, which
were held with their wires unchanged; its hold fell by 0.06 ps where the
rerouted nets pass its clock nets. Of the 1,307 touched endpoints, 1,147
are timed at sign-off, and their worst hold there is +7.55 ps
(``u_apb.bank_word[11]$_DFF_P_/SI``), so every touched path keeps the
flow's 3 ps and none has a gap beyond it. As in release 1.3, two endpoints
that the ECO did not touch lie below 3 ps at sign-off with a gap beyond the
margin (``upper_data[340]/D`` +0.830 ps, gap 3.19 ps, and
``lower_data[309]/D`` +2.591 ps, gap 3.55 ps).

5 DRC seeds
===========

The drc deck runs on 335 of the die's 1,672 windows. Of the 56 windows
that hold an ECO wire or a used spare (``make eco-drc-windows``), seed 0
(the whole run's) drew 43 and seed 1 two more, each clean, on run m1's
layout in the working build and again in the release run at commit
358aa35. That commit's ``make signoff`` ran these two seeds alone, so its
``eco-drc-windows`` step was OPEN on a row of ``signoff/pending`` (11
windows drawn by neither). Seeds 2 to 8 were then run on the release run's
layout of the ECO top with the same check (``signoff run
signoff/corinna_prd_metal.toml --only drc --seed N``), side by side with
the release run's last steps. Seed 4 drew no ECO window that the others
had missed and was stopped once its windows were cut, so it checked
nothing; the other six ran to the end and each passed (3 of 3 items).
Seed 2 drew the same windows on the release run's layout as on run m1's.
The draws are given in the table below, where a window whose layers do
not agree on its place on the grid (at the die's and the partitions'
edges) counts as not drawn.

======  =============  ============  ===========  =========  ==================
Seed    Windows drawn  Placed on     ECO windows  New ECO    drc run
        (of 1,672)     the grid      drawn        windows
======  =============  ============  ===========  =========  ==================
0       335            317           43           43         whole sign-off run
1       335            311           40           2          2,026 s, 12 cores
2       335            308           44           4          3,457 s, 5 cores
3       335            307           45           3          6,334 s, 2 cores
5       335            319           43           1          4,447 s, 3 cores
6       335            307           41           1          6,069 s, 2 cores
7       335            318           44           1          6,484 s, 2 cores
8       335            314           41           1          6,556 s, 2 cores
======  =============  ============  ===========  =========  ==================

With them every one of the 56 ECO windows is drawn: ``make
eco-drc-windows ECO_DRC_SEEDS="1 2 3 5 6 7 8"`` in the release run's tree
passes (56 of 56, 0 never drawn). The last windows to be drawn lay in one
row along the ``irq`` wire, from x 247.7 to 386.5 um at y 179.6 to 199.6
um: seed 2 drew columns 26, 27, 33 and 35 of row 18, seed 3 columns 28
and 31 of row 18 and 38 of row 19, seed 5 column 34 of row 18, seed 6
column 27 of row 19, seed 7 column 37 of row 18 and seed 8 column 25 of
row 21. Seeds 0, 2, 3, 6, 7 and 8 are enough, and ``make eco-drc-windows
ECO_DRC_SEEDS="2 3 6 7 8"`` passes there too, so ``make signoff`` now runs
seeds 2, 3, 6, 7 and 8 and the row has left ``signoff/pending``. ``make
signoff`` with these seeds has not been run end to end; each seed adds a
drc run of about half an hour.

6 Sign-off
==========

The whole run of ``corinna_prd_metal`` with ``--record`` ended SIGNOFF PASS
(31 checks; antenna, rebuilt and record not applicable). ``frozen`` passed
all 10 items with 0 cells added, removed, moved or resized and 59 nets
rerouted, and the goals passed 8 of 8. Its figures against release 1.3's
top are given in the table below.

==========================  ================  ================
Figure                      Release 1.3 (s4)  Release 1.4 (m1)
==========================  ================  ================
sign-off setup              +66.0 ps          +65.9 ps
sign-off hold               +0.81 ps          +0.75 ps
power, top with partitions  422.60 mW         422.61 mW
wire length                 673,135 um        674,470 um
vias                        493,899           494,391
synthesized cells (ref.)    33,005            33,307
==========================  ================  ================

The synthesized cells are those of each release's own synthesis, which for
release 1.4 is the equivalence reference only.

The release run, ``make signoff SIGNOFF_CORES=8 SIGNOFF_RELEASE=--release``
from a clean checkout at commit 358aa35 on an empty build folder, rebuilt
the ECO top with these figures: its whole sign-off of
``corinna_prd_metal`` under the release bars ended SIGNOFF PASS (32
checks, ``frozen`` 10 of 10, goals 8 of 8, faults 8 of 8) and matched the
record (16 of 16 figures). Its stage logs give the ECO's time: the layout
stages on release 1.3's routed top took 112 s (connect 5 s, route 15 s,
timing 18 s, check 37 s, fill, finish, GDS and reports 37 s), and the whole
ECO step, with the patched copy's synthesis, the netlist and the sign-off
inputs, 203 s, against 207 s for the top's stages from synthesis to GDS in
the same run.

7 Failed or unchecked
=====================

* The release run's own ``eco-drc-windows`` step was OPEN, since that
  commit's ``make signoff`` ran seeds 0 and 1 alone (section 5); the
  further seeds were run on its layout afterwards.
* The incremental global route's overflow is not read; the router's
  violation count and sign-off's routing check judge the routed nets.
* Without its register names the proof of the ECO netlist gave no answer
  (633 s, exit 2). With the used spare flops named as their registers it
  proves the netlist equal, and sign-off's ``equiv`` and ``rtl`` pass on
  the netlist as laid out.
* Seven rerouted nets pass within 0.5 um of the guarded worst-path nets.

The picture ``corinna_prd_metal_eco.png`` shows the whole top and the
ECO's region with the used spares and every rerouted net marked (written
by ``eco/scripts/eco_image.py`` from run m1's final DEF).
