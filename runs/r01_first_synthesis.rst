.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First synthesis and the choice of SCAN_LANES
.. ----------------------------------------------------------------------------

===============================
r01 First synthesis, SCAN_LANES
===============================

The full RTL (all 14 SRAMs, two scan lanes) was synthesized by the flow with
the area script of ABC. It ran on the working files just before commit
c6f8463, which holds the same splitter and merger; the chainer was still a
draft then. Yosys reported the following.

.. code-block:: text

   141076 2.74E+06 cells
    73736          sg13g2_buf_*          (ABC buffers, removed by the flow)
     7267 3.56E+05 sg13g2_dfrbpq_1

Without the ABC buffers the netlist holds 67,326 logic cells in 0.915 mm2,
against the plan's estimate of about 31,000 cells and 0.6 mm2. The excess
sits in the splitter and the merger. The splitter carries per lane the cross
products for the distance and the squares and products for the moments, and
the merger computes the exact total-least-squares test on moments of up to 49
bits. Neither was cut to reach the estimate.

With one scan lane the same RTL gives 59,718 logic cells (run r02), the
nearer figure, so SCAN_LANES is 1. The budget derivation of the specification
covers both lane counts, and the bench runs with the value that the top level
sets.

=============  ============  ============
SCAN_LANES     Logic cells   Area (um2)
=============  ============  ============
2              67,326        915,277
1              59,718        838,113
=============  ============  ============
