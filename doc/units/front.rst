Front end
~~~~~~~~~

The front end takes the DFE sample stream, keeps the last slot of samples in
ten SRAM macros and correlates each user's DPCCH pilot field into a raw channel
estimate for the tap solver. It consists of three units. ``ceq_ingress`` runs
on clk_core. It captures the west port, counts frame samples, issues one buffer
write per sample and latches each user's slot context. ``ceq_slot_buffer``
runs on clk_div2 and serves the sample writes, the estimator reads on port A
and the four lane read streams on port B. ``ceq_chan_est`` runs on clk_div2 and
accumulates the pilot correlation of every enabled user from the estimator
read stream.

The bit-exact model is model/ceq/front.py. It holds ``estimate(rx, ctx)``, the
user slot timing (``slot_position``, ``slot_start_sample``,
``deadline_sample``, ``slot_events``), the frame count with lock and
re-alignment (``FrameCounter``) and the context computation
(``slot_context``, ``x_state``, ``y_state``).

In this section P is the value of ``phase`` during a clk_core cycle. A clk_div2
cycle starts at an even P, so the clk_core edge that ends an odd-P cycle is a
clk_div2 edge.

1. Ports
^^^^^^^^

The ingress ports are listed below. Every per-user port is an unpacked array
of LANES entries.

.. list-table:: ceq_ingress ports (clk_core)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Bits
     - Use
   * - clk, rst_n
     - in
     - 1
     - clk_core and rst_core_n
   * - phase
     - in
     - 3
     - bit 0 aligns outputs to clk_div2 edges, bits 1 and 0 select the user whose offset is refreshed
   * - dfe_data, dfe_valid, dfe_frame
     - in
     - 32, 1, 1
     - west port, registered with no logic in front
   * - act_enable, act_code, act_offset, act_noise_shift, act_amp_shift, act_llr_shift
     - in
     - 1, 24, 8, 3, 3, 3
     - active APB image (clk_div4 registers)
   * - nw_format, nw_beta_c, nw_beta_ed_sf2, nw_beta_ed_sf4
     - in
     - 3, 4, 5, 5
     - latest accepted north word of each user (clk_div4 registers)
   * - wr_valid, wr_addr, wr_data
     - out
     - 1, 13, 32
     - buffer write, wr_valid high for exactly one clk_div2 cycle
   * - ctx, ctx_ready, ctx_seq
     - out
     - 85, 1, 1
     - slot context, its ready flag and its slot toggle
   * - slot_start_tgl, deadline_tgl
     - out
     - 1, 1
     - slot start and deadline events of enabled users (toggles)
   * - realign_tgl
     - out
     - 1
     - toggles at the write of a realign word, to the buffer, the solver and the lanes
   * - frame_locked
     - out
     - 1
     - set by the first dfe_frame after reset

The slot buffer ports are listed below.

.. list-table:: ceq_slot_buffer ports (clk_div2)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Bits
     - Use
   * - clk, rst_n, scan_mode
     - in
     - 1
     - clk_div2, rst_div2_n, and the test hold of every macro
   * - phase
     - in
     - 3
     - bits 2 and 1 select the lane of the port B rotation
   * - wr_valid, wr_addr, wr_data
     - in
     - 1, 13, 32
     - sample write from the ingress
   * - lane_rd_start_tgl, lane_rd_base
     - in
     - 1, 13
     - start of 5150 sequential reads from lane_rd_base, per lane
   * - realign_tgl
     - in
     - 1
     - realign of the ingress count, which cuts the read runs in progress
   * - est_valid, est_addr, est_data
     - out
     - 1, 13, 32
     - estimator read, held for exactly one clk_div2 cycle
   * - lane_rd_valid, lane_rd_data
     - out
     - 1, 32
     - lane k's word is in lane_rd_data while lane_rd_valid[k] is high

The estimator ports are listed below.

.. list-table:: ceq_chan_est ports (clk_div2)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Bits
     - Use
   * - clk, rst_n
     - in
     - 1
     - clk_div2 and rst_div2_n
   * - est_valid, est_addr, est_data
     - in
     - 1, 13, 32
     - estimator read stream of the slot buffer
   * - ctx, ctx_ready, ctx_seq
     - in
     - 85, 1, 1
     - slot contexts of the ingress and their slot toggles
   * - est_done_tgl
     - out
     - 1
     - toggles when a user's pilot window is complete
   * - est_rd_user, est_rd_ant, est_rd_tap
     - in
     - 2, 1, 3
     - read port address
   * - est_rd_re, est_rd_im
     - out
     - 21, 21
     - accumulator at that address, combinational

2. Ingress
^^^^^^^^^^

2.1 Capture and frame lock
""""""""""""""""""""""""""

dfe_data, dfe_valid and dfe_frame are registered on every clk_core edge. After
reset the ingress is unlocked and drops every sample word. The first word with
dfe_frame set locks it and is frame sample 0. Each later word with dfe_valid
advances the frame sample count by one, modulo 76800. A word with dfe_frame is
always taken as frame sample 0. Where the count expects another sample there,
the word realigns the count: the buffer addresses restart at 0 and every
user's slot timing follows the new count. A realign cuts every slot in
flight. At the edge that sets wr_valid for the realign word, the ingress
clears ctx[u].enable of every user that does not start a slot at that word
and flips realign_tgl. A cut slot that no lane has started is never started,
because its context is closed and no deadline toggles for it, and it delivers
no word. A pilot window that spans the realign gives no estimate (section
4.2), and the solver drops the cut slots' solves. A slot whose lane is
running goes on to its end on zero words (section 3.3), so all its 1,920
words leave with the last bit on the last, and the lane marks its context
disabled, so the tracker takes no update from it after the realign. A word
with dfe_frame set exactly where the count expects frame sample 0 is no
realign, and the count goes on.

The count is kept as word (0 to 511), macro (0 to 9) and frame slot (0 to 14),
so the buffer address of frame sample f is f mod 5120 = 512 macro + word.

2.2 Write request
"""""""""""""""""

The table below gives the clk_core edges of one sample, counted from the edge
that registers dfe_valid.

.. list-table:: Ingress timing
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Action
   * - 0
     - west port registers take the word
   * - 1
     - frame sample count and data register updated, settings image refreshed for the last time
   * - 2
     - slot start and deadline of each user decoded from the settings image, write pending, image held
   * - 3 or 4
     - the first edge from 3 on that ends an odd-P cycle sets wr_valid and latches the contexts of starting users
   * - plus 2
     - wr_valid clears at the next clk_div2 edge

wr_addr and wr_data come straight from the count and data registers, which hold
from edge 1 until the next sample word, at least 14 clk_core cycles later.

2.3 User slot timing
""""""""""""""""""""

User u's frame starts at frame sample 512 (offset mod 150), and its slots are
5120 samples long. Slot sample n of user u is frame sample
(512 offset + 5120 slot + n) mod 76800. Offsets above 149 are taken modulo 150.

The slot decode and the context latch read a settings image of each user,
not the active settings. The image holds the active settings of section 5.2
of the Interface Manual, with the offset split into its block,
(offset mod 150) mod 10, and its slot part, (offset mod 150) div 10, and the
north word held for the user. It takes them at every clk_core edge except
from edge 2 of a sample word to the edge that sets its wr_valid, where it
holds. Every decision and every field of a slot therefore comes from the
active settings and north word as they were after edge 0 of the slot's first
word. A commit load or a north word at edge 0 or before applies to a slot
that starts at that word, and one at edge 1 or later applies from the user's
next slot start. Edge 1 is the user's slot start of the Interface Manual.

Slot starts and deadlines are decoded from a block in use, use_block[u], not
from the image's block. A boundary of user u is a sample whose word is 0 and
whose macro equals use_block[u]. At a boundary a slot starts if the image's
block equals use_block[u], with the slot number (frame slot - slot part) mod
15. Where the image's block differs, no slot starts: the context is latched
with enable 0, as for a disabled user, and use_block[u] takes the image's
block. use_block[u] also takes the image's block at the word that locks the
count and at a realign word, and it is 0 after reset. A new offset therefore takes effect at the user's next slot start on
the old offset, and the slot in progress always ends on the grid that it
started on. An offset moved by j blocks (1 to 9, modulo 10) gives its first
slot 5120 + 512 j samples after the last start on the old grid, so the lane
is free for it.

The deadline is the write of slot sample 4992 (chip 2496), where word is 384
and macro is one below use_block[u], modulo 10. deadline_tgl[u] toggles there
only while ctx[u].enable is set, so exactly one deadline follows each enabled
slot start, 4,992 samples after it.

2.4 Slot context
""""""""""""""""

At the edge that sets wr_valid for a boundary of user u, the fields of
ctx[u] are latched from the settings image of section 2.3 as listed below.
The same edge flips ctx_seq[u], clears ctx_ready[u] and, when the slot starts
and the image's enable is set, flips slot_start_tgl[u].

.. list-table:: Context latch
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Source
   * - enable
     - the image's enable where the slot starts, 0 where the boundary starts no slot
   * - slot, block
     - slot number of section 2.3 and the macro of slot sample 0
   * - format, beta_ed_sf2, beta_ed_sf4
     - the image's north word fields
   * - beta_c
     - the image's beta_c, with 0 replaced by 1
   * - noise_shift, amp_shift, llr_shift
     - the image's shifts
   * - x_state
     - {1, code of the image}, then A^slot applied by the sequencer
   * - y_state
     - Y_SLOT_STATE[slot], written by the sequencer

The sequencer serves the users whose x_state is pending, lowest user first. It
loads the state, applies the one-slot jump matrix A (X_JUMP_ROW) slot times,
one jump a clk_core cycle, and stores x_state and y_state at the next clk_div2
edge, where ctx_ready[u] is set. One user takes at most 16 clk_core cycles (a
load, up to 14 jumps and one cycle to reach a clk_div2 edge), so four users
that start together are all ready 64 cycles after the start, inside the limit
of 100. The testbench measured exactly 64 in that case. Every change of
ctx, ctx_ready and the toggles falls on a clk_div2 edge. deadline_tgl[u] flips
at the write of slot sample 4992 when ctx[u].enable is set. Only the tap
solver reads it, and the solver decides whether the lane starts on it. A
realign clears ctx[u].enable at the edge that sets wr_valid for the realign
word, unless the user starts a slot at that word (section 2.1).

3. Slot buffer
^^^^^^^^^^^^^^

3.1 Buffer map
""""""""""""""

Address a (0 to 5119) is word a mod 512 of macro a div 512. Slot sample n of a
user is at address (512 block + n) mod 5120. Every macro has its own port A
and port B capture registers, 32 each, loaded on every clk_div2 edge straight
from dout. The macro returns data after the falling edge of its access cycle,
which leaves the capture path half a clk_div2 period. The captured words reach
est_data and lane_rd_data through one-hot AND-OR multiplexers whose selects are
registered in step with the access. test_hold of every macro is scan_mode.

3.2 Port A schedule
"""""""""""""""""""

The table below follows one sample write, W being the clk_div2 cycle in which
wr_valid is high.

.. list-table:: Port A schedule
   :header-rows: 1
   :widths: 20 80

   * - clk_div2 cycle
     - Port A
   * - W
     - wr_valid, wr_addr, wr_data from the ingress
   * - W + 1
     - write request in the port A registers
   * - W + 2
     - macro writes address wa, read request for (wa - 16) mod 5120 in the port A registers
   * - W + 3
     - macro reads
   * - W + 4
     - est_valid, est_addr and est_data from the capture registers

Writes come at least seven clk_div2 cycles apart, so port A is busy at most
two cycles in seven and the read never meets a write of the same macro.

3.3 Port B schedule
"""""""""""""""""""

Lane k owns the port B access cycles that start at P = 2k. Its request is
loaded one cycle earlier, at the edge that starts P = 2k - 2, where the buffer
samples phase[2:1] = k - 2 (modulo 4). Each lane has a read engine. A change of
lane_rd_start_tgl[k] is registered, and one clk_div2 cycle later the engine
loads lane_rd_base[k] and a count of 5150, so the lane may set its base up to
one clk_div2 cycle after the toggle. The engine reads the next address, modulo
5120, in every owned cycle until the count is spent. A new start restarts the
engine.

A change of realign_tgl cuts every run in progress, and a run whose start
toggle is on its way in at that time. No request issued from the cycle in
which the buffer sees the change makes a macro access, and the cut runs'
words come out on lane_rd_valid in the same cycles as before with
lane_rd_data at 0. The new count writes address 0 in the access that follows
that cycle, so no cut run reads a word in the cycle in which it is written.
The engine's next start reads normally.

.. list-table:: Port B schedule for lane k
   :header-rows: 1
   :widths: 28 72

   * - clk_div2 cycle starting at
     - Port B
   * - P = 2k - 2
     - request in the port B registers
   * - P = 2k
     - macro reads
   * - P = 2k + 2
     - lane_rd_valid[k] high, lane_rd_data holds the word, the lane takes it at the end of this P

Each lane gets one word every eight clk_core cycles. An assertion fails when a
port B request and a port A write name the same macro and word in one cycle.

4. Channel estimator
^^^^^^^^^^^^^^^^^^^^

4.1 Estimate
""""""""""""

For user u, antenna a and half-chip tap k (0 to 7) the estimator holds

acc[u][a][k] = sum over chips c from 0 to 256 NPILOT - 1 of r_a[2c + k] conj(j S(i0 + c))

with i0 = 2560 slot and NPILOT(format) = 6, 8, 5, 7, 6, 8, 8, 8. Pilot bits
are all taken as 1. Real and imaginary parts are 21-bit two's complement and
exact, because no part can exceed 2048 times 256 in magnitude. Every product
is plus or minus (I + Q) or (I - Q) of the sample, selected by the code chip
as listed below, with Sr and Si the real and imaginary parts of S.

.. list-table:: Product terms
   :header-rows: 1
   :widths: 20 40 40

   * - (Sr, Si)
     - Real part
     - Imaginary part
   * - (+1, +1)
     - -(I - Q)
     - -(I + Q)
   * - (+1, -1)
     - +(I + Q)
     - -(I - Q)
   * - (-1, +1)
     - -(I + Q)
     - +(I - Q)
   * - (-1, -1)
     - +(I - Q)
     - +(I + Q)

4.2 Pilot window
""""""""""""""""

For each estimator read the slot sample n of every user follows from est_addr
and ctx[u].block. A user's window opens at the read of n = 0 if ctx[u].enable
and ctx_ready[u] are set. The read of n = 0 comes 16 writes after the slot
start, long after ctx_ready. A disabled user, or one whose context is not ready
there, gets no estimate for that slot, and a window still open from the
previous slot is closed. The window then takes every read with n
below 512 NPILOT + 7 and closes at n = 512 NPILOT + 6. A read whose address
does not follow the previous read, modulo 5120, closes every open window
without an estimate and without est_done. Only a realign of the frame count
makes such a gap. A window also belongs to the context that armed it: once
ctx_seq[u] flips or ctx[u].enable falls, it takes no more reads and gives no
est_done, also for a last read already in the bank. A realign where the
addresses happen to follow still ends the cut slot's window that way.

Each user has its own long-code generator. At n = 0 it computes chip 0 from
ctx x_state and y_state and steps from there, one chip at every even n. A
window of the last four chips (S(c), S(c-1), S(c-2), S(c-3) with c = floor(n/2))
holds the sign bits, a valid bit (0 <= chip < 256 NPILOT) and a first bit
(chip 0). Sample n updates tap k = 2j + (n mod 2) with chip j of the window.

4.3 Accumulator bank
""""""""""""""""""""

One bank of 16 adders (four chips, two antennas, real and imaginary) serves
the users in turn. The table below follows one estimator read, V being the
clk_div2 cycle in which est_valid is high.

.. list-table:: Estimator schedule
   :header-rows: 1
   :widths: 20 80

   * - clk_div2 cycle
     - Action
   * - V
     - est_valid, est_addr, est_data
   * - V + 1
     - sample registered, product terms, chip windows and generators updated at its end
   * - V + 2 + u
     - bank adds user u's terms, writes the accumulators and flips est_done_tgl[u] at the end of the window

Reads come at least seven cycles apart, so the bank is free before the next
window update. An accumulator whose chip has the first bit set is loaded with
its term rather than added to, so no clear is needed. The accumulators hold
from est_done until the first update of the user's next window, 16 reads after
its next slot start. est_rd_re and est_rd_im show accumulator
[est_rd_user][est_rd_ant][est_rd_tap], combinationally, and read 0 for a user
number at or above LANES.

5. Reset
^^^^^^^^

The table below gives the state of each unit while its reset is asserted and
after it is released.

.. list-table:: Reset behaviour
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - In reset
   * - ceq_ingress
     - unlocked, count 0, no write request, contexts cleared with enable 0, ctx_ready low, toggles 0. Words are dropped until the next dfe_frame.
   * - ceq_slot_buffer
     - no macro access, read engines idle, est_valid and lane_rd_valid low. Macro contents are kept. A write request that arrives in reset is lost.
   * - ceq_chan_est
     - windows closed, est_done_tgl 0. The accumulators have no reset and keep their last values.

A reset that cuts a sample between its write and its estimator read loses that
read, and the next window opens only at a slot start after the new frame lock.

6. Size
^^^^^^^

The synthesized sizes at the slow corner (ss, 1.60 V, 100 C) with LANES = 4
are listed below. The slot buffer figure excludes the ten macros. The
estimator holds 2,688 accumulator bits, and every one of them needs a hold
multiplexer unless the synthesis turns the write enables into clock gates.
With inferred clock gates the estimator comes to 9,535 cells under the same
constraints.

.. list-table:: Synthesized size
   :header-rows: 1
   :widths: 24 14 14 16 32

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Clock, slack
   * - ceq_ingress
     - 1,936
     - 549
     - 23,237
     - 8.68 ns, 0.02 ns
   * - ceq_slot_buffer
     - 1,850
     - 925
     - 26,188
     - 17.36 ns, 8.83 ns
   * - ceq_chan_est
     - 13,134
     - 3,057
     - 131,824
     - 17.36 ns, 0.14 ns

The synthesis trades spare time for area, so the small slacks do not mark a
long path. Built for area alone, the estimator has 10,487 cells. In the
whole block's synthesis at LANES = 3 the ingress has 2,402 cells and 604
registers with its settings image (layout R64), against 1,808 and 461 before
it (layout R61).

7. Verification
^^^^^^^^^^^^^^^^

tests/unit/front/run.sh builds the three units with the SRAM wrapper and the
kit's behavioural macro model in Verilator and compares them with the model
for random codes, offsets, formats, gains and data. The testbench drives one
word every 15 clk_core cycles and changes settings mid-slot. It checks every
write (address, data, one clk_div2 cycle, clk_div2 aligned), every context
and its delay, every deadline and slot start toggle, every estimate read back
through the read port, the estimator address and data, and every port B word
of two read runs per lane against a shadow of the buffer. Before the cases,
check_model.py holds the model itself to the plain definitions (the estimate
in complex arithmetic, the slot states and the slot position of 2,000 random
samples). The cases are listed below.

.. list-table:: Unit testbench cases
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Stimulus
   * - seed1, seed2
     - 16,000 samples, random offsets below 150
   * - seed3
     - user 3 offset from 150 to 255
   * - together
     - four enabled users with one offset, all starting at slot 14 in one write
   * - commits
     - twelve settings changes at random samples
   * - cut
     - user 0 moved to another block and disabled inside its pilot window
   * - realign
     - a dfe_frame where the count does not expect one
   * - reset
     - rst_n pulse while an estimator read is in flight, next word in the first cycle after it
   * - frame
     - 82,000 samples, across the frame boundary and the second dfe_frame
   * - collide
     - lane reads that overtake the writer, where the port B assertion must fail
   * - move_block
     - OFFSET moved to another block during a slot, and a user disabled and moved in one write
   * - move_part
     - OFFSET moved within its block, to another slot part
   * - realign_reads
     - a realign while all four read engines run and a pilot window is open
   * - realign_grid
     - a realign where the buffer addresses go on, with a block-0 user starting at the realign word
   * - on_time
     - a dfe_frame exactly at the expected frame sample 0, after an OFFSET move
   * - realign_hit
     - realign_grid with a cut run's next read placed on address 0, which the realign word writes

The results of the runs on commits 0182d19 and d34d126, which gave the same
figures, are listed below. Every case
compares all of its writes, contexts, deadlines, estimates and lane words,
and the collide case is counted as passed when the assertion fails. The
reference checks the realign toggle's edge, the contexts it clears, and
that a cut run's words read zero from seven clk_core edges after the realign
edge on.

.. list-table:: Unit testbench results
   :header-rows: 1
   :widths: 16 12 12 12 12 14 22

   * - Case
     - Writes
     - Contexts
     - Estimates
     - Deadlines
     - Boundaries without a start
     - Worst context delay (cycles)
   * - seed1
     - 15,986
     - 13
     - 10
     - 7
     - 2
     - 28
   * - seed2
     - 15,991
     - 14
     - 7
     - 7
     - 1
     - 16
   * - seed3
     - 15,979
     - 13
     - 10
     - 8
     - 1
     - 16
   * - together
     - 15,958
     - 13
     - 11
     - 8
     - 1
     - 64
   * - commits
     - 15,965
     - 14
     - 8
     - 6
     - 5
     - 22
   * - cut
     - 15,958
     - 13
     - 5
     - 5
     - 2
     - 22
   * - realign
     - 15,979
     - 15
     - 6
     - 4
     - 2
     - 30
   * - reset
     - 15,973
     - 14
     - 5
     - 5
     - 1
     - 30
   * - frame
     - 81,978
     - 65
     - 60
     - 56
     - 2
     - 16
   * - move_block
     - 15,966
     - 16
     - 10
     - 9
     - 2
     - 34
   * - move_part
     - 15,964
     - 12
     - 11
     - 8
     - 0
     - 32
   * - realign_reads
     - 19,978
     - 16
     - 7
     - 5
     - 1
     - 16
   * - realign_grid
     - 19,990
     - 16
     - 10
     - 9
     - 0
     - 10
   * - on_time
     - 83,984
     - 69
     - 48
     - 48
     - 1
     - 26
   * - realign_hit
     - 19,990
     - 16
     - 10
     - 9
     - 0
     - 10
