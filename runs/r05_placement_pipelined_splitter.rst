.. ----------------------------------------------------------------------------
.. r05_placement_pipelined_splitter.rst
.. Placement with the splitter arithmetic spread over cycles
.. ----------------------------------------------------------------------------

================================================
r05 Placement with the pipelined splitter
================================================

The RTL of commit dc90946 went through synthesis, floorplan and placement on
eight threads, with the flow reading the committed SDC again after scan
replacement. Timing is from the committed SDC in ``func`` at the slow corner
with placement parasitics and ideal clocks.

==============================  ===========================================================
Figure                          Value
==============================  ===========================================================
Logic cells at synthesis        66,669 (892,445 um2)
Standard cells at floorplan     73,800 (1,043,982 um2)
Core                            2,570.40 x 1,285.20 um
Die                             2,590.56 x 1,307.88 um
Utilization, plan's definition  52.6% (1,043,982 over 1,984,566 um2)
Placed standard-cell area       1,223,143 um2
Scan chains                     8, 181 rx_clk flops on chain 0, 954 to 960 on chains 1 to 7
WNS, TNS                        -2.41 ns, -88.28 ns
Segment loop                    +0.21 ns (returning_address to B2 A_ADDR[6])
signoff --early                 PARTIAL, lock, constrained, exceptions and sdc pass
Floorplan check                 passed
==============================  ===========================================================

The failing endpoints were grouped by the unit of their start point. The
table compares them with r04.

===========  ==============  ==============
Unit         r04 worst (ns)  r05 worst (ns)
===========  ==============  ==============
u_splitter   -4.752 (100)    -0.829 (13)
u_merger     -2.315 (170)    -2.405 (136)
u_localizer  -0.088 (1)      -0.176 (6)
===========  ==============  ==============

The splitter's remaining misses run from the registered chord length into
the cross products of the scan lane. The merger's run from merge_decision
into the selection of the next operands and the moment adders in the same
cycle. One attempt to precompute both candidate operand sets made that
path worse, because the pop signal of the input FIFO then selected several
hundred multiplexer bits ahead of the adders. The next attempt must take
those selects from flops. The localizer's misses are SRAM reads, which the
early SRAM clock of the clock tree is planned to recover.

Not checked: clock tree, hold, routing, IR drop.
