.. ----------------------------------------------------------------------------
.. r14_eco_changed_net_load.rst
.. ECO with the wire load of changed nets, and its sign-off
.. ----------------------------------------------------------------------------

=====================================================
r14 ECO with the wire load of changed nets
=====================================================

The ECO and finishing stages of commit 3842970 ran with ``make eco`` and
``make finish`` on eight threads, in a copy of r13's build folder, whose
stamps held through routing, so the three ECO rounds started again from
r12's routed database. ``make signoff`` then ran the sign-off command with
``--record`` on seven jobs and the own checks, from a worktree of commit
4e597dc, whose flow files are those of 3842970 and whose pending list was
empty.

Change against r13
==================

- Every net whose pins the repair changed gets ``set_load`` of its
  half-perimeter times the signal wire capacitance of the layer RC, scaled
  by 1.12, and repair_design and repair_timing run a second time with it.
  The timer refuses placement estimates beside extracted parasitics
  (EST-0104), so these nets had been timed without wire (EST-0027).
- The repair places no buf_1, and the flow rounds keep 0.1 ns of setup
  margin instead of 0.05 ns.

ECO rounds
==========

The ECO's own figures at slow with max RC are given in the following table,
against r13's.

=====================  ===============================  ===============================
Round                  r13                              r14
=====================  ===============================  ===============================
2, before              -1.400 ns, 71 misses             -1.400 ns, 71 misses
2 edits                198 cells, 369 nets routed       205 cells, 390 nets routed;
                                                        188 nets carried their wire
3, before              -0.100 ns, TNS -0.50, 3 misses   -0.060 ns, TNS -0.09, 1 miss
3 edits                12 cells, 31 nets routed         9 cells, 38 nets routed;
                                                        19 nets carried their wire
3, after               -0.360 ns, TNS -1.23, 0 misses   +0.080 ns, TNS 0, 0 misses
=====================  ===============================  ===============================

Round 3 no longer lost what it repaired: the routing of its edits moved the
worst slack by -0.03 ns against -0.26 ns in r13.

Sign-off
========

============================  ===========  ===========  ===================
Mode and corner               Setup (ns)   Hold (ns)    Result
============================  ===========  ===========  ===================
func slow, max RC             -0.0098      +0.122       1 endpoint
func typical                  +2.559       +0.089
func fast, min RC             +2.934       +0.056
shift slow                    +5.877       +0.333
shift typical                 +6.755       +0.192
shift fast, min RC            +7.212       +0.086       removal included
============================  ===========  ===========  ===================

- slack failed on one item, setup at func slow: -0.0098 ns on 1 of 15,680
  endpoints, from u_splitter.threshold[46] to g_table[1]'s A_MEN. The
  register's output drives 280 fF, and an o21ai_1 on the path drives
  68 fF with a 1.05 ns edge.
- The ECO's own report, made in its session after the last round on the
  same extracted SPEF, gave +0.080 ns at slow. Fresh sessions on the final
  database give -0.010 ns on this path, with the slow corner alone or all
  three corners loaded, and with the flow's written SDC or the committed
  one. The difference was not found. The last round never saw the path, so
  the next attempt must judge the ECO's result in a fresh session.
- electrical passed every slew, load and fanout item, as in r13.
- The segment loop had +0.083 ns of setup at slow, +3.298 ns at typical
  and +1.106 ns of hold at fast (scripts/loop_slack.tcl).
- lock, design, bench, placement, structure, size, antenna, coverage,
  crossings, equiv, grid, parasitics, electrical, corners, macros,
  exceptions, constrained, clocks, sdc, routing, gatesim, power, ir,
  mutants, lvs, rtl, drc (after 148 minutes) and goals passed: 28 checks,
  SIGNOFF FAIL on slack alone. Standard cells cover 1,262,739 um2 (86,897
  placed cells, 68,516 logic cells), the die 3,487,415 um2, power on the
  workload is 97.7 mW, and the static drop is 0.20% on VDD and 0.32% on VSS.
  Eight mutants survive, the same as in r13. runs/signoff.csv holds r14's
  row.
- The own checks of ``make signoff`` passed: floorplan and scan, clock
  leaves, the scan shift of all eight chains and the four-state reset check
  with each reset alone and both together.
- ``make views`` wrote the views of this database and ``make check-views``
  failed on one item, the shift-mode timing model of core_rst_n at slow,
  0.060 ns off the flat timing against a tolerance of 0.05 ns.
