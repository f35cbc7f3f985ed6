=======================================================
Run record: clock trees, routing and partition sign-off
=======================================================

1 Run
=====

Both levels were built from synthesis to GDS with ``make route`` (run r1
of the run table). The scan chains are stitched by flop location after
global placement, the clock trees are built with post-tree repair at SS
and FF, and each level is routed in detail, repaired by the scripted ECO,
filled and streamed. The top is placed and timed from the routed
partition's LEF and Liberty views. The partition then had a whole sign-off
run, and flat timing linked the top with its four partitions.

2 Result
========

The figures of the final databases are given in the table below.

==============================  ==================  ==================
Figure                          ``prd_corr``        corinna_prd
==============================  ==================  ==================
setup WNS at SS                 +23.9 ps            +17.4 ps
hold WNS at FF                  +8.1 ps             +6.7 ps
clock insertion at SS           231 ps              421 ps
clock skew at SS                27.8 ps             30.9 ps
cells (buffers)                 77,124              52,731 (20,035)
utilization                     63.2%               89.0%
overflow, router faults         0, 0                0, 0
scan chains, longest            20, 555 flops       34 own, 575 flops
==============================  ==================  ==================

The partition's whole sign-off run passed every check::

    PASS  slack        36 of 36 items passed, 362 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1252 s
    SIGNOFF PASS prd_corr: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Flat timing of the whole design, in sessions of one corner each, is given
in the table below.

========  ===========  ==============  =============
Mode      Corner       Setup WNS       Hold WNS
========  ===========  ==============  =============
func      SS           +23.9 ps        +17.4 ps
func      FF           +170.0 ps       +6.7 ps
shift     SS           +517.2 ps       +17.4 ps
shift     FF           +621.3 ps       +6.7 ps
========  ===========  ==============  =============

3 Diagnosis and fix
===================

The first partition route left five M4 spacing faults where stacked macros
abutted, since the lowest pin of each upper macro sat 0.048 um above its
edge, next to the lower macro's obstruction. The macros of a column now
stand one 2.16 um grid step apart, and the route is clean. The first top
route left one open pin between abutting cells in the channel west of the
spine, and routing the net again moved the fault to its neighbour. The ECO
now gives every cell within 2 um of a marker a site of room on each side,
legalizes them with all other cells locked and routes their nets again.

An earlier whole run of the partition ended FAIL on drc and lvs because the
GDS on disk was older than the layout, since the stage that streams it had
not run again. The GDS was streamed anew and the whole run repeated.

The top's whole sign-off run passed 25 checks and failed four::

    FAIL  structure    fail unread_input: apb_addr[0], apb_addr[1]
    FAIL  crossings    fail unlisted/func: 453 crossings with no [[crossing]] entry
    FAIL  drc          fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm'
                       fail rule/V0.M1.AUX.3: 2 at (322.27, 71.14), (112.55, 361.78)
    FAIL  levels       fail pending/*: nothing fails under the pending row corinna_prd:levels
    SIGNOFF FAIL corinna_prd (not signed off): 25 passed

The two low address bits are ignored by design and are now allowed with
their reason. The qualified crossing entry still named the shadow registers,
where the netlist carries the configuration image and the status copy, and
the cross-domain reset synchronizers had no entry. Both were mended in the
configuration, and structure and crossings pass in a run of their own. The
M9 straps of the top grid are 4.8 um wide against the 2 um maximum of the
rules, so the grid must take narrower straps at a finer pitch.

4 Not checked
=============

The top has not had a whole sign-off run since the configuration was
mended, and its grid is not yet narrowed.
The port budget report flags ``bank_wdata`` and ``cfg_pucch_cover``, whose
spine side takes up to 62.4% of the period against a 60% share, with
positive flat slack. The layout constraints still time ``scan_en`` into
the ``apb_clk`` flops against one ``clk`` period (-199 ps in layout only),
a path that neither sign-off mode has.
