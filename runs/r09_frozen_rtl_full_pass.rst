.. ----------------------------------------------------------------------------
.. r09_frozen_rtl_full_pass.rst
.. Full pass of the frozen RTL with the ECO stage
.. ----------------------------------------------------------------------------

==============================================
r09 Full pass of the frozen RTL with the ECO
==============================================

The RTL of commit 707c6d7 (the logic of bb6fd19) went from its synthesis
netlist of r08 through floorplan, placement, clock tree, routing, the new
two-round ECO stage and finishing on eight threads, with the flow of commit
f064f96. ``make signoff`` then ran every check in both modes at the slow,
typical and fast corners on six jobs, followed by the own checks.

Changes against r06
===================

- The raw resets' shift budgets ran from a quarter to a half period (commit
  93e883b). The sign-off command's sdc check rejected them, because the
  locked port budget of every shift input runs from 0 to half the period.
  The budgets were restored after this run. The flow itself reads only the
  flow mode, whose constraints that change did not touch, so the database
  does not depend on it.
- Clock sinks moved off full named leaves go only to a leaf within 100 um
  that drives sinks alone, or to a copy of the full leaf's buffer beside it.
- Repair of load and slew aims 20% inside the limits.
- The ECO stage, two rounds on the routed database (runs/r10_eco_trial.rst).

Flow figures
============

The stage figures are the flow's own, at the slow corner unless named.

===================================  ===========================================
Figure                               Value
===================================  ===========================================
Sinks lifted off branch nets (CTS)   5, and 6 left without a leaf within 100 um
Named leaves                         55 config, 203 segment
SRAM clock arrival at slow           2.80 to 2.91 ns, register mean 3.30 ns
Setup WNS after global route repair  -0.002 ns
Routing violations after routing     0, 2 antenna diodes
ECO round 1, before                  setup -0.750 ns, hold +0.010 ns, 39 misses
ECO round 1 edits                    15 tie cells moved, 6 clock sinks buffered,
                                     73 cells, 142 nets routed again
ECO round 2, before                  setup -0.090 ns, hold +0.050 ns, 16 misses
ECO round 2, after                   setup -0.070 ns, hold +0.050 ns at slow,
                                     typical and fast, 13 misses
Standard cells, final                86,795 cells, 1,260,221 um2 without fill
Die, core                            2,628.48 x 1,326.78 um, 2,608.32 x 1,304.10 um
===================================  ===========================================

Sign-off
========

The sign-off figures below come from ``make signoff``, whose sdc check
failed on the narrowed reset budgets, and, for shift timing, from a second
run of the slack and sdc checks on the same database with the budgets
restored (``signoff run --only slack,sdc``), in which sdc passed.

=============  ========  ==========  ==================================
Mode           Corner    Setup (ns)  Hold and removal (ns)
=============  ========  ==========  ==================================
func           slow      -1.040      +0.084
func           typical   +2.593      +0.066
func           fast      +2.967      +0.043
shift          slow      +5.877      -1.676 (removal), -0.029 (hold)
shift          typical   +6.755      -1.223 (removal), -0.245 (hold)
shift          fast      +7.212      -0.953 (removal), -0.336 (hold)
=============  ========  ==========  ==================================

The func setup misses are 49 endpoints, -9.19 ns in all: the merger's
five-cycle test into merge_decision (-1.04 ns), the splitter's threshold
into stack_y (-0.59 ns) and chord partials (-0.49 ns), and the segment loop
from B0's read register to B1's A_ADDR (-0.45 ns). Sign-off times the slow
corner with max RC, 1.12 times the extracted capacitance, while the ECO
timed nominal RC, where it ended at -0.07 ns. The ECO's next form has to
time the slow corner with that scaling.

Every func hold check passed at all three corners, as did the clock slew
check, which failed on four pins in r06. The shift misses are the raw reset
paths from rx_rst_n into the core_clk side in test_mode, which the flow mode
never times. Electrical misses fell from 110 pins to 17 (slew) and 14
(capacitance) at slow.

A trial hold repair in shift mode on r09's database, with the restored
budgets and the slow and fast corners loaded but without routing, took the
worst of these from -1.71 ns to +0.05 ns in its own timing with a few delay
buffers. That round is not yet part of the ECO stage.

The sign-off command's verdict on r09 is given in the following table. The
clocks check failed only on its pending row, which no longer matched a miss.

==========================================  =================================================
Checks                                      Result
==========================================  =================================================
lock, design, bench, size, structure,       pass
antenna, crossings, placement, equiv,
coverage, grid, parasitics, corners,
constrained, exceptions, routing, macros,
power, gatesim, lvs, ir, mutants, rtl
electrical                                  open: 17 pins over slew, 14 over load at slow
slack                                       fail: setup at func slow, and four stale rows
clocks                                      fail: its pending row for slew is stale
sdc                                         fail: the narrowed shift reset budgets
drc, goals                                  pass, 0 markers in every deck
record                                      error: runs/signoff.csv has no row yet
==========================================  =================================================

The DRC decks took 167 minutes, most of it in one extra rule deck on one
core, and ``make signoff`` ended with SIGNOFF FAIL (25 checks passed).

The bench gave bench_min_strip_margin_cycles = 6,353 on the workload, and
the power check 97.7 mW at the typical corner. Static drop was 0.20% on VDD
and 0.32% on VSS.

The own checks passed on r09's final database, each run on its own with
absolute work folders while the DRC decks ran: the floorplan and scan check,
the clock tree check (1,875 clock nets within a fanout of 8, 264 named
leaves of 1 to 6 sinks, every named register on one), the scan shift
simulation of all eight chains (181 and 1,033 to 1,036 flops) and the
four-state reset check. At the end of ``make signoff`` the floorplan, clock
tree and reset checks passed again, but the scan shift simulation failed to
start: the Makefile gives it a relative work folder, and vvp, which runs
inside that folder, could not find its compiled simulation. The script now
resolves the folder first, as the reset check already did; that fix has not
been run through ``make signoff``.
