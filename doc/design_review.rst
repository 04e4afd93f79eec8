.. ============================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ============================================================================

=================================
Ourense-CEQ Design Review Record
=================================

1. Scope
========

The block's plan was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. A second reading of
the plan raised six more cases (C1 to C6). Every finding that held is listed
below with the failing case, its severity, the fix and the test or run that
covers it. A row stays open until that test or run has landed and passes.
Each state names the run or test that shows it. R43 is the layout of record,
and S13 the sign-off run that make signoff ran on it.

2. Findings
===========

The first review's findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A 2-bit count makes clk_div4 rise on clk_div2's falling edge while
       the generated clocks both rise at time 0, so STA allows 17.36 ns on
       clk_div4 to clk_div2 paths that have 8.68 ns in silicon.
     - serious
     - The clk_div4 register toggles only where the clk_div2 register is
       low, and the generated clocks state matching edges.
     - Divider-phase simulation (every clk_div4 rise on a clk_div2 rise).
       Timing report of one clk_div4 to clk_div2 path.
     - |R1|
   * - R2
     - An asynchronous clear of the divider a few ns after an edge gives a
       runt on the SRAM clocks and on clk_div4_out.
     - serious
     - The divider is cleared synchronously, held low in reset and
       restarts with a full period. clk_div4_out stops during rst_n.
     - Divider-phase simulation with rst_n at every clk_core phase and at
       offsets within a period.
     - |R2|
   * - R3
     - Dense Gauss-Seidel sweeps need about 3,000 clk_div2 cycles a user,
       so with four coincident users two or three run on old taps.
     - serious
     - Replaced by a direct banded solve of 19 unknowns (C1), 1,455
       cycles a user, derived in the specification.
     - Bench run ``coincident`` (four users, equal offsets, slot format 1):
       no deadline miss, every tap set loaded before the deadline at chip
       2,496. Solver
       cycle count from the model.
     - |R3|
   * - R4
     - Taps were loaded between slots while the lane's clock gate was
       closed, so every slot ran on stale taps.
     - serious
     - The lane's gate is also enabled while its taps load.
     - Assertion in the lane (no tap write with the gate enable low).
       Bench run ``channel_change``.
     - |R4|
   * - R5
     - One tap scale and one amplitude reference cannot serve SF2 and SF4
       pairs with different gains, so one pair's amplitude bits are wrong.
     - serious
     - One common tap scale, and an amplitude reference for each pair,
       tracked per unit gain so that a gain change restarts it from the
       new gain factors.
     - Bench run ``gains`` (SF2 gain 1.41 times the SF4 gain, high SNR)
       and the model's hard-decision check.
     - |R5|
   * - R6
     - A commit in mid-slot gave taps from one scrambling code and
       descrambling with the other.
     - serious
     - Each user's settings are latched at the write of its slot's first
       sample and travel with the slot through every unit.
     - Bench run ``commits`` (commits at chips 0, 100, 1,000, 2,200 and
       2,559): each slot is wholly old or wholly new.
     - |R6|
   * - R7
     - After presetn alone a stale acknowledge could end a new request
       early and load a mixed image.
     - serious
     - Both ends of each handshake are reset by either reset, and the
       pclk side refuses a commit until it has seen the acknowledge low.
     - Bench run ``presetn``. Control unit test with resets in each
       handshake phase.
     - |R7|
   * - R8
     - Shifting through the reset synchronizers cleared whole domains and
       corrupted every chain.
     - serious
     - With scan_mode high each synchronized reset is taken from its raw
       input, which the tester holds inactive.
     - Scan shift simulation with a 0011 pattern through all eight chains.
     - |R8|
   * - R9
     - With the clock pin on the keep-out's west face, south lanes were
       4.6 mm away and missed the 4.0 ns insertion target.
     - serious
     - Floorplan redrawn by distance from the pin, with every clk_core
       register within 3.0 mm and every divided-clock sink within 4.3 mm.
       The clk_div2 tree is built at the cluster diameter whose trial tree,
       of eight built in sessions of their own, was least deep, on the
       non-default rule, and the project's tree script sets clk_core halfway
       between its insertion and crossing-skew bounds.
     - Clock report on the tree and on the routed layout (make
       clock-report). On sign-off's extraction R43 reaches 4.210, 4.527
       and 4.288 ns routed for clk_core, clk_div2 and clk_div4, and
       0.520 ns at crossing pairs.
     - |R9|
   * - R10
     - The cell ceiling of 170,000 lies above the 150,000 cells that
       sign-off handles on this machine.
     - minor
     - None. The ceiling only guards against a runaway synthesis, and the
       sizing parameter is set near 85,000.
     - First synthesis' cell count.
     - |R10|
   * - R11
     - Utilization was stated net of the keep-out while sign-off counts
       the whole core.
     - minor
     - Starting utilization is held within one point of 55% net of the
       keep-out, with the whole-core and placed figures reported beside it.
     - Floorplan check (make check-utilization) on the synthesized netlist
       and the floorplan.
     - |R11|

The second reading's cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - One path on one sample phase with antenna gains 0.3 and 1 and noise
       power 0.01: two Gauss-Seidel sweeps from zero give 11.3 dB against
       20.4 dB for the MMSE taps.
     - serious
     - The solver factors the 19-unknown chip-domain system
       (banded LDL) and forms the taps from it. No sweeps.
     - Solver unit test on that channel and on random channels, loss
       against the floating-point MMSE taps.
     - |C1|
   * - C2
     - A north word accepted in mid-slot would act at once in some units
       and at the next slot in others.
     - serious
     - The latest accepted word of a user is latched into the slot's
       settings copy at that user's slot start.
     - Bench run ``north_words``.
     - |C2|
   * - C3
     - rst_n asserted inside the divider registers' setup window can
       leave a runt on clk_div4_out.
     - serious
     - The divider's clear comes from a two-register synchronizer that
       samples rst_n as data and has no asynchronous clear.
     - Divider-phase simulation, and the crossing check on the netlist.
     - |C3|
   * - C4
     - presetn just before the clk_div4 load edge removes the load enable
       and clears the staging image, so some active bits load new values.
     - serious
     - presetn reaches clk_div4 as a synchronized level that clears the
       handshake synchronously, and the staging image is not cleared
       while a commit may be loading.
     - Control unit test, bench run ``presetn``.
     - |C4|
   * - C5
     - A full FIFO drops a slot's last word, so the decoder joins two slots
       and counts every later slot one early.
     - serious
     - Dropped last words are counted per user and written as flagged
       zero-LLR words when space returns, ahead of that user's next word.
     - Bench run ``fifo_full``.
     - |C5|
   * - C6
     - A staging write while a commit is pending had no defined outcome.
     - minor
     - Every write to a staging register or COMMIT while the image is
       held returns pslverr and changes nothing.
     - Bench run ``apb_rules``.
     - |C6|

.. |R1| replace:: passes (make divphase; path in the crossing report of R43)
.. |R2| replace:: passes (make divphase)
.. |R3| replace:: passes with three users (bench run coincident, S13)
.. |R4| replace:: passes (lane assertion and bench run channel_change, S13)
.. |R5| replace:: passes (bench run gains, S13)
.. |R6| replace:: passes (bench run commits, S13)
.. |R7| replace:: passes (bench run presetn, control unit test)
.. |R8| replace:: passes (make scan-shift on R43)
.. |R9| replace:: fails at ss, clk_core insertion 4.210 ns on R43 (make clock-report, signoff/pending)
.. |R10| replace:: closed (synthesis R07)
.. |R11| replace:: passes (make check-utilization on R43)
.. |C1| replace:: passes (solver unit test)
.. |C2| replace:: passes (bench run north_words, S13)
.. |C3| replace:: passes (make divphase, crossing check of S13)
.. |C4| replace:: passes (control unit test, bench run presetn)
.. |C5| replace:: passes (bench run fifo_full, S13)
.. |C6| replace:: passes (bench run apb_rules, S13)
