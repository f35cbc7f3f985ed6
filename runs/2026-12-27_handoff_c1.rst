==========================================
Run record: hand-off views of run c1
==========================================

The excerpts below come from ``make handoff`` on the layouts of run c1
built by the release run at commit ffe2e69, cut by ``make
handoff-excerpt``. That commit still named run s4 as the release run, so
its ``make handoff`` (521 s, 112 files, 73 of 73 read back) wrote run s4
into the manifest. ``make handoff HANDOFF_RUN=c1`` in the same folder then
rewrote the manifest and read every view back again in 34 s, and the
excerpts are from that call. From commit 8459064 on, ``make handoff``
names run c1 without the option. The pins show the partition's 570 signal
pins, ``cfg_busy[1:0]`` among them, in place at all four instances.

summary::

    112 files, 513.2 MB, run c1, commit ffe2e69779f2
    read-back: 73 of 73 checks passed
    port budgets: 34 port groups, 0 flagged
    flat func_ff: setup +180.4 ps, hold +3.4 ps
    flat func_ss: setup +15.1 ps, hold +7.5 ps
    flat shift_ff: setup +508.3 ps, hold +3.4 ps
    flat shift_ss: setup +328.0 ps, hold +7.5 ps

manifest::

    kind                   files        MB
    budget                     1       0.0
    gds                        2     266.1
    lef                        2       0.4
    liberty                    6      16.6
    netlist                    2      15.0
    netlist with supply        2      31.3
    pins                       3       0.1
    read-back                  1       0.0
    sdc                       12       4.0
    spares                     2       0.1
    spef                       2     174.4
    timing                    77       5.1

readback::

    PASS  spef      build/handoff/corinna_prd/corinna_prd.spef
          no loaded net without parasitics, 911 drivers without load
    PASS  spef      build/handoff/prd_corr/prd_corr.spef
          no loaded net without parasitics, 796 drivers without load
    73 of 73 checks passed

timing::

    group                func_ff setup   func_ff hold   func_ss setup   func_ss hold  shift_ff setup  shift_ff hold  shift_ss setup  shift_ss hold
    partition                    314.6            3.4            15.1           25.4          9573.9            3.4          9275.3           25.4
    spine                        339.5            4.2            69.0           18.7          9285.2            4.2          8747.5           18.7
    partition_ports              226.7            8.7            73.5            7.5          6708.2            8.7          6555.0            7.5
    spine_ports                  180.4            5.8            61.6           10.6          6431.5            5.8          5976.3           10.6
    pusch                        203.5            4.2            68.6           25.6          6792.8            4.2          6657.9           25.6
    crossings                    508.3              -           328.0              -           508.3              -           328.0              -
    resets                       420.9           13.9           191.9           37.7           508.3           13.9           328.0           37.7

budget::

    port              dir      spine ps  part ps  setup ps  hold ps  spine used %
    scan_out          output      444.4    296.3      73.5     57.2          32.5
    scan_in           input       444.4    296.3      98.9     28.4          32.5
    cfg_pucch_cover   input       444.4    296.3     183.6     78.3          49.8
    cfg_pucch_hop     input       444.4    296.3     187.2     79.5          50.0
    cfg_pucch_len     input       444.4    296.3     191.3    109.9          48.9
    largest spine share used: cfg_pucch_hop 50.0% of 60%

pins::

    corinna_prd_pins.tsv: 1577 pins, east 84, north 685, south 808
    prd_corr_pins.tsv: 570 pins, east 570
    u_corr_ne (MY): 570 of 570 pins in place
    u_corr_nw (R0): 570 of 570 pins in place
    u_corr_se (MY): 570 of 570 pins in place
    u_corr_sw (R0): 570 of 570 pins in place

