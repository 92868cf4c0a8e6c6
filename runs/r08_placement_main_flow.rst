.. ----------------------------------------------------------------------------
.. r08_placement_main_flow.rst
.. Placement of commit bb6fd19 in the main flow
.. ----------------------------------------------------------------------------

===========================================
r08 Placement of bb6fd19 in the main flow
===========================================

The RTL of commit bb6fd19 went through synthesis, floorplan and placement
from an empty build folder on eight threads, with ``make place``. Timing is
from the committed SDC in ``func`` at the slow corner with placement
parasitics and ideal clocks, read in OpenROAD as in r07.

==============================  ===========================================================
Figure                          Value
==============================  ===========================================================
Logic cells at synthesis        68,521
Standard cells at floorplan     1,095,313 um2 after scan replacement
Core                            2,608.32 x 1,304.10 um
Die                             2,628.48 x 1,326.78 um
Utilization, plan's definition  52.6%
Scan chains                     8, 7,430 scan flops, all on a chain
WNS, TNS                        -0.01 ns, -0.01 ns
Segment loop                    +0.565 ns (returning_address to B2 A_ADDR[8])
Floorplan check                 passed
==============================  ===========================================================

The figures equal those of r07, which placed the same RTL on four threads
in another build folder. The one failing endpoint is in the splitter's lane
stage 1, by 0.01 ns.

The clock tree, routing and finishing stages of this run were started on
this placement after commit 707c6d7, which changed only the form of one
assertion, so synthesis and placement were not repeated for it. Their
results are not recorded here, and no sign-off run was made on this RTL.
