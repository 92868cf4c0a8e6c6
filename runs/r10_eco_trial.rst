.. ----------------------------------------------------------------------------
.. r10_eco_trial.rst
.. First ECO round on the routed database of r06
.. ----------------------------------------------------------------------------

====================================
r10 ECO trial on r06's routed design
====================================

A first form of the ECO stage (flow/lib/eco.tcl) was tried on a copy of
r06's routed database (RTL of dc90946) on four threads, before it ran on the
main run r09. That form had neither the setup exception on scan_en nor the
clock sink buffers of commit 3cee4a8. One round extracts the routed database with the kit's
OpenRCX rules, times it at the slow, typical and fast corners with the flow's
SDC, repairs load and slew, then setup, then hold, legalizes only the new and
resized cells, and routes again the nets whose pins changed.

The figures below are the stage's own, before the round and after it, from
its own extraction. The sign-off command was not run on the result.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Setup WNS, slow                        -1.130 ns    -0.760 ns
Hold WNS, slow                         +0.040 ns    +0.160 ns
Hold WNS, typical                      -0.090 ns    +0.110 ns
Hold WNS, fast                         -0.120 ns    +0.050 ns
Slew, load and fanout misses           137          71
Cells added, resized or moved          -            205
Nets routed again                      -            507
Routing violations after the round     -            0
Antenna violations after the round     -            0
=====================================  ===========  ===========

Setup repair first met 2,656 failing endpoints, most of them scan enables,
which the flow's SDC leaves free and which missed the func period once
extracted. The stage now drops setup from scan_en, which changes only in
shift. Hold was repaired at every corner. The setup figure that the repair reported
in the session was -0.189 ns, but the result measured -0.760 ns once
extracted, and 71 of the 137 electrical misses remained. The repair times
its own new nets without wires (EST-0027), so a hold buffer into an SRAM
data pin looked clean and came out with 1.8 ns of slew once routed. Most of
the remaining misses were SRAM tie-off pins, whose tie cells placement had
left up to 1,050 um away (218 of 1,599 over 50 um), and which no repair
buffers. M0's A_CLK had a 0.618 ns edge against the macro's 0.595 ns limit.

The round took about 55 minutes, most of it in detailed routing: a full first
pass over the design and a second routing pass after antenna repair of 11
nets. It ended with a Tcl error after its last report, because the script
was edited while the session read it.

The stage now runs two rounds, the second timed with the wires that the
first drew, moves each SRAM tie cell beside its pin, and buffers clock
sinks left on branch nets and SRAM clock pins over 0.5 ns (commits 3cee4a8,
ea797bb and f064f96). Those parts were run only as short trials of their
own, without routing: on this database they moved 277 tie cells and
buffered M0's clock pin, and on a clock tree built from r08's placement
they buffered 14 clock sinks and brought the worst clock pin edge at slow
from 0.445 ns to 0.065 ns with placement parasitics.
