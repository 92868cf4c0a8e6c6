.. ----------------------------------------------------------------------------
.. r11_eco_rc_corners_shift.rst
.. ECO at sign-off's RC corners with a shift round, and its sign-off run
.. ----------------------------------------------------------------------------

=====================================================
r11 ECO at the RC corners, with a shift round
=====================================================

The ECO stage of commit 83772ff ran on r09's routed database
(5_3_fillcell.odb, RTL of 707c6d7), followed by finishing, on eight threads.
The stage's three rounds and the finishing targets were called by hand in a
build folder holding a copy of r09's results, since the flow's stamps would
have run the floorplan again after the constraints' shift budgets were
restored. Run r12 then rebuilt the same routed database from the committed
files with ``make`` and matched it bit for bit (runs/r12_rebuild_through_route.rst),
so r11 is what the committed flow of 83772ff builds.

The sign-off command then ran every check with ``--record`` on seven jobs,
and the own checks of ``make signoff`` ran beside it.

Changes against r09
===================

- Each extraction of the ECO writes one SPEF per corner, the capacitance
  scaled by 1.12 at slow and 0.88 at fast, the RC corners that sign-off
  times (flow/lib/corner_spef.tcl). r09's ECO had timed nominal RC at every
  corner.
- A first round reads the shift mode's constraints and repairs only hold
  and removal, with a margin of 50 ps. Two flow-mode rounds follow, with a
  setup margin of 50 ps.
- The constraints carry the locked shift budgets of the raw resets again.

Flow figures
============

The ECO's own figures, from its own extraction at the RC corners.

===================================  ===========================================
Figure                               Value
===================================  ===========================================
Round 1 (shift), before              hold -1.660 ns slow, -1.210 typ, -0.950 fast
Round 1 edits                        7 hold buffers; hold +0.060 ns in the
                                     round's own estimate; 14 nets routed again
Round 2 (flow), before               setup -1.400 ns at slow, hold +0.020 ns,
                                     71 slew, load and fanout misses
Round 2 edits                        15 tie cells moved, 6 clock sinks buffered,
                                     25 buffers in 79 nets, 64 cells resized,
                                     5 hold buffers; 272 nets routed again
Round 3 (flow), before               setup -0.130 ns at slow, hold +0.110 ns
Round 3 edits                        3 buffers, 10 cells resized; 49 nets
                                     routed again
Round 3, after                       setup -0.270 ns at slow, +2.650 typ,
                                     +3.010 fast; hold +0.050 ns or more;
                                     24 misses
Standard cells, final                86,801 cells, 1,260,545 um2 without fill
===================================  ===========================================

Each flow round's repair ended at +0.055 ns of setup in its own timing, and
the routing of its edits took that back to -0.13 and -0.27 ns. The repair
times its own new nets without wires (EST-0027). repair_design found the
slew and load misses and mended few of them: on 18 nets it inserted
nothing, and on seven drivers it stopped with RSZ-0075 (makeBufferedNet
failed).

Sign-off
========

=========================  ===========  ==============  ==============
Mode and corner            Setup (ns)   Hold (ns)       Result
=========================  ===========  ==============  ==============
func slow, max RC          -0.275       +0.109          2 endpoints
func typical               +2.593       +0.081
func fast, min RC          +2.967       +0.052
shift slow                 +5.877       +0.269
shift typical              +6.755       +0.146
shift fast                 +7.212       -0.0006         removal, 1 pin
=========================  ===========  ==============  ==============

- slack failed on two items. Setup at func slow missed by 0.275 ns on two
  endpoints (TNS -0.303 ns), both the merger's five-cycle test into
  merge_decision, against -1.040 ns on 49 endpoints in r09. Removal at shift
  fast missed by 0.6 ps at u_input_reset.sync's reset pin from rx_rst_n,
  against -0.953 ns in r09. The pending row for shift hold had nothing left
  under it, which the check also reported.
- electrical stayed open: slew on 10 pins at slow (r09: 17), load on 14
  pins at slow and 5 at typical (r09: 14 and 6), on the same nets as r09.
  The worst is a 2.97 ns edge against 2.51 ns on an xnor2_1 that drives
  229 fF of extracted wire; the repair's own estimate of that net gives a
  0.75 ns edge (a trial session on this database).
- The run ended SIGNOFF FAIL with 27 checks passed: lock, design, size,
  bench, structure, placement, coverage, antenna, crossings, grid, equiv,
  macros, parasitics, corners, exceptions, constrained, clocks, sdc,
  gatesim, power, routing, ir, mutants, lvs, rtl, drc (after 150 minutes)
  and goals. record was not applicable in the run that writes the row;
  runs/signoff.csv holds r11's row.

Own checks
==========

The floorplan and scan check first failed in this build folder, because the
copy of r09's results lacked the floorplan and placement databases that it
reads; with them copied in it passed. The clock leaf check, the scan shift
simulation of all eight chains and the four-state reset check passed.
