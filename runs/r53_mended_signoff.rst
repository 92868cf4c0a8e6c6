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
