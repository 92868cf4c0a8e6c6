.. ----------------------------------------------------------------------------
.. r30_release_signoff.rst
.. One make signoff of both revisions from an empty build folder, release 1.1
.. ----------------------------------------------------------------------------

=========================================================
r30 One make signoff from an empty build folder
=========================================================

r30 is the run that release 1.1 rests on. It ran ``make signoff
SIGNOFF_RECORD=--record`` of commit 65ed3c9, with no changed file in the
working tree, from an empty build folder, with the default thread counts
(flow NUM_CORES = 8, base sign-off NUM_JOBS = 4, revision sign-off
ECO_JOBS = 8) on the 15-core machine, and with no other flow, sign-off or
simulation on the machine while it ran. ``make signoff`` took two job slots
by itself, as its first line says::

    signoff: job slots 2, flow threads 8, sign-off cores 4 and 8, machine cores 15

It started at 02:25:26 UTC and make exited 0 at 09:34:21 UTC, after
428 minutes (7 h 09 min).

Stages
======

Start and end times are those that scripts/flow_stage.py and the sign-off
targets print into the run's log (UTC, 26 December 2026); the split of a
stage into its steps comes from the times of the steps' logs.

=======================================  ==========  ==========  ==========
Stage                                    Start       End         Minutes
=======================================  ==========  ==========  ==========
Base synthesis                           02:25:26    02:39:21    13.9
Revision synthesis, beside it            02:25:42    02:35:35    9.9
Floorplan                                02:39:21    02:40:23    1.0
Placement                                02:40:23    02:55:00    14.6
Clock tree                               02:55:00    03:00:01    5.0
Global route                             03:00:01    03:11:29    11.5
Detailed route and fill cells            03:11:29    03:59:48    48.3
ECO round 1                              03:59:48    04:13:39    13.9
ECO round 2                              04:13:39    04:41:42    28.0
ECO round 3                              04:41:42    05:00:00    18.3
Last round (eco_final), timing checks    05:00:00    05:19:33    19.5
Finishing, scan records, GDS             05:19:33    05:28:43    9.2
Base sign-off command (4 jobs)           05:28:43    07:24:04    115.4
Base own checks and segment loop         07:24:04    07:31:06    7.0
Revision edit, beside the base sign-off  05:28:44    06:11:17    42.6
Revision repair                          06:11:17    07:12:43    61.4
Revision last sizing                     07:12:43    07:26:05    13.4
Revision finishing, scan records, GDS    07:26:05    07:36:12    10.1
Revision timing step                     07:36:12    07:39:28    3.3
Revision sign-off command (8 jobs)       07:39:28    09:29:08    109.7
Revision own checks and segment loop     09:29:08    09:34:21    5.2
=======================================  ==========  ==========  ==========

Base stage databases
====================

The flow prints the digests of its stage databases. They are compared here
with run r12 (SHA-1, first 20 digits, as r12 recorded them) and with r16
and r29 (SHA-256, first 16 digits, runs/r27_handoff_items.rst):

=================================================  ======================  ==========
Database                                           r30                     Equal to
=================================================  ======================  ==========
3_3_place_gp.odb (SHA-1)                           781090ac28725a175031    r12
4_1_cts.odb (SHA-1)                                f822a69d7e466f71d928    r12
5_2_route.odb (SHA-1)                              dcf9a76d3b623c86e529    r12
5_3_fillcell.odb (SHA-1)                           9ee39cea2d890cbbcd1e    r12
5_4_eco_1.odb                                      2ec16edbd48b6ae1        r16, r29
5_4_eco_2.odb                                      615d62347ec5f73b        r16, r29
5_4_eco_3.odb                                      e9974afe4a4e1fcd        r16, r29
5_4_eco_4.odb, 5_route.odb, 6_1_fill.odb           67efebbfa0e34802        r16, r29
6_final.odb                                        b0d9a5dff3ba48fa        r16, r28
=================================================  ======================  ==========

The base's ECO check read +0.0535 ns setup and +0.1216 ns hold at func
slow, and the revision's timing step +0.0644 ns setup at slow, as in r16
and r25.

The base's 6_final.def equals r16's outside its SCANCHAINS section, which
holds the chains in shift order since run r28 (compared with awk and cmp on
the two files).

The revision's databases have r25's digests (SHA-256, first 16 digits):

=================================================  ================
Database                                           r30e
=================================================  ================
5_5_edit.odb                                       c0a08f0ca50bfa39
5_6_repair.odb                                     7bdaf74c6ef076eb
5_route.odb, 6_1_fill.odb                          bae3f4f817823143
6_final.odb                                        550d1e799714bf2e
=================================================  ================

Its 6_final.def equals r25's outside SCANCHAINS.

Base sign-off
=============

``make signoff-base`` ran the sign-off command with four jobs
(``NUM_JOBS``) from 05:28:43 to 07:24:04 (115 minutes; its drc check alone
6,905 s), beside the revision's build, and its own checks from 07:24:04 to
07:31:06. Its verdict::

    SIGNOFF PASS edgel_linker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Nothing was pending. ``record`` is not applicable with ``--record``: the
command wrote its 15 figures to runs/signoff.csv, and the file did not
change, so every recorded figure equals the committed row of r16's
sign-off. The own checks passed: the floorplan check (utilization 0.526 at
floorplan, the 14 SRAMs, pins and chains as planned), the clock leaf check
(1,875 clock nets of at most 8 sinks, 264 named leaves of 1 to 6 sinks),
the scan shift of all eight chains (181, 1,036 and 1,033 flops, each
pattern at scan_out after as many cycles), the records of 6_final.def
against the traced chains, the four-state reset check (each reset alone
and both, at 40 and 400 ns), and the segment loop report.

The sign-off command's slack by mode and corner (ns; setup includes the
output ports' setup, TNS is the sum of negative slacks):

==========  ========  ===========  ==========  ===========  ==========  ==========
Mode        Corner    Setup WNS    Setup TNS   Hold WNS     Hold TNS    Removal
==========  ========  ===========  ==========  ===========  ==========  ==========
func        slow      +0.0535      0           +0.1216      0           +1.320
func        typical   +2.5591      0           +0.0886      0           +0.781
func        fast      +2.9336      0           +0.0555      0           +0.476
shift       slow      +5.8768      0           +0.3308      0           +0.485
shift       typical   +6.7548      0           +0.1916      0           +0.230
shift       fast      +7.2123      0           +0.0855      0           +0.107
==========  ========  ===========  ==========  ===========  ==========  ==========

Slow is at max RC and fast at min RC. The table equals r26's.

Other figures of the command: die area 3,487,415 um2; standard-cell area
1,262,763 um2 in 86,897 placed cells, 68,516 logic cells and 7,430
registers at synthesis; largest clock pin slew 38.7 ps at typical; port
skew 0.471 ns (at most 0.5); no slew, capacitance, fanout or antenna miss;
drc (3 of 3 items), lvs (12 of 12) and routing passed with no violation;
static drop 0.197% on VDD (2.36 mV) and 0.316% on VSS (3.79 mV); power on
the workload 97.71 mW at typical; bench 15 of 15 items; line coverage 99.0%
and branch coverage 97.6%; mutants 86.7% of 30 and 80% of 20 in control,
with the eight survivors of README, Open; gatesim 22 of 22 items; strip
margin on the workload 6,353 cycles, the least 194.

Segment loop, from scripts/loop_slack.tcl one corner a session (ns), equal
to r26's:

========  ===========  ===========
Corner    Setup        Hold
========  ===========  ===========
slow      +0.121       +3.116
typical   +3.324       +1.828
fast      +5.159       +1.106
========  ===========  ===========

Minimum-length revision sign-off
================================

``make signoff-eco`` ran the sign-off command with eight jobs
(``ECO_JOBS``) from 07:39:28 to 09:29:08 (110 minutes; its drc check alone
6,556 s), alone once the base's half had ended at 07:31, and its own checks
from 09:29:08 to 09:34:21. Its verdict::

    SIGNOFF PASS edgel_linker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Nothing was pending, and runs/signoff.csv did not change, so the
revision's 15 recorded figures equal r26's row. The own checks passed: the
clock leaf check at the kit's limit (264 named leaves of 1 to 8 sinks), the
scan shift of all eight chains with the DEF records, and the segment loop
report.

==========  ========  ===========  ==========  ===========  ==========  ==========
Mode        Corner    Setup WNS    Setup TNS   Hold WNS     Hold TNS    Removal
==========  ========  ===========  ==========  ===========  ==========  ==========
func        slow      +0.0644      0           +0.1232      0           +1.320
func        typical   +2.5633      0           +0.0897      0           +0.781
func        fast      +2.9452      0           +0.0559      0           +0.476
shift       slow      +5.8768      0           +0.3283      0           +0.459
shift       typical   +6.7548      0           +0.1883      0           +0.216
shift       fast      +7.2123      0           +0.0966      0           +0.104
==========  ========  ===========  ==========  ===========  ==========  ==========

The table equals r26's. Other figures: cells_added 145 (at most 150) and
cells_moved 47 (at most 300), no cell removed; frozen passed 8 of 8 items
against the base's database; largest clock pin slew 127.25 ps at typical
(at most 150), at u_chainer.strip_split_tol_length[1]; port skew 0.470 ns;
no slew, capacitance, fanout or antenna miss; lvs compared 319,451
instances, 87,336 nets and 73 ports; drc, routing, equiv, gatesim (24 of
24) and rtl passed; static drop 0.197% on VDD (2.36 mV) and 0.317% on VSS
(3.80 mV); power 98.09 mW at typical; standard-cell area 1,267,023 um2 in
87,092 placed cells, 68,955 logic cells and 7,468 registers; bench 16 of 16
items, among them ``min_length`` with its queued part at 9.8 ns; line
coverage 98.8% and branch coverage 97.3%; mutants 86.7% of 30 and 80% of 20
in control, the same eight survivors.

Segment loop (ns), equal to r26's:

========  ===========  ===========
Corner    Setup        Hold
========  ===========  ===========
slow      +0.285       +3.152
typical   +3.337       +1.845
fast      +5.025       +1.113
========  ===========  ===========

What r30 does not show
======================

- The views: ``make signoff`` does not write or read back the hand-off
  views, so ``make views``, ``make views-eco`` and their checks were not run
  on r30's databases. The committed integration notes give r16's and r26's
  figures, and the databases they describe have the same digests.
- ``.ci/run`` was not part of r30. Its last run on this machine was a
  clean clone of commit 8f1c671, which passed; the later commits change only
  the sign-off targets and documents.
- A run that ends within a session's first six hours: r30 took 7 h 09 min
  on this machine, where the same stages had taken 5 h 22 min in an
  earlier measurement on a machine of the same kind. Every stage was
  slower here, most of all those beside another job (the revision's edit
  43 minutes against 24, its repair 61 against 37; the base's drc check
  6,905 s against 4,606 s).
