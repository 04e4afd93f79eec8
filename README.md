# Ourense-CEQ

Ourense-CEQ is the HSPA+ uplink chip equalizer and 16QAM soft demapper of a
small-cell NodeB baseband ASIC, hardened as one flat block (`ourense_ceq`) on
sky130hd. Two receive antennas at two samples per chip fill a one-slot buffer
of ten 512x32 SRAMs. A shared pilot estimator and a direct banded MMSE tap
solver give each user's 64 fractionally spaced taps once per slot. Each user
lane equalizes, descrambles and despreads the SF2 and SF4 E-DPDCH pairs at 16
clk_core cycles per chip, and a tracker and a max-log demapper turn each 16QAM
symbol into four 6-bit LLRs, clipped to -31..+31, for the decoder through a
FIFO of 1,026 words, 1,024 of them in two SRAMs. clk_core runs at 115.2 MHz,
with clk_div2 and clk_div4 from an on-block divider, and an APB bank on pclk
holds the per-user settings. LANES is 3, set from the first synthesis' cell
count (runs/r02_lane_count.rst).

![Final layout of run R61, cells colored by unit, macros in grey (make picture)](doc/layout.png)

The latest release is 1.3, tag v1.3, whose layout and sign-off come from
commit 54de630; the later commits change documents, records and the pending
list, whose divided-clock reach row, met on R61, is gone. Its RTL
changed for two slot timing defects that broke slots under legal input: a
commit that moved an enabled user's OFFSET during a slot, and a realign of the
frame count while slots were in flight. Slot starts and deadlines now follow
each user's block in use, and a realign cuts every slot in flight in every
unit (doc/interface.rst, sections 4.1 and 5.2). The LLR clip of release 1.1 is
now in the RTL, so the layout R61 comes from synthesis on, and release 1.1's
metal-only ECO is no longer built (section Release 1.3 below,
doc/release_notes.rst, section 1). One `make signoff` on a clean checkout of
54de630, with an empty build folder, built R61 and signed it off in sign-off
run S20 to SIGNOFF PASS with 29 checks, and passed 10 of its 11 items. The
block is **not signed off** at two targets: clk_core's latest register sits
4.553 ns after the clk_core pin (4.0 ns allowed), and clk_div2's 4.838 ns (4.8
ns allowed). The ECO stage delays clk_core by 0.32 ns so that every crossing
pair meets its 0.6 ns limit, which moves clk_core's insertion that much
further from its target (runs/r17_slot_timing.rst). Both misses stand in
signoff/pending. The figures below come from S20 and from the other items of
the same `make signoff`, all on sign-off's extraction, unless a row names
another run. The run table is runs/runs.rst, with a record of each run that
decided something.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all | 54de630 |
| Setup after routing, every clock | 0 ns or more | +0.509 ns (func, ss), +7.105 ns (shift, ss) | S20 | 54de630 |
| Hold after routing, both modes | 0 ns or more | +0.127 ns (func, ff), +0.075 ns (shift, ff) | S20 | 54de630 |
| Insertion, clk_core, ss | 4.0 ns at most | **4.553 ns routed, missed** (mean 4.420 ns) | R61 | 54de630 |
| Insertion, divided clocks, ss | 4.8 ns at most | **clk_div2 4.838 ns, missed**; clk_div4 4.435 ns | R61 | 54de630 |
| Skew within each domain, ss | 0.6 ns at most | clk_core 0.182, clk_div2 0.247, clk_div4 0.257, pclk 0.066 ns | R61 | 54de630 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.454 ns routed | R61 | 54de630 |
| clk_div4_out against the port registers, ss | 0.3 ns at most | -0.034 to +0.183 ns routed | R61 | 54de630 |
| Crossing report, both corners | no violation | 11,610 endpoints, no setup, hold or register skew violation | R61 | 54de630 |
| Starting utilization | 55% (one point either way) | 54.5% net of the keep-out (placed: 58.5%) | S20 | 54de630 |
| Die area | 8,712,000 um2 at most | 8,712,000 um2 (3300 x 2640 um) | S20 | 54de630 |
| Cells | about 85,000 | 79,692 at three lanes | S20 | 54de630 |
| Throughput | 16 clk_core cycles per chip | 16.00 | S20, testbench | 54de630 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 (24 by the main bench alone), 19 of 20 | S20 | 54de630 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.4% of branches (98.2% and 95.7% by the main bench alone) | S20 | 54de630 |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R61 | 54de630 |
| Slew, capacitance, fanout, both modes | within limits | no pin over | S20 | 54de630 |
| SRAM input slew, ss | 0.30 ns at most | 0.240 ns worst | R61 | 54de630 |
| Register comparison with the RTL | proved | 7 of 7 items; 1,294 of 67,255 points on random runs | S20 | 54de630 |
| Routed netlist equal to the RTL | proved | proved | S20 (make signoff) | 54de630 |
| DRC and LVS | clean | 0 violations, LVS clean | S20 | 54de630 |
| Power of the workload |  | 190.3 mW, estimate | S20 | 54de630 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.33% (5.3 mV), estimate | S20 | 54de630 |
| Sign-off, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff/reports/signoff_s20.txt) | S20 | 54de630 |
| make signoff | every item passes | 10 of 11 items passed; the clock report fails on clk_core and clk_div2 insertion | S20 | 54de630 |

Figures marked as estimates rest on the SRAM's typical-only timing view or on
the 6 mW taken for each SRAM. The flow check (`make flow-check`) times R61 at
ss and at ff in both modes: setup +0.508 ns (func, ss) and +7.100 ns (shift,
ss), hold +0.131 ns (func, ff) and +0.077 ns (shift, ff).

## Release 1.3

Release 1.3 changes the function and builds a new layout.

- A commit that moves a user's OFFSET takes effect at the user's next slot
  start on the old offset, and no slot starts there unless the new offset
  keeps the same first macro. The slot in progress always ends on its own
  grid with its own deadline.
- A realign (a dfe_frame word where the count expects another sample) cuts
  every slot in flight: a slot whose lane has not started delivers no word,
  and a running slot delivers all its 1,920 words, computed from zero samples
  after the realign, with no tracker update from it. No lane reads a buffer
  word in the cycle in which it is written.
- Every LLR is clipped to -31..+31 in the RTL. The release 1.1 ECO's scripts
  and patches (eco/llr_clip, flow/eco_clip.tcl, signoff/ourense_ceq_eco.toml)
  stay in the tree, outside the build and CI, and run at commit 66436e6 (tag
  v1.2).
- The flow check times the routed layout at ff as well, each mode in a
  session of its own, and the clock report measures pclk's skew.
- The ECO stage puts a delay cell on each APB output for output hold at ff
  in shift, repeats its electrical round up to three times, and closes the
  crossing gap on sign-off's extraction by one delay cell of clk_core's root.

The testbench runs offset_move and realign (the two defects' inputs),
realign_running, realign_solve and frame_word in `make bench`. Each of the
first four, and the deadlines run, failed on the RTL before the change, and
all 17 runs pass in two- and four-state simulation on release 1.3
(tb/README.rst, section 6.5). The unit testbenches gained cases for both
rules and found one fault of the first form of the change, which was mended
(runs/r17_slot_timing.rst). CI (`make ci`) passed 22 of 22 checks on a
clean checkout of 54de630 with an empty HOME.

## State of the work

Closed with release 1.3: the slot timing defects at an OFFSET commit and at
a realign, with the model, the unit and top testbenches and the
specification's sections changed to match; the LLR clip in the RTL; hold at
the fast corner in the flow check; pclk's skew in the clock report (0.066 ns
on R61); and the crossing pairs on the new layout (0.454 ns).

Open: clk_core insertion at ss (4.553 ns against 4.0 ns) and clk_div2
insertion at ss (4.838 ns against 4.8 ns) on R61, both listed in
signoff/pending. The floorplan check's divided-clock reach, open on R51
(4.301 mm), is 4.291 mm on R61 against 4.3 mm planned, so its pending row is
gone. The
designed clock distributions of releases 1.1 and 1.2 are variants of the flow
(`make route CLOCK_TRUNKS=1` and `2`) that no release uses, and the review
findings C2, C3 and C5 to C7 and the branch step's B1 to B6 and B10 stay
open (doc/design_review.rst). The hand-off views were not built for release
1.3, so `make views` and its checks have not run on R61, and
doc/integration.rst gives R61's clock arrivals and budgets from S20.

The RTL was frozen at commit e892cc6 and changed three times after the
freeze, the third time for the slot timing defects and the LLR clip
(doc/specification.rst, section 9.1). Landed and passing: the RTL of every
unit at full size, the bit-exact model and sixteen test cases, the
self-checking testbench (17 runs in two- and four-state simulation, 12 of
them with two extra runs in sign-off, and on the synthesized and final
netlists from random starts), coverage, mutants, the lane clock gating probe,
the despreader mutant proof, the solver flush check, the divider phase
simulation, the reset check, the unit testbenches, the array order check,
the scan shift test through all eight chains, the constraints of both modes,
the flow from synthesis to GDS with its floorplan, spare cells, grid, scan,
clock tree and ECO stages, the floorplan and utilization check, the routed
flow check at ss and ff, the equivalence proof, the clock report, the
crossing report and `make signoff`.

Known weaknesses:

- Under the slot timing rules no deadline miss can occur at LANES = 3 with
  legal input, so STAT0.MISS and a lane start on held taps are checked only
  by the solver's and the lane's unit testbenches, and the mutant that drops
  lane 2's tap bank reset survives (tb/README.rst, section 6).
- The mutants check passes with the extra benches (26 of 30, 19 of 20 in
  control logic). By the main bench's twelve runs alone it catches 24 of 30,
  below 26, because the realign runs do not fit its time budget.
- The model refuses a realign within 100 clk_div2 cycles of a lane start or
  end, an estimate, a deadline or tap_load, or inside a noise job, where it
  cannot time the outcome, and the top-level cases stay clear of them.
- The recoded RTL was proved equal to the frozen RTL unit by unit before
  release 1.3 (`make freeze-equivalence-units`), but the third change alters
  the ingress, slot buffer, estimator, solver, lane, tracker and demapper, so
  those comparisons no longer hold and were not run on release 1.3. The
  whole-design comparison never ended within its budget.
- 1,301 of the register comparison's compare points (multiplier and
  accumulator bits) rested on random runs rather than a proof in release
  1.2, 7 of 7 items; 1,294 of 67,255 points on random runsNOTE.
- The SRAMs have a typical timing view only, so paths through them, the power
  and the IR drop are estimates, and the SRAM inputs' slews of up to 0.30 ns
  lie beyond the view's 0.04 ns range.
- The clock tree stage aims clk_core from placement estimates, which put
  R61's clk_div2 tree 0.19 ns early, and the ECO stage corrects the crossing
  gap by one delay cell swap. Another placement may need more than one cell.
- Sign-off judged layout R61 only, at eight threads. CI builds the layout in
  a folder of its own, which sign-off does not judge.

## Tools

The project needs the sign-off command `signoff`, the kit sky130A
(sky130_fd_sc_hd and sky130_sram_macros), OpenROAD-flow-scripts as installed
on the build machine, Yosys with its read_slang front end for the array order
check, KLayout's Python module for the layout picture, and Python 3 with
NumPy. The team's synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Hand-off views

`make views` builds the views below from the final layout into
`build/flow/handoff`, with a manifest that names the commit and run and a
checksum of every file. doc/integration.rst gives the chip team the clocks,
resets, port budgets, scan hook-up, power feeds and keep-out that go with
them. Its SPEF is the final layout's extraction as sign-off makes it
(`make parasitics`), and its checks read sign-off's report of the same
layout (`HANDOFF_SIGNOFF`, by default that of `make signoff`). It was not
run on release 1.3. On release 1.2's checkout (66436e6) it built 77 files
from that release's layout and S19's report, both checks passed (port arcs
within 8.3 ps of flat timing, mean clock arrivals within 5.0 ps of S19's),
and both checks' self-tests failed on their bad inputs, as they must. Those
views are of release 1.2's layout and do not serve release 1.3.

| View | Content | Target | Check |
|---|---|---|---|
| GDS | full layout, the SRAM layouts merged in | `make views` | twelve SRAM instances in the GDS and the DEF |
| DEF | placed and routed layout | `make views` | none of its own |
| LEF | outline, pins, met5 supply pins, obstructions on met1 to met4 but not over the keep-out | `make views` | outline, pins and obstructions against the DEF (`make views-check`) |
| Liberty | timing model per mode (func, shift) at ss, tt and ff | `make views` | port arcs within 10 ps of flat timing at the same mode and corner, mean clock arrivals within 10 ps of sign-off's (`make views-check`) |
| Netlist | Verilog, with and without supply pins | `make views` | none of its own |
| SPEF | parasitics at ss, tt and ff, extracted as sign-off extracts | `make views` | none of its own |
| SDC | standalone constraints per mode and corner, port budgets as plain numbers from the clock ports | `make views` | read in the Liberty check's flat timing |
| Crossing report | worst path and skew at every crossing endpoint, both corners | `make views` | fails on any violation |
| Divider phase | result of the divider phase simulation | `make views` | fails unless both simulators pass |

Both view checks have self-tests that corrupt a copy and must fail
(`make views-check-test`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It ends with a line that counts the checks that passed and failed. `make
signoff` runs outside CI: it builds the layout, runs the sign-off command and
the project's own checks, and ends with one line per item. The main targets
are listed below, and every result goes under `build/`.

| Target | Result |
|---|---|
| `make synth` | netlist and cell count by unit |
| `make place`, `make cts`, `make route`, `make gds` | layout stages, a database after each; cts starts with the clock tree trials, route ends with the ECO stage |
| `make parasitics` | extraction of the routed layout at ss, tt and ff, as sign-off extracts |
| `make timing-place`, `timing-cts`, `timing-route`, `timing-shift` | slack per clock at ss, SRAM input slews |
| `make timing-route-fast`, `timing-shift-fast` | setup and hold per clock of the routed layout at ff, each mode in a session of its own |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan`, `check-utilization` | floorplan, scan and starting utilization targets |
| `make flow-check`, `flow-check-test` | router DRC, antennas, unrouted nets, slew and capacitance after the ECO stage, SRAM input slews, and setup and hold at ss and ff against the pending list; the test shows it failing on bad inputs |
| `make clock-report`, `clock-report-test` | insertion delay and skew of the clock trees, pclk included, both corners, in `build/flow/reports/base`; the test shows it failing on a skew over its limit |
| `make crossing-report` | worst path and skew at every crossing endpoint, both corners, in `build/flow/reports/base` and `signoff/reports/crossings.txt` |
| `make scan-shift` | shift through every chain of the latest layout |
| `make bench`, `divphase`, `reset-x`, `units` | testbench, divider phase, reset and unit simulations |
| `make despreader-proof`, `solver-flush-check` | the two surviving mutants against the RTL, each with its bad inputs |
| `make array-order` | flip-flop names against their bits as the register comparison reads the RTL |
| `make equivalence`, `freeze-equivalence`, `freeze-equivalence-units` | routed netlist against the RTL, recoded RTL against the frozen RTL, whole and unit by unit |
| `make signoff` | the whole sign-off of record |
| `make views`, `views-check` | hand-off views and their checks |
| `make picture` | picture of the final layout |

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking and each unit's section.
- `doc/interface.rst`: ports, registers and outcomes at the boundary.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/design_review.rst`: the review findings and their cover.
- `doc/release_notes.rst`: releases 1.0, 1.0.1, 1.1, 1.2 and 1.3.
- `eco/llr_clip/README.rst`: the release 1.1 patches and targets, which run at tag v1.2.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/reports/`: excerpts of the sign-off reports and of the crossing
  report.
