.. ----------------------------------------------------------------------------
.. r32_ci_global_placement.rst
.. CI with the flow stopped at global placement
.. ----------------------------------------------------------------------------

==============================================
r32 CI through global placement
==============================================

CI's test command (``make ci``) used to run the flow through detailed
placement and judge 3_place.odb with ``signoff run --early`` and the
floorplan check. The scan chains are stitched right after the first global
placement (flow/lib/scan.tcl), so the global placement database
(3_3_place_gp.odb) already holds what both checks judge. The flow's
placement stage is now run as two flow calls: ``place_gp`` (the flow steps
3_1 to 3_3) and ``place`` (3_4, 3_5 and the copy to 3_place.odb). Both parts
have the placement stage's inputs and digest, and ``make place`` goes on
from the part's database, so the release flow runs the same steps in the
same order. CI stops after ``place_gp``.

The floorplan check keeps every item on that database (utilization,
keep-outs, pin sides, macro orientation, chains, routing layers). The
keep-out item has two halves. No row may lie within an SRAM's halo, which
the check reads on the database. No cell may lie within it, which a global
placement does not yet obey, because its cells are not on rows. With
``--legalize`` the check runs a detailed placement of the database in its
own session, which is not written, and judges the cells there.

Runs
====

Each run is ``.ci/run`` from a clean clone of main, with an empty HOME and
nothing else running on the machine, on the development machine (15 cores).

r32a, commit 96e759f, failed after 1,888 s. Synthesis took 18.4 minutes,
the floorplan 1.2 and the global placement part 10.4. ``signoff run
--early`` on 3_3_place_gp.odb gave SIGNOFF PARTIAL with sdc, constrained
and exceptions passing, but the floorplan check failed every SRAM's cell
keep-out:

.. code-block:: text

   FAIL  B0 keeps cells 10.0 um away (46 inside)
   ...
   FAIL  T1 keeps cells 10.0 um away (11 inside)
   14 failed

The Makefile's target did not pass ``--legalize``, which the script had
been given and tested with in the same commit. Before that commit, the
script with ``--legalize`` passed every item on r30's 3_3_place_gp.odb, and
on a copy of it with one SRAM (B0) moved 8 um west towards its rows it
failed the row and the cell keep-outs of that SRAM (98 cells inside after
legalization).

In the same clone ``make place`` then ran only the second part (6.9
minutes), and 3_place.odb came out at r30's digest, with the stamp of
r30's placement stage.

r32, commit 7735586, passed after 1,598 s (26 min 38 s). Every
step passed: the function checks (design, bench 15 of 15, coverage, mutants),
the bench with assertions, the four-state reset check, ``signoff run
--early`` on 3_3_place_gp.odb (SIGNOFF PARTIAL, its best verdict, with sdc,
constrained and exceptions passing and placement not applicable, since this
kit needs no taps), and the floorplan check, which printed "floorplan check
passed" with the cell keep-outs judged after legalization. lock was not
applicable in either clone, which have no locked limits beside them. A
``signoff run --only lock`` of the same commit in the main checkout passed
2 of 2 items.

r33, commit c68dbdc, which changed only documents after 7735586, passed in
the same way after 1,629 s (27 min 9 s), with synthesis 15.1 minutes, the
floorplan 1.1 and the global placement part 9.6, and 3_3_place_gp.odb again
at 781090ac28725a175031.

Digests
=======

The databases of the clean clones are compared with r30's in the following
table (SHA-1, first 20 digits).

========================  ======================  ======================  ======================
Database                  r30                     r32a                    r32
========================  ======================  ======================  ======================
1_synth.odb               1fcf6d0c3ba971492ad1    1fcf6d0c3ba971492ad1    1fcf6d0c3ba971492ad1
2_floorplan.odb           33f77ee8df1eeaf4b4f5    33f77ee8df1eeaf4b4f5    33f77ee8df1eeaf4b4f5
3_3_place_gp.odb          781090ac28725a175031    781090ac28725a175031    781090ac28725a175031
3_place.odb               255cda0eaa57b685d82a    255cda0eaa57b685d82a    not built
========================  ======================  ======================  ======================

r12 and r30 recorded 781090ac28725a175031 for 3_3_place_gp.odb, on the same
eight threads.

Time
====

The steps of r32 are given in the following table, from the flow's stage
times and the files' times in the clone. The flow and the checks beside it
start together in three job slots.

================================================  =================  =======
Step                                              Time (UTC)         Minutes
================================================  =================  =======
Synthesis (Yosys 15.0 min, almost all in ABC)     11:06:45-11:21:58  15.2
Floorplan                                         11:21:58-11:23:04  1.1
Global placement part (3_1 0.8 min, 3_3 8.1 min)  11:23:04-11:32:03  9.0
``signoff run --early``, floorplan check          11:32:04-11:33:22  1.3
Function checks (mutants 426 s), beside the flow  11:07:02-11:14:08  7.1
Bench with assertions, beside the flow            11:14:08-11:14:45  0.6
Four-state reset check, beside the flow           11:06:45-11:07:07  0.4
Whole run                                         11:06:45-11:33:23  26.6
================================================  =================  =======

The flow is the whole critical path, and synthesis holds more than half of it,
because ABC maps the flat netlist on one core. The checks beside the flow end
after 8 minutes. Stopping at global placement took the detailed placement part
out of CI, 6.9 minutes in r32a's clone. The run stays above the 20 minutes or
so that CI aims at, and synthesis is the step that holds it, followed by the
timing- and routability-driven global placement. r32a's steps were slower on
the same machine (synthesis 18.4 minutes, global placement 10.4), so a CI run
takes 27 to 32 minutes here (r32a's 31.5 minutes ended at the failed floorplan
check, beside the early run). The last measurement of the old test command, a
clean clone of commit 8f1c671 run with a lowered priority, exited 0 in 32
minutes, and synthesis had mapped for 16 to 25 minutes in the CI runs before
it.
