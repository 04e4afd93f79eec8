.. ============================================================================
.. r17_slot_timing.rst  Slot timing mend and its layouts
.. ============================================================================

===========================================
R58 to R60 Slot timing mend and its layouts
===========================================

Two inputs of the testbench broke slots under legal use. A commit that
moved an enabled user's OFFSET during a slot gave that slot a deadline on the
new grid, because the ingress decoded slot starts and deadlines from the live
active offset. The lane then started the slot on old taps at the early
deadline, or lost it when a start on the new grid overwrote its context. A
realign of the frame count left the cut slot's context enabled, and the new
count's deadline started it on old taps, reading buffer words before they
were written. The RTL was changed after the freeze for both (Ourense-CEQ
Block Specification, section 9.1), and the LLR clip of release 1.1 moved into
the RTL at the same time. The layout is new, from synthesis on.

1. Function
===========

Each user's slot starts and deadline now follow a block in use, which takes
a new offset only at a boundary of its own grid, and a realign cuts every
slot in flight in the ingress, estimator, solver, slot buffer, lane and
tracker. The testbench runs below were read on the RTL before the mend
(commit ce6fabb) and after it.

.. list-table:: Testbench runs before and after the mend
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - Before the mend
     - After the mend
   * - offset_move
     - user 0's slot 2 never delivered, slot 5 started near chip 704 on old taps
     - slots 0, 1, 2 and 5 exact, no other slot
   * - realign
     - the cut slot delivered (user 0 word 3841 differs)
     - no word of the cut slot, no MISS, new count exact
   * - realign_running
     - user 1 word 5761 differs
     - 1,920 words of the cut slot, the next exact
   * - realign_solve
     - user 0 word 3841 differs, port_b_clear_of_write fails
     - pass
   * - deadlines
     - user 2 word 1921 differs
     - pass, with no miss (its OFFSET commits no longer move deadlines)

The unit testbenches found one fault in the first form of the mend (commit
94fb27d). A cut read run still made one macro read in the access where the
realign word writes address 0, and the front end's realign_hit case placed a
read there, so port_b_clear_of_write fired. Commit 0182d19 silences the cut
runs from the realign toggle's own cycle, and all 17 front end cases pass.
Under the new rule no deadline miss is reachable at LANES = 3 with legal
input, so STAT0.MISS and a lane start on held taps are checked only in the
solver's and the lane's unit testbenches (tb/README.rst, section 6).

2. Layouts
==========

R58 is make gds of commit 94fb27d. R59 is make gds of commit 0182d19 with the
ECO stage of commit 1855d51. R60 took the crossing gap step before the
repairs, and R61 (commit 54de630) after them. All were built at eight threads
in build/flow, and their figures are on sign-off's extraction. The flow check
timed R58 at ff for the first time.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R58
     - R59
     - R60
     - R61
   * - Setup, func, ss
     - +0.408 ns
     - +0.440 ns
     - -0.361 ns
     - +0.508 ns
   * - Hold, shift, ff
     - -0.026 ns (apb_prdata[31] out)
     - +0.077 ns
     - not read
     - +0.077 ns
   * - Pins over their slew limit
     - 1 (scan net into a_capture[60], 1.89 ns)
     - 0
     - 1
     - 0
   * - clk_core insertion, ss
     - not read
     - 4.230 ns
     - not read
     - 4.553 ns
   * - clk_div2 insertion, ss
     - not read
     - 4.838 ns
     - not read
     - 4.838 ns
   * - Worst crossing pair, ss
     - not read
     - 0.770 ns
     - not read
     - 0.454 ns
   * - Crossing report skew violations
     - not read
     - 1,055
     - not read
     - 0
   * - pclk skew, ss
     - not read
     - 0.066 ns
     - not read
     - 0.066 ns

The ECO stage gained three steps. Each APB output's port buffer gets a
delay cell, because in shift the pclk tree reaches the APB output registers
before the reference pin of the port budgets. The electrical round repeats
up to three times, because a buffer that a round adds can itself route round
the macro channels. On R59 the clk_div2 tree came out 0.19 ns later than the
clock tree stage's estimate, and the crossing pairs reached 0.770 ns. After
the repairs the stage now measures the gap between the latest clk_div2
register and the earliest clk_core register on sign-off's extraction, which
bounds every clk_div2 crossing pair, and swaps the one delay cell of
clk_core's root chain that closes it to 0.55 ns with the least delay. R61's
ECO report reads:

.. code-block:: text

   eco: crossing gap 0.790 ns from the latest clk_div2 to the earliest clk_core register
   eco: core     clock_align_1 from clkdlybuf4s25_1 to clkdlybuf4s50_1, crossing gap 0.467 ns
   eco: after    setup 0.508 ns, TNS 0.00 ns, hold 0.507 ns

This moves every clk_core register 0.32 ns later, so clk_core's insertion
miss grows by as much, in return for the crossing limit. In R60 the same
swap came before the repairs, which then took another course, and one net
gained a buffer in every one of five electrical rounds while setup fell to
-0.36 ns. clk_div2's insertion of 4.838 ns stays 38 ps over its limit, and
no step here moves it. Sign-off run S20 judged R61 (release notes, section
2).
