.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and their fixes
.. ----------------------------------------------------------------------------

=======================================
Edgel linker (edgel_linker) plan review
=======================================

1 Method
========

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it step by step, covering area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans and
the design's own hazards, and they recomputed its budgets. Only faults that
could be shown with a failing case were reported. Findings R1 to R10 come from
the first reading and S1 to S6 from a second reading of the revised plan. Every
fix is part of the Edgel linker datasheet.

2 Findings
==========

The findings are listed in the following table. A run named in the last
column is a testbench run compared with the reference model.

+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                | Covered by                       |
+=========+======================================+==========+========================================+==================================+
| R1      | A shallow line going down to the     | high     | A chain that still has one run may     | run ``contours``                 |
|         | left. Each row's run touches the     |          | take the next run at its head end. The |                                  |
|         | head of the chain from the row       |          | chain's run is then reversed, so its   |                                  |
|         | above, not its tail, so every row    |          | old tail becomes the head (datasheet,  |                                  |
|         | starts a new chain and the contour   |          | section 4.3).                          |                                  |
|         | breaks into eight pieces per strip.  |          |                                        |                                  |
|         | A top-left corner breaks in two.     |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R2      | A lower-right arc. A run that        | high     | Labels inside a run are provisional.   | run ``contours``                 |
|         | attaches at its right end learns its |          | At the run's end its final label is    |                                  |
|         | chain only at its last edgel, after  |          | written at its end columns, by a       |                                  |
|         | the label word of its first columns  |          | byte-masked write where the word was   |                                  |
|         | has been written, so the next row    |          | already written.                       |                                  |
|         | finds no label there.                |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R3      | Back-to-back frames with a tolerance | high     | Settings travel with the data. The     | run ``config`` (settings change  |
|         | change between them and no blanking. |          | front end switches at the new frame's  | with no blanking)                |
|         | The last strip of the first frame is |          | first row, and every strip buffer      |                                  |
|         | split partly under each setting.     |          | carries its own copy of the chainer,   |                                  |
|         |                                      |          | splitter and merger settings.          |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R4      | The kit limits every net, clocks     | high     | The leaves that clock the              | scripts/check_clock_tree.py,     |
|         | included, to a fanout of 8. A tree   |          | configuration registers and the        | passed on r06 (280 named leaves) |
|         | built to that limit leaves no place  |          | segment controller keep at most six    |                                  |
|         | for the late change's flops once it  |          | sinks and are named. The change is     |                                  |
|         | is frozen, and the change needs      |          | budgeted at about 100 cells.           |                                  |
|         | about 16 flops rather than five.     |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R5      | A flop drives A_DIN of a 512x64      | high     | The SRAM clock pins are balanced about | SRAM hold and read paths at slow |
|         | macro at the slow corner. Its hold   |          | 0.5 ns early, which helps the reads    | and fast after the tree of r06;  |
|         | of 0.99 ns against 0.37 ns of        |          | and removes most of the hold. The      | no func hold miss at any corner  |
|         | clock-to-output leaves -0.67 ns, and |          | setup of A_WEN and A_MEN is charged to | in r09's sign-off, after the ECO |
|         | a late SRAM clock, as first planned, |          | the input paths.                       |                                  |
|         | makes it -1.07 ns.                   |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R6      | An outline of 2,150 by 1,075 um less | high     | Utilization is counted over the core   | floorplan check in CI            |
|         | the SRAMs and halos leaves 0.99 mm2  |          | less the SRAMs and halos, which gives  | (``scripts/check_floorplan.py``) |
|         | for 0.6 mm2 of cells, 61% at the     |          | about 2,220 by 1,110 um. The filter    | and the trial placement          |
|         | start. The units between the islands |          | channel is 140 um wide, and the        |                                  |
|         | need 132% of that band.              |          | localizer and chainer sit beside their |                                  |
|         |                                      |          | own macros.                            |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R7      | Rows of 128 pixels give a window of  | medium   | Rows shorter than 256 pixels are a     | run ``config`` (252-pixel rows)  |
|         | 755 cycles, while a flush of 255     |          | configuration error. The specification | and run ``capacity``             |
|         | chains through the single-port       |          | derives the reserve and the safe edgel | (256-pixel rows at capacity)     |
|         | vertex FIFO takes over 1,000.        |          | count for every allowed row length.    |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R8      | Any byte is a legal pixel and        | medium   | The frame height is a packet field,    | runs ``config`` and              |
|         | pixel_tlast ends both rows and       |          | packets are parsed only between        | ``frame_faults``                 |
|         | packets. A packet after a frame      |          | frames, and a packet takes effect only |                                  |
|         | reads as a short row, and a row cut  |          | when complete at its stated length. S1 |                                  |
|         | short reads as a packet.             |          | replaces the recognition by position.  |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R9      | An rx_rst_n alone or an early start  | medium   | An early end of frame forces the       | runs ``frame_faults`` and        |
|         | of frame. The next strip's last      |          | deadline and closes the open strip.    | ``rx_reset``                     |
|         | pixel never arrives, so the open     |          |                                        |                                  |
|         | strip's deadline never fires and its |          |                                        |                                  |
|         | polylines wait.                      |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| R10     | The locked cell ceiling of 62,000 is | medium   | No change. The ceiling is set at twice | cell count of every synthesis,   |
|         | twice the planned size, so a netlist |          | the estimate because synthesis         | held against 31,000 in the       |
|         | far larger than the plan passes the  |          | settings alone move the count by half. | README                           |
|         | size check.                          |          | The target stays about 31,000 cells,   |                                  |
|         |                                      |          | SCAN_LANES is chosen to come nearest   |                                  |
|         |                                      |          | it, and a larger netlist shows as a    |                                  |
|         |                                      |          | larger outline.                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S1      | A packet sent after a reset is       | high     | A marker beat, with pixel_tuser and    | run ``config``                   |
|         | discarded, because packets are       |          | pixel_tlast both set, precedes every   |                                  |
|         | recognised only by their position    |          | packet and is accepted in every input  |                                  |
|         | between frames and the input waits   |          | state.                                 |                                  |
|         | for a start of frame.                |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S2      | The last strip of a frame is never   | high     | The three border rows give no edgels,  | every run that ends a frame      |
|         | completed without further rows,      |          | so the last strip closes when the      | (``contours``, ``workload``)     |
|         | since a strip closes only three rows |          | frame's last row has passed the        |                                  |
|         | after its last row.                  |          | localizer. It is split under the       |                                  |
|         |                                      |          | budget B_last.                         |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S3      | H = 1,025 or 1,028. The frame's last | high     | A frame height that is not a multiple  | run ``config`` (heights 1,025    |
|         | strip has one or four rows, so its   |          | of 8 is a configuration error.         | and 1,028 refused, 16 and 24     |
|         | last pixel comes with, or one row    |          |                                        | accepted)                        |
|         | after, the completion of the strip   |          |                                        |                                  |
|         | above it, and the strip latency      |          |                                        |                                  |
|         | cannot be met.                       |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S4      | The flush reserve ignored the        | high     | A flush sends at most one vertex per   | runs ``capacity`` and            |
|         | single-port vertex FIFO, which needs |          | two cycles, so reads keep pace with    | ``deadline`` (up to 242 chains   |
|         | a write and a read for every vertex. |          | writes and the FIFO never fills. The   | waiting at 256-pixel rows)       |
|         |                                      |          | reserve is 1,058 cycles of flush plus  |                                  |
|         |                                      |          | about 60 of output latency, 1,120 in   |                                  |
|         |                                      |          | all.                                   |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S5      | Segments accepted at the deadline    | medium   | Such segments are flagged as accepted  | runs ``deadline`` and            |
|         | without a scan have no moments for   |          | without a scan, and the merger never   | ``capacity`` against the         |
|         | the merge test.                      |          | joins them.                            | reference model                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
| S6      | The plan said that the deadline      | medium   | The specification derives the safe     | run ``deadline`` (2,048-pixel    |
|         | cannot fire at 2,048-pixel rows.     |          | edgel count for each row length and    | rows, deadline fires)            |
|         | Repeated splits one edgel from the   |          | lane count (datasheet, section 6.4)    |                                  |
|         | start rescan the long part every     |          | and states that the deadline can fire  |                                  |
|         | time, so a chain of about 200 edgels |          | at full width.                         |                                  |
|         | runs past the budget.                |          |                                        |                                  |
+---------+--------------------------------------+----------+----------------------------------------+----------------------------------+
