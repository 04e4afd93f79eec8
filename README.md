# Ourense-CEQ

Ourense-CEQ is the HSPA+ uplink chip equalizer and 16QAM soft demapper of a
small-cell NodeB baseband ASIC, hardened as one flat block (`ourense_ceq`) on
sky130hd. Two receive antennas at two samples per chip fill a one-slot buffer
of ten 512x32 SRAMs. A shared pilot estimator and a direct banded MMSE tap
solver give each user's 64 fractionally spaced taps once per slot. Each user
lane equalizes, descrambles and despreads the SF2 and SF4 E-DPDCH pairs at 16
clk_core cycles per chip, and a tracker and a max-log demapper turn each 16QAM
symbol into four 6-bit LLRs for the decoder through a FIFO of 1,026 words,
1,024 of them in two SRAMs. clk_core runs at 115.2 MHz, with clk_div2 and clk_div4 from an on-block
divider, and an APB bank on pclk holds the per-user settings. LANES is 3,
set from the first synthesis' cell count (runs/r02_lane_count.rst).

![Final layout of run R51, cells colored by unit, macros in grey (make picture)](doc/layout.png)

The latest release is 1.2, tag v1.2 on commit 66436e6. It keeps release
1.1's function and layout, the LLR clip as a metal-only ECO (E2) on release
1.0.1's layout R51, and gives each level's clock and crossing reports a
folder of their own (section Release 1.2 below, doc/release_notes.rst,
section 1). Release 1.1 is tag v1.1 on commit c51341e and release 1.0.1 tag
v1.0.1 on commit 4a1d936 (doc/release_notes.rst, sections 2 and 3). One
`make signoff` on a clean checkout of 66436e6, with an empty build folder,
built R51 again byte for byte, signed off the released level in sign-off
run S18 and the ECO in S19, each to SIGNOFF PASS, and passed 14 of its 16
items. The block is **not signed off** at one target: both levels' clock
reports fail at ss because clk_core's latest register sits 4.196 ns after
the clk_core pin, against the specification's 4.0 ns. Three attempts at the
tree builder's trees (runs/r12_clock_attempts.rst) and two designed
distributions with repeated trunks, six layouts in all
(runs/r15_clock_trunks.rst, runs/r16_hybrid_trunks.rst), missed that target.
The miss stands in signoff/pending with its best figure, its stage-by-stage
arrivals against the budget and what limits them (doc/specification.rst,
section 3.3). The figures below come from S18 and S19 and from the clock and
crossing reports of the same `make signoff`, all on sign-off's extraction.
The run table is runs/runs.rst, and the runs of these releases are recorded
in runs/r11_spare_cells.rst to runs/r16_hybrid_trunks.rst. The commits
after 66436e6 change documents and records, and move the scan shift test's
pattern for the simulator's banner lines into the tool settings, which
changes no layout input (the test passed with it on 66436e6's build).

## Targets and results

The table gives the released level of 1.0.1, which releases 1.1 and 1.2
keep, as `make signoff` on a clean checkout of 66436e6 built it again byte
for byte and signed it off in run S18. Runs S15 (on 4a1d936) and S16 (on
c51341e) gave the same figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all | 66436e6 |
| Setup after routing, every clock | 0 ns or more | +0.421 ns (func, ss), +7.851 ns (shift, ss) | S18 | 66436e6 |
| Hold after routing, both modes | 0 ns or more | +0.096 ns (func, ff), +0.037 ns (shift, ff) | S18 | 66436e6 |
| Insertion, clk_core, ss | 4.0 ns at most | **4.196 ns routed, missed** (mean 4.096 ns) | R51, S18 | 66436e6 |
| Insertion, divided clocks, ss | 4.8 ns at most | clk_div2 4.586 ns, clk_div4 4.175 ns routed | R51, S18 | 66436e6 |
| Skew within each domain, ss | 0.6 ns at most | 0.311 ns or less routed | R51, S18 | 66436e6 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.519 ns routed | R51, S18 | 66436e6 |
| clk_div4_out against the port registers, ss | 0.3 ns at most | +0.009 to +0.086 ns routed | R51, S18 | 66436e6 |
| Clock margins, ss | 50 ps aimed at on every insertion and skew target | clk_core insertion 196 ps over its target; 81 ps at crossing pairs, 214 ps or more elsewhere | R51, S18 | 66436e6 |
| Crossing report, both corners | no violation | 11,430 endpoints, no setup, hold or register skew violation | R51, S18 | 66436e6 |
| Starting utilization | 55% (one point either way) | 54.5% net of the keep-out (placed: 58.4%) | R51, S18 | 66436e6 |
| Die area | 8,712,000 um2 at most | 8,712,000 um2 (3300 x 2640 um) | S18 | 66436e6 |
| Cells | about 85,000 | 81,032 at three lanes | S18 | 66436e6 |
| Spare cells | about 1% of the cell area | 1,536 cells in 120 groups, 1.02% | R51 | 4a1d936 |
| Throughput | 16 clk_core cycles per chip | 16.00 | S18, testbench | 66436e6 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30 (28 by the main bench alone), 19 of 20 | S18 | 66436e6 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.1% of branches | S18 | 66436e6 |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R51, S18 | 66436e6 |
| Slew, capacitance, fanout, both modes | within limits | no pin over | S18 | 66436e6 |
| SRAM input slew, ss | 0.30 ns at most | 0.240 ns worst | R51, S18 | 66436e6 |
| Register comparison with the RTL | proved | 7 of 7 items; 1,301 of 67,126 points on random runs | S18 | 66436e6 |
| Routed netlist equal to the RTL | proved | proved | S18 (make signoff) | 66436e6 |
| DRC and LVS | clean | 0 violations, LVS clean | S18 | 66436e6 |
| Power of the workload |  | 190.0 mW, estimate | S18 | 66436e6 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.33% (5.3 mV), estimate | S18 | 66436e6 |
| Sign-off, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S18 | 66436e6 |
| make signoff | every item passes | 14 of 16 items passed; both levels' clock reports fail on clk_core insertion | S18, S19 | 66436e6 |

Figures marked as estimates rest on the SRAM's typical-only timing view or on
the 6 mW taken for each SRAM.

## Release 1.2

Release 1.2 keeps release 1.1's function and its layouts, which its `make
signoff` built again, R51 byte for byte and the ECO E2 with the same 0
cells changed and 64 nets rerouted. It changes the
project's checks and trial flows. Each level's clock and crossing reports
go to a folder of their own (`build/flow/reports/base` and
`build/flow/reports/eco`), `make signoff` runs both reports on the ECO's
layout as well and reads each level's own files in its summary, and `make
solver-flush-check` runs the solver with the flush mutant beside the RTL in
CI. The two trial clock distributions are variants of the flow that
`make` without `CLOCK_TRUNKS` does not build. The figures below come from
the `make signoff` on a clean checkout of 66436e6
(signoff/reports/signoff_s18_s19.txt). `make ci` passed 27 of 27 checks on
a clean checkout of the same commit with an empty HOME.

| Figure | Goal or limit | Measured | Run |
|---|---|---|---|
| Sign-off of the released level | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S18 |
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen check and goals among them | S19 |
| clk_core insertion, ss, each level | 4.0 ns at most | **4.196 ns, missed**, in each level's own clock report | S18, S19 |
| Crossing report, each level, both corners | no violation | 11,430 endpoints, no violation, at each level | S18, S19 |
| Routed netlists equal to the RTL, and the ECO's to the patched RTL | proved | proved | make signoff, 66436e6 |
| make signoff, both levels | every item passes | 14 of 16; both clock reports fail on clk_core insertion | S18, S19 |
| Hand-off views from the ECO's layout | both checks pass | 77 files; port arcs within 8.3 ps of flat timing, clock arrivals within 5.0 ps of S19's | make views, 66436e6 |

## Release 1.1

Release 1.1 clips every LLR on sb_data to -31..+31, where 1.0.1 gave
-32..+31, and changes nothing else. The 1.0.1 RTL, scripts and settings stay
as released, so `make` still builds the 1.0.1 layout. The RTL, model and
testbench changes are patches in `eco/llr_clip`, which `make eco-tree`
applies to a copy under `build/eco`, and the layout change is a metal-only
ECO on the released routed database (`make eco-route`, `make eco-gds`) that
rewires 24 spare gates near the LLR registers. It has its own sign-off
configuration, `signoff/ourense_ceq_eco.toml`, with the same locked limits,
a frozen table against the released layout and goals of no cell added,
removed, moved or resized and at most 97 rerouted nets (doc/specification.rst,
section 11). `make signoff` builds and signs off both levels, and CI routes
the ECO and proves it equal to the patched RTL. `make views` builds the
hand-off views from the ECO's layout (`HANDOFF_STAGE=final` gives 1.0.1's).
The ECO's run is E2 (runs/r14_eco_clip.rst), and its figures come from the
`make signoff` on a clean checkout of c51341e.

| Figure | Goal or limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen check and goals among them | S17 |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | S17 |
| Nets rerouted | 97 at most | 64 (61 touched by the ECO) | S17, E2 |
| Spare gates used | | 24 two-input gates from three spare groups | E2 |
| Setup, hold after the ECO | 0 ns or more | +0.419 ns, +0.037 ns (S17); whole-layout worst at ss and ff unchanged from R51 | S17, E2 |
| Clock figures after the ECO, ss | as 1.0.1 | as R51, but clk_div4 2 ps later (max 4.177 ns) | E2 |
| ECO netlist equal to the patched RTL | proved | proved | make signoff, c51341e |
| Patched case on the released RTL | fails | fails, 816 LLRs at -32 | E2 |
| make signoff, both levels | every item passes | 13 of 14; the clock report fails on the released level's clk_core insertion | S16, S17 |

## State of the work

Closed with release 1.0.1: the clock figures of record on sign-off's
extraction, the hand-off views from that extraction, the spare cells, the
tests and proof for the surviving mutants, and the crossing skew on the
layout with spare cells, which the clock tree script's branch step fixed
(runs/r13_crossing_branches.rst). Release 1.1, the LLR clip as a metal-only
ECO on release 1.0.1, is made and signed off as an ECO (S17). Closed with
release 1.2: each level's clock and crossing reports in a folder of their
own, read by `make signoff`'s summary, and the solver flush mutant's
side-by-side simulation (`make solver-flush-check`, in CI).

Open: clk_core insertion at ss (4.196 ns against 4.0 ns), at both levels,
and the distance from the clk_core pin to the farthest divided-clock sink
(4.301 mm against 4.3 mm planned) for the floorplan check, both listed in
signoff/pending. After release 1.1 a designed clock distribution was
planned with a stage-by-stage budget (doc/specification.rst, section 3.3),
measured on a routed trunk, reviewed before it was built
(doc/design_review.rst, section 4) and tried as a variant of the flow, `make
route CLOCK_TRUNKS=1`, in layouts R52 to R54 (runs/r15_clock_trunks.rst). It
puts repeated clkinv_16 trunks from the roots to taps over groups of sinks,
gives the crossing registers taps with leaf buffers of their own and trims
the groups on sign-off's extraction. A second trial, `make route
CLOCK_TRUNKS=2`, keeps the builder's trees for every sink that no crossing
limit binds and gives trunks to clk_core and clk_div2's crossing registers
only, in layouts R55 to R57 (runs/r16_hybrid_trunks.rst). It was built
without a review of its own. No trial met the clock targets. The nearest,
R55, gave clk_core 4.172 ns with a crossing pair of 0.576 ns. Root buffer
stages of about 0.3 ns each, the slot buffer's far capture registers 3.4 to
3.7 mm of trunk from the generator and the spread of the builder's trees
from one placement to the next each cost 0.1 to 0.4 ns against the 0.6 ns
skew limits. The released distribution stays, and `make` without the
variable builds R51 as before. The review's findings C2, C3 and C5 to C7,
and the branch step's B1 to B6 and B10, are open.

The RTL was frozen at commit e892cc6 and changed twice after the freeze, both
times for the sign-off command's register comparison (doc/specification.rst,
section 9.1). It has not changed since release 1.0 and is locked. Landed and
passing: the RTL of every unit at full size, the bit-exact model and eleven
test cases, the self-checking testbench (twelve runs in two- and four-state
simulation, and on the synthesized and final netlists from random starts in
sign-off), coverage, mutants, the lane clock gating probe, the despreader
mutant proof, the solver flush check, the divider phase simulation, the reset
check, the unit testbenches, the check of flip-flop names against their bits
as the register comparison reads the RTL, the scan shift test through all
eight chains, the constraints of both modes, the flow from synthesis to GDS
with its floorplan, spare cells, grid, scan and clock-tree hooks, the clock
tree trials and the ECO stage, the floorplan and utilization check, the
routed-flow check, the equivalence proof, the unit-by-unit proof of the
recoded RTL against the frozen RTL, the clock report, the crossing report,
`make signoff` and `make views` with the hand-off views' checks.

Known weaknesses:

- The recoded RTL is proved equal to the frozen RTL unit by unit (`make
  freeze-equivalence-units`, 14 of 14 comparisons equivalent), but the
  whole-design comparison (`make freeze-equivalence`) still ends without an
  answer within its budget. The unit proofs let the frozen side start in any
  state, take its unknown values as any value and do not look for glitches
  on clocks and resets (doc/specification.rst, section 9.1). Neither
  comparison runs in CI, since both read the frozen commit from the
  repository's history.
- 1,301 of the register comparison's 67,126 compare points (multiplier and
  accumulator bits) rest on random runs of 20,000 cycles, not on a proof.
- Two mutants survive the main bench (S15). The lane clock gate's mutant is
  caught only by an extra bench with a probe on the gate cells, which does
  not count at a release. The despreader's mutant is proved to change no
  record at the lane's chip pace (`make despreader-proof`). The solver
  pipeline's flush mutant cannot change an output of the solver, because
  its escaped result lands only where the solve's fixed schedule writes
  over it or multiplies it by zero. That rests on a reading of the RTL,
  which a side-by-side simulation at every cancel offset of a solve
  supports (`make solver-flush-check`), and the equivalence checker did not
  finish a proof of it (tb/README.rst, section 6.2).
- The SRAMs have a typical timing view only, so paths through them, the power
  and the IR drop are estimates, and the SRAM inputs' slews of up to 0.30 ns
  lie beyond the view's 0.04 ns range.
- Release 1.0's clock report, crossing report, ECO stage and views timed on
  the router's own extraction, which gave the clock trunks of R43 9% less
  capacitance than sign-off's and its clock arrivals 0.05 to 0.33 ns early.
  Every figure of record now uses sign-off's extraction
  (runs/r10_extraction.rst). Which extraction is nearer the silicon is not
  known.
- The clock tree script's branch step was reviewed only after release 1.0.1
  was built with it, and its review findings are open (doc/design_review.rst,
  section 3). It judges a branch by the places of its two ends and its moves
  on the placement estimate, which differs from sign-off's extraction by up
  to 0.15 ns per leaf group, it does not judge the registers left on the net
  that a cell leaves (54 of them came 0.25 ns earlier on R51), and it was
  tried on R51's placement only. R51 meets every clock target but clk_core
  insertion, but another placement is not known to.
- The trial distribution's aims were set in the clock tree stage's session,
  which holds both corners, and there clk_div4's arrivals read 0.71 ns later
  than in a session of the slow corner alone. R54's clk_div4 and clk_core
  aims were therefore set too late (runs/r15_clock_trunks.rst).
- The second trial's layouts were timed at ss alone and not at ff or in
  shift, and its ECO stage left slew and capacitance violations on R55 and
  R57.
- Sign-off judged layout R51 only, at eight threads. CI builds the layout in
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

`make views` builds the views below from the layout of record into
`build/flow/handoff`, from the ECO's layout of releases 1.1 and 1.2 unless
`HANDOFF_STAGE=final` names the released layout, with a manifest that names the commit and run and a
checksum of every file. doc/integration.rst gives the chip team the clocks,
resets, port budgets, scan hook-up, power feeds and keep-out that go with
them. Its SPEF is the final layout's extraction as sign-off makes it
(`make parasitics`), and its checks read sign-off's report of the same
layout (`HANDOFF_SIGNOFF`, by default that of `make signoff`). On the
checkout of commit 4a1d936 (release 1.0.1), after its `make signoff`, it
built 77 files from R51's final database and S15's report, with a manifest
naming that commit and a clean tree. The LEF check passed, every Liberty
port arc came within 8.3 ps of flat timing, every mean clock arrival within
4.9 ps of S15's, and both checks' self-tests failed on their bad inputs, as
they must. On the checkout of c51341e (release 1.1) it built 77 files from
the ECO's final database and S17's report, with a manifest naming that
commit and a clean tree, and both checks passed with the same figures (port
arcs within 8.3 ps, arrivals within 5.0 ps of S17's). On the checkout of
66436e6 (release 1.2) it built 77 files from the same ECO database and
S19's report, with a manifest naming that commit and a clean tree, and both
checks passed with the same figures (arrivals within 5.0 ps of S19's).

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
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan`, `check-utilization` | floorplan, scan and starting utilization targets |
| `make flow-check` | router DRC, antennas, unrouted nets, slew and capacitance after the ECO stage, SRAM input slews and slack against the pending list |
| `make clock-report` | insertion delay and skew of the clock trees, both corners, in `build/flow/reports/base` |
| `make crossing-report` | worst path and skew at every crossing endpoint, both corners, in `build/flow/reports/base` and `signoff/reports/crossings.txt` |
| `make scan-shift` | shift through every chain of the latest layout |
| `make bench`, `divphase`, `reset-x`, `units` | testbench, divider phase, reset and unit simulations |
| `make despreader-proof`, `solver-flush-check` | the two surviving mutants against the RTL, each with its bad inputs |
| `make array-order` | flip-flop names against their bits as the register comparison reads the RTL |
| `make equivalence`, `freeze-equivalence`, `freeze-equivalence-units` | routed netlist against the RTL, recoded RTL against the frozen RTL, whole and unit by unit |
| `make signoff` | the whole sign-off of record, the released level and the ECO |
| `make eco-tree`, `eco-synth`, `eco-bench` | patched copy, its synthesis and testbench |
| `make eco-bench-released`, `eco-bench-released-test` | the patched workload run fails on the released RTL, and the check refuses the patched RTL |
| `make eco-route`, `eco-gds`, `eco-timing`, `eco-equivalence`, `eco-signoff` | the ECO's layout, GDS, timing before and after, proof and sign-off |
| `make eco-clock-report`, `eco-crossing-report` | the clock and crossing reports of the ECO's routed layout, in `build/flow/reports/eco` and `signoff/reports/crossings_eco.txt` |
| `make views`, `views-check` | hand-off views and their checks |
| `make picture` | picture of the final layout |

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking and each unit's section.
- `doc/interface.rst`: ports, registers and outcomes at the boundary.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/design_review.rst`: the review findings and their cover.
- `doc/release_notes.rst`: releases 1.0, 1.0.1, 1.1 and 1.2.
- `eco/llr_clip/README.rst`: the release 1.1 patches and targets.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/reports/`: excerpts of the sign-off reports and of each level's
  crossing report.
