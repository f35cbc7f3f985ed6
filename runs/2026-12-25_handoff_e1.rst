==========================================
Run record: hand-off views of run e1
==========================================

The excerpts below come from ``make eco-handoff`` on the layouts of the
release run of release 1.2 (``make signoff`` at commit ac43aaf, then the
hand-off at commit e604013, whose build files are the same). The views are
written to ``build/eco/handoff``. The ECO top's GDS in the hand-off is the
signed-off file, byte for byte, and the partition's views, pins and budget
equal release 1.1's (``eco/release_1.1_files.tsv``)::

    17 of 17 files equal to the release

The budget table's flat slack columns are those of the ECO top, and its
budget columns are release 1.1's. The record of run r7 is
``2026-12-25_handoff_r7.rst``.

summary::

    110 files, 509.1 MB, run e1, commit e60401320aa7
    read-back: 73 of 73 checks passed
    port budgets: 33 port groups, 0 flagged
    flat func_ff: setup +192.9 ps, hold +3.1 ps
    flat func_ss: setup +18.3 ps, hold +13.9 ps
    flat shift_ff: setup +533.9 ps, hold +3.1 ps
    flat shift_ss: setup +347.8 ps, hold +13.9 ps

manifest::

    kind                   files        MB
    budget                     1       0.0
    gds                        2     263.2
    lef                        2       0.4
    liberty                    6      16.8
    netlist                    2      14.8
    netlist with supply        2      31.0
    pins                       3       0.1
    read-back                  1       0.0
    sdc                       12       4.0
    spef                       2     173.5
    timing                    77       5.1

readback::

    PASS  spef      build/eco/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 124 drivers without load
    PASS  spef      build/eco/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 92 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    315.2            4.7            18.3           20.9          9574.5            4.7          9277.6           20.9
    spine                        344.7            3.1            69.2           14.0          9363.5            3.1          8829.5           14.0
    partition_ports              228.8           20.4            79.0           40.9          6710.3           20.4          6560.5           40.9
    spine_ports                  192.9           13.6            73.4           17.1          6379.0           13.6          5868.9           17.1
    pusch                        199.7            3.3            63.4           13.9          6789.0            3.3          6652.7           13.9
    crossings                    533.9              -           347.8              -           533.9              -           347.8              -
    resets                       432.7           15.3           178.5           40.6           533.9           15.3           347.8           40.6

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      79.0     54.2          32.4
    scan_in           input       444.4    296.3      98.1     20.4          32.7
    met_ready         input       296.3    444.4     204.5     83.2          26.3
    bank_wdata        input       444.4    296.3     232.8     95.2          45.6
    cfg_pucch_en      input       444.4    296.3     235.8    114.6          46.4
    largest spine share used: cfg_pucch_en 46.4% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 568 pins, east 568
    u_corr_ne (MY): 568 of 568 pins in place
    u_corr_nw (R0): 568 of 568 pins in place
    u_corr_se (MY): 568 of 568 pins in place
    u_corr_sw (R0): 568 of 568 pins in place

