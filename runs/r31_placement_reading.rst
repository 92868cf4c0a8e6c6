.. ----------------------------------------------------------------------------
.. r31_placement_reading.rst
.. Setup at placement, read in each mode on r30's database
.. ----------------------------------------------------------------------------

=============================================
r31 Setup at placement in each mode
=============================================

Run r30 built the base from an empty build folder, and the flow's own report
after detailed placement (3_detailed_place.rpt) read WNS -0.29 ns and TNS
-5.83 ns. The datasheet (section 7.1) asks for a worst slack of -0.42 ns
or better at placement, and run r08 had measured -0.01 ns for it. r31 reads r30's placement
database (3_place.odb, SHA-1 255cda0eaa57b685d82a) with
scripts/placement_timing.tcl in each mode at the slow corner, to find which
reading answers the target and why the other differs. It ran as ``make
placement-timing`` at commit 7735586 in r30's build folder, where every
stage was up to date, so no flow step ran.

Method
======

The two readings use the same database kind, parasitic estimate, clocks
and derates. They differ in the mode in which the constraints are read, as
the following table gives.

==========================  ==================================  ==================================
Item                        Flow's report after placement       Target reading (r08, r31 func)
==========================  ==================================  ==================================
Session                     flow step 3_5_place_dp              own session per mode and corner
Constraints                 2_floorplan.sdc, written by the     flow/constraints/edgel_linker.sdc
                            flow from the committed SDC         with SIGNOFF_MODE = func
Mode                        none set (``flow``)                 ``func``
test_mode                   held at 0                           held at 0
scan_en                     free                                held at 0
Test input false paths      between the clocks through          none
                            test_mode and scan_en
Corners loaded              slow and fast                       slow
Parasitics                  estimate_parasitics -placement,     the same
                            the kit's wire values
Clocks                      ideal, before the tree              the same
Derates, uncertainty        5% cell and net, 0.25 ns setup      the same
==========================  ==================================  ==================================

The constraints leave scan_en free in the flow so that the repairs of hold
also see the shift paths. In that mode scan_en keeps its input budget of
half the core_clk period (4.237 ns) and is timed into every scan flop's SCE
pin against the func period of 8.474 ns. scan_en is static in ``func`` and
changes only in ``shift``, where both clocks run at 40 ns.

Results
=======

The session printed the following lines (scripts/placement_timing.tcl groups
the failing endpoints by the port or unit where their worst path starts).

.. code-block:: text

   placement timing: mode func corner slow worst slack -0.046 ns TNS -0.046 ns
   placement timing: 1 failing endpoints
   placement timing: from u_splitter         1 endpoints  TNS   -0.046  worst  -0.046  u_splitter.returning_address[0]$_DFF_P_/Q -> u_splitter.lane_length_y[0][1]$_DFF_P_/D
   placement timing: mode shift corner slow worst slack 5.860 ns TNS 0.000 ns
   placement timing: 0 failing endpoints
   placement timing: mode flow corner slow worst slack -0.291 ns TNS -5.826 ns
   placement timing: 29 failing endpoints
   placement timing: from scan_en           28 endpoints  TNS   -5.780  worst  -0.291  scan_en -> u_splitter.f_y[2]$_DFFE_PP_/SCE
   placement timing: from u_splitter         1 endpoints  TNS   -0.046  worst  -0.046  u_splitter.returning_address[0]$_DFF_P_/Q -> u_splitter.lane_length_y[0][1]$_DFF_P_/D

The worst path of the flow mode runs from the port through the scan_en tree
that the placement's repair built, ten buffers deep:

.. code-block:: text

                          4.24    4.24 ^ input external delay
     6    0.14    0.90    0.68    4.93 ^ input7675/X (sg13g2_buf_1)
     3    0.19    0.14    0.53    5.46 ^ place31793/X (sg13g2_buf_8)
   ...
     8    0.06    0.38    0.40    8.06 ^ fanout31809/X (sg13g2_buf_1)
                  0.38    0.00    8.06 ^ u_splitter.f_y[2]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
                         -0.45    7.77   library setup time
                                 -0.29   slack (VIOLATED)

The following table compares the readings.

=================================  ==============  ===============  ==================
Reading                            WNS (ns)        TNS (ns)         Failing endpoints
=================================  ==============  ===============  ==================
Flow's report (r30)                -0.29           -5.83            -
r31, flow mode, slow only          -0.291          -5.826           29 (28 from scan_en)
r31, func                          -0.046          -0.046           1
r31, shift                         +5.860          0                0
r08, func (bb6fd19)                -0.01           -0.01            1
=================================  ==============  ===============  ==================

Conclusion
==========

The func reading answers the target, because the target is setup of
core_clk at its own period, and core_clk runs at 8.474 ns only in ``func``,
where scan_en is held at 0. r30's placement meets it at -0.046 ns against
-0.42 ns. The 28 scan_en endpoints alone make the difference. A flow-mode
session at the slow corner alone repeats the report to its two decimals,
and without those endpoints it equals the func reading, so neither the
written SDC nor the fast corner that the flow also loads changes the
reading. Those paths exist only in ``shift``, where they pass with the other
shift paths (+5.860 ns worst slack at placement).

The remaining difference from r08 is the database. r08 placed RTL bb6fd19
with the flow of that commit, and its one failing endpoint was in the same
splitter lane stage by 0.01 ns. r30's placement is that of the committed
flow since run r12 (3_3_place_gp.odb at SHA-1 781090ac28725a175031 in both),
and misses at the same stage by 0.046 ns. r08's database was not kept, so it
was not read again.

Check
=====

``make placement-timing`` holds only the func reading to the limit
(PLACE_WNS_LIMIT, -0.42 ns). Run with PLACE_WNS_LIMIT=-0.01, the target
failed on the func session with "worst slack -0.046 ns is below the limit of
-0.01 ns". The typical and fast corners and hold at placement were not
read, since they are not placement targets. The revision has no placement
of its own.
