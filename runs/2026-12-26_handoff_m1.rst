==========================================
Run record: hand-off views of run m1
==========================================

The excerpts below come from ``make eco-handoff`` on the layouts of the
release run at commit 358aa35 (run m1 on run s4), cut by ``make
handoff-excerpt HANDOFF_BUILD=build/eco/handoff``. The hand-off holds the
ECO top's views with the partition's views of release 1.3: its 17
partition files equal release 1.3's by their digests
(``eco/release_1.3_files.tsv``). Beside the spare list and the island
table, ``spares/used_spares.tsv`` names each of the 24 used spares with its
island, cell, role, place and nets. ``make handoff`` on the same run built
release 1.3's 112 views in 849 s and read back 73 of 73; ``make
eco-handoff`` took 854 s.

summary::

    113 files, 511.3 MB, run m1, commit 358aa356ed49
    read-back: 73 of 73 checks passed
    port budgets: 33 port groups, 0 flagged
    flat func_ff: setup +190.4 ps, hold +3.5 ps
    flat func_ss: setup +22.8 ps, hold +14.3 ps
    flat shift_ff: setup +590.9 ps, hold +3.5 ps
    flat shift_ss: setup +469.9 ps, hold +14.3 ps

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
    spares                     3       0.1
    spef                       2     173.5
    timing                    77       5.2

readback::

    PASS  spef      build/eco/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 886 drivers without load
    PASS  spef      build/eco/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 793 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    315.8            4.0            22.8           23.1          9575.1            4.0          9282.1           23.1
    spine                        337.3            3.5            58.7           21.8          9357.8            3.5          8829.7           21.8
    partition_ports              221.1           25.0            91.4           44.5          6702.7           25.0          6572.9           44.5
    spine_ports                  190.4            7.7            83.5           14.3          6361.3            7.7          5801.7           14.3
    pusch                        205.7            3.5            69.6           14.7          6795.0            3.5          6658.9           14.7
    crossings                    590.9              -           469.9              -           590.9              -           469.9              -
    resets                       413.4            9.5           186.4           30.0           590.9            9.5           469.9           30.0

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      91.4     40.5          32.4
    scan_in           input       444.4    296.3     115.1     25.0          32.5
    met_ready         input       296.3    444.4     186.4     90.9          27.3
    cfg_prach_rot     input       444.4    296.3     209.4    110.0          44.4
    cfg_pucch_len     input       444.4    296.3     210.5     98.9          45.5
    largest spine share used: cfg_pucch_hop 46.0% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 568 pins, east 568
    u_corr_ne (MY): 568 of 568 pins in place
    u_corr_nw (R0): 568 of 568 pins in place
    u_corr_se (MY): 568 of 568 pins in place
    u_corr_sw (R0): 568 of 568 pins in place

