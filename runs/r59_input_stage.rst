.. ----------------------------------------------------------------------------
.. r59_input_stage.rst
.. Runs r59 to r63: the decoder's input stage by ECO
.. ----------------------------------------------------------------------------

=================================================
Runs r59 to r63: the decoder's input stage by ECO
=================================================

The rx reset clears the crossing's valid (u_cdc.beat_valid_q) at once,
between core_clk edges. On the RTL of commit 6448a78 that valid drove the
decoder's queue directly: queue_count and queue_write took the push, and the
write enable of queue_entry, at the same edge. An assertion just before an
edge could let these flops take different values of the falling valid, and
the parser then took the entry of four beats earlier, or a mix of two
beats, one cycle before the retimed rx reset reached it. A marker inside a
packet set status_config_error, and a pixel of column c-4 was parsed as
pixel (c, y). Zero-delay simulation cannot show it, because every flop sees
the same value.

Commit 52ac580 adds an input stage to rtl/config_decoder.sv: stage_valid
takes the valid (with the retimed rx reset, as the queue's push does) and
stage_beat the crossing's word at every edge with no enable, and the queue
is fed only by these. The crossing's word changes only just after an edge,
so stage_beat takes a whole beat. stage_valid is the one flop that samples
the asynchronous fall. Its output has the rest of the core cycle, less the
queue's logic, to settle before any other flop takes it.

RTL simulation (r60)
====================

tb/decoder_reset_check.sv, which the RTL assertion bench binds in, now
requires stage_valid and stage_beat as well as in_rst_n to change only at a
core_clk rising edge (commit 4c4234a), and part_reset_phase cuts a packet
after its fourth body byte at four core_clk phases, 0.20, 0.44, 0.68 and
0.92 (commit 3932d03). The packet repeats the staged settings, so the
model's frames and flags are unchanged (reset_phase 232 vertices,
early_ends 2,066, status a).

On the RTL of commit 52e1189, with only ``stage_valid = beat_valid`` and
``stage_beat = {beat_user, beat_last, beat_data}`` added as aliases, the
check stopped rx_reset, reset_phase and early_ends::

    decoder stage_valid changed to 'h0 at 147294.100 ns, 3.269 ns after the last core_clk rising edge
    decoder stage_valid changed to 'h0 at 32104.100 ns, 0.351 ns after the last core_clk rising edge
    decoder stage_valid changed to 'h0 at 2191704.100 ns, 1.451 ns after the last core_clk rising edge

With the error limit raised, reset_phase gave nine reports (three in rows,
four in the packet, two after the tenth byte) and early_ends fourteen. On
commit 3932d03 every one of the twelve assert-bench runs ended in BENCH
PASS. The stage_beat part never fires before the mend, because the
crossing's word has no reset. A scratch copy of the mended RTL with
stage_beat cleared by the valid made it fail once in reset_phase.

``make function`` of the same commit gave design, bench, coverage and
mutants PASS: 99.70% of lines (1,995 of 2,001), 98.46% of branches (701 of
712), mutants 27 of 30 and 17 of 20 in control logic, with the six
survivors of r47. The twelve bench runs took 11.7 s together.

The early-end probe of r48 (tests/latency_probe.sv, 28 core_clk phases, ten
rx reset offsets) was run again on both RTLs, with the results below. The
stage adds one core cycle before the parser, and it moves neither the rx
reset's force nor the beats that an rx reset loses. The five-edge bound of
the interface (section 6) stands.

=================================  ==================  ==================
Ending beat or reset               52ac580             6448a78
=================================  ==================  ==================
marker, start of frame, tlast      edge 26             edge 25
rx_rst_n                           edge 23             edge 23
Beats lost at rx_rst_n (280 runs)  2 to 4 (4 in 27)    2 to 4 (4 in 27)
=================================  ==================  ==================

The workload's strip table (Edgel linker strip latency against the model,
section 2) was made again from bench logs of commit 3932d03. Every
difference grew by one cycle, to 39.1 to 42.0, and the smallest margin fell
from 6,353 to 6,352 cycles.

Input-stage ECO (r59)
=====================

The layout stays that of r51. ``make mend`` at commit 3bfe690 ran in r51's
build folder on eight threads. The layout RTL, rtl/ with
eco/input_stage.patch taken back out, equals commit 6448a78's RTL, and every
flow stage read up to date at r51's digests. The mended RTL was synthesized
in build/mend (6 min 40 s), and the edit, repair and two last sizing passes
ran from 21:17:49 to 22:09:28 UTC, the finishing steps to 22:14:51.

The first edit stopped on its own check (``FAIL  1 endpoints differ after
the edit``, stage_valid/D). The difference tool had built stage_valid's
AND from a layout net that already computed the queue's push term, and
then gave that net's loads to the stage's output, so the AND took the
stage's own output. The tool now skips a substitution that changes a
layout net which new cells read. The edit that followed is given in the
following table.

===============================================  ===========================================
Step                                             Result
===============================================  ===========================================
New registers                                    11 (stage_valid, stage_beat[9:0])
Cells built for them                             12
Join                                             the queue's push term gives its 2 loads to
                                                 the stage's push
Endpoints rebuilt                                40 queue_entry inputs, 50 cells
Check with fresh patterns                        0 of 17,334 endpoints differ
Clock                                            two copies of clkbuf_leaf_112 on its input
                                                 net, 6 and 5 sinks
Scan                                             the 11 flops join chain 5 after
                                                 u_localizer.beat_x[0][38]
Repair, last sizing                              3 drivers near their load limit, A_REN of
                                                 g_bank[1] at 0.561 ns sized (3 cells)
===============================================  ===========================================

The 40 cells that fed the queue entries before the edit are left in place
with unloaded outputs. The timing of each step, in its own session on the
routed extraction of the step before, is given in the following table (ns).

=====================  ===========  ===========  ===========
Step                   Setup slow   Hold typ     Hold fast
=====================  ===========  ===========  ===========
r51 (base)             +0.1010      +0.0925      +0.0451
Edit, before routing   +0.101       +0.092       +0.051
Repair                 +0.0949      +0.0884      +0.0536
Last sizing, pass 2    +0.0954      +0.0884      +0.0528
=====================  ===========  ===========  ===========

Sign-off (r61, r61b, r61c)
==========================

``make signoff SIGNOFF_RECORD=--record`` ran at commit 3bfe690 on twelve
cores (taskset), NUM_CORES = 8, NUM_JOBS = 4 and ECO_JOBS = 8. Every flow
stage and the input-stage ECO were up to date. The revision was built on
the mended base beside the base's sign-off, from 22:15:03 to 23:13:47 UTC.
Its edit added 108 cells and moved 7 pins, and its check found 0 of 17,410
endpoints differing. Setup at func slow read -0.1115 ns after the edit's
routing and +0.0554 ns after the repair sized three drivers near their load
limit; the two last sizing passes changed one cell and none.

The base's sign-off command (22:15:29 to 23:30:24) failed one check::

    FAIL  rtl          5 of 6 items passed, 4092 s
    SIGNOFF FAIL edgel_linker (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

    registers  84 of 7210 registers' next states differ from the RTL: u_splitter.stack_address[0][0], ...
    589 registers of the RTL have no partner: u_splitter.stack_y[15][14], ...
    588 registers of the final netlist have no partner: u_splitter.stack_address[0][10], ...

Synthesis names the flops of each 16-entry splitter stack by two halves of
the whole stack (stack_address[0][0] to [0][79] and [1][0] to [1][79]), so
their names collide with the RTL's entries 0 and 1, and the 84 are those of
entries 0 and 1 of the three stacks paired by name. The equivalence check of
the same run proved the final netlist equal to the mended synthesis (7,444
of 7,444 registers). r53 passed the rtl check on r51's netlist, whose stack
flops have the same names, with the RTL of commit 6448a78. What made the
pairing differ was not found, since the sign-off command's checks are not
examined here. Commit e226539 lists the three stacks under [[retimed]] in
both configurations, so what they feed rests on the check's random runs.

The project's own checks of the base passed in r61 (23:30:24 to 23:34:03):
the floorplan check, the clock tree check (270 named leaves with 1 to 6
sinks), the scan shift check on eight chains, the four-state reset check
and the segment loop's slack. The revision's sign-off was stopped when the
base's failed.

r61b ran ``signoff run signoff/edgel_linker.toml -j 4 --record`` and r61c
``signoff run signoff/edgel_linker_eco.toml -j 8 --record``, side by side
from 23:34 UTC at commit e226539, on the same databases. They ran without
make, so that tests/cases was not written again beside the other run. The
revision's own checks (the clock tree check with up to 8 sinks on a named
leaf, the scan shift check and the segment loop) ran by the commands of the
signoff-eco target and passed.

Both ended in SIGNOFF PASS (base 23:34 to 00:55 UTC, revision 23:35 to
00:54; rtl took 2,912 s and 1,526 s, drc 4,871 s on the base)::

    PASS  rtl          7 of 7 items passed, 2912 s
    SIGNOFF PASS edgel_linker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 1526 s
    SIGNOFF PASS edgel_linker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check proved 7,783 of 7,798 registers' next states in the base, and
found no difference in 64 random runs of 20,000 cycles. The figures are
given in the following table, with r53 and r57 (r51's layout) beside them.

====================================  ====================  ====================  ====================  ====================
Figure                                Base (r61b)           Base (r53)            Revision (r61c)       Revision (r57)
====================================  ====================  ====================  ====================  ====================
Setup, func slow / typ / fast (ns)    +0.0954 / +2.332 /    +0.1010 / +2.331 /    +0.0554 / +2.332 /    +0.0127 / -
                                      +2.867                +2.866                +2.866
Hold, func slow / typ / fast (ns)     +0.1357 / +0.0885 /   +0.1357 / +0.0925 /   +0.1358 / +0.0885 /   - / - / +0.0548
                                      +0.0529               +0.0451               +0.0517
Hold, shift fast (ns)                 +0.0907               +0.0907               +0.0906               +0.0907
Segment loop setup slow, hold fast    +0.507, +1.084 ns     +0.506, +1.084 ns     +0.476, +1.082 ns     +0.414, +1.086 ns
Clock pin slew, typical               70.8 ps               36.4 ps               98.9 ps               99.1 ps
Worst SRAM pin slew, slow             0.5241 ns (A_MEN,     0.5608 ns (A_REN,     0.5238 ns (A_MEN,     -
                                      g_bank[3])            g_bank[1])            g_bank[3])
Static IR drop, VDD and VSS           0.299%, 0.172%        0.293%, 0.169%        0.299%, 0.172%        0.293%, 0.169%
Power on the workload, typical        98.14 mW              97.85 mW              98.44 mW              98.16 mW
Logic cells, placed cells             68,526, 86,408        68,302, 86,323        69,019, 86,567        69,038, 86,480
Standard-cell area                    1,261,425 um2         1,260,050 um2         1,265,228 um2         1,264,136 um2
Wire length                           4,012,634 um          3,975,867 um          4,079,601 um          -
Cells added, moved                    -                     -                     117, 22               123, 36
Strip margin, least                   6,352, 193 cycles     6,353, 194 cycles     6,352, 193 cycles     6,353, 194 cycles
====================================  ====================  ====================  ====================  ====================

The input stage costs 0.006 ns of setup at func slow, 0.29 mW and 1,375
um2. The mended synthesis has 224 more logic cells than the layout's,
where the ECO added 72 cells and 13 antenna diodes to the layout. Hold at
func fast rose from +0.0451 to +0.0529 ns in the edit's own hold repair,
whose estimate went from +0.045 to +0.051 ns. The base's clock pin slew
rose from 36.4 to 70.8 ps, at u_config.stage_valid on one of the two new
leaves. The revision, built on the mended base, meets setup by 0.0554 ns,
against 0.0127 ns on r51.

Views (r62)
===========

``make views check-views`` (base) and ``make views-eco check-views-eco``
(revision) ran at commit 5a899e1 on three cores, and both passed. The
extraction holds exactly the 86,469 routed signal nets of the base and the
86,583 of the revision. The scan view traced 7,444 flops in the base, with
chain 5 at 1,047, and 7,482 in the revision, with chains 2, 5 and 6 at
1,044, 1,057 and 1,056. Every port slack at the top lay within 0.010 ns of
the flat one in both. The reference registers of the SDC became
u_formatter.stored[5] (core_clk) and u_cdc.entry[9][7] (rx_clk). The clock
report gave core_clk at slow 2.093 to 2.888 ns (skew 0.795 ns) in the base
and 2.094 to 2.890 ns (0.797 ns) in the revision.

CI (r63)
========

r63a, a clean clone of commit 3bfe690, stopped after 26 s: ``make
layout-rtl`` found no build folder for its temporary copy and went on, and
both grades' global placement then stopped on ``flow_stage: no file matches
rtl/*.sv``. Commit 5a899e1 creates the folder first and stops on any failed
step, and a tree with config_decoder.sv edited, or with a line added above
the patch's hunks, made the target fail. r63b, a clean clone of commit
5a899e1 on three cores beside the sign-off runs, exited 0 after 23 min 36 s.
Its global placement databases have r51's digest (dcf547123d09dc25dea7) and
the grade's earlier one (1cdca4aafaa6947cfbf3), although the netlist's
source attributes now name build/layout-rtl. r63c, a clean clone of commit
db67477 on five cores of an otherwise idle machine, exited 0 after 19 min
40 s, with the same two digests. Its syntheses took 8.0 minutes side by
side and its global placements 8.7 and 9.3 minutes, against 5.9 and 5.4 to 5.5
in r58.

Not run
=======

The rtl check's change between r53 and r61 was not explained. The input
stage's metastability was not analysed beyond its settling time. The
125 MHz grade's mend and sign-off were not run, and the revision's joined
min_length strip comparison was not repeated. No ``make signoff`` from an
empty build folder was made.
