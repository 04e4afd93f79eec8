User lane
~~~~~~~~~

Each user lane equalizes, descrambles and despreads one slot of its user's
samples on clk_core. It reads 5150 sample words from the slot buffer, runs a
32-tap fractionally spaced complex FIR on each of the two antennas, multiplies
the result by the conjugate of the user's long scrambling code, and despreads
the two SF2 codes, the two SF4 codes and the pilot field of the SF256 DPCCH.
The despread symbols leave through a small FIFO to the clk_div4 consumer in the
demapper. The lane works one chip every 16 clk_core cycles, so a slot of 2560
chips takes 40,960 cycles. The datapath and the tap bank run on a clock of
their own behind a clock gate, which is open only while the lane has work.

The RTL is ``ceq_lane`` with the parameter ``LANE`` (the user and lane number)
and the submodules ``ceq_lane_window``, ``ceq_lane_taps``, ``ceq_lane_fir``,
``ceq_lane_descrambler``, ``ceq_lane_despreader`` and ``ceq_lane_fifo``. The
bit-exact model is ``equalize(rx, taps, ctx)`` in model/ceq/lane.py.

1. Ports
^^^^^^^^

All ports are on clk_core. The phase column gives the clk_core cycles in which
the lane samples an input or in which an output can change. P is the value of
``phase`` during the cycle.

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Use
   * - clk, rst_n
     - in
     - 1
     - clk_core and its reset (rst_core_n)
   * - scan_en
     - in
     - 1
     - test enable of the lane's clock gate
   * - phase
     - in
     - 3
     - core phase count, only bits 1 and 0 are used
   * - ctx, ctx_seq
     - in
     - 85, 1
     - the user's slot context and its slot toggle
   * - tap_wr_valid, tap_wr_lane, tap_wr_addr, tap_wr_data
     - in
     - 1, 2, 6, 20
     - tap writes of the solver, taken when P is even and tap_wr_lane = LANE
   * - tap_load
     - in
     - 1
     - the solver is loading this lane's taps
   * - tap_done_tgl, deadline_tgl
     - in
     - 1, 1
     - start events (section 9)
   * - realign_tgl
     - in
     - 1
     - realign of the frame count (section 11)
   * - lane_rd_valid, lane_rd_data
     - in
     - 1, 32
     - slot buffer read stream, taken when P is even
   * - lane_rd_start_tgl, lane_rd_base
     - out
     - 1, 13
     - read request to the slot buffer, changes at the end of P = 3 or 7
   * - sym_valid, sym_data
     - out
     - 1, 35
     - symbol record {kind, last, re, im} at the FIFO head
   * - sym_pop
     - in
     - 1
     - the consumer took sym_data, acted on when P is 0 or 4
   * - lane_ctx
     - out
     - 85
     - copy of ctx taken at the lane's start, changes at the end of P = 3 or 7
   * - lane_busy
     - out
     - 1
     - from the start until the last record has been taken, changes at the end of P = 3 or 7
   * - gate_en
     - out
     - 1
     - enable of the lane's clock gate

2. Formats
^^^^^^^^^^

All values are two's complement. Every right shift is arithmetic, and
sat16 clamps to the range -32768 to 32767. The widths below are exact, so no
intermediate value can overflow.

.. list-table:: Lane number formats
   :header-rows: 1
   :widths: 30 12 58

   * - Value
     - Bits
     - Definition
   * - sample word
     - 32
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8 bits each
   * - tap word, address 32a + k
     - 20
     - {im, re}, 10 bits each
   * - FIR sum acc
     - 25
     - sum over a and k of w[a][k] r_a[2c - 12 + k]
   * - FIR output y
     - 16 + 16
     - sat16(acc >>> 6)
   * - descrambled chip d
     - 18 + 18
     - y conj(S(i0 + c)), i0 = 2560 slot
   * - SF2 symbol s2[m]
     - 16 + 16
     - sat16((d[2m] - d[2m+1]) >>> 1)
   * - SF4 symbol s4[m]
     - 16 + 16
     - sat16((d[4m] + d[4m+1] - d[4m+2] - d[4m+3]) >>> 2)
   * - pilot symbol z[i]
     - 16 + 16
     - sat16((sum of d[256i] to d[256i+255]) >>> 8), for i below NPILOT(format)

The descrambled chip needs 18 bits, one more than the 17 that a plain
16-bit by unit product suggests. y = -32768 - 32768j with S = -1 - j gives a
real part of +65536.

The code chip is S(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))), from the x and y
registers of the 3GPP uplink long code. The lane loads both registers from
x_state and y_state of its context copy and steps them once a chip.

3. Pipeline and cycle schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A chip takes 16 cycles of four complex MACs, 64 complex taps in all. In step t
(0 to 15) the four MACs take taps 2t and 2t + 1 of each antenna with window
words 2t and 2t + 1. Each 8-bit by 10-bit real product is split at tap bit 5.
The first multiplier stage adds the halves of the two products that form one
real or imaginary part. The second stage adds the high halves and the low
halves over the four MACs, and the accumulator adds 32 times the high sum and
the low sum. No register-to-register path holds more than about six full-adder
levels. The table below gives the schedule of a chip whose first step runs in
cycle S.

.. list-table:: Cycle schedule of one chip
   :header-rows: 1
   :widths: 18 22 60

   * - Cycle
     - Stage
     - Work
   * - S - 1
     - window
     - chip start decided, 32 words held
   * - S + t
     - operands
     - window pair and tap quad of step t registered
   * - S + t + 1
     - multiplier, first stage
     - 16 sums of two 8 x 5 products
   * - S + t + 2
     - multiplier, second stage
     - high and low sums over the four MACs
   * - S + t + 3
     - accumulator
     - acc = (t = 0 ? 0 : acc) + 32 high + low
   * - S + 19
     - scale
     - y = sat16(acc >>> 6)
   * - S + 20
     - descrambler
     - d = y conj(S), code registers step
   * - S + 21
     - despreader
     - SF2, SF4 and pilot sums, records formed
   * - S + 22 to S + 24
     - FIFO
     - up to three records pushed, one a cycle

The next chip can start at S + 16, so a lane that is never short of words
finishes one chip every 16 cycles. The unit testbench measures this as
``FIGURE chip_cycles 16.00``, the mean clk_core cycles per chip over a slot.

4. Sample window
^^^^^^^^^^^^^^^^

The slot buffer delivers one word every 8 clk_core cycles, which is 2 samples
a chip on both antennas, so the read stream and the FIR run at the same rate.
Each word is first registered next to the lane, because the read data travels
far from the buffer macros. It is then written into a 32-word window at slot
w mod 32, where w is the word's number in the slot (sample w - 12). Chip c
reads words 2c to 2c + 31 through a 16-to-1 pair multiplexer.

A fill count holds the number of words written and not yet retired. A chip
starts when it is 32 and the FIR is free or in its last step, and the start
retires the chip's two oldest words. These two are read in the chip's first
step, so a new word may overwrite them from the cycle after the start
decision. In the steady state the count moves between 30 and 32. A word that
arrives while the count is 32 would overwrite a word not yet read, which the
RTL asserts against. The read stream may have gaps, and the lane then waits.

5. Tap bank
^^^^^^^^^^^

The 64 complex taps stand in 64 registers of 20 bits, written by the solver's
tap port and read four at a time by a 16-to-1 multiplexer on the step count.
A write is taken when tap_wr_valid is high, tap_wr_lane equals LANE and P is
even, so the write that the solver holds for one clk_div2 cycle is taken
exactly once. Reset clears the bank, so a lane that starts before its first
load produces zero symbols. Writes must come only while the lane is idle, and
the RTL asserts this.

6. Descrambler
^^^^^^^^^^^^^^

The descrambler holds its own 25-bit x and y registers. At the start of a slot
they load x_state and y_state of the context copy, which hold the code at chip
2560 slot of the user's frame. Each FIR output steps both registers once. The
c2 bit of each even chip is held for the odd chip after it. The product
y conj(S) is formed by sign changes and one addition per part.

7. Despreader and symbol order
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The despreader keeps the last even chip for SF2, a running sum over four chips
for SF4 and a running sum over 256 chips for the DPCCH. A chip leaves at most
three records, which are pushed in the order listed below, one a cycle.

.. list-table:: Records per chip
   :header-rows: 1
   :widths: 30 20 50

   * - Chip
     - Kind
     - Record
   * - 4m + 1
     - 0 (SF2)
     - s2[2m]
   * - 4m + 3
     - 0 (SF2)
     - s2[2m + 1]
   * - 4m + 3
     - 1 (SF4)
     - s4[m], last set for m = 639
   * - 256i + 255, i < NPILOT
     - 2 (pilot)
     - z[i], after the SF records of that chip

A slot gives 1280 SF2, 640 SF4 and NPILOT pilot records (5 to 8), so 1925 to
1928 records. NPILOT is taken from the format of the context copy.

8. Symbol FIFO and port
^^^^^^^^^^^^^^^^^^^^^^^

Records enter an 8-entry FIFO behind a registered head, which drives sym_valid
and sym_data. The clk_div4 consumer samples the head at its own edge and, if
it took the record, holds sym_pop high for the next clk_div4 cycle. The lane
acts on sym_pop only in the cycle with P = 0 or 4, so each pop is counted
once, and the head is reloaded at the end of that cycle. The head is otherwise
loaded only when it is empty, so a change that the consumer can see at its
edge is always from empty to a valid record.

The round-robin consumer serves each of up to four lanes at least once every 4
clk_div4 cycles (16 clk_core cycles). A lane makes 3 records every 64 cycles,
and 4 when a pilot symbol ends, so the FIFO never holds more than a few
records. The unit testbench, with the consumer at this worst rate, saw a peak
of 3 records including the head. The RTL asserts that the FIFO never
overflows.

9. Start rule
^^^^^^^^^^^^^

A slot is open from the toggle of ctx_seq until the lane starts it. The lane
starts an open slot of an enabled context on the first of two events. The
first is a toggle of tap_done_tgl, which means that the taps of this slot are
loaded. The second is a toggle of deadline_tgl, which means that they did not
arrive in time, so the lane runs on the taps it holds. The top level connects
deadline_tgl to the solver's lane_deadline_tgl output for this lane, not to
the ingress. The solver toggles it at the user's deadline (slot chip 2,496)
unless it is writing this lane's taps at that moment, in which case the
transfer completes and the lane starts on tap_done. Events in a slot that is
not open, or whose context is disabled, are ignored, and so is the second
event after a start. An event that comes while the lane is still busy with
the previous slot is kept pending until lane_busy falls.

The start itself happens at the end of a cycle with P = 3 or 7, a clk_div4
edge. At that edge the lane copies ctx to lane_ctx, sets lane_rd_base to
(512 block - 12) mod 5120, toggles lane_rd_start_tgl and raises lane_busy. In
the next cycle the datapath clears its counters and loads the code registers.
lane_busy falls at the first clk_div4 edge after the record with last set has
been taken.

10. Clock gating
^^^^^^^^^^^^^^^^

The lane has one clock gate (``ceq_clock_gate``) whose test enable is
scan_en. Its enable is

   gate_en = tap_load or start pending or running or lane_busy,

where running lasts from the start until the last record has been taken. The
start logic, the context copy and the read request run on the ungated clock.
The tap bank, the window, the FIR, the descrambler, the despreader and the
FIFO run on the gated clock. Because tap_load is in the enable, the solver's
tap writes always find the clock running, and the RTL asserts that no tap
write is taken while gate_en is low.

11. Disabled users, missed taps and reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slot whose context is disabled is never started. The lane reads nothing,
sends no record, keeps lane_busy low and leaves its clock gated. A slot whose
taps missed the deadline starts on the previous taps at the solver's deadline
event, and the solver raises the miss flag. After reset the lane is idle with a cleared tap
bank, and every output is low.

A realign of the frame count (realign_tgl from the ingress) cuts the slots in
flight. An open slot that the lane has not started closes, because the
ingress clears its context's enable. A slot that the lane is running goes on
to its end, on the zero words that the slot buffer then gives, and its 1,928
records leave as usual. At the next clk_div4 edge the lane clears
lane_ctx.enable, so the tracker takes no update from that slot. The next
start copies a new context. A reset in mid-slot drops the slot, and the
lane starts again at the next open slot.

12. Checks
^^^^^^^^^^

The RTL holds the assertions listed below.

.. list-table:: Lane assertions
   :header-rows: 1
   :widths: 35 65

   * - Name
     - Property
   * - tap_write_with_clock
     - no tap write is taken while gate_en is low
   * - tap_write_while_idle
     - no tap write is taken between a start and the last record
   * - word_while_reading
     - no word arrives outside the 5150 words of a started slot
   * - no_window_overrun
     - no word arrives while the window holds 32 unread words
   * - records_out_before_next_chip
     - a chip's records are pushed before the next chip's
   * - symbol_fifo_no_overflow
     - the symbol FIFO never overflows
   * - symbol_pop_only_when_valid
     - sym_pop never comes for an empty head

13. Verification
^^^^^^^^^^^^^^^^

The unit testbench in tests/unit/lane runs the lane with LANE = 1 and LANE = 2
against vectors from the model. It models the slot buffer's read stream, the solver's
tap writes (interleaved with writes to other lanes), the ingress toggles and
the clk_div4 consumer, and compares every record. The slots it runs are listed
below.

.. list-table:: Unit testbench slots
   :header-rows: 1
   :widths: 35 65

   * - Slot
     - Purpose
   * - random, full scale
     - saturation of y, every product corner, worst-rate consumer
   * - known channel
     - clean channel and taps whose symbols are known in closed form, also checked in the model
   * - deadline
     - start on deadline_tgl with the previous taps, read stream with gaps
   * - disabled user
     - no start, no record, clock gated
   * - reset in mid-slot
     - outputs idle in reset
   * - first slot after reset
     - context toggle in the first cycles after reset, block 0 read base
   * - deadline after reset
     - previous taps kept across slots, gaps, worst-rate consumer
   * - deadline while the lane drains
     - slot opened and deadline given 400 records before the previous slot ends, start kept pending

14. Size
^^^^^^^^

Trial synthesis of the lane alone at the slow corner (ss, 1.60 V, 100 C) with
the 8.68 ns clock gave the figures below. The clock was met by the synthesis
estimate of the layout.

.. list-table:: Lane synthesis
   :header-rows: 1
   :widths: 40 15 15 15

   * - Build
     - Cells
     - Registers
     - Area (um2)
   * - flat
     - 15,337
     - 3,663
     - 168,982
   * - flat, register enables as inferred clock gates
     - 11,619
     - 3,663
     - 146,639

The tap bank, the window and the FIFO hold 2,619 bits of storage, and their
enable multiplexers make up most of the difference between the two builds.
