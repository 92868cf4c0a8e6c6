.. ----------------------------------------------------------------------------
.. r11_ir_difference.rst
.. Why the flow's IR drop and sign-off's differ on r11
.. ----------------------------------------------------------------------------

=====================================================
r11 Static IR drop, flow report against sign-off
=====================================================

Sign-off's static IR check passed r11 with a worst drop of 0.20% on VDD and
0.32% on VSS, at the workload's 97.7 mW. The flow's own final report, which
runs analyze_power_grid on the same layout, gave 12.76% and 20.87% (r09 and
r11 alike). This record isolates the factors with runs of
scripts/ir_difference.tcl of commit 3e99be0 on r11's 6_final.odb, one
supply and one thread a run, from the repository root::

   IR_ODB=.../6_final.odb IR_SDC=.../6_final.sdc IR_SPEF=.../6_final.spef \
   IR_NET=VSS IR_RESISTANCE=kit IR_CORNER=slow IR_OUT=<scratch> \
   IR_POWER=<sign-off's power/instances.tsv> \
   openroad -no_splash -threads 1 -exit scripts/ir_difference.tcl

The drop maps and worst instances come from its voltage files through
scripts/drop_map.py of the same commit.

How each analysis runs
======================

Sign-off's IR step reads the final database, sets every layer to the kit's
sheet and cut resistance, gives each instance the power that its power step
computed at typical from the workload's simulated activity (97.7 mW in all),
and feeds the net from TopMetal1 boxes, 102 for VDD. Those boxes are the
block's own supply pins, each strap of the net with its two end boxes. The
flow's final report reads the same layout with both of the flow's corners
defined, lets analyze_power_grid take the timer's power at slow with its
default activity (1.10 W), keeps the layer resistance that setRC.tcl stored
in the database, and feeds the net from the same pins.

The database's resistances are not the kit's. setRC.tcl's set_layer_rc
overwrites them in every stage of the flow, and 6_final.odb keeps its
values.

==========  ====================  ======================
Layer       Database (setRC.tcl)  Kit tech LEF
==========  ====================  ======================
Metal1      1.367 ohm/sq          0.135 ohm/sq
Metal2      0.507 ohm/sq          0.103 ohm/sq
Metal5      0.137 ohm/sq          0.103 ohm/sq
Via1-Via4   2.0 ohm               20 ohm
TopVia1     0.4 ohm               4.0 ohm
TopMetal1   0.021 ohm/sq          0.021 ohm/sq
==========  ====================  ======================

Results
=======

Every run below feeds the net from the block's pins. The drops are the
worst node's, in mV and in % of 1.2 V.

====  ===========================  ===========  ==============  ==============
Run   Current                      Resistance   VDD             VSS
====  ===========================  ===========  ==============  ==============
F     default activity, slow,      database     153.2 (12.76%)  250.5 (20.87%)
      1.10 W, as the flow
A     default activity, slow,      kit          71.4 (5.95%)    99.2 (8.27%)
      1.10 W
W     workload, 97.7 mW            database     7.21 (0.60%)    5.74 (0.48%)
S     workload, 97.7 mW            kit          2.36 (0.20%)    3.82 (0.32%)
T     default activity, typical,   kit          -               123 (10.25%)
      1.37 W
====  ===========================  ===========  ==============  ==============

Run F repeats the flow's figures to the last digit, and run S sign-off's.
Between them, the factors weigh as follows.

- Activity is the main factor. At the database's resistance the workload
  takes VSS from 20.87% to 0.48%, 43 times less, for 11 times less power.
  The default activity puts 0.497 W, 45% of its 1.10 W, into 21,819 cells
  east of P1 and south of M0 and L0 (x 1,000 to 1,300 um, y 700 to
  1,120 um), where the workload draws 0.84 mW, 0.9% of its power. Single
  nand2b_2 cells there take 0.55 mW against 2 to 4 nW. The figures are summed from the script's
  power table and sign-off's instance table.
- The layer resistance that setRC.tcl leaves in the database is the second
  factor, 2.5 times at the default activity and 1.5 times at the workload on
  VSS (2.1 and 3.1 times on VDD), mostly through Metal1, which it makes ten
  times the kit's.
- The sources are not a factor. Sign-off's source boxes are the block's
  pins, and run S gives sign-off's 2.36 and 3.82 mV exactly.
- The corner is not a factor in this direction. At typical the default
  activity draws 1.37 W, since the supply is 1.2 V rather than 1.08 V, and
  VSS drops by 10.25% (run T), more than the 8.27% at slow.

The flow's power figure also depends on the corners defined. With slow
alone the same default activity gives 0.70 W, with slow and fast 1.10 W,
for a reason not traced here. And once
the timer has libraries, analyze_power_grid takes every instance's current
from the timer and ignores psm::set_inst_power: the workload's powers set
that way gave the same 250.5 mV as run F. The script therefore loads no
timer when it is given a power table.

Worst instances
===============

Under sign-off's conditions (run S) the worst nodes are in the first two
rows above P2's halo, at x of 333 to 376 um, among the row buffer's tie
cells, its dout registers and the clock buffers clkbuf_7_3_0, clkbuf_8_8_0
and clkload2.

.. code-block:: text

   3.82 mV   366.6  608.5  u_filter.g_row_buffer\[2\].u_row_buffer.u_macro_709   VSS
   3.82 mV   362.2  609.0  clkbuf_8_8_0_core_clk_regs                          VSS
   2.36 mV   355.0  612.3  u_filter.g_row_buffer\[2\].u_row_buffer.u_macro_782   VDD
   2.36 mV   352.8  611.9  clkload2                                            VDD

The VSS node lies midway between the VSS straps at x = 326.1 and 401.7 um.
It is a current peak on an ordinary span, where the 99th percentile of the
VSS drop is 0.93 mV and the median 0.30 mV.

.. figure:: r11_ir_drop_workload.png
   :width: 100%

   VSS drop under sign-off's conditions (run S), worst drop of each 7.56 um
   bin from blue (0) through green and yellow to red (3.82 mV); SRAMs and
   empty bins are white. Run r11, scripts/drop_map.py.

Under the flow's conditions (run F) the worst VSS nodes are the west ends
of VSS rails at P1's east halo edge, and the worst VDD nodes sit north of
P1 in rows whose default power density is nine times the average.

.. code-block:: text

   250.5 mV  1024.5  775.2  _245001_     VSS   rail 1023.84 to 1605.60 um
   248.1 mV  1025.4  933.9  _250295_     VSS   rail 1023.84 to 2618.40 um
   153.2 mV   686.9  945.4  _222233_     VDD

.. figure:: r11_ir_drop_flow.png
   :width: 100%

   VSS drop under the flow's conditions (run F), colour scale 0 to
   250.5 mV. The hot area east of P1 is the default activity's, and the
   red rows at P1's east edge are unfed rail ends. Run r11,
   scripts/drop_map.py.

Rail ends
=========

The standard cells draw their current along Metal1 rails, and a rail
reaches the straps only through its Metal1 to TopMetal1 via stacks, where a
TopMetal1 strap of its own net crosses it, every 75.6 um. Metal5 runs
parallel to the rails and feeds only the SRAMs. Where a rail ends at an
SRAM halo or at the core edge, the length beyond its last stack is fed from
one side only. The script lists those ends. Ends of 50 um or more:

=====================================================  ===========  ============
Place                                                  VDD          VSS
=====================================================  ===========  ============
Rails starting at P1 and P3's east halo (x 1,023.84)   20.4 um      58.2 um
Rails ending at B0 and B2's west halo (x 1,605.60)     32.1 um      69.9 um
Rails starting at L0's east halo (x 1,661.76)          62.9 um      below 50 um
Core east edge (x 2,618.40)                            62.1 um      below 50 um
Core west edge (x 10.08)                               51.4 um      below 50 um
Rails ending at P0 and P2's west halo (x 150.72)       below 50 um  51.4 um
All ends of 50 um or more                              409          168
=====================================================  ===========  ============

56 VSS rails start at P1 and P3's halo and 56 end at B0 and B2's, between
y of about 400 and 930 um.

So VSS has its long ends exactly where the default activity loads the
rails, between the two islands. Its strap at x = 1,006.5 um stands over P1
and P3, and the one at 1,611.3 um stands in the halo of B0 and B2; neither
crosses a rail there. VDD's straps at 1,044.3 and 1,573.5 um do. That is
why VSS is so much worse than VDD in the flow's figure: it is a connection,
not more current.

At the database's resistance and the workload (run W), the same ends set
the worst VSS node, 5.74 mV at (1,605.4, 472.5), the east end of an
inter-island rail at B2 (tied with the rows above P2), and the worst VDD
node, 7.21 mV at the core's east edge (2,618.2, 1,179.4).

.. figure:: r11_ir_drop_rail_ends.png
   :width: 100%

   VSS drop at the workload with the database's resistance (run W), colour
   scale 0 to 5.74 mV. The red and yellow dashes at the SRAM edges are
   unfed rail ends. Run r11, scripts/drop_map.py.

At the kit's resistance and the workload, the run that matches sign-off,
the inter-island VSS ends reach 1.22 mV (east) and 0.53 mV (west), against
the worst 3.82 mV and the specification's 3% (36 mV). The grid has a weak region, the unfed rail
ends at SRAM halo edges and at the core edges, up to 70 um long on VSS
between the islands, but it is far from the limit at the workload's power.

Proposed fix
============

No change is needed for the specification's limit. If the margin at the
SRAM edges is wanted, for example for a denser activity, the TopMetal1
straps in flow/lib/pdn.tcl can take the Metal5 straps' pitch and spacing:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -spacing 16.70 -offset 13.60 \
     -extend_to_boundary

Each rail then gets a stack of each net every 37.8 um, so no rail end
exceeds 37.8 um. The drop of a rail end grows with the square of its
length, so at the 69.9 um VSS ends it falls to (37.8 / 69.9)^2, 0.29 of
today's, or less. TopMetal1 carries no signals, so the cost is its density (from 5.8% to
11.6% of the layer) and twice as many via stacks through Metal2 to Metal4,
about 3,600 more per net, which take routing tracks. This was not run.

Not done
========

- pdn.tcl was not changed, and the proposed pitch was neither built nor
  analysed, so its effect on the drop and on routing is an estimate.
- The VDD run at the typical corner was not made.
- The VDD run of the flow's conditions stopped with a script error after
  analyze_power_grid had written its report and voltage file, because the
  script was edited while it ran; its rail ends are taken from the other
  VDD runs, which read the same database.
- Run T used the corners typical and fast, so its default activity is not
  exactly the flow's at slow and fast.
- The currents are static. No dynamic drop and no electromigration limit
  were checked.
