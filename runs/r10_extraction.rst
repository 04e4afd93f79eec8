.. ============================================================================
.. r10_extraction.rst  One extraction per corner for every figure of record
.. ============================================================================

=============================================
R43 Clock figures on sign-off's extraction
=============================================

Release 1.0 took its clock, crossing and SRAM slew figures at a corner from
extractions other than sign-off's. The clock report and the routed timing
reports extracted in the router with the platform's pattern rules, and the
crossing report, the ECO stage and the hand-off views extracted in the router
with the kit's calibre rules. On layout R43 (routed database sha256
4c4287d643ff8960, sign-off run S13) the clock report gave clk_core 3.877 ns
at most at ss, against the specification's 4.0 ns, while S13 timed 11,451 of
its 11,454 clk_core sinks later than 4.0 ns.

1. Cause
========

The two extractions of the same layout were compared net by net on the
1,211 clock nets of R43 at ss, with the kit's maximum RC rules and nominal cut
resistances in both. The table below gives their total capacitance and the
sum over nets of the largest Elmore delay from driver to load.

.. list-table:: Clock nets of R43 at ss, sign-off's extraction against the router's
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Nets
     - Count
     - C sign-off (pF)
     - C router (pF)
     - Elmore sign-off (ns)
     - Elmore router (ns)
   * - on the non-default rule (trunks)
     - 285
     - 22.83
     - 20.78 (-9.0%)
     - 1.546
     - 1.293 (-16.4%)
   * - others (leaves)
     - 926
     - 36.47
     - 42.63 (+16.9%)
     - 2.330
     - 2.528 (+8.5%)
   * - all
     - 1,211
     - 59.30
     - 63.41 (+6.9%)
     - 3.876
     - 3.820

The router's extraction gives the trunks, which are routed at twice the
usual spacing, less capacitance and the short leaf nets more. The trunks'
buffers set the insertion delay, so its clocks arrive early (the widest trunk,
clknet_2_0_0_net1085, has 320.8 fF and 77.1 ps against 279.6 fF and 62.8 ps).
Its total wire resistance is 3.0% lower. The database is not the cause: the
router's extraction of the DEF read back with the platform's LEFs, as
sign-off reads it, equals its extraction of the database to 0.1 fF. The
cut resistances were the kit's in both. None of the router's extraction
settings (coupling threshold, resistance limit, coupling reach, context
depth, exact pricing, effort and its older engine versions) moved the trunks'
summed Elmore delay by more than 0.3%. The extraction program alone makes the difference, and
the platform's pattern rules, used by the clock report, lowered the clock
arrivals further.

2. Fix
======

``flow/extract.tcl`` extracts a routed DEF as sign-off does, in OpenROAD:
the DEF read with the platform's technology and merged cell LEFs and the
SRAM view LEF, the kit's nominal cut resistances read from its nominal
technology LEF (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm),
one process corner, and the kit's calibre rules of the corner (max at ss, nom
at tt, min at ff). ``make parasitics`` writes
``build/flow/parasitics/routed/CORNER.spef`` from routed.def, and the final
stage's from final.def. The clock report, the crossing report, the routed and
shift timing reports and the hand-off views read these files, and stop when a
routed net has no parasitics in them. The ECO stage writes a DEF after each
round and extracts it the same way. On R43 the three SPEFs equal sign-off's
line for line past the header.

Each new stop was seen to act once on a bad input. The reader stopped the
clock and crossing reports on sign-off's SPEF with one routed net's entry
removed, the extraction stopped on the placed DEF and on an unknown corner,
the ECO stage stopped when its extraction command failed, the crossing report
stopped on a routed database without its extraction, and ``make
clock-report`` refused an unrouted stage with ``CLOCK_REPORT_ROUTED=1``.

3. Agreement with sign-off
==========================

The clock report's insertion at every register, the mean of its early and
late arrival from the clk_core pin, was compared with S13's arrivals of the
same pins (sta.tsv of timing/func at ss and ff), which sign-off takes the
same way with the same derates. No register differs by more than 1.5 ps. The
table below gives the figures per clock in ns, the clock report's first.

.. list-table:: R43 register insertion against S13 (clock report / sign-off)
   :header-rows: 1
   :widths: 10 8 9 20 20 20

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
   * - clk_core
     - ss
     - 11,450
     - 3.973 / 3.974
     - 4.096 / 4.097
     - 4.210 / 4.210
   * - clk_div2
     - ss
     - 9,226
     - 4.313 / 4.314
     - 4.442 / 4.442
     - 4.527 / 4.528
   * - clk_div4
     - ss
     - 1,233
     - 4.058 / 4.058
     - 4.173 / 4.174
     - 4.288 / 4.288
   * - clk_core
     - ff
     - 11,450
     - 1.420 / 1.420
     - 1.482 / 1.483
     - 1.501 / 1.502
   * - clk_div2
     - ff
     - 9,226
     - 1.541 / 1.542
     - 1.608 / 1.609
     - 1.650 / 1.652
   * - clk_div4
     - ff
     - 1,233
     - 1.475 / 1.476
     - 1.520 / 1.521
     - 1.570 / 1.571

Sign-off also counts the two divider registers and the scan lockup latches,
which the clock report leaves out. The exported clock's port arrival, 3.901 ns
at ss, equals S13's to the picosecond.

4. Figures of R43
=================

The R43 figures before and after the change are listed below, at ss unless
the row names ff.

.. list-table:: R43 before (router's extraction) and after (sign-off's)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Before
     - After
   * - clk_core insertion min / mean / max
     - 4.0 ns max
     - 3.713 / 3.803 / 3.877
     - 3.973 / 4.096 / **4.210**
   * - clk_div2 insertion min / mean / max
     - 4.8 ns max
     - 3.942 / 4.132 / 4.179
     - 4.313 / 4.442 / 4.527
   * - clk_div4 insertion min / mean / max
     - 4.8 ns max
     - 3.817 / 3.910 / 3.945
     - 4.058 / 4.173 / 4.288
   * - Skew clk_core, clk_div2, clk_div4
     - 0.6 ns
     - 0.164, 0.237, 0.128
     - 0.236, 0.214, 0.230
   * - Skew clk_core, clk_div2, clk_div4, ff
     - 0.6 ns
     - 0.088, 0.142, 0.098
     - 0.082, 0.110, 0.095
   * - Crossing register pairs, worst
     - 0.6 ns
     - 0.426
     - 0.520 (ff 0.208)
   * - clk_div4_out against the port registers
     - 0.3 ns
     - +0.057 to +0.169
     - +0.157 to +0.276 (ff +0.065 to +0.108)
   * - SRAM input slew, worst
     - 0.30 ns
     - 0.235
     - 0.251
   * - Setup WNS func (timing-route)
     - 0 ns
     - +0.511
     - +0.334
   * - Crossing report, both corners
     - no violation
     - 11,430 endpoints, none
     - 11,430 endpoints, none

The crossing report's summary reads as follows.

.. code-block:: text

   ss_100C_1v60   clk_div2  clk_core       3990   +0.334   +1.264    0.449  0.370     0       0
   ff_n40C_1v95   clk_core  clk_div2        455   +5.724   +0.146    0.208  0.131     0       0
   crossings PASS: 11430 endpoints at 2 corners, 0 setup, 0 hold and 0 skew violations; over the
   skew target but not held to it: 6 clock gate enables, 1 scan data pins

Release 1.0 therefore misses the clk_core insertion target at ss by
0.210 ns, which signoff/pending lists. Every other clock target holds, and
the closest is clk_div4_out, 24 ps inside its 0.3 ns. The clock report fails
at ss on R43 as it must.

5. Hand-off views
=================

``make views`` on commit 13a7589, with R43's final database and S13's report
copied into a build folder of its own, wrote the SPEF of each corner from
final.def with the same extraction and built 77 files in 4.5 minutes at four
threads a session. The views' mean clock arrivals, which the hand-off
constraints count their budgets from, now agree with S13's at every mode and
corner, where those of release 1.0 lay 0.049 to 0.243 ns below them. The
Liberty check, which now also holds the arrivals to sign-off's report,
passed, and its self-test failed on an arrival moved by 20 ps and on a
missing report, as it must.

.. code-block:: text

   ourense_ceq_func_ss_100C_1v60        700     8.4p   10.0p      0       0         0
   ourense_ceq_shift_ss_100C_1v60       700    -7.5p   10.0p      0       0         0
   func   ss_100C_1v60  clk_core    4.0950    4.0961    -1.1p
   func   ss_100C_1v60  pclk        4.1446    4.1394     5.2p
   func   ff_n40C_1v95  clk_core    1.4820    1.4828    -0.8p
   shift  ss_100C_1v60  scan_clk    6.7632    6.7591     4.1p
   check_liberty: passed

The largest arrival difference over the 15 clocks, modes and corners is
5.2 ps (pclk at ss), and the largest port arc difference from flat timing
8.4 ps.

6. Not checked
==============

The clock figures are of R43 as built. The ECO stage was run once with the
new extraction on R43's routed_flow.odb (four threads): it reached
+0.329 ns setup with no slew, capacitance, router or antenna violation, from
+0.325 ns before its repair, but its result was not routed on to a GDS nor
signed off, and no layout of record comes from it. The tt corner was not
compared in the clock report, which reports ss and ff only; the hand-off
views compare every corner with sign-off. The extraction was not compared
with the silicon, so which extraction is nearer to it is not known.
