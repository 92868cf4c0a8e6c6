.. ----------------------------------------------------------------------------
.. handover_strip_cycles.rst
.. Strip latency of the bench against the reference model
.. ----------------------------------------------------------------------------

=================================================
Edgel linker strip latency against the model
=================================================

1 Measurement
=============

The reference model follows the splitter cycle by cycle from each strip's
hand-over, as the schedule of datasheet section 4.5 requires, and gives the
splitter cycles of every strip. It is not cycle-accurate at the ports. It places
each hand-over from the stimulus beat that closes the strip, and it does not
model the pixel crossing, the filter and localizer pipeline, the chainer's
close, the merger or the vertex FIFO. The bench sees only the ports. For every
measured strip it prints the time of the strip's last vertex beat and the
acceptance time of the next strip's last pixel, and the smallest difference of
the two is the strip margin figure.

The quantity that both can give is therefore compared. From the bench it is
the number of core cycles from the acceptance of the pixel that closes the
strip, the last pixel of row min(8N+10, H-1), to the strip's last vertex beat.
From the model it is the splitter's cycles for the strip. Their difference is
the hand-over latency plus the output latency of the merger, the FIFO and the
output register, and it also holds the phase of rx_clk against core_clk, up to
one core cycle. A model that is right to the cycle gives a difference that
stays within that phase band over strips of every size.

2 Sustained workload
====================

The table below is the sustained workload case (4 frames of 2,048 by 40
pixels, 20 strips). A strip is named frame.index, and (d) marks a strip whose
split deadline fired. Strips with no vertex, and the last strip, which has no
next strip, are not measured.

=======  ======  ========  ============  ============  ==========  ======
Strip    Edgels  Vertices  Model split   Bench close   Difference  Margin
                           cycles        to last                   cycles
                                         vertex
=======  ======  ========  ============  ============  ==========  ======
1.0           0         0             0             -           -       -
1.1         131        37           725         766.2        41.2   11317
1.2         463        90          2125        2166.8        41.8    9917
1.3         508        90          2016        2057.3        41.3   10026
1.4         269        86      1237 (d)        1278.3        41.3   18056
2.0         829       256          5059        5100.4        41.4    6983
2.1        1024       256          3841        3882.0        41.0    8202
2.2        1004       266          4416        4457.6        41.6    7626
2.3         794       186          3632        3673.1        41.1    8410
2.4         306        96      1273 (d)        1314.1        41.1   18020
3.0           0         0             0             -           -       -
3.1        1024       301          5656        5697.8        41.8    6386
3.2        1024       280          4125        4166.4        41.4    7917
3.3         956       290          5617        5659.0        42.0    6425
3.4           0         0             0             -           -       -
4.0          15         4            49          88.1        39.1   11995
4.1        1005       273          5690        5731.7        41.7    6352
4.2        1024       256          3841        3882.2        41.2    8201
4.3         989       263          5207        5248.8        41.8    6835
4.4         118        36           712             -           -       -
=======  ======  ========  ============  ============  ==========  ======

Over the 16 measured strips the difference lies between 39.1 and 42.0 cycles,
so the largest difference is 42.0 cycles and the spread is 2.9 cycles. Fifteen
strips, from 131 to 1,024 edgels, lie within 41.0 to 42.0, which is the phase
band. Strip 4.0, with 15 edgels and 4 vertices, comes 2 cycles earlier than
the others. Its cause was not investigated. The smallest margin is 6,352
cycles on strip 4.1, which is the workload's strip margin figure. The
decoder's input stage (datasheet, section 7.2) adds one core cycle to every
row against commit c7718b4, whose differences lay between 38.1 and 41.0
cycles with a smallest margin of 6,353.

The minimum-length revision gives the same rows, with every strip's last
vertex at the same picosecond, because the workload sends B9 = 0.

3 Minimum-length revision
=========================

Short accepts change the splitter's cycles, so the joined min_length case was
measured on the revision in the same way, at commit c7718b4. On the current
cases tests/strip_cycles.py stops on that case (17 strips measured in the
bench, 24 in the model), which was not investigated, so this section was not
repeated with the input stage. Its 17 measured strips hold 10 to 132
edgels, and several of them are shortened by short accepts (for example 146
cycles against 168 for the same strip under a minimum of 0). The difference
lies between 40.0 and 41.0 cycles on every one of them, so the model keeps the
revision's cycle schedule as well. These strips are far smaller than the
workload's, and a workload with a non-zero minimum was not run.

4 Segment loop slack
====================

The segment loop runs from B0's read registers to the chain banks'
addresses in one cycle. Its slack after routing, timed by
scripts/loop_slack.tcl one corner a session with the final extraction, is
given in the following table (ns).

==================================  =========  ===========  ===========
Database                            Corner     Setup        Hold
==================================  =========  ===========  ===========
Base, run r16 (sign-off run)        slow       +0.121       +3.116
Base, run r16 (sign-off run)        fast       +5.159       +1.106
Revision, run r20                   slow       +0.327       +3.138
Revision, run r20                   fast       +5.041       +1.108
Revision, run r22 (sign-off run)    slow       +0.325       +3.124
Revision, run r22 (sign-off run)    fast       +5.047       +1.104
Revision, run r24                   slow       +0.284       +3.151
Revision, run r24                   fast       +5.025       +1.113
Revision, run r25 (signed off r26)  slow       +0.285       +3.152
Revision, run r25 (signed off r26)  fast       +5.025       +1.113
==================================  =========  ===========  ===========

The revision's edit alone (run r16's edit, before its repair) gave -0.124 ns
at slow from g_bank[0].u_sram.dout[1], in the edit's own timing sessions. The
repair of run r20 resized cells of the loop, which is why its figure lies
above the base's; runs r22, r24 and r25 repeat that repair. r22 failed
sign-off on one antenna net and one pin's load, and r24 missed setup on
another path by 0.054 ns. Run r25, which the committed flow builds, passed
the whole sign-off command in run r26 (SIGNOFF PASS, ``make signoff-eco`` of
commit 5ad96bf, runs/r26_release_signoff.rst), and its loop figures above
come from that run's loop report, which equals r25's own sessions.

5 Runs
======

The workload table was generated by tests/strip_cycles.py from bench logs of
commit 3932d03 (run r60, with the input stage), and the revision's figures of
section 3 from bench logs of commit c7718b4. The bench was built as the
assert-bench target builds it (Verilator 5.046, with assertions), once with
the files of rtl/ and once with the revision's RTL that ``make eco-rtl``
writes to build/eco/rtl, and each case was run as shown below. The assert-bench target keeps only the last
line of a run, so its own logs cannot be used.

.. code-block:: sh

   python3 tests/gen_cases.py
   make eco-rtl
   # bench of rtl/ in base/, of build/eco/rtl/ in eco/, each built as in assert-bench
   base/bench +test=workload +period_ns=8.474 > base-workload.log
   eco/bench +test=workload +period_ns=8.474 > eco-workload.log
   eco/bench +test=min_length +period_ns=8.474 > eco-min_length.log
   python3 tests/strip_cycles.py --base base-workload.log --revision eco-workload.log
   python3 tests/strip_cycles.py --case min_length --revision eco-min_length.log

The script stops with an error when a run did not pass, when a STRIP line
cannot be read, or when the bench's strips do not match the model's in number,
vertex index or stimulus word.

6 125 MHz grade
===============

The grade runs the same RTL with core_clk at 8.000 ns. Its cases come from
``tests/gen_cases.py --core-period 8.0``, and its strips are compared with
the model by ``tests/strip_cycles.py --core-period 8.0``. On the base's
sustained workload the bench lags the model by 38.9 to 40.9 cycles over the
16 measured strips (run r35), against 38.1 to 41.0 cycles at 8.474 ns on
the same RTL (commit c7718b4), so
the lag in core cycles is nearly the same at both periods. The
revision's cases at 8.000 ns have not been simulated.

The segment loop's slack at 8.000 ns on routed bases before their ECO
rounds, at slow, was -0.014 ns setup and +2.491 ns hold on run r39's,
against -1.871 ns and +3.264 ns on release 1.1's (run r34). On run r43's
final database, whose sign-off failed on clock fanout, the loop has
+0.062 ns setup and +2.549 ns hold at slow, +3.076 and +1.538 ns at typical
and +4.786 and +0.960 ns at fast. The grade's figures of record come with
its run of record.
