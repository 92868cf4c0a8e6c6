.. ----------------------------------------------------------------------------
.. r11_parasitic_correlation.rst
.. Estimated against extracted wire parasitics on r11
.. ----------------------------------------------------------------------------

=================================================
r11 Estimated against extracted wire parasitics
=================================================

Sign-off of r11 found slew and load misses on nets whose extracted wire load
is about four times what repair_design estimated. The worst is the xnor2_1
``_221724_``, whose net ``_006437_`` carries 229 fF of extracted wire at slow
and an edge of 2.97 ns against the 2.51 ns limit, where a trial session's
placement estimate gave 0.75 ns. This record compares the flow's two wire estimates
with the extraction on every signal net of r11's finished database, to find
where the gap comes from.

scripts/parasitic_correlation.tcl of commit 9e20eef ran once on r11's
6_final.odb and its nominal extraction 5_4_eco_final_typ.spef, on one thread
in about 3.5 minutes, from the repository root::

   CORRELATION_ODB=.../6_final.odb CORRELATION_SPEF=.../5_4_eco_final_typ.spef \
   CORRELATION_OUT=<scratch> CORRELATION_WATCH='<17 driver pins>' \
   openroad -no_splash -threads 1 -exit scripts/parasitic_correlation.tcl

CORRELATION_WATCH held the drivers of the 17 nets with a slew or load miss
in sign-off's func slow reports. Every table below from section "Ratios by
bucket" to "Worst nets" is the script's output (correlation.rst in its
output folder), pasted unchanged; the figure is drawn from its
worst_nets.tsv by scripts/net_picture.py of the same commit.

Estimates and extraction
========================

- The placement estimate is ``estimate_parasitics -placement`` after
  setRC.tcl, as every stage of the flow loads it, so signal wires get
  0.173 fF/um and 2.07 ohm/um along a Steiner tree. The script writes it as
  SPEF and reads it back, so that every net has its RC network.
- r11's results hold no global-route database: 5_1_grt.odb is not among
  them, and 6_final.odb keeps only the detailed wires. So ``global_route``
  ran again on the final netlist, with the flow's layers and capacity
  adjustments (flow/lib/setup.tcl and flow/lib/route.tcl) and 30 congestion
  iterations, followed by ``estimate_parasitics -global_routing``, which
  takes setRC.tcl's value for each layer. 15 nets kept a pin without a
  global route (EST-0026) and are left out of the ratios.
- The extraction is the nominal SPEF of the ECO stage, identical below its
  header to sign-off's typ_1p20V_25C.spef. At slow, the flow and sign-off
  scale its capacitance by 1.12, so every ratio below is 12% higher at the
  slow corner, where the misses are.
- C is a net's wire capacitance, ground and coupling, without pin
  capacitance. R is the sum of the net's resistors. The 85,020 signal nets
  are compared; the 1,875 clock nets are left out.

Each net is classed by the box of its pins against every SRAM body. The
SRAMs block Metal2 to Metal4, and the only signal layer that passes over
them is Metal5, which runs east-west. A net that must get from south to
north of an SRAM therefore leaves the SRAM's column, either through the
20 um gap to its neighbour in the same row or round the end of the row. A
net takes the worst class that any SRAM gives it.

==========  ==================================================================
Class       Rule
==========  ==================================================================
clear       the pin box meets no SRAM
spans       the pin box meets an SRAM, but no SRAM has pins on two opposite
            sides
over        pins west and east of an SRAM whose y range holds the whole pin
            box, so the route can cross on Metal5
straddles   pins south and north of an SRAM, with some pin beyond its ends, so
            a route can pass it inside the pin box
round       pins south and north of an SRAM whose x range holds the whole pin
            box, so the route leaves the box; the least detour, twice the
            distance to the SRAM's nearer end, is given as "round +N" (um)
==========  ==================================================================

Ratios by bucket
================

The ratios are extracted over estimated, as the median with the 10th to 90th
percentile in parentheses. The routed length is the centre-line length of
the detailed wires, the estimated length the placement estimate's C over
0.173 fF/um. Buckets are by half-perimeter of the pins (HPWL).

==============  =====  ================  ================  ================  ================  =========================  ===============
Bucket          Nets   C / placement     C / global route  R / placement     R / global route  Routed / estimated length  Extracted fF/um
==============  =====  ================  ================  ================  ================  =========================  ===============
< 50 um         70915  0.91 (0.63-1.30)  0.65 (0.29-1.13)  3.35 (1.74-6.43)  1.52 (0.87-2.44)  1.00 (0.84-1.20)           0.155
50-200 um       10853  0.96 (0.77-1.17)  0.87 (0.70-1.08)  1.35 (0.78-2.12)  1.24 (0.79-1.74)  1.02 (0.99-1.09)           0.162
200-500 um      2311   1.00 (0.76-1.79)  1.01 (0.78-1.81)  0.70 (0.45-1.13)  1.06 (0.62-1.44)  1.02 (1.00-1.74)           0.166
500-1000 um     838    1.08 (0.78-1.68)  1.21 (0.87-1.87)  0.50 (0.35-0.72)  0.93 (0.67-1.20)  1.02 (1.00-1.74)           0.168
> 1000 um       88     0.90 (0.77-1.18)  1.10 (0.83-1.67)  0.35 (0.28-0.49)  0.82 (0.63-1.00)  1.01 (1.00-1.25)           0.152
SRAM clear      81016  0.93 (0.64-1.28)  0.70 (0.30-1.14)  3.13 (1.32-6.10)  1.47 (0.89-2.37)  1.01 (0.86-1.18)           0.157
SRAM spans      3279   0.86 (0.64-1.14)  0.80 (0.53-1.19)  0.82 (0.48-1.35)  0.72 (0.40-1.15)  1.00 (0.98-1.04)           0.149
SRAM over       15     1.14 (0.89-1.58)  1.59 (0.92-2.02)  0.36 (0.32-0.46)  0.79 (0.41-0.88)  1.15 (1.06-1.38)           0.175
SRAM straddles  263    1.15 (0.86-1.82)  1.16 (0.86-1.57)  0.54 (0.33-0.81)  0.91 (0.62-1.19)  1.16 (1.00-1.75)           0.168
SRAM round      432    2.03 (1.22-3.39)  1.25 (0.97-1.69)  0.79 (0.46-1.25)  0.93 (0.65-1.18)  1.92 (1.21-3.10)           0.180
all nets        85005  0.93 (0.65-1.29)  0.71 (0.31-1.16)  3.06 (1.11-5.98)  1.44 (0.84-2.35)  1.01 (0.86-1.19)           0.157
==============  =====  ================  ================  ================  ================  =========================  ===============

Within each length bucket, the classes split as follows.

======================  =====  ================  ================  ================  ================  =========================  ===============
Bucket                  Nets   C / placement     C / global route  R / placement     R / global route  Routed / estimated length  Extracted fF/um
======================  =====  ================  ================  ================  ================  =========================  ===============
clear, < 50 um          68834  0.92 (0.63-1.31)  0.65 (0.28-1.14)  3.41 (1.90-6.50)  1.54 (0.91-2.46)  1.00 (0.84-1.20)           0.156
clear, 50-200 um        10272  0.97 (0.77-1.17)  0.87 (0.70-1.08)  1.38 (0.83-2.14)  1.25 (0.83-1.75)  1.02 (0.99-1.09)           0.162
clear, 200-500 um       1627   0.96 (0.74-1.25)  0.97 (0.76-1.90)  0.69 (0.45-1.10)  1.10 (0.64-1.49)  1.01 (1.00-1.06)           0.163
clear, 500-1000 um      268    0.97 (0.70-1.25)  1.25 (0.82-2.16)  0.46 (0.33-0.67)  0.96 (0.70-1.25)  1.01 (1.00-1.05)           0.164
clear, > 1000 um        15     0.88 (0.74-0.98)  1.29 (0.87-1.68)  0.38 (0.28-0.49)  0.82 (0.54-1.00)  1.00 (1.00-1.02)           0.151
spans, < 50 um          2081   0.80 (0.62-1.04)  0.72 (0.49-1.01)  0.89 (0.66-1.44)  0.66 (0.38-0.96)  1.00 (0.98-1.02)           0.139
spans, 50-200 um        581    0.94 (0.70-1.18)  0.88 (0.66-1.12)  0.72 (0.48-1.24)  0.75 (0.48-1.40)  1.00 (0.99-1.06)           0.160
spans, 200-500 um       355    0.99 (0.76-1.27)  1.00 (0.78-1.58)  0.59 (0.41-0.93)  0.96 (0.62-1.34)  1.01 (1.00-1.12)           0.166
spans, 500-1000 um      241    0.99 (0.75-1.25)  1.24 (0.88-1.85)  0.44 (0.35-0.68)  0.96 (0.63-1.18)  1.01 (1.00-1.06)           0.166
spans, > 1000 um        21     0.89 (0.72-1.13)  1.31 (0.95-1.81)  0.36 (0.30-0.51)  0.80 (0.71-0.97)  1.00 (1.00-1.04)           0.154
over, 500-1000 um       9      1.39 (0.97-1.58)  1.35 (0.96-2.02)  0.36 (0.33-0.44)  0.75 (0.41-0.85)  1.15 (1.13-1.38)           0.181
over, > 1000 um         6      1.10 (0.89-1.22)  1.67 (1.05-1.71)  0.38 (0.32-0.46)  0.80 (0.46-0.96)  1.19 (1.06-1.27)           0.171
straddles, 200-500 um   48     1.11 (0.90-1.82)  1.12 (0.85-1.42)  0.63 (0.43-0.98)  0.90 (0.55-1.23)  1.03 (1.00-2.06)           0.174
straddles, 500-1000 um  170    1.19 (0.93-1.93)  1.20 (0.90-1.63)  0.58 (0.37-0.81)  0.94 (0.69-1.19)  1.27 (1.00-1.76)           0.173
straddles, > 1000 um    45     0.91 (0.77-1.23)  1.00 (0.79-1.36)  0.34 (0.29-0.48)  0.84 (0.63-1.00)  1.01 (1.00-1.28)           0.152
round, 200-500 um       281    2.37 (1.42-3.54)  1.33 (0.98-1.74)  0.95 (0.62-1.33)  0.97 (0.60-1.21)  2.30 (1.36-3.39)           0.184
round, 500-1000 um      150    1.54 (1.14-2.17)  1.18 (0.95-1.45)  0.56 (0.38-0.79)  0.88 (0.70-1.05)  1.60 (1.11-2.05)           0.172
round, > 1000 um        1      1.20 (1.20-1.20)  1.20 (1.20-1.20)  0.37 (0.37-0.37)  0.84 (0.84-0.84)  1.29 (1.29-1.29)           0.161
======================  =====  ================  ================  ================  ================  =========================  ===============

Of the 510 nets with more than 150 fF of extracted wire, 394 cross an SRAM
row from south to north, and so do all 93 whose extracted C exceeds twice
the placement estimate by more than 50 fF. The last two columns count the
nets that a maximum wire length on the pin box would reach.

=========  =====  =====================  ========================  ================  ================
SRAM       Nets   Extracted over 150 fF  Over 2x estimate + 50 fF  HPWL over 250 um  HPWL over 500 um
=========  =====  =====================  ========================  ================  ================
clear      81024  46                     0                         1310              283
spans      3281   56                     0                         518               262
over       15     14                     0                         15                15
straddles  263    136                    5                         261               215
round      437    258                    88                        397               151
all        85020  510                    93                        2501              926
=========  =====  =====================  ========================  ================  ================

The gaps between neighbouring SRAMs of a row are used. The table counts the
nets whose wires run through a gap from one side of the row to the other.

===================================================  ==========  ===========
SRAM gap                                             Width (um)  Nets across
===================================================  ==========  ===========
g_bank[0] / g_bank[1]                                20.16       29
g_bank[2] / g_bank[3]                                20.16       35
g_table[1] / u_formatter.u_fifo                      20.16       1
u_chainer.u_label_row / g_table[0]                   20.16       0
u_filter.g_row_buffer[0] / u_filter.g_row_buffer[1]  19.68       28
u_filter.g_row_buffer[2] / u_filter.g_row_buffer[3]  19.68       26
u_localizer.m0 / u_chainer.u_label_row               20.00       0
u_localizer.m1 / g_table[1]                          20.00       1
===================================================  ==========  ===========

Layer RC
========

The extracted C and R of the 29,154 nets with at least 20 um of wire were
fitted by least squares to each net's routed length on each layer, its via
count and, for C, its pin count. The single-layer columns give the median
C and R per um of the nets that run at least 80% of their length on one
layer, vias included. C is in fF/um and R in ohm/um.

===========  =======  =====  ==============  =======  =====  ==============  =================  ============
Layer        setRC C  Fit C  Single-layer C  setRC R  Fit R  Single-layer R  Single-layer nets  Routed share
===========  =======  =====  ==============  =======  =====  ==============  =================  ============
Metal2       0.169    0.132  0.14            2.54     0.44   2.45            468                25%
Metal3       0.183    0.164  0.172           1.54     0.44   2.03            2404               39%
Metal4       0.166    0.157  0.148           0.63     0.43   1.81            692                19%
Metal5       0.086    0.174  0.177           0.68     0.44   1.2             622                17%
signal wire  0.173    -      -               2.07     -      -               -                  -
===========  =======  =====  ==============  =======  =====  ==============  =================  ============

Fit of 29154 nets: 0.303 fF and 20.08 ohm a via, -0.529 fF a pin.

The capacitance is calibrated where it matters to the placement estimate.
The signal wire value of 0.173 fF/um sits 10% above the extracted median of
0.157 fF/um over all nets, and 4% below the 0.180 fF/um of the round class.
Per layer, setRC.tcl gives Metal5 half its extracted capacitance (0.086
against 0.174) and Metal2 28% more (0.169 against 0.132), which only the
global-route estimate uses. The resistance is not calibrated. setRC.tcl's
layer values are 1.4 to 5.8 times the fitted 0.44 ohm/um, while its vias
have 2 ohm against the 20 ohm that the extraction uses. That is why the
placement estimate reads short nets, which are mostly vias, at a third of
their resistance, and nets beyond 500 um at two to three times theirs.

Worst nets
==========

The hundred nets whose extracted C exceeds the placement estimate most are
distributed by unit and class as below. A unit is taken from the nearest
hierarchical cell or net name, since the flattened netlist names most cells
by number; "-" marks a net with no such name within eight steps.

===========  =========  ====
Unit         SRAM       Nets
===========  =========  ====
u_splitter   round      49
u_localizer  round      12
-            round      10
u_chainer    straddles  8
u_merger     round      5
u_merger     straddles  4
g_bank       round      3
g_bank       straddles  3
u_filter     round      2
-            straddles  1
u_chainer    round      1
u_filter     straddles  1
u_splitter   straddles  1
===========  =========  ====

The 17 nets with a slew or load miss at func slow in sign-off are all in the
round or straddles class. C is in fF and the HPWL and routed length in um.

==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====
Net                                 Driver            Unit         HPWL  Routed  SRAM        Placement C  Global C  Extracted C  Ratio
==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====
_006437_                            sg13g2_xnor2_1    -            296   1020    round +99   51.2         149.6     204.6        4.0
_007557_                            sg13g2_xor2_1     u_merger     312   1026    round +155  54.0         113.6     196.4        3.6
_007294_                            sg13g2_xnor2_1    u_merger     298   1030    round +84   51.6         110.3     176.5        3.4
_048537_                            sg13g2_inv_1      u_localizer  842   1607    round +219  146.6        207.8     312.3        2.1
u_chainer.edgel_word\[2\]           sg13g2_sdfrbpq_1  u_chainer    667   1492    straddles   124.4        205.9     294.5        2.4
_048477_                            sg13g2_inv_1      u_localizer  828   1718    round +93   143.5        222.9     298.1        2.1
u_chainer.edgel_word\[5\]           sg13g2_sdfrbpq_1  u_chainer    691   1423    straddles   126.7        166.7     285.6        2.3
u_chainer.edgel_word\[8\]           sg13g2_sdfrbpq_1  u_chainer    702   1342    straddles   132.6        150.3     284.3        2.1
u_chainer.link_pending_addr\[6\]    sg13g2_sdfrbpq_1  u_chainer    804   1444    straddles   143.8        154.4     281.4        2.0
u_merger.test_n\[9\]                sg13g2_sdfrbpq_1  u_merger     679   1499    straddles   164.6        177.9     277.7        1.7
_111396_                            sg13g2_inv_1      u_localizer  919   1560    round +223  159.1        230.6     283.3        1.8
u_localizer.held_centre\[0\]\[41\]  sg13g2_sdfrbpq_1  u_localizer  855   1469    round +304  148.0        195.3     282.2        1.9
_048492_                            sg13g2_inv_1      u_localizer  840   1615    round +118  146.4        208.6     275.6        1.9
u_chainer.link_pending_addr\[4\]    sg13g2_sdfrbpq_1  u_chainer    749   1224    straddles   133.6        139.1     264.1        2.0
_121025_                            sg13g2_inv_1      u_localizer  873   1645    round +21   151.2        214.2     269.9        1.8
u_filter.beat_6\[15\]               sg13g2_sdfrbpq_1  u_filter     704   1405    straddles   121.8        167.3     273.2        2.2
net29818                            sg13g2_buf_1      u_localizer  575   1228    round +183  99.5         152.8     269.9        2.7
==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====

The 20 nets whose extracted C exceeds the placement estimate most:

==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====
Net                                 Driver            Unit         HPWL  Routed  SRAM        Placement C  Global C  Extracted C  Ratio
==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====
net24600                            sg13g2_buf_2      u_splitter   537   1362    round +266  93.0         200.5     278.9        3.0
net26520                            sg13g2_buf_2      u_splitter   347   1084    round +201  60.1         120.1     238.4        4.0
_097618_                            sg13g2_a21oi_2    u_splitter   286   1038    round +134  49.9         177.3     223.1        4.5
_130695_                            sg13g2_nand2_2    u_merger     441   1200    straddles   76.3         178.4     247.8        3.2
net27435                            sg13g2_buf_4      u_splitter   798   1891    round +248  146.2        236.0     317.6        2.2
net25122                            sg13g2_buf_8      -            431   1080    round +221  74.5         121.1     245.9        3.3
net27433                            sg13g2_buf_4      u_splitter   850   1809    round +254  153.6        239.6     324.9        2.1
net29818                            sg13g2_buf_1      u_localizer  575   1228    round +183  99.5         152.8     269.9        2.7
u_chainer.edgel_word\[2\]           sg13g2_sdfrbpq_1  u_chainer    667   1492    straddles   124.4        205.9     294.5        2.4
net27618                            sg13g2_buf_4      u_localizer  779   1492    round +173  134.8        192.0     303.3        2.3
net27620                            sg13g2_buf_4      u_localizer  701   1338    round +198  121.3        172.4     289.1        2.4
_048537_                            sg13g2_inv_1      u_localizer  842   1607    round +219  146.6        207.8     312.3        2.1
net28764                            sg13g2_buf_2      u_splitter   475   1388    round +108  82.3         -         247.0        3.0
net27623                            sg13g2_buf_4      u_localizer  756   1480    round +278  130.9        222.7     293.6        2.2
_007324_                            sg13g2_and2_1     -            327   1057    straddles   56.6         154.2     217.9        3.9
net30192                            sg13g2_buf_1      u_chainer    377   1277    round +299  65.4         192.5     224.8        3.4
u_splitter.threshold_partial\[26\]  sg13g2_sdfrbpq_1  u_splitter   273   1155    round +114  47.2         134.5     206.5        4.4
u_chainer.edgel_word\[5\]           sg13g2_sdfrbpq_1  u_chainer    691   1423    straddles   126.7        166.7     285.6        2.3
net25792                            sg13g2_buf_2      u_splitter   343   1182    round +160  59.3         156.2     217.7        3.7
net26620                            sg13g2_buf_4      u_splitter   303   1155    round +309  52.4         142.6     210.2        4.0
==================================  ================  ===========  ====  ======  ==========  ===========  ========  ===========  =====

.. figure:: r11_parasitic_correlation.png
   :width: 100%

   The 20 nets of the last table over the SRAMs (grey), with their pins
   (black) and wires on Metal2 (blue), Metal3 (green), Metal4 (orange) and
   Metal5 (red). Run r11, drawn by scripts/net_picture.py.

Where they run
==============

Most of them have pins on both sides of an island row. In the splitter
island (B0 to B3, east), the u_splitter nets join cells in the 100 um
channel or south of the island to cells north of it, and go round its west
end at x of about 1,580 um or its east end at about 2,480 um. net24600, the worst, joins a register south of
B2 to a buffer north of B0 at x of about 1,900 um, so it crosses both rows
of the island and is routed 1,362 um for an HPWL of 537 um. In the filter
island (P0 to P3, west), nets of u_localizer and u_merger run from the
140 um channel to cells north of P0 and P1 or south of P2 and P3.
``_006437_``, the net of sign-off's worst edge, is driven in the channel at
(646, 678) and loads two cells north of P1 at (658, 955). Its route goes
round the east end of P1 to x = 1,017 um, so it is 1,020 um long for an
HPWL of 296 um. Its neighbours ``_007557_`` and ``_007294_`` go round the
west end of P0 to x of about 120 and 160 um, although the gap between P0
and P1 lies 40 to 110 um from their pins; that gap is already crossed by 28
nets. In every case the cells of one unit sit on both sides of an SRAM row,
and placement, which sees only the pin-box length, sees no cost in that.

Diagnosis
=========

The estimate ignores the detours round the SRAM strips. The layer RC is
not the cause: over the 85,005 nets the placement estimate's C has a median
ratio of 0.93, and in no length bucket does the median leave 0.90 to 1.08.
The gap sits in the 432 round nets, whose median ratio is 2.03 (90th
percentile 3.39), and in the 200 to 500 um round nets 2.37 (3.54). Their
routed length is 1.92 times the Steiner length (90th percentile 3.10),
while their extracted C per um, 0.180 fF/um, is within 4% of the estimate's.
For ``_006437_`` the factor of 4.0 is a routed length 3.44 times the
Steiner length times a C per um 1.16 times setRC's (0.200 against 0.173
fF/um); at slow the corner scale of 1.12 gives 4.5.

Placement spreading a unit across a strip is what creates these nets, so it
is the root, but it is a floorplan question and was not examined further
here.

Repair
======

Global-route parasitics after global route are the justified repair. They
are the only estimate that sees the detour: on the round nets the median
ratio falls from 2.03 to 1.25 and the 90th percentile from 3.39 to 1.69, and
sign-off's three slew misses read 150, 114 and 110 fF by global route
against 51 to 54 fF by placement and 177 to 205 fF extracted. The flow
already repairs on them in its global-route stage, with 20% margins. The ECO
stage calls no estimate_parasitics, and its repair_design plans its
buffering on the Steiner wire model, which is why r11's ECO found the misses
and mended few of them. It should take the global-route estimate after its
``global_route -start_incremental``. What global route still misses (25% at the median on the
round nets, 69% at the 90th percentile, with another 12% at slow) is left
to the ECO's buffering of nets by their extracted slew and load
(flow/lib/long_nets.tcl), which stays needed.

The other repairs are not justified by these figures.

- Calibrating the signal wire to the extracted 0.157 fF/um would lower the
  placement estimate by 9%, and even the round nets' own 0.180 fF/um is only
  4% above setRC.tcl's value, against a gap of 2 to 4 times. The calibrated
  values are still worth taking for the global-route estimate (Metal5 C
  0.174 fF/um, layer R 0.44 ohm/um, 20 ohm a via), since Metal5 carries 17%
  of the routed length.
- A maximum wire length acts on the Steiner length. At 250 um it would
  reach 397 of the 437 round nets and sign-off's three slew misses (HPWL
  296 to 312 um), but also 2,104 nets of the other classes, and it would
  place its buffers along a path that the router does not take. At 500 um
  it reaches 151 round nets and none of the three.
- A slew or load margin applies to all 85,005 nets. To cover the round
  nets' 90th percentile of 3.39 on the placement estimate it would have to
  aim at 30% of each limit, while the clear nets, 95% of all, sit at a
  median of 0.93.

Not done
========

- No timing was run with either estimate; the comparison is of C and R
  only, and R is a sum, not a delay.
- The classes use pin positions only. Whether a route actually passed
  through a gap or round a row end was read from the figure and the
  routes of four nets, not counted for every net.
- The global route is a new run on the final netlist, not the flow's own
  global route of r09, whose netlist lacked the ECO's cells.
- The unit of 10 of the hundred worst nets, among them ``_006437_``, could
  not be named from the netlist.
- The least-squares fit gives a small negative C a pin (-0.53 fF), which
  means the pin access and via terms are not fully separated; the layer C
  values agree with the single-layer medians within 6%.
