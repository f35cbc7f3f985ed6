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
cts               75,398    7,326     15,621  6,518      379    6,282
5_1_global_route  76,568    8,475     15,629  1,649      479    6,498
5_2_detail_route  76,568    8,475     15,629      0        0        0
5_3_eco           76,568    8,475     15,629      0        0        0
final             76,568    8,475     15,629      0        0        0
================  ======  =======  =========  =====  =======  =======

2 Added cells by cause
======================

The cells that each stage added and removed are given by cause in the table below, from the name that the inserting step gives its cells. The column place counts the cells of the same names in the first stage.

=============  ======  =====  ==================  ==================  =========  =======  =========  ==========
Cause           place  + cts  + 5_1_global_route  + 5_2_detail_route  + 5_3_eco  + final  - removed  Net growth
=============  ======  =====  ==================  ==================  =========  =======  =========  ==========
hold repair         2  4,968               1,094                   0          0        0          0      +6,062
setup repair    2,680    483                 254                   0          0        0        472        +265
clock tree          0    543                   0                   0          0        0          0        +543
port buffers        0    524                   0                   0          0        0          0        +524
rebuilt logic     694      0                 301                   0          0        0         68        +233
design repair       4      0                   0                   0          0        0          2          -2
synthesis      65,811      0                   0                   0          0        0        316        -316
total          69,259  6,518               1,649                   0          0        0        858      +7,309
=============  ======  =====  ==================  ==================  =========  =======  =========  ==========

3 Repeaters by net group
========================

Every buffer and inverter of final that was added after place is given in the table below by cause and by the group of the net it repeats. The group comes from the first driver behind the repeater that is no buffer or inverter and from the pins ahead of it.

==================  =============  ===========  =============  ==============  ===========  =====  =====  ======  ======  ==========
Cause               sample inputs  bank inputs  configuration  metric outputs  SRAM inputs   scan  clock   other   Total  Area (um2)
==================  =============  ===========  =============  ==============  ===========  =====  =====  ======  ======  ==========
hold repair                   188          230          1,107               0        3,137  1,327      0      73   6,062       535.7
setup repair                    0            0              0               0            0     18      0     636     654        48.8
clock tree                      0            0              0               0            0      0    543       0     543        83.3
port buffers                   49           72            365              35            0      1      0       2     524        40.6
rebuilt logic                   0            0              0               0            0      0      0      31      31         1.5
in the place stage              0            1              1              34        1,010    399      0  14,845  16,290       852.4
==================  =============  ===========  =============  ==============  ===========  =====  =====  ======  ======  ==========

4 Hold buffers by path
======================

Each hold endpoint is the timing check that a hold buffer's loads reach. Its slack without the buffers is its slack less the delay of the hold buffers on its worst path. A buffer is needed where an endpoint that it serves would miss without it, serves the margin of 6 ps where the worst would land between 0 and the margin, and is padding where even that margin is met. Slacks are those of the worst corner, on the traced stage's parasitics.

=====================================  =========  ============  ======  ======  =======  ==========  ============
Path                                   Endpoints  Hold buffers  Needed  Margin  Padding  Slack (ps)  Without (ps)
=====================================  =========  ============  ======  ======  =======  ==========  ============
several classes                                0         1,875   1,856      17        2           -             -
scan shift, register to register           1,047         1,275     204     415      656        23.5         -11.4
cfg_* to registers                           366         1,108   1,108       0        0        21.1         -44.3
register to fakeram_256x128 inputs           657           905     905       0        0        22.9         -34.2
register to fakeram_256x64 inputs            370           363     361       2        0        24.9         -37.4
bank_* to registers                           73           234     234       0        0        29.1         -43.6
smp_* to registers                            49           190     190       0        0        32.9         -23.5
scan_in to the chain heads                    20            52      51       1        0        24.8         -23.2
register to register, u_ingest               368            26       0       0       26        93.2           7.1
register to register, u_metric               224            24       0       0       24        97.2           8.9
register to register, u_combiner             276             4       0       0        4        88.8          17.0
register to register, u_fanout                 5             4       0       1        3        25.4           4.0
rst_n to registers                             1             3       3       0        0        20.6         -14.0
met_* to registers                             1             1       0       0        1        27.0          16.3
register to register, u_bank                  35             0       0       0        0        84.1          40.8
register to register, u_symbol_buffer          3             0       0       0        0        87.0          38.3
register to register, u_sequence_bank          1             0       0       0        0        92.0          64.4
total                                      3,496         6,064   4,912     436      716
=====================================  =========  ============  ======  ======  =======  ==========  ============

The column Slack gives the median slack of the class now, the column Without the worst slack that an endpoint of the class would have without its hold buffers.

A buffer that serves endpoints of several classes is given in the table below by the class of the endpoint that would have the least slack without it.

==================================  ============  ======  ======  =======
Worst endpoint's path               Hold buffers  Needed  Margin  Padding
==================================  ============  ======  ======  =======
register to fakeram_256x128 inputs           981     965      14        2
register to fakeram_256x64 inputs            888     886       2        0
scan shift, register to register               6       5       1        0
==================================  ============  ======  ======  =======

The endpoint of each class with the most hold-buffer delay is given in the table below.

=====================================  =============================================================  =================================================  ==========  ===============  ============  =====
Path                                   Endpoint                                                       Startpoint                                         Slack (ps)  Hold delay (ps)  Without (ps)  Holds
=====================================  =============================================================  =================================================  ==========  ===============  ============  =====
scan shift, register to register       g_lane[2].u_lane1.im_im[2]$_DFF_P_/SI                          u_metric.met_data[18]$_DFFE_PP_/QN                      31.55            40.54          -9.0      3
cfg_* to registers                     cfg_enable_q$_DFF_P_/D                                         cfg_enable                                              33.20            52.81         -19.6      4
register to fakeram_256x128 inputs     g_combine[0].u_previous_high.u_macro/addr_in[4]                g_combine[0].u_combiner.ram_addr[4]$_DFFE_PP_/QN        35.76            69.14         -33.4      3
register to fakeram_256x64 inputs      g_stream[1].g_buffer[1].u_symbol_buffer.u_macro/wd_in[52]      u_ingest.ram_wdata[244]$_DFFE_PP_/QN                    47.52            82.33         -34.8      5
bank_* to registers                    bank_wdata_q[3]$_DFF_P_/D                                      bank_wdata[3]                                           27.06            57.95         -43.6      5
smp_* to registers                     smp_data_q[39]$_DFF_P_/D                                       smp_data[39]                                            33.33            52.67         -19.3      4
scan_in to the chain heads             g_lane[2].u_lane1.re_im[0]$_DFF_P_/SI                          scan_in[11]                                             31.51            54.69         -23.2      5
register to register, u_ingest         u_ingest.ram_wdata[45]$_DFFE_PP_/D                             u_ingest.ram_wdata[45]$_DFFE_PP_/QN                    101.72            56.25          45.5      4
register to register, u_metric         u_metric.total[115]$_DFFE_PP_/D                                u_metric.total[115]$_DFFE_PP_/QN                        96.65            44.26          52.4      4
register to register, u_combiner       g_combine[1].u_combiner.assembly[53]$_DFFE_PP_/D               g_combine[1].u_combiner.assembly[53]$_DFFE_PP_/QN      109.63            52.06          57.6      5
register to register, u_fanout         u_fanout.buffer_line[3]$_DFF_P_/D                              u_fanout.buffer_line[2]$_DFF_P_/QN                      25.42            21.44           4.0      2
rst_n to registers                     rst_n_q$_DFF_P_/D                                              rst_n                                                   20.62            34.65         -14.0      3
met_* to registers                     u_metric.stage_count[0]$_DFF_P_/D                              met_ready                                               27.03            10.69          16.3      1
register to register, u_bank           u_bank.ram_wdata[13]$_DFFE_PP_/D                               u_bank.ram_wdata[13]$_DFFE_PP_/QN                       93.69            48.14          45.5      4
register to register, u_symbol_buffer  g_stream[0].g_buffer[0].u_symbol_buffer.read_issued$_DFF_P_/D  u_ingest.ram_ce[0]$_DFF_P_/QN                           82.60            44.25          38.3      3
register to register, u_sequence_bank  u_sequence_bank.read_issued$_DFF_P_/D                          u_bank.ram_ce$_DFF_P_/QN                                92.03            27.62          64.4      2
=====================================  =============================================================  =================================================  ==========  ===============  ============  =====

The full path of the endpoint with the most hold-buffer delay of each kind of endpoint is given in final.hold_paths.rpt beside the tables.

The hold buffers are given in the table below by the stage whose database first holds them.

================  ============  ======  ======  =======
Stage             Hold buffers  Needed  Margin  Padding
================  ============  ======  ======  =======
place                        2       2       0        0
cts                      4,968   4,444     296      228
5_1_global_route         1,094     466     140      488
total                    6,064   4,912     436      716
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
standard cells without fill                             11,172.6
standard cells without fill and taps                    10,993.3
utilization over the rows                                  48.8%
utilization over the core outside the SRAMs                46.6%
cells and SRAMs over the core                              62.4%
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
cts               setup repair buffers inserted      507
cts               setup repair buffers removed       403
cts               hold endpoints below the margin  1,877
cts               hold buffers inserted            4,968
cts               port buffers inserted              524
5_1_global_route  setup repair buffers inserted      260
5_1_global_route  setup repair buffers removed       181
5_1_global_route  cones of logic rebuilt             216
5_1_global_route  hold endpoints below the margin     36
5_1_global_route  hold buffers inserted            1,094
================  ===============================  =====
