.. ----------------------------------------------------------------------------
.. r43_grade_eco.rst
.. The 125 MHz grade's ECO rounds, its SRAM clock buffers, and release 1.1's
.. ECO stage again
.. ----------------------------------------------------------------------------

==========================================================
r39 to r44 ECO rounds and SRAM clock buffers of the grade
==========================================================

These runs take the grade's routed base through the ECO stage on the
routed database. r39's ECO stopped in its third round on a tool error and
showed three SRAM clock pins above sign-off's slew limit; r43 builds the
tree again with a buffer at each SRAM clock pin and runs the ECO stage with
the error handled; r44 runs release 1.1's ECO and finishing stages again
with the changed ECO script and shows that its databases keep r30's
content. All ran with 8 threads. Timing is at core_clk 8.000 ns with 5%
derate and the specification's uncertainty, from the ECO stage's own
reports on its extraction (slow at max RC, fast at min RC), in the flow
mode, where test_mode and scan_en are free, unless a line says shift.

r39: ECO rounds on r39's routed base
====================================

``make GRADE=125 eco`` of commit 5397eae on r39's routed base (run r36).
The first round times the shift mode and repairs hold alone; the second and
third time the flow mode. The stage's report before each round gave the
following figures (ns).

======================  =============  =============  =============  ====================
Before round            Setup slow     Hold slow      Hold fast      Clock pin slew, slow
======================  =============  =============  =============  ====================
1 (shift)               +13.550        -0.880         -0.480         0.233
2                       -0.110         +0.090         +0.020         0.232
3                       -0.330         +0.160         +0.050         0.225
======================  =============  =============  =============  ====================

Round 1 took 22 minutes and changed 89 cells. Round 2 took 23 minutes: it
buffered the ten clock sinks that the tree builder had left on branch nets,
moved 42 SRAM tie cells beside their pins, changed 103 cells and drew 172
nets again. Its repair reached +0.106 ns on its own estimate, and the
rerouted nets gave -0.330 ns at g_bank[2]'s A_MEN before round 3.

Round 3 stopped after three minutes, in its second repair_design::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_254557_/Y' and net '_039270_' at grid (1170000, 1083600): found route to 1 pins, expected 2
   Error: eco.tcl, 280 RSZ-0074

A probe session repeated round 3 on the same inputs up to that call. The
first repair had swapped pins on four nets and resized five buffers, and
_039270_ was none of them: its three pins (a nand2_2 driver and two nor2_2
B pins) were those of round 2, and its five guides join all three. Closing
the incremental global routing session and opening it again did not help:
the same call stopped on the same net again.

The clock pins of three SRAMs also missed sign-off's limit of 150 ps at
typical. A session of its own at typical on the first round's database,
with the second round's extraction, read::

   slew  0.197 u_config.pix_data[5]$_DFFE_PN0P_/CLK
   slew  0.177 u_filter.g_row_buffer[2].u_row_buffer.u_macro/A_CLK
   slew  0.172 g_bank[0].u_sram.u_macro/A_CLK
   slew  0.170 u_filter.g_row_buffer[0].u_row_buffer.u_macro/A_CLK
   over 0.150: 4

The ECO stage buffers a register such as pix_data[5] (round 2 did), but it
buffers an SRAM clock pin only above the macro's own limit of 0.5 ns at
slow. The cause is in the grade's tree: with buffers every 300 um, each
SRAM joins a tap net high in the tree that spans hundreds of microns, and
the pin hangs on that wire.

Fixes
-----

- The grade's clock hook (commit f08ad41) drives each SRAM clock pin from
  a buf_8 of its own, 12 um off the macro's pin edge. The buffer's tap is
  chosen as before, its delay and input wire are measured once it is in,
  and the tap is chosen again with them. A register that the tree builder
  leaves on a branch net, with no leaf within 100 um that has room, gets a
  buf_4 leaf of its own in the tree stage instead of in the second ECO
  round.
- The ECO script (commit d798543): a repair_design that stops on RSZ-0074
  no longer ends the round. The call gives up on the nets it had not
  reached, the repairs after it go on, and the round's closing report, the
  last sizing round and sign-off show what is left. Any other error still
  stops the round. Release 1.1's stages digest the script, so r44 shows
  that they give r30's databases with it.

r43: SRAM clock buffers
=======================

r43 is r39 with the two fixes, commit f08ad41, from r39's placement (its
3_place.odb and stamps copied into a build folder of its own, every stage
before the clock tree up to date).

Clock tree (5.5 minutes). The hook printed::

   Sinks lifted off branch nets: 6, buffered: 9
   Sinks moved to keep named leaves within 6: 9, leaf copies: 9

The SRAM taps were chosen again with their buffers' delay and input wire
(0.105 to 0.270 ns at slow). The SRAMs' clock arrivals at slow on the
placement estimate were 2.317 to 2.430 ns for the chain banks and tables
(target 2.263 ns) and 1.884 to 2.155 ns for the others (target 1.963 ns),
with 0.038 to 0.061 ns of slew at the pins. The tree's repair ended at
+0.01 ns setup and +0.05 ns hold on the placement estimate.

The project's clock report on the tree database (``make
clock-report-cts``, placement estimate, no derate) gave the following
insertion delays of core_clk (ns).

======  =======  =======  =======  ======  =========  =========  ========
Corner  Min      Max      Mean     Skew    SRAM min   SRAM max   All skew
======  =======  =======  =======  ======  =========  =========  ========
slow    2.020    2.646    2.339    0.626   1.597      2.117      1.049
typ     1.530    2.024    1.745    0.494   1.198      1.615      0.826
fast    1.224    1.655    1.395    0.432   0.963      1.313      0.693
======  =======  =======  =======  ======  =========  =========  ========

The register skew at slow is 0.626 ns against r39's 0.575 ns on the same
estimate; the nine sink buffers and the SRAM buffers on higher tap nets
account for the difference. r39's tree had the same sink buffers added
after routing by the ECO stage.

Global routing (13.2 minutes): no overflow; the repair on the fitted layer
RC went from -2.501 ns to +0.003 ns. Detailed routing (45.6 minutes, on
eight cores of its own): 0 violations, 0 antenna violations.

ECO rounds (``make GRADE=125 eco``, 59.9 minutes)::

   ECO before slow  setup WNS   13.270 ns  hold WNS   -0.890 ns      (round 1, shift)
   ECO before clock pin slew  0.061 ns at u_config.pix_data[5]$_DFFE_PN0P_/CLK
   ECO before slow  setup WNS   -0.220 ns  hold WNS    0.060 ns      (round 2)
   ECO before slow  setup WNS    0.030 ns  hold WNS    0.130 ns      (round 3)
   ECO after  slow  setup WNS    0.060 ns  hold WNS    0.130 ns
   ECO after  fast  setup WNS    2.530 ns  hold WNS    0.050 ns
   ECO after  slew, capacitance and fanout violations: 2

The worst clock pin slew at slow is 0.061 ns after routing, where r39 had
0.233 ns. Round 1 took 21.7 minutes (101 cells, 201 nets), round 2 21.7
(85 cells, 124 nets, no clock sink buffered), round 3 14.4 (3 cells, 10
nets); RSZ-0074 did not occur.

The last sizing round (``make GRADE=125 finish``, 15.9 minutes) found
nothing to size or move::

   ECO final before slow  setup WNS   0.0576 ns  hold WNS   0.1261 ns
   ECO final before fast  setup WNS   2.5336 ns  hold WNS   0.0506 ns
   ECO final: 0 cells resized or moved, 0 nets to route again

It still ran detailed routing on the unchanged design, about 8 of its 11
minutes, and the six check sessions took 6 minutes after it. The checks of
each mode and corner, func and shift with the sign-off constraints, read
(ns):

======  ======  =============  ===========
Mode    Corner  Setup WNS      Hold WNS
======  ======  =============  ===========
func    slow    +0.0577        +0.1261
func    typ     +2.2908        +0.0868
func    fast    +2.7064        +0.0445
shift   slow    +3.1349        +0.3465
shift   typ     +3.4743        +0.1946
shift   fast    +3.6603        +0.0445
======  ======  =============  ===========

Finishing took 6.9 minutes. The base's stages from the clock tree to GDS
took 147 minutes (tree 5.5, global route 13.2, detailed route 45.6, ECO
rounds 59.9, last sizing and checks 15.9, finishing 6.9), against r30's 154
(5.0, 11.5, 48.3, 60.2, 19.5, 9.2). r43's detailed routing and ECO ran
beside r44 on cores of their own, r30's alone. The number of ECO rounds
after routing stays three, and the last sizing round.

r44: release 1.1's ECO stage again
==================================

The ECO script that release 1.1's eco stage digests changed (commit
d798543), so its stamp no longer matched r30's. r44 ran ``make eco
eco_final finish`` of commit f08ad41 on a copy of r30's build folder with
every stage up to routing kept (the ECO's, the last sizing's and
finishing's results removed), with 8 threads on seven cores of their own,
beside r43. The stages took 58.6, 18.1 and 8.0 minutes. The results
against r30's, by the first 20 digits of their sha256:

==============  ======================  =====
File            r30 and r44 (sha256)    Equal
==============  ======================  =====
5_4_eco.odb     67efebbfa0e34802ae20    yes
6_final.odb     b0d9a5dff3ba48fa303b    yes
6_final.def     5e48d77c492034fe4a95    yes
6_final.v       15099d6a7307d9555f56    yes
6_final.gds     see below               yes
==============  ======================  =====

The GDS files differ only in the creation and access dates that the
stream's BGNLIB and BGNSTR records carry (275 records); with those fields
left out, both give the digest 8892daeab7d182ac09526a47694943c9ae3aa7d6.
The new stamps of eco, eco_final and finish (412026f68d63, 6e189cb0dd11,
e0d16e76cd31) replace r30's in its build folder, and the old ones are kept
beside them. The revision's stages read the base's final database and GDS,
whose content did not change, and were not run again.

r43's sign-off
==============

``make GRADE=125 signoff`` of commit f08ad41 on r43's build folder, which
it found up to date through finishing, ran the base's sign-off with four
jobs beside the revision's build. Its electrical check failed on the
kit's fanout limit of 8, which holds on clock nets too::

   FAIL  electrical   13 of 19 items passed, 341 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_rx_clk/X 32 (at most 8), clkbuf_0_u_config.frame_clk/X 16 (at most 8)

The same two pins fail in both modes at every corner; they are the two
slew, capacitance and fanout violations that the ECO stage's last report
counted and does not repair, since it leaves clock nets alone. With buffers
every 300 um the tree builder hangs the 32 clusters of rx_clk's 181 sinks,
and the 16 of the frame clock gate's, straight on the root buffer; release
1.1's tree at 100 um had more levels there.

The base's sign-off command ran from 22:07:13 to 00:09:24 (drc alone
7,308 s) and gave::

   SIGNOFF FAIL edgel_linker_125 (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed because runs/signoff.csv has no row of the grade yet,
which only a run with ``--record`` writes. Every other check passed. Its
figures, from the command's report, are given below; they are r43's, not
a run of record's.

=====================================  ===========================================
Figure                                 r43, base
=====================================  ===========================================
Setup, func slow / typ / fast          +0.0577 / +2.2471 / +2.5562 ns
Setup, shift slow                      +3.1349 ns
Hold, func fast / typ / slow           +0.0506 / +0.0868 / +0.1261 ns
Hold and removal, shift fast           +0.1004 ns
core_clk latency, skew (slow)          2.113 ns, 0.707 ns
Clock pin slew, typical                39.6 ps (u_filter.pixel_3[4])
Port skew, core_clk slow               0.140 ns (at most 0.5)
IR drop, static                        VSS 0.343% (4.11 mV), VDD 0.232% (2.78 mV)
Power on the workload                  98.45 mW (typical)
Standard-cell area, placed cells       1,259,471 um2, 87,259
DRC, router and antenna violations     0, 0, 0
Bench                                  15 of 15 items, strip margin 7,069 cycles
=====================================  ===========================================

The own checks after it: the floorplan check, the scan shift of all eight
chains with the DEF records and the four-state reset check passed, and the
clock tree check failed on the same two nets::

   FAIL  1674 clock nets drive at most 8 sinks each (2 over, widest clknet_0_rx_clk with 32)

The segment loop's slack, one corner a session::

   segment loop slow setup slack 0.062 ns, g_bank[0].u_sram.dout[2]$_DFFE_PP_/Q to g_bank[3].u_sram.u_macro/A_ADDR[8]
   segment loop slow hold slack 2.549 ns, g_bank[0].u_sram.dout[12]$_DFFE_PP_/Q to g_bank[0].u_sram.u_macro/A_ADDR[0]
   segment loop fast setup slack 4.786 ns, g_bank[0].u_sram.dout[0]$_DFFE_PP_/Q to g_bank[3].u_sram.u_macro/A_ADDR[8]
   segment loop fast hold slack 0.960 ns, g_bank[0].u_sram.dout[12]$_DFFE_PP_/Q to g_bank[0].u_sram.u_macro/A_ADDR[0]

The revision's sign-off started at 00:01:24 with eight jobs. Its
electrical check failed on the same fanout and on one more pin, at slow in
both modes::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[0].u_sram.u_macro/A_REN 0.623 ns (at most 0.5952)

A session of its own at slow on each final database, with its extraction,
traced the pin's net _102167_. In the base a nor2_1 drives it and three
cells beside it, and its edge at the pin is 0.574 ns, 3.6% inside the
limit; the revision's repair sized one of those loads, _185679_, from
a21oi_1 to a21oi_2 (pin capacitance 0.003 to 0.006 pF) and it moved by
4.8 um, so the net's load rose from 0.022 to 0.029 pF and its edge to
0.623 ns. The cell is a21oi_1 in the edit's database and a21oi_2 in the
repair's (5_6_repair.odb), so the revision's repair step sized it: that
step repairs load and slew first and setup after, and no slew repair
follows the setup sizing. The timer knows the limit, since a session on
the revision's final database reported ``g_bank[0].u_sram.u_macro/A_REN
0.60 0.62 -0.03 (VIOLATED)`` under ``report_check_types -max_slew``. The
base's ECO stage aims slew 10% inside the limits, yet left this net at
0.574 ns, 3.6% inside; why is not yet found. The revision's other checks
had not ended when this was written.

r45: clock nets within the fanout limit
=======================================

The grade's clock hook (commit a7f6aca) first walks both trees and splits
every net with more than 8 loads over copies of its buffer on the same net,
at most 8 loads each in order of their x, each copy at the centre of its
loads. r45 is r43 with that change, from r43's placement. The hook
printed::

   Clock net split: clknet_0_rx_clk, 32 loads over 4 copies of sg13g2_buf_16
   Clock net split: clknet_0_u_config.frame_clk, 16 loads over 2 copies of sg13g2_buf_16

The mean core_clk register arrival at slow stayed at 2.463 ns, the SRAM
arrivals were r43's, and the tree's repair ended at +0.01 ns setup and
+0.05 ns hold on the placement estimate. ``scripts/check_clock_tree.py`` on
the tree database passed (``clock tree check passed``), where on r43's
tree database it had failed::

   FAIL  1674 clock nets drive at most 8 sinks each (2 over, widest clknet_0_rx_clk with 32)

The sign-off targets run that check on the final database only after the
sign-off command, so r43's own checks had not reached it. Global routing
(20.0 minutes on three cores of its own, beside r43's sign-off) had no
overflow, and its repair on the fitted layer RC ended at +0.005 ns.

r43e: the revision on r43's base
================================

The same ``make GRADE=125 signoff`` built the minimum-length revision on
r43's final database beside the base's sign-off, with 8 threads. Its steps
(UTC, 26 and 27 December):

================================  ========  ========  =======
Step                              Start     End       Minutes
================================  ========  ========  =======
Revision synthesis                22:06     22:16     10
Edit                              22:16:39  23:03:51  47.2
Repair                            23:03:51  23:31:39  27.8
Last sizing                       23:31:39  23:47:28  15.8
Finishing, scan records, GDS      23:47:28  23:57:58  10.5
Timing, one corner a session      23:57:58  00:01:24  3.4
================================  ========  ========  =======

The edit added 129 cells and moved 6 pins, and its own repair took the new
compare register from -4.665 ns to +0.049 ns on its estimate; the edit's
detailed routing ran again after each round of antenna repair. On the
edit's extraction the repair started at -0.932 ns at slow, sized to
+0.014 ns, added 6 cells and routed 111 nets again; the last sizing step
resized one cell. The revision's timing step read (ns)::

   ECO min length timing slow  max WNS   0.0543 ns
   ECO min length timing slow  min WNS   0.1288 ns
   ECO min length timing fast  max WNS   2.4854 ns
   ECO min length timing fast  min WNS   0.0506 ns
   ECO min length timing: 38 new registers

The build took 105 minutes from the base's GDS to the revision's timing,
against r30e's 131 beside the same sign-off.
