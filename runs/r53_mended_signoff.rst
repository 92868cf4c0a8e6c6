.. ----------------------------------------------------------------------------
.. r53_mended_signoff.rst
.. Runs r53 to r56: sign-off of the mended RTL's layout and its revision
.. ----------------------------------------------------------------------------

=============================================================
Runs r53 to r56: sign-off of the mended RTL and its revision
=============================================================

These runs sign off the layout of the mended RTL (commit 6448a78) that run
r51 built with release 1.1's pin positions and whose last rounds r51e
finished (runs/r46_mended_base.rst). Every run used the build folder of
r51, with the flow on eight threads.

Base sign-off (r53)
===================

``make signoff SIGNOFF_RECORD=--record`` ran at commit 7ece472 on twelve
cores (taskset), with NUM_CORES = 8, NUM_JOBS = 4 and ECO_JOBS = 8, so both
targets ran side by side. Every flow stage was up to date at r51e's
digests. The base's sign-off command ran from 16:15:01 to 17:26:41 UTC
(72 minutes; drc 4,046 s, rtl 4,291 s, mutants 3,575 s), and its verdict
was::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edgel_linker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then passed from 17:26:41 to 17:29:08: the
floorplan check (utilization 0.526 at floorplan, every SRAM keep-out
clean), the clock tree check (270 named leaves with 1 to 6 sinks), the scan
shift check on the eight chains, the four-state reset check and the
segment loop's slack. The figures of the sign-off report are given in the
following table.

====================================  ===========================================
Figure                                Base (r53)
====================================  ===========================================
Setup, func slow / typ / fast         +0.1010 / +2.3308 / +2.8660 ns
Setup, shift slow / typ / fast        +6.1846 / +6.8962 / +7.3076 ns
Hold, func slow / typ / fast          +0.1357 / +0.0925 / +0.0451 ns
Hold, shift slow / typ / fast         +0.2620 / +0.1590 / +0.0907 ns
Segment loop                          +0.506 ns setup at slow, +1.084 ns hold
                                      at fast
Clock pin slew, typical               36.4 ps
Register clock skew, port skew        0.795 ns, 0.452 ns
Static IR drop                        0.293% (3.51 mV) VDD, 0.169% (2.03 mV)
                                      VSS
Power on the workload, typical        97.85 mW
Logic cells, placed cells             68,302, 86,323
Standard-cell area                    1,260,050 um2
Wire length                           3,975,867 um
DRC, LVS, router violations           0, pass, 0
Bench, coverage                       16 of 16 items; 99.70% lines, 98.45%
                                      branches
Mutants                               27 of 30 (90%), 17 of 20 in control (85%)
====================================  ===========================================

The record renewed the base's 15 rows of runs/signoff.csv. Against release
1.1's rows, setup rose from +0.0535 to +0.1010 ns, hold at func fast fell
from +0.0555 to +0.0451 ns, and the wire length fell from 4.007e6 to
3.976e6 um.

Views (r53)
===========

``make views check-views`` ran at commit 7ece472 on three other cores
(NUM_CORES = 3) beside the sign-off, and passed. The views hold the 86,437
routed signal nets, 233 antenna diodes and 7,433 scan flops on eight chains
(181 on rx_clk, seven of 1,036 on core_clk). Every pin and SRAM place read
back equal to release 1.1's. In the read-back every port slack at the top
lay within 0.010 ns of the flat one. The integration notes give the
figures.

Placement reading (r54)
=======================

``make placement-timing`` read r51's placement database at commit 7ece472:
-0.247 ns and TNS -1.887 ns in ``func`` at slow, over 24 endpoints, 23 of
them from u_splitter.returning_address[0] to A_ADDR of g_bank[2], and
+6.168 ns in ``shift``. The datasheet (section 7.1) allows -0.42 ns there.

Revision on r51 (r53, first build)
==================================

``signoff-eco`` built the revision beside the base's sign-off. The edit
added 111 cells and moved 7 pins, its own repair came to +0.052 ns on its
estimate, the repair on the edit's extraction added 5 cells, and the last
sizing ended at +0.0563 ns. Its sign-off started at 16:57:49 and failed
``electrical``::

    FAIL  electrical   17 of 19 items passed, 117 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_sram.u_macro/A_REN 0.6016 ns (at most 0.5952)

The driver of that pin, _185432_ (sg13g2_nor2_1), took a 1.578 ns edge on
its input from _169059_, another nor2_1, whose net runs from the bank pair's
north edge to g_bank[1] and carried 124 fF in the revision against 107 fF
in the base, where the pin read 0.5608 ns. The repair's routing had
lengthened it, after the repair's repair_design had seen the net. Every
other check that ended passed, and the revision's own checks passed (clock
tree, scan shift, segment loop +0.414 ns setup at slow and +1.085 ns hold at
fast). The run was stopped in its drc step, so that the revision could be
built again.

Commit 686ad10 makes the revision's last sizing size up, on the extracted
wires, the driver of each SRAM input pin above 90% of the limit and the
driver of any of that driver's inputs with an edge above 0.5 ns.

Revision's second build (r56)
=============================

``make signoff-eco SIGNOFF_RECORD=--record`` at commit 686ad10 (ten cores)
took the edit at its digest and ran the repair and the last sizing again.
The repair's figures equalled r53e's, and the last sizing sized up five
drivers for two SRAM pins:

- A_REN of g_bank[1] at 0.602 ns: place26979 to sg13g2_buf_2, _169059_
  (1.578 ns edge) and _185432_ to sg13g2_nor2_2;
- A_MEN of g_bank[3] at 0.563 ns: _185456_ (1.831 ns edge) to
  sg13g2_nor2_2 and _185465_ to sg13g2_a21oi_2.

Its estimate stayed at +0.0563 ns, but the revision's timing after routing
read -0.2897 ns at func slow, and sign-off's ``slack`` failed at the same
place::

    fail setup/func/slow_1p08V_125C: -0.28968 ns (at least 0), u_splitter.threshold[30]$_DFF_P_/Q to g_bank[2].u_sram.u_macro/A_ADDR[5]; 39 of 15762 endpoints miss, by 2.875 ns in all

``electrical`` passed. The path runs through the edit's
eco_min_length_137111 (sg13g2_nor2_2, 201 fF, 0.99 ns) and _171023_
(sg13g2_a21oi_2 on a 171 fF net, 1.119 ns edge). The step routed 14 nets
again, and the detailed router began with 147 violations and redrew their
neighbours. The sizing session had timed the changed nets with no wire.
The sign-off was stopped after 5 minutes.

Commit 601d965 runs the last sizing twice, the second pass on the first's
routed result and its extraction, as the base's two last rounds do.

CI (r55)
========

``.ci/run`` from a clean clone of commit 686ad10 with an empty HOME, pinned
to five cores beside r56's build, exited 0 after 761 s (12 min 41 s).
Synthesis took 5.9 minutes for each grade side by side, and the global
placements 5.4 and 5.5 minutes. The global placements have the digests
dcf547123d09dc25dea7 (equal to r51's) and 1cdca4aafaa6947cfbf3 (the grade,
equal to r52's).

Revision of record (r57)
========================

``make signoff-eco SIGNOFF_RECORD=--record`` at commit 601d965, on fourteen
cores with NUM_CORES = 8 and ECO_JOBS = 12, took the edit at its digest and
ran the repair (equal to r56's) and the last sizing in two passes:

==========  ===================  ===================  ==========================
Pass        Setup before (ns)    Setup sized (ns)     Cells resized or moved
==========  ===================  ===================  ==========================
1           +0.0099              +0.0563              6 (5 drivers for SRAM pins)
2           -0.2898              +0.0542              16
==========  ===================  ===================  ==========================

Pass 2 found no SRAM pin above 90% of its slew limit. The revision's
timing after routing read +0.0127 ns of setup at func slow and +0.0548 ns
of hold at fast. The build ended at 18:48:23 and the sign-off ran from
18:48:46 to 19:47:41 UTC (59 minutes, drc 3,522 s), with the verdict::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edgel_linker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, pin order, outline, clock tree or
TopMetal1. The own checks passed by 19:49:52: the clock tree check, the
scan shift check on the eight chains, and the segment loop at +0.414 ns
setup at slow and +1.086 ns hold at fast. The record renewed the
revision's 15 rows of runs/signoff.csv.

====================================  ===========================================
Figure                                Minimum length (r57)
====================================  ===========================================
Setup, func slow / typ / fast         +0.0127 / +2.3299 / +2.8653 ns
Hold, func slow / typ / fast          +0.1358 / +0.0925 / +0.0548 ns
Setup and hold, shift slow            +6.1846 ns, +0.2592 ns
Hold, shift typ / fast                +0.1575 / +0.0907 ns
Clock pin slew, typical               99.1 ps
Register clock skew, port skew        0.799 ns, 0.455 ns
Static IR drop                        0.293% VDD, 0.169% VSS
Power on the workload, typical        98.16 mW
Logic cells, placed cells             69,038, 86,480
Standard-cell area                    1,264,136 um2
Wire length                           4,043,761 um
Bench, coverage                       16 of 16 items; 99.70% lines, 98.47%
                                      branches
Mutants                               90% of 30, 85% of 20 in control
====================================  ===========================================

``make revision-picture`` counted, against the base's final DEF, 123 cells
added, 34 antenna diodes added, 36 cells moved and 21 resized in place,
within the limits of 150 added and 300 moved. ``make views-eco
check-views-eco`` ran on one core beside the sign-off and passed: 86,557
routed signal nets, 7,471 scan flops, every port slack at the top within
0.010 ns of the flat one.

CI (r58)
========

``.ci/run`` from a clean clone of commit 1236c44 with an empty HOME, pinned
to five cores of an otherwise idle machine, exited 0 after 806 s (13 min
26 s), with the same two global placement digests.
