.. ----------------------------------------------------------------------------
.. r07_placement_registered_selects.rst
.. Placement with the merger selects and splitter digits in flops
.. ----------------------------------------------------------------------------

==============================================
r07 Placement with registered operand selects
==============================================

Three placements of changed merger and splitter RTL, each through synthesis,
floorplan and placement on four threads in a build folder of its own, with
the committed flow of commit e0c6f01. Timing is from the committed SDC in
``func`` at the slow corner with placement parasitics and ideal clocks. The
third RTL was landed as commit bb6fd19.

The starting point was the placement of r06 (the RTL of dc90946), which
measured WNS -2.13 ns and TNS -68.04 ns in this way. The worst paths were
these:

.. code-block:: text

   u_merger.merge_decision/Q -> test_suv[30]/D     -2.131  (select tree 3.5 ns, adder 5.8 ns)
   u_splitter.chord_length_y[1]/Q -> cross_product  -0.569  (Booth decode 1.4 ns, add 3.5 ns)
   u_localizer.m1 A_DOUT[49] -> dout[49]             -0.166

Two effects of this flow set the design. Wide adders map to ripple carry at
0.2 to 0.28 ns a bit once placed, whatever their RTL form, and a net of 150
to 200 loads is buffered as a chain of about 3 ns before the timing repair of
the clock tree stage.

=======  =============================================================  ========  ========
Attempt  Change                                                         WNS (ns)  TNS (ns)
=======  =============================================================  ========  ========
1        both candidate sums registered, carry-select add in one cycle  -1.24     -16.2
2        upper and lower halves of the sums across the register         -1.43     -548.8
3        decision compare split, chord differences registered           -0.01     -0.01
=======  =============================================================  ========  ========

In attempt 1 ABC collapsed the carry-select adder back to a ripple, and the
plain candidate sum missed by 1.24 ns. Attempt 2 fixed the merger, but its
placement stretched the splitter's decision compare (threshold against the
squared distance, 48 bits, into the stack enables) to -1.43 ns. Attempt 3
compares the low 20 bits a cycle early and keeps the sign selects of the
chord behind their registers.

==================================  ==========================  ==========================
Figure                              r06 placement (dc90946)     Attempt 3 (bb6fd19)
==================================  ==========================  ==========================
Logic cells at synthesis            66,669                      68,521
Flops                               6,895                       7,430
Logic area                          893,722 um2                 933,426 um2
WNS, TNS                            -2.13 ns, -68.04 ns         -0.01 ns, -0.01 ns
Worst merger path                   -2.131                      +0.869
Worst splitter path                 -0.569                      -0.006 (lane stage 1)
Localizer SRAM read                 -0.166                      +0.189
Segment loop                        +0.480                      +0.565
==================================  ==========================  ==========================

The segment loop is measured from returning_address to the chain bank
address pins. The bench, the assertion bench, coverage (99.0% of lines,
97.6% of branches) and mutants (26 of 30, 16 of 20) pass on the landed RTL.

Not checked here: the clock tree, routing and sign-off of this RTL, and a
placement on eight threads in the main build folder (run r08). The merger's
input FIFO is never more than two deep in the bench, so its bound of four
rests on a scratch model of the merger control fed by about 9,400 segment
streams of the reference model, which is not part of the repository.
