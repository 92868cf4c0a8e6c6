.. ----------------------------------------------------------------------------
.. plan.rst
.. Edgel linker specification and implementation plan
.. ----------------------------------------------------------------------------

=====================================
Edgel linker (edgel_linker) datasheet
=====================================

1 Design
========

The edgel linker turns the sensor's pixel stream into polylines for the
gauging unit. Pixels arrive on the west edge on rx_clk and cross into core_clk
through an asynchronous FIFO. A separable 5x5 Gaussian-derivative filter gives
the gradients, and non-maximum suppression with a parabolic fit reduces them
to edgels with a position to 1/16 pixel. The chainer links the edgels of each
8-row strip into chains, the splitter approximates each kept chain by a
polyline, a merge pass joins segments that fit one line, and the formatter
sends the vertices out of the east edge.

The block is one flat level in IHP SG13G2 with 14 single-port SRAMs. It runs
at 118 MHz at the slow corner (1.08 V, 125 C) and is signed off in two modes,
``func`` and ``shift``.

The units are listed in the following table.

=================  ===================  ==========================================================  ==========
Unit               Module               Function                                                    SRAMs
=================  ===================  ==========================================================  ==========
Pixel crossing     pixel_cdc            Gray-pointer FIFO, 16 x 10 bits, rx_clk to core_clk
Configuration      config_decoder       packet and frame parsing, settings, input faults
Filter             derivative_filter    separable 5x5 gx and gy, one pixel per clock                P0 to P3
Localizer          edgel_localizer      magnitude, sector, non-maximum suppression, offset          M0, M1
Chainer            edgel_chainer        runs, label lookup, chain table, links, hysteresis          L
Splitter           polyline_splitter    segment loop, 16-deep stack, scan lanes, moments            B0 to B3, T0, T1 (read)
Merger             segment_merger       total-least-squares merge test
Formatter          vertex_formatter     vertex FIFO, AXI4-Stream output, status flags               F
=================  ===================  ==========================================================  ==========

The chain banks B0 to B3 and chain tables T0 and T1 stand in the top level,
where a 2:1 address mux gives each strip buffer to the chainer or the splitter.

2 Ports
=======

The ports are listed in the following table. Every output is driven from a
flop.

=====================  ====  =====  =========  =====  ===================================================
Port                   Dir   Width  Clock      Edge   Use
=====================  ====  =====  =========  =====  ===================================================
rx_clk                 in    1                 west   100 MHz, asynchronous to core_clk
rx_rst_n               in    1                 west   rx_clk domain reset, asserted low
pixel_tdata            in    8      rx_clk     west   pixel or configuration byte
pixel_tvalid           in    1      rx_clk     west   beat valid, no backpressure
pixel_tuser            in    1      rx_clk     west   start of frame, or packet marker with pixel_tlast
pixel_tlast            in    1      rx_clk     west   end of row, end of packet, or packet marker
core_clk               in    1                 east   118 MHz
core_rst_n             in    1                 east   core_clk domain reset, asserted low
vertex_tdata           out   32     core_clk   east   x in bits 15:0, y in bits 31:16, both unsigned 12.4
vertex_tvalid          out   1      core_clk   east   beat valid, the sink always accepts
vertex_tlast           out   1      core_clk   east   last vertex of a polyline
status_overflow        out   1      core_clk   east   sticky, see section 5
status_split_limited   out   1      core_clk   east   sticky
status_config_error    out   1      core_clk   east   sticky
status_frame_error     out   1      core_clk   east   sticky
test_mode              in    1                 south  0 in func, 1 in shift; bypasses the reset synchronizers
scan_en                in    1                 south  shift enable and clock gate test enable
scan_in                in    8                 south  scan chain inputs
scan_out               out   8                 south  scan chain outputs
=====================  ====  =====  =========  =====  ===================================================

Input ports are driven by ``sg13g2_buf_4`` and outputs load 20 fF. In ``func``
the pixel inputs arrive 4.5 ns after rx_clk, vertices must be valid 3.8 ns
and status flags 4.6 ns before core_clk, each counted from the mean clock
arrival at the port registers. Every other budget is half the period, except
that the reset ports have none outside ``shift`` (section 7.2).

3 Input stream
==============

3.1 Beat kinds
--------------

Every beat with pixel_tvalid high is classified by pixel_tuser and
pixel_tlast as shown below.

===========  ===========  ==============================================
pixel_tuser  pixel_tlast  Beat
===========  ===========  ==============================================
1            1            packet marker, a configuration packet follows
1            0            start of frame, pixel (0, 0) of a new frame
0            x            pixel, or packet byte inside a packet
===========  ===========  ==============================================

3.2 Configuration packet
------------------------

A packet is a marker beat followed by exactly ten body bytes, the last of
which carries pixel_tlast. A marker is accepted in every input state, so the
first packet after a reset takes effect even though the input is waiting for a
start of frame. The body is given in the following table. Multi-byte fields
are sent low byte first.

=====  =====================  ========================================
Byte   Field                  Valid values
=====  =====================  ========================================
B0     body length            10
B1-B2  frame height H         multiple of 8, 8 to 4,096
B3-B4  row length W           multiple of 4, 256 to 2,048
B5     low threshold          0 to 255
B6     strong threshold       0 to 255
B7     split tolerance        0 to 255, in 1/16 pixel
B8     merge tolerance        0 to 255, in 1/16 pixel
B9     minimum length         0, or 0 to 31 in bits 4:0 in the minimum-length revision (section 11)
=====  =====================  ========================================

A packet is staged only when its tenth body byte carries pixel_tlast, no
earlier byte does, B0 is 10 and H and W are valid. Otherwise
status_config_error is set and the staged settings are kept. A start of frame
or another marker inside a packet ends it as an error. The start of frame then
begins a frame, and the marker begins a new packet.

B9 must be written as 0 in the base revision, which ignores it. The
minimum-length revision of section 11 reads bits 4:0, so a stream with B9 = 0
gives the same vertices and flags on both revisions. Bits 7:5 must be 0 in
both, and neither revision checks B9.

Staged settings become the frame's settings at each start of frame and travel
with its data. The filter and localizer switch at the frame's first row as it
reaches each of them, and the chainer copies the tolerances, the row length
and, in the minimum-length revision, the minimum length into the register set
of every strip buffer that it opens, so every strip is split and merged under
the settings of its own frame.
After a core reset the settings are H = 1,024, W = 2,048, low threshold 16,
strong threshold 48, both tolerances 16 (one pixel) and B9 = 0.

A frame height that is not a multiple of 8 is an error because the strip
latency of section 6 assumes that the next strip has eight rows. With H = 1,025
the next strip would be one row, and its last pixel would arrive with the
row that completes the strip above it.

3.3 Frames
----------

A frame is H rows of exactly W pixels. Each row ends with pixel_tlast on its
pixel W-1, and the first pixel of row 0 is the start of frame. After the last
pixel of row H-1 the input waits for the next start of frame or marker. Other
beats received while waiting are discarded.

A frame ends early in the cases below. Each sets status_frame_error, closes
the open strip as described in section 6.5, and returns the input to the wait
for a start of frame.

- A start of frame while rows are still expected. It also begins the new frame.
- pixel_tlast on a pixel before W-1, or no pixel_tlast on pixel W-1. The pixel
  that breaks the rule is discarded.
- A marker while rows are still expected. The packet is then parsed normally.
- rx_rst_n while rows are expected. Beats still in the crossing FIFO are lost.

The decoder parses every beat in one core cycle, a beat that ends a frame
early included, so it keeps up with a beat in every rx_clk cycle however many
early ends follow each other.

4 Processing
============

4.1 Filter
----------

For each column x and row y of at least 4, the five rows y-4 to y are combined
vertically, with p the 8-bit pixel.

.. code-block:: text

   sv(x) = p[y-4][x] + 4 p[y-3][x] + 6 p[y-2][x] + 4 p[y-1][x] + p[y][x]
   dv(x) = -p[y-4][x] - 2 p[y-3][x] + 2 p[y-1][x] + p[y][x]

The gradient at the centre pixel (x-2, y-2) then follows from five columns.
The shift is arithmetic, so it rounds toward minus infinity, and both results
fit 12-bit two's complement.

.. code-block:: text

   gx = (-sv(x-4) - 2 sv(x-3) + 2 sv(x-1) + sv(x)) >>> 4
   gy = (dv(x-4) + 4 dv(x-3) + 6 dv(x-2) + 4 dv(x-1) + dv(x)) >>> 4

The row buffers P0 to P3 hold the four previous rows, four pixels to a word.
Each macro sees one read and at most one write per four pixels.

4.2 Localizer
-------------

The magnitude is m = abs(gx) + abs(gy). The sector and the neighbours that
non-maximum suppression compares are given in the following table, with
ax = abs(gx) and ay = abs(gy), tested in order.

======  ========================================  ================  ================
Sector  Condition                                 Minus neighbour   Plus neighbour
======  ========================================  ================  ================
0       32 ay <= 13 ax                            (x-1, y)          (x+1, y)
2       32 ax <= 13 ay                            (x, y-1)          (x, y+1)
1       gx and gy of the same sign                (x-1, y-1)        (x+1, y+1)
3       otherwise                                 (x-1, y+1)        (x+1, y-1)
======  ========================================  ================  ================

An edgel stands at (x, y) for 3 <= x <= W-4 and 3 <= y <= H-4 when its
magnitude m0 is greater than the minus neighbour's, at least the plus
neighbour's, and at least four times the low threshold. It is strong when m0
is at least four times the strong threshold. The three border rows and
columns on each side give no edgels, so the last strip of a frame is complete
when the frame's last row has passed the localizer.

The sub-pixel offset in 1/16 pixel is q = sign(num) * floor(8 abs(num) / den),
with num = m_plus - m_minus and den = 2 m0 - m_minus - m_plus. It lies in -8
to 8 and is applied along the sector: (q, 0), (q, q), (0, q) and (q, -q) for
sectors 0 to 3. The edgel's position in 12.4 is X = 16 x + dx and
Y = 16 y + dy.

Edgel (x, y) is decided when pixel (x+3, y+3) has been received. After an
early end of frame the frame therefore yields exactly the edgels whose pixel
(x+3, y+3) arrived.

4.3 Chainer
-----------

Strip N holds the edgel rows 8N to 8N+7 of its frame. Strips are independent,
so a chain never crosses a strip boundary. A strip buffer holds 1,024 edgels
in arrival order and 255 chains numbered 1 to 255 in creation order.

A run is a maximal set of edgels in one row at consecutive columns, and it
occupies consecutive addresses in column order. The label row L holds, for
the previous row, a chain number at every attachable end and 0 elsewhere. A
chain's tail is attachable, and so are both ends of a chain created in the
previous row, whose head may also take the next run. In the first row of a
strip every run starts a new chain.

A run with columns a to b is joined to a chain by these steps.

1. The left candidate is the first of the columns a, a-1 and a+1 whose label
   is a chain that exists in this strip and has not taken a run in this row.
   The right candidate is the first of b, b+1 and b-1 by the same test.
2. Of two candidates the one nearer its end of the run wins, and on a tie the
   left one. With no candidate the run starts a new chain.
3. The touching end is the run's scan-first edgel, so the run is scanned
   forward when it touches at a and reversed when it touches at b.
4. A touch at the chain's tail links the old tail to the run. A touch at the
   head of a single-run chain reverses that run first, so its old tail becomes
   the head, and links the old head to the run.
5. The run's scan-last edgel becomes the tail, the strong flag is the OR over
   the chain, and the label row gets the chain at the new tail only.

A new chain gets its label at both ends of its run. When a strip already holds
255 chains, a run that needs a new chain joins none and status_overflow is
set. Edgels beyond the 1,024th of a strip are dropped and set status_overflow.
A run cut there ends at its last stored edgel. A chain is kept when it holds a
strong edgel and at least two edgels.

The chain bank word is given in the following table. The chainer writes bits
20:0 with the edgel and bits 31:21 later with a masked link write.

=======  ========================================================
Bits     Field
=======  ========================================================
10:0     column x
13:11    row in strip
15:14    sector
20:16    offset q, two's complement
30:21    link, the scan-first address of the chain's next run
31       link_reverse, the next run is scanned toward lower addresses
=======  ========================================================

Address a of strip buffer k is word a >> 1 of bank B(2k + (a & 1)), so two
neighbouring addresses always lie in different macros and two lanes can be read
in one cycle. The chain table word, addressed by the chain number, is given in
the following table.

=======  ========================================================
Bits     Field
=======  ========================================================
9:0      head address
19:10    tail address
30:20    tail column while the chain has one run, then 2046 (head scanned forward) or 2047 (head scanned reversed)
31       strong
=======  ========================================================

Columns 2046 and 2047 never hold an edgel, so the two markers cannot be
mistaken for a tail column.

4.4 Splitter
------------

The splitter takes the kept chains of a strip in order and splits each by the
maximum perpendicular distance from the chord, with an explicit 16-entry stack
of end points. For the segment from F to G it scans every edgel from F to G,
computes the cross product of G-F and P-F, and keeps the largest absolute value
and the first edgel that reaches it.

.. code-block:: text

   split when  dmax^2 > tol^2 * (dX^2 + dY^2),  the stack has room  and  the deadline is not active
      split:   push G, G = M
      accept:  send (F, G) with its moments; if the stack is empty the chain is done,
               otherwise F = G and G = pop

Accepting a segment that still exceeds the tolerance because the stack is
full or the deadline is active sets status_split_limited, and so does every
segment accepted without a scan (section 4.5). The minimum-length revision
adds one condition to the split test and keeps short segments out of the flag
(section 11.2). Moments over the
scanned edgels use u = (X - X_head) >>> 2 and v = (Y - Y_head) >>> 2 and hold
n, the sums of u and v, and the sums of u^2, v^2 and u v.

Run membership is found from the data. Address y follows x in direction d
when y = x + d lies below the strip's edgel count, and the two edgels share a
row and differ by d in column. When the next address does not follow, the scan
continues at the link of the last accepted edgel.

4.5 Splitter cycle schedule
---------------------------

A read issued in cycle t is usable in cycle t+2. The schedule below is
normative, and the reference model follows it cycle by cycle.

- Cycle 0 starts the strip and the budget counter. A strip with no chains is
  done in cycle 0.
- The chain table read of chain 1 is issued in cycle 1. The entry is checked
  two cycles after its read. A chain that is not kept uses its check cycle to
  issue the next chain's read. A kept chain's check cycle issues the tail read,
  and its first scan issue follows in the next cycle.
- Each scan cycle first examines the lanes issued two cycles earlier, in lane
  order. The first edgel of a scan and the first after a redirect are always
  accepted, and any other is accepted when it follows the previous one. An
  edgel that does not follow redirects the scan to the link of the previous
  one and cancels the lanes issued one cycle earlier. The cycle then issues
  SCAN_LANES consecutive addresses, never past G. Issuing G stops further
  issues until a redirect.
- The decision cycle comes six cycles after G's issue. It issues the first
  read of the next scan or, when the chain is done, the next chain table read.

The deadline is active from the cycle in which the budget counter reaches B,
or from cycle 0 when it is forced. Its first active cycle k acts as follows.

- In a scan, the scan is abandoned and (F, G) is accepted without a scan in k.
- In a decision cycle, the decision is to accept, with the scan's moments.
- In a chain fetch, nothing is accepted and the chain is flushed below.

The stack is then popped in cycles k+2, k+4 and so on, each pop giving a
segment without a scan from the previous G to the popped entry. Each remaining
chain then takes a four-cycle slot, starting two cycles after the last pop, or
in k+2 when the stack was empty, or in k+1 after a chain fetch. A kept chain's
slot sends the segment from head to tail five cycles after the slot starts,
and the strip is done five cycles after the last slot starts.

4.6 Merger
----------

The merger emits a chain's first vertex when its first segment arrives and
keeps one pending segment P. A new segment Q joins P when neither was accepted
without a scan and the merge test passes on the summed moments. Otherwise P's
end vertex is emitted and Q becomes pending. After the chain's last segment the
pending end vertex is emitted with vertex_tlast. The merge test is exact
integer arithmetic.

.. code-block:: text

   A  = n Suu - Su^2        Bm = n Svv - Sv^2        C = n Suv - Su Sv
   T  = (tol^2 n^2) >> 4
   s  = max(0, bit length of max(A, Bm, |C|, T) - 16)
   A', B', C', T' = A >> s, Bm >> s, |C| >> s, T >> s
   join unless  A' > T'  and  B' > T'  and  (A' - T') (B' - T') > C'^2

The test asks whether the smaller eigenvalue of the scatter matrix exceeds the
squared tolerance. Normalizing to 16 bits keeps the two products small.

4.7 Formatter
-------------

The vertex FIFO F holds {Y, tlast, X[14:0]} per word. Writes take priority and
reads use the other cycles. The output beat is registered. A write into a full
F drops the vertex and sets status_overflow, which section 6.3 shows cannot
happen.

5 Status flags
==============

The flags are sticky and are cleared only by core_rst_n. Their causes are
given in the following table.

======================  ==================================================================
Flag                    Set by
======================  ==================================================================
status_overflow         an edgel beyond 1,024 or a chain beyond 255 in a strip, no free strip buffer, a full vertex FIFO
status_split_limited    a segment accepted beyond tolerance with a full stack or at the deadline, every segment accepted without a scan, flush slots included, never a segment accepted because n < Lmin (section 11.2)
status_config_error     a packet of wrong length, with B0 not 10, with an invalid H or W, or ended by a start of frame or marker
status_frame_error      every early end of frame of section 3.3
======================  ==================================================================

6 Strip latency
===============

6.1 Requirement
---------------

The polylines of a strip must leave the east edge before the last pixel of
the next strip arrives, at any edgel count up to 1,024. The sustained workload
measures the margin in core cycles from a strip's last vertex beat to the
acceptance of the next strip's last pixel, and the margin must be at least 1.

6.2 Window and budget
---------------------

A row of W pixels lasts at least W x 10 / 8.474 = 1.180 W core cycles, taken as
1.175 W. Strip N is complete three rows after its last pixel row arrives, so
five rows remain until the next strip's last pixel. The splitter stops splitting
after a budget of B cycles from the strip's hand-over, and the remainder is the
reserve.

.. code-block:: text

   B(W)      = floor(47 W / 8) - 1,200
   B_last(W) = min(B(W), 1,206)          for the last strip of a frame

The 1,200 cycles are 64 of hand-over latency, 1,120 of flush reserve and 16 of
margin. The last strip of a frame has its deadline in the next frame, whose
row length is not yet known, so it is budgeted for eight rows of 256 pixels.

6.3 Flush reserve
-----------------

When the deadline becomes active in a scan, the segment is accepted without
the scan. The stack is then emptied one entry every second cycle, and each
remaining chain takes a four-cycle slot in which a kept chain is sent as one
segment from head to tail. The flush takes at most
1 + 2 x 16 + 4 x 255 + 5 = 1,058 cycles. Segments accepted without a scan carry
no moments and are never joined to a neighbour.

F is single-ported, so each vertex costs a write and a read. A flush sends at
most one vertex per two cycles, which leaves every other cycle to reads, and
in normal operation at most two vertices arrive per six cycles. F therefore
never holds more than a few words, and the last vertex leaves within about 60
cycles of the flush's end through the merger, F and the output register. The
reserve of 1,120 cycles covers both.

6.4 Budget by row length
------------------------

The budget and the edgel count below which the deadline cannot fire are given
in the following table. The count is the largest chain that can be split
completely when every split falls one edgel from its start, so the long part
is scanned again each time, with eight runs and two lost issue cycles at every
link. At full width the deadline can fire, for example on such a chain of 200
edgels.

=====  ========  ==========  =============================  =============================
W      Window    B(W)        Safe edgels, SCAN_LANES = 1     Safe edgels, SCAN_LANES = 2
=====  ========  ==========  =============================  =============================
256    1,504     304         10                             12
512    3,008     1,808       39                             49
1,024  6,016     4,816       75                             97
2,048  12,032    10,832      123                            163
=====  ========  ==========  =============================  =============================

A strip of 1,024 edgels in straight or gently curved chains needs about 3,000
cycles with two lanes, well within the budget at 2,048 pixels.

6.5 Hand-over and early ends
----------------------------

The chainer closes strip N when the pipeline has consumed pixel row min(8N+10,
H-1) and hands it to the splitter with its settings. The budget and the flush
together are shorter than eight rows, so the splitter is idle at every normal
hand-over. When a frame ends early, every closed strip that is not yet
finished and the open strip, which is closed at once, are finished under a
forced deadline. The strip being split is forced from the cycle given below,
and every other one is handed over with its deadline active from its first
cycle, so its chains leave as single segments. If no strip buffer is free when
a strip's first edgel arrives, that strip's edgels are dropped and
status_overflow is set.

Closed strips wait for the splitter in a hand-over queue of two places. A
strip waits six cycles for its last chain table and link writes, and the
first strip in the queue is handed over once those are done and the splitter
is idle. The outcome for a closing strip depends on the number of closed
strips already waiting, as given in the following table. A strip that is
handed over or moves up in the same cycle has left its place.

==============  =============================================================
Strips waiting  Closing strip
==============  =============================================================
0               takes the first place
1               takes the second place, and moves up when the first is handed
                over and its own writes are done
2               is dropped and gives no polylines, its strip buffer is freed,
                and status_overflow is set if it holds edgels
==============  =============================================================

The first forced cycle of the splitter (cycle k of section 4.5) begins at the
26th core_clk rising edge after the rx_clk edge that transferred the beat
ending the frame, or at the 27th when the crossing's synchronizer takes that
beat one edge late. After an assertion of rx_rst_n it begins at the 23rd
core_clk rising edge, or at the 24th when the decoder's reset flops take the
assertion one edge late (section 7.2).

Neither a dropped strip nor dropped edgels arise from a legal input stream,
since two forced flushes take at most 2,120 cycles and the next frame's first
edgels come six rows after its start. At 118 MHz the budget and the flush end
before the next strip closes, so a strip waits only after an early end, or
when core_clk is slower than specified.

7 Clocks and resets
===================

7.1 Clocks
----------

core_clk runs at 118 MHz (8.474 ns) and rx_clk at 100 MHz, asynchronous to
each other. They meet only in pixel_cdc and the reset synchronizers. The Gray
pointers cross through two-flop synchronizers, and each crossing is bounded by
a maximum delay of 8.0 ns. In ``shift`` both clocks run at 40 ns on the same
ports.

Setup uncertainty is 0.25 ns on core_clk and 0.3 ns on rx_clk, and hold
uncertainty is 50 ps on both. The SRAM clock pins are balanced about 0.5 ns
ahead of the flops, which gives the reads time and removes most of the SRAM
input hold.

Setup is first judged after detailed placement, in ``func`` at the slow
corner with placement parasitics and ideal clocks. The worst slack there
must be -0.42 ns (5% of the core_clk period) or better, which is as much as
the repairs after the clock tree are planned to take back.

7.2 Resets
----------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain, which test_mode bypasses. Either reset also
clears the other side of the pixel FIFO through a synchronizer in that domain,
so the FIFO is always emptied as a whole. The configuration decoder reads the
rx reset as data. It takes it through two more core_clk flops, which only the
core reset clears, so that every decoder flop sees the assertion on the same
core_clk edge. The rx reset also clears the crossing's valid at once, between
core_clk edges. The decoder therefore takes every beat through an input stage,
in which one flop samples that valid and ten more take the beat at every
edge, and its queue and parser see each beat as one value from a core_clk
edge. A beat is parsed whole or lost, and no beat that left the crossing
before the assertion is lost. Outside ``shift`` both reset ports are asynchronous inputs with
no port budget, and their paths to the reset synchronizers are bounded by 8.0
ns. In ``shift`` test_mode passes them to every register, and they are timed
as clocked ports with budgets of 0 to half the period. The effect of each
reset is given in the following table.

==================  ========================================================================
Reset               Effect
==================  ========================================================================
rx_rst_n alone      the FIFO is emptied, a frame in progress ends early (section 3.3), the input waits for a start of frame, strips already received still leave
core_rst_n alone    every core register, both strip buffers' state, the status flags and the settings are cleared, vertex_tvalid is low, the rx side of the FIFO discards beats until the reset has been released in both domains
both                as core_rst_n
==================  ========================================================================

The minimum reset length is 40 ns, four rx_clk periods, for either reset. It
covers the asynchronous assertion in both domains and the two-cycle release.
No port accepts a transfer while the logic behind it is in reset. After the
release the input discards the beats sampled at rx_clk edges 0 and 1 and
parses every beat from edge 2 on, beginning in the wait for a start of frame.
Edge 0 is defined in the Edgel linker interface, section 6.

7.3 Clock tree
--------------

Each clock has one tree from its port, built to the kit's fanout limit of 8,
with leaves of at most six sinks. The configuration registers behind their
two clock gates get subtrees of their own below the gates. The SRAM clock
pins are not sinks of the tree builder. After the tree is built, each SRAM
joins the net above its nearest core_clk leaf whose arrival at the slow
corner lies nearest the registers' mean arrival less 0.5 ns, on a net with a
free slot.

The leaves that clock the configuration registers and the segment controller
hold at most six sinks and are named ``clk_leaf_config_N`` and
``clk_leaf_segment_N``, so that the late change of section 11 can add its
flops to them without a new buffer. The registers of each group are listed
by name pattern in the flow's leaf group file. Where the tree builder leaves
such a leaf with more sinks, the farthest ones move to the nearest leaf of the
same clock gate within 100 um that drives only sinks and has a free slot, or
to a copy of the leaf buffer placed beside it on the same input net, so that
every sink keeps its number of levels. Sinks that the tree builder leaves on a
net that also feeds tree buffers move to such a leaf as well, because that
net spans its whole branch and its slow edge would break the clock slew
limit.

Clock pins must have edges of at most 150 ps at the typical corner. After
routing, an SRAM clock pin whose edge exceeds 0.17 ns at the slow corner,
about 1.25 times the typical edge, gets an sg13g2_buf_16 beside it, which
delays that SRAM's clock by one stage.

The constraints are read again once the tree is built, so that the port
budgets count from its mean arrival.

8 Memories
==========

All memories are single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros. A_DLY is
tied high, the BIST ports are tied off, and A_MEN is forced low while scan_en
is high. Their use is given in the following table.

=========  =======  ==========  ===============================================  ==================================
Name       Macro    Owner       Word                                             Access
=========  =======  ==========  ===============================================  ==================================
P0 to P3   512x32   filter      four pixels                                      one read and one write per 4 pixels
M0, M1     512x64   localizer   four magnitude and sector pairs                  one read and one write per 4 pixels
L          512x32   chainer     four labels                                      one read and one write per 4 pixels, one byte write per run
B0 to B3   512x32   both        one edgel, section 4.3                           chainer writes, splitter reads
T0, T1     256x32   both        one chain, section 4.3                           chainer read-modify-write, splitter reads
F          256x32   formatter   one vertex                                       writes first, reads in other cycles
=========  =======  ==========  ===============================================  ==================================

9 Floorplan
===========

Utilization means standard-cell area over the placeable core, which is the core
less the SRAMs and their halos, measured after scan replacement and before
buffering. The core area is therefore the SRAM area of 1.166 mm2, plus the halo
area, plus the standard-cell area divided by 0.53, on a rectangle of about
2:1.

The macros are placed by the table below, with x growing east and y north.
Every macro has its pins on its bottom edge on Metal2 and blocks Metal1 to
Metal4, so each one faces a logic channel.

================  ===================  ============================================  ===========
Group             Macros               Place                                         Orientation
================  ===================  ============================================  ===========
North row         M0, L, T0            along the north edge, from x of about 420 um  R0
South row         M1, T1, F            along the south edge, same x                  MX
Filter island     P0, P1 over P2, P3   west interior, across a 140 um channel        R0 over MX
Splitter island   B0, B1 over B2, B3   east interior, across a 100 um channel        R0 over MX
================  ===================  ============================================  ===========

The pins are placed by edge, with pixel_* and rx_clk on the west, vertex_*,
status_* and core_clk on the east, and the test pins on the south.

The power grid has Metal1 rails, horizontal Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and vertical TopMetal1 straps. The block's supply
pins are on TopMetal1. Signals use Metal1 to Metal5, and TopMetal2 is left to
the chip top. Static drop must stay within 3% per rail, fed at the block pins.

10 Test
=======

The design has full scan with mux-D flops in eight chains. Chain 0 holds the
rx_clk flops and chains 1 to 7 the core_clk flops, so no chain crosses clocks.
No chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` with scan_en on the test enable. In ``func`` test_mode and
scan_en are 0 by case analysis, and in ``shift`` both are 1.

11 Minimum-length revision
==========================

11.1 Function
-------------

The minimum-length revision is the late change to the base design. It
accepts a segment shorter than a configured minimum length Lmin without
splitting it. Lmin is set by bits 4:0 of B9 (section 3.2), from 0 to 31
edgels, and is 0 after core reset. The ports, SRAMs, clock tree and the cycle
schedule of section 4.5 are those of the base revision, and Lmin = 0 gives
exactly the base behaviour, vertex for vertex and cycle for cycle. The
revision is kept as a patch to the frozen RTL, eco/min_length.patch, which
``make eco-rtl`` applies to a copy of rtl/.

11.2 Length and accept condition
--------------------------------

The length n of a segment from F to G is the number of edgels that its scan
accepted, with both F and G counted. It is the count n of the segment's
moments (section 4.4), so two segments of one chain both count the edgel at
which they meet. Every segment has n of at least 2, and n is final in the
cycle before its decision cycle. The split test of section 4.4 becomes the
following.

.. code-block:: text

   split when  dmax^2 > tol^2 * (dX^2 + dY^2),  n >= Lmin,  the stack has room  and  the deadline is not active

A segment with n < Lmin is accepted with its moments in its decision cycle,
as a segment within tolerance would be, and the chain continues by the
accept rule of section 4.4. The outcome at the boundary is given in the
following table for Lmin = 8 and a segment whose distance exceeds the
tolerance.

====  ===============================================================
n     Outcome
====  ===============================================================
7     accepted without a split, status_split_limited is not set
8     split test as in the base revision
9     split test as in the base revision
====  ===============================================================

A segment of two edgels has dmax = 0 and never splits, so Lmin from 1 to 3
also gives the base behaviour. With Lmin = 31 every segment of up to 30
edgels is accepted.

In a decision cycle status_split_limited is set only when the distance
exceeds the tolerance and n >= Lmin, whether the accept was forced by a full
stack or by the deadline. A segment accepted because n < Lmin never sets it,
even when the stack is full or the deadline is active. Segments accepted
without a scan set it as in the base revision.

11.3 Settings in flight
-----------------------

Lmin takes the path of the split tolerance. It is staged when a packet is
accepted, becomes the frame's at the start of frame, is copied into a strip's
settings when the strip closes, and is copied again by the splitter when the
strip is handed over. A packet between two frames with no blanking therefore
never reaches a strip of the earlier frame, including its last strip, which
is split after the later frame has started.

11.4 Implementation
-------------------

Each register stage of the split tolerance is repeated at 5 bits, and the
compare n < Lmin is made and registered in the cycle before the decision. The
new registers are given in the following table with the clock leaf group
(section 7.3) whose pattern their names match.

========================================  ====  ===================================  =======
Register                                  Bits  Loaded                               Group
========================================  ====  ===================================  =======
u_config.staged_split_tol_length          5     packet accepted                      config
u_config.frm_split_tol_length             5     start of frame in the decoder        config
u_chainer.frame_split_tol_length          5     start of frame in the chainer        config
u_chainer.strip_split_tol_length_pending  5     strip close, or move from the queue  config
u_chainer.strip_split_tol_length_queued   5     strip close while one strip waits    config
u_chainer.strip_split_tol_length          5     hand-over                            config
u_splitter.split_tol_length               5     strip start                          config
u_splitter.token_short                    1     every cycle, n < Lmin                segment
u_splitter.stack_full_or_short            1     every cycle, stack full or n < Lmin  segment
========================================  ====  ===================================  =======

The change adds 35 flops to the config group and 2 to the segment group.
stack_full_or_short takes the place of the stack-full bit at the one gate
that blocks a split, so the path from the distance compare through that
gate keeps its cells, and the stack-full bit keeps its other loads.
token_short keeps short segments out of status_split_limited. Both flops load
in every cycle, and in the decision cycle they hold the compare of the cycle
before, which is that of the decision cycle because n and the stack depth do
not change in between.

The size of the change was estimated by synthesizing each changed module
alone with yosys 0.69 (synth -flatten, dfflibmap and abc to the typical
library), with SCAN_LANES = 1 and, in the base, the reserved byte's outputs
left unread as the top level leaves them. The results are given in the
following table. The new-logic column counts the new flops and every cell
that feeds only new flops. The whole-module difference also holds abc's
re-mapping of unchanged logic.

==================  ===========  ===============  ========================
Module              Flops added  New-logic cells  Whole-module difference
==================  ===========  ===============  ========================
config_decoder      10           10               -7 (852 to 845)
edgel_chainer       20           55               +53 (5,377 to 5,430)
polyline_splitter   7            25               +225 (20,785 to 21,010)
all three           37           90               +271
==================  ===========  ===============  ========================

The new logic of 90 cells is within the change's allowance of 150 added
cells. The top level changes only in wiring. A fresh synthesis of the
revised splitter maps about 200 unchanged cells differently, and its split
gate becomes a nor2 and an or2 where the base has one nor2b, so the loop's
cells are kept only when the change is made as an ECO on the base netlist,
with the split gate's stack-full input moved to stack_full_or_short.

12 125 MHz grade
================

The 125 MHz grade is the design of release 1.1 with a core_clk period of
8.000 ns in ``func`` instead of 8.474 ns. Its RTL, SRAMs, ports, pin
positions, outline, supply pins and TopMetal1 straps are those of release
1.1, so sections 1 to 11 hold for it apart from the figures below. Its
levels are edgel_linker_125 (base) and edgel_linker_125_eco
(minimum-length revision), and ``make GRADE=125`` selects them.

12.1 Clocks and port budgets
----------------------------

rx_clk stays at 10.0 ns, and both clocks run at 40 ns in ``shift``. The
uncertainties of section 7.1, the derate of 5% on every cell and net delay
and the pixel, vertex and status budgets of section 2 do not change. Setup
after detailed placement must be -0.40 ns (5% of the period) or better. The
other port budgets are half the period, so those on core_clk fall from
4.237 ns to 4.000 ns in ``func``. The maximum delays of both modes are given
in the following table (ns).

===========================  ================  =============  =============  =========
Ports                        Clock             func at 8.474  func at 8.000  shift
===========================  ================  =============  =============  =========
scan_in[7:1], scan_out[7:1]  core_clk          4.237          4.000          20.0
scan_in[0], scan_out[0]      rx_clk            5.0            5.0            20.0
pixel_*                      rx_clk            4.5            4.5            20.0
vertex_*                     core_clk          3.8            3.8            20.0
status_*                     core_clk          4.6            4.6            20.0
core_rst_n, rx_rst_n         core_clk, rx_clk  none           none           20.0
test_mode, scan_en           both              held at 0      held at 0      held at 1
===========================  ================  =============  =============  =========

12.2 Crossings
--------------

The crossing bounds leave clock latency out, so the launch skew between the
bits of a Gray pointer must fit in the launching clock's period beside the
bound. The write pointer bits and FIFO words, launched on rx_clk at 10.0 ns,
and the raw resets keep their bound of 8.0 ns. For the read pointer an
8.0 ns bound would leave none of the period for that skew, so its bits are
bounded at 4.0 ns, half the func period, in both modes. On the final
database of release 1.1 the largest difference between one bit's late
arrival and another's early arrival, launch latency in, is 0.428 ns (run
r34), which leaves 3.572 ns of the 4.0 ns bound.

12.3 Strip latency
------------------

The budgets B(W) and B_last and the flush reserve of sections 6.2 and 6.3
are counted in core cycles and do not change. A row of W pixels lasts
W x 10 / 8.000 = 1.25 W core cycles instead of 1.180 W, so the window of five
rows is 6.25 W and the reserve after the budget grows from 1,200 to about
0.375 W + 1,200 cycles. A 2,048-pixel row lasts 2,560 cycles (20,480 ns),
and the window grows from 12,032 cycles (section 6.4, which takes a row as 1.175 W) to 12,800 cycles. The safe edgel counts of
section 6.4 depend on B(W) alone and still hold. The windows are given in
the following table.

=====  ====================  ==================  ==========
W      Window, section 6.4   Window at 8.000 ns  B(W)
=====  ====================  ==================  ==========
256    1,504                 1,600               304
512    3,008                 3,200               1,808
1,024  6,016                 6,400               4,816
2,048  12,032                12,800              10,832
=====  ====================  ==================  ==========

Without an early end no strip waits in the hand-over queue, as at 118 MHz. Each strip's margin
grows by the window's growth at its row length, 716 cycles at 2,048 pixels
and about 90 at 256. The margins that the grade's bench measured (run r35)
are given in the following table.

==========================  ===========  =====
Strip margin (core cycles)  Release 1.1  Grade
==========================  ===========  =====
workload                    6,353        7,069
least (deadline case)       194          284
largest (overflow case)     7,155        7,871
==========================  ===========  =====

12.4 Memories
-------------

The SRAM clock leads of section 7.3, targets below the registers' mean clock
arrival at slow when the tree is built, are 0.2 ns for the chain banks B0 to
B3 and chain tables T0 and T1 and 0.5 ns, as in release 1.1, for the other
macros. A read leaves a 512-word macro 6.74 ns after its clock at slow with
the derate, and a 256-word macro (T0, T1, F) about 5.4 ns. Less the 0.25 ns
of uncertainty and about 0.26 ns of setup at the capturing flop, a 512-word
read leaves about 0.75 ns plus the lead at 8.000 ns, against about 1.22 ns
plus the lead at 8.474 ns. The read windows are given in the following table
(ns).

===================  ====  ====  ===========
SRAMs                Lead  Read  Read window
===================  ====  ====  ===========
B0 to B3             0.2   6.74  0.95
T0, T1               0.2   5.4   2.3
P0 to P3, M0, M1, L  0.5   6.74  1.25
F                    0.5   5.4   2.6
===================  ====  ====  ===========

The reads therefore stay captured at the macros, with at most one 2:1 mux
ahead of the flop. The segment loop ends at the banks' address pins and pays
their lead. Its budget after uncertainty and derate, the period less 0.25 ns
and 5%, falls from 7.80 ns to 7.35 ns, and the lead comes off it, which
leaves 7.15 ns with the grade's 0.2 ns against 7.30 ns with 0.5 ns in
release 1.1. The same 0.3 ns comes off the banks' reads and adds hold at
their inputs. A_DIN and A_ADDR need 0.85 ns of hold at slow against a flop's
0.37 ns clock-to-output, so with the 0.05 ns of uncertainty about 0.33 ns of
delay must be added there, against about 0.03 ns with a lead of 0.5 ns.

12.5 Floorplan
--------------

The grade keeps the outline of release 1.1 (die 2,628.48 x 1,326.78 um, core
2,608.32 x 1,304.10 um) and its SRAM plan. The core of 3.4015 mm2 less the
SRAMs and their halos (1.3188 mm2) leaves 2.0827 mm2 of placeable core, so
the starting utilization stays at 53% or less while the cells after scan
replacement stay within 1.104 mm2. The netlist is therefore mapped for area
at 8,000 ps, and it came out identical to that of release 1.1 (1,095,313 um2
of cells, utilization 0.526). Timing is recovered after placement by sizing
and buffering. The floorplan hook places the core of release 1.1 and fails
when the cells fill it past 53%.

12.6 Clock tree
---------------

The tree is built as in section 7.3 with four changes.

- Clock buffers stand every 300 um instead of 100 um, since the tree of
  release 1.1 had 17 or 18 buf_16 in each register's clock path (about
  3.0 ns of insertion delay at slow).
- Each SRAM's clock pin is driven by a buf_8 of its own, 12 um off the
  macro's pin edge. The buffer's input joins the ancestor of the SRAM's
  nearest leaf whose arrival, with the buffer and its input wire, lies
  nearest the SRAM's target of section 12.4. A tap net high in the tree
  spans hundreds of microns at the 300 um pitch, and without the buffers
  three SRAM clock pins saw 0.170 to 0.177 ns of slew at typical (run r39),
  against the 150 ps of section 7.3.
- A register that the tree builder left on a net that also drives tree
  buffers, with no leaf of its clock gate within 100 um that has a free
  slot, gets a buf_4 leaf of its own beside it.
- A clock net with more than 8 loads, the kit's fanout limit, has its
  loads split, in order of their x, over copies of its buffer on the same
  net, at most 8 each. At the 300 um pitch the tree builder hung the 32
  clusters of rx_clk and the 16 of the frame clock gate straight on their
  root buffers (run r43).

Retapping the late leaves to nearby branch nets made the register skew
worse and is not done. The tree as built, with its insertion delay and
skew, is given here once the grade's run of record has been made.

13 Design status
================

The RTL is that of commit 52ac580. It mends four defects of release 1.1's
RTL, which was frozen at commit 707c6d7: the decoder now parses every beat in
one core cycle, an early end of frame forces every closed strip that is not
yet finished, the decoder takes the rx reset through two core_clk flops, and
it takes the crossing's valid through one input-stage flop (sections 3.3, 6.5
and 7.2). The first three are in the layout's RTL and the input stage is
added to the layout by a functional ECO. A change to the RTL must name in its commit the
report, review finding or failing test that calls for it. Constraints, flow
and documents are not frozen.
