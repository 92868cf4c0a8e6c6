.. ----------------------------------------------------------------------------
.. r12_rebuild_through_route.rst
.. Rebuild from the committed files through routing
.. ----------------------------------------------------------------------------

=============================================
r12 Rebuild from committed files through route
=============================================

``make route`` ran in a fresh build folder on eight threads at commit
9a7f167, with only the synthesis results of r09 copied in; their stamp
matched, since the RTL and the synthesis settings had not changed. Every
later stage ran again, because the floorplan stage's digest holds the
constraints file, whose shift-mode reset budgets had been restored after
r09 (commit 3b151c8). The flow times only the flow mode, so that change
should leave the database as it was.

It did. The flow prints the first 20 hexadecimal digits of each stage's
database digest, and the following stages of r12 match those of r09:

====================  ======================
Stage database        SHA-1, first 20 digits
====================  ======================
3_3_place_gp.odb      781090ac28725a175031
4_1_cts.odb           f822a69d7e466f71d928
5_2_route.odb         dcf9a76d3b623c86e529
5_3_fillcell.odb      9ee39cea2d890cbbcd1e
====================  ======================

So the routed database that runs r11 and r13 start from is the one that
``make`` builds from the committed files, and a run at a fixed thread count
repeats exactly. Run times on seven cores, shared with run r11: floorplan
and placement 18 minutes, clock tree 5, global routing 11 and detailed
routing 69.

r12's build folder then started ``make eco`` and ``make finish`` with the
ECO stage of commit b8b3428 (run r13). Its second round had buffered 80
cells on 28 nets with an extracted slew or load miss when this record was
written; it had not finished, and has no record of its own.
