.. ============================================================================
.. r03_first_placement.rst  First placement at the real clock
.. ============================================================================

===========================
R03 First placement at ss
===========================

The first placement of the full design (R03, four lanes) was timed at the slow
corner with ideal clocks, scan flops, the real clock gates, 5% OCV and the 3%
setup uncertainty. Every clock met setup, so no RTL change was needed for the
placed-timing target of about 5% of each period. The three-lane design placed
on the committed floorplan (R07) met as well.

.. list-table:: Placed setup slack at ss (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - R03, four lanes
     - R07, three lanes
     - Target
   * - clk_core
     - +0.500
     - +0.473
     - above -0.43
   * - clk_div2
     - +1.388
     - +1.231
     - above -0.87
   * - clk_div4
     - +3.037
     - +2.569
     - above -1.74
   * - pclk
     - +6.209
     - +5.684
     - above -1.25

The worst clk_core path of R07 runs from a tap register through a two-stage
multiplier of lane 2's FIR to its low partial sum, as the synthesis predicted.
The floorplan check of R07 passed all its items: 58.2% utilization net of the
keep-out (55.4% of the whole core), no cell or wire in the keep-out, every pin
on its side, 12 macros in their orientations, eight chains of 2,763 to 2,768
flops, the farthest clk_core register 2.96 mm and the farthest divided-clock
sink 4.24 mm from the clk_core pin.

With three lanes the fourth lane's region stood empty in R07. The lane
regions are now sized by the number of lanes found (commit 0b04c3c), which is
not yet in a recorded run.
