.. ============================================================================
.. specification.rst  Block specification of the uplink chip equalizer
.. ============================================================================

===============================
Ourense-CEQ Block Specification
===============================

1. Design
=========

Ourense-CEQ is the uplink equalization path of a small-cell NodeB baseband
ASIC, one instance per chip, in sky130hd. The digital front end (DFE) delivers
two receive antennas at two samples per chip, 8-bit I and Q, as one 32-bit word
per sample time. One slot of samples is held in a circular slot buffer of ten
512x32 SRAMs. A shared channel estimator correlates each user's DPCCH pilot
field, and a shared tap solver forms that user's MMSE taps once per slot by a
direct banded solve. Each user lane equalizes its user's slot with a 32-tap
fractionally spaced complex FIR on each antenna, descrambles it and despreads
two SF2 codes, two SF4 codes and the DPCCH. A tracker follows the noise power
and two amplitude references per user across slots, a soft demapper turns each
16QAM symbol into four 6-bit LLRs, and a soft-bit FIFO in two SRAMs hands them
to the decoder. An APB register bank holds the per-user settings.

The block is hardened as one flat level, ``ourense_ceq``, with 12 SRAM macros.
The top-level parameter ``LANES`` (2 to 4) sets the number of users and lanes.
User u is always served by lane u.

2. Rates and schedules
======================

A slot is 2560 chips, a radio frame 15 slots. The rates below fix every
schedule in the design.

.. list-table:: Rates
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Sample words
     - 7.68 MHz, one every 15 clk_core cycles, 5120 a slot
   * - Lane rate
     - one chip per 16 clk_core cycles (7.2 Mchip/s, 1.875 times 3.84 Mcps)
   * - FIR work
     - 64 complex taps a chip, 4 complex multiply-accumulates a cycle
   * - Lane busy time
     - 40,960 clk_core cycles a slot, 53.3% of the slot
   * - Symbols
     - 1280 SF2 and 640 SF4 complex symbols a user a slot
   * - Soft-bit words
     - 1920 a user a slot, 11.5 Mword/s on average for four users

A lane starts a slot no earlier than 1,211 chips after the slot's first sample
is written, because its read pointer gains 0.47 chips on the write pointer per
chip and must stay behind the last write (5,137 samples) at chip 2,559. It
must start no later than 2,554 chips after it, because sample -12 of the slot
is overwritten when sample 5,108 is written. The tap deadline is set at chip
2,496 (slot sample 4,992). A solve that has not begun its tap transfer by then
is dropped and the lane runs on its previous taps. A transfer already begun
lasts at most 520 clk_div2 cycles (35 chips) and completes, so the lane starts
by chip 2,531, 23 chips before the limit. The estimator finishes a slot with 8
pilot symbols at chip 2,048 plus its read lag of 8 chips, so the solves of four
coincident users must finish within 440 chips (6,600 clk_div2 cycles). A solve
takes 1,455 cycles, and 1,459 from the estimator's done event (section 4), so
four take 5,836 cycles and leave 764 cycles of margin.

3. Clocks and resets
====================

3.1 Clocks
----------

The clocks are listed below with their constraint names, which the
specification's limits use.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 35 12 38

   * - Clock
     - Source
     - Period (ns)
     - Drives
   * - clk_core
     - port clk_core, chip PLL
     - 8.680
     - ingress, lanes, divider, phase count
   * - clk_div2
     - divider, rising edges on clk_core's
     - 17.360
     - slot buffer, channel estimator, tap solver
   * - clk_div4
     - divider, rising edges on clk_core's
     - 34.720
     - north port, tracker, demapper, soft-bit FIFO, active settings
   * - clk_div4_out
     - generated on port clk_div4_out
     - 34.720
     - exported to the decoder
   * - pclk
     - port pclk, asynchronous
     - 25.000
     - APB register bank
   * - scan_clk
     - port scan_clk
     - 40.000
     - every register in scan shift

The divider in ``ceq_clkgen`` is two registers on clk_core. The clk_div2
register toggles on every clk_core edge, and the clk_div4 register toggles
only on edges where the clk_div2 register is low, so both divided clocks rise
together on every fourth clk_core edge and both have a 50% duty cycle. The
macros return read data after the falling edge of their clock, which is why
the slot buffer runs on clk_div2 and not on clk_core. The generated clocks are
defined on the outputs of the test clock multiplexers at the tree roots, with
edges that match the divider.

A 3-bit phase count (``phase``) in the clk_core domain tells the logic which
clk_core edge coincides with a divided-clock edge. A clk_div4 rising edge
starts the clk_core cycles in which phase is 0 or 4, and a clk_div2 rising edge
starts those in which phase is even. Every transfer among clk_core, clk_div2
and clk_div4 is synchronous and timed by STA. A register that a slower domain
reads changes only on edges of that slower clock, and a clk_core register that
acts once per slower cycle samples in the cycle that starts at the slower
edge.

3.2 Resets
----------

rst_n resets the three synchronous domains and presetn the APB domain. Both
are asserted asynchronously and released through a synchronizer in each
domain.

.. list-table:: Synchronized resets
   :header-rows: 1
   :widths: 22 14 14 50

   * - Reset
     - Domain
     - Source
     - Use
   * - rst_core_n
     - clk_core
     - rst_n
     - ingress and lanes
   * - rst_div2_n
     - clk_div2
     - rst_n
     - slot buffer, estimator, solver
   * - rst_div4_n
     - clk_div4
     - rst_n
     - north port, tracker, demapper, FIFO, active settings
   * - rst_pclk_n
     - pclk
     - presetn
     - APB register bank
   * - core_rst_pclk_n
     - pclk
     - rst_n
     - pclk ends of both handshakes
   * - prst_div4_n
     - clk_div4
     - presetn
     - clk_div4 ends of both handshakes, as a synchronous clear

The divider and the phase count are cleared synchronously by rst_n sampled
through a two-register synchronizer without an asynchronous clear, so their
outputs change only on clk_core edges and no phase of a divided clock is
shorter than one clk_core period. After rst_n falls both divided clocks and
clk_div4_out run on for two clk_core rising edges, and they are held low from
the third until rst_n rises. After rst_n is released they restart with a
full period, and the clk_div2 and clk_div4 domains leave reset after the
clk_core domain. While scan_mode is high every synchronized reset is taken
straight from its raw input, which the tester holds inactive in shift.

A reset of one side alone leaves the other side running. rst_n alone stops
the equalization path, empties the FIFO, clears the active settings (every user
disabled) and the staging image, and resets both ends of both handshakes. The
APB port keeps answering, and a commit is refused until the register bank has
seen the clk_div4 end ready again. presetn alone resets the APB port and both
handshake ends, while samples, lanes and the FIFO keep running on the last
active settings. The outcomes at the ports are given in the Ourense-CEQ
Interface Manual, section 3.

3.3 Clock distribution
----------------------

The released trees are built by the tree builder and reshaped by the clock
tree script (section 8). clk_core is held within 0.6 ns of clk_div2 at the
crossing registers, so its insertion follows the depth of the builder's
clk_div2 tree, which moves with the placement. On release 1.0.1's layout
the trees met every clock target but clk_core insertion at ss, 4.196 ns
against 4.0 ns, and on release 1.3's layout R61 clk_core reached 4.553 ns
and clk_div2 4.838 ns. On release 1.4's layout R64 the clk_div2 tree's first
inverter stands beside its mux and the tree is 2.691 ns deep, and every
clock target is met: clk_core 3.768 ns, clk_div2 4.199 ns, clk_div4
3.961 ns, crossing pairs 0.526 ns apart at most. A designed
distribution with trunks was planned, reviewed and tried as a variant of the
flow (``make route CLOCK_TRUNKS=1``), and a second one with trunks for the
crossing registers beside the builder's trees (``make route
CLOCK_TRUNKS=2``). Neither met the targets, and the released distribution
stays. This section gives the plan, its budget and what the trials found.

3.3.1 Plan
""""""""""

The clk_core pin lies on the keep-out's west face, and the root muxes, the
divider and the divided clocks' muxes stand beside it. clk_div2 leaves its
mux 1.35 ns after the clk_core edge reaches the pin (root mux 0.29 ns,
divider 0.67 ns, mux 0.35 to 0.50 ns at ss), so a divided-clock register
reached as fast as a clk_core register arrives 1.05 ns later. Only registers
on a path between two of the synchronous clocks are held to the other
clocks' arrival, and the distribution is laid out around them.

The trees of the trial are listed below.

.. list-table:: Trial clock distribution
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Sinks
     - Distribution
   * - clk_core
     - three lane clock gates, with 3,573 registers each below them, and
       733 ungated registers (ingress, clock generator, lane control)
     - a trunk from the root to each gate, which stands at the median of
       its gated registers, and below it the tree builder's tree. A trunk
       to each group of at most 100 ungated registers within 300 um, with
       leaf buffers of up to 32 registers within 250 um below its tap
   * - clk_div2
     - 706 registers on crossing paths (solver and estimator outputs,
       slot-buffer capture and write registers), the other 8,520 registers
       and the 20 SRAM clock pins
     - a trunk, tap and leaf buffers for each group of crossing registers,
       as for clk_core. A trunk to a region tap for each group of at most
       600 others within 600 um, with the builder's tree below it
   * - clk_div4
     - 358 registers on crossing paths and 887 others
     - trunks, taps and leaf buffers for both, in separate groups
   * - pclk
     - 215 registers
     - the tree builder's tree

A trunk starts with a clkbuf_16 beside the root and continues with an even
number of clkinv_16 repeaters, at most 0.6 mm apart, along the shortest free
way of met3 and met4 channels round the SRAMs and the keep-out, and ends in a
clkbuf_16 tap. The count is even so that a trunk does not invert, because the
flow's clock inverter repair replaces an inverter that drives registers.
Groups are split at the median of the longer side until they fit, never
across an SRAM for taps with leaf buffers. With more than eight trunks on a
root, the four farthest start on the root net and the others on four
clkbuf_16 root buffers beside it. Trunk nets are routed at twice the minimum
spacing. The trial also swaps the soft-bit FIFO with slot-buffer macros 7
and 8, so that the slot buffer's capture registers, which cross into the
lanes, stand at most 3.0 mm from the generator.

Each group is trimmed with delay cells at its tap to its clock's aim, first
on the placement estimate and then on sign-off's extraction in the ECO stage.
A divided clock's crossing groups go to their latest, and no earlier than
0.47 ns before the clock's latest other group. clk_core's groups go to their
latest, and no earlier than 0.40 ns before either divided clock's aim.

3.3.2 Budget
""""""""""""

The budget below is in late arrivals at ss with the constraints' 5% derate,
which are 5% above the clock report's figures (mean of early and late
arrival). Each limit keeps 50 ps of margin.

.. list-table:: Arrival budget, late arrivals at ss
   :header-rows: 1
   :widths: 44 16 40

   * - Item
     - Budget (ns)
     - Source
   * - clk_core registers
     - 3.80 to 4.15
     - insertion limit 4.0 ns (4.20 late) less the margin
   * - clk_div2 and clk_div4 crossing registers
     - 4.17 to 4.38
     - within 0.58 ns late (0.55 ns) of every clk_core register
   * - other divided-clock registers
     - up to 4.75
     - within 0.58 ns late of the earliest crossing register
   * - farthest divided-clock sink, 4.3 mm of trunk
     - 4.2
     - generator 1.35, first trunk cell 0.45, trunk 1.7 at 0.40 ns/mm,
       tap and leaf 0.7, on the placement estimate

The farthest-sink row sets the floorplan's divided-clock reach. At the
estimate's 0.40 ns/mm the budget allows 4.3 mm of trunk, the floorplan
check's planned reach. With the 0.09 ns/mm that routing added (section
3.3.3), the same budget allows about 3.5 mm, which the released floorplan
does not meet (the farthest divided-clock sink lies 4.30 mm from the pin).
The check keeps 4.3 mm, and its pending row stands.

3.3.3 Findings
""""""""""""""

A clkbuf_16 trunk with 0.9 mm stages measured 0.59 ns a stage on the
placement estimate and 0.69 ns routed on sign-off's extraction, 0.77 ns/mm,
against the 0.45 to 0.5 ns/mm expected. clkinv_16 repeaters took 0.19 ns a
0.58 mm stage on the estimate, 0.33 ns/mm. Routing added 0.09 ns to a trunk
group's arrival for each millimetre of trunk, with 0.08 ns of scatter about
that line and up to 0.25 ns (record R52), so the trims are repeated on the
extraction.

The far divided-clock sinks set every aim. A divided clock's far groups, 3.5
to 4.3 mm of trunk from the generator, reached 4.9 to 5.1 ns late on the
placement estimate, against 4.2 ns in the budget. Their crossing registers
must then stand at 4.4 ns or later and clk_core at 4.0 ns late or later,
before routing adds 0.2 to 0.4 ns. The time above the budget lies in the
root (the mux at 1.7 ns rather than 1.35 ns with up to 71 trunks behind four
root buffers), in the builder's trees below region taps (1.1 to 1.4 ns for
600 to 1,070 sinks) and in the lane gates' trees (clk_core's latest groups,
3.5 to 4.0 ns late before trimming). The FIFO swap moved the far sinks from
clk_div2 to clk_div4, whose far FIFO registers then bound clk_div4's crossing
registers through the skew limit within the domain. Routed and trimmed on
sign-off's extraction, R54 reached clk_core at 4.619 ns at most and clk_div2
at 5.480 ns, against R51's 4.196 and 4.586 ns. The trials, their figures and
what was not tried are in the record R52 to R54 Clock trunks.

3.3.4 Second trial


The second trial keeps the tree builder's trees for every sink that no
crossing limit binds, clk_div4 among them, and builds trunks for clk_core and
for clk_div2's crossing registers only. Those trunks hang on a root buffer
beside the clk_div2 mux, connected once the builder has built the mux's
tree, so that the builder's tree keeps R51's depth. The groups are trimmed
short of their aims on the placement estimate and to their aims on the
extraction. The arrivals of the latest clk_div2 crossing register of its
first layout, R55, are listed below against the budget of section 3.3.2,
with those of R51's latest clk_div2 register (late at ss on sign-off's
extraction, ns).

.. list-table:: Latest divided-clock arrivals against the budget
   :header-rows: 1
   :widths: 40 16 22 22

   * - Stage
     - Budget
     - R51, builder's tree
     - R55, trunk
   * - clk_core pin to clk_div2 mux output
     - 1.35
     - 1.48
     - 1.56
   * - Root buffers and first trunk cell
     - 0.45
     - 
     - 1.11
   * - Tree or trunk
     - 1.70 (4.3 mm)
     - 2.91 (2.3 mm away)
     - 1.10 (2.2 mm)
   * - Tap, leaf and register wire
     - 0.70
     - 0.42
     - 0.83
   * - Arrival
     - 4.20
     - 4.82
     - 4.60

R55 reached clk_core at 4.172 ns at most in the clock report's terms, 24 ps
nearer the target than R51, with a crossing pair of 0.576 ns. Two root
buffer stages at about 0.3 ns each, the slot buffer's far capture registers
(3.4 to 3.7 mm of trunk, 4.55 ns late routed) and the spread of the
builder's own trees from one placement to the next (clk_div2 4.82 to
5.29 ns late routed) each cost 0.1 to 0.4 ns against the 0.6 ns limits. The
trials are in the record R55 to R57 Trunks beside the builder's trees.

4. Units
========

The units are listed below with their clocks and their sizes from the first
synthesis (section 9).

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ceq_clkgen
     - clk_core
     - divider, test clock multiplexers, reset synchronizers, phase count
   * - ceq_ingress
     - clk_core
     - DFE capture, frame lock, sample counter, slot timing, slot contexts
   * - ceq_slot_buffer
     - clk_div2
     - ten SRAMs, port A writes and estimator reads, port B lane reads
   * - ceq_chan_est
     - clk_div2
     - per-user DPCCH pilot correlation, 8 half-chip taps per antenna
   * - ceq_tap_solver
     - clk_div2
     - MMSE taps per user per slot by a banded LDL solve
   * - ceq_lane (LANES)
     - clk_core
     - window, tap bank, FIR, descrambler, despreader, clock gate
   * - ceq_tracker
     - clk_div4
     - noise power and two amplitude references per user
   * - ceq_demapper
     - clk_div4
     - symbol arbiter and 16QAM max-log demapper
   * - ceq_softbit_fifo
     - clk_div4
     - 1,026-word FIFO, 1,024 words in two SRAMs and two in its output stage, east valid/ready port
   * - ceq_ctrl_port
     - clk_div4
     - north gain-factor and slot-format words
   * - ceq_apb_regs
     - pclk, clk_div4
     - register bank, settings and status handshakes

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
the wrappers ``ceq_sram_512x32``, ``ceq_clock_gate``, ``ceq_clock_mux`` and
``ceq_sync``.

4.1 Slot context
----------------

A user's settings travel with its slot. At user u's slot start, the clk_core
edge after the one that takes the slot's first sample word, the ingress takes
a slot context from the active APB image and the latest north word accepted
for that user. The estimator, the solver, the
lane, the tracker and the demapper each use the context of the slot they work
on, so an APB commit or a north word takes effect whole from the first slot of
that user that starts after it, and no slot mixes old and new settings. A
new OFFSET takes effect at the user's next slot start on the old offset, so
the slot in progress keeps its grid and its deadline (front end, section
2.3).

.. list-table:: Slot context fields
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Meaning
   * - enable
     - 1
     - the user is enabled for this slot
   * - slot
     - 4
     - slot number in the user's frame, 0 to 14
   * - block
     - 4
     - first macro of the slot, frame offset mod 10
   * - format
     - 3
     - DPCCH slot format, pilot symbols 6, 8, 5, 7, 6 for formats 0 to 4 and 8 above
   * - beta_c
     - 4
     - DPCCH gain, linear, 0 read as 1
   * - beta_ed_sf2, beta_ed_sf4
     - 5, 5
     - gains of the SF2 and SF4 pairs, linear
   * - noise_shift, amp_shift, llr_shift
     - 3, 3, 3
     - tracker and demapper shifts from the APB settings
   * - x_state, y_state
     - 25, 25
     - long-code registers at chip 0 of the slot

The frame offset is set in units of 256 chips (0 to 149). User u's frame starts
at frame sample 512 times its offset, so every slot of every user starts on a
macro boundary of the slot buffer.

4.2 Long scrambling code
------------------------

Each user has the uplink long scrambling code of its 24-bit code number (3GPP
TS 25.213, section 4.3.2.2). The x register starts with the code number, least
significant bit first, and a one in bit 24. The y register starts with all
ones. The complex chip is c1(i)(1 + j(-1)^i c2(2 floor(i/2))), counted from the
user's frame start. At a slot start the ingress forms the x register of the
slot by applying the constant one-slot jump matrix once per slot number, and
takes the y register from a table of 15 constants. Both constants are
generated by model/ceq/gen_constants.py into rtl/ceq_scramble_pkg.sv.

4.3 Fixed-point formats
-----------------------

Every value is a two's complement integer, every right shift is arithmetic
(rounding toward minus infinity) and sat_N clamps to N signed bits. The
formats at the unit boundaries are listed below.

.. list-table:: Formats at unit boundaries
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Definition
   * - sample r_a[n]
     - 8-bit I and Q of antenna a, sample n of the slot
   * - estimate acc[a][t]
     - sum over the pilot chips c of r_a[2c + t] times conj(j S(c)), 21-bit, t = 0 to 7
   * - tap w[a][k]
     - 10-bit I and Q, k = 0 to 31, address 32a + k, data {im, re}
   * - chip y[c]
     - sat16(sum of w[a][k] r_a[2c - 12 + k] >>> 6)
   * - descrambled d[c]
     - y[c] conj(S(c)), 18-bit
   * - SF2 symbol s2[m]
     - sat16((d[2m] - d[2m+1]) >>> 1)
   * - SF4 symbol s4[m]
     - sat16((d[4m] + d[4m+1] - d[4m+2] - d[4m+3]) >>> 2)
   * - DPCCH symbol z[i]
     - sat16(sum of d[c] over the symbol's 256 chips >>> 8)
   * - noise_var
     - 24-bit, tracked pilot residual power in z units squared
   * - soft-bit word
     - {user[1:0], last, llr3, llr2, llr1, llr0}, 6-bit LLRs in -31 to +31,
       positive for bit 0

4.4 Unit specifications
-----------------------

Each unit's own specification follows.

.. include:: units/front.rst

.. include:: units/tap_solver.rst

.. include:: units/lane.rst

.. include:: units/back.rst

.. include:: units/control.rst

5. Memories
===========

Both SRAM groups use the kit's sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 by
416.5 um), which has a typical Liberty view only. Timing through the macros is
derated by 10% for that reason, and figures that rest on that view are
estimates.

.. list-table:: SRAM groups
   :header-rows: 1
   :widths: 16 8 12 32 32

   * - Group
     - Count
     - Clock
     - Port A (read-write)
     - Port B (read)
   * - Slot buffer
     - 10
     - clk_div2
     - one sample write per 7.5 cycles, estimator read in the next cycle
     - lane reads, four-way rotation, one word a cycle
   * - Soft-bit FIFO
     - 2
     - clk_div4
     - demapper writes
     - decoder-side reads

Frame sample n sits at address (n mod 5120) mod 512 of macro (n mod 5120) div
512. Lane k reads port B in the clk_div2 cycles that start at phase 2k, one word
every four cycles, which is exactly two samples per 16 clk_core cycles. A lane
never reads the word being written in the same cycle, and the RTL asserts it.
Each macro's read data is captured by 32 registers of its own on the next
clk_div2 rising edge, which leaves the macro the second half of the cycle after
its falling-edge access. The captured words pass a one-hot multiplexer to the
lanes, with a full clk_core period from the clk_div2 launch to the lane's
register.

6. Crossings
============

The crossings are listed below. Only the two APB handshakes and the resets are
asynchronous.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 26 48

   * - From
     - To
     - Scheme
   * - pclk staging image
     - clk_div4 active image
     - one held image, one four-phase request and acknowledge
   * - clk_div4 status
     - pclk
     - one held status snapshot, one four-phase request and acknowledge
   * - rst_n, presetn
     - each domain
     - reset synchronizers
   * - clk_core, clk_div2, clk_div4
     - each other
     - synchronous, timed by STA, qualified by the phase count

APB writes go to the staging image. A write to COMMIT starts the handshake,
and the image is held until the acknowledge. Every write to COMMIT or to a
staging register meanwhile returns pslverr and changes nothing. The clk_div4
side loads the whole image in one cycle. No setting crosses bit by bit, and no
signal is synchronized outside these two handshakes and the resets.

7. Modes and test
=================

The two modes are ``func`` and ``shift``. In shift, scan_mode and scan_en are
high, every tree root selects scan_clk, and every clock gate is open through
its test enable. Scan is full, on eight balanced chains of scan flops stitched
by location after global placement. A chain that passes from one clock tree to
another gets a lockup latch, and no chain ends on a synchronizer's first stage.
The SRAM chip selects are held inactive while scan_mode is high.

8. Floorplan and clocking
=========================

8.1 Implementation
------------------

The floorplan derivation, the pin plan, the power grid and the clock trees
are given below.

.. include:: units/flow.rst

9. RTL freeze
=============

The RTL is frozen at commit e892cc6, with LANES = 3. Coverage of the
testbench's runs reached 90% of lines and branches in the first whole
sign-off run (S01). After the freeze an RTL change needs a reason from a
report, a review or a failing test, and it is checked against the frozen RTL
by the equivalence checker (make freeze-equivalence). The measured areas at the freeze are listed below,
from which the outline is fixed as a limit of 3300 by 2640 um.

.. list-table:: Area at RTL freeze
   :header-rows: 1
   :widths: 40 20 40

   * - Content
     - Area (mm2)
     - Source
   * - Twelve SRAM macros
     - 3.414
     - 683.1 by 416.5 um each
   * - Standard cells after synthesis (81,452 cells)
     - 1.040
     - synthesis of the frozen RTL (R07)
   * - Standard cells after placement, with scan flops, taps and repair
     - 1.350
     - placement of run R09
   * - Cells and macros as placed
     - 4.764
     - 58.3% of the core less the keep-out (8.171 mm2)

9.1 Change after the freeze
---------------------------

Two changes were made after the freeze, both for the RTL comparison of the
sign-off command. The first has its reason from sign-off run S06. Its
RTL comparison ended undecided. Without the whole-unit exception that S06
carried, 4,624 flip-flops of the RTL and 3,336 of the netlist found no partner
by name (run R20, commit aed0311), for three causes:

* The comparison's reader took register arrays indexed by a variable as
  memories and gave their flip-flops names of its own.
* It flattened other unpacked arrays into single vectors (``pilot_re[15]``),
  where synthesis named each element (``pilot_re[0][15]``).
* Synthesis named the flip-flops behind an unpacked array port by the port's
  bit, which counts from the other end (``lane_deadline_tgl[2]`` for lane 0).

Every register array of multi-bit elements and every per-lane array port was
therefore recoded as a packed array with the same element order, widths and
indexing. Signed elements that are widened are read through $signed. Reads of
a per-lane array with a 2-bit user index, which could name a fourth lane and
read unknown, now take lane 0 there (ceq_pkg::present_lane). Behaviour for the
three lanes present is unchanged, and the recoded RTL synthesizes to the same
22,118 registers.

The recoded RTL, with both changes, is proved equal to the frozen RTL unit by
unit (``make freeze-equivalence-units``). Each of the 13 unit instances is
synthesized from the recoded RTL as its own top, with the parameters that
the top gives it, and compared with a reference of the frozen unit. The top's
own logic is compared with every unit as a box, at the units' pins. The
frozen reference is rewritten in packed order first, at the units' array
ports, at the top's connections to them and at the inner dimension of the
tap solver core's ``l_re`` and ``l_im``. All 14 comparisons end equivalent,
with every register paired. They are sequential comparisons in which the
frozen side may start in any state, its unknown values (the fourth-lane
reads) may take any value, and glitches on clocks and resets are not looked
for. The whole-design comparison (``make freeze-equivalence``) still ends
without an answer within its budget, on 39 frozen registers that synthesis
removes and that find no partner. With one operator of a frozen lane FIR
changed, the lane's comparison ends not equivalent.

The second change packs the arrays of one-bit elements and the arrays of
macro read data, which the first had left unpacked. With every flip-flop
paired by name, the comparison still found 9,521 of 22,077 registers
differing (on the floorplan netlist of run R25), those of lanes 0 and 2 and
users 0 and 2 but none of lane 1 or user 1. Its reader flattens an unpacked
array ``x [LANES]`` into one vector whose bit 0 holds the last element, while
synthesis names element 0 ``x[0]``. The comparison therefore paired lane 0's
flip-flops with lane 2's. Reading the RTL with that reader and listing every
flip-flop whose name's index differs from its bit gave 40 before the change
and none after it (``make array-order``). These arrays are listed in the
second table. Behaviour is unchanged: the unit testbenches and the ten bench
runs pass on the result, the register comparison passes on the layout
built from it (sign-off run S09), and the unit-by-unit comparison above
covers it.

.. list-table:: Arrays packed in the second change
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Arrays
   * - ceq_apb_regs
     - stage_enable
   * - ceq_chan_est
     - user_go, user_odd, user_last
   * - ceq_demapper
     - head, request
   * - ceq_ingress
     - start_hit, deadline_hit, jump_pending
   * - ceq_slot_buffer
     - start_seen, start_last, lane_ready, a_rdata, b_rdata
   * - ceq_softbit_fifo
     - read_data
   * - ceq_tap_solver
     - est_sample, deadline_sample, busy_sample, idle_sample, est_seen,
       deadline_seen, arrive, expire, eligible, protect, prev_valid
   * - ceq_tracker
     - pilot_done, ref_seen, ref_busy, noise_request, noise_seen

.. list-table:: Arrays recoded as packed arrays
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Arrays
   * - ourense_ceq
     - every per-lane signal between units (33)
   * - ceq_apb_regs
     - stage_offset, stage_noise_shift, stage_amp_shift, stage_llr_shift,
       stage_code, and its per-lane ports
   * - ceq_ingress
     - offset_block, offset_slot, start_slot, and its per-lane ports
   * - ceq_slot_buffer
     - a_capture, b_capture, read_address, reads_left, lane_address
   * - ceq_chan_est
     - accumulator, bank_sum, bank_chip, window, term_sum, term_difference
   * - ceq_tap_solver
     - prev_energy, deadline, pending, and its per-lane ports
   * - ceq_tap_solver_core
     - hn_re, hn_im, product_re, product_im, z_re, z_im, l_re, l_im, v_re,
       v_im
   * - ceq_lane_window, ceq_lane_taps, ceq_lane_fifo
     - window, bank, storage
   * - ceq_lane_fir
     - sample_re, sample_im, tap_re, tap_im, high_re, high_im, low_re, low_im
   * - ceq_tracker
     - pilots_seen, pilot_re, pilot_im, pilot_power, sum_sf2, sum_sf4,
       queue_user, and its per-lane ports
   * - ceq_demapper, ceq_ctrl_port, ceq_softbit_fifo
     - per-lane ports, owed
   * - ceq_sync
     - stage

The third change came after release 1.2, for failing cases of the
testbench, and it changes function. A commit that moved an enabled user's
OFFSET during a slot gave that slot a deadline on the new grid, and a realign
left the cut slot's context enabled, so a lane started a slot on old taps or
never. Slot starts and deadlines now follow a block in use (front end,
sections 2.3 and 2.4), a realign cuts the slots in flight (front end, section
2.1, tap solver, Realign), and the demapper's LLR clip of section 11 moved
into the RTL at the same time. The ingress, slot buffer, estimator, tap
solver, lane and tracker (and the demapper, for the clip) therefore differ
from the frozen RTL, and the comparisons of this section hold only for the
other units.

The fourth change came after release 1.3 and changes function in the
ingress only. A commit load that fell a few clk_core cycles before a user's
slot start gave that slot its start, number and block from the old OFFSET
and its enable, code and shifts from the new one, because the offset was
split by a shared divider up to five cycles behind the active settings. The
slot decode and the context latch now read one settings image (front end,
sections 2.2 to 2.4).

10. Verification
================

The reference model (model/ceq/top.py) is bit-exact and timing-free. It gives
the soft-bit words of every user and slot from the DFE samples, the APB
settings and the north words, and it reports the solver's cycles. The
testbench drives the block at its ports from cases written by the model and
compares every soft-bit word and status read. Its runs and the figures they
gave are recorded in the project's README.

11. LLR clip
============

Every LLR is clipped to -31..+31 in the demapper's RTL (section 4.4, back end
section 4), so synthesis gives the clip. Releases 1.1 and 1.2 made the same
change as a metal-only ECO on release 1.0.1's layout. Its patches, scripts
and sign-off configuration (eco/llr_clip, flow/eco_clip.tcl,
signoff/ourense_ceq_eco.toml) stay in the tree for that layout and run at
commit 66436e6 (tag v1.2). No target of later commits builds or checks them.
