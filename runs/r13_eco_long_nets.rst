.. ----------------------------------------------------------------------------
.. r13_eco_long_nets.rst
.. ECO with geometry buffering of long nets, and its sign-off
.. ----------------------------------------------------------------------------

=========================================================
r13 ECO with buffering of long nets by their geometry
=========================================================

The ECO and finishing stages of commit b8b3428 ran with ``make eco`` and
``make finish`` on eight threads, in the build folder that run r12 had filled
with ``make`` from the committed files through routing. The stage buffers
every net whose extracted slew or load breaks a limit, with a buf_8 beside
the driver and repeaters at most 300 um apart toward far loads, and the
shift round's hold margin is 0.1 ns. ``make signoff`` then ran the sign-off
command with ``--record`` on seven jobs and the own checks, from a worktree
of commit d499b97, whose flow files are those of b8b3428.

ECO rounds
==========

The ECO's own figures at slow with max RC are given in the following table.

=====================  =========================================================
Round                  Figures
=====================  =========================================================
2 (flow), before       setup -1.400 ns, 71 slew, load and fanout misses
2 edits                28 nets with an extracted miss, 80 buffers on them;
                       198 cells added, resized or moved; 369 nets routed again
3 (flow), before       setup -0.100 ns, TNS -0.50 ns, 3 misses
3 edits                3 buffers from repair_design, 9 cells resized;
                       12 cells changed, 31 nets routed again
3, after               setup -0.360 ns, TNS -1.23 ns, no slew, load or
                       fanout miss
=====================  =========================================================

The geometry buffering cleared every electrical miss. The setup miss moved
the other way in round 3: before it the merger's five-cycle path had
+0.184 ns, after it -0.360 ns. Timing both databases with the same script
showed one new cell on the path::

   before  fanout32516/X (sg13g2_buf_1)  140 fF  0.807 ns
   after   fanout32516/X (sg13g2_buf_1)   72 fF  0.502 ns
           fanout32535/X (sg13g2_buf_1)  140 fF  0.854 ns

repair_design had split a fanout miss of test_n[10]'s tree with a buf_1,
which its own timing saw without wire, since the round logged
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
A trial that estimated placement parasitics before reading the SPEF, so that
changed nets would get an estimate, stopped with
``[ERROR EST-0104] inconsistent parasitics state``: the timer does not mix
the two. Commit 3842970 gives every changed net its half-perimeter wire load
with ``set_load`` and runs the repair again, and keeps buf_1 out of the
repair (run r14).

Sign-off
========

============================  ===========  ===========  ===================
Mode and corner               Setup (ns)   Hold (ns)    Result
============================  ===========  ===========  ===================
func slow, max RC             -0.360       +0.120       9 endpoints
func typical                  +2.592       +0.088
func fast, min RC             +2.934       +0.055
shift slow                    +5.877       +0.333
shift typical                 +6.755       +0.192
shift fast, min RC            +7.212       +0.086       removal included
============================  ===========  ===========  ===================

- slack failed on setup at func slow, -0.360 ns on 9 endpoints, TNS
  -1.229 ns, the worst the merger's five-cycle test into merge_decision,
  then the splitter's threshold partials from tol_square (-0.188 ns). The
  pending row for shift removal had nothing left under it, which the check
  reported as a failure of the row.
- electrical passed every slew, load and fanout item. Its two failures were
  the pending rows for slew and load, which had nothing left under them.
- The segment loop (B0's read registers to the chain banks' A_ADDR) had
  +0.042 ns of setup at slow and +1.131 ns of hold at fast
  (scripts/loop_slack.tcl).
- lock, design, bench, placement, size, structure, antenna, grid,
  crossings, coverage, equiv, macros, parasitics, corners, exceptions,
  constrained, clocks, sdc, gatesim, routing, power, mutants, ir, lvs,
  rtl, drc (after 173 minutes, at a lowered priority) and goals passed: 27
  checks, SIGNOFF FAIL. Standard cells cover 1,262,701 um2 (86,900 placed
  cells), power on the workload is 97.7 mW and the worst static drop is
  0.32%.
- The own checks of ``make signoff`` passed: floorplan and scan, clock
  leaves, the scan shift of all eight chains and the four-state reset check.

The pending rows for slew, load and removal were removed after this run
(commit de4dea6).
