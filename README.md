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

![Placement of runs R17 to R20, from make picture, resized](doc/placement.png)

The block is **not signed off**: the sign-off command's register comparison
ended undecided (see the last row of the table and below). The figures
below come from run R20 of commit 836ceca (RTL frozen at commit e892cc6) and
from the whole sign-off run S06 on R20's layout, unless a row names another
run. The run table is runs/runs.rst, and the sign-off runs are recorded in
runs/r06_signoff_s02.rst and runs/r08_signoff_s03_to_s06.rst.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all |
| Setup after placement, clk_core | within 5% of the period | +0.473 ns | R07 |
| Setup after routing, every clock | 0 ns or more | +0.374 ns (func, ss), +7.720 ns (shift, ss) | S06 |
| Hold after routing, both modes | 0 ns or more | +0.126 ns (func, ff), +0.067 ns (shift, ff) | S06 |
| Insertion, clk_core, ss | 4.0 ns at most | 3.94 ns at the tree, 3.99 ns routed | R20 |
| Insertion, divided clocks, ss | 4.8 ns at most | clk_div2 4.41 and 4.39 ns, clk_div4 3.91 and 3.98 ns | R20 |
| Skew within each domain, ss | 0.6 ns at most | 0.28 ns or less routed | R20 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.50 ns routed | R20 |
| clk_div4_out against the port registers | 0.3 ns at most | +0.03 to +0.22 ns routed | R20 |
| Crossing report, both corners | no violation | no setup, hold or register skew violation | R20 |
| Starting utilization | 55% | 58.3% net of the keep-out, 55.4% of the core | R20 |
| Cells | about 85,000 | 81,452 at three lanes | R07 |
| Throughput | 16 clk_core cycles per chip | 16.00 | testbench, workload |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | S06 |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R20 |
| Routed netlist equal to the RTL | proved | proved | CI |
| Power of the workload | | 188.7 mW, estimate | S06 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.31% (VDD), 0.33% (VSS), estimate | S06 |
| Sign-off, both modes, ss and ff | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; the RTL comparison ended undecided, listed as a tool item | S06 |

## State of the work

The RTL is frozen at commit e892cc6 (doc/specification.rst, section 9).
Landed and passing: the RTL of every unit at full size, the bit-exact model
and ten test cases, the self-checking testbench (ten runs in two- and
four-state simulation, and on the synthesized and final netlists from random
starts in sign-off), coverage, mutants, the divider phase simulation, the
reset check, the unit testbenches, the scan shift test through all eight
chains, the constraints of both modes, the flow from synthesis to GDS with
its floorplan, grid, scan and clock-tree hooks and the ECO stage on the
routed layout, the floorplan check, the routed-flow check, the equivalence
proof, the clock report and the crossing report.

Open, listed in signoff/pending: in S06 the sign-off command's register
comparison (rtl) ended undecided. Its random runs never moved 40 data inputs
of the soft-bit FIFO's SRAMs, which are fed by registers that the comparison
cannot pair and which only configured traffic through the whole pipeline
reaches. The same comparison passed in S03 on R12. The row's reason starts
with 'tool:', and the project's equivalence proof of the routed netlist
against the RTL (make equivalence, in CI) stands in for it. Every other
sign-off check passed in S06, among them DRC, LVS, setup, hold and port skew
in both modes at ss, tt and ff, slew and capacitance, IR drop, crossings,
gate-level simulation, coverage and mutants.

Known weaknesses, none of them a failing check:

- clk_core's latest register is 8 ps inside its 4.0 ns insertion limit, and
  a placement made at six threads instead of eight misses the crossing skew
  target after routing (R18, runs/r07_insertion.rst). The layout is built at
  eight threads, at which its runs repeat exactly.
- Four mutants of the first draw survive the testbench; what was found for
  each is listed in tb/README.rst, section 6.
- Sign-off's register comparison rests on random simulation for 1,537 of
  67,249 compare points, and the SRAMs have a typical timing view only, so
  paths through them are estimates.

## Building and testing

The project needs the sign-off command `signoff`, the kit sky130A
(sky130_fd_sc_hd and sky130_sram_macros) and OpenROAD-flow-scripts as
installed on the build machine, and Python 3 with NumPy. The team's
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It ends with a line that counts the checks that passed and failed. The main
targets are listed below, and every result goes under `build/`.

| Target | Result |
|---|---|
| `make synth` | netlist and cell count by unit |
| `make place`, `make route`, `make gds` | layout stages, a database after each; route ends with the ECO stage |
| `make timing-place`, `timing-cts`, `timing-route`, `timing-shift` | slack per clock at ss |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets on the placed DEF |
| `make flow-check` | router DRC, antennas, unrouted nets and slack against the pending list |
| `make clock-report` | insertion delay and skew of the clock trees, both corners |
| `make crossing-report` | worst path and skew at every crossing endpoint, both corners |
| `make scan-shift` | shift through every chain of the latest layout |
| `make bench`, `divphase`, `reset-x`, `units` | testbench, divider phase, reset and unit simulations |
| `make picture` | placement picture |

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking and each unit's section.
- `doc/interface.rst`: ports, registers and outcomes at the boundary.
- `doc/design_review.rst`: the review findings and their cover.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/reports/`: excerpts of the sign-off and crossing reports.
