.. ----------------------------------------------------------------------------
.. r06_first_full_pass.rst
.. First pass through clock tree, routing, GDS and sign-off
.. ----------------------------------------------------------------------------

==========================
r06 First full pass
==========================

The RTL of commit dc90946 went through the whole flow on eight threads and
then through every check of ``signoff run``, with the flow of commits e0c6f01
to 6ccb82c. The placement was made before those commits changed the
constraints and the scan stitching, and the later stages were run on it.
The sign-off run and the project's own checks read the GDS and database of
this run.

Flow
====

The flow stages gave the following figures. Timing in the flow is read
with scan_en free and both corners loaded.

==========================  ==============================================================
Stage                       Result
==========================  ==============================================================
Placement                   73,800 standard cells at floorplan, 52.6% utilization
Clock tree                  1,876 clock buffers (84,388 um2), 280 named leaves
                            (51 config, 229 segment), 8 sinks moved, 3 leaf copies
SRAM clocks                 0.39 to 0.51 ns ahead of the registers' mean of 3.03 ns (slow)
After clock tree repair     WNS -2.10 ns, TNS -26.0 ns (func, slow, placement parasitics)
Global route                23 overflows with Metal3 at 0.50, none at 0.40
After global route repair   WNS -1.22 ns
Detailed route              0 violations, 577,749 vias
Antennas                    179 at global route and 12 after detailed route, all repaired,
                            155 diodes
Final standard-cell area    1,322,990 um2 (macros 1,166,149 um2)
==========================  ==============================================================

Three faults of the flow were found and fixed on the way.

- The SDC that the flow writes after scan replacement held two blanket
  exceptions, ``set_max_delay 8.0 -from [list core_clk rx_clk]`` and the
  same from both reset ports, left when scan replacement emptied the pin
  lists of the crossing bounds. After the clock tree they timed the merge
  test's five-cycle path at 8 ns (slack -20.35 ns). The floorplan and clock
  hooks now remove exceptions that start at a clock or a reset port before
  the constraints are read again.
- With scan_en free in the flow, its rx_clk budget was also timed into
  core_clk registers at the clocks' closest edges (-7 ns). The flow's mode
  now drops the paths between the clocks through the test inputs.
- A reset port's budget of half a period plus the built tree's latency of
  3.15 ns left 0.6 ns to reach the reset synchronizer at the far edge within
  the 8.0 ns bound. Outside ``shift`` the reset ports are now asynchronous
  inputs with only that bound.

The first finishing run stopped in the GDS merge, because the SRAM layouts
were not named (commit 6ccb82c).

SRAM paths after the clock tree
===============================

With the SRAM clocks about 0.5 ns early, the SRAM input and read paths after
the clock tree (placement parasitics, one corner loaded at a time) were as
follows.

======  =============================  ===========================  ==================
Corner  SRAM input hold below zero     SRAM input setup below zero  Worst SRAM read
======  =============================  ===========================  ==================
slow    none                           none                         +0.275 ns (M1)
fast    none                           none                         +5.227 ns
======  =============================  ===========================  ==================

After routing, sign-off found one SRAM input hold miss, M0's A_DIN[35] from
u_localizer.assembled, by 0.110 ns at the fast corner.

Sign-off
========

``signoff run signoff/edgel_linker.toml`` ran from a clean worktree of the
flow's commit, both modes at the slow, typical and fast corners. The checks
that failed are given below, and the rest passed: design, bench, placement,
size, antenna, coverage, grid, equiv, parasitics, corners, macros,
exceptions, constrained, sdc, gatesim, power, mutants, routing, ir, lvs and
rtl. The lock check printed N/A, since the worktree had no locked copy next
to it.

.. code-block:: text

   FAIL  slack        setup/func/slow      -1.3476 ns, 177 of 14610 endpoints (splitter)
                      hold/func/typ        -0.0873 ns, 1 endpoint (M0 A_DIN)
                      hold/func/fast       -0.1096 ns, 31 endpoints
                      removal/shift/slow   -2.1476 ns, rx_rst_n to the core reset synchronizers
                      hold/shift/fast      -0.5934 ns, 187 endpoints, rx_rst_n through the bypass
   FAIL  electrical   slew/func/slow       106 pins over, worst 3.904 ns (at most 2.507)
                      capacitance/func/slow 110 pins over, worst 521.4 fF (at most 300)
   FAIL  clocks       slew/func/typ        278.43 ps (at most 150), 4 of 6895 pins
   FAIL  structure    constant_output      vertex_tdata[15]
   FAIL  crossings    unlisted/func        u_cdc.read_bin[4] to the read pointer synchronizer

The worst timing by mode and corner is given in the following table.

======  ======  ============  ===========
Mode    Corner  Setup (ns)    Hold (ns)
======  ======  ============  ===========
func    slow    -1.348        +0.052
func    typ     +2.352        -0.087
func    fast    +2.803        -0.110
shift   slow    +5.713        -2.148
shift   typ     +6.636        -1.515
shift   fast    +7.161        -1.150
======  ======  ============  ===========

Power on the workload is 94.4 mW at the typical corner, and the static drop
is 0.22% on VDD and on VSS, fed at the block's TopMetal1 pins. The flow's
own drop analysis, at its default activity of 2.16 W, reported 31.8% on VDD
and 55.2% on VSS, concentrated in the channel east of P1. That analysis is
not the sign-off figure, and its cause was not looked into.

The top bit of x is constant because x is below 2,048, so it is now allowed
with that reason. Synthesis merges the Gray read pointer's top bit with the
equal binary bit, so the crossing list now names ``u_cdc.read_bin[4]``. A
run of ``--only crossings,structure`` with that configuration, on the same
netlist, passed both.

Own checks
==========

On the final database of this run, the floorplan check, the clock leaf check
(1,746 clock nets, widest 8 sinks, 280 named leaves within 6), the scan
shift simulation (eight chains of 181, 960 six times and 954 flops) and the
four-state reset check passed.

DRC
===

The kit's decks ran on the merged GDS, in tiles over the die's 3.4 mm2.
When this record was written, 85 minutes into the DRC, the front-end,
back-end, wells and four of the six extra rule decks had finished with no
marker, and two extra rule decks were still running. The run's verdict and
the last two decks are therefore not recorded here.
