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
=====  ========  ==================  ==============  ==========  ========  ========  ==========  =====  ==========  ==================================

A star marks a run on working files just before that commit. r30 is the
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
