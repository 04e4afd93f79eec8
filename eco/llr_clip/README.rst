.. ============================================================================
.. README.rst  Release 1.1 ECO, LLRs clipped to -31..+31
.. ============================================================================

==========================
Release 1.1 LLR clip ECO
==========================

1. Change
=========

Release 1.0.1 saturates every 6-bit LLR to -32..+31, so a bit decided as 1
can carry one step more confidence than a bit decided as 0. From release 1.1
the demapper clips every LLR to -31..+31, and -32 never appears on sb_data.
Every other output, register and timing stays as in 1.0.1.

The released RTL, scripts and settings are not changed, so that ``make``
still builds the 1.0.1 layout. The change is made as patches to a copy of
the tracked files and as a metal-only ECO on the released routed database.

2. Patches
==========

The patches apply with ``patch -p1`` at the top of a copy, in the order
below.

.. list-table:: Patches
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change
   * - rtl.patch
     - ``saturate6`` in ceq_demapper.sv clamps to -31 in place of -32.
   * - model.patch
     - The model clips each LLR to -31..+31. The case writer adds
       ``floor_llrs`` to meta.txt, the count of LLRs at -31 in the expected
       streams, for every case whose streams arrive whole (no BREAK, ALT or
       FIFO overflow).
   * - bench.patch
     - The testbench fails on any LLR at -32 on sb_data, in every run, and
       fails where a case's ``floor_llrs`` differs from the count of LLRs at
       -31 that it received.

No run is added, because the sign-off command takes twelve runs at most.
Seven of the eleven cases give a count, and eight of the twelve runs check
it. The workload expects 936 LLRs at -31, 816 of which stood at -32 in the
1.0.1 cases, and gains expects none. The commits, deadlines, fifo_full and
rst_n cases have ALT blocks, resets or drops, so they check only that no
LLR is at -32.

3. Targets
==========

Every target works under ``build/eco`` and ``build/flow``. The targets are
part of the Makefile at tag v1.2 (commit 66436e6) and are run from a checkout
of that tag. From commit ce6fabb on, the RTL holds the clip itself and the
patches no longer apply, so the Makefile leaves the targets out. Their rules
are kept in ``llr_clip.mk`` beside this file, which no make file includes.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco-tree``
     - copy of the tracked files in build/eco/tree, patched, with its cases
       written again by the patched model, and build/eco/design.json, which
       names the copy's files from the top of the checkout
   * - ``make eco-synth``
     - synthesis of the patched RTL in the copy
   * - ``make eco-bench``
     - the patched testbench on the patched RTL, every run in two and four
       states
   * - ``make eco-bench-released``
     - passes only if the patched workload run fails on the released RTL,
       with an LLR at -32 and a count at -31 below the case's
   * - ``make eco-bench-released-test``
     - passes only if ``eco-bench-released`` fails when given the patched
       RTL
   * - ``make eco-route``
     - the ECO on build/flow/db/routed.odb (flow/eco_clip.tcl), written as
       eco_routed.odb and eco_routed.def
   * - ``make eco-gds``
     - eco_final.gds, .def and .odb through the flow's final stage, as the
       released GDS is made
   * - ``make eco-equivalence``
     - the ECO's routed netlist proved equal to the patched RTL
   * - ``make eco-timing``
     - setup and hold of the released and the ECO's routed layouts at ss
       and ff, on their extractions
   * - ``make eco-clock-report``
     - the clock report on eco_routed.odb, in build/flow/reports/eco
   * - ``make eco-crossing-report``
     - the crossing report on eco_routed.odb, in build/flow/reports/eco,
       with its excerpt in signoff/reports/crossings_eco.txt
   * - ``make eco-signoff``
     - the sign-off command on signoff/ourense_ceq_eco.toml

The gate function, the choice of spare gates and the bound on rerouted nets
are derived in the block specification, section 11.
