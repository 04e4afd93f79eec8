.. ============================================================================
.. release_notes.rst  Ourense-CEQ releases
.. ============================================================================

===========================
Ourense-CEQ Release Notes
===========================

1. Release 1.4
==============

1.1 Content
-----------

Release 1.4 is tag v1.4. Its layout R64 was built and signed off by ``make
signoff`` on a clean checkout of commit ef9a1f7 with an empty build folder
(sign-off run S21), and its hand-off views were built by ``make views`` on
the same checkout. The commits from there to the tag change documents and
records. The RTL changed in the ingress for one defect that broke slots
under legal input, and the layout is new from synthesis on.

* A commit whose load fell at the clk_core edge that takes a user's first
  sample word, or up to two edges after it, gave that slot its start, slot
  number and block from the old OFFSET and its enable, code and shifts from
  the new image. Each user's slot decode and context latch now read one
  settings image, so a load at that edge or before applies to the slot and
  a later one from the next slot start (Ourense-CEQ Interface Manual,
  section 5.2, front end, sections 2.2 to 2.4).
* The clock tree script sizes the clk_core mux like the divided ones and
  puts each divided tree's first inverter beside its mux, and the ECO stage
  sizes up late clock branches and sets the clk_core and clk_div4 root
  chains from the crossing register pairs on sign-off's extraction. R64
  meets every clock target: clk_core's latest register at 3.768 ns (4.0 ns
  allowed, 4.553 ns on R61) and clk_div2's at 4.199 ns (4.8 ns allowed,
  4.838 ns on R61), with the crossing pairs 0.526 ns apart at most.
* The hand-off views of R64 are built and checked (section 1.4).

The testbench's 42 runs pass in two- and four-state simulation. Among them
are 25 that place a commit load at each clk_core edge near a slot start of
each user, of which 12 failed on the RTL before the change (Ourense-CEQ
Block Specification, section 9.1).

1.2 Signed off
--------------

Sign-off run S21 gave SIGNOFF PASS with 29 checks on R64: setup +0.543 ns
(func, ss) and +7.965 ns (shift, ss), hold +0.070 ns (func, ff) and +0.046
ns (shift, ff), no DRC or LVS fault, the register comparison with 1,315 of
67,684 compare points on random runs, 98.8% of lines and 96.3% of branches
covered, and 26 of 30 mutants caught (19 of 20 in control logic) with the
extra benches, 24 of 30 by the main bench alone. The workload's power is
190.2 mW and the static IR drop 0.33% (5.3 mV), both estimates. All 11
items of that ``make signoff`` passed, among them the clock report at ss
and ff (clk_core 3.768 ns, clk_div2 4.199 ns, clk_div4 3.961 ns, crossing
pairs 0.526 ns, clk_div4_out -0.297 to -0.149 ns from its port registers),
the crossing report, the flow check and the proof of the routed netlist
against the RTL (signoff/reports/signoff_s21.txt). CI passed 22 of 22 checks
on a clean checkout of ef9a1f7 with an empty HOME.

1.3 Open
--------

signoff/pending lists nothing. The depth of the builder's clk_div2 tree
moves with the placement, and clk_core follows it through the crossing
pairs: R62 and R63, on one placement of the first form of the change, missed
the clock targets (clk_core 4.567 ns on R63), and R64 meets them with its
clk_div2 tree 0.46 ns shallower. clk_div4_out keeps 3 ps of its 0.3 ns limit
on R64. The unit-by-unit proof against the frozen RTL does not hold for the
changed units and was not run, the whole-design comparison stays
undecided, and the review findings C2, C3, C5 to C7, B1 to B6 and B10 stay
open.

1.4 Hand-off views
------------------

``make views`` on the checkout of S21 built 77 files from R64 with a clean
tree. The 4,200 port arcs of the six Liberty views lie within 8.5 ps of flat
timing, their mean clock arrivals within 3.4 ps of S21's, and the LEF's
outline, pins and obstructions match the DEF with no wire in the keep-out.
Both checks' self-tests failed on their bad inputs. The integration notes
give R64's pins, arrivals and port budgets from S21 and these views.

2. Release 1.3
==============

2.1 Content
-----------

Release 1.3 is tag v1.3. Its layout R61 was built and signed off by ``make
signoff`` on a clean checkout of commit 54de630 with an empty build folder
(sign-off run S20), and the commits from there to the tag change documents,
records and the pending list, whose divided-clock reach row, met on R61, is
gone. The RTL changed for two slot timing defects that broke
slots under legal input, and the layout is new from synthesis on.

* A commit that moves an enabled user's OFFSET takes effect at the user's
  next slot start on the old offset, and no slot starts there unless the new
  offset keeps the same first macro. Before, the slot in progress got a
  deadline on the new grid and was lost or started on old taps (Ourense-CEQ
  Interface Manual, section 5.2).
* A realign cuts every slot in flight: a slot whose lane has not started
  delivers no word, and a running slot delivers all its 1,920 words,
  computed from zero samples after the realign, with no tracker update from
  it. Before, the cut slot started on old taps at the new count's deadline
  and read buffer words before they were written (Interface Manual, section
  4.1).
* Every LLR is clipped to -31..+31 in the RTL. The metal-only ECO of
  releases 1.1 and 1.2 is no longer built, and its scripts and patches run
  at tag v1.2.
* The flow check times the routed layout at ff in both modes, and the clock
  report measures pclk's skew. The ECO stage delays the APB outputs for
  output hold at ff in shift and closes the crossing gap on sign-off's
  extraction.

The testbench's 17 runs pass in two- and four-state simulation, among them
offset_move and realign, which are the defects' inputs and failed on the RTL
before the change (Ourense-CEQ Block Specification, section 9.1).

2.2 Signed off
--------------

Sign-off run S20 gave SIGNOFF PASS with 29 checks on R61: setup +0.509 ns
(func, ss) and +7.105 ns (shift, ss), hold +0.127 ns (func, ff) and +0.075
ns (shift, ff), no DRC or LVS fault, the register comparison with 1,294 of
67,255 compare points on random runs, 98.8% of lines and 96.4% of branches
covered, and 26 of 30 mutants caught (19 of 20 in control logic) with the
extra benches, 24 of 30 by the main bench alone. The workload's power is
190.3 mW and the static IR drop 0.33% (5.3 mV), both estimates. 10 of the 11
items of that ``make signoff`` passed, among them the crossing report at ss
and ff, the flow check with its ff rows and the proof of the routed netlist
against the RTL. The clock report failed on clk_core and clk_div2 insertion
at ss (signoff/reports/signoff_s20.txt). CI passed 22 of 22 checks on a
clean checkout of 54de630 with an empty HOME.

2.3 Not signed off
------------------

clk_core insertion at ss is 4.553 ns on sign-off's extraction, against the
specification's 4.0 ns, and clk_div2's is 4.838 ns against 4.8 ns. The
builder's clk_div2 tree on R61's placement reaches its registers 0.19 ns
later than the clock tree stage estimated, and the ECO stage delays clk_core
by 0.32 ns so that every crossing pair stays within its 0.6 ns limit, which
takes clk_core's insertion that much further from its target (record R58 to
R61 Slot timing mend and its layouts). Every other clock target is met on
R61: skew within each domain 0.257 ns at most (pclk 0.066 ns), crossing
pairs 0.454 ns at most, and clk_div4_out within -0.034 to +0.183 ns of its
port registers.

2.4 Hand-off views
------------------

``make views`` was not run on release 1.3, so no views of R61 are handed
off. The integration notes give R61's pins, clock arrivals and port budgets
from S20.

3. Release 1.2
==============

3.1 Content
-----------

Release 1.2 is tag v1.2 on commit 66436e6, on which ``make signoff`` ran on
a clean checkout with an empty build folder. Its function, netlists and
layouts are those of release 1.1: the LLR clip as the metal-only ECO E2 on
release 1.0.1's layout R51. The run built R51 again byte for byte and E2
with the same 0 cells changed and 64 nets rerouted. The release changes the
project's own checks and trial flows, not the block.

* Each level's clock and crossing reports are written to a folder of their
  own, and ``make signoff`` runs both on the ECO's layout as well, with a
  summary that reads each level's own files and fails on a report of the
  other database.
* ``make solver-flush-check`` runs the tap solver with the flush mutant
  beside the RTL at every cancel offset of a solve, and CI runs it. The
  mutant changes no output there, and it stays listed as a survivor with
  its reasons.
* Two designed clock distributions with repeated trunks are variants of the
  flow (``CLOCK_TRUNKS=1`` and ``2``). Neither met the clock targets, and
  the released distribution stays.

3.2 Signed off
--------------

Sign-off run S18 gave SIGNOFF PASS with 29 checks on the released level, as
S15 and S16, and sign-off run S19 gave SIGNOFF PASS with 30 checks on the
ECO, with its frozen check and goals, as S17. 14 of the 16 items of that
``make signoff`` passed, among them both levels' crossing reports, at ss
and ff. The clock reports of both levels failed on clk_core insertion at
ss alone, each read from its own folder.

3.3 Not signed off
------------------

clk_core insertion at ss is 4.196 ns on sign-off's extraction, against the
specification's 4.0 ns, at both levels. Three attempts at the tree builder's
trees and two designed distributions, in six layouts, missed it
(Ourense-CEQ Block Specification, section 3.3). The nearest, R55, reached
4.172 ns with a crossing pair of 0.576 ns. The latest divided-clock
register arrives 0.4 to 0.6 ns after the budget's 4.20 ns (late, ss), and
through the 0.6 ns skew limits that holds clk_core late. Every other target
is met as in release 1.0.1 (section 4.3).

3.4 Hand-off views
------------------

``make views`` on release 1.2's checkout after its ``make signoff`` built 77
files from the ECO's final database, with a manifest that names commit
66436e6 and a clean tree (written after the crossing excerpts, which ``make
signoff`` rewrites in the checkout, were set aside). Its LEF check passed,
and its Liberty check passed with every port arc within 8.3 ps of flat
timing and every mean clock arrival within 5.0 ps of S19's. Both checks
failed on their self-tests' bad inputs, as they must. Each timing view is
written in a session of its own for its mode and corner, from constraints
without the driving cells, so the fast views carry the fast corner's delays.
The views are those of release 1.1 within these figures.

4. Release 1.1
==============

4.1 Content
-----------

Release 1.1 is tag v1.1 on commit c51341e, on which ``make signoff`` ran on
a clean checkout with an empty build folder. It clips every LLR on sb_data
to -31..+31, so that -32 never appears and both decisions of a bit reach the
same confidence at full scale. Release 1.0.1 gave -32..+31. Every other
output, register and timing is that of 1.0.1 (Ourense-CEQ Interface Manual,
section 4.3).

The change is a metal-only ECO on the routed database of release 1.0.1
(layout R51). The 1.0.1 RTL, scripts and settings are unchanged, so ``make``
still builds R51 byte for byte, and the RTL, model and testbench changes are
patches in eco/llr_clip that the build applies to a copy. The ECO (run E2)
rewires 24 spare gates near the demapper's LLR registers, found by query,
and routes again only the 61 nets that it touches (Ourense-CEQ Block
Specification, section 11). The patched testbench fails on any LLR at -32
and checks the count at -31 that the cases state, and its workload run fails
on the 1.0.1 RTL with 816 LLRs at -32.

4.2 Signed off
--------------

The same ``make signoff`` signed off both levels. Sign-off run S16 gave
SIGNOFF PASS with 29 checks on the released level, as S15. Sign-off run S17
gave SIGNOFF PASS with 30 checks on the ECO with its own configuration,
which holds the same locked limits, freezes ports, pins, pin order, outline,
clock tree and base layers against the released final layout, and sets
goals of no cell added, removed, moved or resized and at most 97 nets
rerouted. Its frozen check found no change, and its goals counted 0 cells
changed and 64 nets rerouted. Setup is +0.419 ns and hold +0.037 ns, the
equivalence check compared the ECO with the patched RTL's synthesis and the
register comparison with the patched RTL, and the patched bench, coverage
and mutants passed. The ECO's routed netlist was proved equal to the patched
RTL, and its worst setup and hold did not move from R51's at ss or ff. 13 of
the 14 items of that ``make signoff`` passed, and the clock report failed on
the released level's clk_core insertion, as in release 1.0.1 (section 4.3).
Release 1.1 is therefore not signed off at that target either. The figures
are in the record E1 and E2 LLR clip ECO and the sign-off report excerpt of
S16 and S17.

4.3 Hand-off views
------------------

``make views`` now builds the views from the ECO's layout, and
``HANDOFF_STAGE=final`` builds those of 1.0.1. On release 1.1's checkout
after its ``make signoff`` it built 77 files from the ECO's final database,
with a manifest that names commit c51341e and a clean tree (written after
the run table, which ``make signoff`` rewrites in the checkout, was set
aside). Its LEF check passed, and its Liberty check passed with every port
arc within 8.3 ps of flat timing and every mean clock arrival within 5.0 ps
of S17's. Both checks failed on their self-tests' bad inputs, as they must.
The views' ports, pins, outline and clock arrivals are those of 1.0.1
within those figures, so the integration notes serve both releases.

5. Release 1.0.1
================

5.1 Content
-----------

Release 1.0.1 is tag v1.0.1 on commit 4a1d936, on which ``make signoff``
ran on a clean checkout with an empty build folder (layout R51, sign-off run
S15). The RTL is that of release 1.0, unchanged and locked. The release
changes the layout, the measurement of the clock figures and the tests, as
listed below.

.. list-table:: Changes from release 1.0
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Content
   * - Clock figures on sign-off's extraction
     - The clock report, the crossing report, the routed timing reports,
       the SRAM input slews, the ECO stage and the hand-off views time each
       corner on one extraction, made as sign-off makes its own (the kit's
       calibre rules of the corner with its nominal cut resistances). The
       views' SPEF comes from it, and the integration notes give one set of
       arrivals and budgets (record R43 Clock figures on sign-off's
       extraction).
   * - Spare cells
     - 120 fixed groups of 1,536 cells, 1.02% of the cell area, placed ahead
       of global placement on a 200 um lattice and beside the demapper,
       both soft-bit FIFO write ports, the APB registers and the ingress,
       outside the scan chains, the clock trees and timing repair
       (Ourense-CEQ layout flow, section 1.5).
   * - Clock branches round the SRAMs
     - The clock tree script feeds a tree cell whose input wire would have
       to go round an SRAM from another net of the same tree, which took
       clk_div2's latest register from 4.670 to 4.586 ns and the worst
       crossing pair from 0.610 to 0.519 ns at ss (record R50 and R51
       Clock branches round the SRAMs).
   * - Tests
     - A probe on the lanes' clock gate cells checks that an idle lane's
       clock has no edge and a working lane's runs. A deadlines bench run
       cancels a solve with products in flight. The despreader's surviving
       mutant is proved to change no record at the lane's chip pace
       (``make despreader-proof``).

5.2 Signed off
--------------

Sign-off run S15 gave SIGNOFF PASS with 29 checks, among them the
comparison with the specification's locked limits, DRC, LVS, antennas,
routing, the power grid and IR drop (0.33%, estimate), setup, hold and port
skew in both modes at ss, tt and ff (worst setup +0.421 ns, worst hold
+0.037 ns), slew, capacitance and fanout, crossings, the register comparison
with the RTL, equivalence, the testbench on the RTL and both netlists,
coverage (99.2% of lines, 97.1% of branches) and mutants (29 of 30, and 19
of 20 in control logic, 28 of 30 by the main bench alone). 10 of the 11
items of ``make signoff`` passed: the scan shift through all eight chains,
the reset check, the divider phase simulation, the crossing report at both
corners (11,430 endpoints, no violation, worst skew 0.519 ns at ss), the
floorplan and utilization check (one item open in the pending list, below),
the routed-flow check (SRAM inputs at most 0.240 ns) and the equivalence
proof of the routed netlist. The clock report failed on clk_core insertion
(section 4.3). The figures are in the README, runs/signoff.csv and the
sign-off report excerpt of S15.

5.3 Not signed off
------------------

Release 1.0.1 is not signed off at the specification's clk_core insertion
target. At ss on sign-off's extraction the latest clk_core register of R51
sits 4.196 ns after the clk_core pin, against 4.0 ns, with a mean of 4.096
ns. Three attempts at the trees missed (record R44 to R46 Three attempts at
clk_core insertion): clk_core's crossing registers must stay within 0.6 ns
of clk_div2's, which starts 1.49 ns after the pin behind the divider and
reaches SRAMs 3.5 mm away, and on R51 the worst clk_core to clk_div2 pair
keeps 89 ps. The miss stands in signoff/pending. The farthest divided-clock
sink lies 4.301 mm from the clk_core pin against the 4.3 mm planned, which
the floorplan check lists as open. The other targets of the clock report
are met with 50 ps or more: clk_div2 4.586 ns and clk_div4 4.175 ns against
4.8 ns, skew within a domain 0.311 ns, crossing pairs 0.519 ns and
clk_div4_out +0.009 to +0.086 ns against 0.3 ns.

The open items and estimates of release 1.0 (section 5.3) stand, but for
the hand-off port budgets, which now come from sign-off's extraction, and
the mutant survivors, which are now the despreader's (proved to change no
record) and the solver pipeline's flush (Ourense-CEQ testbench description,
section 6).

5.4 Hand-off views
------------------

``make views`` ran on release 1.0.1's checkout after its ``make signoff``
and built 77 files from R51's final database, with a manifest that names
commit 4a1d936 and a clean tree. The manifest was written again after the
run table and the crossing report excerpt, which ``make signoff`` rewrites
in the checkout, were restored, because the first one read those two files
as changed. Its LEF check passed against the DEF. Its
Liberty check passed with every port arc within 8.3 ps of flat timing on
the views' SPEF and every mean clock arrival within 4.9 ps of S15's (10 ps
allowed at each mode and corner). Both checks failed on their self-tests'
bad inputs, as they must. The views' SPEF is sign-off's extraction of each
corner, and the Ourense-CEQ Integration Notes give the arrivals and plain
port budgets of these views, one set for each corner.

6. Release 1.0
==============

6.1 Content
-----------

Release 1.0 is tag v1.0 on commit 828e691, on which ``make signoff`` ran on
a clean checkout with an empty build folder (layout R43, sign-off run S13).
It holds the RTL of the block with LANES = 3, the reference model and its
cases, the testbench and unit testbenches, the constraints of the functional
and scan shift modes, the layout flow from synthesis to GDS with its clock
tree trials and ECO stage, the sign-off configuration and the project's own
checks. The hand-off views are not committed. ``make views`` builds them
from the layout of record, and the Ourense-CEQ Integration Notes describe
them for the chip team. ``make views`` ran on v1.0's checkout after its
``make signoff`` and built 80 files, among them the GDS, DEF, LEF, six
Liberty abstracts (func and shift at ss, tt and ff), six standalone SDC
files, the netlists, three SPEF files, the crossing report and the divider
phase result, with a manifest that names commit 828e691 and a clean tree.
Its LEF check passed against the DEF, and its Liberty check passed with
every port arc within 7.7 ps of flat timing (10 ps allowed). Both checks
failed on their self-tests' bad inputs, as they must
(``make views-check-test``).

The commits after v1.0 change documents and run records, and the
extraction that the clock report, the crossing report, the routed timing
reports, the ECO stage and the views use, which now equals sign-off's
(section 5.3).

6.2 Signed off
--------------

Sign-off run S13 gave SIGNOFF PASS: all 29 checks that apply passed, among
them the comparison with the specification's locked limits, DRC, LVS, antennas, routing, the power grid and IR drop, setup, hold and
port skew in both modes at ss, tt and ff (worst setup +0.324 ns, worst hold
+0.102 ns), slew, capacitance and fanout, crossings, the register comparison
of the final netlist with the RTL, equivalence with the synthesized netlist,
the testbench on the RTL and on both netlists, coverage, mutants, size and
the die area goal. The pending list is empty. The project's own checks in the
same ``make signoff`` passed, 11 of 11: the scan shift through all eight
chains, the four-state reset check, the divider phase simulation, the clock
report and the crossing report at both corners, the floorplan and
utilization check, the routed-flow check and the equivalence proof of the
routed netlist against the RTL. That clock report timed the trees on the
router's own extraction, on which every clock target kept 123 ps or more at
ss. Timed on sign-off's extraction, R43 misses one of them (section 5.3). The
figures are in the README, runs/signoff.csv and the record R21 to R43
Register comparison and clock margins, section 4. Sign-off
runs S09 (commit 13e3479, without the last bench run), S10 (c1feeef), S11
(7796a3a) and S12 (b2c992d) gave the same figures on the same layout, but for
18 of 20 control mutants in S09. S09 to S11 ran in a folder without the
locked limits, so that their lock comparison did not apply.

6.3 Open items and estimates
----------------------------

Release 1.0 misses the specification's clk_core insertion target at ss.
On sign-off's extraction of R43 the latest clk_core register sits 4.210 ns
after the clk_core pin, 0.210 ns over the 4.0 ns target, and the mean is
4.096 ns (record R43 Clock figures on sign-off's extraction, section 4).
Sign-off run S13's own arrivals agree within 1.3 ps. The sign-off command does
not hold insertion delay to a limit, so S13 passed, but the project's clock
report fails at ss and signoff/pending lists the miss. The divided clocks
(4.527 and 4.288 ns against 4.8 ns), the skews and clk_div4_out (+0.276 ns
against 0.3 ns) meet their targets. The other items below are not failing
checks, but the chip team should know them.

.. list-table:: Open items and estimates of release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - Recoded RTL against the frozen RTL
     - Proved unit by unit (``make freeze-equivalence-units``, 14 of 14
       equivalent), with the frozen side free to start in any state and
       its unknown values taken as any value. The whole-design comparison
       (``make freeze-equivalence``) still ends without an answer within
       its budget (record R21 to R43 Register comparison and clock
       margins, section 5).
   * - SRAM timing views
     - Typical only, so paths through the SRAMs, the power and the IR drop
       are estimates, and SRAM input slews of up to 0.30 ns lie beyond the
       view's 0.04 ns range (worst 0.251 ns at ss).
   * - Mutant survivors
     - Three of 30 over all modules and one of 20 in control logic survive,
       each listed in the Ourense-CEQ testbench description, section 6,
       with what was found.
   * - Register comparison by random runs
     - 1,308 of 67,126 compare points of the register comparison rest on
       random cycles rather than a proof (multiplier and accumulator bits).
   * - Timing views
     - They carry no arc for clk_div4_out, and their clock-to-output arcs
       carry no derate (Ourense-CEQ Integration Notes, section 8).
   * - Hand-off port budgets
     - The views built on v1.0 counted each budget from mean clock arrivals
       on the router's own extraction, 0.049 to 0.243 ns below sign-off's.
       ``make views`` now writes the SPEF and the budgets from sign-off's
       extraction, and the Ourense-CEQ Integration Notes, section 4.3,
       give the budgets of R43 so made.
   * - Layouts elsewhere
     - Sign-off judged R43 only. A layout made at another thread count than
       eight was not judged. R43 built again from an empty build folder on
       a replaced build machine came out with the same routed database
       checksum (S11 to S13).
