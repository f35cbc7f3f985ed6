==========================================
Run record: static IR drop of both levels
==========================================

1 Run
=====

Both levels were routed with the new grids (run g1 of the run table) and
judged by the sign-off's grid, power and ir checks at the typical corner.
The partition is fed over its M6 pins. The top is fed at the modelled bumps
and each partition draws the power of its own run, which the top's
sign-off configuration must state (its section on power).

2 Result
========

The figures before and after are given in the table below.

=================================  =====================  =====================
Figure                             Former grid            This grid
=================================  =====================  =====================
partition power                    96.0 mW                96.9 mW
partition drop, VDD                0.94% (6.60 mV)        0.37% (2.58 mV)
partition drop, VSS                0.88% (6.14 mV)        0.40% (2.81 mV)
partition overflow                 0                      0
partition track use                15.92%                 16.43%
partition router faults            5                      0
top power                          406 mW                 411 mW
top drop, VDD                      15.67% (110 mV)        1.56% (10.9 mV)
top drop, VSS                      12.26% (85.8 mV)       1.75% (12.3 mV)
top overflow                       0                      0
top router faults                  0                      0
sign-off routing check             not run                passed at both levels
=================================  =====================  =====================

The partition's five router faults of the former run were M4 spacing faults
at the lowest pins of abutted macros. They went with the 2.16 um step
between stacked macros, not with the grid. An earlier sign-off run of the
partition had reported 1.194% (8.36 mV at ``clkbuf_leaf_181_clk``) on a
former route of the same grid.

The worst instances of the former partition grid stood at row starts beside
the macro pin edges::

    fail drop/VDD: 0.94343 % (at most 0.75), 6.6 mV at clkbuf_0_clk (98.712, 79.11)
    fail drop/VSS: 0.877 % (at most 0.75), 6.14 mV at clkbuf_0_clk (98.712, 78.84)

3 Diagnosis and fix
===================

In the partition the first M5 strap of each row east of a macro column lay
4.1 um to 5.1 um from the row start, and the rails carried the current of
the cells there alone. The clock root buffer, 4.2 um from the strap, lost
5.3 mV on 27.9 ohm/um of rail. Each row end now gets an M5 pair 0.3 um in
when no regular strap lies within 1.35 um. Halving the M5 pitch instead gave
a higher drop in a trial solve (3.5 mV against 2.6 mV) with four times as
many added straps.

At the top, the partitions are fed at the middle of each pin strap, so
138 mA of each partition enters on one line. The former grid left those
lines 14 um to 26 um from the nearest M9 strap, and its bump rows lay off
the M8 straps, so the current ran along the 1.6 um M9 straps::

    fail drop/VDD: 15.667 % (at most 2.25), 110 mV at u_corr_sw (94.014, 89.997)
    fail drop/VSS: 12.264 % (at most 2.25), 85.8 mV at u_corr_se (341.986, 89.613)

M7 now runs at 5.4 um with tight pairs and M9 in 4.8 um pairs, both over
the partition middles, and M8 at 10 um under every bump. That gave 1.54%
for VDD, while VSS failed at 7.82% (54.8 mV at ``port_buffer6142``) on the
spine's north edge rail, which the north pins keep free of M5 vias and which
was fed at two points only. Seven M3 pairs across the spine tie both edge
rails to the rails inside them. Six pairs at 10.8 um left one M1 fault and
an open net in the channel after the ECO route, five and four pairs left
17.8 mV and 18.5 mV at the east end of the north rail, and seven pairs at
9.324 um routed clean.

4 Not checked
=============

The bumps are modelled as one feed point each, and the chip's bump array
is not known yet. Current density has no limit in the kit and was not
looked at. The top was judged with the partition power of 96.9 mW from its
own run, not with the partition's grid inside it. Of the other sign-off
checks only routing was run on these layouts, and the kit's DRC deck has
not seen the wider M8 and M9 straps.
