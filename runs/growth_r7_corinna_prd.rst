========================================
Cell growth of corinna_prd
========================================

Written by ``make growth`` (``scripts/growth_report.py``) from the level's stage databases and its routed parasitics.

1 Cells by stage
================

The cells of each saved stage are given in the table below, without taps, fill and partitions. A cell counts as added where its name is new in the stage and as resized where its master changed.

================  ======  =======  =========  =====  =======  =======
Stage              Cells  Buffers  Inverters  Added  Removed  Resized
================  ======  =======  =========  =====  =======  =======
place             37,038    4,347      7,039
cts               40,505    7,677      7,009  5,507    2,040   15,009
5_1_global_route  41,947    9,119      7,008  1,778      336    1,914
5_2_detail_route  41,947    9,119      7,008      0        0        0
5_3_eco           41,950    9,122      7,008      3        0        1
final             41,950    9,122      7,008      0        0        0
================  ======  =======  =========  =====  =======  =======

2 Added cells by cause
======================

The cells that each stage added and removed are given by cause in the table below, from the name that the inserting step gives its cells. The column place counts the cells of the same names in the first stage.

===================  ======  =====  ==================  ==================  =========  =======  =========  ==========
Cause                 place  + cts  + 5_1_global_route  + 5_2_detail_route  + 5_3_eco  + final  - removed  Net growth
===================  ======  =====  ==================  ==================  =========  =======  =========  ==========
design repair           779    234               1,494                   0          0        0        462      +1,266
setup repair          3,502  1,673                  12                   0          0        0      1,634         +51
clock tree                0  1,448                   0                   0          0        0          0      +1,448
hold repair               0  1,034                 258                   0          3        0         11      +1,284
port buffers              0    731                   0                   0          0        0          0        +731
synthesis            32,673    295                   0                   0          0        0        205         +90
rebuilt logic            52     90                  11                   0          0        0         54         +47
long-wire repeaters       0      1                   3                   0          0        0          0          +4
scan                     32      1                   0                   0          0        0         10          -9
total                37,038  5,507               1,778                   0          3        0      2,376      +4,912
===================  ======  =====  ==================  ==================  =========  =======  =========  ==========

3 Repeaters by net group
========================

Every buffer and inverter of final that was added after place is given in the table below by cause and by the group of the net it repeats. The group comes from the first driver behind the repeater that is no buffer or inverter and from the pins ahead of it.

===================  =========  ==============  =============  ==============  ==========  ====  =====  =====  =====  ==========
Cause                PUSCH bus  sample fan-out  configuration  metric returns  bank words  scan  clock  other  Total  Area (um2)
===================  =========  ==============  =============  ==============  ==========  ====  =====  =====  =====  ==========
design repair              860              77            172              56          30   237      0    287  1,719       139.3
setup repair               521              28            357              36          61   250      0    285  1,538       147.8
clock tree                   0               0              0               0           0     0  1,448      0  1,448       260.9
hold repair                755             338              1               0           0    34      0    156  1,284       111.6
port buffers               418             169              0               0           0    76      0     68    731        53.3
synthesis                    3               0              1              10           0    34      0     96    144         7.6
rebuilt logic                0               1              0               0           0     0      0     21     22         1.0
long-wire repeaters          0               1              0               0           2     0      0      1      4         0.4
scan                         0               0              0               0           0     1      0      0      1         0.1
in the place stage       2,668             971          1,026             305         195   399      0  3,675  9,239       541.8
===================  =========  ==============  =============  ==============  ==========  ====  =====  =====  =====  ==========

4 Hold buffers by path
======================

Each hold endpoint is the timing check that a hold buffer's loads reach. Its slack without the buffers is its slack less the delay of the hold buffers on its worst path. A buffer is needed where an endpoint that it serves would miss without it, serves the margin of 3 ps where the worst would land between 0 and the margin, and is padding where even that margin is met. Slacks are those of the worst corner, on the traced stage's parasitics.

=====================================================  =========  ============  ======  ======  =======  ==========  ============
Path                                                   Endpoints  Hold buffers  Needed  Margin  Padding  Slack (ps)  Without (ps)
=====================================================  =========  ============  ======  ======  =======  ==========  ============
pusch_in_data port to u_pusch (clk to clk)                   419           680     655      22        3        36.1         -47.2
smp_data port to u_ingress (clk to clk)                      160           322     322       0        0        25.8         -30.2
register to register, u_pucch to u_pucch (clk to clk)         81           148     108      19       21        32.7          -9.1
PUSCH station to station (clk to clk)                         63            75      46       1       28        22.6          -9.8
scan shift, scan_in port to chain (clk to clk)                13            30      30       0        0        31.9         -53.9
rpt_ready port to u_report (clk to clk)                       10             8       2       2        4        26.1         -11.3
smp_symbol port to u_ingress (clk to clk)                      4             8       8       0        0        26.9         -30.1
smp_occasion port to u_ingress (clk to clk)                    2             4       4       0        0        23.4         -28.1
scan shift, register to register (clk to clk)                  3             3       3       0        0        12.8         -14.7
smp_first port to u_ingress (clk to clk)                       1             2       2       0        0        24.6         -26.5
smp_last port to u_ingress (clk to clk)                        1             2       2       0        0        31.1         -29.5
register to register, u_link to u_config (clk to clk)          1             1       0       0        1        24.2           6.2
scan shift, register to register (apb_clk to apb_clk)          1             1       0       0        1        21.9           5.5
total                                                        759         1,284   1,182      44       58
=====================================================  =========  ============  ======  ======  =======  ==========  ============

The column Slack gives the median slack of the class now, the column Without the worst slack that an endpoint of the class would have without its hold buffers.

The endpoint of each class with the most hold-buffer delay is given in the table below.

=====================================================  ==================================================  ==================================================  ==========  ===============  ============  =====
Path                                                   Endpoint                                            Startpoint                                          Slack (ps)  Hold delay (ps)  Without (ps)  Holds
=====================================================  ==================================================  ==================================================  ==========  ===============  ============  =====
pusch_in_data port to u_pusch (clk to clk)             u_pusch.north_data[391]$_DFF_P_/D                   pusch_in_data[391]                                       72.16            83.75         -11.6      2
smp_data port to u_ingress (clk to clk)                u_ingress.north_beat[140]$_DFFE_PP_/D               smp_data[140]                                            41.01            62.46         -21.5      2
register to register, u_pucch to u_pucch (clk to clk)  u_pucch.g_record[1].kept[0]$_DFF_P_/D               u_pucch.ctx_epoch$_DFFE_PP_/QN                           36.11            43.51          -7.4      3
PUSCH station to station (clk to clk)                  u_pusch.lower_data[366]$_DFF_P_/D                   u_pusch.upper_data[366]$_DFF_P_/QN                       27.20            31.90          -4.7      2
scan shift, scan_in port to chain (clk to clk)         u_peak.g_table[1].g_entry[31].entry[42]$_DFF_P_/SI  scan_in[104]                                             45.28            79.17         -33.9      2
rpt_ready port to u_report (clk to clk)                u_report.count[1]$_DFF_P_/D                         rpt_ready                                                28.60            39.93         -11.3      2
smp_symbol port to u_ingress (clk to clk)              u_ingress.north_beat[163]$_DFFE_PP_/D               smp_symbol[3]                                            30.49            60.58         -30.1      2
smp_occasion port to u_ingress (clk to clk)            u_ingress.north_beat[165]$_DFFE_PP_/D               smp_occasion[1]                                          23.50            51.40         -27.9      2
scan shift, register to register (clk to clk)          u_peak.g_table[0].g_entry[47].entry[19]$_DFF_P_/SI  u_peak.g_table[1].g_entry[63].entry[30]$_DFF_P_/QN       12.79            27.50         -14.7      1
smp_first port to u_ingress (clk to clk)               u_ingress.north_beat[166]$_DFFE_PP_/D               smp_first                                                24.55            51.05         -26.5      2
smp_last port to u_ingress (clk to clk)                u_ingress.north_beat[167]$_DFFE_PP_/D               smp_last                                                 31.08            60.54         -29.5      2
register to register, u_link to u_config (clk to clk)  u_config.divisor[2]$_DFFE_PP_/D                     u_link.pending[14]$_DFF_P_/QN                            24.23            18.00           6.2      1
scan shift, register to register (apb_clk to apb_clk)  u_apb.bank_lo[29]$_DFFE_PP_/SI                      u_apb.bank_word[29]$_DFF_P_/QN                           21.86            16.38           5.5      1
=====================================================  ==================================================  ==================================================  ==========  ===============  ============  =====

The full path of the endpoint with the most hold-buffer delay of each kind of endpoint is given in final.hold_paths.rpt beside the tables.

The hold buffers are given in the table below by the stage whose database first holds them.

================  ============  ======  ======  =======
Stage             Hold buffers  Needed  Margin  Padding
================  ============  ======  ======  =======
cts                      1,023     997      23        3
5_1_global_route           258     182      21       55
5_3_eco                      3       3       0        0
total                    1,284   1,182      44       58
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
standard cells without fill                                   8,165.4
standard cells without fill and taps                          8,033.3
utilization over the rows                                       31.4%
utilization over the core outside the partitions                30.0%
cells and partitions over the core                              88.4%
================================================  ===================  =====

6 Counts of the stage logs
==========================

The counts that the stage logs print for their repair steps are given in the table below. A log counts what a step did within the stage, also to cells that a later step of the same stage took out again, so its counts can exceed those of the databases.

================  ====================================  =====
Stage             Step                                  Count
================  ====================================  =====
place             design repair buffers inserted          563
place             nets given sharper edges near blocks    173
place             setup repair buffers inserted           340
place             setup repair buffers removed          1,307
place             cones of logic rebuilt                   51
cts               clock tree buffers created            1,448
cts               design repair buffers inserted          115
cts               nets given sharper edges near blocks     17
cts               setup repair buffers inserted           304
cts               setup repair buffers removed            161
cts               hold endpoints below the margin         601
cts               hold buffers inserted                 1,034
cts               port buffers inserted                   731
5_1_global_route  design repair buffers inserted        1,632
5_1_global_route  nets given sharper edges near blocks  1,521
5_1_global_route  setup repair buffers inserted            12
5_1_global_route  setup repair buffers removed            457
5_1_global_route  cones of logic rebuilt                    9
5_1_global_route  hold endpoints below the margin         141
5_1_global_route  hold buffers inserted                   258
5_3_eco           hold endpoints below the margin           4
5_3_eco           hold buffers inserted                     3
================  ====================================  =====
