========================================
Cell growth of corinna_prd
========================================

Written by ``make growth`` (``scripts/growth_report.py``) from the level's stage databases and its routed parasitics.

1 Cells by stage
================

The cells of each saved stage are given in the table below, without taps, fill and partitions. A cell counts as added where its name is new in the stage and as resized where its master changed.

================  ======  =======  =========  ======  =======  =======
Stage              Cells  Buffers  Inverters   Added  Removed  Resized
================  ======  =======  =========  ======  =======  =======
place             37,058    4,230      7,009
cts               50,291   17,467      7,003  13,367      134    5,308
5_1_global_route  52,532   19,708      7,003   2,241        0    2,790
5_2_detail_route  52,532   19,708      7,003       0        0        0
5_3_eco           52,620   19,796      7,003      88        0        5
final             52,620   19,796      7,003       0        0        0
================  ======  =======  =========  ======  =======  =======

2 Added cells by cause
======================

The cells that each stage added and removed are given by cause in the table below, from the name that the inserting step gives its cells. The column place counts the cells of the same names in the first stage.

===================  ======  ======  ==================  ==================  =========  =======  =========  ==========
Cause                 place   + cts  + 5_1_global_route  + 5_2_detail_route  + 5_3_eco  + final  - removed  Net growth
===================  ======  ======  ==================  ==================  =========  =======  =========  ==========
hold repair               0  11,169                 431                   0         88        0          0     +11,688
design repair           506       1               1,800                   0          0        0          0      +1,801
clock tree                0   1,396                   0                   0          0        0          0      +1,396
port buffers              0     731                   0                   0          0        0          0        +731
rebuilt logic            90      60                   0                   0          0        0         14         +46
long-wire repeaters       0       1                  10                   0          0        0          0         +11
setup repair          3,657       9                   0                   0          0        0         70         -61
synthesis            32,772       0                   0                   0          0        0         50         -50
total                37,058  13,367               2,241                   0         88        0        134     +15,562
===================  ======  ======  ==================  ==================  =========  =======  =========  ==========

3 Repeaters by net group
========================

Every buffer and inverter of final that was added after place is given in the table below by cause and by the group of the net it repeats. The group comes from the first driver behind the repeater that is no buffer or inverter and from the pins ahead of it.

===================  =========  ==============  =============  ==============  ==========  =====  =====  =====  ======  ==========
Cause                PUSCH bus  sample fan-out  configuration  metric returns  bank words   scan  clock  other   Total  Area (um2)
===================  =========  ==============  =============  ==============  ==========  =====  =====  =====  ======  ==========
hold repair              1,575             722            148               0           0  9,182      0     61  11,688       921.1
design repair              846              87            315              52          65    161      0    275   1,801       144.7
clock tree                   0               0              0               0           0      0  1,396      0   1,396       249.1
port buffers               418             169              0               0           0     76      0     68     731        53.3
long-wire repeaters          0               1              7               0           3      0      0      0      11         1.0
setup repair                 0               0              0               0           0      2      0      7       9         1.2
rebuilt logic                0               0              0               0           0      0      0      7       7         0.4
in the place stage       3,343             995          1,373             363         300    762      0  4,020  11,156       744.5
===================  =========  ==============  =============  ==============  ==========  =====  =====  =====  ======  ==========

4 Hold buffers by path
======================

Each hold endpoint is the timing check that a hold buffer's loads reach. Its slack without the buffers is its slack less the delay of the hold buffers on its worst path. A buffer is needed where an endpoint that it serves would miss without it, serves the margin of 12 ps where the worst would land between 0 and the margin, and is padding where even that margin is met. Slacks are those of the worst corner, on the traced stage's parasitics.

=========================================================  =========  ============  ======  ======  =======  ==========  ============
Path                                                       Endpoints  Hold buffers  Needed  Margin  Padding  Slack (ps)  Without (ps)
=========================================================  =========  ============  ======  ======  =======  ==========  ============
scan shift, register to register (clk to clk)                  7,771         8,620   1,797   6,718      105        19.8         -20.3
pusch_in_data port to u_pusch (clk to clk)                       447         1,382   1,203     172        7        32.2         -37.6
smp_data port to u_ingress (clk to clk)                          162           523     523       0        0        24.0         -24.2
scan shift, register to register (apb_clk to apb_clk)            395           396      39     347       10        19.8          -2.2
PUSCH station to station (clk to clk)                            157           188      37      98       53        26.2          -5.5
scan shift, scan_in port to chain (clk to clk)                    32           166     166       0        0        23.3         -59.1
register to register, u_ingress to u_ingress (clk to clk)        325           150       0     137       13        22.8           2.1
register to register, u_link to u_config (clk to clk)            184           100       0     100        0        26.4          -0.6
several classes                                                    0            79      66      13        0           -             -
register to register, u_pucch to u_pucch (clk to clk)            126            31       8      23        0        27.0          -4.4
register to register, u_peak to u_peak (clk to clk)               19            20       4      11        5        22.0          -7.5
smp_symbol port to u_ingress (clk to clk)                          4            12      12       0        0        23.5         -20.7
smp_occasion port to u_ingress (clk to clk)                        2             7       7       0        0        22.9         -20.0
rpt_ready port to u_report (clk to clk)                            4             4       2       2        0        21.4          -1.1
smp_first port to u_ingress (clk to clk)                           1             4       4       0        0        25.2         -16.2
smp_last port to u_ingress (clk to clk)                            1             3       3       0        0        22.8         -18.7
register to register, u_config to u_decide (clk to clk)            1             1       0       0        1        23.3          13.2
register to register, u_decide to u_decide (clk to clk)            1             1       0       1        0        23.4           9.9
register to register, u_link to u_link (clk to clk)                1             1       0       1        0        24.9          10.1
register to register, u_pucch to u_decide (clk to clk)             1             0       0       0        0        23.8          12.1
total                                                          9,634        11,688   3,871   7,623      194
=========================================================  =========  ============  ======  ======  =======  ==========  ============

The column Slack gives the median slack of the class now, the column Without the worst slack that an endpoint of the class would have without its hold buffers.

A buffer that serves endpoints of several classes is given in the table below by the class of the endpoint that would have the least slack without it.

=========================================================  ============  ======  ======  =======
Worst endpoint's path                                      Hold buffers  Needed  Margin  Padding
=========================================================  ============  ======  ======  =======
scan shift, register to register (clk to clk)                        78      66      12        0
register to register, u_ingress to u_ingress (clk to clk)             1       0       1        0
=========================================================  ============  ======  ======  =======

The endpoint of each class with the most hold-buffer delay is given in the table below.

=========================================================  =========================================  =============================================  ==========  ===============  ============  =====
Path                                                       Endpoint                                   Startpoint                                     Slack (ps)  Hold delay (ps)  Without (ps)  Holds
=========================================================  =========================================  =============================================  ==========  ===============  ============  =====
scan shift, register to register (clk to clk)              u_pusch.north_data[160]$_DFF_P_/SI         u_ingress.send_beat[19]$_DFF_P_/QN                  53.42            46.57           6.9      1
pusch_in_data port to u_pusch (clk to clk)                 u_pusch.north_data[391]$_DFF_P_/D          pusch_in_data[391]                                  75.51            83.32          -7.8      2
smp_data port to u_ingress (clk to clk)                    u_ingress.north_beat[84]$_DFFE_PP_/D       smp_data[84]                                        28.06            50.69         -24.2      5
scan shift, register to register (apb_clk to apb_clk)      u_apb.shadow[393]$_DFFE_PP_/SI             u_apb.image[320]$_DFF_P_/QN                         20.34            21.83          -1.5      2
PUSCH station to station (clk to clk)                      u_pusch.upper_data[261]$_DFF_P_/D          u_pusch.north_data[261]$_DFF_P_/QN                  45.22            40.08           5.1      2
scan shift, scan_in port to chain (clk to clk)             u_pusch.out_data[197]$_DFF_P_/SI           scan_in[87]                                         42.53            73.34         -35.5      6
register to register, u_ingress to u_ingress (clk to clk)  u_ingress.north_beat[110]$_DFFE_PP_/D      u_ingress.north_beat[110]$_DFFE_PP_/QN             107.54            65.79          41.8      5
register to register, u_link to u_config (clk to clk)      u_config.g_snapshot[0].kept[10]$_DFF_P_/D  u_link.pending[21]$_DFF_P_/QN                       31.14            29.99           1.2      3
register to register, u_pucch to u_pucch (clk to clk)      u_pucch.best_energy[3]$_DFFE_PP_/D         u_pucch.best_energy[16]$_DFFE_PP_/QN               117.81            23.31          94.5      2
register to register, u_peak to u_peak (clk to clk)        u_peak.hold_advance[1]$_DFFE_PP_/D         u_peak.cand_advance[1]$_DFF_P_/QN                   23.87            29.70          -5.8      2
smp_symbol port to u_ingress (clk to clk)                  u_ingress.north_beat[163]$_DFFE_PP_/D      smp_symbol[3]                                       21.60            42.31         -20.7      3
smp_occasion port to u_ingress (clk to clk)                u_ingress.north_beat[164]$_DFFE_PP_/D      smp_occasion[0]                                     24.20            43.06         -18.9      4
rpt_ready port to u_report (clk to clk)                    u_report.count[1]$_DFF_P_/D                rpt_ready                                           21.30            22.30          -1.0      2
smp_first port to u_ingress (clk to clk)                   u_ingress.north_beat[166]$_DFFE_PP_/D      smp_first                                           25.24            40.64         -16.2      4
smp_last port to u_ingress (clk to clk)                    u_ingress.north_beat[167]$_DFFE_PP_/D      smp_last                                            22.78            41.52         -18.7      3
register to register, u_config to u_decide (clk to clk)    u_decide.job_two_roots$_DFFE_PP_/D         u_config.g_snapshot[0].kept[0]$_DFF_P_/QN           23.30            10.11          13.2      1
register to register, u_decide to u_decide (clk to clk)    u_decide.job_entry[7]$_DFFE_PP_/D          u_decide.job_entry[10]$_DFFE_PP_/QN                 23.35            13.47           9.9      1
register to register, u_link to u_link (clk to clk)        u_link.u_sync_bank_req.sync_out$_DFF_P_/D  u_link.u_sync_bank_req.first_stage$_DFF_P_/QN       24.90            14.76          10.1      1
register to register, u_pucch to u_decide (clk to clk)     u_decide.job_symbol[2]$_DFFE_PP_/D         u_pucch.g_record[0].kept[3]$_DFF_P_/QN              23.79            11.67          12.1      1
=========================================================  =========================================  =============================================  ==========  ===============  ============  =====

The full path of the endpoint with the most hold-buffer delay of each kind of endpoint is given in final.hold_paths.rpt beside the tables.

The hold buffers are given in the table below by the stage whose database first holds them.

================  ============  ======  ======  =======
Stage             Hold buffers  Needed  Margin  Padding
================  ============  ======  ======  =======
cts                     11,169   3,720   7,318      131
5_1_global_route           431     146     223       62
5_3_eco                     88       5      82        1
total                   11,688   3,871   7,623      194
================  ============  ======  ======  =======

5 Spine utilization
===================

The spine's utilization is its standard-cell area over the area that is left to it, which is given in the table below. Taps count as cells and fill does not. The rows are the placeable area, because they stop at the partitions' halos and at the core's edges.

================================================  ===================  =====
Item                                              Area (um2) or share  Count
================================================  ===================  =====
core area                                                   165,236.4
partitions within the core                                  137,981.0      4
core outside the partitions                                  27,255.5
rows (placeable area of the spine)                           25,986.8   1404
rows under hard placement blockages                               0.0      4
rows under partitions                                             0.0
standard cells without fill                                   9,028.6
standard cells without fill and taps                          8,896.4
utilization over the rows                                       34.7%
utilization over the core outside the partitions                33.1%
cells and partitions over the core                              88.9%
================================================  ===================  =====

6 Counts of the stage logs
==========================

The counts that the stage logs print for their repair steps are given in the table below. A log counts what a step did within the stage, also to cells that a later step of the same stage took out again, so its counts can exceed those of the databases.

================  ====================================  ======
Stage             Step                                   Count
================  ====================================  ======
place             design repair buffers inserted           563
place             nets given sharper edges near blocks     173
place             setup repair buffers inserted            340
place             setup repair buffers removed           1,307
place             cones of logic rebuilt                    51
cts               clock tree buffers created             1,396
cts               design repair buffers inserted             2
cts               setup repair buffers inserted              9
cts               setup repair buffers removed              68
cts               cones of logic rebuilt                    39
cts               hold endpoints below the margin        9,028
cts               hold buffers inserted                 11,169
cts               port buffers inserted                    731
5_1_global_route  design repair buffers inserted         1,810
5_1_global_route  nets given sharper edges near blocks   1,657
5_1_global_route  hold endpoints below the margin          444
5_1_global_route  hold buffers inserted                    431
5_3_eco           hold endpoints below the margin           84
5_3_eco           hold buffers inserted                     88
================  ====================================  ======
