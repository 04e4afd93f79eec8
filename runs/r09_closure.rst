.. ============================================================================
.. r09_closure.rst  Register comparison, clock margins and SRAM input slew
.. ============================================================================

===================================================
R21 to R43 Register comparison and clock margins
===================================================

Sign-off run S06 on R20 left the register comparison (rtl) undecided, with
seven whole units listed as retimed, and R20's clock trees met their targets
with 8 ps to spare on clk_core insertion. The SRAM inputs were held only to
the design's 1.5 ns slew, 37 times the range of the SRAM's timing view.

1. Register comparison
======================

The comparison was first run on R20 without the retimed list, to see which
registers fail to pair (``signoff run --only rtl``, out folder rtl_before).

.. code-block:: text

   fail registers: 5433 of 18750 registers' next states differ from the RTL
   note: 4624 registers of the RTL have no partner: u_chan_est.accumulator[2][670], ...
   note: 3336 registers of the final netlist have no partner: g_lane[0].u_lane.tap_bank.bank[0][0], ...

Reading the RTL with the comparison's own reader script showed three causes.
Arrays indexed by a variable became memories (sample windows, FIR operands,
symbol FIFOs, accumulators, solver stores, synchronizer stages), whose
flip-flops get names of the reader's own. Other unpacked arrays were
flattened into one vector (``pilot_re[15]``) where synthesis kept the element
(``pilot_re[0][15]``). Synthesis named the flip-flops behind an unpacked
array port by the port's bit, counted from the other end, so that lane 0's
``lane_deadline_tgl`` register was called ``lane_deadline_tgl[2]``. The RTL
was recoded in five steps, each checked by the testbench, the unit
testbenches and a comparison run.

.. list-table:: Register comparison after each step
   :header-rows: 1
   :widths: 10 45 15 15 15

   * - Layout
     - RTL
     - Unpaired RTL
     - Unpaired netlist
     - Differing
   * - R20
     - frozen, no retimed list
     - 4,624
     - 3,336
     - 5,433 of 18,750
   * - R21
     - memories as packed arrays
     - 2,890
     - 1,610
     - 7,826 of 20,481
   * - R22
     - every register array packed
     - 0
     - 0
     - 10,154 of 22,079
   * - floorplan of R25
     - per-lane ports packed, reads past lane 3 held to lane 0
     - 0
     - 0
     - 9,521 of 22,077
   * - placement of R42
     - one-bit and macro read-data arrays packed
     - 0
     - 0
     - 0 of 22,118

After the fourth step every flip-flop paired by name, and ports, outputs,
clocks, resets and the SRAM inputs were proved, but the registers of lanes 0
and 2 and of users 0 and 2 were reported as differing while those of lane 1
and user 1 passed. The item was then listed as a tool item, on the ground
that ``g_lane[0].u_lane.deadline_seen`` takes the output of
``u_tap_solver.lane_deadline_tgl[0]`` with no logic between in both designs.
That reading was wrong. Reading the RTL with the comparison's front end
(Yosys's read_slang) and lowering its processes showed that it flattens an
unpacked array ``x [LANES]`` into one vector whose bit 0 holds the last
element: the flip-flop of ``u_tap_solver.deadline_sample[0]`` drives bit 2.
Synthesis names element 0 ``x[0]``. The comparison therefore paired lane 0's
flip-flops of the one-bit arrays with lane 2's, and everything that they
feed differed. 40 flip-flops of the RTL were named by another index than
their bit. The one-bit arrays and the SRAM read-data arrays, which the earlier
steps had left unpacked, were packed (commit 2744fb3; Ourense-CEQ Block
Specification, section 9.1), and ``make array-order``, now in CI, lists every flip-flop
whose name's index differs from its bit as that front end reads it: 40
before the change, none after it, and two on a small unpacked array that its
failing case reads. On the placed netlist of that RTL the comparison passed
all seven items, with 1,274 of 67,126 compare points resting on random
cycles (multiplier and accumulator bits), and the command noted that nothing
failed under the pending row, which was then removed. Sign-off runs S09
and S10 pass it on the layout of record (section 4).

The recoded RTL was checked against the frozen RTL with the equivalence
checker (make freeze-equivalence), the frozen reference's array elements
renamed as bits of the packed vectors. Without the renaming, 5,841 registers
found no partner and the check ended without an answer. With it every
register paired, and the check ended without an answer within its budget
(1,404 compare points open after 2,400 s). Section 5 lists the later jobs.
The testbench's ten runs and the unit testbenches pass unchanged on the
recoded RTL, and the mutant draw over it gives the same survivors.

2. SRAM input slew
==================

A kit buffer of size 2 or more gives 0.10 to 0.17 ns at ss into one SRAM pin
and 20 fF of wire. The timer takes a slew limit only on the design, its ports
and clocks, so the limit lives in the ECO stage's copy of the SRAM view, and
the routed-flow check measures the pins. With the limit in the view read at
placement (R21), the clk_div2 tree came out 0.8 ns slower than on a placement
made without it at the same thread count, so placement reads the view
without pin limits. A first limit of 0.25 ns was missed by one input at
0.287 ns on R27 and 0.252 ns on R28, nets into the macros' crowded pin edges
whose estimate in the ECO stage was near 0.2 ns. Buffering every input above
60% of the limit at its pin put 400 buffers into the macro channels, and a
slot-buffer net routed round them lost 0.8 ns of setup (R31). The limit is
now 0.30 ns. The ECO stage repairs setup once more when the routed layout
keeps less than 0.1 ns (R36: -0.852 to +0.286 ns with 17 cells changed), but
buffering every input above two thirds of the limit (192 buffers) still left
a slot-buffer read net 2.7 ns short after that repair (R38), so only inputs
above 80% of the limit are buffered. On R41 the stage put one buffer at an
SRAM input in its first round and one in its second, and the worst SRAM input
read 0.263 ns at ss. On R43 it put two in its first round, and the worst SRAM
input reads 0.235 ns.

3. Clock trees
==============

The clk_div2 path at ss on R21 showed where the time goes: the core mux
(0.30 ns), the divider (0.78 ns with 35 fF of data loads and a repair
inverter on its output), the divided mux (0.38 ns) and the tree, whose depth
and latency change with the placement and with the folder the layout is
built in (2.9 to 3.9 ns for the same options). Routing then spreads the
trees, so that R24's clk_core register came 0.15 ns after the mean aimed at,
and R25's crossing pairs grew by 0.18 ns over the tree's figures.

.. list-table:: Runs and their changes
   :header-rows: 1
   :widths: 8 70 22

   * - Run
     - Change and finding
     - Result at ss, routed
   * - R21
     - Memories packed, SRAM limit at placement. clk_div2 tree 3.8 ns.
     - insertion misses
   * - R22
     - All arrays packed, SRAM limit in the ECO stage, divider output drives
       the mux alone (0.66 ns). Clusters within 200 um gave a clk_div2 tree
       0.9 ns faster than within 120 um on this placement.
     - not routed
   * - R23
     - The tree built at 120 and 200 um and the faster kept. Replaced by R24
       before its routed figures were read.
     - not read
   * - R24
     - Reads past lane 3 held to lane 0. Root chains trimmed by resizing.
     - clk_core 4.034 ns
   * - R25
     - Per-lane ports packed, four diameters, aim between the two bounds.
       The same tree with the non-default rule on every level but the
       register nets met every target.
     - pairs 0.702 ns; with the rule 0.595 ns
   * - R26
     - Non-default rule. The same placement with an 80 ps skew limit met
       every target with about 50 ps to spare.
     - pairs 0.611 ns
   * - R27
     - Skew limit, SRAM input buffers, stage timing at one corner.
     - every target met
   * - R28 to R32
     - SRAM input limit and buffering (section 2). R30, the first make
       signoff run on 524d641, was stopped when its clk_core chain kept a
       cell 72 ps past its aim, and the chains were then built to their
       allowances (R31).
     - every target met (R32)
   * - R33
     - make signoff on d830156. The tree in the checkout's folder differed
       from R32's in the project's folder. Sign-off run S07 found scan
       shift hold 9 ps short at ff, and the clock report found the clk_core
       reset synchronizer 0.609 ns ahead of the clk_div2 one. Stopped.
     - pairs 0.609 ns
   * - R34 to R36
     - Delay cells on the APB synchronizers' data, a second setup repair in
       the ECO stage, and a crossing bound that allows 0.15 ns beyond the
       mean gap.
     - S07's slack check passes on R36
   * - R37
     - make signoff on 948125b. Its clk_core chain stopped 64 ps short of
       the aim, because the smallest step left at the root was 0.09 ns, so
       the chain may now pass its aim by 40 ps. Stopped.
     - not routed
   * - R38
     - make signoff on 90c357d. The ECO stage put 192 buffers at SRAM
       inputs and one slot-buffer read net lost 2.7 ns of setup. Stopped.
     - setup -2.70 ns
   * - R39
     - make signoff on 338ed5d. Every clock target met (clk_core 3.921 ns,
       pairs 0.527 ns), but one SRAM input reached 0.300 ns, which the ECO
       stage's estimate had passed. Stopped.
     - every target met
   * - R40
     - The ECO stage buffers SRAM inputs found above 90% of the limit after
       its route.
     - worst SRAM input 0.265 ns
   * - R41
     - make signoff on 55f55ea. Sign-off run S08 found slew and
       capacitance over their limits after the ECO stage (section 4).
     - every target met, 73 ps or more
   * - R42
     - The one-bit arrays packed (2744fb3), and the ECO stage's third round
       (d839904). The tree built again at 120 um after trials at four
       diameters in the same session came out 4.7 ns deep where the first
       build at 120 um had been 3.5 ns.
     - clk_core 4.768, clk_div2 5.919, clk_div4 4.835 ns
   * - R43
     - Trials in sessions of their own at eight diameters, one build at the
       least deep (200 um, 2.928 ns in the trial and in the stage), commit
       13e3479. make signoff ran on it (section 4).
     - every target met, 123 ps or more

The clock report's figures at ss after routing and the ECO stage are listed
below for R20, R41 and R43.

.. list-table:: Clock report at ss, routed, R20, R41 and R43
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - Figure (ns)
     - R20
     - R41
     - R43
     - Limit
     - R43 margin
   * - clk_core insertion, largest
     - 3.992
     - 3.921
     - 3.877
     - 4.0
     - 0.123
   * - clk_div2 insertion, largest
     - 4.393
     - 4.365
     - 4.179
     - 4.8
     - 0.621
   * - clk_div4 insertion, largest
     - 3.975
     - 3.900
     - 3.945
     - 4.8
     - 0.855
   * - Skew within a domain, largest
     - 0.28
     - 0.251
     - 0.237
     - 0.6
     - 0.363
   * - Crossing register pairs, largest
     - 0.50
     - 0.527
     - 0.426
     - 0.6
     - 0.174
   * - clk_div4_out against port registers
     - +0.22
     - +0.055
     - +0.169
     - 0.3
     - 0.131

On R43 every target keeps 123 ps or more on the router's extraction. On
sign-off's extraction clk_core insertion is 4.210 ns and misses its target
(record R43 Clock figures on sign-off's extraction). What set the margins is clk_div2's
tree. Its mean arrival moved by up to 0.4 ns between placements with the same
options, and by 0.06 ns between builds of the same placement in two folders
(R27 in the project's folder, R33 in the checkout that make signoff used).
R42 showed why: the tree builder does not repeat a tree that it builds again
in the same session, so the old script's rebuild of the fastest diameter was
a new draw. A tree built in a session of its own repeats, so the stage now
builds the trial that was least deep. The two bounds on the clk_core aim
(insertion below 4.0 ns, crossing pairs below 0.6 ns) leave no room when
clk_div2's mean at the tree passes about 4.45 ns at ss, and on R43 it was
4.43 ns with the 5% derate. A layout built in another folder, as CI builds
it, was not measured against these figures.

4. Sign-off
===========

Seven sign-off runs decided something in this record, each made by ``make
signoff`` on a clean checkout. Their command summaries are kept in
signoff/reports, and the figures of S13 in runs/signoff.csv.

S07 ran on R33 (commit d830156) and was stopped after its timing checks. Its
hold slack in scan shift at ff was -0.009 ns, from commit_req into the first
stage of its synchronizer, which both ends of the APB handshake clock from
scan_clk in shift. Every other check that ran passed. The ECO stage now puts
a delay cell on each APB synchronizer's data input (1133efe).

S08 ran on R41 (commit 55f55ea). 26 checks passed. The electrical check
failed: five pins over the 1.5 ns slew limit and two over their capacitance
limit at ss in both modes, on two chains of buffers that the ECO stage's
first repair had put in and whose nets came out far longer once routed
again. The ECO stage now counts slew and capacitance on its routed result
and repairs them once more where any is over (d839904; Ourense-CEQ layout flow,
section 9). The register
comparison stayed open under its tool row with 9,522 of 22,077 registers
differing (section 1). Worst setup was +0.051 ns and worst hold +0.068 ns.
The project's own items all passed, among them the clock report (3.921,
4.365 and 3.900 ns, crossing pairs 0.527 ns) and the crossing report.

S09 ran on R43 (commit 13e3479). Every layout stage was current by its
content stamps, because make gds had built them in the same checkout from
inputs that 13e3479 holds unchanged (Ourense-CEQ Run Table). The command gave
SIGNOFF PASS with 28 checks passed and none failed, open or pending. Lock,
frozen, rebuilt, levels, faults and record were not applicable. The lock was
not applicable because the checkout has no copy of the specification's
locked limits beside it, and the same command's lock check passes in the
project's folder on the committed limits. Its main figures are listed below.

.. list-table:: Sign-off run S09 on R43
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Setup, func (ss, tt, ff)
     - +0.324, +2.330, +2.885 ns
   * - Hold, func (ss, tt, ff)
     - +0.636, +0.261, +0.126 ns
   * - Setup, shift (ss, tt, ff)
     - +8.503, +15.468, +16.568 ns
   * - Hold, shift (ss, tt, ff)
     - +0.530, +0.227, +0.102 ns
   * - Register comparison (rtl)
     - 7 of 7 items; 20,810 of 22,118 registers proved, 1,308 of 67,126
       compare points on random cycles, no difference in 64 runs of
       20,000 cycles
   * - Electrical
     - no pin over its slew, capacitance or fanout limit in either mode at
       any corner; worst slew 0.250 ns at an SRAM address pin at ss
   * - Routing, antennas, DRC, LVS
     - 0 violations, 0 nets, 0 violations (236 rules), clean
   * - IR drop, power (estimates)
     - 0.314% on VDD, 0.330% on VSS; 189.6 mW for the workload
   * - Mutants, coverage
     - 27 of 30 and 18 of 20 caught; lines 98.8%, branches 96.4%
   * - Size, goals
     - 81,032 cells; die 8,712,000 um2 (goal at most 8,712,000)

The project's own items in the same make signoff all passed (11 of 11): the
GDS current, scan shift through all eight chains (22,118 flops), the reset
check, the divider phase simulation, the clock report (3.877, 4.179 and
3.945 ns, crossing pairs 0.426 ns at ss), the crossing report at both
corners (11,430 endpoints, no violation), the floorplan check, the
utilization check (54.5% starting, 58.3% placed, net of the keep-out), the
routed-flow check (worst SRAM input 0.235 ns) and the equivalence proof of
the routed netlist against the RTL.

S10 ran on R43 again, on commit c1feeef, which adds one bench run: the
north_words case with the DFE stream three clk_core cycles late, a better
test for the survivor that wrote every user's frame offset into one user's
register (the testbench description, section 6). make signoff again found
every stage current. S10 gave SIGNOFF PASS with 28 checks and the same
figures as S09, but for the control mutants, 19 of 20 caught, and the
eleven runs' simulation time. Its 11 project items passed with S09's
figures.

The build machine was then replaced, and its build folders were lost. S11
ran make signoff on a clean checkout of 7796a3a, which changes only records
after c1feeef, from an empty build folder. Synthesis, the floorplan,
placement, the tree trials, the tree, routing, the ECO stage and the GDS
were all built again at eight threads, and the routed database came out
with R43's checksum (sha256 4c4287d643ff8960 in the crossing report), with
the same trial table and ECO report. S11 gave SIGNOFF PASS with 28 checks
and S10's figures, and its 11 project items passed with S09's figures. Like
S08 to S10, it ran in a folder without the locked limits beside it.

The hand-off views of that checkout gave mean clock arrivals 0.05 to 0.25 ns
below sign-off's clock arrival figures. Read in the same session from
sign-off's own parasitics instead of the views', the mean arrivals of
clk_core and pclk in func came to 4.095 and 4.145 ns at ss and 1.482 and
1.598 ns at ff, within 6 ps of sign-off's 4.096, 4.139, 1.483 and 1.594 ns
(the comment in the views' extraction script rounds this to 5 ps), so the
gap lies in the extraction. The views' extraction had taken the
platform's cut resistances, lower than the kit's on via3 and via4; with the
kit's (b2c992d) the arrivals moved by 1 to 9 ps only. The rest is between
the two extraction programs on the same database and rule files: on the
clock nets at ss, the views' SPEF has about 7% more capacitance and 3% less
resistance than sign-off's. The Ourense-CEQ Integration Notes of release 1.0,
section 4.3, gave the difference for each clock and corner, and the record R43
Clock figures on sign-off's extraction traces it to the clock trunks.

S12 ran make signoff on a clean checkout of b2c992d, again from an empty
build folder, in a folder beside the specification's locked limits. The
layout was R43 once more, by checksum. S12 gave SIGNOFF PASS with 29 checks,
the lock comparison among them, and the same figures as S10 and S11; its 11
project items passed with S09's figures. make views on the same checkout
then built 80 files with a manifest naming b2c992d and a clean tree, and
both view checks passed and failed on their self-tests' bad inputs.

S13 ran make signoff on a clean checkout of 828e691, which adds the
unit-by-unit comparison with the frozen RTL of section 5 and extends the
synthesis script for it, again from an empty build folder beside the locked
limits. Synthesis gave the same netlist, the layout was R43 by checksum, and
S13 gave SIGNOFF PASS with 29 checks and S12's figures; its 11 project items
passed with S09's figures. make views on the same checkout built 80 files
with a manifest naming 828e691 and a clean tree, and both view checks passed.
v1.0 tags 828e691.

A partial run on R43 before make signoff, with the slack and electrical
checks alone, gave the same figures as S09. CI's clean checkout, in another folder,
built a layout whose trials, ECO report and clock report at both corners
equal R43's line for line.

5. Not run or not met
=====================

The check of the recoded RTL against the frozen RTL ended without an answer
in every job: with the frozen arrays renamed, 1,404 compare points stayed
open after 2,400 s; with the RTL of the first change, 39 registers of the
frozen reference (unread upper fields of each lane's context, which synthesis
removes) found no partner and no relation was found in 5,400 s; started from
reset, none in 3,000 s either. A fourth job, on the RTL of the second change (2744fb3), ended the same way
after 2,800 s of its 5,400 s budget: 39 registers of the frozen reference
without partner, random runs that made paired registers differ with no port
showing a difference, and no relation found.

The comparison was then made unit by unit (``make
freeze-equivalence-units``, commits 8cdea67 and 828e691). Each of the 13 unit
instances was synthesized from the recoded RTL as its own top with the top's
parameters, and the top's own logic with every unit as a box. The first
unit jobs showed why the whole-design job had stalled. The reference writer
joins an unpacked array, and an array's inner unpacked dimension, into one
vector with element 0 in its top bits, while the packed vectors hold it in
their bottom bits. The renaming had therefore paired the tap solver core's
``l_re`` and ``l_im`` columns in reverse order. The tap solver's job ended
without an answer after 447 s, and the core alone left 1,404 compare points
open, the first whole-design job's figure. The ctrl_port and top jobs, whose
ports changed type, ended not equivalent until the reference took those
ports in packed order too. With both fixed, every job proved.

.. list-table:: Unit-by-unit comparison with the frozen RTL, clean checkout of 828e691
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Job
     - Verdict
     - Check time
     - Compare points
     - Register bits
   * - ceq_tap_solver
     - equivalent
     - 11.9 s
     - 58
     - 6,006
   * - ceq_lane, LANE 0, 1, 2
     - equivalent
     - 5.1, 4.9, 5.6 s
     - 140 each
     - 3,681 each
   * - ceq_chan_est
     - equivalent
     - 3.8 s
     - 45
     - 2,318
   * - ceq_slot_buffer
     - equivalent
     - 0.6 s
     - 671
     - 900
   * - ceq_ingress
     - equivalent
     - 0.8 s
     - 314
     - 445
   * - ceq_tracker
     - equivalent
     - 4.6 s
     - 201
     - 744
   * - ceq_demapper
     - equivalent
     - 4.1 s
     - 72
     - 144
   * - ceq_softbit_fifo
     - equivalent
     - 0.4 s
     - 164
     - 116
   * - ceq_apb_regs
     - equivalent
     - 0.5 s
     - 161
     - 375
   * - ceq_ctrl_port
     - equivalent
     - 0.3 s
     - 52
     - 52
   * - ceq_clkgen
     - equivalent
     - 0.2 s
     - 13
     - 21
   * - ourense_ceq, 13 units as boxes
     - equivalent
     - 0.3 s
     - 2,477
     - none

The target took 23 s in all, synthesis included, with three jobs at two
threads. Every register of either side was paired. The proofs let the
frozen side start in any state, take its unknown values (the fourth-lane
reads that the recoded RTL sends to lane 0) as any value, and do not look
for glitches on clocks and resets or judge crossings. A copy of the frozen
RTL with the last ``+`` of the lane FIR's ``high_sum_im`` made ``-`` ended not
equivalent in the lane 0 job after 35 s, with the difference at
``sym_data[10]``. The top's netlist from the extended synthesis script is
identical to the one before it. With the reordering, the whole-design job
still ended without an answer at its 900 s budget, on the 39 unpaired frozen
registers, and it stays open. Neither job runs in CI, because both read the
frozen commit from the history, which a shallow checkout lacks.

A layout made at another thread count than eight was not judged by
sign-off, and CI's layout, though equal in its reports, was not signed off
itself.
