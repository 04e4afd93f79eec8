.. ============================================================================
.. r04_trial_clock_tree.rst  Trial clock tree and first routing
.. ============================================================================

=================================
R04 Trial clock tree and routing
=================================

A trial tree was built on the placement with the flow's stock tree builder
(R04 on the clock-gated four-lane RTL, R08 on three lanes) to test whether the
floorplan can reach the insertion targets. The register insertion delays at
ss, measured from the clk_core pin, are listed below.

.. list-table:: Insertion from the clk_core pin at ss (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - R04 mean
     - R08 min / mean / max
     - Target
   * - clk_core
     - 4.59
     - 1.71 / 4.21 / 4.22
     - 4.0
   * - clk_div2
     - 7.31
     - 6.89 / 6.91 / 6.93
     - 4.8
   * - clk_div4
     - 5.71
     - 5.48 / 5.49 / 5.50
     - 4.8

The distances meet the plan (2.96 mm to the farthest clk_core register and
4.24 mm to the farthest divided-clock sink), so the floorplan was not
redrawn. The misses come from the tree. The divider and its test clock
multiplexers add about 1.6 ns before the divided trees start, the builder
balances each tree on its own, and in R04 each of 657 clock gates got its own
subtree (448 mm of clk_div2 clock wire). The divided clocks therefore reach
their registers 2.7 ns (clk_div2) and 1.3 ns (clk_div4) after clk_core, against
0.6 ns allowed at crossing registers, and the clk_div2-to-clk_core paths fail.
R08's worst path runs from the slot buffer's lane select into a lane's sample
window.

.. list-table:: Slack at ss after the tree and after routing, R08 (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - After the tree
     - After routing
     - Endpoints failing
   * - clk_core
     - -0.553
     - -1.093
     - 177
   * - clk_div2
     - +0.035
     - +0.038
     - 0
   * - clk_div4
     - +1.874
     - +1.598
     - 0

Routing R08 finished with no router DRC violation, no antenna violation and
no unrouted net, but global routing ended with an overflow of 12,468 tracks
that the detailed router resolved, so the routing margin is thin. Scan shift
missed hold by 0.484 ns at ss on that layout, because the flow repairs hold on
the functional trees only. The project's own clock tree, which builds the
three synchronous trees to one arrival, is the fix that follows, and plan
review finding R9 stays open until it meets the targets.
