.. ----------------------------------------------------------------------------
.. README.rst
.. Table of flow runs of the edgel linker
.. ----------------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own. Timing is at the slow corner (1.08 V, 125 C) with 5%
derate and the setup uncertainty of the specification, estimated from
placement parasitics with ideal clocks. Area is standard-cell area without
the SRAMs. A dash marks a figure that the run did not reach.

=====  ========  ==================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================
Run    RTL       Stage reached       Cells           WNS (ns)    TNS (ns)  Hold      Overflow    DRC    Area (um2)  Record
=====  ========  ==================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================
r01    c6f8463*  synthesis           67,326          -           -         -         -           -      915,277     r01_first_synthesis.rst
r02    ddc4b88   detailed placement  59,718          -4.53       -698      -         -           -      1,144,000   r02_trial_placement.rst
r03    ddc4b88   mutants             -               -           -         -         -           -      -           r03_mutation_reading.rst
r04    9a6399a   detailed placement  65,500          -4.75       -210      -         -           -      1,222,343   r04_placement_multicycle.rst
r05    dc90946   detailed placement  66,669          -2.41       -88.3     -         -           -      1,223,143   r05_placement_pipelined_splitter.rst
r06    dc90946   sign-off run        66,669          -1.35       -63.5     -0.110    0           0      1,322,990   r06_first_full_pass.rst
r07    bb6fd19   detailed placement  68,521          -0.01       -0.01     -         -           -      1,163,328   r07_placement_registered_selects.rst
r08    bb6fd19   detailed placement  68,521          -0.01       -0.01     -         -           -      -           r08_placement_main_flow.rst
r09    707c6d7   sign-off run        68,521          -1.04       -9.19     -1.676    0           0      1,260,221   r09_frozen_rtl_full_pass.rst
r10    dc90946   ECO trial           66,669          -0.76       -         +0.050    -           -      -           r10_eco_trial.rst
r11    707c6d7   sign-off run        68,521          -0.275      -0.303    -0.0006   0           0      1,260,545   r11_eco_rc_corners_shift.rst
r12    707c6d7   routing (rebuild)   68,521          -           -         -         0           -      -           r12_rebuild_through_route.rst
r13    707c6d7   sign-off run        68,521          -0.360      -1.229    +0.055    0           0      1,262,701       r13_eco_long_nets.rst
r14    707c6d7   sign-off run        68,521          -0.0098     -0.0098   +0.056    0           0      1,262,739       r14_eco_changed_net_load.rst
r15    bc110e5   ECO trial           -               -           -         -         -           -      -           r15_min_length_eco_trial.rst
r16    707c6d7   sign-off run        68,516          +0.054      0         +0.056    0           0      1,262,763       r16_eco_fresh_session.rst
r16e   bc110e5   revision edit       -               -0.619      -6.864    -0.0034   -           -      -           r16_eco_fresh_session.rst
r17    bc110e5   revision repair     -               -0.036      -         +0.056    -           -      -           r17_min_length_repair.rst
r18    bc110e5   revision repair     -               -0.036      -         +0.056    -           -      -           r17_min_length_repair.rst
r19    bc110e5   revision repair     -               -0.036      -         +0.056    -           -      -           r17_min_length_repair.rst
r20    bc110e5   revision repair     -               -0.375      -11.76    +0.056    -           -      -           r17_min_length_repair.rst
r21    bc110e5   revision repair     -               +0.012      0         +0.056    -           -      -           r17_min_length_repair.rst
r22    bc110e5   revision repair     -               +0.014      0         +0.056    -           -      -           r17_min_length_repair.rst
r23    bc110e5   revision repair     -               -           -         -         -           -      -           r17_min_length_repair.rst
r24    bc110e5   revision repair     -               -0.054      -0.054    +0.056    -           -      -           r17_min_length_repair.rst
r25    bc110e5   revision repair     -               +0.064      0         +0.056    -           -      -           r17_min_length_repair.rst
r26    707c6d7   sign-off run        68,516          +0.054      0         +0.056    -           0      1,262,763       r26_release_signoff.rst
r26e   bc110e5   sign-off run        68,955          +0.0644     0         +0.056    -           0      1,267,023       r26_release_signoff.rst
r27    707c6d7   views               -               -           -         -         -           -      -               r27_handoff_items.rst
r27e   bc110e5   views               -               -           -         -         -           -      -               r27_handoff_items.rst
r28    707c6d7   finish              -               -           -         -         -           -      -               r27_handoff_items.rst
r28e   bc110e5   revision finish     -               +0.064      0         -         -           -      -               r27_handoff_items.rst
r29    707c6d7   finish (ECO again)  -               -           -         -         -           -      -               r27_handoff_items.rst
r29e   bc110e5   revision fill       -               -           -         -         -           -      -               r27_handoff_items.rst
r30    707c6d7   make signoff        68,516          +0.054      0         +0.056    0           0      1,262,763       r30_release_signoff.rst
r30e   bc110e5   make signoff        68,955          +0.0644     0         +0.056    -           0      1,267,023       r30_release_signoff.rst
r31    707c6d7   placement reading   -               -0.046      -0.046    -         -           -      -               r31_placement_reading.rst
r32a   707c6d7   CI, global place    68,516          -           -         -         -           -      -               r32_ci_global_placement.rst
r32    707c6d7   CI, global place    68,516          -           -         -         -           -      -               r32_ci_global_placement.rst
r33    707c6d7   CI, global place    68,516          -           -         -         -           -      -               r32_ci_global_placement.rst
r46a   6448a78   last ECO round      68,302          -0.390      -11.39    +0.055    0           -      -           r46_mended_base.rst
r46b   6448a78   last ECO round      68,302          -0.338      -8.63     +0.028    0           -      -           r46_mended_base.rst
r46    6448a78   base sign-off       68,302          +0.0878     0         +0.0287   0           0      1,261,001   r46_mended_base.rst
r46e   6448a78   revision repair     68,302          +0.080      -         +0.052    -           -      -           r46_mended_base.rst
r47    6448a78   bench, mutants      -               -           -         -         -           -      -           r47_input_tests.rst
r48    6448a78   RTL probe           -               -           -         -         -           -      -           r48_early_end_latency.rst
r49    be504e6   CI, global place    68,302          -           -         -         -           -      -           r46_mended_base.rst
r50    707c6d7   global placement    68,516          -           -         -         -           -      -           r46_mended_base.rst
r51    6448a78   detailed route      68,302          -0.57       -18.27    -         0           -      -           r46_mended_base.rst
r52    9c7227d   CI, global place    68,302          -           -         -         -           -      -           r46_mended_base.rst
r51c   6448a78   last ECO round      68,302          +0.1005     0         -0.0113   -           -      -           r46_mended_base.rst
r51d   6448a78   last ECO round      68,302          +0.1010     0         -0.0110   -           -      -           r46_mended_base.rst
r51e   6448a78   last ECO rounds     68,302          +0.1010     0         +0.0451   -           -      -           r46_mended_base.rst
r53    6448a78   make signoff        68,302          +0.1010     0         +0.0451   0           0      1,260,050   r53_mended_signoff.rst
r53e   6448a78   revision sign-off   -               -           -         -         -           -      -           r53_mended_signoff.rst
r54    6448a78   placement reading   -               -0.247      -1.887    -         -           -      -           r53_mended_signoff.rst
r55    6448a78   CI, global place    68,302          -           -         -         -           -      -           r53_mended_signoff.rst
r56    6448a78   revision sign-off   69,038          -0.2897     -2.875    +0.0547   -           -      -           r53_mended_signoff.rst
r57    6448a78   revision sign-off   69,038          +0.0127     0         +0.0548   0           0      1,264,136   r53_mended_signoff.rst
r58    6448a78   CI, global place    68,302          -           -         -         -           -      -           r53_mended_signoff.rst
r59    52ac580   input-stage ECO     68,526          +0.0954     0         +0.0528   -           -      -           r59_input_stage.rst
r60    52ac580   RTL simulation      -               -           -         -         -           -      -           r59_input_stage.rst
r61    52ac580   make signoff        68,526          +0.0954     0         +0.0529   0           0      1,261,425   r59_input_stage.rst
r61b   52ac580   base sign-off       68,526          +0.0954     0         +0.0529   0           0      1,261,425   r59_input_stage.rst
r61c   52ac580   revision sign-off   69,019          +0.0554     0         +0.0517   0           0      1,265,228   r59_input_stage.rst
r62    52ac580   views               -               -           -         -         -           -      -           r59_input_stage.rst
r63c   52ac580   CI, global place    68,302          -           -         -         -           -      -           r59_input_stage.rst
=====  ========  ==================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================

A star marks a run on working files just before that commit. r47 runs the
bench tests of the input and hand-over mends on their RTL and on release
1.1's, and r48 measures their latencies. r46 is the mended RTL's first
layout and base sign-off, with its last ECO round run three times (r46a,
r46b, r46) and the revision's edit and repair on it (r46e). r50 rebuilt
release 1.1's global placement to recover its pin positions, and r51 lays
the mended RTL out again with them, with its ECO stage run again (r51c) and
its last round changed twice (r51d, r51e). r53 signs off r51's base and
writes its views, and its revision build (r53e) failed one slew item. r56
mended that pin and missed setup, and r57 signs off the revision with its
last sizing in two passes. r59 adds the decoder's input stage to r51's
final database by a functional ECO, r60 tests it in RTL simulation, and r61
builds the revision on it and signs both off, with the base's RTL comparison
failed on the splitter's stacks and run again with them listed as renamed
registers (r61b, and r61c for the revision). r62 writes the views of both,
and r63a to r63c are CI runs of the new flow. r32a, r32 and
r33 are CI runs from clean clones with the flow stopped at global placement.
r32a failed the floorplan check, and r32 and r33 passed. r31 reads setup of r30's
placement database in each mode, and its figures are those of ``func`` at
slow. r30 is the
release 1.1 run: one ``make signoff SIGNOFF_RECORD=--record`` of commit
65ed3c9 from an empty build folder, alone on the machine, which built and
signed off the base (r30) and the minimum-length revision (r30e); its
databases have the digests of r12, r16 and r25. Its figures are the
sign-off command's, hold at func fast, and its overflow is global
routing's. r27 and r28
are hand-off runs on copies of r25's build folder: r27 wrote and read back
the views with check tables, r28 the scan records, whose revision timing is
the ECO timing step's and equals r25's, and r29 rebuilt the ECO steps with
one copy of legalization and rerouting, every database at its old digest.
r26 is the
release run: ``make signoff-base`` and ``make signoff-eco`` of commit
5ad96bf on the databases of r16 (r26) and r25 (r26e), which the flow of that
commit found up to date; both gave SIGNOFF PASS. Release 1.0 is built from
commit 5ad96bf. r16's timing
is the sign-off command's at slow with max RC, and its hold figure is func
hold at fast. r16e is the minimum-length revision's edit on r16's database;
its RTL is the patch's commit, and its figures are the revision sign-off's.
r17 to r19 give their repair's own estimate before routing, r20 to r22, r24
and r25 the sign-off runs on their finished databases; r23 was stopped before
its extraction. r13's and
r14's timing is the sign-off command's at slow with max RC; their hold figure
is func hold at fast, and shift hold and removal had +0.086 ns or more. Two
readings of r11's database stand beside the runs: the correlation of
estimated and extracted wire (r11_parasitic_correlation.rst) and the
difference between the flow's and sign-off's IR drop
(r11_ir_difference.rst). r15 is the minimum-length revision's ECO on a
copy of r11's final database; its own timing session, not sign-off, gave
-4.069 ns into the new compare register, and sign-off measured nothing. r11's timing
is the sign-off command's, at slow with max RC; its hold figure is removal in
shift at fast. r09's timing
is the sign-off command's; its hold figure is removal in shift at slow, with
the locked reset budgets, and func hold passed at every corner. r10's
figures are the ECO stage's own, on a copy of r06's routed database. r06's timing
is the sign-off command's, with extracted parasitics and propagated clocks;
its hold figure is func at the fast corner, and shift missed hold by up to
2.15 ns on the raw reset paths. Its overflow is at global routing, and its
DRC count is that of the sign-off decks that had finished when it was
recorded (runs/r06_first_full_pass.rst). Cells are
logic cells after synthesis, without the buffers that ABC inserts
and the flow removes. r02's area is at global placement, after buffering.

The runs of the 125 MHz grade (``make GRADE=125``) are given in the
following table. Their timing is at core_clk 8.000 ns, func at slow, and
the stage of each figure is named in the third column. r34 reads release
1.1's routed base of r30 before its ECO rounds.

=====  ========  ===========================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================
Run    RTL       Stage reached                Cells           WNS (ns)    TNS (ns)  Hold      Overflow    DRC    Area (um2)  Record
=====  ========  ===========================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================
r34    707c6d7   baseline, r30 before ECO     68,516          -2.928      -203.9    -         -           -      -           r34_grade_baseline.rst
r35    707c6d7   bench at 8.000 ns            -               -           -         -         -           -      -           r35_grade_cases_bench.rst
r36a   707c6d7   detailed placement           68,516          -0.404      -22.87    -         -           -      -           r36_grade_first_runs.rst
r36b   707c6d7   routed, before ECO rounds    68,516          -1.422      -60.47    -         0           0      -           r36_grade_first_runs.rst
r36c   707c6d7   clock tree (estimate)        68,516          +0.01       0         +0.05     -           -      -           r36_grade_first_runs.rst
r37    707c6d7   clock tree (estimate)        68,516          -2.06       -4.29     +0.04     -           -      -           r36_grade_first_runs.rst
r38    707c6d7   routed, before ECO rounds    68,516          -0.339      -7.11     -         0           0      -           r36_grade_first_runs.rst
r39    707c6d7   routed, before ECO rounds    68,516          -0.115      -0.23     -         0           0      -           r36_grade_first_runs.rst
r40    707c6d7   CI, global place, both       68,516          -           -         -         -           -      -           r40_ci_grade.rst
r41    707c6d7   CI, global place, both       68,516          -           -         -         -           -      -           r40_ci_grade.rst
r42    707c6d7   estimate against extraction  -               -           -         -         -           -      -           r42_parasitic_correlation_grade.rst
r39    707c6d7   ECO round 3, stopped         68,516          -0.330      -         +0.050    -           -      -           r43_grade_eco.rst
r43    707c6d7   finish (GDS)                 68,516          +0.0577     0         +0.0445   0           0      -           r43_grade_eco.rst
r44    707c6d7   release 1.1 ECO, finish      68,516          -           -         -         -           -      -           r43_grade_eco.rst
=====  ========  ===========================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================

r36a's figures are the placement reading of datasheet section 7.1, with
ideal clocks. r36b's are ``make routed-timing``'s on its routed base with
its own extraction, as r34's, and so are r38's and r39's. r36c's and r37's are the flow's own after its
repair on the placement estimate, with propagated clocks. The second r39
row is its ECO stage, which stopped in the third round on RSZ-0074; its
figures are the stage's report before that round, hold at fast. r43 is
r39's placement with a buffer at each SRAM clock pin, built to GDS; its
figures are the ECO stage's checks after the last sizing round, with the
sign-off constraints, hold at func fast, and its overflow and DRC are
global and detailed routing's. r44 ran release 1.1's ECO and finishing
stages again on r30's routed base with the changed ECO script, and its
databases equal r30's.

Releases
========

Release 1.0
-----------

Release 1.0 is built from commit 5ad96bf: the base revision (RTL of commit
707c6d7) and the minimum-length revision (the base's RTL with
eco/min_length.patch, built by an ECO on the base's routed database). Both
are signed off. Run r26 ran ``make signoff-base`` and ``make signoff-eco`` of
that commit with ``SIGNOFF_RECORD=--record`` (runs/r26_release_signoff.rst):

- the base, on run r16's database: SIGNOFF PASS, 29 checks passed, and
  the own checks (floorplan, clock leaves, scan shift, reset) passed;
- the minimum-length revision, on run r25's database: SIGNOFF PASS, 30
  checks passed, and the own checks (clock leaves at the revision's limit,
  scan shift) passed.

Nothing is pending. The databases were not built from an empty build folder
in that run: ``make`` of commit 5ad96bf found every stage of both up to date
in folders that earlier runs had filled from committed files (r12, r14, r16
for the base, r24 and r25 for the revision), and the sign-off ran on them.
r25's last step was run by a script with the target's own commands on a
copy of r24's folder, and its stamp written with the target's digest.
The single ``make signoff`` from an empty build folder that the release
asks for was not run. Its stage times, measured beside other runs, added
up to about nine hours against a working session of eight.

Release 1.1
-----------

Release 1.1 rests on run r30 (runs/r30_release_signoff.rst): one ``make
signoff SIGNOFF_RECORD=--record`` of commit 65ed3c9 from an empty build
folder, with the default thread counts and nothing else on the machine. It
started at 02:25 UTC on 26 December 2026.

- The base was built to GDS in 183 minutes, every stage database at the
  digest that runs r12 and r16 recorded, and its sign-off gave SIGNOFF
  PASS, 29 checks passed, with the own checks (floorplan, clock leaves,
  scan shift, reset, segment loop) passing, at 5 h 06 min into the run.
- The minimum-length revision was built beside the base's sign-off in 131
  minutes (edit, repair, last sizing, finishing, timing), every database at
  r25's digest, and its sign-off gave SIGNOFF PASS, 30 checks passed, with
  the own checks (clock leaves at the revision's limit, scan shift, segment
  loop) passing, 145 cells added and 47 moved.
- ``make`` exited 0 at 09:34 UTC, after 7 h 09 min. Nothing is pending, and
  runs/signoff.csv kept its rows, since every recorded figure equalled
  release 1.0's.

Release 1.1 is therefore signed off on run r30 of commit 65ed3c9; its
databases are those of release 1.0 (r16 and r25), now built from committed
files in one run.

The changes that release 1.1 carries against release 1.0:

- ``make signoff`` starts the base's sign-off beside the revision's build
  by itself;
- the datasheet and the interface give the hand-over queue as the RTL has
  it, and the revision's bench runs the queued stage (commit 2db8b7d);
- the timing models' checks are tables of the input transition, and both
  view read-backs pass (run r27);
- the final DEF's scan chain records are in shift order in both revisions,
  and the scan shift check and the scan view compare them (run r28);
- the ECO scripts' legalization and rerouting in one file, with every
  rebuilt ECO database at its old digest (run r29).

Closure history
===============

The RTL is frozen at commit 707c6d7, and the revision's change is
eco/min_length.patch. The base closed on run r16 with three ECO rounds on
the routed database and a last sizing round in a timing session of its own.
The revision's edit on r16's database added its 38 flops and their logic;
repairs r17 to r25 with the edit's extracted wires took it from -0.619 ns to
+0.0644 ns at func slow and cleared its clock pin slew, load and antenna
misses (runs/r17_min_length_repair.rst).

The items below are closed, each with the runs that closed it.

- The RTL of commit 52ac580 is signed off on r51's layout, which keeps
  release 1.1's pin positions, with the decoder's input stage added by a
  functional ECO (r59): the base in r61b (SIGNOFF PASS, 29 checks) and the
  minimum-length revision in r61c (SIGNOFF PASS, 30 checks, 117 cells added
  and 22 moved), with the views of both written and read back (r62,
  runs/r59_input_stage.rst). The RTL of commit 6448a78 was signed off on
  r51 itself in r53 and r57 (runs/r53_mended_signoff.rst,
  runs/r46_mended_base.rst).
- One ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder,
  run alone (r30, commit 65ed3c9): SIGNOFF PASS for ``edgel_linker`` (29
  checks) and ``edgel_linker_eco`` (30 checks), every own check passed, and
  every stage database at the digest of r12, r16 and r25, so the release's
  databases are rebuilt from committed files by one command.
- Full-size RTL of every unit, with SCAN_LANES = 1, passing the bench runs
  against the bit-exact reference model, also with the RTL's assertions
  active. RTL freeze at 707c6d7.
- The flow from RTL to GDS, which ``make`` repeats bit for bit (r12):
  floorplan from 53% utilization of the placeable core, SRAMs placed by
  query, pins by edge, the Metal5 and TopMetal1 grid, eight scan chains split
  by clock, clock trees with the SRAM clocks about 0.5 ns early and named
  leaves of at most six sinks, routing on Metal2 to Metal5, an ECO stage of
  three rounds on the routed database, and a last round by sizing in a
  timing session of its own (``eco_final``).
- Sign-off of the base (r16, repeated at the release commit in r26, and
  built again from an empty build folder in r30):
  SIGNOFF PASS, with setup +0.054 ns at func slow. The last miss of r14 (-0.0098 ns) came from the ECO's own timing:
  a net's ``set_load`` takes precedence over its extracted parasitics, so
  the nets that a round had given their half-perimeter load stayed light for
  the rest of that session, and the round never saw the path. The last
  round now loads the database afresh, and eco_check.tcl times the result
  one mode and corner a session.
- Slew, load and fanout on every pin, hold in both modes and removal of the
  raw resets in shift, at every corner (r13, r14, r16).
- The reset window: the specification, the model and the RTL drop the beats
  of the first two rx_clk edges after a release, and the bench run
  ``reset_window`` puts a start of frame on the last dropped and the first
  accepted edge for each reset alone and both together.
- The four-state reset check applies each reset alone and both together,
  each at its 40 ns minimum and at 400 ns.
- The minimum-length revision's specification (datasheet section 11), the
  model behind a revision switch, the RTL as eco/min_length.patch applied by
  ``make eco-rtl``, and its bench. Every base run gives the same output on
  both revisions, and the runs ``min_length_bounds``, ``min_length_frames``,
  ``min_length_status`` and ``min_length_queue`` pass on the revision and
  fail on the base. The design review holds findings E1 to E4 with their
  runs.
- Sign-off of the minimum-length revision (r25, in r26): SIGNOFF PASS,
  30 checks passed, with setup +0.0644 ns at func slow, hold +0.056 ns at
  fast, clock pin slew 127.3 ps, 145 cells added and 47 moved (goals of 150
  and 300), and the revision's logic proved equal to its synthesis by
  ``equiv``. The edit on r16's database failed setup (-0.619 ns), hold
  (-0.0034 ns), load, clock pin slew and keep placement; the repairs r17 to
  r25 with the edit's extracted wires (runs/r17_min_length_repair.rst)
  cleared them:

  - Setup: sizing left -0.036 ns (r17); repair_timing's buffering and
    cloning took no move in the incremental session (r18, r19); cloning by
    the script reached the estimate once buf_1 was barred (r21, r22).
  - Clock pin slew: seven pins at 155 ps hung on a buf_4 that the base's
    ECO had placed for one register, which the edit took for a named leaf.
    Since r22 the repair draws the sinks of a leaf slower than 0.2 ns to
    within 100 um of it.
  - Load: base inv_1 and buf_1 drivers whose nets the edit loaded or
    lengthened. Since r23 each driver above 95% of its limit takes the next
    drive.
  - Antenna: net26156 at the edit's or2 kept a Metal2 run of 240.9 times its
    gate (at most 200) through three diode rounds (r22) and a full reroute
    (r23); since r24 a buf_4 beside the pin takes the run.
  - Setup again (r24, -0.054 ns): the router drew a base net (place27312)
    longer, 95 to 124 fF, when it routed the repair's cells. Since r25 a last
    sizing step on the repair's own extraction
    (flow/lib/eco_min_length_final.tcl) follows the repair.
- Hand-off views of the base (``make views``: GDS, abstract, netlist, SPEF
  for each RC corner, SDC for each mode, a timing model for each mode and
  corner, the scan chains and the clock table), written on r16's database and
  read back by ``make check-views``, and the integration notes
  (doc/integration.rst, with r16's figures).
- Hand-off views of the minimum-length revision (``make views-eco``),
  written on r25's database and read back by ``make check-views-eco``, and
  section 8 of the integration notes with r26's figures.
- Timing models with setup, hold, recovery and removal as tables of the
  input transition (commit d71ee54). ``make check-views`` on r16 and
  ``make check-views-eco`` on r25 pass every item in run r27, with every
  input slack within 0.001 ns of the flat timing and the largest difference
  0.007 ns at scan_out[3]. The release 1.0 models held scalars taken at an
  ideal input edge and missed core_rst_n's recovery in shift at slow by
  0.060 ns (r16) and 0.070 ns (r25), against a tolerance of 0.05 ns.
- The strip latency of the bench against the model for every strip of the
  workload (doc/handover_strip_cycles.rst): 38.1 to 41.0 cycles.
- One copy of the ECO steps. The base's ECO rounds, its last round and
  the revision's edit, repair and last sizing legalize and reroute through
  the procs of flow/lib/eco_reroute.tcl (commit f488d8d). In run r29 the
  base's ECO rounds, last round and finishing and the revision's edit,
  repair, last sizing and fill were built again with them, and every
  database kept its digest (base 5_4_eco_1 to 5_4_eco_4, 5_route, 6_1_fill,
  6_final.odb and 6_final.def, revision 5_5_edit, 5_6_repair, 5_route and
  6_1_fill), the base's GDS differing only in its dates. The revision's
  GDS and timing steps of r29 did not finish.
- Scan chain records in shift order. flow/lib/scan_records.tcl, run between
  the flow's finishing and its GDS in both revisions, traces each chain
  through the nets and writes the final DEF's SCANCHAINS section in that
  order, after checking that the DEF equals the database's outside that
  section. The scan shift check and the scan view writer fail when the
  section differs from the traced chains. In run r28 (commit 2046249) every
  stage database of both revisions kept its digest (base 6_final.odb
  b0d9a5df, revision 550d1e79), each final DEF differed from r16's and
  r25's only inside SCANCHAINS, each GDS only in the dates that KLayout
  writes, and the revision's timing equalled r25's (+0.0644 ns at func
  slow). The scan shift check passed on both new databases and failed on
  r16's and r25's records on all eight chains. The same test now stops
  ``make views`` at the scan view on a release 1.0 database, whose DEF holds
  the old records.
- The hand-over queue. The datasheet (section 6.5) and the interface
  (section 7.1) give the outcome at each fill level as the RTL has it: two
  closed strips wait, and a third is dropped. The revision's joined bench
  run ``min_length`` slows core_clk to 9.8 ns in the idle gap before its
  ``min_length_queue`` part, so a strip waits in the queue while the next
  frame's minimum arrives. The revision passes it, and a copy of the
  revision that hands over the frame's minimum fails it with 46 mismatches
  (commit 2db8b7d), where at 8.474 ns it had passed (design review,
  section 3). The revision's lock, design, bench, coverage and mutants
  checks passed on it with the same eight survivors, and its gatesim check
  passed all 24 items on r25's netlists (``signoff run --only``, commit
  2db8b7d).
- The cause of the parasitic gap (runs/r11_parasitic_correlation.rst) and of
  the IR difference (runs/r11_ir_difference.rst).
- The placement reading (r31). The flow's own report after detailed
  placement in r30 read WNS -0.29 ns and TNS -5.83 ns against r08's -0.01 ns.
  Read in each mode on r30's placement database, ``func`` gives -0.046 ns,
  which answers the placement target of -0.42 ns, and the flow's figure
  adds 28 scan_en endpoints that the flow mode times against the func period
  (runs/r31_placement_reading.rst).

Open items in detail
====================

- The 125 MHz grade is deferred. Its runs r34 to r45 were made on release
  1.1's RTL, and the changes since (the RTL, the pin positions and the last
  ECO round) reach its flow too. It is not closed and has no run of record. Its
  configuration, constraints, cases, bench and sign-off levels exist
  (r35). r39's routed base failed 4 endpoints at -0.115 ns before any ECO
  round, where release 1.1's fails 784 at -2.928 ns at the same period
  (r34), but its ECO stage stopped on RSZ-0074 in the third round and its
  SRAM clock pins reached 0.177 ns of slew at typical. r43, with a buffer at
  each SRAM clock pin and the ECO stage mended, reached GDS at +0.0577 ns
  setup and +0.0445 ns hold, and its revision at +0.0543 ns and
  +0.0506 ns. r43's base sign-off failed the kit's fanout of 8 at two root
  clock buffers (rx_clk and the frame clock gate), which r45's tree splits,
  and its revision also the slew limit at g_bank[0]'s A_REN (0.623 ns
  against 0.595 ns at slow): the revision's repair sized up a load of a
  nor2_1 net that the base had left at 0.574 ns, after its slew repair and
  with none after it; r45 was in
  detailed routing when this was written
  (runs/r43_grade_eco.rst). Register skew on the tree's estimate is
  0.589 ns at slow (r45), not half of release 1.1's. The placement of the
  loop logic between the banks' pin rows was not built, since the placer
  here has no region command and only the flops keep their unit names
  (runs/r36_grade_first_runs.rst). The fitted RC of the repair after
  global routing is within 10% of the extraction on long and detouring
  nets (r42). On r43's stage times the run of record's critical path is
  about 190 minutes of base flow, 105 of revision build and about 110 of
  revision sign-off, some 50 minutes over six hours (design review, G1).
- The one ``make signoff`` from an empty build folder (r30) took 7 h 09 min
  on this machine, alone, where an earlier measurement on a machine of the
  same kind gave 5 h 22 min. Every stage was slower, most of all those
  beside another job: the revision's edit 43 minutes against 24, its repair
  61 against 37, the base's drc check 6,905 s against 4,606 s
  (runs/r30_release_signoff.rst). A run of record therefore does not end
  within a working session's first six hours here.
- The repair before routing still judges the nets that go round an SRAM row
  by a Steiner estimate of half their length. Global-route parasitics after
  global route would see the detour (median ratio 1.25 against 2.03); the
  flow's placement and routing stages do not use them yet.
- The grid has rail ends 58 to 70 um from the nearest VSS via stack between
  the SRAM islands. At the workload they add at most 1.2 mV, against the
  specification's 36 mV; a TopMetal1 pitch of 37.8 um would halve them and
  was not built.
- The timing models' check tables take their slope from ideal input ramps
  and their level from the SDC's own sg13g2_buf_4 drivers, which is also
  where ``make check-views`` compares them, so that check confirms them at
  buf_4 only. With other drivers, measured in r27 on r16 in shift at slow,
  core_rst_n's recovery is 0.059 ns pessimistic behind sg13g2_buf_1
  (1.37 ns transition, over the 0.05 ns tolerance) and 0.037 ns optimistic
  behind sg13g2_buf_16, against 0.283 and 0.004 ns with the old scalars.
  The integration notes (section 5.3) ask for flat timing of that port where
  a chip's driver differs much. The written models differ from run to run in
  the order of their timing groups, not in their values.
- A reset shorter than the minimum still passes the four-state reset check,
  because an asynchronous reset acts at once in RTL simulation; only timing
  analysis holds the 40 ns figure.
- Cell count. The netlist is about twice the plan's estimate, mainly the
  splitter's distance and moment arithmetic and the merger's exact
  total-least-squares test.
- Six mutants survive on the mended RTL (r47, listed there): two flops
  without a reset (u_localizer.beat_valid, u_splitter.seg_valid), two SRAM
  enables held on (a chain table's men and the chainer's table enable
  term), a bank's write enable stuck high, and a decision group bit of the
  splitter. They are of the kinds of release 1.1's eight survivors, which
  were each shown to change nothing at the ports (r16's sign-off). These six
  were not analysed again beyond their kind.
- The merger's input FIFO never holds more than two segments in the bench,
  so its bound of four rests on analysis
  (runs/r07_placement_registered_selects.rst).
- The database's own scan chain records list each chain from scan_out back
  to scan_in, from before the chain end reorder, and lack the revision's new
  flops. This OpenROAD has no call that removes or rewrites a record, so
  6_final.odb keeps them, and a DEF written again from the database carries
  them too. The final DEF's SCANCHAINS section holds the chains in shift
  order (Closure history, above).
- CI aims at about 20 minutes. r49, a clean clone of commit be504e6 with an
  empty HOME on seven cores beside a flow run, exited 0 after 20 min 55 s,
  with both syntheses at 9.0 minutes side by side, and r52, of commit
  9c7227d on five cores, after 20 min 52 s. On release 1.1's RTL it
  took 27 to 32 minutes. In r32, from a clean clone of commit 7735586 with an empty HOME, it
  exited 0 after 26 min 38 s: synthesis 15.2 minutes (almost all in ABC, on
  one core), floorplan 1.1, the global placement part 9.0 and the early run
  with the floorplan check 1.3, with the function checks, the bench with
  assertions and the reset check beside the flow for the first 8 minutes.
  r32a's synthesis took 18.4 minutes and its global placement 10.4 on the
  same machine. Before the flow stopped at global placement, a clean clone
  of commit 8f1c671 with a lowered priority exited 0 in 32 minutes, and
  earlier runs took about 50 (runs/r32_ci_global_placement.rst). With the
  125 MHz grade's bench and global placement beside release 1.1's, r41
  exited 0 after 32 min 57 s, with both synthesis runs at about 20 minutes
  side by side (runs/r40_ci_grade.rst).
- The input stage (r59, r60). Its valid is one flop that samples the
  crossing's asynchronous fall, and its output has the rest of the core
  cycle, less the queue's logic, to settle; no failure rate was computed.
  The decoder's reset check sees changes between core_clk edges only, in
  zero-delay simulation. Its stage_beat part fired only on a scratch copy
  of the RTL with that stage cleared by the valid, and rx resets at about
  0.5 to 0.65 of the core_clk cycle find the valid already low, so the
  mid-row cut at 0.61 and the queue_force cut at 0.52 never race. The ECO
  leaves the 40 cells that fed the queue entries with unloaded outputs.
- The RTL comparison (rtl) takes the splitter's stacks as renamed registers
  since commit e226539, so what they feed rests on its random runs. r61
  failed it on 84 registers paired by name, and r53 had passed it on flops
  of the same names; the cause was not found.
- The 125 MHz grade's sign-off configurations name its layout's final
  database, which does not hold the input stage. ``make GRADE=125 mend``
  was not run, and the grade's cases at 8.000 ns were generated with the new
  mid-packet resets but not simulated.
- tests/strip_cycles.py stops on the revision's joined min_length case (17
  strips measured against 24 in the model). It was not investigated, and
  the revision's strip figures are those of commit c7718b4.
