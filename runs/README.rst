==================
CORINNA-PRD runs
==================

1 Run table
===========

Every run that decided something is listed in the table below, with its
record. Timing is at SS with the functional constraints and ideal clocks
before the clock tree. Overflow and DRC count are blank until a run routes.
Cell counts leave out taps and macros.

==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================
Run         Level          Stage   WNS (ps)     TNS (ps)     Hold     Overflow  DRC    Area (um2)   Cells     Record
==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================
p8          ``prd_corr``   place   -142.0       -8,395.5                               13,215       90,526    ``2026-12-24_place_lanes8``
p8          corinna_prd    place   -37.8        -2,123.7                                            37,367    ``2026-12-24_place_lanes8``
p4          ``prd_corr``   place   -95.6        -3,667.2                               10,338       69,983    ``2026-12-24_place_lanes4``
==========  =============  ======  ===========  ===========  =======  ========  =====  ===========  ========  =============================

2 Records
=========

Each record gives the run's cause, the paths or report lines that decided
it, the fix that followed and what went unchecked.

- ``2026-12-24_lanes.rst``: the choice of ``LANES`` from the first synthesis.
- ``2026-12-24_place_lanes8.rst``: first placement of both levels at 8 lanes.
- ``2026-12-24_place_lanes4.rst``: placement of the partition at 4 lanes.
