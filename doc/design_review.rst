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
     - Each user's settings are taken from one settings image at its slot
       start and travel with the slot through every unit.
     - Bench run ``commits`` (commits at chips 0, 100, 1,000, 2,200 and
       2,559) and the commit_edge runs (a load at each clk_core edge near a
       slot start): each slot is wholly old or wholly new.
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

3. Clock tree branch step
=========================

The clock tree script's branch step (commit 6d67b94, Ourense-CEQ layout
flow, section 8.1) was reviewed after release 1.0.1 had been built with it,
by a reviewer who had no part in it, from the script, the record R50 and R51
Clock branches round the SRAMs, the layouts R50 and R51 and sign-off run
S15. The step was therefore built before it was reviewed. The findings are
listed below. Each state names what covers it on R51, the layout of 1.0.1
and 1.1's base, and none of the fixes has been built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - B1
     - The rule judges a move only on the moved cell's registers and the
       clock's latest register. The five leaves left on the net that three
       leaves left drive 54 slot buffer registers, which came 0.245 to
       0.276 ns earlier on R51 and are now clk_div2's earliest (skew within
       clk_div2 0.295 to 0.311 ns).
     - serious
     - Judge each move on every register whose arrival changes, bound the
       earliest leaf group as well as the latest, and undo a move that
       widens the spread.
     - Leaf group table before and after the step, on R50's placement and
       on a case built to make the remaining loads early.
     - |B1|
   * - B2
     - The 0.1 ns allowance exceeds R51's 81 ps crossing margin, the 10 ps
       bound applies per move and to the latest register only, and hold,
       the fast corner and shift are not checked. No figure of the rule is
       derived.
     - serious
     - Derive the bounds from the crossing and hold budgets, make them
       cumulative per clock, and check hold at ff in both modes for the
       registers a move touches.
     - The same table with crossing pair skew, on other placements.
     - |B2|
   * - B3
     - The placement estimate differs from sign-off's extraction by -0.066
       to +0.152 ns per clk_div2 leaf group on R51, more than the rule's
       bounds. The latest clk_div2 subtree (1,485 registers, +0.117 ns on
       average) is not flagged, and two flagged subtrees show no lateness.
     - serious
     - Judge candidates on a global route of the clock nets rather than on
       the placement estimate and the cells' places.
     - Routed less estimated arrival per leaf group on R50, R51 and another
       placement.
     - |B3|
   * - B4
     - The walk stops at clock gates and at cells it does not recognise by
       name (clkinvlp, bufbuf_8), so it sees 289 of 11,450 clk_core
       registers, leaves pclk out, and skips without a line cells that
       feed only SRAM clock pins or latches (two leaves round SB5 on R51).
     - moderate
     - Recognise buffers and inverters by their function, walk through
       gates, count SRAM clock pins and latches, and print every flagged
       cell with the reason it was kept.
     - A query of every clock net before and after the step that fails on
       a flagged net neither moved nor reported.
     - |B4|
   * - B5
     - Only the same macro blocking both L-shaped runs counts, so branches
       blocked by two macros are missed (840 um on clk_div4 on R51), and
       halos and the keep-out's blockage are ignored.
     - moderate
     - Take the blockages on the clock layers, or the detour of a global
       route.
     - As for B3.
     - |B5|
   * - B6
     - 400 um is shorter than a macro's width, so most branch cells found
       no candidate, root nets such as the clk_core mux's net are allowed
       as candidates, and no other placement was tried.
     - moderate
     - Leave out root nets and early pins, rebuffer high branches in the
       channels, and log why candidates are refused.
     - Layouts on two or three other placements through the clock and
       crossing reports.
     - |B6|
   * - B7
     - The step changes both modes' trees alike and checks neither hold
       nor shift.
     - moderate
     - As for B2.
     - Hold of both modes at ff in sign-off, the scan shift test.
     - |B7|
   * - B8
     - The record and the flow document misstated the rule (a 10 ps bound
       on every register, each tree cell) and left out its side effects.
     - moderate
     - Documents corrected.
     - None needed.
     - |B8|
   * - B9
     - clk_div4_out is balanced on the estimate (0.105 ns after the
       registers there, 0.009 to 0.086 ns before them after routing).
     - minor
     - Balance it on routed or global route figures.
     - Clock report.
     - |B9|
   * - B10
     - Candidates are ranked on the rising arrival of nets of either
       polarity, the aim is taken after earlier moves, every trial times
       the whole design, and no other thread count was tried.
     - minor
     - Tidy these and log every refused move.
     - None.
     - |B10|

.. |R1| replace:: passes (make divphase; path in the crossing report of R43)
.. |R2| replace:: passes (make divphase)
.. |R3| replace:: passes with three users (bench run coincident, S13)
.. |R4| replace:: passes (lane assertion and bench run channel_change, S13)
.. |R5| replace:: passes (bench run gains, S13)
.. |R6| replace:: passes (bench run commits, S13; commit_edge runs, make bench on e640ab2)
.. |R7| replace:: passes (bench run presetn, control unit test)
.. |R8| replace:: passes (make scan-shift on R43)
.. |R9| replace:: fails at ss, clk_core insertion 4.196 ns on R51 (make clock-report of S15, signoff/pending), 4.210 ns on R43
.. |R10| replace:: closed (synthesis R07)
.. |R11| replace:: passes (make check-utilization on R43)
.. |C1| replace:: passes (solver unit test)
.. |C2| replace:: passes (bench run north_words, S13)
.. |C3| replace:: passes (make divphase, crossing check of S13)
.. |C4| replace:: passes (control unit test, bench run presetn)
.. |C5| replace:: passes (bench run fifo_full, S13)
.. |C6| replace:: passes (bench run apb_rules, S13)
.. |B1| replace:: open, as the released flow still runs the step (section 4); on R51 every clock target but clk_core insertion is met (S15's clock and crossing reports)
.. |B2| replace:: open, as the released flow still runs the step (section 4); R51's hold is +0.096 ns (func, ff) and +0.037 ns (shift, ff) in S15
.. |B3| replace:: open; the released flow still runs the step, because neither trial distribution was adopted (section 4)
.. |B4| replace:: open; the released flow still runs the step, because neither trial distribution was adopted (section 4)
.. |B5| replace:: open; the released flow still runs the step, because neither trial distribution was adopted (section 4)
.. |B6| replace:: open; the released flow still runs the step, because neither trial distribution was adopted (section 4)
.. |B7| replace:: passes on R51 (S15 hold in both modes, make scan-shift); open elsewhere
.. |B8| replace:: fixed in the documents (record R50 and R51, layout flow section 8.1)
.. |B9| replace:: passes on R51, +0.009 to +0.086 ns (S15's clock report)
.. |B10| replace:: open; the released flow still runs the step, because neither trial distribution was adopted (section 4)

4. Clock distribution plan
==========================

The plan of a designed clock distribution (Ourense-CEQ Block Specification,
section 3.3) was reviewed from the requirements and the plan alone, by a
reviewer who had no part in it, before a layout was built with it. The
reviewer worked delays stage by stage from the kit's ss, tt and ff Liberty and
took the wire load from the plan's own measured clkbuf_16 trunk. The plan was
then changed as the states say and tried in layouts R52 to R54, which missed
the targets, so the released distribution stays. The branch step's findings
B1 to B10 (section 3) therefore stay as they were, since the released flow
still runs the step. Channel capacity for the trunks, the builder's treatment
of placed trunk nets and the ff wire corner were not reviewed. The second
trial (specification, section 3.3.4, layouts R55 to R57) changed the plan's
structure and was built without a review of its own. It missed the targets
as well and is not adopted, so it was not reviewed afterwards either. Its
layouts bear out C2 (the far capture groups again set clk_div2's aim) and
C5 (the lane gates' groups came 3.25 to 3.96 ns late on the estimate).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - Groups are trimmed equal on the placement estimate, but a trunk's
       routed excess grows with its length. At the routed wire load SB7's
       capture trunk (3.55 mm) gains 0.46 ns, the ingress trunk (2.8 mm)
       0.38 ns, lane 0's gate trunk (0.8 mm) 0.13 ns and a trunk of 0.2 to
       0.4 mm 0.03 to 0.07 ns. SB7's group and lane 0's earliest register,
       4.00 and 3.65 ns in the budget, then stand 0.68 ns apart. Raising
       clk_core by the 0.08 ns this needs puts the ingress group, by then
       0.25 ns later than lane 0, at 4.23 ns, over the 4.0 ns insertion
       limit.
     - serious
     - Measure the routed excess per mm of clkinv_16 trunk first. Set each
       group's aim early by its trunk length times that excess, and trim
       the taps again on sign-off's extraction after routing, because a
       trim can only add delay.
     - Table of every trunk group, estimated against sign-off's
       extraction, on R52 and on a second placement. Clock and crossing
       reports on the routed layout.
     - Fixed in the trial: the ECO stage trims the groups again on sign-off's
       extraction (R53, R54). Not needed by the released flow
   * - C2
     - The farthest group's figure uses the estimate's 0.45 ns/mm in a
       budget stated on sign-off's extraction. Stage by stage at ss the
       3.5 mm group takes 1.42 ns to leave the mux (eight clkbuf_16 load
       the mux, because the farthest trunks hang on the root net with no
       root buffer, and release 1.0.1's figures imply 1.39 to 1.49 ns),
       0.54 ns in the first trunk cell, 1.30 ns in four clkinv_16, and
       0.35 ns each in tap and leaf. That is 3.95 ns on the estimate but
       4.40 ns at the routed load, 0.25 ns over the 4.15 ns window. With
       clk_core in a 0.25 ns window under 4.0 ns, its earliest register is
       at most 3.75 ns and the crossing skew at least 0.65 ns.
     - serious
     - Budget the group on the routed rate once R52 gives it. At the
       routed load a crossing trunk reaches 4.09 ns at 3.0 mm (three
       segments) and 4.25 ns at 3.2 mm (five), so SB7's two capture
       groups (3.3 and 3.55 mm) need the crossing elsewhere, for example
       a clk_div2 register stage within 3.0 mm of the root ahead of the
       lanes' multiplexer, at one clk_div2 cycle of read latency.
     - R52's sink table for SB7's capture groups and the crossing
       report's pairs from them to the lanes.
     - Open. Confirmed by R52 to R54: the far groups set every aim (section
       3.3.3)
   * - C3
     - Sign-off's clock slew limit is 150 ps at the typical corner (layout
       flow, section 8.2). If it covers every pin of a clock net, a
       clkinv_16 driving 1.0 mm of trunk fails it with 0.21 ns at tt
       (0.32 ns at ss) on the estimate's load and 0.27 ns (0.43 ns) at the
       routed load. The first clkbuf_16 gives 0.25 ns at tt. The builder
       holds register clock pins near 0.2 ns at ss.
     - moderate
     - Space repeaters for the limit, at most 0.65 mm on the estimate's
       load and 0.5 mm on the routed one, first segment included. This
       costs 12 to 17% more delay per mm, which must enter C2's figure.
     - Slew report of every trunk and tap pin at tt and ss, and sign-off's
       slew check.
     - Open. The trial spaces repeaters at most 0.6 mm apart. Sign-off's slew
       check was not run on a trial layout
   * - C4
     - The divided clocks' crossing registers are still on the mux nets
       when the builder runs, and the plan does not say they are taken off
       first. Moving 691 and 357 registers to trunks afterwards leaves the
       builder's leaves lighter or without loads. A leaf at 0.15 pF that
       loses half its load comes 0.08 ns (clkbuf_16) to 0.13 ns (clkbuf_8)
       earlier at ss, so its remaining registers become clk_div2's
       earliest. Nor does the plan say that the builder leaves clk_core's
       placed trunks alone, although it has moved the root mux 1.3 mm and
       added two inverters before.
     - moderate
     - Take the crossing registers off the divided muxes' nets before the
       builder runs and connect them to their trunks afterwards, or build
       every trunk first. Mark trunk cells and nets dont_touch before the
       builder.
     - Query after the clock tree stage that fails on a moved or changed
       trunk cell or net and on a clock buffer without loads. Skew within
       each domain in the clock report.
     - Fixed in the trial: every divided-clock trunk is built before the
       builder runs (R54). The query on trunk cells was not written
   * - C5
     - Each lane gate stands at the median of its registers before the
       builder runs. The layout flow (section 8.2) dropped that structure
       because it made clk_div2 4.7 to 4.9 ns deep from its mux against
       4.2 ns, and the plan does not say why that no longer holds. At
       4.7 ns clk_div2's other registers would be near 6.1 ns from the pin,
       over the 4.8 ns limit.
     - moderate
     - Explain the earlier result, or repeat the trial on the current
       placement and settings before the trunks are built.
     - Tree trials with and without the gates moved on R52's placement,
       clk_div2 depth from its mux against 1.0.1's 3.1 to 3.2 ns.
     - Open. The gates' groups are clk_core's latest in R54 (3.5 to 4.0 ns late
       before trimming)
   * - C6
     - Trims and aims are set at ss alone and the budget has no ff figure.
       From ff to ss a 1.0 mm clkinv_16 stage grows 2.1 times, delay cells
       2.4 to 2.6 times and the divider's clock-to-output 3.1 times. SB7's
       group and SB2's group (1.44 ns of delay cells), equal at ss, are
       0.09 ns apart at ff. The ingress group and a clk_div2 group 0.4 mm
       from the root trimmed to 0.10 ns after it at ss arrive 0.09 ns
       before it at ff, so a hold check between them moves by 0.19 ns.
     - minor
     - Add an ff column for the crossing pairs and size hold repair from
       it.
     - Clock report at ff with arrivals per group. Hold at ff in both
       modes in sign-off.
     - Open. No trial was timed at ff
   * - C7
     - In shift the root mux and divider (0.98 ns at ss, 0.33 ns at ff)
       are replaced by delay cells matched at ss, which take 0.38 to
       0.41 ns at ff. The divided clocks then arrive 0.05 to 0.08 ns later
       in shift than in functional mode at ff, so functional hold repair
       does not carry over to shift as the clock tree script assumes
       (layout flow, section 8.1).
     - minor
     - Check and repair crossing hold in shift at ff as well.
     - Hold of the crossing paths in shift at ff in sign-off.
     - Open. No trial was timed in shift
   * - C8
     - The clk_div4_out buffer may be fed from any trunk or tree net whose
       arrival fits. Every second net of a clkinv_16 trunk carries the
       inverted clock, and a port fed from one is 17.36 ns out of phase,
       which breaks the north and east port budgets.
     - minor
     - Allow only nets of the clock's own polarity.
     - Query of the port buffer's input net polarity. The clock report's
       clk_div4_out figure.
     - Fixed by construction: the port buffer's net is chosen among nets
       reached through buffers only, which never pass an inverter. No query was
       written
   * - C9
     - The 733 ungated clk_core registers include the clock generator, whose
       divider must stay on the root mux's net for the 0.67 ns in the
       generator figure. In a group trimmed to 3.65 to 3.90 ns the divider
       is clocked about 3.4 ns later and clk_div2 leaves its mux near
       4.8 ns.
     - minor
     - Exclude the divider registers and their lockup latches from the
       groups by name.
     - Query of the divider registers' clock net after the clock tree
       stage.
     - Fixed by construction: the divider registers and their lockup latches
       stay on the root net and join no group
   * - C10
     - The trims are placed at the tap, ahead of it or behind it. Behind it
       a clkdlybuf4s50_1 drives up to four leaves over 250 um (about
       0.07 pF) in 1.5 ns with a 1.0 ns transition at ss. Ahead of it the
       cell drives the tap's 7.5 fF in 0.90 ns with 0.14 ns.
     - minor
     - Place the trims ahead of the tap.
     - As for C3.
     - Fixed: trims stand ahead of the tap or the gate
   * - C11
     - The budget rows are tighter than their sources and disagree with the
       trim rule. The sources give clk_core up to 3.95 ns, clk_div2
       crossing registers up to 4.20 ns (3.65 plus 0.55) and clk_div4 3.60
       to 4.20 ns. The trim rule keeps crossing groups within 0.45 ns of
       clk_div2's latest register while the other registers' row allows
       0.55 ns, and with 1.0.1's 4.586 ns it leaves the crossing window
       14 ps wide. The measured trunk's 0.69 ns at 0.9 mm is 0.77 ns/mm,
       not 0.79.
     - minor
     - Derive each row once from its limit, with the margin taken once,
       in the terms the trims use.
     - None needed.
     - Fixed in the budget of section 3.3.2, derived once in late arrivals

