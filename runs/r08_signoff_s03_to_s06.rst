.. ============================================================================
.. r08_signoff_s03_to_s06.rst  Sign-off runs S03 to S06
.. ============================================================================

==============================
S03 to S06 Whole sign-off runs
==============================

1. S03 on R12
=============

S03 ran the whole sign-off command on the layout of R12 (commit 44bbcd0),
before the ECO stage existed, with the shift constraints of commit 072b1f8.
Every check that failed in S02 for timing now passed: setup and hold in both
modes at ss, tt and ff, output hold in shift, and scan_clk port skew. The
worst setup slack was +0.110 ns and the worst hold slack +0.055 ns, and the
power of the workload 188.9 mW. The register comparison (rtl) passed with
the tracker and the soft-bit FIFO on the retimed list. It notes that 1,537
of 67,249 compare points rest on 20,000 random cycles rather than a proof.
DRC, LVS, routing, antennas, the grid, IR drop, crossings, equivalence,
gate-level simulation, coverage and mutants (26 of 30, 18 of 20 in control
logic) passed.

S03 ended SIGNOFF FAIL for two reasons. Four pending rows listed misses
that no longer failed, which the command counts as failures, and three pins
on one slot-buffer net had a slew of 1.657 ns at ss against 1.5 ns. The
flow's estimates had passed that net, so the ECO stage, which extracts as
sign-off does, now runs slew repair as well. The record check also failed,
because runs/signoff.csv still held S02's hold slack of -1.041 ns.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 910 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst u_slot_buffer._1685_/B1 1.657 ns (at most 1.5)
   FAIL  slack        42 of 45 items passed, 920 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   FAIL  rtl          7 of 8 items passed, 3458 s
           fail pending/*: nothing fails under the pending row ourense_ceq:rtl: remove the row
   PASS  drc          3 of 3 items passed, 3972 s

2. S04 on R17
=============

S04 ran on the layout of R17 (commit aa7b299, the first with the ECO stage)
with the pending list emptied. Setup, hold, port skew and clock checks passed
in both modes at every corner, as did the constraints, IR drop, power,
equivalence, crossings, gate-level simulation, coverage and mutants. One
lane net failed the electrical check at ss, which the ECO stage's own
extraction had passed with its 10% margins:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 939 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst g_lane[0].u_lane.fir.high_re[1][0]$_DFF_P_/D 1.557 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[0].u_lane._16190_/Y 47.3 fF (at most 44.87)
   PASS  slack        42 of 42 items passed, 959 s
   PASS  clocks       19 of 19 items passed, 1303 s

The ECO stage's margins were raised to 20% (R19), and S04 was stopped before
its DRC, LVS, routing and register comparison checks had ended, so that S05
could run on R19. S04 recorded no figures.

3. S05 on R19
=============

S05 ran on R19, whose ECO stage repairs slew and capacitance with 20%
margins. The same lane net failed again, with the same figures (47.3 fF and
1.557 ns), while slack, clocks, constraints, power, IR drop and the function
checks passed. A session on R19's routed database found that slew repair with
those margins does find and resize the net's driver, so the ECO stage's
setup repair, which runs after it, had sized the driver down again. S05 was
stopped before its DRC, LVS, routing and register comparison checks had
ended and recorded no figures. R20 repairs the limits once more after setup
repair.

4. S06 on R20
=============

S06 ran on R20 (commit 836ceca) and recorded its figures in
runs/signoff.csv. The summary is excerpted in signoff/reports/signoff_s06.txt.
28 checks passed, among them DRC, LVS, routing, antennas, IR drop (0.31% on
VDD and 0.33% on VSS), slew and capacitance, and setup, hold and port skew in
both modes at every corner. The worst setup slack was +0.374 ns (functional,
ss), the worst hold slack +0.067 ns (shift, ff) and +0.126 ns in functional
mode (ff), the clock pins' slew 138 ps at tt against 150, and the power of the
workload 188.7 mW.

The register comparison ended undecided:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 3392 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_softbit_fifo.g_macro[1].u_sram.u_macro/din0[6], ... and 37 more)

The soft-bit FIFO's registers are on the retimed list because the comparison
cannot pair them. What they feed must then move in its random runs, and the
FIFO's SRAM data inputs move only when the demapper writes soft bits, which
needs a configured user, a frame lock and samples through the whole
pipeline. S03 passed the same comparison on R12, an earlier layout of the
same netlist without the ECO stage. The item is listed in signoff/pending
with a reason that starts with 'tool:', and the equivalence proof of the
routed netlist (make equivalence) stands in for it. A rerun of the
comparison alone with another draw (--seed 1) ended the same way, with 64
FIFO SRAM data inputs unmoved, so the outcome does not hang on the draw.
Why S03 passed on R12, and whether these inputs rested on the random runs
there, was not examined.

