.. ============================================================================
.. r11_spare_cells.rst  Spare cell groups ahead of global placement
.. ============================================================================

===========================
R47 to R49 Spare cells
===========================

R43, the layout of release 1.0, has no spare cells. A later metal-only
change will clip each 6-bit LLR on sb_data from -32..+31 to -31..+31 beside
the demapper's LLR output registers, which takes about 25 to 30 two-input
gates. ``flow/spares.tcl`` now places fixed groups of spare cells ahead of
global placement (Ourense-CEQ Block Specification, section 8.1, layout flow
section 1.5). Every layout below was built by ``make gds`` at four threads
in one build folder, whose synthesis and floorplan the first build made from
an empty folder. A placement made there without spares equalled R43's, so
R43 is the reference for each of them. These builds ran on a branch from
f5c1226, where they were numbered R44 to R46; that branch's clock report
extracted the routed database with the flow platform's pattern rules, and its
ECO stage timed on the router's extraction, so the clock figures below are
on those, not on sign-off's extraction (record R43 Clock figures on
sign-off's extraction).

1. Arrangements
===============

Three arrangements were routed, and two more were only placed. They differ
in the FIFO's group and in the lattice of spread groups, as listed below.
The reach is that of the farthest divided-clock sink from the clk_core pin on
the placed layout, which the floorplan allows up to 4.3 mm, and the clock
targets are those of ``make clock-report`` on the routed layout at ss.

.. list-table:: Spare arrangements
   :header-rows: 1
   :widths: 8 34 10 10 10 28

   * - Run
     - Arrangement
     - Groups
     - Area (um2)
     - Reach (mm)
     - Result
   * - R43
     - none
     - 0
     - 0
     - 4.275
     - every target met
   * - R47
     - 200 um lattice, one FIFO group from the write pointer in a first
       placement
     - 119
     - 10,364
     - 4.244
     - clk_core insertion 4.253 ns (4.0 allowed), clk_core to clk_div2
       pairs 0.632 ns apart (0.6 allowed)
   * - R48
     - as R47, with a group beside each FIFO macro's write port instead
     - 120
     - 10,529
     - 4.301
     - every clock target met, reach 1 um over
   * - R49
     - as R48, with a 190 um lattice and no group from a point inside a
       macro's clearance
     - 106
     - 9,373
     - 4.320
     - reach over, and the ECO stage left 6 slew and 1 capacitance
       violations
   * - placed
     - as R49 at a 200 um lattice
     - 99
     - 8,795
     - 4.307
     - not routed
   * - placed
     - as R49 at a 180 um lattice
     - 129
     - 11,272
     - 4.291
     - not routed

Each arrangement moves the placement of the whole block. The tree trials
then pick another cluster diameter, and the clk_div2 tree came out 2.98 ns
deep at 240 um on R48, 3.44 ns at 120 um on R47 and 2.86 ns at 220 um on
R49, against 2.93 ns at 200 um on R43. On R47 the clock script aligned
clk_core to the deeper clk_div2 tree and took clk_core past its 4.0 ns
insertion bound. The farthest divided-clock sink is a port-A capture
register of the slot buffer (u_slot_buffer.a_capture), which the placer
puts near the south-west corner, far from its own macro, and its distance
varied by 76 um over the five arrangements around R43's 4.275 mm. No
arrangement change was found that moves it closer on purpose, so R48 was
kept: it meets every clock target, and its reach is listed in
signoff/pending with its figure.

.. code-block:: text

   FAIL clocks/divided_reach           farthest divided-clock sink 4301 um from the clk_core pin (planned 4300), u_slot_buffer.a_capture\[289\]$_DFF_P_
   clk_core      11450    4.099    4.160    4.253      4.0    0.153  MISS      (R47, slow corner)
   clk_core      11450    3.732    3.846    3.899      4.0    0.167  ok        (R48, slow corner)

The FIFO's write pointer lies beside SBF0's write port in the first
placement and beside SBF1's in the flow's placement (R47: the group at
y 1235, the pointer at y 1631, 423 um apart). R48's group beside each write
port puts one of them 67 um from the pointer.

2. R48 against R43
==================

R48 was built twice with the same ECO report and tree trials. Its figures
are listed below against R43's.

.. list-table:: R48 and R43
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R43
     - R48
   * - Spare groups, cells, area
     - none
     - 120, 1,536, 10,529 um2 (1.02%)
   * - Placed utilization, core less the keep-out
     - 58.3%
     - 58.4%
   * - Farthest clk_core sink, divided-clock sink
     - 2.975, 4.275 mm
     - 2.976, 4.301 mm
   * - clk_div2 tree depth in the trials, diameter
     - 2.928 ns, 200 um
     - 2.977 ns, 240 um
   * - clk_core insertion min / mean / max, ss
     - 3.713 / 3.803 / 3.877 ns
     - 3.732 / 3.846 / 3.899 ns
   * - clk_div2 insertion max, ss
     - 4.179 ns
     - 4.251 ns
   * - Crossing skew, largest
     - 0.426 ns
     - 0.470 ns
   * - ECO stage setup before and after
     - +0.187, +0.206 ns
     - +0.332, +0.333 ns
   * - clk_core WNS, worst functional hold, ss (timing-route)
     - +0.511, +0.480 ns
     - +0.422, +0.305 ns
   * - Global routing overflow
     - 10,085
     - 12,408
   * - Router violations, antenna nets, slew and capacitance violations
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Worst SRAM input slew, ss
     - 0.235 ns
     - 0.239 ns
   * - Scan chains
     - 2,763 to 2,768 flops
     - the same lengths, 122 spare flops off the chains

On the final layout the demapper group's middle lies 40 um from the median
of the 24 LLR output registers, and the farthest of those registers is
74 um from a spare cell. The APB and ingress groups lie 187 and 163 um from
their units' medians, inside each unit's region.

3. Checks
=========

The checks below ran on R48's databases, except where a row says otherwise.

.. list-table:: Checks on R48
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - make flow-check
     - pass, 0 misses not listed
   * - make check-floorplan
     - every spare item passes (groups, cells by type, 1.02% of the area,
       fixed, unmoved from placed to final DEF, ties, no chain, no clock
       net); divided reach open in the pending list
   * - make check-floorplan-test
     - pass; the copies with a spare cell removed, moved, connected or on a
       clock net are caught
   * - make scan-shift
     - pass, 22,118 flops on the chains and 122 spare flops off them
   * - make clock-report (routed)
     - every target met at ss and ff
   * - make equivalence
     - equivalent (also on R47)
   * - make early
     - pass (exceptions, constrained, sdc, placement)
   * - GDS
     - all 1,536 spare cells found in final.gds with the DEF's cell, place
       and orientation, by a one-off query with KLayout's reader, which
       found the one cell moved in a copy of the DEF

The first build with spares stopped ``make scan-shift``, which counted the
spare flops as scan flops missing from the chains. The test now counts them
apart and fails on one found on a chain.

A trial tree with every spare flop set dont_touch ran without ODB-0370 on
the placements of R47 (120 um) and R49 (240 um) and gave the same depth as
without it. The flops are still left without dont_touch.
