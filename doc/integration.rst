.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

===============================
Ourense-CEQ Integration Notes
===============================

1. Design
=========

Ourense-CEQ is delivered as one hard block, ``ourense_ceq``, on sky130hd: a
3300 by 2640 um rectangle with twelve SRAM macros, placed once on the chip.
The chip supplies clk_core from its PLL, pclk and the APB bus, the DFE
samples, the control-channel decoder's north words and the resets, and takes
the soft-bit stream and the forwarded clock clk_div4_out to the decoder. The
PLL itself sits in a keep-out at the block's north-east corner.

The figures in these notes come from layout run R64 and sign-off run S21,
which ``make signoff`` ran on a clean checkout of commit ef9a1f7 (release
1.4), and from ``make views`` on the same checkout, unless a table names
another source. Release 1.4 changes when a commit near a slot start takes
effect and is a new layout, so its pins, clock arrivals and budgets differ
from those of release 1.3. Port behaviour, registers and the
outcome of each transfer are specified in the Ourense-CEQ Interface Manual,
and the block's internals in the Ourense-CEQ Block Specification.

2. Clocks
=========

2.1 Clock ports
---------------

Three clocks enter the block and one leaves it, as listed below. The
functional constraints assume a 50% duty cycle on clk_core and pclk, a
sky130_fd_sc_hd__buf_4 driving each clock input, and no clock latency
outside the block.

==============  ======  ===========  ==============  ===============================
Port            Dir     Period (ns)  Mode            Relation
==============  ======  ===========  ==============  ===============================
clk_core        in      8.680        func            from the chip PLL
pclk            in      25.000       func            asynchronous to clk_core
scan_clk        in      40.000       shift           only clock in shift
clk_div4_out    out     34.720       func, shift     clk_core divided by 4 (func),
                                                     scan_clk (shift)
==============  ======  ===========  ==============  ===============================

The block's registers see each clock late by the insertion delay of its tree.
The mean arrival of each clock at its rising-edge registers, measured from the
clock's port by S21 (report figures ``clock_arrival_*``), is given below. The
mean excludes macros and clock gates. The hand-off constraints count the port
budgets from the same arrivals (section 4.3).

==============  ========  ===========  ===========  ===========
Clock           Mode      ss (ns)      tt (ns)      ff (ns)
==============  ========  ===========  ===========  ===========
clk_core        func      3.711        2.050        1.367
clk_div2        func      4.150        2.266        1.508
clk_div4        func      3.917        2.158        1.442
pclk            func      4.240        2.295        1.510
scan_clk        shift     6.972        3.784        2.455
==============  ========  ===========  ===========  ===========

The corners are ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
-40 C), with parasitics extracted with the kit's maximum, nominal and minimum
RC rules.

2.2 clk_div4_out
----------------

clk_div4_out is a forwarded clock. The constraints define it as a generated
clock on the output port, with clk_div4 as its master, so the north and east
budgets count from its edge at the port (section 4). It is 28.8 MHz with a
50% duty cycle. Every rising edge coincides with a rising edge of clk_core
and of clk_div2, and every high and low phase lasts two clk_core periods.

The edge leaves the port later than the clk_core edge at the clk_core port by
the delay of the divider and its tree branch. The project's clock report on
R64, with sign-off's extraction, gives the port's arrival, as the mean of
early and late, and the clk_div4 port registers' arrivals against it, as
listed below. The port comes up to 0.297 ns after those registers at ss,
3 ps inside the 0.3 ns that the budgets allow for.

========  ==============  ==================================
Corner    Port (ns)       Registers less port (ns)
========  ==============  ==================================
ss        4.081           -0.297 to -0.149
ff        1.484           -0.127 to -0.040
========  ==============  ==================================

The divider takes rst_n through a synchronizer and a second pair of plain
registers, so it stops and starts only on clk_core rising edges. After rst_n
falls the divided clocks run on for two clk_core rising edges and are forced
low at the third. A high phase then in progress can end early, but never
after less than one clk_core period. While rst_n is low, clk_div4_out stays
low, so the decoder sees no clock during the block's reset. After rst_n rises,
clk_div4_out stays low for four clk_core cycles and rises on the fifth
clk_core rising edge, then runs with whole periods. The count is one edge
more when rst_n rises within the setup and hold window of a clk_core edge.
The exported clock therefore carries no pulse shorter than one clk_core
period at any time, and the decoder must tolerate the clock stopping low.

The divider phase simulation (``make divphase``) checks this behaviour on the
clock generator and on a whole block. It asserts rst_n 56 times, at each of
the eight phase counts and at seven offsets within the clk_core period, and
checks every divided clock edge against clk_core. Its result on the RTL of
commit 4a1d936, in make signoff, is listed below, in two-state and
four-state simulation. The
timing diagram it prints shows the first rise of clk_div4_out in the fifth
clk_core cycle after the release.

=============================================  ==========================
Check                                          Result
=============================================  ==========================
clk_div4 and clk_div4_out rises checked        401, each with clk_div2
                                               and clk_core
Phases shorter than one clk_core period        none
Restarts of clk_div4 after a reset             55, each with a whole
                                               first period
Clocks low from the fifth cycle of rst_n       yes, at every pulse
clk_div4_out equal to clk_div4                 at every clk_core fall
Verdict, both simulators                       DIVPHASE PASS
=============================================  ==========================

In shift mode clk_div4_out carries scan_clk through the clk_div4 root
multiplexer.

3. Resets
=========

3.1 Synchronizers
-----------------

rst_n resets the three synchronous domains and presetn the APB domain. Both
are active low and asynchronous. Each synchronized reset below is asserted as
soon as its raw reset falls, except prst_div4_n, and is released through a
two-stage synchronizer in its domain. The release is counted in rising edges
of the named clock after the raw reset rises.

================  =========  ========  ========================================
Reset             Domain     Source    Release
================  =========  ========  ========================================
rst_core_n        clk_core   rst_n     2nd clk_core edge
rst_div2_n        clk_div2   rst_n     7th clk_core edge (2nd clk_div2 edge)
rst_div4_n        clk_div4   rst_n     13th clk_core edge (3rd clk_div4 edge)
core_rst_pclk_n   pclk       rst_n     2nd pclk edge
rst_pclk_n        pclk       presetn   2nd pclk edge
prst_div4_n       clk_div4   presetn   4th clk_div4 edge
================  =========  ========  ========================================

Each count grows by one edge of its clock when the raw reset rises within the
setup and hold window of that clock. The divided domains leave reset after
clk_core, because each takes the previous domain's synchronized reset as its
data. presetn is first held by an asynchronously cleared synchronizer on
clk_div4 and reaches the clk_div4 end of the APB handshakes as a synchronous
clear two clk_div4 edges after it falls, so a presetn pulse shorter than a
clk_div4 period is not lost.

Inside the block the raw resets reach every synchronizer within one clk_core
period (8.680 ns), which the constraints bound with a maximum delay from the
two ports. rst_n must be held low for at least one clk_core period. While
scan_mode is high every synchronized reset follows its raw input directly.

3.2 One reset alone
-------------------

The three synchronous domains share rst_n and cannot be reset one by one.
rst_n alone stops the equalization path and the exported clock, clears the
active settings, the staging image and the FIFO, and resets both ends of both
APB handshakes. The APB port keeps answering, and a commit is refused with
pslverr until the register bank is armed again. presetn alone resets the APB
port and both handshake ends, while samples, lanes and the soft-bit stream run
on with the last active settings. A transfer in the first pclk cycle after
presetn rises gets one wait state, so the APB master must honour
apb_pready. In both cases no port accepts a transfer
while the logic behind it is in reset. The cycle counts at each port are given
in the Ourense-CEQ Interface Manual, section 3.

4. Port budgets
===============

4.1 Assumptions at the ports
----------------------------

The block was timed and signed off with the conditions below at its ports.
The chip must meet them or time the block again with its own.

=================================  ============================================
Condition                          Value
=================================  ============================================
Driver of every input, clocks too  sky130_fd_sc_hd__buf_4
Load on every output               10 fF, clk_div4_out included
Transition, design limit           1.5 ns
On-chip variation                  5% on cells and nets, early and late
Reset inputs                       no port budget, 8.680 ns maximum delay from
                                   rst_n and presetn to the synchronizers
=================================  ============================================

4.2 Budgets in the constraints
------------------------------

The budgets below are those of the constraints (constraints/ourense_ceq_func.sdc
and constraints/ourense_ceq_shift.sdc). Each is the delay outside the block,
maximum and minimum. The west, south and scan budgets count from the mean
arrival of their clock at the block's registers, so the block's own
insertion delay is not charged to the other side. The north and east budgets
count from the edge of clk_div4_out at its port.

=========  ====================================  ======  ===========  ===========  ==================
Edge       Ports                                 Dir     Max (ns)     Min (ns)     Counted from
=========  ====================================  ======  ===========  ===========  ==================
West       dfe_data, dfe_valid, dfe_frame        in      3.900        0.000        clk_core, mean
North      ccd_valid, ccd_user, ccd_format,      in      17.400       0.000        clk_div4_out port
           ccd_beta_c, ccd_beta_ed_sf2,
           ccd_beta_ed_sf4
North      ccd_ready                             out     13.900       0.000        clk_div4_out port
East       sb_data, sb_valid                     out     13.900       0.000        clk_div4_out port
East       sb_ready                              in      17.400       0.000        clk_div4_out port
South      apb_psel, apb_penable, apb_pwrite,    in      12.500       0.000        pclk, mean
           apb_paddr, apb_pwdata
South      apb_prdata, apb_pready, apb_pslverr   out     12.500       0.000        pclk, mean
South      scan_in (func)                        in      4.340        0.000        clk_core, mean
South      scan_out (func)                       out     4.340        0.000        clk_core, mean
All        every port (shift)                    in,     10.000       0.000        scan_clk, mean
                                                 out
=========  ====================================  ======  ===========  ===========  ==================

The budgets of ccd_ready and sb_ready are the specification's own, because
the requirements state only the other direction of those ports.

4.3 Budgets from the clock port
-------------------------------

The hand-off constraints give the budgets as plain numbers counted from the
clock's edge at its port. A budget against the mean arrival becomes one from
the port by the mean arrival A of its clock at the corner:

* input delay from the port = input delay against the mean + A
* output delay from the port = output delay against the mean - A

Both hold for the maximum and the minimum. Counted from the clock port, an
input may arrive A later but must be held A longer, and an output changes A
later, which costs the receiver A of setup and gives it A of hold. The north
and east budgets already count from the clk_div4_out port and carry over
unchanged.

The plain budgets below are those of the hand-off constraints of R64
(``port_budgets.txt`` of ``make views``), which follow from the budgets
against the mean arrivals in the functional and shift constraints and from
the views' mean arrivals A at each corner (clk_core 3.710, 2.049 and
1.366 ns, pclk 4.244, 2.297 and 1.512 ns, and scan_clk in shift 6.975,
3.784 and 2.454 ns at ss, tt and ff). These lie within 3.4 ps of S21's
arrivals of section 2.1, as the Liberty check holds them.

============================  ======  ================  ================  ================
Ports                         Dir     ss max / min      tt max / min      ff max / min
============================  ======  ================  ================  ================
dfe_*                         in      7.610 / 3.710     5.949 / 2.049     5.266 / 1.366
apb_* inputs                  in      16.744 / 4.244    14.797 / 2.297    14.012 / 1.512
apb_* outputs                 out     8.256 / -4.244    10.203 / -2.297   10.988 / -1.512
scan_in (func)                in      8.050 / 3.710     6.389 / 2.049     5.706 / 1.366
scan_out (func)               out     0.630 / -3.710    2.291 / -2.049    2.974 / -1.366
ccd_* inputs, sb_ready        in      17.400 / 0.000    17.400 / 0.000    17.400 / 0.000
ccd_ready, sb_data, sb_valid  out     13.900 / 0.000    13.900 / 0.000    13.900 / 0.000
every input (shift)           in      16.975 / 6.975    13.784 / 3.784    12.454 / 2.454
every output (shift)          out     3.025 / -6.975    6.216 / -3.784    7.546 / -2.454
============================  ======  ================  ================  ================

Values are in ns. The constraints refer each budget to the register whose
arrival is nearest the mean, so the plain numbers can differ from the timed
ones by that register's distance from the mean, a few picoseconds.

5. Scan
=======

Scan is full, on eight chains of rising-edge scan flops stitched by location
after global placement. In shift the tester holds the inputs below, and every
clock tree root selects scan_clk, every clock gate is open and the SRAM chip
selects are held inactive. In functional mode scan_mode and scan_en must be
held low, because the functional constraints and sign-off assume it.

==============================  ===============================================
Input                           Level in shift
==============================  ===============================================
scan_mode, scan_en              1
rst_n, presetn                  1 (inactive)
scan_clk                        40 ns period
clk_core, pclk                  held, not used
functional inputs               held steady, outputs not strobed
==============================  ===============================================

scan_in[k] enters chain k and scan_out[k] leaves it. A bit taken in at a
scan_clk rising edge appears at scan_out exactly one chain length later.
The chain lengths of R64 are listed below, from the stitch report of its
placement (22,304 flops, 26 lockup latches). The scan shift test on R64's
routed netlist, in make signoff, found the same lengths and passed in
two-state and four-state simulation, with no reset pin moving during the
shift.

=====  ======  =================
Chain  Flops   Lockup latches
=====  ======  =================
0      2,790   4
1      2,788   3
2      2,788   3
3      2,788   3
4      2,789   4
5      2,788   3
6      2,788   3
7      2,785   3
=====  ======  =================

A chain that passes from one clock tree to another does so through a lockup
latch (sky130_fd_sc_hd__dlxtn_1), open while the launching clock is low.
Every chain ends on a clk_core flop, so every scan_out is launched from the
clk_core tree. A full load takes 2,790 shift cycles, 111.6 us at 25 MHz.
Capture is not a signed-off mode of the block, so capture cycles are not
timed by its constraints.

6. Physical integration
=======================

6.1 Outline and pins
--------------------

The die is 3300 by 2640 um, with the origin at the south-west corner. The
pins are placed by edge as listed below, with the positions of R64. Their
exact places are in R64's DEF.

==================================  ======  =====  ===================================
Ports                               Edge    Layer  Place (um)
==================================  ======  =====  ===================================
dfe_*                               west    met3   y 2207.6 to 2359.9 (span 2100 to 2360)
ccd_*                               north   met2   x 2481.5 to 2499.9 (span 1500 to 2500)
sb_*                                east    met3   y 1613.3 to 1969.6 (span 1020 to 1970)
clk_div4_out                        east    met3   y 1448.7
apb_*, pclk, presetn                south   met2   x 2560.6 to 3279.1
rst_n, scan_*                       south   met2   x 1900.0 to 2539.4
clk_core                            inside  met3   (2636.0, 2010.0), 3.0 by 0.6 um
VDD, VSS                            west,   met5   every met5 strap end (section 6.2)
                                    east
==================================  ======  =====  ===================================

clk_core has no pin on the outline. Its pin stands on the west face of the
PLL keep-out, its centre 4 um west of it, and the chip wires it from the PLL
inside the keep-out on met3.

6.2 Power grid
--------------

The block's grid is listed below. VDD and VSS each have 96 met5 straps, which
alternate 13.6 um apart, the first VSS strap at y 24.48 and the first VDD strap
at y 38.08 um. The SRAM supplies (vccd1, vssd1) join VDD and VSS, and each
SRAM's met4 ring is joined to the met5 straps that cross it.

=======  =========  =========  ==========  =============================================
Layer    Width um   Pitch um   Direction   Extent
=======  =========  =========  ==========  =============================================
met1     0.48       2.72       horizontal  rails on every row boundary
met4     1.60       27.14      vertical    core, cut at the macros and the keep-out
met5     3.20       27.20      horizontal  whole width, x 0 to 3300, over the keep-out
=======  =========  =========  ==========  =============================================

The chip's core ring must feed every met5 strap at both its west end
(x 0 to 1.6 um) and its east end (x 3298.4 to 3300 um), 384 feed points in
all. The static drop was judged with ideal supplies at exactly those points,
and S21 measured 0.33% (5.3 mV) at ss, 1.60 V, with each SRAM taken as 6 mW.
The workload's power was 190.2 mW, about 119 mA at 1.60 V. The chip grid's own drop up to the strap ends adds to the block's, so
the two must share the drop that the chip allows at the block's cells.

6.3 Keep-out and wiring over the block
--------------------------------------

The PLL keep-out is the rectangle x 2640 to 3300, y 1980 to 2640 um (660 by
660 um), at the block's north-east corner. The block places no cell there
(its rows are cut at the keep-out's west face) and has no shape on met1 to
met4 inside it. Its met5 straps cross the keep-out like the rest of the block
(48 of them, the only wires inside it on R20's final DEF, and the LEF check
found no other wire there on R64's, among 3,464,983 wire pieces on met1 to
met4) and are fed at its
east edge too, so the PLL must accept the block's met5 straps above it. The chip may use met1 to met4 inside the keep-out for the
PLL and its wiring.

Outside the keep-out the block uses met1 to met4 for its signals and clocks
and met5 for its straps across the whole width, with 10.4 um between
neighbouring straps. sky130 has no layer above met5, so no chip wiring may
cross the block outside the keep-out.

6.4 Spare cells
---------------

The block holds 1,536 spare cells in 120 groups for metal-only changes,
10,529 um2 or 1.01% of its synthesized cells on R64 (the same cells as
on R45 and R61). A group of
about 83 um2 stands at every point of a 200 um lattice that has room, and
larger groups stand beside the demapper's LLR output registers, the write
port of each soft-bit FIFO macro, the APB registers and the ingress, as
given in the Ourense-CEQ Block Specification, section 8.1 (layout flow,
section 1.5). The cells by type are listed below.

==========================  =====  ==========================
Cell (sky130_fd_sc_hd)      Count  Of which near the demapper
==========================  =====  ==========================
inv_2                       257    11
nand2_1                     248    2
nand2_2                     9      9
nor2_1                      248    2
nor2_2                      9      9
and2_2                      130    7
or2_2                       130    7
mux2_2                      127    4
buf_2                       127    4
sdfxtp_1                    124    1
conb_1 (tie cells)          127    4
==========================  =====  ==========================

Every spare instance is named spare_GROUP_TYPE_N (spare_demapper_nand2_3,
say), and its group's tie nets spare_GROUP_tie_K_hi and _lo. Every input is
on a tie net of its own group and every output is open. The cells are fixed
in the DEF, and the floorplan check holds each of them in the same place
from placement to the final layout. To use a spare, an ECO takes its inputs
off the tie nets, joins them and its output to the design's nets on metal
only, and leaves the tie cell in place. A spare flop's clock pin is tied low
like its other inputs, so a flop that is put to use must be joined to a
clock tree net and the tree's skew measured again.

No release uses the spares. The LLR clip of releases 1.1 and 1.2 was a
metal-only ECO that used 24 of the two-input gates near the demapper on
release 1.0.1's layout, and from release 1.3 the clip is in the RTL
(Ourense-CEQ Interface Manual, section 4.3).

7. Estimates and open items
===========================

7.1 SRAM views
--------------

The kit's sky130_sram_2kbyte_1rw1r_32x512_8 has a typical Liberty view only.
The block is timed at every corner with that view and twice the usual
derate on the macros' own arcs (10%), so every path through an SRAM, and the
block's timing views for such paths at ss and ff, are estimates. The power
and IR drop figures take each SRAM as 6 mW and are estimates too. The macro's
own 0.04 ns limit on its input transitions, which no kit cell meets, is
replaced by a limit of 0.30 ns that the layout holds and the routed-flow
check measures (worst 0.268 ns at ss on R64). Sign-off holds these pins to
the block's 1.5 ns design limit, because the timer takes no slew limit on a
pin from the constraints. The view's setup and hold tables are flat over
their range, so the figures at 0.2 ns rest on an extrapolation of a flat
table. DRC and LVS treat the SRAMs as black boxes, and the block's DRC did
not check density, which the chip-level run must cover.

7.2 Open items
--------------

Sign-off run S21 on R64 gave SIGNOFF PASS, and R64 meets every clock target
of the specification that the sign-off command does not measure (section
2, Ourense-CEQ Block Specification, section 3.3). The RTL changed after the
freeze for the slot timing defects and for the settings image, so the
unit-by-unit proof against the frozen RTL holds only for the units that did
not change, and was not run on release 1.4.

8. Hand-off views
=================

``make views`` builds the views listed below from the layout of record. On
release 1.4 it built them from R64 on the checkout of S21, with both checks
passing: 77 files, the 4,200 port arcs of the six Liberty views within
8.5 ps of flat timing, their mean clock arrivals within 3.4 ps of S21's, and
the LEF's outline, 191 pins and obstructions as in the DEF, with no wire
inside the keep-out. Both checks' self-tests failed on their bad inputs, as
they must.

================================  ===============================================
View                              Content
================================  ===============================================
GDS                               full layout with the SRAM layouts merged in
DEF                               placed and routed layout
LEF                               abstract with pins, met5 supply pins and
                                  obstructions
Liberty                           timing model per mode (func, shift) at ss, tt
                                  and ff
Netlist                           Verilog, with and without supply pins
SPEF                              parasitics per corner
SDC                               standalone constraints per mode, budgets as
                                  plain numbers (section 4.3)
Crossing report                   worst path and skew at every crossing
                                  endpoint among clk_core, clk_div2 and clk_div4
Divider phase result              log of ``make divphase`` (section 2.2)
================================  ===============================================

The LEF is checked against the final DEF (outline, every pin's layer and
shapes, obstructions over the block and none below met5 over the keep-out),
and each Liberty view's port arcs against flat timing of the routed layout at
the same mode and corner, within 10 ps (``make views-check``). The same check
holds the views' mean clock arrivals at every mode and corner to sign-off's
report of the same layout within 10 ps, and fails without that report. The
SPEF of each corner is the project's extraction of the final layout, made as
sign-off makes its own. Both checks have self-tests that corrupt a copy and
must fail (``make views-check-test``).
The views' manifest names the commit and the run, with a checksum of every
file.

Three limits of the Liberty views must be allowed for at the chip level:

* They carry no arc for clk_div4_out, so the chip does not see its latency
  from them. Section 2.2 gives it.
* Inputs timed against clk_div4_out (ccd_*, sb_ready) and scan_in in
  functional mode carry their setup and hold arcs against clk_core, the
  clock that reaches their registers.
* Their clock-to-output arcs carry no derate, while the setup and hold arcs
  include the block's 5%. The chip's timing must apply its own derate to the
  block's output arcs.
