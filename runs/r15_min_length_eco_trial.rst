.. ----------------------------------------------------------------------------
.. r15_min_length_eco_trial.rst
.. Minimum-length ECO trial on r11's routed database
.. ----------------------------------------------------------------------------

==============================================
r15 Minimum-length ECO trial on r11's database
==============================================

The minimum-length revision (eco/min_length.patch of bc110e5, applied with
``make eco-rtl``) was synthesized with ``make eco-synth`` and built with
``make eco-revision`` of commit 8088cca on a copy of r11's final database
(6_final.odb, RTL 707c6d7, flow 83772ff), on three threads. The build folder
held copies of r11's 1_2_yosys.v, 6_final.odb and 5_route.sdc only, and
``make -o finish`` kept the base flow from running there.

Logic difference
================

scripts/eco_min_length.py simulates the revision's synthesis and the
netlist written from the start database with 16,384 random patterns, drawn
in blocks with different chances of a one so that carry chains and wide AND
terms are exercised. A register that the base synthesis lacks is new, and
its fan-in is copied from the revision back to nets whose function the
layout already carries. A new register that existing logic reads stands for
a base value, and a layout net that equals a revision net after it under
that value gives its loads to the copied net. Endpoints that still differ
get a copied cone of their own. The edit was then compared on every
endpoint with patterns of another seed. On a copy of the start netlist with
the status_overflow port buffer made an inverter, that comparison failed as
it should (1 endpoint).

The figures of the difference are given in the following table.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
New registers                              38 (the 37 of the specification, and
                                           u_splitter.sum_n[11], which the base
                                           synthesis removed)
Cells for the new registers' fan-in        107, of them 38 flops
Endpoints that differ before the joins     1,021 of 17,382
stack_full_or_short stands for             u_splitter.depth[4] (1,034 of 1,035
                                           endpoints in its fan-out agree)
token_short stands for                     constant 0
Substitutions after stack_full_or_short    3 layout nets give 4 loads to copied
                                           cells, at 1 and 3 levels
Endpoint cones rebuilt                     issued_valid (1 cell) and split_limited
                                           (2 cells)
Cells added by the edit                    129
Pins moved                                 6
Endpoints that differ, second seed         0
=========================================  ==========================================

issued_valid needs a cone of its own because the base synthesis used the
stack-full bit to imply a non-empty stack in ``take_split | ~empty``, which
no longer holds once stack_full_or_short blocks the split.

Physical steps
==============

Each new flop was clocked from the nearest named leaf with a free slot
under the clock source that synthesis gave it (the staged or frame clock
gate, or core_clk), and settings flops were placed beside their leaf. The
config group's leaves under core_clk had 5 free slots below six sinks (on
clk_leaf_config_55) against 25 flops that need one, so 20 flops took the
ECO's clk_leaf_sink_eco leaves and 7 the segment group's. The placement
distances from each flop's first place to its leaf are given below.

===========================================  ================================
Figure                                       Value
===========================================  ================================
Flops on config, segment, sink_eco leaves    11, 7, 20
Leaf distance from the first place           median 444 um, largest 1,017 um
                                             (sum_n[11], on clk_leaf_config_55)
Scan                                         10 u_config flops on chain 6,
                                             20 u_chainer on chain 3, 8
                                             u_splitter on chain 4, each after
                                             the chain's last flop
Legalization                                 old cells locked, new cells at
                                             most 103.9 um from first place
Nets routed again                            260
Detailed route, first pass                   2,758 violations, 0 after 5 passes
Antenna repair                               38 diodes, then 15, each followed
                                             by a full detailed route
===========================================  ================================

The detailed router spent about 20 minutes on each of its runs on three
threads, and each antenna round reran it. The third antenna check found
nothing, and 5_route.odb was written with fill.

Results
=======

The stage stopped after writing 5_route.odb and its SPEFs, in its timing
report, on ``all_fanout``, which this OpenSTA lacks. The flow's finishing
steps were then started by hand with the rule's command. They stopped in
write_def (``basic_string: construction from null is not valid``) on the
chain records that the stage had appended, which carry no scan clock and no
access pins. 6_final.odb was written before that, so the database exists,
but no DEF and no GDS. The configuration signoff/edgel_linker_eco.toml of
commit 32fcf3e passed ``signoff validate``. Sign-off's layout export stops on the same error, so
the sign-off trial (frozen, goals, equiv, structure, placement, routing,
slack, ``-j 3``) measured nothing, and each of those checks ended in error.
Commit a873e2b drops the record append and the ``all_fanout``
call; that version has not run.

The own checks ran on 5_route.odb, whose netlist 6_final.odb copies, and a
timing session of its own read the stage's slow SPEF (max RC) with the
flow's constraints. Their results are given in the following table.

====================================  ==========================================
Check or path (slow, max RC)          Result
====================================  ==========================================
scan_shift.py                         passed on 8 chains (chain 3 holds 1,056
                                      flops, 4 holds 1,044, 6 holds 1,046)
check_clock_tree.py                   failed: clk_leaf_segment_57 drives 7
                                      sinks, an antenna diode among them; every
                                      other check passed
B0 read register to the chain banks   -0.418 ns, g_bank[0].u_sram.dout[4] to
                                      g_bank[0] A_ADDR
Worst chain bank address              -1.296 ns at g_bank[2] A_ADDR[5]
                                      (r11 at sign-off: -0.028 ns)
Into stack_full_or_short              -4.069 ns (worst of the design)
Into token_short                      -3.560 ns
Into the chainer's pending copy       -3.315 ns at bit 4
Out of the new flops                  +0.578 ns (token_short to scan_out[4])
Hold, slow                            +0.08 ns
====================================  ==========================================

The compare flops sit 206 and 414 um from their clock leaves, and the
settings flops beside leaves that are up to 1,017 um from their logic, so
both the compare's fan-in and the settings copies run over long wires. The
stage repairs no timing. Cells added and moved were not measured, since
frozen did not run; the edit itself added 129 cells and the antenna repair
53 diodes, 182 in all, over the goal of 150.

Misses and weaknesses
=====================

- The config group's leaves do not have the free slots that section 7.3 of
  the datasheet plans for under core_clk: 20 settings flops hang on the
  ECO's slow-edge leaves and 7 on segment leaves, some of them far from
  their logic.
- sum_n[11] matches no leaf group and is clocked from a leaf 1,017 um from
  the place its logic gives it, where it stays.
- stack_full_or_short and token_short are clocked from segment leaves 206
  and 414 um from their places.
- The new flops are stitched at chain ends, so the scan wires run from each
  chain's last flop through flops spread over the die to the scan_out
  buffer. Those long nets are the likely cause of the antenna diodes, which
  count as added cells.
- The database's chain records are not updated. A record appended through
  the Tcl interface has no scan clock, setScanClock cannot be called from
  Tcl, and a trial of insertAtFront ended the session.
- Fill is removed and placed again, so fill cells near the new cells change;
  whether frozen counts them was not seen.
- The logic difference rests on random simulation; equal functions that
  differ only under rare values can be taken as equal. Sign-off's equiv is
  the proof.
