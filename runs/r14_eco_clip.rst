.. ============================================================================
.. r14_eco_clip.rst  Release 1.1 LLR clip ECO on the development base
.. ============================================================================

==================================
E1 LLR clip ECO, development base
==================================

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
worktree has no ../shared/lock beside it.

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
