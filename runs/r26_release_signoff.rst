.. ----------------------------------------------------------------------------
.. r26_release_signoff.rst
.. Sign-off of both revisions from one commit, for release 1.0
.. ----------------------------------------------------------------------------

======================================================
r26 Sign-off of both revisions from one commit
======================================================

r26 runs the two halves of ``make signoff`` of commit 5ad96bf: the
minimum-length revision's sign-off on run r25's database, and the base's
sign-off on run r16's database. It is the run that release 1.0 rests on.

How the databases were built
============================

Neither database was built from an empty build folder in this run. Each
half ran in a worktree of commit 5ad96bf whose build folder held the
results of earlier runs:

- The revision's worktree used a copy of r25's build folder. ``make
  signoff-eco`` first ran the targets that it depends on, and each found its
  stage up to date by the digests of its inputs: every base stage from
  synthesis to ``finish`` (scripts/flow_stage.py, NUM_CORES = 8), the
  revision's synthesis, its edit and its repair (``make eco-revision``). So
  the revision's database is the one that the flow of commit 5ad96bf makes
  from r16's database, without a step run again. r25's last step had been run
  by a script with the target's commands, and its stamp written with the
  target's digest (runs/r17_min_length_repair.rst, section r25).
- The base's worktree used a second folder that holds hard links to the
  same base results and stamps. ``make signoff-base`` found every base stage
  up to date in the same way, so its database is r16's.

Between commit e4ebe5d, whose ``make signoff-base`` signed r16 off first,
and 5ad96bf, no file that the base's flow or its sign-off configuration reads
changed; the run repeats it at the release commit.

The two halves ran side by side with five sign-off jobs each
(``NUM_JOBS=5``) and ``SIGNOFF_RECORD=--record``; their rows of
runs/signoff.csv are committed.

Minimum-length revision
=======================

``make signoff-eco NUM_CORES=8 NUM_JOBS=5 SIGNOFF_RECORD=--record`` took
171 minutes, 162 of them in the sign-off command, whose drc check alone ran
for 9,698 s.

The command printed ``SIGNOFF PASS edgel_linker_eco: 30 passed; not
applicable: rebuilt, levels, faults, record``, with nothing pending. The own
checks of the target passed: the clock leaf check at the kit's limit of 8
sinks (264 named leaves with 1 to 8 sinks, 1,875 clock nets with at most 8
sinks), the scan shift of all eight chains, and the segment loop report.

==========  ========  ===========  ===========  ====================
Mode        Corner    Setup WNS    Hold WNS     Removal
==========  ========  ===========  ===========  ====================
func        slow      +0.0644      +0.1232      +1.320
func        typical   +2.5633      +0.0897      +0.781
func        fast      +2.9452      +0.0559      +0.476
shift       slow      +5.8768      +0.3283      +0.459
shift       typical   +6.7548      +0.1883      +0.216
shift       fast      +7.2123      +0.0966      +0.104
==========  ========  ===========  ===========  ====================

Times are in ns, at max RC for slow and min RC for fast; setup includes the
output ports' setup, which binds at func typical and fast
(status_config_error). The worst setup path at func slow runs from
u_splitter.tol_square[13] to u_splitter.threshold_partial[75], outside the
segment loop.

Other figures of the command:

- Goals: cells_added 145 (at most 150), cells_moved 47 (at most 300), die
  area 3,487,415 um2, least strip margin on the workload 194 cycles.
- Clocks: largest clock pin slew 127.25 ps at typical (at most 150), at
  u_chainer.strip_split_tol_length[1], one of the revision's new flops; port
  skew at most 0.244 ns in func (at most 0.5).
- Electrical: no slew, capacitance or fanout miss at any corner; no antenna
  miss.
- Frozen: no change of ports, pins, pin order, outline, clock tree,
  TopMetal1 or TopVia1 against r16's database, and every except entry
  matches a change.
- equiv, lvs (319,451 instances, 87,336 nets, 73 ports), drc (862 rules),
  routing, gatesim and rtl passed.
- Static drop 0.197% on VDD and 0.317% on VSS (3.80 mV); power on the
  workload 98.09 mW at typical; standard-cell area 1,267,023 um2 in 87,092
  placed cells, 68,955 logic cells and 7,468 registers in the revision's
  synthesis.
- Bench: 12 runs passed, among them ``min_length``; line coverage 98.8% and
  branch coverage 97.3%. Mutants: 86.7% of 30 caught and 80% of 20 in
  control, with the same eight survivors as the base (README, Open).

Segment loop, from scripts/loop_slack.tcl one corner a session (ns):

========  ===========  ===========
Corner    Setup        Hold
========  ===========  ===========
slow      +0.285       +3.152
typical   +3.337       +1.845
fast      +5.025       +1.113
========  ===========  ===========

Views
-----

``make views-eco`` and ``make check-views-eco`` (NUM_CORES = 4) ran on the
same database beside the sign-off. Every item passed but the one known
since r13: in shift at slow, the timing model gives core_rst_n's recovery
slack as 11.733 ns where the flat netlist gives 11.663 ns, and its removal
as 0.723 against 0.791 ns, 0.070 ns off against the check's tolerance of
0.05 ns (README, Open). core_clk's insertion delay is 2.310 to 3.071 ns at
slow with a register skew of 0.761 ns, as on r22's database.

Base
====

``make signoff-base NUM_CORES=8 NUM_JOBS=5 SIGNOFF_RECORD=--record`` took
166 minutes beside the revision's run.

The command printed ``SIGNOFF PASS edgel_linker: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, with nothing pending, and the
figures that it recorded equal the committed row of r16's sign-off, so
runs/signoff.csv did not change. The own checks passed: the floorplan check,
the clock leaf check (named leaves of at most six sinks), the scan shift of
all eight chains, the four-state reset check and the segment loop report.

==========  ========  ===========  ===========  ====================
Mode        Corner    Setup WNS    Hold WNS     Removal
==========  ========  ===========  ===========  ====================
func        slow      +0.0535      +0.1216      +1.320
func        typical   +2.5591      +0.0886      +0.781
func        fast      +2.9336      +0.0555      +0.476
shift       slow      +5.8768      +0.3308      +0.485
shift       typical   +6.7548      +0.1916      +0.230
shift       fast      +7.2123      +0.0855      +0.107
==========  ========  ===========  ===========  ====================

Other figures: die area 3,487,415 um2; standard-cell area 1,262,763 um2 in
86,897 placed cells, 68,516 logic cells; largest clock pin slew 38.7 ps at
typical; no slew, capacitance, fanout or antenna miss; drc and lvs passed;
static drop 0.197% on VDD and 0.316% on VSS (3.79 mV); power 97.71 mW at
typical; bench 15 of 15 items; line coverage 99.0% and branch coverage
97.6%; mutants 86.7% of 30 and 80% of 20 in control.

Segment loop (ns):

========  ===========  ===========
Corner    Setup        Hold
========  ===========  ===========
slow      +0.121       +3.116
typical   +3.324       +1.828
fast      +5.159       +1.106
========  ===========  ===========

What r26 does not show
======================

- A build from an empty build folder: neither database was rebuilt here
  (README, Open, gives the measured length of such a run).
- The base's views were not written again at the release commit; they are
  r16's (doc/integration.rst). The one change since to the scripts that
  write them, scripts/views.py, adds the option of the revision's SPEF stem,
  whose default is the base's.
