# Ourense-CEQ

Ourense-CEQ is the HSPA+ uplink chip equalizer and 16QAM soft demapper of a
small-cell NodeB baseband ASIC, hardened as one flat block (`ourense_ceq`) on
sky130hd. Two receive antennas at two samples per chip fill a one-slot buffer
of ten 512x32 SRAMs. A shared pilot estimator and a direct banded MMSE tap
solver give each user's 64 fractionally spaced taps once per slot. Each user
lane equalizes, descrambles and despreads the SF2 and SF4 E-DPDCH pairs at 16
clk_core cycles per chip, and a tracker and a max-log demapper turn each 16QAM
symbol into four 6-bit LLRs for the decoder through a 1024-word FIFO in two
SRAMs. clk_core runs at 115.2 MHz, with clk_div2 and clk_div4 from an on-block
divider, and an APB bank on pclk holds the per-user settings. LANES is 3,
set from the first synthesis' cell count (runs/r02_lane_count.rst).

![Final layout of run R43, cells colored by unit, macros in grey (make picture)](doc/layout.png)

The block is **not signed off**. One `make signoff` on a clean checkout of
commit 828e691, with an empty build folder, built layout R43, ran sign-off
run S13 to SIGNOFF PASS and passed all eleven of its items, and that commit
is tagged v1.0 (doc/release_notes.rst, Ourense-CEQ Release 1.0). Its clock
report, however, timed the trees on the router's own extraction. Timed on
sign-off's extraction, clk_core insertion at ss is 4.210 ns against the
specification's 4.0 ns, so release 1.0 misses that target
(runs/r10_extraction.rst, signoff/pending). The figures below come from S13
and, for the clock trees, the crossings and the SRAM slews, from R43 timed on
sign-off's extraction after the release (runs/r10_extraction.rst). The run
table is runs/runs.rst, and the runs of this release are recorded in
runs/r09_closure.rst.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all | 828e691 |
| Setup after routing, every clock | 0 ns or more | +0.324 ns (func, ss), +8.503 ns (shift, ss) | S13 | 828e691 |
| Hold after routing, both modes | 0 ns or more | +0.126 ns (func, ff), +0.102 ns (shift, ff) | S13 | 828e691 |
| Insertion, clk_core, ss | 4.0 ns at most | **4.210 ns routed, missed** | R43 | 828e691 |
| Insertion, divided clocks, ss | 4.8 ns at most | clk_div2 4.527 ns, clk_div4 4.288 ns routed | R43 | 828e691 |
| Skew within each domain, ss | 0.6 ns at most | 0.236 ns or less routed | R43 | 828e691 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.520 ns routed | R43 | 828e691 |
| clk_div4_out against the port registers, ss | 0.3 ns at most | +0.157 to +0.276 ns routed | R43 | 828e691 |
| Clock margins, ss | 50 ps aimed at on every insertion and skew target | clk_core insertion 210 ps over its target; 24 ps at clk_div4_out, 80 ps at crossing pairs | R43 | 828e691 |
| Crossing report, both corners | no violation | 11,430 endpoints, no setup, hold or register skew violation | R43 | 828e691 |
| Starting utilization | 55% (one point either way) | 54.5% net of the keep-out (placed: 58.3%) | R43 | 828e691 |
| Die area | 8,712,000 um2 at most | 8,712,000 um2 (3300 x 2640 um) | S13 | 828e691 |
| Cells | about 85,000 | 81,032 at three lanes | S13 | 828e691 |
| Throughput | 16 clk_core cycles per chip | 16.00 | S13, testbench | 828e691 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | S13 | 828e691 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.4% of branches | S13 | 828e691 |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R43, S13 | 828e691 |
| Slew, capacitance, fanout, both modes | within limits | no pin over; worst slew 0.250 ns at ss | S13 | 828e691 |
| SRAM input slew, ss | 0.30 ns at most | 0.251 ns worst | R43 | 828e691 |
| Register comparison with the RTL | proved | 7 of 7 items; 1,308 of 67,126 points on random runs | S13 | 828e691 |
| Routed netlist equal to the RTL | proved | proved | make signoff | 828e691 |
| DRC and LVS | clean | 0 violations, LVS clean | S13 | 828e691 |
| Power of the workload |  | 189.6 mW, estimate | S13 | 828e691 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.31% (VDD), 0.33% (VSS), estimate | S13 | 828e691 |
| Sign-off, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S13 | 828e691 |
| make signoff | every item passes | 11 of 11 items passed in S13; the clock report now fails on R43 (clk_core insertion) | S13 | 828e691 |

Figures marked as estimates rest on the SRAM's typical-only timing view or on
the 6 mW taken for each SRAM.

## State of the work

Open: clk_core insertion at ss and, on the layout with spare cells, the
crossing skew at ss, both listed in signoff/pending. The figures above come
from commit 828e691 (layout R43, sign-off run S13). Since then the spare cell
groups (runs/r11_spare_cells.rst), the clock gating checks, the deadlines
bench run and the despreader mutant proof (tb/README.rst, section 6) have
landed, and the clock, crossing and timing reports, the ECO stage and the
views time on sign-off's extraction. `make signoff` on a clean checkout of
commit 1935142 (layout R50, with 120 spare groups, sign-off run S14) gave
SIGNOFF PASS with 29 checks (setup +0.196 ns, hold +0.011 ns, 190.5 mW),
and 9 of its 11 items passed. The clock report and the crossing report
failed at ss: clk_core insertion 4.192 ns (4.0 ns allowed), and 13
clk_core to clk_div2 endpoints at up to 0.610 ns of crossing skew (0.6 ns
allowed). The second is traced to one clk_div2 tree buffer that the tree
builder placed north of a slot buffer macro for leaves on both sides of it,
and is not fixed yet. Release 1.0.1 is not tagged, and the block is not
signed off at either target.

The RTL was frozen at commit e892cc6 and changed twice after the freeze, both
times for the sign-off command's register comparison (doc/specification.rst,
section 9.1). Landed and passing: the RTL of every unit at full size, the
bit-exact model and eleven test cases, the self-checking testbench (twelve runs
in two- and four-state simulation, and on the synthesized and final netlists
from random starts in sign-off), coverage, mutants, the despreader mutant
proof, the divider phase
simulation, the reset check, the unit testbenches, the check of flip-flop
names against their bits as the register comparison reads the RTL, the scan
shift test through all eight chains, the constraints of both modes, the flow
from synthesis to GDS with its floorplan, grid, scan and clock-tree hooks,
the clock tree trials and the ECO stage, the floorplan and utilization check,
the routed-flow check, the equivalence proof, the unit-by-unit proof of the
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
- 1,308 of the register comparison's 67,126 compare points (multiplier and
  accumulator bits) rest on 64 random runs of 20,000 cycles, not on a proof.
- On release 1.0 three mutants over all modules and one in control logic
  survived the testbench (27 of 30 and 19 of 20 caught, S13). Since then the
  function checks of the sign-off command catch 29 of 30 and 19 of 20 on the
  same draw, with 99.24% of lines and 97.10% of branches covered
  (tb/README.rst, section 6). The lane clock gate's mutant is caught only by
  an extra bench with a probe on the gate cells, which does not count at a
  release, so the main bench alone catches 28 of 30. The despreader's
  mutant is proved to change no record at the lane's chip pace (`make
  despreader-proof`). The solver pipeline's flush mutant still survives: the
  deadlines run cancels a solve with products in flight, and the mutant
  changes no output there.
- The SRAMs have a typical timing view only, so paths through them, the power
  and the IR drop are estimates, and the SRAM inputs' slews of up to 0.30 ns
  lie beyond the view's 0.04 ns range.
- Release 1.0's clock report, crossing report, ECO stage and views timed on
  the router's own extraction, which gave the clock trunks of R43 9% less
  capacitance than sign-off's and its clock arrivals 0.05 to 0.33 ns early.
  Every figure of record now uses sign-off's extraction
  (runs/r10_extraction.rst). Which extraction is nearer the silicon is not
  known.
- Sign-off judged layout R43 only, at eight threads. Built again from an
  empty build folder on a replaced build machine (S11 to S13), the routed
  database came out with the same checksum; CI builds it in a folder of its
  own, which sign-off does not judge.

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
`build/flow/handoff`, with a manifest that names the commit and run and a
checksum of every file. doc/integration.rst gives the chip team the clocks,
resets, port budgets, scan hook-up, power feeds and keep-out that go with
them. Its SPEF is the final layout's extraction as sign-off makes it
(`make parasitics`), and its checks read sign-off's report of the same
layout (`HANDOFF_SIGNOFF`, by default that of `make signoff`). On commit
13a7589, with R43's final database and S13's report, it built 77 files with
a manifest naming that commit and a clean tree. The LEF check passed, every
Liberty port arc came within 8.4 ps of flat timing, every mean clock arrival
within 5.2 ps of S13's, and both checks' self-tests failed on their bad
inputs, as they must.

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
| `make clock-report` | insertion delay and skew of the clock trees, both corners |
| `make crossing-report` | worst path and skew at every crossing endpoint, both corners |
| `make scan-shift` | shift through every chain of the latest layout |
| `make bench`, `divphase`, `reset-x`, `units` | testbench, divider phase, reset and unit simulations |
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
- `doc/release_notes.rst`: release 1.0.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/reports/`: excerpts of the sign-off and crossing reports.
