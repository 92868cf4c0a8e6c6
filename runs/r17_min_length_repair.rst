.. ----------------------------------------------------------------------------
.. r17_min_length_repair.rst
.. Repairs of the minimum length revision with its extracted wires
.. ----------------------------------------------------------------------------

==================================================================
r17 to r25 Repairs of the minimum length revision
==================================================================

r16's revision missed setup by 0.619 ns and hold by 0.0034 ns (runs/r16).
Each of these runs loads the edit's result (5_5_edit.odb) with the
extraction of its wires, repairs it in flow/lib/eco_min_length_repair.tcl,
routes the cells that changed, and finishes the revision with ``make
eco-revision``. Every run started from the same edit of r16, whose stamp
was carried over with the target's own digest, on eight threads beside
sign-off runs.

==========  ========  =====================================================
Run         Commit    Repair
==========  ========  =====================================================
r17         5ce1f4e   setup by sizing only, then hold
r18         8a74810   load and slew first, then sizing, then buffering
                      with the new nets at their half-perimeter load
r19         e6ebcd9   as r18, with repair_timing's gate cloning allowed
r20         1edb004   as r19, with drivers of five or more loads on a path
                      below the margin cloned by the script itself
r21         65c2f29   as r20, with buf_1 barred before the load repair too
r22         e81320a   as r21, with the sinks of a slow clock leaf drawn
                      toward it and each driver over its load limit sized
                      up
r23         2224370   as r22, with drivers above 95% of their load limit
                      sized up, and nets left in antenna miss routed again
r24         5dcd2ac   as r23, with a buf_4 beside each gate pin left in
                      antenna miss in place of the second routing
r25         6a64d3a   r24's repair, then a last sizing step on its own
                      extraction in a session of its own
==========  ========  =====================================================

The repair's own figures at slow with max RC, from the edit's extraction,
are given in the following table (ns). r17 and r19 were stopped once a later
run had superseded them; r17 in its antenna round, r19 in detailed routing.

==========  ==========  ==========  ==========  ==========================
Run         Before      Sized       Last step   Cells added by the repair
==========  ==========  ==========  ==========  ==========================
r17         -0.619      -0.036      -0.036      1 hold buffer, then 6 diodes
r18         -0.619      -0.036      -0.036      6
r19         -0.619      -0.036      -0.036      6
r20         -0.619      -0.036      +0.051      7
==========  ==========  ==========  ==========  ==========================

- Sizing resized 32 cells and left g_table[1]'s A_MEN 0.036 ns short, behind
  eco_min_length_136791, a nor2_2 of the split gate's cone that the edit made
  and that drives seven loads (59 fF, 0.37 ns), where the base's cell in its
  place drove two.
- In these incremental sessions every buffering and cloning move of
  repair_timing failed (RSZ-0075, "makeBufferedNet failed") on every driver of
  that path, so r18 and r19 changed nothing there.
- r20's script gave six of the seven loads to a copy of the nor2 beside it,
  and sizing then reached +0.051 ns at the estimate.
- Hold at fast: one buffer took u_chainer.frame_merge_tol[1]/SCD from
  -0.0034 to +0.056 ns in every run.

r20 after routing
=================

r20 ran to the end: the clone and 38 changed cells were legalized, 92 nets
routed again, and two antenna rounds added 4 diodes. Its timing sessions
gave -0.375 ns of setup at slow, +2.643 ns at typical and +3.076 ns at fast,
and hold of +0.123, +0.090 and +0.015 ns. The segment loop
(scripts/loop_slack.tcl) gave +0.327 ns of setup at slow and +1.108 ns of
hold at fast.

``signoff run signoff/edgel_linker_eco.toml --only
equiv,frozen,goals,slack,clocks,electrical,antenna,placement,parasitics,routing``
of commit 36c373c then read r20's database. Its results are given in the
following table.

=====================  =====================================================
Check                  Result
=====================  =====================================================
equiv                  passed: the routed revision equals its synthesis
frozen                 passed (ports, pins, pin order, outline, clock tree
                       with the 38 new sinks excepted)
goals                  cells_added 144 (at most 150) and cells_moved 42 (at
                       most 300) passed; the bench figure was not measured
                       by this partial run
antenna, placement,    passed
parasitics, routing
slack                  failed: setup at func slow -0.375 ns on 80 of 15,756
                       endpoints (11.76 ns in all); hold passed everywhere
                       (+0.056 ns at fast)
clocks                 failed: clock pin slew 155.2 ps at typical on 7 new
                       flops (at most 150 ps), the first
                       u_chainer.strip_split_tol_length[0]
electrical             failed: capacitance on 3 pins, the worst _167907_/Y at
                       314.4 fF (at most 300)
=====================  =====================================================

The worst setup path runs from u_splitter.read2_bank[1] through
fanout32547, a buf_1 that this repair's load step had inserted, to
u_splitter.lane_length_y[0][1]. Timed without wire when it was placed, the
buffer drove 153 fF once routed with a 0.96 ns edge. buf_1 had been barred
only for the buffering step after it. r21 bars it from the start.

The added cells of the figure are the edit's 129, its 8 buffers and the
repair's 7; the antenna diodes are not counted by the command. The clock pin
slew comes from the leaf to flop wires of the edit (median 226 um), which no
repair on the routed database can shorten, since the tree stays as it is.

r21
===

r21 (commit 65c2f29) bars buf_1 before the load step, and is otherwise r20.
Its repair gave +0.051 ns at the estimate, added 7 cells, and its two
antenna rounds 6 diodes. Its finished database, timed one corner a session
with its extraction, gave the figures of the following table (ns).

==========  ==========  ==========
Corner      Setup WNS   Hold WNS
==========  ==========  ==========
slow        +0.0123     +0.1232
typical     +2.6426     +0.0897
fast        +3.0756     +0.0163
==========  ==========  ==========

The segment loop gave +0.318 ns of setup at slow (scripts/loop_slack.tcl).
``signoff run signoff/edgel_linker_eco.toml --only
slack,electrical,frozen,goals`` of commit 65c2f29 then read r21's database.
slack passed on all 42 items: setup +0.0123 ns at func slow, hold
+0.0559 ns at func fast, and shift hold +0.1005 ns at fast. frozen passed,
and goals gave cells_added 144 and cells_moved 42 within their bounds (its
bench and die figures were not measured by this partial run). electrical
failed on the same 3 pins as r20 (worst _167907_/Y at 314.4 fF). The checks
that this run left out were not run on r21, and the clock pin slew of the
seven new flops, which r21 does not change, still stands, so r21 is not
signed off.

r22
===

r22 (commit e81320a) adds two steps to r21's repair, each for a miss of
r21's database that sign-off had named.

- **Clock pin slew.** The seven pins at 155.2 ps all sat on one net, that
  of clk_leaf_sink_eco_632424. That leaf is no leaf of the tree builder's:
  it is a buf_4 that the base's ECO placed beside one register with a slow
  clock edge (flow/lib/eco.tcl), and the edit took it for a named leaf and
  hung six new flops on it, up to 300 um away. The edit's extraction gave
  its net 138 fF and 155 ps at typical and 255 ps at slow, where the slowest
  buf_16 leaf of the tree had 186 fF and 119 ps at slow (a probe session on
  the edit's database, not committed). The repair now draws every sink
  more than 100 um from a leaf whose extracted edge is over 0.2 ns toward
  that leaf, to 100 um, and times the drawn cells' data nets at their
  half-perimeter load. It drew five flops (from 145 to 300 um).
- **Load.** The three pins over 300 fF are base cells, two buf_1 and an
  inv_1, whose nets the edit had loaded or routed longer (_167907_/Y from
  295 fF in the base to 314 fF); none carries an antenna diode, so the
  pending row's earlier reason was wrong. repair_design had found them and
  left them, since in this session it builds buffer trees with no wire
  (EST-0027). Each driver over its Liberty limit now takes the next drive
  of its function, whose limit is twice as high. Four were sized.

The repair's estimate and its added cells were r21's (+0.051 ns at slow,
7 cells). Its finished database gave, in its own sessions, +0.0145 ns of
setup at slow and +0.0164 ns of hold at fast.

``signoff run signoff/edgel_linker_eco.toml --only
slack,clocks,electrical,antenna`` of commit e81320a then read r22's
database.

=====================  =====================================================
Check                  Result
=====================  =====================================================
slack                  passed on all 42 items: setup +0.0145 ns at func
                       slow, hold +0.0559 ns at func fast
clocks                 passed every item; the pending row of the clock pin
                       slew was reported as to be removed, since nothing
                       fails under it any more
electrical             failed on one pin, _168058_/Y at 301.4 fF (at most
                       300): an inv_1 at the limit in the repair session,
                       whose net was routed again beside the sized cells
antenna                failed on one net: net26156 at
                       eco_min_length_188058/B, the edit's or2, on Metal2 at
                       a ratio of 240.9 (at most 200)
=====================  =====================================================

The antenna miss came from the repair's routing. eco_route's three antenna
rounds each reported a diode placed for net26156, yet the net kept the
edit's three diodes and its gate pin's Metal2 run stayed in miss: the router
joined the diodes to other branches of the net. In r21 the same net had
been cleared by a fourth diode. r23 takes both misses up.

r23
===

r23 (commit 2224370) changes r22's two new steps.

- Each driver whose extracted load is above 95% of its Liberty limit at
  any corner is sized up, not only those over it. In r22 the margin between
  the repair session's load and the routed one was 1.3 fF on _168058_/Y.
- A net that eco_route's antenna rounds leave in miss loses its whole
  wire, takes the diodes that repair_antennas gives it from its global
  route, as in the flow's routing step, and is routed again, at most twice.

r23 sized 11 drivers, from 286.8 to 314.4 fF of their 300 fF: six inv_1,
three buf_1 and two sdfrbpq_1 (among them _168058_/Y at 300.1 fF), and drew
the same five flops as r22. Its estimate before routing was r22's. eco_route's
antenna rounds then left net26156 in miss as in r22, and the first
antenna pass routed the net's whole wire again: repair_antennas found no
miss on its global route, and the router drew the same Metal2 run to the
or2's pin (the miss stood after the pass). r23 was stopped in its second
pass, before any extraction, so it has no figures of its own.

r24
===

r24 (commit 5dcd2ac) is r23 with the second routing replaced. A gate pin
that eco_route's rounds leave in miss gets a buf_4 beside it, which drives
that pin alone; the Metal2 run then ends on the buffer's input, whose gate
of 0.3146 um2 against the or2's 0.1807 um2 takes the ratio from 240.9 to
about 138.

Its repair sized the same 11 drivers as r23, and eco_route's rounds left
net26156 in miss as before; the new step put eco_min_length_antenna_1
beside eco_min_length_188058/B, and the routing after it found no antenna
miss. The estimate after the step stayed at +0.051 ns at slow. The finished
database, timed one corner a session, gave the figures of the following
table (ns), with the segment loop from scripts/loop_slack.tcl.

==========  ==========  ==========  ============  ===========
Corner      Setup WNS   Hold WNS    Loop setup    Loop hold
==========  ==========  ==========  ============  ===========
slow        -0.0542     +0.1232     +0.284        +3.151
typical     +2.6426     +0.0897     -             -
fast        +3.0755     +0.0163     +5.025        +1.113
==========  ==========  ==========  ============  ===========

``signoff run signoff/edgel_linker_eco.toml --only
slack,clocks,electrical,antenna,bench,goals,frozen`` of commit 5dcd2ac then
read r24's database.

=====================  =====================================================
Check                  Result
=====================  =====================================================
antenna                passed
electrical             every measured item passed; the check failed only on
                       the pending row of the load miss, which nothing
                       fails under any more
clocks                 passed
frozen                 passed
slack                  failed: setup at func slow -0.054 ns on one endpoint,
                       u_splitter.buffer to g_bank[2].u_sram.u_macro/A_MEN;
                       hold passed (+0.056 ns at func fast)
bench, goals           not measured: the run was started in a checkout whose
                       cases had not been generated (``make cases``), so
                       every bench run stopped on a missing case file and
                       goals had no bench or die figure. This was the
                       command line's fault, not the design's.
=====================  =====================================================

The new miss is a base net that the repair did not touch. On the path,
place27312 (a buf_1 of the base) drives net27304 over 600 um to two loads;
its pins are the same in r22 and r24, but the detailed router, rerouting
its neighbours, gave it a longer route: 95 fF and 0.488 ns in r22, 124 fF
and 0.591 ns in r24 (slow, max RC, read in a probe session of each final
database, not committed). That took the path from inside the margin to
-0.054 ns. The repair's own estimate cannot see such a change, since it
comes after the repair. r25 adds a last sizing pass in a fresh session on
the repair's extraction, as the base's eco_final stage does.

Results by run
==============

==========  =========  ==========  ==========  ===========  ==========
Run         Setup      Clock pin   Load        Antenna      Sign-off
            func slow  slew, typ   (300 fF)                 checks run
==========  =========  ==========  ==========  ===========  ==========
r20         -0.375     155.2 ps    3 pins      passed       10
r21         +0.012     not run     3 pins      not run      4
r22         +0.0145    130.4 ps    1 pin       1 net        all
r24         -0.054     passed      passed      passed       7
r25         +0.0644    127.3 ps    passed      passed       14
r25 in r26  +0.0644    127.3 ps    passed      passed       all (PASS)
==========  =========  ==========  ==========  ===========  ==========

r22's whole sign-off (``make signoff-eco SIGNOFF_RECORD=--record`` of
commit e81320a, with NUM_JOBS=5) passed 27 checks, drc, lvs, equiv, gatesim,
rtl, mutants, routing, power, ir, frozen, slack and both ECO goals among
them: cells_added 144, cells_moved 44, cells_resized 74, setup +0.0145 ns at
func slow, hold +0.0559 ns at func fast, clock pin slew 130.4 ps at most,
static drop 0.317% (3.80 mV), power 98.1 mW. It failed antenna (net26156),
load (_168058_/Y at 301.4 fF) and the clocks check's pending row of the
clock pin slew, under which nothing failed any more. Its own checks passed:
the clock leaf check (264 named leaves with 1 to 8 sinks), the scan shift of
all eight chains, and the segment loop at +0.325 ns of setup at slow and
+1.104 ns of hold at fast. Its row of runs/signoff.csv was written in that
run's checkout and is not committed, since the run failed.

r25
===

r25 (commit 6a64d3a) runs flow/lib/eco_min_length_final.tcl after r24's
repair: it loads the repair's result (kept as 5_6_repair.odb) with its own
extraction, repairs setup by sizing alone with a 0.05 ns margin, and routes
the resized cells' nets again. It started from a copy of r24's build folder,
and its steps (the last sizing, the finishing steps and the three timing
sessions) were run by a script with the same commands as ``make
eco-revision``, since the target would have run r24's repair again; the
revision's stamp was then written with the target's own digest.

The step read -0.0542 ns at slow, resized 3 cells for +0.0643 ns, and
routed 6 nets again with no antenna miss. The finished database, timed one
corner a session, gave the figures of the following table (ns).

==========  ==========  ==========  ============  ===========
Corner      Setup WNS   Hold WNS    Loop setup    Loop hold
==========  ==========  ==========  ============  ===========
slow        +0.0644     +0.1232     +0.285        +3.152
typical     +2.6425     +0.0897     -             -
fast        +3.0755     +0.0163     +5.025        +1.113
==========  ==========  ==========  ============  ===========

``signoff run signoff/edgel_linker_eco.toml --only
lock,design,bench,slack,clocks,electrical,antenna,frozen,goals,equiv,placement,parasitics,routing,size``
of commit 6a64d3a then read r25's database. Every measured item of the 14
checks passed: setup +0.0644 ns at func slow, hold +0.0559 ns at func fast,
clock pin slew 127.3 ps at most, no load, slew, fanout or antenna miss,
equiv, frozen, routing, and the goals with cells_added 145 (at most 150),
cells_moved 47 (at most 300) and 83 cells resized. The slack check failed
only on the pending row of r24's setup miss, under which nothing fails any
more; the row is removed. The clock leaf check (``--leaf-sinks 8``) and
the scan shift of all eight chains passed on the same database.

Not run on r25 in that partial run: drc, lvs, gatesim, rtl, mutants,
coverage, power, ir, grid, macros, crossings, structure, corners, sdc,
constrained and exceptions. Run r26 (runs/r26_release_signoff.rst) then ran
the whole sign-off command on r25's database, and it passed.
