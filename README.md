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

![Final layout of run R64, cells colored by unit, macros in grey (make picture)](doc/layout.png)

The latest release is 1.4, tag v1.4, whose layout and sign-off come from
commit ef9a1f7; the later commits change documents and records. Its RTL
changed for one defect that broke slots under legal input: a commit whose
load fell at the clk_core edge that takes a user's first sample word, or up
to two edges after it, gave that slot fields of two settings images. Each
user's slot decode and context latch now read one settings image
(doc/interface.rst, section 5.2). The layout R64 is new from synthesis on,
and its clock tree and ECO stages now meet every clock target (section
Release 1.4 below, doc/release_notes.rst, section 1). One `make signoff` on a
clean checkout of ef9a1f7, with an empty build folder, built R64 and signed
it off in sign-off run S21 to SIGNOFF PASS with 29 checks, and passed
all 11 of its items, and `make views` on the same checkout built and
checked its hand-off views. The figures below come from S21 and from the
other items of the same `make signoff`, all on sign-off's extraction,
unless a row names another run. The run table is runs/runs.rst, with a
record of each run that decided something.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all | ef9a1f7 |
| Setup after routing, every clock | 0 ns or more | +0.543 ns (func, ss), +7.965 ns (shift, ss) | S21 | ef9a1f7 |
| Hold after routing, both modes | 0 ns or more | +0.070 ns (func, ff), +0.046 ns (shift, ff) | S21 | ef9a1f7 |
| Insertion, clk_core, ss | 4.0 ns at most | 3.768 ns routed (mean 3.710 ns) | R64 | ef9a1f7 |
| Insertion, divided clocks, ss | 4.8 ns at most | clk_div2 4.199 ns, clk_div4 3.961 ns | R64 | ef9a1f7 |
| Skew within each domain, ss | 0.6 ns at most | clk_core 0.153, clk_div2 0.097, clk_div4 0.177, pclk 0.054 ns | R64 | ef9a1f7 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.526 ns routed | R64 | ef9a1f7 |
| clk_div4_out against the port registers, ss | 0.3 ns at most | -0.297 to -0.149 ns routed | R64 | ef9a1f7 |
| Crossing report, both corners | no violation | 11,642 endpoints, no setup, hold or register skew violation | R64 | ef9a1f7 |
| Starting utilization | 55% (one point either way) | 54.6% net of the keep-out (placed: 58.5%) | S21 | ef9a1f7 |
| Die area | 8,712,000 um2 at most | 8,712,000 um2 (3300 x 2640 um) | S21 | ef9a1f7 |
| Cells | about 85,000 | 80,769 at three lanes | S21 | ef9a1f7 |
| Throughput | 16 clk_core cycles per chip | 16.00 | S21, testbench | ef9a1f7 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 (24 by the main bench alone), 19 of 20 (18 by the main bench alone) | S21 | ef9a1f7 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.3% of branches (98.2% and 95.6% by the main bench alone) | S21 | ef9a1f7 |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R64 | ef9a1f7 |
| Slew, capacitance, fanout, both modes | within limits | no pin over | S21 | ef9a1f7 |
| SRAM input slew, ss | 0.30 ns at most | 0.268 ns worst | R64 | ef9a1f7 |
| Register comparison with the RTL | proved | 7 of 7 items; 1,315 of 67,684 points on random runs | S21 | ef9a1f7 |
| Routed netlist equal to the RTL | proved | proved | S21 (make signoff) | ef9a1f7 |
| DRC and LVS | clean | 0 violations, LVS clean | S21 | ef9a1f7 |
| Power of the workload |  | 190.2 mW, estimate | S21 | ef9a1f7 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.33% (5.3 mV), estimate | S21 | ef9a1f7 |
| Sign-off, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff/reports/signoff_s21.txt) | S21 | ef9a1f7 |
| make signoff | every item passes | 11 of 11 items passed | S21 | ef9a1f7 |
| Hand-off views and their checks | built, checks pass | 77 files; Liberty arcs within 8.5 ps of flat timing, clock arrivals within 3.4 ps of S21, LEF as the DEF | make views | ef9a1f7 |

Figures marked as estimates rest on the SRAM's typical-only timing view or on
the 6 mW taken for each SRAM. The flow check (`make flow-check`) times R64 at
ss and at ff in both modes: setup +0.553 ns (func, ss) and +7.965 ns (shift,
ss), hold +0.075 ns (func, ff) and +0.050 ns (shift, ff).

## Release 1.4

Release 1.4 changes the function in the ingress and builds a new layout.

- Each user's slot decode and context latch read one settings image, which
  takes the active settings and north word at every clk_core edge but those
  from edge 2 of a sample word to the edge that sets its wr_valid. A commit
  load at the edge that takes a slot's first sample word, or before it,
  applies to the slot, and a later one from the next slot start; no slot
  mixes two images. The shared offset divider is gone.
- The clock tree script sizes the clk_core mux like the divided ones and
  puts each divided tree's first inverter beside its mux. The ECO stage
  sizes up late clock branches and sets the clk_core and clk_div4 root
  chains from the crossing register pairs on sign-off's extraction. R64
  meets every clock target (runs/r18_settings_image.rst).
- The hand-off views of R64 are built and checked.

The testbench places a commit load at each clk_core edge near a slot start
of each user (25 runs, tb/README.rst, section 2.4). On the RTL before the
change 12 of them failed, at loads from E - 2 to E + 2 depending on the
user; all 42 runs of `make bench` pass in two- and four-state simulation on
release 1.4. CI (`make ci`) passed 22 of 22 checks on a clean checkout of
ef9a1f7 with an empty HOME.

## State of the work

Closed with release 1.4: the commit at a slot start, with the model, the
testbench and the specification's sections changed to match; clk_core and
clk_div2 insertion at ss (3.768 and 4.199 ns on R64, against 4.0 and
4.8 ns), with every other clock target met; and the hand-off views of the
layout of record, with their checks.

Open: the designed clock distributions of releases 1.1 and 1.2 are variants
of the flow (`make route CLOCK_TRUNKS=1` and `2`) that no release uses, and
the review findings C2, C3 and C5 to C7 and the branch step's B1 to B6 and
B10 stay open (doc/design_review.rst). signoff/pending lists nothing.

The RTL was frozen at commit e892cc6 and changed four times after the
freeze, the third time for the slot timing defects and the LLR clip and the
fourth for the settings image (doc/specification.rst, section 9.1). Landed
and passing: the RTL of every unit at full size, the bit-exact model and 22
test cases, the self-checking testbench (42 runs in two- and four-state
simulation, 12 of them with two extra runs in sign-off, and on the
synthesized and final netlists from random starts), coverage, mutants, the
lane clock gating probe, the despreader mutant proof, the solver flush
check, the divider phase simulation, the reset check, the unit testbenches,
the array order check, the scan shift test through all eight chains, the
constraints of both modes, the flow from synthesis to GDS with its
floorplan, spare cells, grid, scan, clock tree and ECO stages, the
floorplan and utilization check, the routed flow check at ss and ff, the
equivalence proof, the clock report, the crossing report, `make signoff`
and `make views` with its checks.

Known weaknesses:

- Under the slot timing rules no deadline miss can occur at LANES = 3 with
  legal input, so STAT0.MISS and a lane start on held taps are checked only
  by the solver's and the lane's unit testbenches, and the mutant that drops
  lane 2's tap bank reset survives (tb/README.rst, section 6).
- The mutants check passes with the extra benches (26 of 30, 19 of 20 in
  control logic). By the main bench's twelve runs alone it catches 24 of 30,
  below 26, because the realign and commit_edge runs do not fit its time
  budget.
- The placed commit runs see the load only through the Interface Manual's
  timing rule, each user alone, one DFE phase per load edge, with the setup
  edge kept clear of clk_div4 edges, so the synchronizer's window is not
  exercised (tb/README.rst, section 1.5).
- The model refuses a realign within 100 clk_div2 cycles of a lane start or
  end, an estimate, a deadline or tap_load, or inside a noise job, where it
  cannot time the outcome, and the top-level cases stay clear of them.
- The recoded RTL was proved equal to the frozen RTL unit by unit before
  release 1.3 (`make freeze-equivalence-units`), but the third and fourth
  changes alter the ingress, slot buffer, estimator, solver, lane, tracker
  and demapper, so those comparisons no longer hold and were not run on
  release 1.4. The whole-design comparison never ended within its budget.
- 1,315 of the register comparison's 67,684 compare points (multiplier and
  accumulator bits) rest on 20,000 random cycles rather than a proof.
- The SRAMs have a typical timing view only, so paths through them, the power
  and the IR drop are estimates, and the SRAM inputs' slews of up to 0.30 ns
  lie beyond the view's 0.04 ns range.
- The depth of the builder's clk_div2 tree moves with the placement (3.154 ns
  on R62 and R63, 2.691 ns on R64), and clk_core follows it through the
  crossing pairs, so another placement can miss the clock targets again.
  clk_div4_out keeps 3 ps of its 0.3 ns limit on R64.
- Sign-off judged layout R64 only, at eight threads. CI builds the layout in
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
layout (`HANDOFF_SIGNOFF`, by default that of `make signoff`). On release
1.4's checkout (ef9a1f7), after the `make signoff` of S21, it built 77 files
from R64 with a clean tree, both checks passed (the 4,200 port arcs within
8.5 ps of flat timing, mean clock arrivals within 3.4 ps of S21's, the LEF's
191 pins and obstructions as in the DEF and nothing in the keep-out), and
both checks' self-tests failed on their bad inputs, as they must.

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
- `doc/release_notes.rst`: releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.4.
- `eco/llr_clip/README.rst`: the release 1.1 patches and targets, which run at tag v1.2.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/reports/`: excerpts of the sign-off reports and of the crossing
  report.
