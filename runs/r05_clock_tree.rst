.. ============================================================================
.. r05_clock_tree.rst  The project's clock tree brings the trees together
.. ============================================================================

==================================
R09 Clock tree aligned to clk_div2
==================================

R08 showed that the stock tree builder balances each clock on its own, so the
divided clocks reached their registers 2.7 ns (clk_div2) and 1.3 ns (clk_div4)
after clk_core and the clk_div2-to-clk_core crossings failed setup by 1.09 ns.
Three causes were read from the clock paths. The builder had moved the clk_core
root multiplexer 1.3 mm from the pin (2.1 ns instead of 0.4 ns), the divider
flops hung on a large net behind it and saw a 0.8 ns edge, and clk_div2,
whose slot-buffer macros and capture registers span the whole die, needs
3.6 ns of tree after its multiplexer.

The project's script (flow/clock_tree.tcl, after the builder) puts the root
multiplexer back beside the pin, hangs the divider flops on the
multiplexer's own net with one buffer for every other load, delays clk_core
and clk_div4 at their roots until they sit about 0.3 ns ahead of clk_div2,
and feeds the clk_div4_out buffer from the clk_div4 net that matches the port
registers. The results at ss are listed below, from make clock-report on the
tree and from the timing reports of the routed layout.

.. list-table:: Clock tree at ss, R08 against R09
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R08
     - R09
     - Target
   * - clk_core insertion, mean (ns)
     - 4.21
     - 4.74
     - 4.0
   * - clk_div2 insertion, mean (ns)
     - 6.91
     - 5.03
     - 4.8
   * - clk_div4 insertion, mean (ns)
     - 5.49
     - 4.68
     - 4.8
   * - Largest crossing register pair skew (ns)
     - 2.7
     - 0.37
     - 0.6
   * - clk_div4_out less port registers (ns)
     - 
     - -0.06 to -0.05
     - 0.3
   * - clk_core setup after routing (ns)
     - -1.093
     - +0.408
     - 0

Every clock now meets setup and hold at ss after routing, with no router DRC,
antenna or unrouted net. clk_core was made later on purpose, because it must
sit near clk_div2 at the crossings, so its insertion target is missed by
0.74 ns and clk_div2's by 0.23 ns. The crossing report of R09 finds no setup
or hold violation at either corner, but 7 endpoints whose measured skew is
over 0.6 ns, up to 1.94 ns at ss on a clk_div2-to-clk_core endpoint, because it
measures each endpoint's worst path rather than register pairs. Scan shift
misses hold by 0.742 ns at ss. A hand-built clk_div2 trunk with balanced taps
is the next step, and the insertion rows stay in signoff/pending.
