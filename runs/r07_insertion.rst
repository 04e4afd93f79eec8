.. ============================================================================
.. r07_insertion.rst  Clock insertion within its targets
.. ============================================================================

=======================================
R10 to R20 Clock insertion and the ECO
=======================================

R09 met setup and crossing skew at the registers, but clk_core reached its
registers at 4.75 ns and clk_div2 at 5.08 ns at ss, against 4.0 and 4.8 ns.
The clock paths showed where the time went. After its mux clk_div2 took 14
levels and 3.6 ns of tree at the tree builder's default slew aim of 163 ps,
and clk_core carried 1.6 ns of delay cells, because it was held 0.3 ns ahead
of clk_div2 for the crossings. In scan shift the divided trees lost the
divider's 1.2 ns against clk_core and the pclk tree stood 2 ns ahead of the
other port registers, which failed shift hold, APB output hold and scan_clk
port skew in S02.

1. Changes
==========

The tree builder was tried on the R09 placement with eight settings, each
measured by the clock report after the project's alignment. A load ratio of
1.2 with register pins held to 250 ps and clusters of 64 sinks brought the
clk_div2 tree from 3.6 to 2.7 to 2.9 ns, with clock pins near 200 ps at ss.
A larger load ratio gave nothing more, and a longer distance between buffers
made the tree slower. The following runs then changed the tree script and
the flow, each for a cause read from the run before.

.. list-table:: Runs and their changes
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Change and finding
   * - R10
     - 2a8dba6
     - New builder settings (clusters within 200 um), pclk aligned with
       clk_core, scan inputs of the divided and pclk muxes delayed, setup
       margin 0.2 ns. The new placement gave clk_div2 4.61 ns, and holding
       clk_core to 3.95 ns left 0.69 ns between them.
   * - R11
     - fed4a85
     - Clusters within 120 um (clk_div2 tree 2.9 to 3.0 ns), clk_core never
       more than 0.5 ns ahead of clk_div2, muxes of the divided clocks sized
       to mux2_8. Global routing stopped at an overflow of 12,674 in the
       south macro channels, so it may now finish with its overflow. The
       detailed router left no violation.
   * - R12
     - 44bbcd0
     - Each delay chain starts from the nominal delays. Every target met at
       the tree, but routing spread clk_core to 4.05 ns. Sign-off run S03
       on this layout passed setup, hold and port skew in both modes and
       failed slew on three pins.
   * - R13
     - 35cf065
     - ECO stage added, clk_core aimed at 3.85 ns. The last delay cell
       could not fill the remaining 0.09 ns, so clk_core came to 3.76 ns
       and a crossing pair to 0.63 ns after routing.
   * - R14
     - e2b97e2
     - Slew repair in the ECO stage, scan input chains may pass their aim
       by 0.2 ns (the pclk chain had stayed 0.49 ns short). Same clk_core
       as R13.
   * - R15
     - e2b97e2 and working tree
     - The last root delay cell may pass the aim by 80 ps. Every target met
       at the tree and after routing.
   * - R16
     - b6af013
     - Divider registers beside their muxes, the nets between them
       dont_touch, after a trial on a placement made with six threads showed
       clk_div4 0.6 ns earlier after routing than at the tree.
   * - R17
     - aa7b299
     - Repair buffers between divider and mux removed. A clean run at eight
       threads, the same as R16 to the picosecond.
   * - R18
     - aa7b299
     - The same script on the six-thread placement. clk_div2 came 0.05 ns
       later there, and crossing register pairs reached 0.60 ns at the tree
       and 0.67 and 0.88 ns after routing.
   * - R19
     - 4291547
     - The ECO stage's slew and capacitance repair takes 20% margins, after
       sign-off run S04 on R17 found one lane net 10% over its capacitance
       limit. The tree is R17's, and routing and the ECO stage give the
       figures below.
   * - R20
     - 836ceca
     - Slew and capacitance repaired again after the ECO stage's setup
       repair, which had sized the same net's driver down again (S05). The
       clock report's figures equal R19's to the picosecond but one.

2. Results
==========

The clock report's figures at ss for R09 and R19 are listed below, at the
tree with placement parasitics and after routing and the ECO stage with
extracted parasitics (the kit's maximum RC rules). R19's tree is R17's.

.. list-table:: Clock report at ss, R09 against R19
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ns)
     - R09 tree
     - R19 tree
     - R19 routed
     - Target
   * - clk_core insertion, largest
     - 4.746
     - 3.937
     - 3.992
     - 4.0
   * - clk_div2 insertion, largest
     - 5.076
     - 4.414
     - 4.393
     - 4.8
   * - clk_div4 insertion, largest
     - 4.685
     - 3.905
     - 3.975
     - 4.8
   * - Skew within clk_core, clk_div2, clk_div4
     - 0.02, 0.05, 0.02
     - 0.07, 0.17, 0.02
     - 0.20, 0.28, 0.20
     - 0.6
   * - Crossing register pairs, largest
     - 0.37
     - 0.50
     - 0.50
     - 0.6
   * - clk_div4_out less port registers
     - -0.06 to -0.05
     - -0.02 to -0.01
     - +0.03 to +0.22
     - 0.3

The ECO stage of R19 found a worst setup slack of +0.138 ns in its
extraction, resized or added 263 cells, routed 764 nets again without a
router violation or an antenna fault, and left +0.276 ns. Its aim of 0.3 ns
was not reached in full. R17's ECO stage, with 10% slew and capacitance
margins, had changed 220 cells and left +0.278 ns.

3. Open points
==============

The window for clk_core is narrow. It must stay within 4.0 ns with the
spread that routing adds (0.05 to 0.12 ns), and within 0.6 ns of the latest
clk_div2 registers at crossings. R19's latest clk_core register is 8 ps
inside the limit. R18 shows that another placement of the
same netlist misses the crossing target after routing, so the layout is
built at eight threads, at which the runs repeat exactly, and the six-thread
result is listed as a weakness. A faster or tighter clk_div2 tree would widen
the window.
