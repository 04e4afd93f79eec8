.. ============================================================================
.. r15_clock_trunks.rst  Trial clock distribution with trunks
.. ============================================================================

==================================
R52 to R54 Clock trunks
==================================

Release 1.0.1's layout R51 misses clk_core insertion at ss by 0.196 ns,
because clk_core is held within 0.6 ns of clk_div2 at the crossing
registers and clk_div2 reaches its far registers through the tree builder's
tree 3.1 to 3.2 ns after its mux. The plan of a designed distribution
(Ourense-CEQ Block Specification, section 3.3) puts repeated trunks from the
roots to taps over groups of sinks, gives the crossing registers taps with
leaf buffers of their own, and trims the groups to each clock's aim. This
record gives the measurement that preceded the plan and the three layouts
built with it. Every routed figure was taken on ``flow/extract.tcl``'s
extraction at ss, as sign-off extracts. Late arrivals carry the 5% derate
and stand 5% above the clock report's figures, which are the mean of early
and late arrival.

1. Trunk measurement
====================

A first version of ``flow/clock_trunks.tcl`` built trunks of clkbuf_16
cells about 0.9 mm apart on R51's placement, and the layout was routed and
extracted. This version is not kept. Its 93 trunk stages took 0.589 ns each
on the placement estimate and 0.690 ns routed (0.77 ns/mm), with edges of
0.33 ns on average and 0.47 ns at worst. The plan had taken 0.45 to
0.5 ns/mm. A clkbuf_16 is two stages, and its 0.28 ns at an edge of 0.22 ns
is most of a stage's time, so the trunks were rebuilt with clkinv_16
repeaters, which take 0.19 ns a 0.58 mm stage on the estimate (0.33 ns/mm).

2. Layouts
==========

The layouts were built by the flow's variant (``make route
CLOCK_TRUNKS=1``) at eight threads, from working trees before commit
cc64f05. That commit holds R54's scripts with later edits, and R54 was not
built again from it.

* R52 keeps the released floorplan. clk_core hangs on trunks from the
  start, and the divided clocks' crossing registers were moved onto trunks
  after the builder had built its trees from their muxes. The groups were
  trimmed on the placement estimate only. Repeaters stood up to 1.0 mm
  apart.
* R53 swaps the soft-bit FIFO with slot-buffer macros 7 and 8, so that the
  slot buffer's capture registers stand at most 3.0 mm from the generator.
  The ECO stage trims the groups again on the extraction
  (``flow/clock_trims.tcl``).
* R54 builds every trunk before the builder: clk_div2's other registers on
  region taps with the builder's trees below them, and all of clk_div4 on
  taps with leaf buffers. Repeaters stand at most 0.6 mm apart.

On R52 the trunk groups' routed arrivals came 0.0 to 0.42 ns after the
placement estimate, 0.086 ns for each millimetre of trunk with 0.077 ns of
scatter about that line (largest 0.25 ns). Below the taps the two agreed
within 0.02 ns. The clock reports of R52 and R54 are listed below with R51's.

.. list-table:: Clock figures at ss on sign-off's extraction (ns, clock report terms)
   :header-rows: 1
   :widths: 28 20 20 20 12

   * - Figure
     - R51 (release 1.0.1)
     - R52
     - R54
     - Limit
   * - clk_core min / mean / max
     - 4.032 / 4.096 / 4.196
     - 3.554 / 3.946 / 4.149
     - 4.361 / 4.434 / 4.619
     - 4.0
   * - clk_div2 min / mean / max
     - 4.275 / 4.441 / 4.586
     - 3.909 / 4.701 / 4.873
     - 4.754 / 4.935 / 5.480
     - 4.8
   * - clk_div4 min / mean / max
     - 4.098 / 4.148 / 4.175
     - 3.600 / 3.937 / 4.026
     - 4.328 / 4.475 / 4.587
     - 4.8
   * - Crossing skew, largest
     - 0.519
     - 0.875
     - 0.669
     - 0.6
   * - clk_div4_out less port registers
     - +0.009 to +0.086
     - -0.403 to +0.024
     - +0.467 to +0.726
     - 0.3

R52's worst crossing pair runs from a slot-buffer capture register beside
SB3 to a lane 0 register, and the builder's clk_div2 tree came 0.29 ns
later than on R51 with eight trunk cells on its mux's net.

R53's ECO stage read the groups below (late arrivals, ns). The builder's
clk_div4 tree reached the FIFO's registers in the bottom row at 5.6 to
6.0 ns, so clk_div4's crossing groups, clk_div2's and clk_core's were
raised to 5.2 to 6.0 ns. The stage ended with setup at -0.600 ns, 16 router
violations and 88 antenna nets, and the layout was not used.

.. code-block:: text

   before   groups clk_core 4.035 to 4.427 (aim 5.226), clk_div2 4.571 to 5.676 (aim 5.676), clk_div4 5.607 to 6.035 (aim 6.035)
   after    groups clk_core 4.991 to 5.215 (aim 5.226), clk_div2 5.488 to 5.729 (aim 5.676), clk_div4 5.923 to 6.092 (aim 6.035)

R54's ECO stage trimmed the groups on the extraction as below (late
arrivals, ns). Its clk_div2 region groups reached 5.674 ns, which set
clk_div2's aim at 5.224 ns and clk_core's at 4.774 ns, and the trims and the
repairs that followed left setup at -0.971 ns and 60 slew violations at ss.

.. code-block:: text

   before   groups clk_core 4.264 to 4.670 (aim 4.774), clk_div2 4.639 to 5.674 (aim 5.224), clk_div4 3.967 to 4.759 (aim 4.774)
   after    groups clk_core 4.600 to 4.785 (aim 4.774), clk_div2 4.991 to 5.675 (aim 5.224), clk_div4 4.589 to 4.799 (aim 4.774)

R54's clock tree stage gave the natural arrivals below, late on the
placement estimate, before the trims. The far groups, 3.5 to 4.3 mm of
trunk from the generator, set every aim: clk_div4's at 4.686 ns, 0.47 ns
below its latest other group (5.075 ns), and clk_core's at 4.286 ns, already
over the 4.20 ns that the insertion limit allows before routing adds 0.2 to
0.4 ns. In that stage's session, which holds both corners, every clk_div4
group read 0.71 ns later than in a session of the slow corner alone, while
clk_div2's groups agreed within 0.03 ns, so clk_div4's aim there was set
0.71 ns too late. The ECO stage, timed at ss alone, set the aims again.

.. list-table:: R54 groups before the trims (ns, late, placement estimate)
   :header-rows: 1
   :widths: 34 33 33

   * - Groups
     - Earliest to latest
     - Aim
   * - clk_core, 17 taps and 3 gates
     - 1.927 to 4.012
     - 4.286
   * - clk_div2 crossing, 29 taps
     - 3.139 to 4.457
     - 4.569
   * - clk_div2 other, 42 region taps
     - 3.436 to 5.039
     - 
   * - clk_div4 crossing, 8 taps
     - 3.757 to 4.686
     - 4.686
   * - clk_div4 other, 25 taps
     - 3.772 to 5.075
     - 

3. What limits the figure
=========================

The far sinks of a divided clock bind everything through the skew limit
within the domain: its crossing registers may come at most 0.58 ns (late)
before them, and clk_core at most 0.58 ns before those. With 4.3 mm to the
farthest sinks, the budget needs them at 4.2 ns late on the estimate, and
the trials reached 4.9 to 5.1 ns. Against the budget of section 3.3.2, the
time goes to the root (the div2 mux at 1.70 to 1.76 ns instead of 1.35 ns,
with up to 71 trunks behind four root buffers), to the builder's trees below
region taps (1.1 to 1.4 ns for 600 to 1,070 sinks, against 0.7 ns for a tap
and leaf) and, for clk_core, to the trees below the lane gates (3.5 to
4.0 ns late before trimming). Swapping the FIFO with two slot-buffer macros
moved the far sinks from clk_div2 to clk_div4 without shortening them.

4. Not tried or not checked
===========================

No trial layout met the clock targets, so none was taken to the clock and
crossing reports at ff, to shift timing or to sign-off, and the released
distribution stays (R51). Not tried here: trunks shared between groups in a
tree rather than one from the root to each group, region taps small enough
for leaf buffers alone across clk_div2, clock gates with region taps below
them, and a clk_div2 register stage nearer the generator for the far
capture registers, which would change the RTL. A second trial, with trunks
for the crossing registers beside the builder's own trees, is in the record
R55 to R57 Trunks beside the builder's trees.
