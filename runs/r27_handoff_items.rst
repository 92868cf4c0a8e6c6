.. ----------------------------------------------------------------------------
.. r27_handoff_items.rst
.. Timing model tables, scan records and folded ECO steps
.. ----------------------------------------------------------------------------

=====================================================
r27 to r29 Hand-off items on the release databases
=====================================================

Runs r27 to r29 close the hand-off items that release 1.0 left open. Each
ran in a worktree of its own on a copy of r25's build folder, which holds
r16's base and r25's revision with stamps that match the committed flow, at
NUM_CORES = 8 for flow stages. None of them is a sign-off run, and the
whole ``make signoff`` was not run on their results.

r27 Timing models with check tables
===================================

A timing model of release 1.0 held each setup, hold, recovery and removal
value as a scalar taken at an ideal edge on the port. core_rst_n's port net
carries about 0.19 pF of wire, so the top's driver gives its buffer a slower
edge than the model assumes, and ``make check-views-eco`` failed in shift at
slow:

.. code-block:: text

   FAIL  shift slow: core_rst_n recovery, top 11.733 ns, flat 11.663 ns (+0.070 ns)
   FAIL  shift slow: core_rst_n removal, top 0.723 ns, flat 0.791 ns (-0.067 ns)

flow/lib/views.tcl now writes each model again at seven ideal input ramps
from 0 to 1 ns and once with the SDC's own drivers on the data inputs, still
one mode and corner a session, and scripts/views.py turns every check of an
input into a table of the input transition: the ramps give its slope and the
SDC's drivers its level. Ramps alone left core_rst_n at -0.060 ns, because
behind an ideal ramp the wire adds its own slew at the loads (0.43 ns at the
buffer behind a 0.32 ns ramp, against 0.35 ns behind buf_4). Every other
group of the models is unchanged. ``make check-views`` now also fails when
OpenSTA warns while reading a model, since it falls back to a table's first
value then (a template with an unknown variable gave 89 warnings and
+0.130 ns on core_rst_n).

The worst difference of top against flat slack, in ns, is given in the
following table (commit d71ee54, views written with NUM_CORES = 2).

==========  ===========================  ===========================
Mode        r16, scalars / tables        r25, scalars / tables
==========  ===========================  ===========================
func slow   +0.033 / +0.006              +0.033 / +0.007
func typ    +0.015 / -0.006              +0.015 / -0.006
func fast   -0.007 / -0.007              -0.007 / -0.007
shift slow  +0.060 (fail) / +0.006       +0.070 (fail) / +0.007
shift typ   +0.015 / -0.006              +0.018 / -0.006
shift fast  -0.007 / -0.007              -0.007 / -0.007
==========  ===========================  ===========================

Every input lies within 0.001 ns of the flat slack, and the remaining
differences are on outputs (scan_out[3]). ``make views`` took 19.8 minutes
and ``make check-views`` 118 s; the revision's took 19.5 minutes and 127 s.
The old shift slow model of r25, read back with ``--library``, failed again
by +0.070 ns.

The check compares at the SDC's buf_4, where the tables take their level,
so it confirms them there only. With the inputs driven by sg13g2_buf_1
(1.37 ns at core_rst_n) the recovery of r16 in shift at slow is 0.059 ns
pessimistic, and with sg13g2_buf_16 0.037 ns optimistic, against 0.283 and
0.004 ns with the scalars.

r28 Scan chain records
======================

execute_dft_plan records each chain in the database from scan_out back to
scan_in (dbScanList add puts each flop at the front), the chain end reorder
of flow/lib/scan.tcl then rewires chains 5 and 6 without the records, and
the revision's edit stitches its 38 flops into chains 1 and 7 in the same
way. This OpenROAD has no call that removes a scan record or gives a new one
its access pins, so the database keeps those records.

flow/lib/scan_records.tcl runs between the flow's finishing and its GDS in
both revisions. It traces each chain from scan_in through SCD and Q, past
the buffers and inverters of the scan wires, to scan_out, checks that the
flow's 6_final.def equals a DEF written from the database outside the
SCANCHAINS section, writes that section in shift order and reads it back.
scripts/scan_shift.py and the scan view writer of scripts/views.py compare
the section with their own trace and fail on any difference in flops,
order, access pins, ordering or end pins.

The results of ``make finish`` and ``make eco-revision`` at commit 2046249
are given in the following table.

========================  ================  ================================================
Step                      Wall time         Result
========================  ================  ================================================
base ``finish``           592 s             every .odb kept r16's digest (6_final.odb
                                            b0d9a5df); 6_final.def differs only inside
                                            SCANCHAINS; the GDS only in its dates
revision repair to GDS    6,142 s           every .odb kept r25's digest (6_final.odb
                                            550d1e79); the same for its DEF and GDS;
                                            setup +0.0644 ns, hold +0.1232 ns at slow
scan shift, new records   4.6 and 3.7 min   pass, base and revision
scan shift, old records   6.9 and 4.1 min   fail on all eight chains, base and revision
========================  ================  ================================================

The edit did not run again, because the base's database kept its digest.
The step also stopped on a DEF with one line changed outside SCANCHAINS,
and the check caught two swapped flops, a wrong start, stop or access pin, a
FLOATING list, a missing chain and a missing flop. ``make views``,
``make check-views`` and the sign-off command were not run on r28.

r29 Folded ECO steps
====================

eco.tcl and eco_min_length.tcl carried their own copies of the
legalization and rerouting steps of flow/lib/eco_reroute.tcl. Their copies
also released every net whose pins the edit had changed (pin swaps and
removed buffers move no cell), and the revision's edit the nets that its pin
moves left, so eco_release_wires takes the nets' pins from before the edit
and a list of further nets as optional arguments. eco_final.tcl and the
revision's repair call it as before. A comparison of the new proc with the
three old versions on 300 generated netlists released the same wires in the
same order, and two broken versions of the proc were caught.

``make finish`` and ``make eco-revision`` at commit f488d8d rebuilt the
base's ECO rounds, its last round and finishing, and the revision's edit,
repair, last sizing and fill. Every database kept its digest, as given in
the following table, and the counts of nets routed again equal r16's and
r25's logs.

=================================================  ================
Database                                           sha256, first 16
=================================================  ================
base 5_4_eco_1.odb                                 2ec16edbd48b6ae1
base 5_4_eco_2.odb                                 615d62347ec5f73b
base 5_4_eco_3.odb                                 e9974afe4a4e1fcd
base 5_4_eco_4.odb, 5_route.odb, 6_1_fill.odb      67efebbfa0e34802
base 6_final.odb                                   b0d9a5dff3ba48fa
revision 5_5_edit.odb                              c0a08f0ca50bfa39
revision 5_6_repair.odb                            7bdaf74c6ef076eb
revision 5_route.odb, 6_1_fill.odb                 bae3f4f817823143
=================================================  ================

The three rounds took 70 minutes, the last round 15, the base's finishing
16, the revision's edit 44, its repair 59 and its last sizing 12, beside
other runs.

The base's 6_final.def kept its digest, and its GDS differs from r16's only
in the 275 date records of the file and cell headers. The revision's
finishing stopped in its final report when the run was ended, so its
6_final.odb, GDS and timing steps were not rebuilt in r29. The folded
scripts now source eco_reroute.tcl, which joined the digests of the eco
stage and of the revision's edit.
