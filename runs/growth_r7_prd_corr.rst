========================================
Cell growth of prd_corr
========================================

Written by ``make growth`` (``scripts/growth_report.py``) from the level's stage databases and its routed parasitics.

1 Cells by stage
================

The cells of each saved stage are given in the table below, without taps, fill and SRAMs. A cell counts as added where its name is new in the stage and as resized where its master changed.

================  ======  =======  =========  =====  =======  =======
Stage              Cells  Buffers  Inverters  Added  Removed  Resized
================  ======  =======  =========  =====  =======  =======
place             69,259    1,216     15,592
cts               72,422    4,374     15,644  3,800      637    8,206
5_1_global_route  72,682    4,518     15,760    565      305    7,410
5_2_detail_route  72,682    4,518     15,760      0        0        0
5_3_eco           72,687    4,523     15,760      5        0        0
final             72,687    4,523     15,760      0        0        0
================  ======  =======  =========  =====  =======  =======

2 Added cells by cause
======================

The cells that each stage added and removed are given by cause in the table below, from the name that the inserting step gives its cells. The column place counts the cells of the same names in the first stage.

=============  ======  =====  ==================  ==================  =========  =======  =========  ==========
Cause           place  + cts  + 5_1_global_route  + 5_2_detail_route  + 5_3_eco  + final  - removed  Net growth
=============  ======  =====  ==================  ==================  =========  =======  =========  ==========
hold repair         2  1,829                  39                   0          5        0          0      +1,873
setup repair    2,680    718                 526                   0          0        0        545        +699
clock tree          0    543                   0                   0          0        0          0        +543
port buffers        0    524                   0                   0          0        0          0        +524
rebuilt logic     694    175                   0                   0          0        0        154         +21
design repair       4     11                   0                   0          0        0          2          +9
scan               20      0                   0                   0          0        0          7          -7
synthesis      65,811      0                   0                   0          0        0        234        -234
total          69,259  3,800                 565                   0          5        0        942      +3,428
=============  ======  =====  ==================  ==================  =========  =======  =========  ==========

3 Repeaters by net group
========================

Every buffer and inverter of final that was added after place is given in the table below by cause and by the group of the net it repeats. The group comes from the first driver behind the repeater that is no buffer or inverter and from the pins ahead of it.

==================  =============  ===========  =============  ==============  ===========  ====  =====  ======  ======  ==========
Cause               sample inputs  bank inputs  configuration  metric outputs  SRAM inputs  scan  clock   other   Total  Area (um2)
==================  =============  ===========  =============  ==============  ===========  ====  =====  ======  ======  ==========
hold repair                    89           22            510               0        1,239    11      0       2   1,873       159.2
setup repair                    0            0              0               0            2   122      0     971   1,095        87.5
clock tree                      0            0              0               0            0     0    543       0     543        83.3
port buffers                   49           72            365              35            0     1      0       2     524        38.2
rebuilt logic                   0            0              0               0            0     0      0      16      16         0.8
design repair                   0            0              0               0            0     7      0       4      11         1.0
in the place stage              0            1              1              34        1,010   385      0  14,790  16,221       835.3
==================  =============  ===========  =============  ==============  ===========  ====  =====  ======  ======  ==========

4 Hold buffers by path
======================

Each hold endpoint is the timing check that a hold buffer's loads reach. Its slack without the buffers is its slack less the delay of the hold buffers on its worst path. A buffer is needed where an endpoint that it serves would miss without it, serves the margin of 3 ps where the worst would land between 0 and the margin, and is padding where even that margin is met. Slacks are those of the worst corner, on the traced stage's parasitics.

==================================  =========  ============  ======  ======  =======  ==========  ============
Path                                Endpoints  Hold buffers  Needed  Margin  Padding  Slack (ps)  Without (ps)
==================================  =========  ============  ======  ======  =======  ==========  ============
register to fakeram_256x128 inputs        639           714     714       0        0        23.4         -34.3
cfg_* to registers                        366           511     511       0        0        16.2         -30.6
register to fakeram_256x64 inputs         366           379     379       0        0        24.4         -35.4
several classes                             0           146     138       8        0           -             -
smp_* to registers                         46            89      89       0        0        14.3         -24.8
bank_* to registers                        15            24      24       0        0        14.8         -29.7
scan_in to the chain heads                  8            11      10       1        0        16.1         -21.5
rst_n to registers                          1             1       1       0        0        20.5         -14.3
register to register, u_metric             73             0       0       0        0       106.7          48.8
register to register, u_ingest             24             0       0       0        0        84.4          46.0
register to register, u_bank               13             0       0       0        0        78.6          46.2
register to register, u_combiner            9             0       0       0        0        85.1          56.7
total                                   1,560         1,875   1,866       9        0
==================================  =========  ============  ======  ======  =======  ==========  ============

The column Slack gives the median slack of the class now, the column Without the worst slack that an endpoint of the class would have without its hold buffers.

A buffer that serves endpoints of several classes is given in the table below by the class of the endpoint that would have the least slack without it.

==================================  ============  ======  ======  =======
Worst endpoint's path               Hold buffers  Needed  Margin  Padding
==================================  ============  ======  ======  =======
register to fakeram_256x128 inputs            80      72       8        0
register to fakeram_256x64 inputs             66      66       0        0
==================================  ============  ======  ======  =======

The endpoint of each class with the most hold-buffer delay is given in the table below.

==================================  ========================================================  ==================================================  ==========  ===============  ============  =====
Path                                Endpoint                                                  Startpoint                                          Slack (ps)  Hold delay (ps)  Without (ps)  Holds
==================================  ========================================================  ==================================================  ==========  ===============  ============  =====
register to fakeram_256x128 inputs  g_combine[1].u_previous_low.u_macro/wd_in[51]             g_combine[1].u_combiner.assembly[51]$_DFFE_PP_/QN        36.49            63.31         -26.8      2
cfg_* to registers                  cfg_pucch_en_q[3]$_DFF_P_/D                               cfg_pucch_en[3]                                          18.86            49.43         -30.6      2
register to fakeram_256x64 inputs   g_stream[0].g_buffer[0].u_symbol_buffer.u_macro/wd_in[9]  u_ingest.ram_wdata[9]$_DFFE_PP_/QN                       38.51            71.06         -32.6      2
smp_* to registers                  smp_data_q[17]$_DFF_P_/D                                  smp_data[17]                                             20.37            42.72         -22.3      2
bank_* to registers                 bank_wdata_q[3]$_DFF_P_/D                                 bank_wdata[3]                                            18.80            48.51         -29.7      2
scan_in to the chain heads          g_combine[1].u_combiner.assembly[28]$_DFFE_PP_/SI         scan_in[12]                                              44.65            46.02          -1.4      2
rst_n to registers                  rst_n_q$_DFF_P_/D                                         rst_n                                                    20.48            34.77         -14.3      1
register to register, u_metric      u_metric.total[7]$_DFFE_PP_/D                             u_metric.total[7]$_DFFE_PP_/QN                           97.47            37.13          60.3      3
register to register, u_ingest      u_ingest.ram_wdata[217]$_DFFE_PP_/D                       u_ingest.ram_wdata[217]$_DFFE_PP_/QN                     86.18            34.23          52.0      3
register to register, u_bank        u_bank.ram_wdata[1]$_DFFE_PP_/D                           u_bank.ram_wdata[1]$_DFFE_PP_/QN                         81.54            31.46          50.1      3
register to register, u_combiner    g_combine[1].u_combiner.assembly[229]$_DFFE_PP_/D         g_combine[1].u_combiner.assembly[229]$_DFFE_PP_/QN       84.86            28.15          56.7      2
==================================  ========================================================  ==================================================  ==========  ===============  ============  =====

The full path of the endpoint with the most hold-buffer delay of each kind of endpoint is given in final.hold_paths.rpt beside the tables.

The hold buffers are given in the table below by the stage whose database first holds them.

================  ============  ======  ======  =======
Stage             Hold buffers  Needed  Margin  Padding
================  ============  ======  ======  =======
place                        2       2       0        0
cts                      1,829   1,821       8        0
5_1_global_route            39      38       1        0
5_3_eco                      5       5       0        0
total                    1,875   1,866       9        0
================  ============  ======  ======  =======

5 Partition utilization
=======================

The partition's utilization is its standard-cell area over the area that is left to it, which is given in the table below. Taps count as cells and fill does not. The rows are the placeable area, because they stop at the SRAMs' halos and at the core's edges.

===========================================  ===================  =====
Item                                         Area (um2) or share  Count
===========================================  ===================  =====
core area                                               34,502.1
SRAMs within the core                                   10,524.5     10
core outside the SRAMs                                  23,977.6
rows (placeable area of the partition)                  22,881.3   2468
rows under hard placement blockages                          0.0     10
rows under SRAMs                                             0.0
standard cells without fill                             10,814.4
standard cells without fill and taps                    10,635.1
utilization over the rows                                  47.3%
utilization over the core outside the SRAMs                45.1%
cells and SRAMs over the core                              61.4%
===========================================  ===================  =====

6 Counts of the stage logs
==========================

The counts that the stage logs print for their repair steps are given in the table below. A log counts what a step did within the stage, also to cells that a later step of the same stage took out again, so its counts can exceed those of the databases.

================  ===============================  =====
Stage             Step                             Count
================  ===============================  =====
place             design repair buffers inserted      14
place             setup repair buffers inserted      650
place             setup repair buffers removed     1,117
place             cones of logic rebuilt             387
place             hold endpoints below the margin      2
place             hold buffers inserted                2
cts               clock tree buffers created         533
cts               design repair buffers inserted      22
cts               setup repair buffers inserted      898
cts               setup repair buffers removed       570
cts               cones of logic rebuilt             114
cts               hold endpoints below the margin  1,470
cts               hold buffers inserted            1,829
cts               port buffers inserted              524
5_1_global_route  setup repair buffers inserted      581
5_1_global_route  setup repair buffers removed       360
5_1_global_route  hold endpoints below the margin     23
5_1_global_route  hold buffers inserted               39
5_3_eco           hold endpoints below the margin      4
5_3_eco           hold buffers inserted                5
================  ===============================  =====
