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

![Placement of run R07, from make picture, resized](doc/placement.png)

The block is **not signed off**. The figures below come from run R09 of
commit 9fec9e5 (RTL frozen at commit e892cc6) and from the whole sign-off run
S02 on R09's layout, unless a row names another run. The run table is
runs/runs.rst, and the sign-off runs are recorded in runs/r06_signoff_s02.rst.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | 8.680 ns | 8.680 ns | all |
| Setup after placement, clk_core | within 5% of the period | +0.473 ns | R07 |
| Setup after routing, every clock, ss | 0 ns or more | +0.408 ns in the flow; -0.023 ns on 2 endpoints in sign-off | R09, S02 |
| Hold after routing, functional, ss | 0 ns or more | +0.586 ns | R09 |
| Hold after routing, scan shift | 0 ns or more | -0.632 ns (ss), -0.358 ns (ff) | S02 |
| Insertion, clk_core, ss | 4.0 ns at most | 4.75 ns | R09 |
| Insertion, divided clocks, ss | 4.8 ns at most | 5.08 ns (clk_div2), 4.69 ns (clk_div4) | R09 |
| Skew within each domain, ss | 0.6 ns at most | 0.05 ns or less at the tree | R09 |
| Skew at crossing register pairs, ss | 0.6 ns at most | 0.37 ns at the tree; 7 endpoints over 0.6 ns in the crossing report | R09 |
| clk_div4_out against the port registers | 0.3 ns at most | 0.06 ns | R09 |
| Crossing report, both corners | no violation | no setup or hold violation, 7 skew violations | R09 |
| Starting utilization | 55% | 58.3% net of the keep-out, 55.4% of the core | R09 |
| Cells | about 85,000 | 81,452 at three lanes | R07 |
| Throughput | 16 clk_core cycles per chip | 16.00 | testbench, workload |
| Router DRC, antennas, unrouted nets | none | 0, 0, 0 | R09 |
| Routed netlist equal to the RTL | proved | proved | R08, CI |
| Power of the workload | | 191.9 mW, estimate | S02 |
| Static IR drop, SRAMs at 6 mW | 3% per rail | 0.31% (VDD), 0.33% (VSS), estimate | S02 |
| Sign-off, both modes, ss and ff | SIGNOFF PASS | SIGNOFF FAIL: rtl, slack, clocks, crossings; each failing item now listed | S02 |

## State of the work

The RTL is frozen at commit e892cc6 (doc/specification.rst, section 9).
Landed and passing: the RTL of every unit at full size, the bit-exact model
and ten test cases, the self-checking testbench (ten runs in two- and
four-state simulation, and on the synthesized and final netlists from random
starts in sign-off), coverage, the divider phase simulation, the reset check,
the unit testbenches, the scan shift test through all eight chains, the
constraints of both modes, the flow from synthesis to GDS with its floorplan,
grid, scan and clock-tree hooks, the floorplan check, the routed-flow check,
the equivalence proof, the clock report and the crossing report.

Open, each listed in signoff/pending with its figure:

- clk_core and clk_div2 miss their insertion targets by 0.75 and 0.28 ns, and
  the crossing report finds 7 endpoints over the skew target.
- Scan shift misses hold after routing.
- The mutant check catches 25 of 30 mutants where 26 are needed.
- Sign-off run S02 also misses APB output hold and scan_clk port skew in
  shift.
- S02's register-by-register RTL comparison could not pair the register
  arrays and flagged the tracker and FIFO; the equivalence proof finds the
  routed netlist equal to the RTL, and the comparison is to be rerun with
  the extended retimed list.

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
| `make place`, `make gds` | layout stages, a database after each |
| `make timing-place`, `timing-cts`, `timing-route`, `timing-shift` | slack per clock at ss |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets on the placed DEF |
| `make flow-check` | router DRC, antennas, unrouted nets and slack against the pending list |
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
