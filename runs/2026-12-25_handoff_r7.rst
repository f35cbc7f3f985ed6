==========================================
Run record: hand-off views of run r7
==========================================

The excerpts below come from ``make handoff`` on the layouts of run r7 at
commit fed489c, given without ``HANDOFF_RUN``, so the manifest names the
latest release's run. They were cut by ``make handoff-excerpt``. The full
views and reports are written to ``build/handoff``, and the record of run
r6 is ``2026-12-25_handoff.rst``.

summary::

    110 files, 504.9 MB, run r7, commit fed489cba882
    read-back: 73 of 73 checks passed
    port budgets: 33 port groups, 0 flagged
    flat func_ff: setup +192.8 ps, hold +3.1 ps
    flat func_ss: setup +18.3 ps, hold +13.1 ps
    flat shift_ff: setup +536.5 ps, hold +3.1 ps
    flat shift_ss: setup +352.3 ps, hold +13.1 ps

manifest::

    kind                   files        MB
    budget                     1       0.0
    gds                        2     261.5
    lef                        2       0.4
    liberty                    6      16.8
    netlist                    2      14.7
    netlist with supply        2      31.0
    pins                       3       0.1
    read-back                  1       0.0
    sdc                       12       4.0
    spef                       2     171.2
    timing                    77       5.2

readback::

    PASS  spef      build/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 124 drivers without load
    PASS  spef      build/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 92 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    315.2            4.7            18.3           20.9          9574.5            4.7          9277.6           20.9
    spine                        344.7            3.1            69.2           17.4          9368.3            3.1          8838.7           17.4
    partition_ports              233.2           20.4            80.2           41.2          6714.7           20.4          6561.7           41.2
    spine_ports                  192.8           12.5            73.4           15.8          6458.6           12.5          6002.1           15.8
    pusch                        200.7            3.4            63.2           13.1          6790.0            3.4          6652.5           13.1
    crossings                    536.5              -           352.3              -           536.5              -           352.3              -
    resets                       433.2           15.3           178.3           40.6           536.5           15.3           352.3           40.6

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      80.2     43.4          32.4
    scan_in           input       444.4    296.3     101.5     20.4          32.7
    met_ready         input       296.3    444.4     204.6     83.4          26.3
    bank_wdata        input       444.4    296.3     234.2     94.4          45.3
    cfg_pucch_en      input       444.4    296.3     238.5    114.0          46.0
    largest spine share used: cfg_pucch_en 46.0% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 568 pins, east 568
    u_corr_ne (MY): 568 of 568 pins in place
    u_corr_nw (R0): 568 of 568 pins in place
    u_corr_se (MY): 568 of 568 pins in place
    u_corr_sw (R0): 568 of 568 pins in place

