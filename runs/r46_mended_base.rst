.. ----------------------------------------------------------------------------
.. r46_mended_base.rst
.. First layout of the mended RTL, and the last ECO round
.. ----------------------------------------------------------------------------

=====================================================
r46 First layout of the mended RTL
=====================================================

Commit 6448a78 changes the RTL of release 1.1 in the configuration decoder,
the chainer's hand-over and the top level's resets, so the base was laid out
again from an empty build folder rather than by an ECO on r30's database.
r46 ran ``make finish`` on eight threads (NUM_CORES = 8, cores 0 to 7) with
the flow files of release 1.1 unchanged through the three ECO rounds. Its
last round (``eco_final``) missed setup, was changed twice and ran again
from the third round's database, and the change landed as commit 790cefa.
The same build folder then holds the sign-off run of the next section.

Stages
======

The stage times are those that scripts/flow_stage.py printed (UTC, 27
December 2026). The digests are the flow's own (SHA-1, first 20 digits).

=========================  ==========  =======  ======================
Stage                      End         Minutes  Result digest
=========================  ==========  =======  ======================
Synthesis                  08:35:10    8.1      62f2adfb88f2087c3be1
Floorplan                  08:36:03    0.9      77cd556dfb6ff5334b6d
Global placement           08:45:00    8.9      c3a64aab60fa7758711e
Detailed placement         08:50:55    5.9      11c9462356b7c349beca
Clock tree                 08:55:48    4.9      2e18076d2795d5020398
Global route               09:06:00    10.2     80cf049a1e670b110f3a
Detailed route and fill    09:43:38    37.6     2da993d1c15344e51a66
ECO rounds 1 to 3          10:34:10    50.5     -
Last round (third run)     11:29:57    20.0     -
Finishing, scan, GDS       11:36:28    6.5      3d5fadc6c35ac7554475
=========================  ==========  =======  ======================

Global routing ended with no overflow (Metal2 60.6% and Metal3 51.1% used)
and detailed routing with no violation. The flow's own reports read WNS
-0.33 ns after detailed placement and -0.40 ns after global routing, both in
the flow mode, which also times scan_en against the func period. CI's clean
clone (run r49) repeated the synthesis and global placement digests.

ECO rounds
==========

The rounds' own figures (slow corner, ns) are given in the following table.
Each round times the routed database with its extraction and repairs with
the changed nets at their half-perimeter load.

=======  ======  =============  ===========  ==========================================
Round    Mode    Setup before   Hold before  Repair
=======  ======  =============  ===========  ==========================================
1        shift   +13.820        -1.770       89 cells added, resized or moved
2        flow    -1.760         +0.090       11 clock sinks and 133 long-net buffers,
                                             340 cells in all
3        flow    -0.510         +0.090       55 cells, -0.360 after on its estimate
=======  ======  =============  ===========  ==========================================

Last round
==========

The last round loads the third round's database with its extraction alone
and, in release 1.1's flow, only sizes cells. Its own check (eco_check.tcl,
one mode and corner a session) gave the following figures, and the round
was changed after each of the first two runs.

=========  ================================================  =============  ============
Run        Last round                                        func slow      func fast
                                                             setup          hold
=========  ================================================  =============  ============
r46a       sizing only, as in release 1.1                    -0.3903        +0.0548
r46b       SRAM clock buffers, one pass of slow drivers      -0.3377        +0.0283
r46c       four passes, ten paths per endpoint (790cefa)     +0.0878        +0.0287
=========  ================================================  =============  ============

r46a's worst path ran from u_splitter.returning_address[0] to
u_splitter.along_factor_negative[0][13]. One stage of it took 1.375 ns::

     1    0.137    1.765    1.375    5.655 ^ _138109_/Y (sg13g2_a22oi_1)

sg13g2_a22oi_1 has no larger size, and the net was within its limits
(137 fF against 300 fF, 1.77 ns against 2.51 ns), so neither the sizing nor
repair_design changed it. The rounds' repair_timing inserted no buffer on
it either. The round now first buffers, by the net's geometry
(buffer_long_net of long_nets.tcl), every driver with an edge above 0.5 ns
at slow on a path within the setup margin. In r46b a single pass over one
path per endpoint found 34 drivers, and the worst path then went through
_138125_, the other leg of the same mux, at 1.424 ns. Four passes over ten
paths per endpoint found 38 drivers and placed 71 buffers, and r46c met
setup.

The rounds buffer an SRAM clock pin only above 0.5 ns at slow, and r46a's
extraction read six of them at 0.19 to 0.26 ns at typical, where sign-off
allows 150 ps (u_filter row buffers 1 and 3, chain banks 0 to 3). The last
round now buffers each SRAM clock pin above 0.17 ns at slow, about 1.25
times the typical edge. In r46b and r46c it buffered seven, the six and
the localizer's m0. Their clocks come one stage later, which cost 26 ps of
hold at func fast.

Sign-off of r46's base
======================

``make signoff`` at the working files of 790cefa ran the base's sign-off
command with four jobs from 11:37:24 to 13:16:08 (99 minutes, drc 5,911 s)
beside the revision's edit. Its verdict::

    SIGNOFF FAIL edgel_linker (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail wire_length_um: 3.9177e+06, recorded as 4.007e+06 (within 8.01e+04)

``record`` compares with release 1.1's row of runs/signoff.csv, which only
a run of record replaces. Every other check passed. Its figures are given
in the following table beside r30's.

===================================  ==================  ==================
Figure                               r46                 r30
===================================  ==================  ==================
Setup, func slow / typ / fast (ns)   +0.0878 / +2.865 /  +0.0535
                                     +3.109
Hold, func fast / shift fast (ns)    +0.0287 / +0.0811   +0.0555 / +0.0855
Segment loop setup slow, hold fast   +0.750, +1.200      +0.121, +1.106
Logic cells, placed cells            68,302, 86,333      68,516, 86,897
Standard-cell area                   1,261,001 um2       1,262,763 um2
Clock pin slew, typical              39.5 ps             38.7 ps
Clock skew, port skew (ns)           0.898, 0.546        -, 0.470
Static IR drop                       0.194% (2.33 mV)    0.197% VDD,
                                                         0.316% VSS
Power on the workload (typical)      97.6 mW             97.7 mW
Line and branch coverage             99.7%, 98.5%        99.0%, 97.6%
Mutants caught                       90.0%, 85.0%        86.7%, 80.0%
DRC, router, antenna violations      0, 0, 0             0, 0, 0
===================================  ==================  ==================

The own checks passed the floorplan, the scan shift of all eight chains and
the four-state reset check, and failed the clock tree check::

    FAIL  259 named leaves are leaves with 1 to 6 sinks (1 not)
          clk_leaf_segment_1 is no leaf, it drives 5 tree cells (clk_leaf_segment_eco_931934)

The tree builder had left u_splitter.stack_y[0][15] on a branch net, the
leaf naming gave that branch a leaf name, and the ECO's second round gave
the register a leaf of its own below it. Commit 9c7227d renames such a
branch in the ECO's flow rounds. The segment loop's slack was read after
the run with ``make -o finish loop-slack``, because the run's own loop step
was stopped: it saw the working files of 866576a, whose pin positions made
``finish`` rebuild the base from global placement in r46's build folder,
and r46's 3_1 and 3_2 placement databases were overwritten before it was
stopped.

Minimum-length revision on r46 (r46e)
=====================================

``make signoff`` started the revision's edit on r46's final database, and
the edit stopped on its own check::

      check: 5 of 17388 endpoints differ with fresh patterns
      false match: revision _090165_ and layout _087944_
   FAIL  5 endpoints differ after the edit

The logic difference (scripts/eco_min_length.py) had matched seven revision
nets of the g_bank[1] and g_bank[3] address logic to layout nets of another
function under its 16,384 patterns. With 65,536 patterns none matched
falsely, but its joins, four levels deep in four steps, left 23 endpoints to
be rebuilt with 47 cells, 161 cells in all against the limit of 150. Six
levels and eight steps found the joins that cover them, four levels after
u_splitter.stack_full_or_short, one for each bank pair (commit 3b59ce5).
``make eco-revision`` then ran the edit and the repair, with the following
results.

==========================================  =====================================
Step                                        Result
==========================================  =====================================
Edit                                        111 cells added, 7 pins moved, check
                                            passed with fresh patterns
Edit's own repair, func slow (estimate)     -3.835 ns before, +0.063 ns after
Repair on the edit's extraction, func slow  -0.0240 ns before, +0.0800 ns sized
Repair                                      3 cells added, 2 drivers sized up,
                                            6 sinks drawn toward slow leaves
==========================================  =====================================

So the revision came to 114 cells added before its last sizing, against
r30e's 145. The run was stopped in the repair's routing, to leave its cores
to r51, so the revision on r46 has no final database and no sign-off.

Pin positions (r50, r51)
========================

r46 kept release 1.1's outline, SRAM places and supply pins, which a
comparison of the two databases by odb showed equal. Its signal pins did
not stay: the floorplan holds each group to an edge, and the pin placement
step puts the pins by wirelength after a first global placement, so the new
netlist moved 68 of the 71 along their edges. The west group lay at y =
171.8 to 438.1 um against 200.3 to 483.4 um, and core_rst_n at 244.0
against 437.2 um.

r50 rebuilt release 1.1 through global placement (``make place_gp`` at
commit 4c58871, eight threads, on one core) to recover its pins. Its
synthesis digest was r30's (1fcf6d0c3ba971492ad1), and so was its global
placement (781090ac28725a175031). Its pin placement step's own list
(3_2_place_iop.tcl) gave every position of the integration notes, section
3.2. Commit 866576a commits that list as flow/lib/pin_positions.tcl and
sources it before global placement. On r46's pin placement database it put
all 71 pins on release 1.1's boxes. r51 builds the mended RTL again from
global placement with it, in a build folder of its own that took r46's
synthesis and floorplan at their digests, on eight threads beside r46's
sign-off and revision. Its pin placement and first placement have r46's
digests, and its global placement holds all 71 pins at release 1.1's
positions.

=========================  ==========  =======  ======================
Stage (r51)                End         Minutes  Result digest
=========================  ==========  =======  ======================
Global placement           12:13:58    12.2     dcf547123d09dc25dea7
Detailed placement         12:19:10    5.2      3a50cef933d613aac7aa
Clock tree                 12:24:09    5.0      df6837478d4e3587ac4e
Global route               12:43:22    19.2     4457255027b53c5460b3
Detailed route and fill    13:18:30    35.1     cea121f11f37a36e9212
=========================  ==========  =======  ======================

Global routing ended with no overflow, at WNS -0.57 ns and TNS -18.3 ns in
the flow mode against r46's -0.40 and -8.7 ns.

ECO rounds of r51 (r51c to r51e)
================================

The session ended in the ECO stage's second round, so ``make finish`` (eight
threads, on eight cores) ran the stage again at commit 5f7b640, whose flow
files are those of 9c7227d (run r51c). The rounds read as follows at func
slow, each on its own extraction, with setup after the repair as the round
estimates it.

=====  =====  ===========  ===========  ==========================================
Round  Mode   Setup        Setup        Repair
              before (ns)  after (ns)
=====  =====  ===========  ===========  ==========================================
1      shift  -            -            47 cells (hold -0.770 ns at fast before)
2      flow   -3.530       -            429 cells, clk_leaf_segment_1 renamed
3      flow   -1.440       -0.650       38 cells
4      flow   -1.521       +0.086       64 buffers on 36 slow drivers, 7 SRAM
                                        clock buffers, 71 cells sized or moved
=====  =====  ===========  ===========  ==========================================

Round 2's repair started at u_merger.merge_decision, and round 3 read
-1.440 ns on round 2's extraction. The stage's check (flow/lib/eco_check.tcl,
one mode and corner a session on the last extraction) then read +0.1005 ns
of setup at func slow and -0.0113 ns of hold at func fast, at A_DIN[12] of
u_filter.g_row_buffer[1] and [3]. Round 4 had buffered the clock pins of
those two SRAMs, and the last round's header said that it repaired hold,
which it did not.

r51d (commit 8813d76) added a hold repair with HOLD_SLACK_MARGIN (0.05 ns)
after the round's sizing. Its estimate read +0.0502 ns at fast, and the check
again -0.0110 ns at the same pins, with no hold buffer on the path. The full
path at fast showed why: the SRAM clock buffer stands at the SRAM's pin, and
the wire from clkbuf_5_12_0_core_clk_regs to it, with 0.258 pF on the net,
adds 0.087 ns. A net whose pins change loses its extracted parasitics in the
timer, so round 4 timed that wire with no delay and saw the SRAM's clock
early.

r51e (commit 7ece472) runs the last round twice, the second time (round 5)
on round 4's routed result and its own extraction. Round 5 read -0.0110 ns
before, found no SRAM clock pin above 0.17 ns and no slow driver on a failing
path, and repaired hold with 24 cells added or moved. The stage ended at
16:05:49 and finishing at 16:09:53. The check read as follows.

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   slow    +0.1010     +0.1357
func   typ     +2.3279     +0.0925
func   fast    +2.8475     +0.0451
shift  slow    +6.1846     +0.2620
shift  typ     +6.8962     +0.1590
shift  fast    +7.3076     +0.0907
=====  ======  ==========  ==========

Not run
=======

- The views (``make views``, ``make check-views``) were not written on r46.
- r46 is not a run of record. Its stages before the last round ran at
  commit 6448a78 and the last round with the working files of 790cefa, but
  every stage's inputs at 790cefa equal those that ran, so ``make finish``
  there finds every stamp up to date.
