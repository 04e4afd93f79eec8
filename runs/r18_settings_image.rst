.. ============================================================================
.. r18_settings_image.rst  Settings image and clock roots
.. ============================================================================

====================================================
R62 to R64 Settings image, clock roots and crossings
====================================================

A commit whose load fell at the edge that takes a user's first sample word
gave that slot its start, slot number and block from the old OFFSET and its
enable, code and shifts from the new image. The ingress split the offset in
a divider shared by the users, which followed the active settings two to
four clk_core edges late, and latched the other fields from the live active
settings two edges after the decode. Each user now has a settings image,
which the decode and the context latch both read and which holds from edge 2
of a sample word to the edge that sets its wr_valid (front end, sections 2.2
to 2.4). The layout is new, from synthesis on.

1. Function
===========

The testbench gained a placed commit, whose load it puts at a chosen
clk_core edge of a slot start from the ports, and 25 runs that move one user
from offset 2 to offset 8 with a new code and shifts near its slot at frame
sample 31,744 (tb/README.rst, section 2.4). On the ingress before the
settings image (commit 693aca1) the runs below failed, and all 25 pass on
commits a1719bc and d34d126 in two- and four-state simulation.

.. list-table:: Placed commit runs on the earlier ingress
   :header-rows: 1
   :widths: 16 28 56

   * - User
     - Loads that failed
     - First error
   * - 0
     - E, E + 1, E + 2
     - a slot at 31,744 on offset 2's grid with the new code and shifts
   * - 1
     - E - 1 to E + 2
     - the same, at 3,589 and 3,833 words
   * - 2
     - E - 2 to E + 2
     - the same, at 3,706 and 3,616 words

2. Layouts
==========

R62 is make gds of commit a1719bc. Its tree trials found a clk_div2 tree
3.154 ns deep at 200 um, but the clock tree stage estimated clk_div2's mean
arrival at 4.786 ns, 0.14 ns later than R61's on a tree as deep. The tree's
first inverter stood 215 um from the clk_div2 mux, which drove that wire
with a slow edge (mux output at 1.674 ns against R61's 1.479 ns), and
synthesis had left the clk_core mux at mux2_2, 0.07 ns slower to the
dividers than R61's mux2_8. The ECO stage of that working tree sized the
late branches and then found no root chain cell that brought the crossing
pairs within 0.55 ns: the best, clkdlybuf4s50_1, left them 0.567 ns apart
with clk_core's latest register at 4.695 ns, and the stage stopped.

R63 is R62's placement with the clock tree script that sizes the clk_core
mux to mux2_8 and puts each divided tree's first inverter beside its mux.
The estimated clk_div2 mean fell to 4.598 ns. Routed, clk_core reached its
registers at 3.962 to 4.281 ns and clk_div2 at 4.526 to 4.741 ns, and the
lanes' early registers stood 0.85 ns before the slot buffer's late port B
capture registers. The crossing step, now taking both the clk_core and the
clk_div4 chains, brought the pairs to 0.529 ns with clk_core's latest
register at 4.567 ns, and setup failed by 0.057 ns:

.. code-block:: text

   Startpoint: u_apb_regs.act_offset[10]$_DFFE_PN0P_ (clk_div4)
   Endpoint: u_ingress.offset_slot[7]$_DFFE_PN0P_ (clk_core)
        0.341    6.190 ^ rebuffer3071/Y (sky130_fd_sc_hd__inv_16)
        1.145    9.079 ^ u_ingress._2227_/SUM (sky130_fd_sc_hd__fa_2)

The settings image took the offset already split, so 1.6 ns of wire from
the APB corner and the split's adders fell in one cycle. Commit d34d126
registers the raw offset and splits it behind the register. R64 is make gds
of d34d126 with the flow scripts of commit 3a93a5d. Its trials found a
clk_div2 tree 2.691 ns deep, the stage estimated clk_div2's mean at
4.165 ns, and the ECO stage moved clk_core earlier, to clkdlybuf4s15_1 at
its root.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ss, sign-off's extraction)
     - R62
     - R63
     - R64
   * - clk_div2 tree depth in the trial
     - 3.154 ns
     - 3.154 ns
     - 2.691 ns
   * - clk_div2 mean arrival, stage estimate (late)
     - 4.786 ns
     - 4.598 ns
     - 4.165 ns
   * - Latest clk_div2 register after sizing
     - 4.822 ns
     - 4.701 ns
     - 4.194 ns
   * - Worst crossing pair, chain step
     - 0.567 ns (stopped)
     - 0.529 ns
     - 0.526 ns
   * - Latest clk_core register after the chain step
     - 4.695 ns
     - 4.567 ns
     - 3.768 ns
   * - Setup, func, after the ECO stage
     - not reached
     - -0.057 ns
     - +0.553 ns

make clock-report on R64 reads clk_core at 3.615 to 3.768 ns (limit
4.0 ns), clk_div2 at 4.102 to 4.199 ns and clk_div4 at 3.784 to 3.961 ns
(limit 4.8 ns), skews of 0.153, 0.097, 0.177 and 0.054 ns (pclk), crossing
pairs 0.526 ns apart at most, and clk_div4_out -0.297 to -0.149 ns from the
port registers (limit 0.3 ns), every target met at ss and ff. make
flow-check passes at ss and ff in both modes: setup +0.553 ns and hold
+0.075 ns (func, ff), hold +0.050 ns (shift, ff).

The tree's depth still moves with the placement: R62 and R63 share one
placement and one tree, 0.46 ns deeper than R64's, and only R64 meets the
targets. clk_div4_out keeps 3 ps of its 0.3 ns limit on R64. The sizing of
late branches gained 10 to 115 ps, and its rerouted clock nets read up to
0.08 ns later on R63 than its estimate on the first extraction. No ECO hold
repair runs at ff, so the flow check's ff rows are the only hold figures
before sign-off.
