.. ============================================================================
.. runs.rst  Table of layout and synthesis runs
.. ============================================================================

==========================
Ourense-CEQ Run Table
==========================

1. Runs
=======

Every run that reached a figure worth keeping is listed below. Slack is at the
slow corner (ss, 1.60 V, 100 C) with the sign-off constraints, 5% OCV and the
3% setup uncertainty. WNS and TNS are clk_core's unless a note says otherwise,
and hold is the worst over the functional clocks. Overflow is the global
router's final count, DRC the detailed router's, and area the cell and macro
area of the synthesized netlist. R01 to R06 ran on working trees of their time
at four lanes, and their commit is the last one before the run. They are kept
for the decisions they led to.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 12 14 9 9 9 10 7 12 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - R01
     - 4a17932
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - r02_lane_count
   * - R02
     - 4a17932
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4.685
     - r02_lane_count
   * - R03
     - 70a82c9
     - placement
     - +0.500
     - 0
     - +0.36
     - 
     - 
     - 4.684
     - r03_first_placement
   * - R04
     - 70a82c9
     - clock tree
     - -0.450
     - 
     - 
     - 
     - 
     - 4.484
     - r04_trial_clock_tree
   * - R05
     - 70a82c9
     - routing
     - -0.703
     - -47.8
     - 
     - 16,578
     - 0
     - 4.484
     - r04_trial_clock_tree
   * - R06
     - c646e48
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4.484
     - r02_lane_count
   * - R07
     - 424d587
     - placement
     - +0.473
     - 0
     - +0.575
     - 
     - 
     - 4.454
     - r03_first_placement
   * - R08
     - 424d587
     - routing, GDS
     - -1.093
     - -29.78
     - +0.608
     - 12,468
     - 0
     - 4.454
     - r04_trial_clock_tree
   * - R09
     - 9fec9e5
     - routing, GDS
     - +0.408
     - 0
     - +0.586
     - 11,931
     - 0
     - 4.454
     - r05_clock_tree
   * - R10
     - 2a8dba6
     - routing, GDS
     - 
     - 
     - 
     - 11,831
     - 0
     - 4.454
     - r07_insertion
   * - R11
     - fed4a85
     - routing, GDS
     - 
     - 
     - 
     - 12,674
     - 0
     - 4.454
     - r07_insertion
   * - R12
     - 44bbcd0
     - routing, GDS, S03
     - +0.105
     - 0
     - +0.597
     - 
     - 0
     - 4.454
     - r07_insertion
   * - R13
     - 35cf065
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.454
     - r07_insertion
   * - R14
     - e2b97e2
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.454
     - r07_insertion
   * - R15
     - e2b97e2
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.454
     - r07_insertion
   * - R16
     - b6af013
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.454
     - r07_insertion
   * - R17
     - aa7b299
     - ECO, GDS, S04
     - +0.356
     - 0
     - +0.586
     - 13,820
     - 0
     - 4.454
     - r07_insertion
   * - R18
     - aa7b299
     - ECO, GDS
     - 
     - 
     - 
     - 14,104
     - 0
     - 4.454
     - r07_insertion
   * - R19
     - 4291547
     - ECO, GDS, S05
     - +0.357
     - 0
     - +0.585
     - 13,820
     - 0
     - 4.454
     - r07_insertion
   * - R20
     - 836ceca
     - ECO, GDS, S06
     - +0.356
     - 0
     - +0.585
     - 13,820
     - 0
     - 4.454
     - r07_insertion
   * - R21
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.454
     - r09_closure
   * - R22
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R23
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R24
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R25
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R26
     - aed0311, tree
     - GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R27
     - 7c1e923
     - ECO, GDS
     - +0.340
     - 0
     - +0.505
     - 11,694
     - 0
     - 4.450
     - r09_closure
   * - R28
     - 5c89010
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R29
     - after 5c89010
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R30
     - 524d641
     - tree
     - 
     - 
     - 
     - 
     - 
     - 4.450
     - r09_closure
   * - R31
     - after 524d641
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R32
     - after 524d641
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R33
     - d830156
     - ECO, GDS, S07
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R34
     - after d830156
     - ECO
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R35
     - after d830156
     - ECO
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R36
     - after 1133efe
     - ECO
     - +0.286
     - 0
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R37
     - 948125b
     - tree
     - 
     - 
     - 
     - 
     - 
     - 4.450
     - r09_closure
   * - R38
     - 90c357d
     - ECO
     - -2.70
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R39
     - 338ed5d
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R40
     - after 338ed5d
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r09_closure
   * - R41
     - 55f55ea
     - ECO, GDS, S08
     - +0.377
     - 0
     - +0.595
     - 11,750
     - 0
     - 4.450
     - r09_closure
   * - R42
     - 2744fb3 to dad19f0
     - ECO, GDS
     - +0.386
     - 0
     - +0.445
     - 
     - 0
     - 4.450
     - r09_closure
   * - R43
     - 13e3479
     - ECO, GDS, S09 to S13
     - +0.511
     - 0
     - +0.480
     - 10,085
     - 0
     - 4.450
     - r09_closure
   * - R44
     - after f5c1226
     - ECO
     - +0.290
     - 0
     - +0.398
     - 
     - 0
     - 
     - r12_clock_attempts
   * - R45
     - after b182937
     - ECO
     - +0.302
     - 0
     - +0.519
     - 
     - 0
     - 
     - r12_clock_attempts
   * - R46
     - after b182937
     - ECO
     - +0.206
     - 0
     - +0.615
     - 
     - 0
     - 
     - r12_clock_attempts
   * - R47
     - 2a559da
     - ECO, GDS
     - +0.330
     - 0
     - +0.455
     - 9,824
     - 0
     - 4.450
     - r11_spare_cells
   * - R48
     - 525e69f
     - ECO, GDS
     - +0.422
     - 0
     - +0.305
     - 12,408
     - 0
     - 4.450
     - r11_spare_cells
   * - R49
     - 2ee8978
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 4.450
     - r11_spare_cells
   * - R50
     - 1935142
     - ECO, GDS
     - +0.210
     - 0
     - +0.286
     - 12,408
     - 0
     - 4.450
     - r13_crossing_branches
   * - R51
     - 6d67b94
     - ECO, GDS
     - +0.429
     - 0
     - +0.242
     - 12,413
     - 0
     - 4.450
     - r13_crossing_branches
   * - E1
     - 96a5a5c
     - LLR clip ECO, GDS
     - +0.210
     - 0
     - +0.293
     - 
     - 0
     - 
     - r14_eco_clip
   * - E2
     - c51341e
     - LLR clip ECO, GDS
     - +0.429
     - 0
     - +0.238
     - 
     - 0
     - 
     - r14_eco_clip
   * - R52
     - before cc64f05
     - ECO
     - +0.301
     - 0
     - +0.383 (ss)
     - not read
     - 0
     - 4.450
     - r15_clock_trunks
   * - R53
     - before cc64f05
     - ECO
     - -0.600
     - -4.22
     - +0.009 (ss)
     - not read
     - 16
     - 4.450
     - r15_clock_trunks
   * - R54
     - before cc64f05
     - ECO
     - -0.971
     - -8.09
     - +0.209 (ss)
     - not read
     - 0
     - 4.450
     - r15_clock_trunks
   * - R55
     - after cc64f05
     - ECO
     - +0.360
     - 0
     - +0.400 (ss)
     - not read
     - 0
     - 4.450
     - r16_hybrid_trunks
   * - R56
     - after cc64f05
     - detailed route, stopped
     - 
     - 
     - 
     - not read
     - 
     - 4.450
     - r16_hybrid_trunks
   * - R57
     - 66436e6
     - ECO
     - -0.106
     - -0.36
     - +0.461 (ss)
     - not read
     - 0
     - 4.450
     - r16_hybrid_trunks
   * - R58
     - 94fb27d
     - ECO, GDS
     - +0.408
     - 0
     - +0.245 (ss)
     - not read
     - 0
     - 4.450
     - r17_slot_timing
   * - R59
     - 0182d19
     - ECO, GDS
     - +0.440
     - 0
     - +0.507 (ss)
     - not read
     - 0
     - 4.452
     - r17_slot_timing
   * - R60
     - after 1855d51
     - ECO
     - -0.361
     - -0.54
     - +0.503 (ss)
     - not read
     - 0
     - 4.452
     - r17_slot_timing
   * - R61
     - 54de630
     - ECO, GDS
     - +0.508
     - 0
     - +0.507 (ss)
     - 10,290
     - 0
     - 4.452
     - r17_slot_timing
   * - R62
     - a1719bc
     - ECO stopped
     - not read
     - not read
     - not read
     - 9,802
     - 0
     - not kept
     - r18_settings_image
   * - R63
     - a1719bc
     - ECO, GDS
     - -0.057
     - -0.16
     - +0.460 (ss)
     - 9,882
     - 0
     - not kept
     - r18_settings_image
   * - R64
     - d34d126
     - ECO, GDS
     - +0.553
     - 0
     - +0.492 (ss)
     - 10,995
     - 0
     - 4.458
     - r18_settings_image

R01 was a flat synthesis (107,725 cells) and R02 the first with units kept as
hierarchy (99,818 cells). R04 and R05 ran on the clock-gated RTL of R06
(90,792 cells). R07 and R08 are the first runs at three lanes (81,452 cells).
The hold figures of R08 and R09 are the functional ones. Scan shift missed
hold by 0.484 ns on R08's layout and by 0.742 ns on R09's. R09 is the first
run with the project's own clock-tree script. It was first made at commit
6f35bea and made again at 9fec9e5, which only renames the script's nets, with
the same figures.

From R13 on, routing ends with the ECO stage, and WNS, hold and DRC are those
of its result. R15 ran on the working tree after e2b97e2 with the change
that b6af013 commits. R10 to R17 share one placement, made at eight threads,
and R18's placement was made at six. R17 is a clean run of every stage, and
its figures equal R16's. R19 and R20 share R17's tree and global routing. The
overflow of R12 to R16 was not recorded.

R21 to R26 ran on working trees after aed0311 while the RTL was recoded and
the clock tree script changed. The record R21 to R43 Register comparison and clock margins lists what each
of R21 to R43 changed and found, and only their clock and ECO figures were
read, so blank cells were not recorded. R23's layout was replaced by R24's
before its routed figures were read. R27 is the first run of commit 7c1e923's
content. R28, R30, R33, R37, R38, R39 and R41 were built by make signoff on a
clean checkout of the commit named, and those named "after" a commit ran on a
working tree with the change that the next commit holds. R30 and R37 were
stopped at the clock tree, and R38 and R39 after the ECO stage. R36's WNS is
that of the ECO stage's second round. R42 was built by make gds in one
checkout that was moved from 2744fb3 to 904a919 while placement ran, so its
ECO stage ran with the third round of d839904, and to dad19f0 afterwards,
which changes no stage input. R43 reuses R42's synthesis, floorplan and placement, whose
inputs 13e3479 leaves unchanged, and make signoff on 13e3479 and on c1feeef found
every stage current. make signoff on 7796a3a, b2c992d and 828e691, on a
replaced build machine, built every stage again from an empty build folder,
and every routed database had R43's checksum, so R43 names them too. R43's
clock, crossing and SRAM slew figures on sign-off's extraction, which the
table's slack does not use, are in the record R43 Clock figures on
sign-off's extraction. The overflow of R27 to R43 is that of global routing, which the
detailed router clears. R44 to R46 are the clock attempts of the record R44 to
R46 Three attempts at clk_core insertion, each on R43's placement. R44's ECO
stage timed on the router's extraction, and their overflow and area were not
read.

R47 to R49 add spare cells ahead of global placement, in three arrangements,
each built by make gds at four threads in one build folder, whose synthesis
and floorplan the first build made from an empty folder. R47 was
built twice, at 0d1753b and at 2a559da, which changes only the hook's report,
with the same ECO report, and R48 twice, at c805871 and 525e69f, which
changes only a comment. R49's timing and overflow were not read, because its
ECO stage left slew and capacitance violations and it was replaced. They
branched from f5c1226, before the extraction of record, so their ECO stage
and clock report used the router's extraction and the flow platform's
pattern rules (the record R43 Clock figures on sign-off's extraction), and
they were numbered R44 to R46 on their branch.

R50 is the first layout of record with spare cells, built by make signoff
run S14 on a clean checkout of 1935142 and again from an empty build folder
at 9afcec8 on a replaced build machine, with the same clock and crossing
figures. R51 reuses R50's synthesis, floorplan, placement and tree trials
and changes the clock tree stage (record R50 and R51 Clock branches round
the SRAMs). From R50 on, the ECO stage times on sign-off's extraction.

E1 is the release 1.1 ECO on the routed database that make gds built from
9afcec8, copied into its own build folder. Its slack is the worst over all
paths, on sign-off's extraction. It adds no cell, so its area is that of the
base, and its global route was incremental on 61 nets, whose overflow the
table does not give.

E2 is the release 1.1 ECO on R51, built by make signoff on a clean checkout
of c51341e and signed off there in run S17, after S16 signed off R51 again.
make signoff on a clean checkout of 66436e6 (release 1.2), on a replaced
build machine and from an empty build folder, built R51 again byte for
byte and E2 with the same goals' figures, and signed them off in runs S18
and S19.
Its slack is the worst over all paths at ss, on sign-off's extraction.

R52 to R54 are trials of the clock distribution with trunks, built by the
flow's variant (``make route CLOCK_TRUNKS=1``) at eight threads in a build
folder of their own, from the synthesis of R51's netlist. They ran on
working trees before commit cc64f05, which holds their scripts with later
edits, and none was built again from that commit. Their slack is the ECO
stage's at ss on sign-off's extraction, and their hold the same stage's at
ss, not ff. None was signed off (record R52 to R54 Clock trunks).

R55 to R57 are trials of the second distribution (``make route
CLOCK_TRUNKS=2``), built the same way from R51's synthesis and placement,
R57 with the placement that its capture strip gave. R56 was stopped in
routing once its clock tree stage had been read. None was signed off
(record R55 to R57 Trunks beside the builder's trees).

R58 to R61 are the layouts of the slot timing change, built by make gds in
build/flow at eight threads from the changed RTL's synthesis. R58 ran on
commit 94fb27d, R59 on 0182d19 with the ECO stage of commit 1855d51, R60 on a
working tree after 1855d51 whose ECO stage closed the crossing gap before the
repairs, and R61 on the ECO stage of commit 54de630. Their slack is the ECO
stage's at ss on sign-off's extraction, and their hold the same stage's at
ss. make signoff on a clean checkout of 54de630, from an empty build folder,
built R61 again and signed it off in run S20 (record R58 to R61 Slot timing
mend and its layouts).

R62 to R64 are the layouts of the settings image, built by make gds in
build/flow at eight threads. R62 ran on commit a1719bc with a working tree's
ECO stage, which stopped at its crossing step, R63 on R62's placement with
the clock tree script and ECO stage of commit 3a93a5d, and R64 on commit
d34d126 with the same scripts. Their slack and hold are the ECO stage's at
ss on sign-off's extraction. R62's and R63's synthesis was not kept, so
their area is not given (record R62 to R64 Settings image, clock roots and
crossings).

