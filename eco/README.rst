=======================
PRACH floor ECO
=======================

Release 1.2 adds the PRACH floor register ``PRACH_MIN`` (0x03C) to the
spine as a functional ECO on the routed top of release 1.1 (specification,
section 3.8). Release 1.1's RTL, testbench, cases, flow scripts, settings
and constraints are left as they are, so ``make`` still builds release
1.1's layouts, and the ECO starts from the released top's routed database.

1 Patches
=========

Every change of RTL, model, testbench, cases and tests is a patch in
``patches/``. ``make eco-tree`` copies the release's own files (the
Makefile, ``design.json``, ``designs``, ``rtl``, ``tb``, ``tests``,
``model``, ``flow``, ``tools`` and ``scripts``) to ``build/eco/tree`` and
applies the patches in name order with ``patch -p1``. The patches are
listed in the table below.

==========================  ==============================================================
Patch                       Contents
==========================  ==============================================================
``10_rtl.patch``            the register, its path through shadow, image, pending set and
                            both epoch snapshots, and the floor in the PRACH decision
``20_model.patch``          the floor in the bit-accurate model
``30_tb.patch``             0x03C in the testbench's register table, its only change
``40_cases.patch``          the floor cases and their generator, and the slot-start bench
``50_reset_sweep.patch``    the floor in every ``COMMIT`` copy of the reset sweep, and
                            0x03C read in the first cycle after each reset
``60_model_tests.patch``    the model's floor tests
``60_reset_bad.patch``      the reset sweep's bad inputs for the new traffic
==========================  ==============================================================

``prach_min`` leads ``config_t`` and ``snapshot_t``, so every register of
release 1.1 keeps its name and bit index. ``faults/prach_min_after_thr.patch``
declares it after ``prach_thr`` instead, and ``make eco-register-fault``
shows the patch script stop on it.

2 Netlist patch
===============

The patched copy is synthesized by its own Makefile with the release's
synthesis script. ``scripts/eco_patch.py`` then compares that netlist with
the released top's routed netlist, written again from its database. Both
are simulated on the same random values of their common leaves (inputs and
the outputs of registers, clock gates and macros). A sink (a register's D
pin, a clock gate's enable, a macro input or an output) changes when its
values differ, when it reads a new register, or when only the patched
netlist has it. Each changed sink takes its whole fan-in cone from the
patched synthesis, and the routed gates left without a load are removed.
The script stops when a start register is missing from the patched netlist
or a field of a packed structure moves. The gates that it removes are
written to ``signoff/corinna_prd_eco.except.toml`` by ``make eco-except``,
and ``make eco-except-check`` fails when the committed file differs.

3 Layout stages
===============

The layout stages are the scripts in ``eco/flow``, run on the released top's final
database, each saved to ``build/eco/levels/corinna_prd/stages``. The stages
are listed in the table below.

==========  ========================================================================
Stage       Work
==========  ========================================================================
netlist     fill removed, cone cells and scan flops created, sinks rewired, dead
            gates removed, new cells placed next to their logic with every start
            cell locked, each new flop on the clock leaf within 40 um whose arrival
            is nearest its feeding registers', chains extended within their domain
repair      setup repair to 64 ps and hold repair to 3 ps keeping 64 ps of setup,
            on the new cells and touched nets alone, on placement estimates
route       incremental global and detailed routing of the touched nets
check       extracted timing of every endpoint at SS and FF, then repair and
            routing again while a corner stays below the margins
fill        the release's fill stage
finish      the release's final checks, with the chains of the new report
==========  ========================================================================

``make eco`` builds release 1.1 first and then the ECO to GDS. The
partition of the ECO's levels, ``build/eco/levels/prd_corr``, is a link to
the release's.

4 Checks
========

``make eco-checks`` runs the release's own checks on the ECO's levels and
the patched copy: equivalence of the ECO netlist with the patched RTL, flat
timing with the four released partitions, port budgets, the SLVT share,
clock-tree slew, scan shift through every chain, the four-state reset
simulation, the reset sweep, the testbench on the patched RTL and the floor
runs on the ECO netlist, the slot-start bench and the model's tests. It
also checks that the partition's layout and views and the ECO's start are
release 1.1's, by the digests in ``release_1.1_files.tsv``, which
``scripts/release_files.py --write`` took from the release run's build
folder (a GDS digested with its dates set to zero).
