.. ============================================================================
.. r02_lane_count.rst  Lane count from the first synthesis
.. ============================================================================

==============================
R02 Lane count from cell count
==============================

The first synthesis of the full design at four lanes, at the slow corner with
the functional constraints and registers kept one to one for the equivalence
and RTL checks, gave 99,818 cells and 27,016 registers (run R02). A flat build
without kept hierarchy had given 107,725 cells (R01). The plan expected about
79,000 cells at four lanes and the requirements about 85,000. The units that
grew are listed below.

.. list-table:: First synthesis by unit, four lanes (R02)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Planned
     - Cause
   * - ceq_tap_solver
     - 20,339
     - 14,000
     - L, v and channel stores of a direct solve (6,054 registers)
   * - ceq_lane (each)
     - 13,747 to 14,020
     - 11,000
     - 2,619 bits of tap bank and window with their enable logic
   * - ceq_chan_est
     - 9,946
     - 6,000
     - 2,688 accumulator bits
   * - ceq_tracker
     - 5,850
     - 2,500
     - about 800 bits of per-user state

Fine-grained clock gating of the large banks was tried next (R06). It took
four lanes to 90,792 cells, but it gave the clock tree 657 gated branches
(448 mm of clk_div2 clock wire in the trial tree) and made the two-state
simulation seven times slower: the ten testbench runs took 176 s of processor
time against the 40 s budget, and apb_rules alone 9.76 s against 1.68 s
without the gates. The gating was taken out again.

A lane is about 13,700 cells, so three lanes come nearest 85,000. LANES is
set to 3, and the synthesis of commit e892cc6 with three lanes gave 81,452
cells and 22,118 registers (R07). Four lanes stay 17% over the planned size.

.. list-table:: Cell count against LANES
   :header-rows: 1
   :widths: 30 35 35

   * - LANES
     - Cells
     - Distance from 85,000
   * - 4 (R02)
     - 99,818
     - +14,818
   * - 3 (R07)
     - 81,452
     - -3,548

The testbench and the cases run three users, and the top-level coincident
case has three. The solver's unit test runs with four users, and the
specification's budget for four coincident users (section 2) still holds by
the cycle count, but no simulation of the whole block with four lanes has been
run since R06.
