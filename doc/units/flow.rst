Ourense-CEQ layout flow
~~~~~~~~~~~~~~~~~~~~~~~

``ourense_ceq`` is hardened as one flat level on sky130hd. The flow takes the
synthesized netlist through OpenROAD-flow-scripts with the project's own hooks
for the floorplan, pins, power grid, unit regions and scan, and saves a
database after each stage. The tools that run each step are listed in
``tools/README.rst``.

1. Floorplan
^^^^^^^^^^^^

1.1 Outline and utilization
"""""""""""""""""""""""""""

The die is 3300 by 2640 um and the core lies 10 um inside it. The PLL
keep-out takes the east fifth of the width and the north quarter of the
height (x 2640 to 3300, y 1980 to 2640). Rows that reach into it are cut at
its west face, a placement blockage covers it, and routing blockages on met1
to met4 keep every wire but the met5 straps out of it.

Utilization is counted two ways, as cells, taps and macros over the core less
the keep-out (8.171 mm2), which is the plan's figure, and over the whole core
(8.594 mm2), which is the sign-off figure. The areas below were measured on
the netlist of 90,792 cells and 26,798 registers and its layout.

======================================  ============  ===========  ===========
Content                                 Area (mm2)    Net (%)      Whole (%)
======================================  ============  ===========  ===========
Twelve SRAMs (683.1 x 416.54 um each)   3.414         41.8         39.7
Synthesized logic                       1.070         13.1         12.4
Floorplan total, scan flops and taps    4.730         57.9         55.0
Placed total, repair and lockups        4.824         59.0         56.1
======================================  ============  ===========  ===========

The scan swap adds 16% to the logic area, and the taps 0.079 mm2. At RTL
freeze the outline was fixed at 3300 by 2640 um, where the twelve SRAMs
(3.414 mm2) and the synthesized cells (1.040 mm2) start at 54.5% of the core
less the keep-out, the specification's starting utilization of 55%. The
floorplan check (``make check-utilization``) measures the starting figure
from the synthesized netlist and the floorplan and holds it within one point
of 55%, and reports the placed figure beside it.

1.2 Macro rows
""""""""""""""

The ten slot-buffer macros (SB0 to SB9) and the two soft-bit FIFO macros
(SBF0, SBF1) are found by instance name and placed as listed below. Each y
puts the top edge 0.8 um above a multiple of 6.9 um, where the macro pins
meet the routing grid.

=========  ==========  =================  =======  =============  ========  ======================
Row        Macros      x (um)             Gap um   y (um)         Orient    Port B faces
=========  ==========  =================  =======  =============  ========  ======================
N          SB0-SB2     339.9 to 2579.2    95       2137.26        MX        south, lane band
S          SB3-SB6     249.8 to 3267.4    95       598.56         R0        north, lane band
Bottom     SB7-SB9     299.9 to 2549.3    100      60.36          R0        north, middle channel
Back end   SBF0        2587.28                     1067.76        R0        north
Back end   SBF1        2587.28                     1523.16        R0        north
=========  ==========  =================  =======  =============  ========  ======================

The bottom row's port A faces the south edge, so its wiring runs north through
the gaps of the bottom row and Row S, which line up. With the plan's 70 um
gaps and a 100 um middle channel, global routing found 842 nets crossing the
edge of the area around SB8 over 471 tracks, and failed. The gaps were
widened to 95 and 100 um and the middle channel to 122 um, and the bottom row
moved 21 um south, which leaves 49 um below it.

The FIFO macros are stacked upright rather than turned on their side. A
turned macro's met4 ring runs parallel to the met5 straps and cannot be
joined from them. The channels around the FIFO column are therefore 40 to
53 um wide, against 95 um or more elsewhere.

Soft placement blockages cover the gaps between the macros of a row, whose
side pins need the routing, and the macro placer's halo is 10 um.

1.3 Unit regions
""""""""""""""""

During global placement each unit's cells are held in a region, chosen by
the unit's clock and its distance from the clk_core pin. The regions are
released after global placement, because repair buffers and lockup latches
join no region. The slot buffer has no region and follows its macros.

==================  =====================================  ======================
Region              Units                                  Box (um)
==================  =====================================  ======================
clock_generator     ceq_clkgen                             2440,1980 2637,2137
ingress             ceq_ingress                            10,2090 335,2370
lane_0 to lane_3    ceq_lane, lane 0 nearest the pin       1000 to 2440, 1015 to 2137, 360 um each
solver              ceq_chan_est, ceq_tap_solver           10,1015 1000,2090
back_end            tracker, demapper, FIFO, control port  2440,1015 3290,1980
apb                 ceq_apb_regs                           2560,10 3290,590
==================  =====================================  ======================

1.4 Distances from the clk_core pin
"""""""""""""""""""""""""""""""""""

The clk_core pin stands on the keep-out's west face at (2636, 2010). The
plan allows 3.0 mm (Manhattan) to any clk_core register and 4.3 mm to any
divided-clock register or macro clock pin. The placed design measures
2.975 mm to the farthest clk_core register (an ingress capture flop) and
4.244 mm to the farthest divided-clock sink (the clk0 pin of SB7). The DFE
pins are held to y 2100 to 2360 on the west edge for this reason, since an
ingress flop at the north-west corner would lie 3.25 mm away.

1.5 Spare cells
"""""""""""""""

Spare cells for later metal-only changes are placed by ``flow/spares.tcl``
in the hook ahead of the first placement step, so that global placement
works around them. They stand in groups of one or more clusters. Each
cluster has one tie cell (sky130_fd_sc_hd__conb_1) whose HI and LO outputs
hold all of the cluster's inputs, and every output is left open. The two
clusters are listed below.

=========  ===============================================================  ==========
Cluster    Cells (sky130_fd_sc_hd)                                          Area (um2)
=========  ===============================================================  ==========
standard   2 inv_2, 2 nand2_1, 2 nor2_1, and2_2, or2_2, mux2_2, buf_2,      82.6
           sdfxtp_1, conb_1
logic      3 inv_2, 3 nand2_2, 3 nor2_2, 2 and2_2, 2 or2_2, mux2_2, buf_2,  96.3
           conb_1
=========  ===============================================================  ==========

The groups and the places that the script finds for them are listed below,
as placed in run R48. A place is given as the middle of the group, in um.

==================  ===================  ==============  ==============================================
Group               Clusters             Place           Found from
==================  ===================  ==============  ==============================================
spare_demapper      3 logic, 1 standard  (2542, 1484)    LLR output registers (u_demapper.word_data,
                                                         bits 0 to 23), median in a first placement
spare_fifo_write_0  2 standard           (2537, 1108)    csb0 pin of SBF0's write port
spare_fifo_write_1  2 standard           (2537, 1563)    csb0 pin of SBF1's write port
spare_apb           2 standard           (2602, 471)     APB registers, median in a first placement
spare_ingress       2 standard           (225, 2153)     ingress registers, median in a first placement
spare_grid_cXX_rYY  1 standard each      115 places      points of a 200 um lattice from (110, 110)
==================  ===================  ==============  ==============================================

The first placement is a global placement of the unit regions without
timing or routability, which takes a few seconds. Every cell is then made
unplaced again, so that the flow's own global placement starts as it would
without it. A placement made with this step and without spares equalled
R43's exactly.
A lattice point gets a group at the nearest place within 60 um that has
room, and 93 of the 208 points have none. The first placement puts the FIFO's
write pointer beside SBF0's write port and the flow's placement beside
SBF1's, about 400 um further north, so each FIFO macro has a group beside the
chip select of its own write port.

Any change to the placement moves the clock trees and the farthest registers
by more than their margins. On R48 every clock target of section 8 is met
after routing, but the farthest divided-clock sink, a slot-buffer capture
register, lies 4.301 mm from the clk_core pin, 1 um over the 4.3 mm of
section 1.4. Over the five spare arrangements that were placed, three of
them routed as R47 to R49, it lay 4.244 to 4.320 mm away, against 4.275 mm
on R43.

A group fills rows outwards from its middle, over 24 um of each row,
stepping round the taps, on legal sites and in each row's orientation. No
spare cell lies within 30 um of a macro (its 10 um halo and a margin for
the pin channels), in the keep-out or under the soft blockages of the macro
row gaps. Each tie cell keeps one free site on each side, as the flow's
placement padding for conb_1 does (npc.2). Gate inputs alternate between HI
and LO, and every flop pin (D, SCD, SCE and CLK) is tied to LO.

Every spare cell is fixed. Gates, tie cells and tie nets are dont_touch, so
that buffer removal and timing repair leave them alone. Spare flops are held
by their fixed place and tied pins alone, because a dont_touch flop has been
seen to stop the tree builder (ODB-0370). Trial trees on the placements of
R47 and R49 with every spare flop set dont_touch ran without that error and
came out as deep as without it, but no layout was built so. The
clock pins are tied, so the flops lie on no clock net, and the scan stitch
leaves every instance named spare_* off the chains.

R48 holds 120 groups and 1,536 spare cells of 10,529 um2, 1.02% of the
synthesized cells (1.035 mm2). The demapper group holds 36 two-input gates,
11 inverters, 4 multiplexers, 4 buffers and one flop, enough for the
clipping of the four LLRs. The floorplan check counts the groups and their
cells by type and holds their area to 0.8 to 1.2% of the synthesized cells.
It fails on a spare cell that is not fixed, that moved, changed or went
missing between the placed and the final layout, that has an input off its
group's tie nets or an output connected, or that lies on a scan chain or a
clock net.

2. Pins
^^^^^^^

Pins are placed by edge on met2 (south and north) and met3 (west and east),
as listed below.

===========================================  ======  ===================
Ports                                        Edge    Span (um)
===========================================  ======  ===================
dfe_data, dfe_valid, dfe_frame               west    y 2100 to 2360
ccd_*                                        north   x 1500 to 2500
sb_*, clk_div4_out                           east    y 1020 to 1970
apb_*, pclk, presetn                         south   x 2560 to 3280
rst_n, scan_*                                south   x 1900 to 2540
clk_core                                     inside  (2636, 2010), met3
===========================================  ======  ===================

3. Power grid
^^^^^^^^^^^^^

The grid is listed below. The SRAM supplies (vccd1, vssd1) join VDD and VSS,
and each SRAM's met4 ring is joined to the met5 straps that cross it.

=======  =========  ============  =============  ==============================
Layer    Width um   Pitch um      Direction      Extent
=======  =========  ============  =============  ==============================
met1     0.48       row height    horizontal     rails on every row
met4     1.60       27.14         vertical       core, cut at macros and keep-out
met5     3.20       27.20         horizontal     to the west and east die edges
=======  =========  ============  =============  ==============================

The met5 straps run to the outline because the chip's core ring feeds them
at their west and east ends, and the static drop is judged with sources
there. They are twice the kit's usual width since the whole block draws its
current from the two ends over 3.3 mm.

4. Scan
^^^^^^^

Every flop is swapped for its scan twin after the floorplan (26,798 flops),
with its scan enable on scan_en. After global placement the flops are
stitched into eight chains. Each chain takes an eighth of every clock tree,
in a serpentine over 100 um strips, so the chains are balanced to within a
few flops (3,349 to 3,353). A tree is named by its root mux, so the gated
branches of one root count as one tree. The stitching rules are listed below.

* A chain enters another clock tree through a lockup latch
  (sky130_fd_sc_hd__dlxtn_1) open while the launching clock is low. The
  placement has 26 of them.
* Falling-edge trees come first in a chain, then the other trees, the pclk
  tree, the two divider flops and the clk_core root tree last. So every
  scan_out is driven by a clk_core flop, and a chain leaves pclk only for
  clk_core, which the functional constraints bound like the handshakes.
* The divider flops, which the clock tree step moves ahead of the clk_core
  tree, take the lockup latch behind them along.
* The stages of a synchronizer stay together in stage order, so a first
  stage feeds only its second stage and no chain ends on one.
* scan_in and scan_out are ports of the RTL, scan_in unread and scan_out
  tied low. The stitch connects scan_in[k] to the first scan data pin of
  chain k, moves scan_out[k] from its tie cell to the last flop's output,
  and removes the tie cell left without loads.

The flow times the functional mode with scan_en free, so that the shift
paths get hold repair on the functional trees. Sign-off and the stage
reports hold scan_en low.

4.1 Shift test
""""""""""""""

``make scan-shift`` writes the netlist of the latest saved layout, follows
each chain from scan_in to scan_out through its buffers and lockup latches,
and simulates the shift in zero delay with the kit's cell models. scan_mode
and scan_en are held high, rst_n and presetn inactive, and a repeated 0011
pattern enters all eight chains on a 40 ns scan_clk. Each scan_out must
return the pattern exactly one chain length later, with no unknown value
once its chain is flushed, while no reset or set pin of any flop leaves its
inactive level. With scan_clk stopped, every reset pin must then follow rst_n
and presetn at once, which is the synchronizer bypass in scan mode. A broken
copy of the netlist (one link open, two flops of other chains swapped and one
reset pin driven by a shifting flop) must fail on exactly those chains. The
test is described in ``tests/scan/README.rst``.

The routed layout at four lanes gave the results below. The chain lengths
match the stitch report, and every one of the 26,798 scan flops, among them
the 26 synchronizer stages, is on a chain.

===================================  ==========================================
Check                                Result
===================================  ==========================================
Chains (flops)                       3,353, 3,349 (six chains), 3,351
Shift, two-state from random values  8 of 8 chains pass, 6,714 cycles
Shift, four-state from X             8 of 8 chains pass, no X after the flush
Resets during the shift              none of 493 reset and set pins moved
Reset bypass with scan_clk stopped   493 of 493 pins follow rst_n and presetn
SRAM chip selects                    held inactive in every cycle
Broken copy                          fails on exactly the four broken chains
===================================  ==========================================

The simulation has no delays and so says nothing of the shift timing, which
the shift-mode report of section 6.5 covers. A separate query of that
report on the routed layout, taken over the 26,824 scan data pins alone (the
flops' scan inputs and the lockup latch inputs), found no setup or hold
miss. The worst hold slack was +0.116 ns at the fast corner and +0.522 ns at
the slow one, so the hold misses of section 6.5 lie on functional inputs,
which shift does not select.

5. Flow stages
^^^^^^^^^^^^^^

Each stage below saves a database under ``build/flow/db``. A stage runs
again only when the checksum of its inputs changes.

==================  ======================================================  ===========================
Target              Work                                                    Output
==================  ======================================================  ===========================
synth               synthesis at ss with units kept as named hierarchy      netlist.v, units.txt
floorplan           outline, keep-out, pins, scan swap, macros, regions,    floorplan.odb, .def
                    taps, power grid
place               spare cells, global placement, region release, scan     placed.odb, placed.def
                    stitch, repair, detailed placement, timing repair
cts                 clock tree trials at eight cluster diameters, then      tree_trials.txt, cts.odb,
                    the tree at the chosen one, roots reshaped and trees    cts.def
                    aligned (section 8), constraints read again, repair
route               routing, then the ECO stage (section 9)                 routed_flow.odb, routed.odb, .def, eco.txt
gds                 fill and the GDS                                        final .odb, .def, final.gds
timing-place        slow-corner timing of the placement, sign-off SDC       timing_place.txt
timing-cts          the same on the tree, with insertion delay              timing_cts.txt
parasitics          routed.def extracted at ss, tt and ff as sign-off does  ``parasitics/routed/*.spef``
timing-route        the same on the routed layout, extracted                timing_route.txt
timing-shift        the routed layout with the shift constraints            timing_shift.txt
timing-route-fast   the routed layout at ff, on the ff extraction           timing_route_fast.txt
timing-shift-fast   the same with the shift constraints                     timing_shift_fast.txt
flow-check          unrouted nets, router, antenna and slew results, SRAM   stdout
                    input slew and slack at ss and ff in both modes,
                    against the pending list (section 6.6)
check-floorplan     the floorplan and scan targets on the placed DEF, and   check_floorplan.txt
                    the spare cells on the placed and final DEFs
early               sign-off's early checks on the placed DEF               build/flow/early
crossing-report     crossing endpoints of the synchronous clocks at both    reports/base/crossing, signoff/reports/crossings.txt
                    corners (section 7)
clock-report        insertion delay and skew of the trees at both corners   reports/base/clock_report_slow.txt, _fast
                    (section 8), on cts.odb or CLOCK_REPORT_DB
picture             final layout, cells colored by unit                     layout.png
signoff             the layout, the sign-off command and the project's      build/signoff_make/summary.txt
                    own checks, one line per item
views               hand-off views and their checks                         handoff/
==================  ======================================================  ===========================

Every stage is redone only when the content of its inputs changes. Both
corners (ss_100C_1v60 and ff_n40C_1v95) read a run-time copy of the SRAM's
typical Liberty view without its 0.04 ns pin slew limit, which no cell of the
kit meets, and a copy of its LEF with antenna gate areas on the inputs. The
ECO stage reads a second copy that holds every SRAM input but the clocks to
0.30 ns (section 9).
Signals route on met1 to met4 and clocks on met3 to met4.

Every figure of a routed stage at a corner is timed on one extraction,
``build/flow/parasitics/STAGE/CORNER.spef``, which ``flow/extract.tcl``
writes from the stage's DEF as sign-off extracts it. OpenROAD reads the DEF
with the platform's technology and cell LEFs and the SRAM LEF, sets the kit's
nominal cut resistances from its nominal technology LEF and extracts with the
kit's calibre rules of the corner (max at ss, nom at tt, min at ff). The
timing reports, the clock and crossing reports, the ECO stage and the views
read the file and stop when a routed net has no parasitics in it. On R43 the
files equal sign-off's. The router's own extraction gave the clock trunks
9% less capacitance and the clock arrivals up to 0.24 ns less, and the
platform's pattern rules up to 0.33 ns less (record R43 Clock figures on
sign-off's extraction).

6. Results
^^^^^^^^^^

The RTL changed while the flow was brought up, so the synthesis table comes
from the first netlist with units kept (99,818 cells), and the layout figures
from a later one (90,792 cells, 26,798 registers, 657 clock gates).

6.1 Synthesis
"""""""""""""

The first synthesis of the full design with its units kept gave the counts
below, at the slow corner against the functional constraints.

================  =============  =========  ===================
Unit              Cells          Registers  Area (um2)
================  =============  =========  ===================
ceq_tap_solver    20,339         6,054      269,431
ceq_lane, each    13,747-14,020  3,667      174,225-175,408
ceq_chan_est      9,946          3,062      143,140
ceq_tracker       5,850          944        62,766
ceq_slot_buffer   2,085          929        28,054 and 10 SRAMs
ceq_ingress       2,076          545        23,691
ceq_demapper      2,033          145        18,395
ceq_apb_regs      1,188          461        17,056
ceq_softbit_fifo  484            118        5,520 and 2 SRAMs
ceq_ctrl_port     146            69         2,436
ceq_clkgen        48             21         679
top               31             0          190
Total             99,818         27,016     4,684,833
================  =============  =========  ===================

6.2 Placement
"""""""""""""

The placed design was timed at ss_100C_1v60 with ideal clocks, 5% derates,
10% on the SRAMs, the 3% setup uncertainty and scan_en held low. The results
are listed below. Every clock meets setup and hold.

==============  ==========  ==========  ===============
Clock           WNS (ns)    TNS (ns)    Worst hold (ns)
==============  ==========  ==========  ===============
clk_core        +0.500      0           +0.360
clk_div2        +1.388      0           +0.705
clk_div4        +3.037      0           +0.722
clk_div4_out    +17.561     0           +0.872
pclk            +6.209      0           +0.717
==============  ==========  ==========  ===============

Sign-off's early checks (lock, sdc, constrained, exceptions and taps) pass on
the placed DEF with the settings of ``flow/signoff_draft.toml``.

6.3 Trial clock tree
""""""""""""""""""""

The clock tree was built on the placement by the flow's tree step, without
copies of clock gates and root muxes, and the divider flops were then moved
onto the clk_core root mux's net. The insertion delays below are the mean of
early and late arrival at the registers, from the clk_core or pclk pin, at
the slow corner with placement parasitics.

==============  ==========  ========  ========  ========  ===========
Clock           Registers   Min (ns)  Mean      Max       Target (ns)
==============  ==========  ========  ========  ========  ===========
clk_core        15,330      1.661     4.589     4.673     4.0
clk_div2        9,713       7.264     7.305     7.360     4.8
clk_div4        1,506       5.696     5.713     5.746     4.8
pclk            249         2.963     2.966     2.970
==============  ==========  ========  ========  ========  ===========

All three synchronous domains miss their targets, and the divided clocks
reach their registers 2.7 and 1.1 ns after clk_core, against the 0.6 ns
allowed at crossing registers. The divided trees take 4.2 to 4.3 ns from
their root muxes (clk_div2, 9,741 sinks, 448 mm of clock wire) because each
of the 657 clock gates gets a subtree of its own, and the divider flops and
their muxes add about 1.6 ns. The minimum of clk_core is the divider itself.
With the tree builder's own copies of the root mux, the divider sat behind a
copy that it reached only at 2.0 ns and clk_div2 came to 7.7 ns, so copies
are turned off. After repair the tree stage leaves clk_core at -0.450 ns
(85 endpoints, -13.66 ns in all), on clk_div2 to clk_core paths into the
lanes' sample windows, and clk_div2 at -0.019 ns, while every clock meets
hold.

6.4 Routing
"""""""""""

The layout was routed and streamed to GDS. Detailed routing left no
violation and no antenna fault, with 10.16 m of wire and 1.10 million vias.
Global routing still reported an overflow of 16,578 tracks, which the
detailed router absorbed. The results at the slow corner with extracted
parasitics are listed below. These figures rest on the SRAM's typical view
with its 10% derate and are estimates.

==============  ==========  ==========  ==========  ===============
Clock           WNS (ns)    TNS (ns)    Failing     Worst hold (ns)
==============  ==========  ==========  ==========  ===============
clk_core        -0.703      -47.84      262         +0.593
clk_div2        -0.383      -0.74       3           +0.522
clk_div4        +0.498      0           0           +0.568
clk_div4_out    +16.297     0           0           +1.707
pclk            +6.239      0           0           +0.733
==============  ==========  ==========  ==========  ===============

6.5 Shift mode
""""""""""""""

The routed layout was also timed with the shift constraints. Setup meets
(+7.614 ns at the slow corner), but hold fails on 98 endpoints at the slow
corner and 152 at the fast one, worst -2.398 ns. In shift every tree carries
scan_clk, and the registers see it from 4.6 to 7.9 ns after the port, so
functional paths between trees (clk_div4 to the lanes' symbol FIFOs, the
control port to the ingress) and the output ports miss hold. The flow repairs
hold on the functional trees only, so these misses stay until the trees are
balanced or the shift mode is repaired too.

Since R10 the tree script delays the scan clock input of each divided and of
the pclk mux by the lead of its functional input, so that the trees stand to
one another in shift as in functional mode (section 8.1), and since S03
clk_div4_out is a forwarded clock in shift too. Sign-off run S03 on R12 found
no setup or hold miss in shift at any corner.

6.6 Routed-flow check
"""""""""""""""""""""

``make flow-check`` is the timing check that CI makes after routing. It
reads the routed stage's reports at both corners, one corner per session,
each on its own extraction (max RC at ss, min RC at ff), and a report that
was timed on another corner's file fails the check. Every negative setup or
hold slack per clock gives a miss under the key
``ourense_ceq:slack:SIDE/MODE/CORNER``, which the check passes as open only
when ``signoff/pending`` lists it. A missing report, a missing table or a
line in a table that does not read as a row fails the check, as does a fast
table whose clocks differ from the slow table's of the same mode.
``make flow-check-test`` must see it fail on a copy of the reports with
three router violations, with two slew violations, with a hold slack of
-0.042 ns on clk_core at ff, without the ff table of the shift mode and with
a malformed row in it. The same hold miss must pass as open once a pending
list holds its key.

The figures of R51 (the routed layout of release 1.2, rebuilt on the RTL
before the LLR clip was folded in) are listed below. They were timed with
``flow/report_timing.tcl`` on ``routed.odb`` and its two extractions.

==============  ==============  ==============  ==============  ==============
Mode            Setup ss (ns)   Hold ss (ns)    Setup ff (ns)   Hold ff (ns)
==============  ==============  ==============  ==============  ==============
func            +0.429          +0.238          +2.880          +0.102
shift           +7.848          +0.243          +16.615         +0.006
==============  ==============  ==============  ==============  ==============

At ff the func hold is set by clk_div2 (+0.102 ns), then pclk (+0.124 ns).
The shift hold of +0.006 ns is an output path, from apb_prdata[29]'s
register to its port against the output delay's reference pin, which
sign-off counts under output hold. The worst register hold that sign-off
measured on R51 was +0.037 ns (run S18).

6.7 Run times
"""""""""""""

The stage times of the last run on six threads are listed below. The whole
run, from the RTL to the GDS and the three timing reports, took 7 minutes.

==========================  ==========
Stage                       Time (s)
==========================  ==========
Synthesis                   10
Floorplan, macros, grid     9
Global placement, stitch    85
Repair and legalization     31
Clock tree and repair       65
Global routing              37
Detailed routing            40
Fill, GDS and report        38
==========================  ==========

7. Crossing report
^^^^^^^^^^^^^^^^^^

clk_core, clk_div2 and clk_div4 rise together, so every path between them is
timed by STA as a synchronous path, and its hold check at the common edge
rests on how closely the trees meet at the two registers.
``make crossing-report`` lists every endpoint of such a path at both corners
with its worst paths and the skew between its two registers, and writes a
summary to ``signoff/reports/crossings.txt``.

7.1 Running
"""""""""""

The report reads ``build/flow/db/routed.odb``, or ``cts.odb`` when no routed
database exists, and ``CROSSING_DB`` names another one. ``make signoff``
runs the report on ``routed.odb``. It never writes to the database. Each corner is timed in a session of its own,
because with both corners loaded a divided clock takes the slow corner's
latency up to its divider at the fast corner too. The corners are listed
below.

=============  ===================  ===================================
Corner         Cell library         Parasitics
=============  ===================  ===================================
ss_100C_1v60   ss, 1.60 V, 100 C    extracted with the kit's max RC rules
ff_n40C_1v95   ff, 1.95 V, -40 C    extracted with the kit's min RC rules
=============  ===================  ===================================

A routed database is timed on its extraction of the corner (section 5), and
the report stops when that file is missing or leaves a routed net without
parasitics. A database without routing is timed on placement estimates, and
the report's header then says so for that corner. Both corners read the functional
constraints with propagated clocks and scan_en held low. ``NUM_CORES`` sets
the threads of each session. On the routed database of 2,822 endpoints both
corners took 32 s together.

7.2 Endpoints and skew
""""""""""""""""""""""

A crossing endpoint is a timing check whose capture clock is one of the three
clocks and into which some path is launched from a register by another of
them. Paths from input ports are left out, because their clock stands only
for a budget. Scan data pins are endpoints too, since the functional
constraints keep their setup checks. For each endpoint the worst setup path
and the worst hold path are found separately.

The skew of a register pair is the capture clock's latency at the capture
register's clock pin less the launch clock's latency at the launch register's
clock pin. Each latency is the mean of the early and late arrival of the
active edge, less the ideal edge time, so that the derates cancel and the
clk_core port is the common origin. Positive skew means that the capture
register is clocked later, which helps setup and costs hold.

An endpoint violates when its setup or hold slack is negative, or when the
skew of either of its two worst paths exceeds 0.6 ns in magnitude. The
larger of the two magnitudes is the endpoint's skew in the counts and in the
skew columns of the summary. The skew target applies to register endpoints
alone. A clock gate's enable (GATE) is timed against the gate's own clock
pin, which stands at the top of its gated tree, so its skew is the depth of
that tree by design (2.1 ns at ss on the lane gates). A scan data pin (SCD,
or the data pin of a lockup latch) carries data only in shift. Both kinds
keep their slack checks, and the summary counts those over the skew target
separately. The summary exits with 1 on any violation,
after the files are written. A table that is
missing or malformed, or a database or view that can't be read, ends the
report with a non-zero exit and no summary.

7.3 Output
""""""""""

The reports go to ``build/flow/reports/base``, as do those of the clock
report of section 8.3. The files of a run are listed below. Only the summary
under ``signoff/reports`` is written by the report and committed.

===============================================  ============================================
File                                             Content
===============================================  ============================================
build/flow/reports/base/crossing/CORNER.tsv      every endpoint with both worst paths
build/flow/reports/base/crossing/CORNER.log      the timing session's log
build/flow/reports/base/crossing/crossings.txt   the summary with every endpoint ranked
signoff/reports/crossings.txt                    the summary with the worst ten per corner
===============================================  ============================================

The summary names the database with its time and checksum, the checkout at
report time, and the parasitics of each corner. Its table per clock pair has
the columns below.

==========  ===============================================================
Column      Meaning
==========  ===============================================================
Endpoints   crossing endpoints of the pair
Setup       worst setup slack (ns)
Hold        worst hold slack (ns)
Skew max    largest skew magnitude over the endpoints (ns)
mean        mean skew magnitude (ns)
>0.6        endpoints whose skew exceeds the target
Slack<0     endpoints with negative setup or hold slack
==========  ===============================================================

The endpoint lists are ranked by the lower of the two slacks. Each line gives
the endpoint pin, the launch register and the skew of whichever of its two
worst paths has less slack, and both slacks. The skew of the other path is in
the corner's table.

8. Clock tree
^^^^^^^^^^^^^

The trees are built by the tree builder in the CTS stage. The stage's post
hook then sources ``flow/clock_tree.tcl``, which reshapes the roots and
aligns the three synchronous trees before the constraints are read again and
timing is repaired. The script finds every object by query: the four root
muxes by instance name among the kit's mux cells, each divider register
behind its divided mux's functional input, and the clk_div4_out buffer as the
driver of that port.

8.1 Structure
"""""""""""""

The script's steps are listed below in the order in which they run.

==============  ===========================================  ==============================================
Step            Change                                       Reason
==============  ===========================================  ==============================================
Root mux        placed again 40 um west of the clk_core      The builder moves the mux 1.3 mm towards the
                pin, and the two inverters that the          middle of its sinks and feeds it through two
                builder puts ahead of it removed             inverters, 2.1 ns from the pin instead of 0.4
Divider         both divider registers, sized to _2, and     The builder clocks them at the leaves of the
                the lockup latch behind each, on the root    clk_core tree, a whole clk_core insertion late.
                mux's own net, the divided clocks' muxes     The divider's other loads had made its
                sized to mux2_8, and every load of a         clock-to-output 0.78 ns at ss, against 0.66
                divider but its mux behind one buffer
clk_core root   every other load of that net behind one      The mux drives a short net, so the dividers see
                clkbuf_16 beside the mux                     an edge of 0.15 ns rather than 0.8 ns
Root muxes      the clk_core mux sized to mux2_8 like the    Synthesis left the clk_core mux at mux2_2 on
                divided ones, and each divided tree's        R62, and the builder put clk_div2's first
                first inverter placed beside its mux         inverter 215 um from its mux, which made every
                                                             clk_div2 register 0.19 ns later than on R61
Branches        an ungated clk_div2, clk_core or clk_div4    Clocks route on met3 and met4, which the SRAMs
                tree cell whose input wire would go round    block. Three leaves fed round a macro lay on
                one SRAM fed from another net of the same    their clock's mean in the placement estimate
                tree and polarity within 400 um that         but came 0.22 ns after it after routing on
                reaches it directly, the best of six, if     R50
                its registers' mean stays within 0.1 ns
                and the clock's latest register within
                10 ps
Alignment       delay cells ahead of the clk_core,           clk_div2 arrives last because of the divider.
                clk_div4 and pclk tree roots, the chain's    The others are brought to an aim halfway
                first and last cell then resized to the      between the clk_core insertion bound and the
                size nearest the aim, within 40 ps for       crossing skew bound, both measured after
                clk_core and 80 ps for the others            routing
Scan inputs     delay cells ahead of the scan_clk input of   In shift every root mux takes scan_clk from one
                the clk_div2, clk_div4 and pclk muxes        net, so the divided trees would lose the
                                                             divider's 1.2 ns against clk_core
clk_div4_out    port buffer made clkbuf_8 and fed from the   The port must lie within 0.3 ns of the clk_div4
                clk_div4 tree net whose arrival fits, with   registers whose ports are timed against it
                delay cells for the rest
==============  ===========================================  ==============================================

The alignment works on the mean late arrival of each clock's rising-edge
registers at the slow corner. The delay cells are clkdlybuf4s50_1,
clkdlybuf4s25_1, clkdlybuf4s15_1, clkbuf_2 and clkbuf_1, of about 0.6, 0.3,
0.2, 0.15 and 0.1 ns. Each chain takes the largest cell that does not pass
its aim, keeps it only if the arrival comes nearer to the aim, and otherwise
takes it out and tries a smaller one, because a cell's delay depends on the
edge and load at its place. pclk is asynchronous to the other clocks, so its
alignment costs nothing in functional mode, and in shift it keeps the APB
registers with the other port registers on scan_clk.

The scan input of each of the three muxes is delayed until its lead over the
clk_core mux's scan input matches the lead of its functional input over the
clk_core mux's functional input, each measured from its own clock pin with a
probe clock on scan_clk. In shift the trees then stand to one another as in
functional mode, so the hold repair of the functional crossings holds in
shift too. Every cell that the script adds is marked dont_touch, so that
timing repair keeps it.

8.2 Settings
""""""""""""

The builder allows no copies of clock gates or root muxes, because a copy of
the root mux put the divider behind it. At its default slew aim (163 ps at
the slow corner) it built the clk_div2 tree with 14 levels and 3.6 ns from
its mux, which put clk_div2 at 5.0 ns and forced clk_core to 4.7 ns for the
crossings (R09). A load ratio of 1.2, the register clock pins held to
250 ps, and sink clusters of up to 64 sinks within 120 um gave 2.9 to 3.0 ns
from the mux on the R10 placement, with the clock pins near 200 ps at the
slow corner, which sign-off's limit of 150 ps at the typical corner allows.
Clusters within 200 um gave 3.1 ns on that placement, but on R22's placement
they gave 2.8 to 3.0 ns where 120 um gave 3.7 to 3.9 ns. Before the stage,
therefore, a tree is built on the placed layout at each cluster diameter from
100 to 240 um in steps of 20 um, each in a session of its own
(``flow/tree_trial.tcl``), and the depth of its clk_div2 tree is measured: the
mean arrival at the registers less the arrival at the clk_div2 mux's output.
The stage builds its tree once, at the diameter with the least depth. A tree
built in a fresh session on the same layout with the same options repeats
exactly (8.840 ns mean at 120 um in a trial and in the stage on R42's
placement). Trees built one after another in one session do not: the script
used to build all four diameters in the stage and then the fastest again,
and on R42 the same 120 um gave a clk_div2 tree 3.5 ns deep first and 4.7 ns
deep when built again, which missed every insertion target at ss. The old
pick also counted the clk_core tree up to the divider, which the script
replaces. On R43's placement the trials gave depths from 2.93 ns (200 um)
to 5.34 ns (100 um), and the stage's tree at 200 um measured 2.928 ns, as in
its trial. Every level
but the register nets is routed on the non-default rule, which took 0.1 ns
and a third of the routed spread off clk_div2 (R25), and the builder holds
skew to 80 ps, which took another 0.12 ns off clk_div2's mean on R26's
placement. The options are listed in ``tools/README.rst``. Three other structures were built on an earlier
placement and dropped:

* The root and gate nets built as separate trees. The builder then leaves
  gated branches unbalanced (2.2 to 2.6 ns of skew within a domain), and its
  root trees were no faster.
* A tree of the project's own, with clkbuf_8 leaves for up to 24 sinks
  within 160 um and clkbuf_16 branches above them. Each branch level costs
  0.35 to 0.5 ns at the slow corner, so registers were reached at up to
  7.8 ns (clk_core) and 10.2 ns (clk_div2).
* The gates moved to the middle of their sinks ahead of the builder, which
  made clk_div2 later (4.7 to 4.9 ns from its mux against 4.2).

The builder prices clock wires by their routing layers (met3 and met4), so no
separate clock wire values are set.

8.3 Measurement
"""""""""""""""

``make clock-report`` runs ``scripts/clock_report.tcl`` on ``cts.odb`` at
the slow and the fast corner, one corner per session, because with both
loaded a divided clock takes the slow corner's latency up to its divider at
the fast corner too. ``CLOCK_REPORT_DB`` names another database, and
with ``CLOCK_REPORT_ROUTED=1`` a routed stage is timed on its extraction of
each corner (section 5). The reports go to ``clock_report_slow.txt`` and
``clock_report_fast.txt``, with every sink's insertion in
``clock_sinks_slow.tsv`` and ``clock_sinks_fast.tsv``, in
``build/flow/reports/base``. ``make signoff`` times ``routed.odb``. Times run
from the clk_core pin, or from the pclk pin for pclk, and are the mean of
early and late arrival. The report measures the following, and exits with
status 1 when a limit is missed or the database cannot be read.

==============================  ============================================  ===========
Figure                          Sinks                                          Limit (ns)
==============================  ============================================  ===========
Insertion, clk_core             rising-edge registers, divider excluded        4.0 (ss)
Insertion, clk_div2, clk_div4   rising-edge registers                          4.8 (ss)
Skew within a domain            largest less smallest insertion, in each of    0.6
                                clk_core, clk_div2, clk_div4 and pclk
Crossing skew                   launch less capture register, over the         0.6
                                worst setup and hold path to every endpoint
                                between two of the three clocks
clk_div4_out                    clk_div4 registers on the north and east       0.3
                                port paths, against the port
==============================  ============================================  ===========

Scan data pins are left out of the crossings, because their paths carry data
only in shift. SRAM clock pins are listed for reference without a limit.
pclk is asynchronous to the other clocks, so it takes part in no crossing
pair and has no insertion limit. Its registers stand in the APB corner and,
for the two reset synchronizers on pclk in ceq_clkgen, beside the keep-out,
about 2 mm apart.

Each missed figure has a key: ``clock_insertion/CLOCK``, ``clock_skew/CLOCK``,
``clock_crossing/LAUNCH/CAPTURE`` and ``clock_export``. A miss whose key
matches a pattern (first word of a line) in ``signoff/pending`` is marked
OPEN and does not fail the report, which then ends with the count of open
figures. ``make clock-report-test`` runs the report at ff with the skew limit
set to 0, where it must fail and mark pclk's skew as missed, and again with
``clock_skew/*`` in a pending list of its own, where it must pass with those
figures open.

8.4 Results
"""""""""""

The results at the slow corner are listed below for R20, the layout of
record before the RTL was recoded, R41, the last layout whose tree was chosen
by builds in one session, and R43, the layout of record, all after routing
and the ECO stage. The first three columns were extracted in the router with
the platform's pattern rules, and the last is R43 on sign-off's extraction
(section 5), which the report now reads.

=================================  ======================  ======================  ======================  ======================  ======
Figure (ns)                        R20 routed              R41 routed              R43 routed              R43, sign-off's         Limit
=================================  ======================  ======================  ======================  ======================  ======
clk_core min / mean / max          3.788 / 3.897 / 3.992   3.837 / 3.885 / 3.921   3.713 / 3.803 / 3.877   3.973 / 4.096 / 4.210   4.0
clk_div2 min / mean / max          4.113 / 4.260 / 4.393   4.113 / 4.253 / 4.365   3.942 / 4.132 / 4.179   4.313 / 4.442 / 4.527   4.8
clk_div4 min / mean / max          3.777 / 3.924 / 3.975   3.782 / 3.864 / 3.900   3.817 / 3.910 / 3.945   4.058 / 4.173 / 4.288   4.8
Skew, clk_core / div2 / div4       0.204 / 0.280 / 0.198   0.083 / 0.251 / 0.118   0.164 / 0.237 / 0.128   0.236 / 0.214 / 0.230   0.6
Crossing skew, largest             0.502                   0.527                   0.426                   0.520                   0.6
clk_div4_out less port registers   +0.030 to +0.218        -0.041 to +0.055        +0.057 to +0.169        +0.157 to +0.276        0.3
=================================  ======================  ======================  ======================  ======================  ======

Layouts with spare cells are listed below, on sign-off's extraction after
routing and the ECO stage. R50 is the first of them, and R51 the same
placement with the branch step of section 8.1 (record R50 and R51 Clock
branches round the SRAMs).

=================================  ======================  ======================  ======================  ======================  ======
Figure (ns)                        R50                     R51                     R61                     R64                     Limit
=================================  ======================  ======================  ======================  ======================  ======
clk_core min / mean / max          4.017 / 4.098 / 4.192   4.032 / 4.096 / 4.196   4.371 / 4.420 / 4.553   3.615 / 3.710 / 3.768   4.0
clk_div2 min / mean / max          4.375 / 4.443 / 4.670   4.275 / 4.441 / 4.586   4.590 / 4.659 / 4.838   4.102 / 4.148 / 4.199   4.8
clk_div4 min / mean / max          4.102 / 4.141 / 4.177   4.098 / 4.148 / 4.175   4.178 / 4.303 / 4.435   3.784 / 3.915 / 3.961   4.8
Skew, clk_core / div2 / div4       0.175 / 0.295 / 0.076   0.165 / 0.311 / 0.077   0.182 / 0.247 / 0.257   0.153 / 0.097 / 0.177   0.6
Crossing skew, largest             0.610                   0.519                   0.454                   0.526                   0.6
clk_div4_out less port registers   +0.015 to +0.090        +0.009 to +0.086        -0.034 to +0.183        -0.297 to -0.149        0.3
=================================  ======================  ======================  ======================  ======================  ======

R61 was the layout of release 1.3. Its builder's clk_div2 tree came 0.19 ns
later than the clock tree stage's estimate, and the ECO stage delayed
clk_core by 0.32 ns to bring the crossing pairs within their limit, so it
missed both clk_core's and clk_div2's insertion targets (record R58 to R61
Slot timing mend and its layouts). R64 is the layout of release 1.4. Its
clk_div2 tree is 2.691 ns deep, against 3.184 ns on R61, its first inverter
stands beside the mux, and the ECO stage brought clk_core 0.15 ns earlier
with the pairs 0.526 ns apart, so every clock target is met. Its
clk_div4_out keeps 3 ps of its limit (record R62 to R64 Settings image,
clock roots and crossings).

R51 keeps 81 ps at the crossing pairs and misses the clk_core insertion target
by 0.196 ns, for the reason given in the record R44 to R46 Three attempts at
clk_core insertion.

pclk was first measured on R51, on the same extractions. Its 207 registers
(203 in ceq_apb_regs and the 4 flops of the two synchronizers in
ceq_clkgen) are listed below, with times from the pclk pin.

==========  ==========  ==========  ==========  ==========  ==========
Corner      Registers   Min (ns)    Mean (ns)   Max (ns)    Skew (ns)
==========  ==========  ==========  ==========  ==========  ==========
ss          207         4.449       4.457       4.485       0.036
ff          207         1.636       1.646       1.650       0.014
==========  ==========  ==========  ==========  ==========  ==========

The synchronizers beside the keep-out are the latest sinks at both corners,
and the skew is well inside the 0.6 ns limit. On R61 pclk's 207 registers arrive 4.384 to 4.450 ns
after the pclk pin at ss, a skew of 0.066 ns, and on R64 4.227 to 4.281 ns,
a skew of 0.054 ns.

On sign-off's extraction R43 misses the clk_core insertion target by
0.210 ns at ss, and clk_div4_out keeps 24 ps and the crossing pairs 80 ps.
On the router's extraction every target had kept 123 ps or more. At the fast
corner the three clocks reach their registers at 1.42 to 1.65 ns, with
crossing skew within 0.21 ns. clk_div2's tree sets the margins: with its tree chosen by
trials (section 8.2) its mean came 0.12 ns earlier than on R41, and clk_core
is aimed halfway between its insertion bound and its crossing bound. The
layout is built at eight threads, and each trial at two.

8.5 Trial distribution with trunks
""""""""""""""""""""""""""""""""""

``make route CLOCK_TRUNKS=1`` builds the trial distribution of the
specification, section 3.3, in ``build/flow_trunks``. ``flow/macros.tcl``
and ``flow/regions.tcl`` then swap the soft-bit FIFO with slot-buffer macros
7 and 8, and the tree stage's pre hook (``flow/pre_cts.tcl``) runs
``flow/clock_trunks.tcl``, which finds the root muxes, the dividers and the
registers on crossing paths by query, groups the sinks, places the trunks,
taps and leaf buffers, and lists for the builder only the nets below the
region taps and the lane gates and pclk's root. The clock tree script then
trims the groups on the placement estimate (``flow/trunk_trims.tcl``) in
place of the branch step, and the ECO stage trims them again on sign-off's
extraction (``flow/clock_trims.tcl``), ahead of its repairs. Without the
variable none of this runs and the stages build the released layout. No
trial met the clock targets (record R52 to R54 Clock trunks).

``make route CLOCK_TRUNKS=2`` builds the second trial (specification,
section 3.3.4) in ``build/flow_hybrid``, on the released macro arrangement.
``flow/regions.tcl`` holds the bottom row's port B capture registers in a
strip at the south edge of the lane band during global placement, and
``flow/clock_trunks.tcl`` builds trunks for clk_core and for clk_div2's
crossing registers only. The latter hang on a root buffer whose input the
clock tree script connects to the clk_div2 mux after the builder has built
the mux's tree, and the builder builds the divided clocks' other sinks from
their muxes. The groups are trimmed short of their aims on the estimate and
to them in the ECO stage, and only pclk's root is delayed in the clock tree
script. No layout of it met the clock targets (record R55 to R57 Trunks
beside the builder's trees).

9. ECO stage
^^^^^^^^^^^^

``flow/eco.tcl`` runs on the routed database as the last part of ``make
route``, and the GDS is made from its result. It reads the slow corner
alone, writes the layout as a DEF and extracts it as sign-off does (section
5), and repairs slew and capacitance with 20% margins and then setup to a
margin of 0.3 ns, with every standing cell locked so that only new and
resized cells move. It reads the SRAM view that holds every SRAM input but
the clocks to 0.30 ns, and every SRAM input still above 80% of that limit
after the repairs gets a buffer of its own at the pin. Each APB
handshake synchronizer's first stage gets a delay cell on its data input,
because in scan shift the pclk and clk_div4 trees both carry scan_clk and
commit_req missed hold by 9 ps at ff there (sign-off run S07). The nets of
every new, resized or moved cell lose their wires and are routed again. When
the routed layout then keeps less than 0.1 ns of setup, setup is repaired
once more on the extracted layout and the changed nets are routed again,
because one net routed round the new cells in the macro channels lost 0.85 ns
(R35). That round also buffers every SRAM input that the routed layout shows
above 90% of the limit, because one that the estimate had passed reached
0.300 ns (R39). Each of the 34 APB outputs gets a delay cell ahead of its
port buffer, because in shift the pclk tree reaches the APB output registers
before the reference pin of the port budgets, and apb_prdata[31] missed
output hold at ff by 26 ps (R58). Slew and capacitance are then counted on
the extracted layout and repaired in up to three rounds, each routed again,
because a buffer that a round adds can itself route round the macro
channels (R41, R58).

Two steps set the clock arrivals on sign-off's extraction. Ahead of the
repairs, the tree cells on the paths to clk_div2's and clk_core's latest
registers are sized up one at a time (``flow/clock_tails.tcl``), because the
builder balances its branches with small cells sized on the placement
estimate and some of them come out late once routed. A change stays when the
clock's latest register comes earlier, and for clk_core only if its
earliest register stays where it was. After the repairs the stage takes the
launch and capture registers of the worst setup and the worst hold path to
every endpoint between two of clk_core, clk_div2 and clk_div4, as the clock
report does, and swaps cells of the clk_core and clk_div4 root chains to
other delay cells or buffer sizes, one swap at a time up to three, until no
pair stands more than 0.55 ns apart with clk_core's latest register as early
as that allows. clk_div4's chain takes part because it was aimed with
clk_core, and on R63 a clk_core 0.32 ns later than that aim stood 0.58 ns
after clk_div4 registers. On R64 the sizing took clk_div2's latest register
from 4.204 to 4.194 ns and clk_core's from 3.925 to 3.913 ns, and the chain
step took clkdlybuf4s25_1 to clkdlybuf4s15_1 at clk_core's root, which
brought clk_core's latest register from 3.915 to 3.768 ns with the worst
pair 0.526 ns apart. The rows are then filled and the slacks
extracted again. Each extraction is written and read back as at the start. The stage
writes ``eco.txt`` with its slacks, the changed cells and nets, the slew and
capacitance violations at ss, the router's violations and the nets with
antenna faults, which the routed-flow check reads.

The 0.30 ns limit is what a kit buffer of size 2 or more gives at ss into one
SRAM pin and 20 fF of wire (0.10 to 0.17 ns), with the routes into the
macros' crowded pin edges, which measured up to 0.29 ns (R27). The SRAM's timing view is characterized up
to 0.04 ns of input slew, and its setup and hold tables are flat over that
range. The timer takes a slew limit only on the design, its ports and
clocks, so the limit is set in the view rather than the constraints, and the
routed-flow check (``make flow-check``) measures every SRAM input at ss.
With the limit in the view that placement reads, the clk_div2 tree came out
0.8 ns slower (R21), so placement keeps the view without pin limits.
Buffering every input above 60% or two thirds of the limit put 190 to 400
buffers into the macro channels, and single nets routed round them lost 0.8
and 2.7 ns of setup (R31, R38), so only inputs above 80% of it are buffered.

The setup margin answers sign-off's extraction, which on R09 read 0.26 ns
less setup slack than the router's own on the slot buffer's lane-select
paths, and is kept now that the stage times on sign-off's extraction. The
slew and capacitance repair answers the three pins over 1.5 ns that S03 found
on R12, and its margins the lane net that S04 read 10% over its capacitance
limit on R17. On R41 the stage took the worst setup slack
from +0.168 ns to +0.023 ns after its route, with one buffer at an SRAM input,
and its second round to +0.315 ns with seven cells and one more SRAM input
buffer, with no router violation or antenna fault. The worst SRAM input then
reads 0.263 ns.

A net routed again can also come out far longer than the repair assumed: on
R41 a buffer of the first round drove 1.2 mm of wire to a cell 0.4 mm away
once routed, at 1.83 ns slew and 0.24 pF, and sign-off run S08 found five
pins over the 1.5 ns slew limit and two over their capacitance limit at ss,
which the stage did not look for. A third round therefore counts slew and
capacitance violations on the extracted layout after the stage's routing,
and where any is over it repairs them again with the same margins and routes
the changed nets again. On R41's database that round changed 33 cells and
left none over. The stage's report ends with the final counts, which the
routed-flow check reads. On R43 the stage took setup from +0.187 ns to
+0.206 ns with two SRAM input buffers, needed no second round, and its third
round repaired four slew and one capacitance violation with 18 cells, with no
router violation, antenna fault, or slew or capacitance violation left. With
sign-off's extraction in every round, the stage took R43's routed_flow.odb
from +0.325 ns to +0.329 ns with 1,268 changed cells and one SRAM input
buffer, needed no second or third round and left no violation. That was a
trial at four threads, and its result is no layout of record.
