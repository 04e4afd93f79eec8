.. ============================================================================
.. r14_eco_clip.rst  Release 1.1 LLR clip ECO, E1 and E2
.. ============================================================================

=====================================
E1 and E2 LLR clip ECO
=====================================

E1 is the ECO on a development base, sections 1 to 5. E2 is the ECO on the
release 1.0.1 layout R51, which ``make signoff`` made and signed off on a
clean checkout, section 6.

Release 1.1 clips every LLR to -31..+31 as a metal-only ECO from spare gates
(Ourense-CEQ Block Specification, section 11). Run E1 is the ECO on a
development base, the routed database that ``make gds`` built from commit
9afcec8 at eight threads in another build folder. That layout has the
spare groups and flow of R50. Its routed, final and GDS files were copied
into this build folder, and every ECO step below ran there at four threads.
The ECO was routed three times, with the script of 96a5a5c before and after
a comment changed and with that of the commit that makes it fail on open
nets and violations. The second and third routings gave byte-identical
routed and final DEFs, and the first gave the same gates, nets, counts and
timing. The frozen check and the timing were repeated on the last two with
the same figures, and the proof on the second. The configuration is that of
b8ead47. It is to be redone on
the tagged 1.0.1 base, whose clock tree may differ.

1. Gates and nets
=================

``make eco-route`` took 9 s. It found the 24 LLR registers, the
demap_valid register and the free spare gates by query, and built each
LLR's clip from the six nearest gates. LLR 0 lies nearer the FIFO write
group than the demapper group, and LLR 2 took two gates of a lattice group.
The report reads:

.. code-block:: text

   llr 0    nand_form spare_fifo_write_1_nor2_1 ... spare_fifo_write_1_or2_1, 318.1 um from the registers in all
   llr 1    nand_form spare_demapper_nor2_2 ... spare_demapper_or2_5, 134.0 um from the registers in all
   llr 2    and_form  spare_grid_c12_r07_nor2_1 ... spare_demapper_or2_4, 332.1 um from the registers in all
   llr 3    and_form  spare_demapper_nor2_4 ... spare_demapper_or2_6, 357.5 um from the registers in all
   gates    24 spare gates
   nets     61 routed again, 12 of them tie nets
   unrouted nets 0
   router violations 0
   antenna nets 0

The gates came from three groups, as listed below.

.. list-table:: Spare gates used
   :header-rows: 1
   :widths: 30 15 55

   * - Group
     - Gates
     - Kinds
   * - spare_demapper
     - 16
     - 6 nor2, 2 nand2, 5 and2, 3 or2, from three of its four clusters
   * - spare_fifo_write_1
     - 6
     - 3 nor2, 2 nand2, 1 or2, from both clusters
   * - spare_grid_c12_r07
     - 2
     - 1 nor2, 1 and2

The global router's incremental pass left an overflow of 16 on the 61 nets
and routed them again with the nets around it. The detailed router needed
four iterations (28, 16, 8, 0 violations). The sign-off command's frozen
check, run alone (``signoff run signoff/ourense_ceq_eco.toml --only
frozen,goals``, 202 s), counted 79 rerouted nets against the specification's
bound of 97. The 18 beyond the 61 touched ones are neighbours whose wires
the router moved. None of the 1,253 clock nets is among them.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 202 s
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass base_layers: 0 changes
           pass cells_added: 0 (at most 0)
           pass nets_rerouted: 79 (at most 97)

The same run failed its goals check only on bench_chip_cycles and
die_area_um2, which come from checks that it left out.

2. Timing
=========

``make eco-timing`` timed the base's and the ECO's routed layouts at ss and
ff, one corner a session, on their extractions by flow/extract.tcl. The
worst setup and hold of the whole layout and its TNS are unchanged at both
corners. The LLR registers, on clk_div4, lost 1.8 ns of their setup margin
at ss and gained hold.

.. list-table:: Slack before and after the ECO (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ss before
     - ss after
     - ff before
     - ff after
   * - Worst setup, whole layout
     - +0.210
     - +0.210
     - +2.880
     - +2.880
   * - TNS
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Worst hold, whole layout
     - +0.293
     - +0.293
     - +0.077
     - +0.077
   * - Setup at the LLR registers
     - +11.981
     - +10.162
     - +27.984
     - +27.461
   * - Hold at the LLR registers
     - +1.049
     - +1.235
     - +0.283
     - +0.334

``make clock-report`` on both routed layouts gave the clock figures below,
at ss. The clock cells, their places and sinks and the clock nets' wires
are unchanged, so the 1 to 2 ps on clk_div4 come from the extraction of the
new wires beside its nets. At ff every figure moved by 1 ps or less.

.. list-table:: Clock figures at ss before and after the ECO (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Before
     - After
     - Limit
   * - clk_core insertion, max
     - 4.192
     - 4.192
     - 4.0
   * - clk_div2 insertion, max
     - 4.670
     - 4.670
     - 4.8
   * - clk_div4 insertion, max
     - 4.177
     - 4.179
     - 4.8
   * - Skew, clk_core, clk_div2, clk_div4
     - 0.175, 0.295, 0.076
     - 0.175, 0.295, 0.076
     - 0.6
   * - Crossing skew, worst pair
     - 0.610
     - 0.610
     - 0.6
   * - clk_div4_out arrival
     - 4.087
     - 4.089
     -

The clk_core insertion and the crossing skew miss their limits on the base
already, as signoff/pending lists for R50, and the ECO leaves them as they
were.

3. Function and equivalence
===========================

The patched bench passed all twelve runs in two and four states on the
patched RTL (``make eco-bench``). On the released RTL its workload run
failed with 816 LLRs at -32 and 120 at -31, where the case states 936 at
-31 (``make eco-bench-released``), and ``make eco-bench-released-test``,
which gives that target the patched RTL, failed as it must.

.. code-block:: text

   llr floor: 120 LLRs at -31, 816 at -32

``make eco-equivalence`` proved the ECO's routed netlist equal to the
patched RTL in 52 s, exiting 0. ``signoff run
signoff/ourense_ceq_eco.toml --only lock,design,bench`` passed design (14
items) and bench (17 items). Its lock check did not apply, because the
worktree has no locked copy of the limits beside it.

The same proof of the ECO's netlist against the released RTL, which must
not pass, ended without an answer after its 900 s budget and exited 2,
having found no relation between the registers. It failed, as it must, but
it gave no counterexample, so it does not show that the proof would find the
difference. The checker's own lines are among the tools' log excerpts.

4. Hand-off views
=================

``make views-lef views-layout views-liberty views-crossing`` ran on the
ECO's final layout (3 min 53 s). The twelve timing abstracts, the LEF, the
netlists, the SPEF at three corners and the GDS were written, the GDS check
found the twelve SRAMs in the GDS and the DEF, and ``make views-check-lef``
passed. The crossing report failed with the 13 crossing skew violations of
the base (signoff/pending, crossing_skew):

.. code-block:: text

   crossings FAIL: 11430 endpoints at 2 corners, 0 setup, 0 hold and 13 skew violations

The Liberty check and the manifest were not run, because they read a whole
sign-off run's report of the ECO.

5. Not run
==========

No whole sign-off run of the ECO was made, so DRC, LVS, the RTL comparison,
gate-level simulation, crossings, power and the goals as a whole are
unchecked on the ECO. ``make signoff`` was not run. The ECO's GDS (``make
eco-gds``, 38 s) was checked only for its SRAMs. The fallback to new cells
is not written: with the spare reach cut to 20 um the script stopped on the
first LLR, as it must, and no ECO from new cells was made.

6. E2 on release 1.0.1
======================

``make signoff`` on a clean checkout of commit c51341e, beside the
specification's locked limits, with an empty build folder, built the
released layout again (R51, byte for byte as in S15) and signed it off in
run S16, then built the ECO on its routed database (E2) and signed it off in
run S17 with signoff/ourense_ceq_eco.toml. Before that, the same ECO on a
copy of S15's build folder had passed a whole sign-off run in a worktree
without the locked limits beside it, with every check but the record of
figures, which that run did not write.

E2 took 24 spare gates from the same three groups as E1 (16 from
spare_demapper, 6 from spare_fifo_write_1 and 2 from spare_grid_c12_r07) and
routed 61 nets again, 12 of them tie nets, with no unrouted net, router
violation or antenna net. Its
GDS was made by the flow's final stage. The sign-off command's frozen check
found no change to ports, pins, pin order, outline, clock tree or base
layers, and its goals counted the figures below.

.. list-table:: Goals of the ECO in S17
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S17
     - Goal
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 each
   * - Nets rerouted
     - 64
     - 97 at most
   * - Chip cycles of the bench, die area
     - 16, 8,712,000 um2
     - 16, 8,712,000 um2 at most

The timing of the released and the ECO's routed layouts (``make
eco-timing``, on the project's extraction) is listed below. The worst setup
and hold of the whole layout do not move at either corner.

.. list-table:: Slack before and after E2 (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ss before
     - ss after
     - ff before
     - ff after
   * - Worst setup, whole layout
     - +0.429
     - +0.429
     - +2.880
     - +2.880
   * - Worst hold, whole layout
     - +0.238
     - +0.238
     - +0.102
     - +0.102
   * - Setup at the LLR registers
     - +11.983
     - +10.188
     - +27.985
     - +27.463
   * - Hold at the LLR registers
     - +1.048
     - +1.221
     - +0.283
     - +0.330

``make clock-report`` on the ECO's routed layout gave the same figures as on
R51 but for clk_div4, whose registers moved by 2 ps, as below at ss. The
crossing report of the ECO's layout passed at both corners (11,430
endpoints, no setup, hold or skew violation).

.. list-table:: Clock figures at ss before and after E2 (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R51
     - E2
     - Limit
   * - clk_core min / mean / max
     - 4.032 / 4.096 / 4.196
     - 4.032 / 4.096 / 4.196
     - 4.0
   * - clk_div2 min / mean / max
     - 4.275 / 4.441 / 4.586
     - 4.275 / 4.441 / 4.586
     - 4.8
   * - clk_div4 min / mean / max
     - 4.098 / 4.148 / 4.175
     - 4.100 / 4.150 / 4.177
     - 4.8
   * - Crossing pairs, worst
     - 0.519
     - 0.519
     - 0.6
   * - clk_div4_out less port registers
     - +0.009 to +0.086
     - +0.011 to +0.088
     - 0.3

clk_core insertion misses its target on R51 already (signoff/pending), and
the ECO leaves it as it was. ``make eco-equivalence`` in the same ``make
signoff`` proved the ECO's routed netlist equal to the patched RTL. On the
same checkout afterwards, ``make eco-bench-released`` passed, because the
patched workload run failed on the released RTL (``llr floor: 120 LLRs at
-31, 816 at -32``), and ``make eco-bench-released-test`` failed on the
patched RTL, as it must.

S16 gave SIGNOFF PASS with 29 checks (setup +0.421 ns, hold +0.037 ns),
as S15 on the same layout, and S17 gave SIGNOFF PASS with 30 checks, its
frozen check and goals among them: setup +0.419 ns, hold +0.037 ns,
190.0 mW, IR drop 0.33%, mutants 29 of 30, 99.2% of lines and 97.1% of
branches covered, and the register comparison with the patched RTL passed.
The command counted 64 rerouted nets, where the ECO touched 61. The other
three were not traced one by one; in E1 such nets were neighbours whose
wires the router moved. 13 of the 14 items of that ``make signoff``
passed, the ECO's three among them; the clock report failed on the released
level's clk_core insertion alone (4.196 ns), as in S15. Its summary line
could not read the clock report's figures, because the clock report of the
ECO's layout above was run in the same checkout after the item and before
the summary and replaced the file that the summary reads; the item's own
log gives the figures of R51.

7. Not run
==========

The fallback to new cells is not written, and no ECO from new cells was
made. E2 was made on R51 only, at eight threads.
