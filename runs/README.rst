==================
CORINNA-PRD runs
==================

1 Run table
===========

Every run that decided something is listed in the table below, with its
record. Setup (WNS, TNS) is at SS and hold at FF with the functional
constraints, with ideal clocks before the clock tree and extracted wires
after routing. Overflow and DRC count are blank until a run routes, and the
DRC column counts the router's faults. Cell counts leave out taps, fill and
macros, and from run s1 on they count the spare cells too, which the run
records give apart. For run e1 the ECO's check stage gives its own figures
against the layout constraints (62.7 / 1.2 ps after its route and
67.9 / 3.2 ps after one round, ``eco_check.rpt``), which its run record
quotes.

==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================
Run         Level          Stage   WNS (ps)     TNS (ps)     Hold     Overflow  DRC    Area (um2)   Cells     Record
==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================
p8          ``prd_corr``   place   -142.0       -8,395.5                               13,215       90,526    ``2026-12-24_place_lanes8``
p8          corinna_prd    place   -37.8        -2,123.7                                            37,367    ``2026-12-24_place_lanes8``
p4          ``prd_corr``   place   -95.6        -3,667.2                               10,338       69,983    ``2026-12-24_place_lanes4``
p5          ``prd_corr``   place   +31.7        0                                      10,335       69,287    ``2026-12-24_place_outline``
p5          corinna_prd    place   +81.9        0                                      7,958        37,519    ``2026-12-24_place_outline``
r1          ``prd_corr``   route   +23.9        0            +8.1     0         0      11,022       77,124    ``2026-12-24_route``
r1          corinna_prd    route   +17.4        0            +6.7     0         0      8,865        52,731    ``2026-12-24_route``
g1          ``prd_corr``   route   +23.9        0                     0         0                             ``2026-12-24_power_grid``
g1          corinna_prd    route                                      0         0                             ``2026-12-24_power_grid``
r2          ``prd_corr``   route   +22.0        0            +7.7     0         0      11,048       77,466    ``2026-12-24_signoff``
r2          corinna_prd    route   +42.6        0            +6.8     0         0      8,932        53,337    ``2026-12-24_signoff``
r3          ``prd_corr``   route   +21.4        0            +6.8     0         0      10,993       76,568    ``2026-12-24_signoff``
r3          corinna_prd    route   +54.8        0            +7.3     0         0      8,988        52,860    ``2026-12-24_signoff``
r4          ``prd_corr``   route   +21.4        0            +6.8     0         0      10,993       76,568    ``2026-12-25_closure``
r4          corinna_prd    route   +27.7        0            +6.5     0         0      8,817        51,680    ``2026-12-25_closure``
r5          corinna_prd    route   +24.6        0            +6.1     0         0      8,523        47,061    ``2026-12-25_closure``
r6          ``prd_corr``   route   +21.4        0            +6.8     0         0      10,993       76,568    ``2026-12-25_closure``
r6          corinna_prd    route   +47.1        0            +12.0    0         0      8,896        52,620    ``2026-12-25_closure``
h1          ``prd_corr``   route   +18.3        0            +2.5     0         0      10,635       72,687    ``2026-12-25_recovery``
h1          corinna_prd    route   +19.3        0            +3.5     0         0      8,110        42,522    ``2026-12-25_recovery``
h2          corinna_prd    route   +38.5        0            +3.9     0         0      8,080        42,429    ``2026-12-25_recovery``
r7a         corinna_prd    route   +47.3        0            +3.5     0         0      8,037        41,955    ``2026-12-25_recovery``
r7          ``prd_corr``   route   +18.3        0            +2.5     0         0      10,635       72,687    ``2026-12-25_recovery``
r7          corinna_prd    route   +68.3        0            +3.1     0         0      8,033        41,950    ``2026-12-25_recovery``
e1a         corinna_prd    ECO     +54.7        0            +3.5     0         0                             ``2026-12-25_eco``
e1b         corinna_prd    ECO     +68.4        0            +3.1     0         0      8,098        42,422    ``2026-12-25_eco``
e1          corinna_prd    ECO     +68.7        0            +3.1     0         0      8,098        42,420    ``2026-12-25_eco``
s1          ``prd_corr``   route   +14.0        0            +2.3     0         0      10,695       72,969    ``2026-12-26_respin``
s1          corinna_prd    route   +40.0        0            +3.7     0         0      8,179        43,132    ``2026-12-26_respin``
s2          corinna_prd    route   +44.0        0            +3.8     0         0                   43,128    ``2026-12-26_respin``
s3          ``prd_corr``   route   +22.8        0            +4.0     0         0                   73,422    ``2026-12-26_respin``
s3          corinna_prd    route   +58.9        0            +3.8     0         0                   44,190    ``2026-12-26_respin``
s4a         corinna_prd    route   +46.0        0            +3.3     0         0                   43,209    ``2026-12-26_respin``
s4b         corinna_prd    route   +52.7        0            +3.6     0         0                   43,476    ``2026-12-26_respin``
s4          ``prd_corr``   route   +22.8        0            +4.0     0         0      10,733       73,344    ``2026-12-26_respin``
s4          corinna_prd    route   +58.8        0            +3.6     0         0      8,226        43,392    ``2026-12-26_respin``
m1          corinna_prd    ECO     +58.7        0            +3.5     unread    0      8,226        43,392    ``2026-12-26_metal_eco``
c1          ``prd_corr``   route   +16.0        0            +3.4     0         0      10,772       74,058    ``2026-12-27_retire``
c1          corinna_prd    route   +46.3        0            +4.2     0         0      8,213        43,465    ``2026-12-27_retire``
==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================

2 Records
=========

Each record gives the run's cause, the paths or report lines that decided
it, the fix that followed and what went unchecked.

- ``2026-12-24_lanes.rst``: the choice of ``LANES`` from the first synthesis.
- ``2026-12-24_place_lanes8.rst``: first placement of both levels at 8 lanes.
- ``2026-12-24_place_lanes4.rst``: placement of the partition at 4 lanes.
- ``2026-12-24_place_outline.rst``: placement with repair on the new outline.
- ``2026-12-24_route.rst``: clock trees, routing, GDS, flat timing and the
  partition's whole sign-off run.
- ``2026-12-24_power_grid.rst``: the power grids of both levels and their
  static IR drop.
- ``2026-12-24_signoff.rst``: routing from M2, the split M9 straps, the
  clock-tree slew limit, the partition input bounds and the whole sign-off
  runs of both levels.
- ``2026-12-25_closure.rst``: the rebuild after the symbol-record fix, the
  top's cell growth by cause, its hold repair settings and the release
  sign-off of run r6.
- ``2026-12-25_recovery.rst``: the hold-repair recovery of release 1.1,
  with the growth of both levels before and after, the trials that were
  dropped and the release sign-off of run r7.
- ``2026-12-25_handoff_r7.rst``: the hand-off views of run r7, as
  ``2026-12-25_handoff.rst`` gives those of run r6.
- ``2026-12-25_eco.rst``: the PRACH floor ECO of release 1.2 on the top of
  run r7 (runs e1a, e1b and e1), what it added, removed and rerouted, and
  the timing before and after.
- ``2026-12-26_respin.rst``: the re-spin of release 1.3 (runs s1 to s4),
  with the floor in the RTL and spare-cell islands in both levels, the
  routed ECO's idle hold cells and the partition's input hold.
- ``2026-12-26_handoff_s4.rst``: the hand-off views of run s4, with the
  spare list and island table.
- ``2026-12-26_metal_eco.rst``: the metal-only ECO of release 1.4 (run
  m1) on run s4's top, its spare assignment, the nets it routed, the
  timing of the touched paths and of the worst hold path, the hold
  comparison and the drc seeds.
- ``2026-12-26_handoff_m1.rst``: the hand-off views of run m1, with the
  list of used spares.
- ``2026-12-27_retire.rst``: the rebuild of release 1.5 (run c1) with the
  retirement of a configuration, the crossings held in reset and the
  partition's ``cfg_busy``, the runs that fail before and pass after, the
  flat-timing check and the release run.
- ``2026-12-27_handoff_c1.rst``: the hand-off views of run c1.
- ``growth_r6_prd_corr.rst``, ``growth_r6_corinna_prd.rst`` and the same
  for run r7: the growth reports of both levels, written by ``make
  growth-prd_corr`` and ``make growth``.

``signoff.csv`` is written by ``signoff run --record``. It holds the
figures of the whole recorded runs of both levels on the layouts of run c1,
which release 1.5's release run compares with, those of the whole
recorded run of ``corinna_prd_eco`` on the layout of run e1 (release 1.2),
and those of ``corinna_prd_metal`` on the layout of run m1 (release 1.4).
