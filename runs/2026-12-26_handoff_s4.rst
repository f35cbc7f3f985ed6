==========================================
Run record: hand-off views of run s4
==========================================

The excerpts below come from ``make handoff`` on the layouts of run s4
built by the release run at commit 12ddf7c, given without ``HANDOFF_RUN``,
so the manifest names the latest release's run. They were cut by ``make
handoff-excerpt``. The spare list (``spares/spare_cells.csv``, one row for
each of the 1,590 spares) and the island table (``spares/spare_islands.rst``,
equal to the integration notes' table apart from its first two lines) are
among the views. The hand-off took 591 s.

summary::

    112 files, 511.0 MB, run s4, commit 12ddf7cd6ba0
    read-back: 73 of 73 checks passed
    port budgets: 33 port groups, 0 flagged
    flat func_ff: setup +190.9 ps, hold +3.6 ps
    flat func_ss: setup +22.8 ps, hold +13.6 ps
    flat shift_ff: setup +600.9 ps, hold +3.6 ps
    flat shift_ss: setup +486.8 ps, hold +13.6 ps

manifest::

    kind                   files        MB
    budget                     1       0.0
    gds                        2     265.0
    lef                        2       0.4
    liberty                    6      16.9
    netlist                    2      15.0
    netlist with supply        2      31.2
    pins                       3       0.1
    read-back                  1       0.0
    sdc                       12       4.0
    spares                     2       0.1
    spef                       2     173.3
    timing                    77       5.2

readback::

    PASS  spef      build/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 910 drivers without load
    PASS  spef      build/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 793 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    315.8            4.0            22.8           23.1          9575.1            4.0          9282.1           23.1
    spine                        337.3            3.6            58.8           21.8          9362.2            3.6          8837.4           21.8
    partition_ports              232.4           25.4            90.7           44.6          6713.9           25.4          6572.2           44.6
    spine_ports                  190.9            8.2            82.8           13.6          6422.7            8.2          5939.3           13.6
    pusch                        210.6            3.6            68.8           14.0          6799.9            3.6          6658.1           14.0
    crossings                    600.9              -           486.8              -           600.9              -           486.8              -
    resets                       414.1            9.5           187.7           30.0           600.9            9.5           486.8           30.0

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      90.7     36.5          32.4
    scan_in           input       444.4    296.3     114.4     25.4          32.5
    met_ready         input       296.3    444.4     187.7     90.3          27.1
    cfg_prach_rot     input       444.4    296.3     209.6    109.9          44.3
    cfg_pucch_len     input       444.4    296.3     210.9     98.9          45.5
    largest spine share used: cfg_pucch_hop 46.0% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 568 pins, east 568
    u_corr_ne (MY): 568 of 568 pins in place
    u_corr_nw (R0): 568 of 568 pins in place
    u_corr_se (MY): 568 of 568 pins in place
    u_corr_sw (R0): 568 of 568 pins in place

