.. ============================================================================
.. r06_signoff_s02.rst  First whole sign-off runs, S01 and S02
.. ============================================================================

=====================================
S01 and S02 First whole sign-off runs
=====================================

The first whole sign-off run (S01) ran on the layout of R08, with the stock
clock tree. It was stopped in its DRC deck once its other checks had
reported, because the layout of R09 with the project's clock tree had
replaced it. Its findings led to three fixes before the second run (S02) on
the layout of R09, listed below.

.. list-table:: S01 findings and their fixes
   :header-rows: 1
   :widths: 34 33 33

   * - S01 line
     - Cause
     - Fix
   * - recovery/shift/ss: -5.148 ns, rst_n to 1,276 reset pins
     - the shift constraints bounded rst_n and presetn from the port with a 10 ns input delay
     - the tester holds both high in shift, so the shift constraints state them as constants
   * - rtl registers: 7,466 differ
     - register arrays read from the RTL as memories, named bank[1120] against bank[56][0]
     - the arrays' units are listed as retimed; make equivalence proves the routed netlist equal to the RTL
   * - structure unread_input: apb_penable, apb_pwdata[31:27]
     - the APB bank answers every selected cycle without a response, and no field lies above bit 26
     - listed under allow with that reason
   * - setup/func/ss: -1.841 ns, 400 endpoints
     - the stock tree (R08)
     - the project's clock-tree script (R09)

S02 then gave the lines below for the checks that fail. Every one is listed in
signoff/pending with its figure.

.. list-table:: S02 failing items
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - slack setup/func/ss_100C_1v60
     - -0.023 ns on 2 of 55,833 endpoints, the slot buffer's lane select into lane 0's window
   * - slack hold/shift (ss, tt, ff)
     - -0.632, -0.476 and -0.358 ns on 123 to 195 endpoints
   * - slack output_hold/shift (ss, tt, ff)
     - -1.041, -0.632 and -0.429 ns on 35 of 72 APB outputs
   * - clocks port_skew/shift/ss/scan_clk
     - 2.067 ns against 1.2 ns, the APB registers 2 ns early on the scan_clk tree
   * - mutants
     - 25 of 30 caught in the draw over all modules (26 needed), 19 of 20 in control logic

The static IR drop was 0.31% on VDD and 0.33% on VSS at the workload's power,
against 3%. It rests on the SRAMs taken as 6 mW each and on the typical view,
so it is an estimate. Routing, LVS, antennas, the grid, placement, equivalence,
crossings (rerun alone after the shift entry was dropped), coverage, the
testbench, gate-level simulation and the DRC deck passed, and the power of
the workload was 191.9 mW. The register-by-register RTL comparison still
left 17,475 array registers unpaired and found 263 tracker registers and 56
inputs of the FIFO's SRAMs different. The equivalence proof of the routed
netlist (make equivalence) finds the two equal, so the tracker and the FIFO
were added to the retimed list after S02, which has not been rerun. S02 ended
SIGNOFF FAIL with rtl, crossings (fixed and rerun), slack and clocks failing;
every failing item is now in signoff/pending. The figures were recorded in
runs/signoff.csv, and the summary is excerpted in
signoff/reports/signoff_s02.txt.
