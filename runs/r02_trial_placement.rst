.. ----------------------------------------------------------------------------
.. r02_trial_placement.rst
.. Trial placement on the designed floorplan
.. ----------------------------------------------------------------------------

===============================
r02 Trial placement, first time
===============================

The RTL of commit ddc4b88 with SCAN_LANES = 1 went through synthesis, the
designed floorplan, scan replacement, global and detailed placement with the
slow and fast corners loaded, on four threads.

=================================  ==============================
Figure                             Value
=================================  ==============================
Standard cells at floorplan        66,993 (992,651 um2), scan flops in
Core                               2,532.96 x 1,266.30 um
Die                                2,553.12 x 1,288.98 um
Utilization, plan's definition     52.6%
Scan chains                        8, chain 0 with 181 rx_clk flops, chains 1 to 7 with 979 each
Global placement                   84,055 cells, 1.144 mm2, WNS -4.632 ns, TNS -695.96 ns
Detailed placement                 WNS -4.53 ns, TNS -698 ns
=================================  ==============================

The failing endpoints were grouped by the unit of their start point.

.. code-block:: text

   u_merger      280 endpoints  worst -5.075  u_merger.step[0] -> u_merger.v_x[12]
   u_splitter    155 endpoints  worst -3.826  u_splitter.chord_y[1] -> u_splitter.chord_square[31]
   u_localizer    11 endpoints  worst -0.638  u_localizer.m1 A_DOUT[34] -> u_localizer.m1.dout[34]
   scan_en       679 endpoints  worst -0.351  scan_en -> u_splitter.stack_address[13][4]/SCE
   u_filter       31 endpoints  worst -0.156  P3 A_DOUT[31] -> capture flop

Diagnosis. The merger ran its four multiplications on one shared unit of
about 30 logic levels a cycle, plus a 54-bit adder. The splitter squared the
chord in a single cycle. Both are arithmetic that the schedule leaves time
for but the RTL did not spread. The SRAM read paths miss because the clocks
are ideal here. The plan clocks the SRAMs about 0.5 ns early, which only
clock tree synthesis gives. The scan_en paths exist only in the flow's own
timing, which leaves scan_en free so that shift paths get hold repair.

Fix. The merge test became one combinational datapath from registered
operands to a registered decision, timed as a five-cycle multicycle path
with assertions that hold it (commit 785e8c1). The splitter's chord square,
threshold product and maximum square are spread over the cycles between a
chord's start and its decision.

Not checked in this run: clock tree, hold, routing, IR drop.
