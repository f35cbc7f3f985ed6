==========================================
Run record: hand-off views of run r6
==========================================

The excerpts below come from ``make handoff`` on the layouts of run r6
at commit 0c24cd7, cut by ``make handoff-excerpt``. The full views and
reports are written to ``build/handoff``. The same target at commit
530be70 gave the same figures.

summary::

    110 files, 518.9 MB, run r6, commit 0c24cd7d81d9
    read-back: 73 of 73 checks passed
    port budgets: 33 port groups, 0 flagged
    flat func_ff: setup +195.2 ps, hold +6.8 ps
    flat func_ss: setup +21.4 ps, hold +5.2 ps
    flat shift_ff: setup +508.2 ps, hold +7.2 ps
    flat shift_ss: setup +302.7 ps, hold +5.2 ps

manifest::

    kind                   files        MB
    budget                     1       0.0
    gds                        2     269.0
    lef                        2       0.4
    liberty                    6      16.9
    netlist                    2      15.9
    netlist with supply        2      32.5
    pins                       3       0.1
    read-back                  1       0.0
    sdc                       12       4.0
    spef                       2     174.9
    timing                    77       5.1

readback::

    PASS  spef      build/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 124 drivers without load
    PASS  spef      build/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 90 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    312.2            6.8            21.4           23.4          9571.5            8.1          9280.7           23.4
    spine                        317.3           12.0            47.1           29.7          9363.9           12.0          8827.8           29.7
    partition_ports              240.6           19.0            60.6           37.2          6722.1           19.0          6542.1           37.2
    spine_ports                  195.2            7.2            60.6           12.0          6453.0            7.2          6017.7           12.0
    pusch                        207.1            7.5            54.4            5.2          6796.4            7.5          6643.7            5.2
    crossings                    508.2              -           302.7              -           508.2              -           302.7              -
    resets                       406.8           13.3           160.2           37.0           508.2           13.3           302.7           37.0

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      60.6     47.3          32.9
    scan_in           input       444.4    296.3     101.3     33.8          32.2
    met_ready         input       296.3    444.4     160.2    103.3          29.1
    cfg_pucch_cover   input       444.4    296.3     178.7     82.9          52.8
    bank_wdata        input       444.4    296.3     199.7    104.8          47.2
    largest spine share used: cfg_pucch_cover 52.8% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 568 pins, east 568
    u_corr_ne (MY): 568 of 568 pins in place
    u_corr_nw (R0): 568 of 568 pins in place
    u_corr_se (MY): 568 of 568 pins in place
    u_corr_sw (R0): 568 of 568 pins in place

