.. ============================================================================
.. r16_hybrid_trunks.rst  Trunks for crossing registers beside the builder
.. ============================================================================

==============================================
R55 to R57 Trunks beside the builder's trees
==============================================

The first trial distribution (record R52 to R54 Clock trunks) lost its time
at the root, which drove up to 71 trunks, and in the builder's trees below
region taps. The second trial (``make route CLOCK_TRUNKS=2``) keeps the tree
builder's trees for every sink that no crossing limit binds, and puts only
clk_core and clk_div2's crossing registers on trunks. clk_div4 stays on the
builder's tree, since its crossing registers stand within 0.5 mm of the
generator. The divided crossing trunks hang on one root buffer beside the
clk_div2 mux, whose input is connected only after the builder has built the
mux's tree, so that the builder neither balances the trunks nor sees them on
the mux's net (the cause of R52's 0.29 ns). The layouts were built at eight
threads in build folders of their own, from the synthesis and placement of
R51, and figures are on ``flow/extract.tcl``'s extraction at ss. None was
signed off, timed at ff or in shift, or reviewed as a plan before it was
built.

1. Layouts
==========

The three layouts differ as below.

* R55 ran on a working tree after commit cc64f05, and its ECO stage was
  run again by hand after a fix to the stage's summary line, which failed
  on a clock without groups. Groups were trimmed to their aims on the
  placement estimate and again on the extraction in the ECO stage. Trunk
  ends beyond the root's eight went through four root buffers, as in R54.
* R56 put all 26 crossing trunks directly on the detached root buffer and
  let a tap drive its registers itself where they fit one leaf. It was
  stopped in routing, and only its clock tree stage was read.
* R57, from the scripts of commit 66436e6, keeps R56's taps without
  leaves and R55's root buffers, holds the bottom row's 96 port B capture
  registers in a strip at the south edge of the lane band during global
  placement (1.0 to 1.5 mm nearer the generator), trims the groups 0.40 ns
  (clk_core) and 0.25 ns (clk_div2) short of their aims on the estimate and
  leaves clk_core's and clk_div4's root delays to the ECO stage's trims.

2. Results
==========

The clock report at ss on the extraction gave the figures below (clock
report terms, ns). R51 is release 1.0.1's layout.

.. list-table:: Clock figures at ss on sign-off's extraction (ns)
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Figure
     - R51
     - R55
     - R57
     - Limit
   * - clk_core min / mean / max
     - 4.032 / 4.096 / 4.196
     - 3.808 / 3.909 / 4.172
     - 3.978 / 4.043 / 4.276
     - 4.0
   * - clk_div2 min / mean / max
     - 4.275 / 4.441 / 4.586
     - 4.152 / 4.464 / 4.609
     - 4.423 / 4.872 / 5.055
     - 4.8
   * - clk_div4 min / mean / max
     - 4.098 / 4.148 / 4.175
     - 3.865 / 4.000 / 4.036
     - 3.892 / 3.955 / 4.003
     - 4.8
   * - Skew, clk_core / clk_div2 / clk_div4
     - 0.165 / 0.311 / 0.077
     - 0.364 / 0.457 / 0.171
     - 0.298 / 0.632 / 0.111
     - 0.6
   * - Crossing skew, largest
     - 0.519
     - 0.576
     - 0.867
     - 0.6
   * - clk_div4_out less port registers
     - +0.009 to +0.086
     - -0.047 to +0.123
     - +0.248 to +0.325
     - 0.3
   * - ECO stage: setup, slew and capacitance violations
     - +0.429, 0, 0
     - +0.360, 4, 1
     - -0.106, 15, 5

R55 came 24 ps nearer the clk_core target than R51, but its crossing pairs
kept 24 ps of the 0.6 ns limit, against R51's 81 ps, and its ECO stage left
slew and capacitance violations. R57's builder tree for clk_div2, on the
placement that the capture strip changed, reached 5.29 ns late after
routing, 0.45 ns after R55's, and every aim followed it. Neither layout is a
better base than R51.

R56's clock tree stage showed what the root buffers cost. With all 26
trunks on one root buffer the three farthest crossing groups, already direct
in R55, came 0.25 ns later, and the others, which lost a root buffer's stage,
only 0.04 ns earlier. A tap that drives its registers itself came 0.3 ns
earlier than one with a leaf buffer.

3. Stage by stage
=================

The latest crossing register of R55 is u_slot_buffer.lag_address[2] at the
end of a 2.8 mm trunk, and its late arrivals on the extraction are listed
against the budget of the Ourense-CEQ Block Specification, section 3.3.2,
which allows 4.3 mm.

.. list-table:: R55 latest crossing register against the budget (late, ns)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - Budget
     - R55
     - Difference
   * - clk_core pin to clk_div2 mux output
     - 1.35
     - 1.56
     - divider 0.75, mux 0.41
   * - Root buffers and first trunk cell
     - 0.45
     - 1.11
     - two clkbuf_16 root stages, 0.35 and 0.31
   * - Trunk
     - 1.70 (4.3 mm)
     - 1.10 (2.2 mm)
     - 0.50 ns/mm against 0.40
   * - Tap and leaf to the register
     - 0.70
     - 0.83
     - 
   * - Arrival
     - 4.20
     - 4.60
     - 

The aims that followed on the extraction were 4.587 ns late for clk_div2's
crossing groups (their latest, the far capture groups beside slot-buffer
macros 7 and 8 among them) and 4.283 ns for clk_core, set by a group of lane
1's ungated registers whose estimate trims (1.29 ns of delay cells) came out
0.41 ns later routed. With that group trimmed short, clk_core's aim would
still have been 4.587 less 0.45, and its latest register near 4.22 ns late,
4.02 ns in the report's terms. R51's latest clk_core register reaches 4.41 ns
late through the builder's tree, which runs 1.3 mm west to the middle of
clk_core's sinks and back, and its latest clk_div2 register 4.82 ns, 3.33 ns
after the mux.

4. What limits the figure
=========================

Three things each cost 0.1 to 0.4 ns against the 0.6 ns limits, and no trial
took all three off at once.

* The root. Each root buffer stage between the mux and a trunk takes about
  0.3 ns at ss, and one buffer can't drive the trunks of every crossing
  group (R56).
* The far crossing registers. The slot buffer's port B capture registers of
  the bottom row launch into the lanes from 3.4 to 3.7 mm of trunk, about
  4.55 ns late routed, and the port A write registers beside the ingress
  from 2.3 to 2.9 mm. Moving the capture registers changed the placement,
  and with it the builder's other trees.
* The builder's own trees. For one netlist and settings its clk_div2 tree
  routed 4.82 ns (R51), 4.84 ns (R55) and 5.29 ns (R57) late, and its lane
  gate trees 3.25 to 3.96 ns on the estimate. Through the skew limit within
  the domain, that spread moves every aim.

Not tried: several detached root buffers each with fewer trunks, lane gates
directly on the root, a tree of shared trunks, and a register stage for the
far capture registers, which would change the RTL.
