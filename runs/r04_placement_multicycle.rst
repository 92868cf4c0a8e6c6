.. ----------------------------------------------------------------------------
.. r04_placement_multicycle.rst
.. Placement with the multicycle merge test and clock gates
.. ----------------------------------------------------------------------------

=================================================
r04 Placement with the multicycle merge test
=================================================

The RTL of commit 9a6399a (one scan lane, merge test as a five-cycle
multicycle path, clock gates on the configuration registers) went through
synthesis, floorplan and placement on eight threads. Timing below is from
the committed SDC in ``func`` at the slow corner with placement parasitics
and ideal clocks. The flow's own report reads -19.33 ns because its written
SDC still held exceptions that scan replacement had emptied (fixed in the
same commit for later runs).

=================================  ==============================
Figure                             Value
=================================  ==============================
Logic cells at synthesis           65,500 (885,509 um2)
Standard cells at floorplan        72,179 (1,029,302 um2)
Core                               2,555.52 x 1,277.64 um
Die                                2,575.68 x 1,300.32 um
Utilization, plan's definition     52.9%
Placed cells                       94,011 (1,222,343 um2)
Scan chains                        8, 181 rx_clk flops on chain 0, 930 or 931 on chains 1 to 7
WNS, TNS                           -4.752 ns, -210.15 ns
Segment loop                       -0.022 ns (returning_address to B2 A_ADDR[4])
signoff --early                    PARTIAL, lock, constrained, exceptions and sdc pass
Floorplan check                    passed
=================================  ==============================

The failing endpoints were grouped by the unit of their start point.

.. code-block:: text

   u_splitter    100 endpoints  worst -4.752  u_splitter.chord_y[7] -> u_splitter.chord_square[30]
   u_merger      170 endpoints  worst -2.315  u_merger.merge_decision -> u_merger.test_su[24]
   u_localizer     1 endpoint   worst -0.088  M1 A_DOUT[32] -> capture flop

The multicycle merge test itself meets its five cycles. What misses in the
merger is the single cycle after the decision, in which the decision
selects the next operands and the moment adders run. The splitter's chord
square is still one cycle. Both are being moved into registered steps
ahead of their use.
