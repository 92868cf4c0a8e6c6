.. ----------------------------------------------------------------------------
.. integration.rst
.. Hand-off views and integration data of the block
.. ----------------------------------------------------------------------------

=======================================
Edgel linker (edgel_linker) integration
=======================================

1 Design
========

The edgel linker is a hard block of one flat level in IHP SG13G2, with 14
single-port SRAMs and two asynchronous clocks, core_clk at 118 MHz and rx_clk
at 100 MHz. Pixels enter on the west edge and vertices leave on the east edge,
and the test pins are on the south edge. The block is signed off in two modes,
``func`` and ``shift``. Its ports and packet are given in the Edgel linker
interface, and its function and budgets in the Edgel linker datasheet.

This document describes the layout of the RTL of commit 52ac580, which
mends four defects of release 1.1's RTL (frozen at commit 707c6d7) at the
input and the strip hand-over. Its outline, SRAM places, supply pins and
signal pin positions are those of release 1.1, so the block takes release
1.1's place on the chip unchanged.

Every figure in this document is of run r59 unless a row or sentence names
another run. Run r51 built the layout from the RTL of commit 6448a78, which
holds three of the mends: three ECO rounds on the routed database and two
last rounds (``flow/lib/eco_final.tcl``), each in a timing session of its
own on the extraction of the round before. Run r59 (``make mend`` of commit
3bfe690) added the fourth, the decoder's input stage, by a functional ECO on
r51's final database, and its result is the base design. ``make views``
writes the hand-off views of the base's final database, and ``make
check-views`` reads them back as chip integration reads them. Both ran on
the database of r59 (run r62), beside its sign-off (run r61).

2 Views
=======

The views are written into ``views/`` beside the final database and are
listed in the following table. Files whose name holds a corner exist for
``slow``, ``typ`` and ``fast``, and files whose name holds a mode exist for
``func`` and ``shift``.

================================  ==========================================================================
File                              Content
================================  ==========================================================================
edgel_linker.gds                  layout with the SRAM layouts merged, a copy of the final GDS
edgel_linker.lef                  abstract: outline, pins and obstructions
edgel_linker.v                    netlist without fill and decap cells, with the antenna diodes
edgel_linker_CORNER.spef          extracted parasitics of the corner
edgel_linker_MODE.sdc             constraints of the mode, with test_mode and scan_en fixed
edgel_linker_MODE_CORNER.lib      timing model of the mode at the corner
edgel_linker_scan.txt             scan chains traced through the netlist
edgel_linker_pins.txt             pins and SRAM placements read from the database
edgel_linker_clocks.txt           clock insertion delay and skew (section 4), from scripts/clock_report.py
VIEWS                             list of the views with the digest of the database they came from
================================  ==========================================================================

The netlist reads with the cell Liberty of the kit and the SRAM Liberty, since
every master in it has a Liberty cell. Fill and decap cells have no signal
pin and are left out. The 246 antenna diodes stay in, because they load their
nets and the SPEF names them. A netlist for LVS must be taken from the GDS.

The SPEF files are the extraction made after the last ECO round. The slow
file is the nominal extraction with its capacitance unit scaled to 1.12 pF
(max RC), the fast file to 0.88 pF (min RC), and the typ file is the nominal
one. Note that the scale applies to every capacitance, coupling included, and
that the resistance stays nominal at all three corners. ``make views``
checks that each file differs from the nominal extraction in that one line
only, and that the extraction holds exactly the routed signal nets of the
database (86,469), so a SPEF left over from an earlier database is
refused.

Each timing model is written in a session of its own, with one corner loaded,
because a session with several corners gives the fast model the delays of the
slow one. A model is made from the extracted netlist at an ideal clock pin,
with no port driver, no port load and no derate. Its clock arcs hold the
insertion delay of the clock tree. Its setup and hold values, the reset
ports' recovery and removal among them, are tables of the transition at the
input pin from 0 to 1 ns. The session writes the model again with an ideal
ramp on the data inputs at each of the table's seven transitions, which gives
each table its slope, and once with the SDC's ``sg13g2_buf_4`` on them, which
gives its level. At the transition that this buffer gives the pin's lumped
load, a table holds the value of the routed net with the buffer, less the
buffer's delay into the lumped load, which the top counts itself. On a long
port net the ramps alone overstate the delay inside the block, because
OpenSTA adds the wire's own slew to a ramp at the net's loads. The chip's own
derate applies to its delay arcs, but not to the paths inside the block
behind its setup and hold values (section 5.3).

The constraints are those that sign-off reads, written out with the mode
fixed. Every port budget counts from the mean clock arrival at the block's
registers, and the SDC holds it as a delay relative to a register clock pin
near that mean (``-reference_pin``). Those constraints therefore time the
netlist with its SPEF, and section 5 gives the same budgets for a top level
that uses the timing models. The SDC drives every input, the clock ports
included, with ``sg13g2_buf_4``, which is the block's assumption and not the
chip's.

The scan chain description gives each chain's scan_in port, its flops in
shift order, its scan_out port, clock and length. It is traced through the
netlist's nets by the scan shift check's own tracing, and ``make views``
refuses it unless the final DEF records every chain in the same order.

The SCANCHAINS section of the final DEF holds the chain records to use. For
each chain it names the scan_in port as START PIN, the flops in shift order
as one ORDERED list with SCD as scan input and Q as scan output, the
partition ``default`` and the scan_out port as STOP PIN, under the names
chain_0 to chain_7 that the stitching gave them. The finishing step
flow/lib/scan_records.tcl writes the section from the chains traced through
the final database's nets, in the base and in the minimum-length revision,
after it has checked that the rest of the DEF is that database's. The scan
shift check fails when the section and the traced chains differ.

The scan chain records inside the database (its dbScanChain objects) must not
be used. They list each chain from scan_out back to scan_in, in the order
from before the chain ends were reordered, and lack the flops that the
revision added. The tool offers no way to remove or rewrite them, and a DEF
written again from the database carries them.

3 Physical interface
====================

3.1 Outline
-----------

The outline is 2,628.48 um by 1,326.78 um with its origin at the lower left
corner, and the LEF size equals the boundary of the GDS. Signals use Metal1
to Metal5 inside the block. The abstract obstructs Metal1 to TopMetal1 over
the whole outline, so a route of the chip may cross the block only on
TopMetal2.

3.2 Signal pins
---------------

Every signal pin is a 0.72 um by 0.20 um rectangle that ends at the outline.
The pins of each group are given in the following table, taken from
``edgel_linker_pins.txt``, which ``flow/lib/views.tcl`` reads from the final
database. A position is the pin centre along its edge.

================================================================  =====  ======  ======================
Pins                                                              Edge   Layer   Position (um)
================================================================  =====  ======  ======================
rx_clk, rx_rst_n, pixel_*                                         west   Metal3  y = 200.34 to 483.42
core_clk                                                          east   Metal3  y = 18.90
core_rst_n                                                        east   Metal3  y = 437.22
vertex_*                                                          east   Metal3  y = 43.26 to 361.62
status_overflow                                                   east   Metal3  y = 210.42
status_config_error, status_frame_error, status_split_limited     east   Metal3  y = 1,010.10 to 1,070.58
test_mode, scan_en, scan_in[7:0]                                  south  Metal2  x = 11.04 to 348.00
scan_out[0], scan_out[2], scan_out[4] to scan_out[7]              south  Metal2  x = 26.40 to 508.32
scan_out[3]                                                       south  Metal2  x = 1,942.56
scan_out[1]                                                       south  Metal2  x = 2,614.56
================================================================  =====  ======  ======================

3.3 Supplies
------------

The supply pins are vertical TopMetal1 straps over the whole height of the
block, 2.2 um wide, with VDD and VSS alternating 37.8 um apart. VDD has 34
straps and VSS 35, and the pin shapes number 102 and 105 with the short
shapes at each strap end. Nothing of the block is drawn on TopMetal2, which
is left to the chip.

3.4 Blockages
-------------

Every SRAM has its pins on its bottom edge on Metal2 and blocks Metal1 to
Metal4 over its whole area. The Metal5 straps of the grid cross the SRAMs.
The SRAM strips are given in the following table, taken from
``edgel_linker_pins.txt``, with x growing east and y north.

================  =========================================  ======================  ======================
Strip             SRAMs                                      x (um)                  y (um)
================  =========================================  ======================  ======================
North row         M0, L, T0                                  430.50 to 2,088.42      1,123.92 to 1,315.36
South row         M1, T1, F                                  430.50 to 2,088.42      11.34 to 202.68
Filter island     P0, P1 over P2, P3                         160.74 to 1,013.70      401.94 to 924.66
Splitter island   B0, B1 over B2, B3                         1,615.62 to 2,469.06    421.68 to 904.50
================  =========================================  ======================  ======================

3.5 IR drop
-----------

The specification allows a static drop of 3% per rail, fed at the block's
pins. Sign-off of run r61b found 0.299% (3.59 mV) on VDD and 0.172% (2.07 mV)
on VSS, at the 98.14 mW of the workload at the typical corner, with ideal
supplies at the 102 VDD and 105 VSS pin shapes on TopMetal1. The block thus
uses about 10% of the chip's budget on VDD and 6% on VSS.

4 Clocks
========

The insertion delay of each clock is measured from an ideal edge at its
clock pin to the register and SRAM clock pins, at each corner in a session of
its own, with propagated clocks, the extracted SPEF of that corner and no
derate. It is given in the following table, which ``scripts/clock_report.py``
wrote from the views. Skew is the largest minus
the smallest insertion delay of the group.

=========  ======  =========  =======  =======  =======  =======  ========  ========  ===========
Clock      Corner  Registers  Min      Max      Mean     Skew     SRAM min  SRAM max  Skew with
                              (ns)     (ns)     (ns)     (ns)     (ns)      (ns)      SRAMs (ns)
=========  ======  =========  =======  =======  =======  =======  ========  ========  ===========
core_clk   slow    7,263      2.093    2.888    2.548    0.795    1.872     2.276     1.016
core_clk   typ     7,263      1.376    1.923    1.673    0.547    1.231     1.518     0.692
core_clk   fast    7,263      0.972    1.382    1.190    0.410    0.876     1.095     0.506
rx_clk     slow    181        0.411    0.425    0.418    0.014    -         -         0.014
rx_clk     typ     181        0.268    0.281    0.275    0.013    -         -         0.013
rx_clk     fast    181        0.186    0.200    0.193    0.013    -         -         0.013
=========  ======  =========  =======  =======  =======  =======  ========  ========  ===========

All 14 SRAM clock pins are on core_clk and are clocked 0.27 to 0.68 ns
ahead of the registers' mean arrival at slow, which gives the reads time
(datasheet, section 7.1). Seven of them have a buffer beside the pin from
the last ECO round (datasheet, section 7.3). The largest register insertion
delay and the smallest SRAM one of each corner equal the longest and the
shortest rising clock tree path that the timing model of that corner holds
for core_clk. When the block is timed with its own SDC, the ``sg13g2_buf_4``
on each clock port and the 5% derate add to every arrival: ``make views``
read the mean core_clk arrival at slow as 2.768 ns in that session.

5 Port timing
=============

5.1 Budgets
-----------

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. Every budget
counts from the mean clock arrival at the block's registers. The budgets are
given in the following table, from the constraints of each mode. A maximum
input delay is the latest time after the clock edge at which an input
arrives, and a maximum output delay is the time before the next edge by which
an output must be valid. Every minimum delay is 0.

==========================================  ========  ===================  ===================
Ports                                       Clock     func max (ns)        shift max (ns)
==========================================  ========  ===================  ===================
pixel_*                                     rx_clk    4.5 in               20.0 in
scan_in[0]                                  rx_clk    5.0 in               20.0 in
scan_out[0]                                 rx_clk    5.0 out              20.0 out
scan_in[7:1]                                core_clk  4.237 in             20.0 in
scan_out[7:1]                               core_clk  4.237 out            20.0 out
vertex_tdata, vertex_tvalid, vertex_tlast   core_clk  3.8 out              20.0 out
status_*                                    core_clk  4.6 out              20.0 out
test_mode, scan_en                          both      held at 0            held at 1
rx_rst_n                                    rx_clk    none, see below      20.0 in
core_rst_n                                  core_clk  none, see below      20.0 in
==========================================  ========  ===================  ===================

In ``shift`` both clocks run at 40 ns. Outside ``shift`` the reset ports have
no budget, and their paths to the reset synchronizers are bounded by 8.0 ns
inside the block, which no timing model can hold. The chip must keep the
reset nets within that bound from their own synchronizers, or time the block
flat with its netlist and SPEF.

5.2 Budgets at the top
----------------------

A top level that uses the timing models times the block from its clock pins.
There an input budget becomes the budget plus the clock arrival at the SDC's
reference register, and an output budget becomes the budget less that
arrival. The reference registers are
``u_formatter.stored[5]$_DFFE_PN0P_`` for core_clk and
``u_cdc.entry[9][7]$_DFFE_PP_`` for rx_clk. Their arrivals are given in the
following table beside the mean of section 4. They were measured by
``scripts/check_views.py`` in the flat sessions of section 5.3, from an
ideal clock pin and without derate.

==========  ======  ==============  =========================
Clock       Corner  Mean (ns)       Reference register (ns)
==========  ======  ==============  =========================
core_clk    slow    2.548           2.547
core_clk    typ     1.673           1.673
core_clk    fast    1.190           1.191
rx_clk      slow    0.418           0.419
rx_clk      typ     0.275           0.274
rx_clk      fast    0.193           0.193
==========  ======  ==============  =========================

A later database may take other reference registers, and the table must then
be read again from the SDC and the read-back. The views of r51's database
had ``u_splitter.stack_x[1][76]$_DFFE_PP_`` and
``u_cdc.entry[11][3]$_DFFE_PP_``.

5.3 Read-back
-------------

``make check-views`` times every mode and corner twice, each in a session of
its own. The first session reads the netlist, the SPEF and the SDC with the
cell and SRAM Liberty. The second reads a wrapper netlist that instantiates
the block, with the block's timing model beside the cell and SRAM Liberty, and
the SDC's port constraints moved to the top as in section 5.2. Exceptions on
pins inside the block, the derate and the driver on the clock ports are left
out of both, and every port slack of the wrapper must lie within 0.05 ns of
the flat one. The results are given in the following table, from
``scripts/check_views.py``.

======  ======  ===============  ================  ========  ===================================  ======
Mode    Corner  Inputs, setup    Outputs, late     Slacks    Largest difference (ns)              Result
                and hold         and early
======  ======  ===============  ================  ========  ===================================  ======
func    slow    19               45                128       +0.008, scan_out[5] setup            pass
func    typ     19               45                128       -0.009, scan_out[1] hold             pass
func    fast    19               45                128       -0.010, scan_out[5] hold             pass
shift   slow    21               45                132       +0.008, scan_out[5] setup            pass
shift   typ     21               45                132       -0.009, scan_out[1] hold             pass
shift   fast    21               45                132       -0.010, scan_out[5] hold             pass
======  ======  ===============  ================  ========  ===================================  ======

The difference is the top's slack less the flat one. In ``func`` the inputs
are pixel_* and scan_in, and the outputs vertex_*, status_* and scan_out.
vertex_tdata[15] is tied and has no arc, and test_mode and scan_en are held
by case analysis. In ``shift`` the two reset ports are timed inputs as well,
while in ``func`` they have no port delay and are bounded inside the block
only. Every input slack at the top lies within 0.001 ns of the flat one,
because each check table is set at the transition and delay that the SDC's
``sg13g2_buf_4`` gives, and the largest differences are those of the output
arcs.

Away from the SDC's driver the tables follow the ideal ramps. Their accuracy
there was measured on release 1.1's views (run r27), in ``shift`` at slow
with other drivers on the data inputs, and was not measured again on these
views. ``sg13g2_buf_1`` gave core_rst_n a rising transition of 1.37 ns in
place of 0.36 ns, and its recovery slack at the top was then 0.059 ns below
the flat one. ``sg13g2_buf_16`` gave 0.10 ns, and the slack was 0.037 ns
above the flat one. Every other input stayed within 0.023 ns with either
driver. A chip whose driver gives core_rst_n a transition far from that of
the SDC's ``sg13g2_buf_4`` should time that port flat.

The models hold no derate. With the SDC's 5% derate the flat slacks at the
ports are lower than without it by up to 0.30 ns in ``func`` (scan_in[3]
setup at slow) and 0.35 ns in ``shift`` (core_rst_n recovery at slow). A
chip's derate reaches the model's clock-to-output arcs but not the block's
paths behind its setup and hold values, so a top level that uses the models
must keep that margin at the block's inputs or time the block flat.

6 Resets
========

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain, which test_mode bypasses. The reset sequence,
the minimum length of each reset and the beats discarded after a release are
specified in the Edgel linker interface, section 6, which the chip must
follow. An rx reset alone loses the beats still in the pixel crossing whole,
and the decoder parses every beat that left the crossing before the
assertion (datasheet, section 7.2). In ``shift`` the reset ports are timed as clocked inputs (section 5.1).

7 Test
======

The block has full scan with mux-D flops in eight chains. In ``shift``
test_mode and scan_en are 1 and both clocks run at 40 ns, and in ``func``
both are 0. The chains are given in the following table, from
``edgel_linker_scan.txt``, which ``scripts/views.py`` traced through the
netlist. The chains hold all 7,444 scan flops, and no chain inverts its
data.

=====  ===========  ============  ========  ======
Chain  Scan input   Scan output   Clock     Flops
=====  ===========  ============  ========  ======
0      scan_in[0]   scan_out[0]   rx_clk    181
1      scan_in[1]   scan_out[1]   core_clk  1,036
2      scan_in[2]   scan_out[2]   core_clk  1,036
3      scan_in[3]   scan_out[3]   core_clk  1,036
4      scan_in[4]   scan_out[4]   core_clk  1,036
5      scan_in[5]   scan_out[5]   core_clk  1,047
6      scan_in[6]   scan_out[6]   core_clk  1,036
7      scan_in[7]   scan_out[7]   core_clk  1,036
=====  ===========  ============  ========  ======

8 Differences between the revisions
===================================

The minimum-length revision adds a 5-bit field in configuration byte B9,
bits 4:0, which sets the minimum segment length that the splitter accepts
without a split (datasheet, section 11). The change adds 38 flops, the 37
of the specification and u_splitter.sum_n[11], which the base synthesis
removes. They join named clock tree leaves and three core_clk scan chains
between neighbouring flops. The SRAMs, ports, pins, clock tree and power grid
stay as they are in the base revision, so sections 3 and 6 hold for both.

The revision is signed off: run r61c (the sign-off command of commit
e226539 on the revision that run r61 built on the base of r59) gave SIGNOFF
PASS, and its own checks passed (runs/r59_input_stage.rst). The figures
below come from runs r61b and r61c, the segment loop's from the own checks
of r61; the clock figures and the chain lengths from ``make views`` and
``make views-eco`` (run r62, scripts/clock_report.py), and the cell counts
from scripts/revision_picture.py.

=====================================  =======================  ======================
Figure                                 Base (r61b)              Minimum length (r61c)
=====================================  =======================  ======================
Cells added against the base           -                        117 (at most 150)
Start cells moved                      -                        22 (at most 300)
Start cells resized                    -                        8
Antenna diodes added                   -                        42 (not counted above)
Scan flops                             7,444                    7,482
Setup at func slow, max RC             +0.0954 ns               +0.0554 ns
Hold at func fast, min RC              +0.0529 ns               +0.0517 ns
Segment loop setup at slow             +0.507 ns                +0.476 ns
Largest clock pin slew, typical        70.8 ps                  98.9 ps
core_clk insertion delay, slow, max    2.888 ns                 2.890 ns
core_clk register skew, slow           0.795 ns                 0.797 ns
Static drop, VDD and VSS               0.299%, 0.172%           0.299%, 0.172%
Power on the workload, typical         98.14 mW                 98.44 mW
=====================================  =======================  ======================

The revision's new flops lengthen three chains: chain 2 holds 1,044 flops,
chain 5 1,057 and chain 6 1,056, and the other chains are as in section 7.
The antenna diode count is that of scripts/revision_picture.py, which marks
the added, moved and resized cells on doc/layout_revision.png, shown below.

.. image:: layout_revision.png
   :width: 600

The picture shows the minimum-length revision (run r61) with the cells that
its ECO added (red), the antenna diodes it added (orange), the base cells it
moved (blue) and those it resized in place (green), each drawn as a 14 um
square. The grey blocks are the SRAMs. ``make revision-picture`` writes it
from the final DEFs of both revisions.

9 125 MHz grade
===============

The 125 MHz grade (datasheet, section 12) takes the same place on the chip
as release 1.1, with the same outline, pins, supplies and blockages, so
section 3 holds for it unchanged. Its port budgets at 8.000 ns are given in
datasheet section 12.1. Only scan_in[7:1] and scan_out[7:1] change in
``func``, from 4.237 ns to 4.000 ns.

The grade's views, its timing models and its clock report from the
extraction are not written yet, since no routed database of the grade has
been finished and signed off. Until then the clock trees of its runs are
known only on the placement estimate that the repair after the tree uses.
The project's clock report gave the following for core_clk at slow on
those tree databases (ns, no derate, the clock port's driver left off).

==========================  =========  ========  ========  ===========
Tree database               Mean       Register  SRAM      Skew with
                            register   skew      lead,     SRAMs
                            arrival              largest
==========================  =========  ========  ========  ===========
Release 1.1 (r30)           3.130      0.644     0.661     0.874
Grade, run r36b             2.335      0.560     0.643     0.989
Grade, run r39              2.290      0.575     0.641     0.946
Grade, run r43              2.339      0.626     0.742     1.049
Grade, run r45              2.339      0.589     0.742     1.049
==========================  =========  ========  ========  ===========

The SRAM lead is the registers' mean arrival less the earliest SRAM clock
arrival. From r43 on each SRAM clock pin has a buffer of its own, and r45
keeps every clock net within 8 loads (datasheet, section 12.6); on r45's
estimate rx_clk reaches its 181 registers 0.441 to 0.457 ns after its pin
at slow. For release 1.1 the extraction (section 4) gives arrivals 0.3 to
0.4 ns earlier and a register skew 0.1 ns larger than this estimate.
