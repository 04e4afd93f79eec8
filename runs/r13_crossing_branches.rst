.. ============================================================================
.. r13_crossing_branches.rst  Clock branches round the SRAMs, R50 and R51
.. ============================================================================

==========================================
R50 and R51 Clock branches round the SRAMs
==========================================

Layout R50 is the first layout of record with spare cells (commit 1935142,
``make signoff`` run S14). Sign-off gave SIGNOFF PASS, but the project's
crossing report failed at ss on 13 clk_core to clk_div2 endpoints, and the
clock report with them. R50 was built again from an empty build folder at
commit 9afcec8 on a replaced build machine, and its clock report repeated
S14's figures to the picosecond. The figures below are at ss on sign-off's
extraction, as ``make clock-report`` and ``make crossing-report`` take them.

1. Failing figures
==================

The clock report of R50 lists the crossing pairs as follows.

.. code-block:: text

   launch     capture     pairs      min      max    limit  result   worst pair
   clk_core   clk_div2      830   -0.610   -0.253    0.600  MISS     u_clkgen.phase_q[2]$_SDFF_PP1_/CLK u_slot_buffer.b_word[4]$_DFF_PN0_/CLK
   clk_div2   clk_core     7926    0.221    0.547    0.600  ok       u_slot_buffer.b_capture[307]$_DFF_P_/CLK ...

The capture registers of the failing pairs (slot buffer read registers and
channel estimator state) arrive at 4.65 to 4.67 ns, against a clk_div2 mean
of 4.443 ns. The same registers launch the worst clk_div2 to clk_core pairs,
which kept only 53 ps.

2. Cause
========

The 61 clk_div2 registers that arrive last (18 in the channel estimator, 16
in the slot buffer and 29 in the tap solver) hang below three leaf buffers
(clkbuf_leaf_297, 299 and 301, near y = 2080 um, x = 630 to 780 um). The
tree builder drives them from clkbuf_8_19, which it placed at (811, 2625) um,
north of slot buffer macro 0 (x 340 to 1023 um, y 2137 to 2554 um), while
the three leaves lie south of it. Clocks route on met3 and met4, and the
SRAM blocks both, so the router takes that net round the macro's east end.

The placement estimate did not show the lateness. On R50's tree stage, with the placement estimate, every leaf group of
clk_div2 lies within 0.05 ns of the clock's mean, and these three are not
among the latest. The lateness appears only after routing. A query of the
tree stage for tree cells whose input wire would have to go round a macro
(both L-shaped runs from the driver meet the same macro, among the buffers
and inverters that the script walks from the clk_div2, clk_core and clk_div4
roots down to the clock gates) found ten: the three leaves above, one more
clk_div2 leaf, four clk_div2 branch cells and two clk_div4 branch cells. A
query over every clock net, with either run meeting any macro, found 14
such edges, pclk's among them.

3. Fix
======

The clock tree script now handles such cells ahead of the alignment
(commit 6d67b94, Ourense-CEQ layout flow, section 8.1). Each one takes
its input from another net of the same tree and polarity whose driver lies
within 400 um and reaches it without a macro in the way. Of the six nets
whose driver's arrival lies nearest to the old driver's, the one that keeps
the estimated mean of the cell's registers nearest to the builder's is kept,
if it lies within 0.1 ns and the clock's latest register comes no more than
10 ps later. Other registers of the clock, those left on the old net among
them, are not judged. No cell moves. Among its lines, the clock tree stage of R51 printed:

.. code-block:: text

   clock_tree: clk_div2 clkbuf_leaf_44__1058_ with 28 registers round a macro from clkbuf_8_2__f__1058_, 6 nets tried, now on clknet_8_0__f__1058_, 0.015 ns from its mean
   clock_tree: clk_div2 clkbuf_leaf_297__1058_ with 22 registers round a macro from clkbuf_8_19__f__1058_, 6 nets tried, now on clknet_8_15__f__1058_, 0.005 ns from its mean
   clock_tree: clk_div2 clkbuf_leaf_299__1058_ with 21 registers round a macro from clkbuf_8_19__f__1058_, 6 nets tried, now on clknet_8_15__f__1058_, 0.052 ns from its mean
   clock_tree: clk_div2 clkbuf_leaf_301__1058_ with 18 registers round a macro from clkbuf_8_19__f__1058_, 6 nets tried, now on clknet_8_14__f__1058_, 0.065 ns from its mean

The four clk_div2 branch cells and the two clk_div4 ones stayed, because no
other net of their polarity lay within reach or kept their registers within
0.1 ns. Their registers meet every target after routing.

4. Before and after
===================

R51 was built from R50's placement and tree trials (commit 6d67b94, eight
threads). ``make signoff`` run S15 on a clean checkout of 4a1d936, from an
empty build folder, built it again with the same tree stage and routed
databases, byte for byte, and its clock and crossing reports gave the
figures below. The table compares the two after routing and the ECO stage.

.. list-table:: R50 and R51 at ss, sign-off's extraction
   :header-rows: 1
   :widths: 40 25 25 10

   * - Figure (ns)
     - R50
     - R51
     - Limit
   * - clk_core min / mean / max
     - 4.017 / 4.098 / 4.192
     - 4.032 / 4.096 / 4.196
     - 4.0
   * - clk_div2 min / mean / max
     - 4.375 / 4.443 / 4.670
     - 4.275 / 4.441 / 4.586
     - 4.8
   * - clk_div4 min / mean / max
     - 4.102 / 4.141 / 4.177
     - 4.098 / 4.148 / 4.175
     - 4.8
   * - Skew, clk_core / clk_div2 / clk_div4
     - 0.175 / 0.295 / 0.076
     - 0.165 / 0.311 / 0.077
     - 0.6
   * - Crossing pairs, clk_core to clk_div2
     - 0.610
     - 0.511
     - 0.6
   * - Crossing pairs, clk_div2 to clk_core
     - 0.547
     - 0.519
     - 0.6
   * - clk_div4_out less port registers
     - +0.015 to +0.090
     - +0.009 to +0.086
     - 0.3
   * - ECO stage setup / hold
     - +0.210 / +0.286
     - +0.429 / +0.242
     - 0

The crossing report of R51 passes at both corners: 11,430 endpoints, no
setup, hold or skew violation, worst skew 0.519 ns at ss. The clk_core
insertion miss is unchanged. clk_core's crossing registers still have to lie
within 0.6 ns of clk_div2's, and the worst clk_core to clk_div2 pair now keeps
89 ps, so moving clk_core 0.2 ns earlier would break that limit (record R44
to R46 Three attempts at clk_core insertion).

5. Side effects and what was not checked
=========================================

The five leaves that stayed on clkbuf_8_19's net drive 54 slot buffer
registers, which came 0.245 to 0.276 ns earlier on R51 than on R50 and are
now clk_div2's earliest registers, so the skew within clk_div2 grew from
0.295 to 0.311 ns. They are clk_core to clk_div2 capture registers, whose
crossing skew fell. The ECO stage's hold fell from +0.286 to +0.242 ns, and
the cause was not traced. The step was judged on R50's placement alone, and
no other placement was built with it. A review of the step after release
1.0.1 lists these and the step's other limits (Ourense-CEQ Design Review
Record, section 3).

6. Notes
========

A first build of R51 was made in a copy of R50's build folder. The flow
goes by file times inside its own stages, and the copy's files were older
than the checkout's, so it made the floorplan and placement again. Its tree
came out 4.645 ns deep against 2.977 ns, and it was stopped after global
routing. The build of record was made in a fresh copy with the file times
set after the checkout's. ``make signoff`` builds every stage in order from
an empty build folder and is not exposed to this.
