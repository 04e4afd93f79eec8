Control unit: clocks, resets and register bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control unit contains the clock generator ``ceq_clkgen``, the APB
register bank ``ceq_apb_regs`` and the four wrappers through which every other
unit reaches an SRAM, a clock gate, a clock multiplexer or a synchronizer.
The clock generator divides clk_core by two and by four, places a test clock
multiplexer at the root of every tree and releases the synchronized resets in
a fixed order. The register bank holds a staging image of the per-user
settings on pclk and hands it to clk_div4 as one held word under one
four-phase handshake. A second handshake brings one status word back.

1. Clocks
^^^^^^^^^

1.1 Divider
"""""""""""

The divider is two registers clocked by the clk_core tree root. The clk_div2
register toggles on every clk_core rising edge. The clk_div4 register toggles
only on edges where the clk_div2 register is low, so both divided clocks rise
on the same clk_core edge and both have a 50% duty cycle. Each register
changes at most once per clk_core edge, so no high or low phase of either
divided clock is shorter than one clk_core period (8.68 ns).

The phase count ``phase[2:0]`` is a separate clk_core register that counts
0 to 7. Its value P during a clk_core cycle tells which divided edges start
and end that cycle. A clk_div2 rising edge starts every cycle with P even, and
a clk_div4 rising edge starts the cycles with P = 0 and P = 4. The divider and
the phase count are cleared together, with phase set to 7, so the first
rising edge of both divided clocks after a reset starts a cycle with P = 0.

The waveform below shows the clocks after the first divided edge (E0). Each
character is an eighth of a clk_core period.

.. code-block:: text

   edge        E0      E1      E2      E3      E4      E5      E6      E7      E8
   clk_core    /---\___/---\___/---\___/---\___/---\___/---\___/---\___/---\___/---\___
   clk_div2    /-------\_______/-------\_______/-------\_______/-------\_______/-------
   clk_div4    /---------------\_______________/---------------\_______________/-------
   phase       |   0   |   1   |   2   |   3   |   4   |   5   |   6   |   7   |   0

1.2 Tree roots
""""""""""""""

Every clock tree starts at a ``ceq_clock_mux`` that selects scan_clk while
scan_mode is 1, so that the divider is bypassed in shift. The roots are
listed in the following table. The divided clocks are defined on the
multiplexer outputs, with clk_core as their master, and not on the divider
registers.

=============== ===================== ============================== ======================
Output          Instance              Functional source              Generated clock edges
=============== ===================== ============================== ======================
clk_core_root   ``u_core_mux/u_cell`` port clk_core                  master
clk_div2        ``u_div2_mux/u_cell`` clk_div2 register (``div2_q``) clk_core edges 1, 3, 5
clk_div4        ``u_div4_mux/u_cell`` clk_div4 register (``div4_q``) clk_core edges 1, 5, 9
pclk_root       ``u_pclk_mux/u_cell`` port pclk                      master
=============== ===================== ============================== ======================

The divider registers take blocking assignments in the RTL. The divided
clocks then rise in the same simulation step as clk_core, and a clk_div2 or
clk_div4 register reads the old value of a clk_core register at a coincident
edge, as the balanced trees do in silicon. A zero-delay netlist simulation
does not reproduce this, because the divider register output changes after
the edge. Such a simulation needs delays from an SDF file to show the
coincident edges correctly.

2. Resets
^^^^^^^^^

2.1 Synchronized resets
"""""""""""""""""""""""

rst_n and presetn are asserted asynchronously and released through
``ceq_sync`` synchronizers. The outputs of the clock generator are listed in
the following table. Every synchronizer has two stages.

=================== ========== ========= ==========================================================
Output              Domain     Source    Assertion and release
=================== ========== ========= ==========================================================
``rst_core_n``      clk_core   rst_n     at once, released on the 2nd clk_core edge
``rst_div2_n``      clk_div2   rst_n     at once, released on the 2nd clk_div2 edge after rst_core_n
``rst_div4_n``      clk_div4   rst_n     at once, released on the 2nd clk_div4 edge after rst_div2_n
``rst_pclk_n``      pclk       presetn   at once, released on the 2nd pclk edge
``core_rst_pclk_n`` pclk       rst_n     at once, released on the 2nd pclk edge
``prst_div4_n``     clk_div4   presetn   synchronous level, low for at least 2 clk_div4 cycles
=================== ========== ========= ==========================================================

``prst_div4_n`` is built in two steps. A reset synchronizer cleared by presetn
holds a pulse of any width until the second clk_div4 edge after presetn
rises, and two plain stages then turn it into a level that the clk_div4 logic
uses as a synchronous clear. It goes low within three clk_div4 edges of the
presetn assertion.

While scan_mode is 1, every output in the table is taken straight from its
raw input (rst_n or presetn), so shifted data never resets a domain.

2.2 Release sequence
""""""""""""""""""""

The divider is cleared synchronously by ``rst_core_n`` sampled again through
two plain stages, so it stops and restarts only on clk_core edges. After
rst_n falls both divided clocks run on for two clk_core rising edges and are
held low from the third until rst_n rises, and clk_div4_out stops with them.
The release after rst_n rises is listed in the following table, in clk_core
rising edges counted from the first edge after rst_n rises.

==== ========================================================
Edge Event
==== ========================================================
2    rst_core_n released
4    divider run level high
5    E0, first rising edge of clk_div2 and clk_div4, phase 0
7    E2, rst_div2_n released
13   E8, rst_div4_n released
==== ========================================================

A rst_n pulse of any width stops the divider for at least one clk_core cycle,
because ``rst_core_n`` holds it, so every reset restarts the divider with
phase 0 at E0.

Simulation note. The divided clocks do not run while rst_n is asserted, so an
asynchronous clear in the clk_div2 and clk_div4 domains acts only on a falling
edge of rst_n. A testbench must drive rst_n high and then low at the start of
a four-state simulation, or those domains stay unknown until the first
divided edge.

2.3 rst_n alone
"""""""""""""""

rst_n resets the three synchronous domains at once. The effects at the
register bank are the following.

* The active image is cleared (every user disabled, every field 0).
* The status sticky bits and the captured status word are cleared.
* The APB port keeps working and answers every transfer.
* Both handshake ends are reset. The staging image and the snapshot are
  cleared (UCTRL, USCR, STAT0 and STAT1 read 0, HSTAT.SNAP_VALID is 0).
* HSTAT.CORE_RESET reads 1 from the assertion until the 2nd pclk edge after
  rst_n rises.
* Writes to COMMIT, SNAP, UCTRL and USCR return pslverr until the pclk end is
  armed again, at the third pclk edge after the 17th clk_core edge after rst_n
  rises, 189 to 223 ns after the rise (section 5.3).
* Transfers take no wait state.

2.4 presetn alone
"""""""""""""""""

presetn resets the APB port and both handshake ends. The synchronous domains
keep running. The effects are the following.

* apb_prdata, apb_pready and apb_pslverr are 0 while rst_pclk_n is asserted.
* The snapshot is cleared.
* The staging image keeps its contents until the pclk end is armed again, at
  the third pclk edge after the fifth clk_div4 edge after presetn rises, 189 to
  249 ns after the rise (section 5.3), and is then cleared. It is never changed
  while a load from before the reset is still possible.
* The active image keeps its contents. A commit in flight at the assertion is
  either loaded as a whole image or not loaded at all.
* A snapshot in flight may already have been captured in clk_div4. Its flags
  and drop count are then cleared in the core and lost to software.

3. Register map
^^^^^^^^^^^^^^^

The registers are 32 bits wide at 12-bit byte addresses. The map is given in
the following table. User registers exist for users 0 to LANES - 1. Every
other address is unmapped. Reserved bits read 0 and are ignored on write.

========== ========= ======= ============= =============================================
Address    Name      Access  Reset value   Content
========== ========= ======= ============= =============================================
0x000      ID        RO      0x0CE0_0100   block identifier
0x004      COMMIT    WO      0             bit 0 = 1 starts a commit of the staging image
0x008      HSTAT     RO      0x0000_000B   handshake state, see below
0x00C      SNAP      WO      0             bit 0 = 1 requests a status snapshot
0x010      STAT0     RO      0             snapshot flags, see below
0x014      STAT1     RO      0             snapshot counts, see below
0x100+16u  UCTRL[u]  RW      0             per-user control, staging image
0x104+16u  USCR[u]   RW      0             per-user scrambling code, staging image
========== ========= ======= ============= =============================================

The HSTAT reset value holds while both resets are asserted. The fields of the
status and user registers are given in the following table.

========= ======= ============== ===========================================================
Register  Bits    Field          Meaning
========= ======= ============== ===========================================================
HSTAT     0       COMMIT_BUSY    image held: a commit is pending or the pclk end is not armed
HSTAT     1       SNAP_BUSY      a snapshot is pending or the pclk end is not armed
HSTAT     2       SNAP_VALID     STAT0 and STAT1 hold a snapshot
HSTAT     3       CORE_RESET     rst_n is asserted, as seen in pclk
STAT0     0       OVERFLOW       soft-bit FIFO overflow since the previous snapshot
STAT0     7:4     MISS           tap deadline miss per user since the previous snapshot
STAT1     15:0    DROPS          soft-bit words dropped since the previous snapshot
STAT1     26:16   SOLVE_CYCLES   clk_div2 cycles of the last solve
UCTRL     0       ENABLE         user enabled
UCTRL     15:8    OFFSET         frame offset in units of 256 chips (0 to 149)
UCTRL     18:16   NOISE_SHIFT    noise tracker shift
UCTRL     22:20   AMP_SHIFT      amplitude tracker shift
UCTRL     26:24   LLR_SHIFT      LLR output shift
USCR      23:0    CODE           long scrambling code number
========= ======= ============== ===========================================================

OFFSET is stored as written. Values above 149 are not checked.

4. APB transfers
^^^^^^^^^^^^^^^^

Every transfer takes exactly one setup and one access cycle with no wait
state, but a transfer whose setup phase ends at the second pclk rising edge
after presetn rises (the third when presetn rises within that edge's setup and
hold window) gets one. rst_pclk_n leaves reset at that edge, so the bank takes
the access cycle as the setup and answers one cycle later. The decision on a
transfer is taken at the pclk edge that ends its setup phase. At that edge
a write is carried out or refused, read data are registered on apb_prdata and
apb_pready is registered high for the access phase. apb_prdata is 0 outside
the access phase of a read, and apb_pslverr is high only in the access phase
of a refused write. A refused write changes nothing. The rules are given in
the following table, in order of precedence.

=================================================== ======== ==========================================
Transfer                                            pslverr  Effect
=================================================== ======== ==========================================
read of any address                                 0        register value, 0 if unmapped or write-only
write to an unmapped address                        1        none
write to ID, HSTAT, STAT0 or STAT1                  1        none
write to COMMIT, UCTRL or USCR while COMMIT_BUSY    1        none
write to SNAP while SNAP_BUSY                       1        none
write to COMMIT with bit 0 = 1                      0        commit starts, COMMIT_BUSY rises
write to SNAP with bit 0 = 1                        0        snapshot starts, SNAP_BUSY rises
write to COMMIT or SNAP with bit 0 = 0              0        none
write to UCTRL or USCR                              0        staging field written
=================================================== ======== ==========================================

COMMIT_BUSY and SNAP_BUSY are 1 while rst_n is asserted and after either
reset until the pclk end is armed (section 5.3), so a commit is refused in
those states.

5. Settings handshake
^^^^^^^^^^^^^^^^^^^^^

5.1 Operation
"""""""""""""

A write of 1 to COMMIT raises the request. The clk_div4 end sees it through a
two-stage synchronizer, copies the whole staging image of every user into the
active image (``act_*`` outputs) in one clk_div4 cycle and raises the
acknowledge. The pclk end sees the acknowledge, lowers the request and waits
for the acknowledge to fall. COMMIT_BUSY stays 1 over the whole exchange, and
the staging image cannot be written meanwhile, so it is stable whenever the
clk_div4 end may copy it. No setting crosses outside this exchange.

5.2 Latency
"""""""""""

The latencies follow from two synchronizer stages and one register stage on
each side. They are given in the following table, with the range measured in
the unit testbench over 411 loads.

=============================== ================================ =================== ==================
Interval                        Clock edges                      Derived (ns)        Measured (ns)
=============================== ================================ =================== ==================
COMMIT setup edge to load       3rd clk_div4 edge                69.4 to 104.2       69.4 to 104.1
COMMIT setup edge to idle       4 to 6 clk_div4 + 3 to 5 pclk    213.9 to 333.4      250.1 to 325.2
SNAP setup edge to idle         5 to 7 clk_div4 + 3 to 5 pclk    248.6 to 368.0      275.1 to 350.2
=============================== ================================ =================== ==================

5.3 Behaviour after a reset
"""""""""""""""""""""""""""

Either reset clears both ends of both handshakes. The clk_div4 end is cleared
asynchronously by rst_div4_n, or synchronously while prst_div4_n is low. Its
``end_ready`` register is then low for at least two clk_div4 cycles. The pclk
end is reset by rst_pclk_n or core_rst_pclk_n. It is armed only after it has
seen ``end_ready`` low and then high through its synchronizer. At that time
the acknowledge has been low for at least two clk_div4 cycles and no request
from before the reset can still be in the clk_div4 synchronizer. The
acknowledge synchronizers reset to 1, so a request also waits for the real
acknowledge to be seen low. The time from the end of a reset to the armed
state is given in the following table, in edges and as a bound. One edge more
is taken where a signal changes within a setup and hold window.

==================== ============================================== ==============
Reset released       Armed at                                       Bound (ns)
==================== ============================================== ==============
rst_n                3rd pclk edge after the 17th clk_core edge     189 to 223
presetn              3rd pclk edge after the 5th clk_div4 edge      189 to 249
both together        4 clk_div4 periods after the divider's first   224 to 258
                     edge, then 3 pclk edges
==================== ============================================== ==============

The unit testbench measured 190.2 to 222.4 ns after rst_n and 195.1 to 244.3
ns after presetn over its releases, inside these bounds.

6. Status handshake
^^^^^^^^^^^^^^^^^^^

A write of 1 to SNAP raises the snapshot request. When the clk_div4 end sees
it, ``status_capture`` is high for exactly one clk_div4 cycle. At the edge
that ends that cycle the status word is captured, the acknowledge rises, and
the soft-bit FIFO clears its overflow flag and drop counter. The FIFO must
count an event of that same cycle into the new values, so none is lost. The
captured word holds the FIFO overflow flag, the four deadline miss flags, the
drop count and solve_cycles. The pclk end copies the word into STAT0 and
STAT1 at the edge where it sees the acknowledge, and sets SNAP_VALID.

The deadline miss flags come from the solver's ``miss_tgl`` toggles, which
change on clk_div2 edges. Every clk_div4 edge is a clk_div2 edge, so the
toggles are sampled as ordinary synchronous inputs, and a change against the
last sampled value sets the user's flag. The capture clears the flags it
took, and a toggle seen at the capture edge sets the flag for the next
snapshot.

7. Requests that meet
^^^^^^^^^^^^^^^^^^^^^

The outcome of every pair of requests that can meet is given in the following
table.

============================================ ========================================================
Case                                         Outcome
============================================ ========================================================
COMMIT while a commit is pending             pslverr, the pending commit goes on unchanged
UCTRL or USCR write while the image is held  pslverr, staging unchanged
SNAP while a snapshot is pending             pslverr, the pending snapshot goes on unchanged
COMMIT and SNAP pending together             independent, each completes once
read of STAT0 or STAT1 during a snapshot     the previous snapshot, both words from one capture
read of UCTRL or USCR during a commit        the staging value being loaded
access in the first cycle after presetn      reads answered after one wait state, writes to COMMIT,
                                             SNAP, UCTRL and USCR return pslverr
access in the first cycle after rst_n        reads answered with no wait state, writes to COMMIT,
                                             SNAP, UCTRL and USCR return pslverr, UCTRL, USCR read 0
access while rst_n is asserted               reads are answered, HSTAT reads 0xB, writes to COMMIT,
                                             SNAP, UCTRL and USCR return pslverr
rst_n during a commit                        commit lost, active image cleared
presetn during a commit                      loaded whole once, or not at all
rst_n or presetn during a snapshot           snapshot lost, SNAP_VALID is 0
============================================ ========================================================

8. Wrappers
^^^^^^^^^^^

Every other unit uses SRAMs, clock gates, clock multiplexers and
synchronizers only through the wrappers in the following table.

=================== =========================================== =====================================================
Wrapper             Contents                                    Notes
=================== =========================================== =====================================================
``ceq_sram_512x32`` ``sky130_sram_2kbyte_1rw1r_32x512_8``       both ports on ``clk``, full-word writes, both chip
                                                                selects inactive while ``test_hold`` is 1
``ceq_clock_gate``  ``sky130_fd_sc_hd__sdlclkp_4``              latch gate, ``test_enable`` opens it in shift
``ceq_clock_mux``   ``sky130_fd_sc_hd__mux2_4``                 select 1 takes ``clk1``
``ceq_sync``        ``STAGES`` registers in series              asynchronous clear to ``RESET_VALUE`` when
                                                                ``CLEAR`` is 1, no reset when ``CLEAR`` is 0
=================== =========================================== =====================================================

The clock multiplexer is a plain kit multiplexer because its select is
scan_mode, which is static while either clock runs. A glitch-free switch is
therefore not needed.

9. Crossings
^^^^^^^^^^^^

The register bank has the asynchronous crossings listed in the following
table. Every synchronizer first stage is named by its instance. The two data
words are held stable from before their request is seen until after their
acknowledge is seen, so their paths need a bound of one destination period
but no synchronizer.

====================== ========== ========== ========================================
Signal                 From       To         Scheme
====================== ========== ========== ========================================
``commit_req``         pclk       clk_div4   ``u_commit_req_sync``
``snap_req``           pclk       clk_div4   ``u_snap_req_sync``
``commit_ack``         clk_div4   pclk       ``u_commit_ack_sync``
``snap_ack``           clk_div4   pclk       ``u_snap_ack_sync``
``end_ready``          clk_div4   pclk       ``u_ready_sync``
staging image          pclk       clk_div4   held word under the settings handshake
``status_image``       clk_div4   pclk       held word under the status handshake
====================== ========== ========== ========================================

``miss_tgl`` (clk_div2) and the FIFO status (clk_div4) are synchronous inputs
timed by STA.

10. Verification
^^^^^^^^^^^^^^^^

The unit testbenches in ``tests/unit/control`` run in Verilator with the
kit's cell models, and ``run.sh`` exits non-zero on any failed check. Their
scope and last results are given in the following table.

================ ================================================================= ==========================
Testbench        Checks                                                            Result
================ ================================================================= ==========================
``tb_wrappers``  SRAM write and read on both ports, a write blocked by             53 checks, 0 errors
                 ``test_hold``, clock gate with enable and test enable, clock
                 mux select, synchronizer latency and clear
``tb_clkgen``    rst_n pulses at each of the 8 phases, 5 offsets within the        31,304 checks, 0 errors
                 clk_core period and 3 widths (1, 30 and 200 ns). No divided
                 phase below one clk_core period, every clk_div4 rise on a
                 clk_div2 and clk_core rise, phase against both clocks, phase 0
                 at the first rise, release order, presetn pulses of 3 widths
                 and the scan bypass
``tb_apb_regs``  register map and pslverr rules, writes while held, 6 commit and   55,278 checks, 0 errors,
                 snapshot rounds, rst_n held 2 us, presetn and rst_n pulses of     411 loads, 34 captures
                 2, 40 and 150 ns swept in 13 ns steps over the whole commit
                 handshake with refused accesses in the first cycle after each
                 reset, resets during snapshots. Every load must take the
                 oldest accepted commit as one whole image, exactly once
================ ================================================================= ==========================
