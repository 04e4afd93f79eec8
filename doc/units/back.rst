Back end
~~~~~~~~

The back end turns the despread symbols of the user lanes into soft bits for
the decoder. It runs on clk_div4 (34.72 ns) and holds four units. The control
port takes the gain factors and slot format of each user from the north edge.
The demapper takes one symbol a cycle from the lanes, in round-robin order, and
maps each SF2 and SF4 symbol to four 6-bit LLRs. The tracker follows the noise
power of the pilots and the amplitude reference of each code pair from slot to
slot. The soft-bit FIFO buffers the LLR words in two 512x32 SRAMs and hands
them to the decoder over the east valid/ready port.

The RTL modules are ``ceq_ctrl_port``, ``ceq_demapper``, ``ceq_tracker`` and
``ceq_softbit_fifo``, each with the parameter ``LANES``. The bit-exact model is
``UserBack`` in model/ceq/back.py, one object per user. Its ``slot(symbols,
ctx)`` returns the soft-bit words of a slot and updates the tracker state, and
``noise_var`` holds the noise power after the last slot.

1. Ports
^^^^^^^^

Every port is on clk_div4 and every unit is reset by rst_div4_n. The lane
signals sym_valid, sym_data and lane_ctx are clk_core registers, and they are
read directly at clk_div4 edges, through at most the arbiter and a 4:1
multiplexer, so that they meet the single clk_core period between a clk_core
launch and the next clk_div4 edge. The ports of the control port are listed
below.

.. list-table:: Control port
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Bits
     - Use
   * - ccd_valid, ccd_ready
     - in, out
     - 1, 1
     - north handshake, timed against clk_div4_out
   * - ccd_user, ccd_format, ccd_beta_c
     - in
     - 2, 3, 4
     - user number, DPCCH slot format, DPCCH gain
   * - ccd_beta_ed_sf2, ccd_beta_ed_sf4
     - in
     - 5, 5
     - gains of the SF2 and SF4 code pairs
   * - nw_format, nw_beta_c, nw_beta_ed_sf2, nw_beta_ed_sf4
     - out
     - [LANES]
     - latest accepted word of each user, to the ingress

The demapper, the tracker and the FIFO are joined by the internal ports below.

.. list-table:: Demapper, tracker and FIFO
   :header-rows: 1
   :widths: 34 16 8 42

   * - Port
     - From, to
     - Bits
     - Use
   * - sym_valid, sym_data, sym_pop
     - lanes, demapper
     - [LANES]
     - symbol port of each lane, {kind, last, re, im}
   * - lane_ctx
     - lanes, both
     - [LANES] 85
     - context copy of the slot in the lane
   * - taken_valid, taken_user, taken_format, taken_symbol
     - demapper, tracker
     - 1, 2, 3, 35
     - symbol taken at the last edge, with its slot format
   * - ref_sf2, ref_sf4
     - tracker, demapper
     - [LANES] 21
     - amplitude references
   * - noise_var, track_idle
     - tracker, solver
     - [LANES] 24, 1
     - noise power and update status of each user
   * - word_valid, word_data
     - demapper, FIFO
     - 1, 27
     - soft-bit word
   * - sb_data, sb_valid, sb_ready
     - FIFO, east
     - 27, 1, 1
     - decoder port, timed against clk_div4_out
   * - scan_mode
     - in
     - 1
     - holds the SRAM chip selects off in scan
   * - status_capture
     - register bank, FIFO
     - 1
     - one-cycle capture and clear of the status
   * - fifo_overflow, drop_count, drop_event
     - FIFO, register bank
     - 1, 16, 1
     - sticky overflow flag, dropped words, one-cycle drop pulse

2. Control port
^^^^^^^^^^^^^^^

A word moves at a clk_div4 edge where ccd_valid and ccd_ready are both high.
It replaces the held word of user ccd_user as a whole, and the ingress latches
the held word into the user's slot context at the user's next slot start. A
word for a user number of LANES or more is accepted and discarded. ccd_ready is
a register. It is low while rst_div4_n is asserted and in the first cycle after
release, and high at all other times. The inputs are registered straight from
the pins, which leaves 34.72 - 17.4 ns for the input path. The reset values
below give every user a usable context before the first north word.

.. list-table:: North word reset values
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Value
     - Reason
   * - format
     - 1
     - 8 pilot symbols
   * - beta_c
     - 15
     - largest DPCCH gain
   * - beta_ed_sf2
     - 21
     - SF2 pair 3 dB above the SF4 pair
   * - beta_ed_sf4
     - 15
     - equal to beta_c

3. Symbol arbiter
^^^^^^^^^^^^^^^^^

At each clk_div4 edge the arbiter takes the head symbol of one lane whose
sym_valid is high. The lowest requesting lane above the lane taken last wins,
else the lowest requesting lane. sym_pop of the lane taken is high for the
following clk_div4 cycle, and the lane moves to its next record at the end of
the first clk_core cycle of that cycle (P = 0 or 4). A pilot record is not taken
in the cycle right after another pilot record, because the tracker squares a
pilot over two cycles, and the tracker asserts this spacing. Pilot records go to the tracker only. SF2 and SF4 records
go to both the tracker and the demapper.

The symbol taken at edge E0 is on the taken_* ports from E0, its threshold is
registered at E1, its soft-bit word leaves on word_valid at E2, and the FIFO
writes it into a macro at E3. With the FIFO empty the word reaches sb_valid at
E5.

4. Demapper
^^^^^^^^^^^

Each branch y of a symbol (Re and Im, 16 bits) gives two LLRs with the
threshold T of the symbol's code pair and the shift S = 3 + llr_shift:

.. code-block:: text

   LLR_sign = clip6(y >>> S)
   LLR_amp  = clip6((T - |y|) >>> S)

Shifts are arithmetic. clip6 clamps to -31 to 31, so that both decisions of a
bit reach the same confidence at full scale. A positive LLR means that
the bit is more likely 0, which follows the Gray map (sign, amp) 00 to +1, 01
to +3, 10 to -1 and 11 to -3, in units of the level a. The mean of ``|y|`` over
equiprobable 4PAM levels a and 3a is 2a, which is also the decision threshold
between them, so T is the mean level itself and needs no factor of 2. The base
shift of 3 puts the points at LLRs of about 8 and 24 when a = 64, which is the
level that the solver's tap scale gives the strongest pair. The soft-bit word
is:

.. code-block:: text

   word[26:25] user    word[24] last (set on s4[639] only)
   word[23:18] llr3    word[17:12] llr2     Im: amp, sign
   word[11:6]  llr1    word[5:0]   llr0     Re: amp, sign

The taps scale each code pair to its share g_p / g_max of a common level,
where g(beta) is the gain with 0 taken as 1, g_p the gain of the pair and g_max
the larger of the two pair gains of the slot. The tracker therefore keeps its
references for the strongest pair, and the demapper scales them by the pair's
share with the slot's own gains:

.. code-block:: text

   T = min((ref_p * g_p * Q[g_max]) >> 21, 131071),   Q[g] = ceil(2^15 / g)

5. Tracker
^^^^^^^^^^

The tracker keeps, for every user, the noise power noise_var and one amplitude
reference for each code pair (ref_sf2, ref_sf4). All three carry across slots
and are written once per slot. The formulas below are exact, with floor
division, and the model follows them bit for bit.

5.1 Amplitude references
""""""""""""""""""""""""

Over the slot's symbols of pair p the tracker sums ``|Re s| + |Im s|`` into S_p
(27 bits for SF2, 26 for SF4). A slot holds 1280 SF2 and 640 SF4 symbols, so
S_p is 2560 times the mean level m_p for both pairs. The measure scales m_p to
the strongest pair, with 6 fraction bits:

.. code-block:: text

   M_p     = min(((S_p >> k_p) * g_max * R[beta_p]) >> 12, 2^21 - 1)
   k_p     = 9 for SF2, 8 for SF4           (S_p >> k_p = 5 m_p)
   R[beta] = round(2^18 / (5 g(beta)))      (32 entries)
   ref_p   = M_p                                     first slot after reset
   ref_p   = ref_p + ((M_p - ref_p) >>> amp_shift)   later slots

Both references start at 8192 (128.0), the threshold 2a of the nominal level
a = 64. A gain change restarts the thresholds from the new gain factors with no
change of state, because the demapper computes each slot's thresholds from that
slot's own gains. The gains, amp_shift and the pair's beta come from
lane_ctx of the slot that was equalized. A slot whose lane_ctx.enable is low
at the update, which the lane sets for a slot cut by a realign, leaves both
references as they were, and its sums are cleared as usual.

5.2 Noise power
"""""""""""""""

Of each slot the first N = NPILOT(format) pilot records z_i are accumulated:
the sums SR and SI of the real and imaginary parts (19 bits) and the power
Q = sum of ``|z_i|^2`` (35 bits). The residual about the mean is estimated without
bias, in z LSB^2:

.. code-block:: text

   v         = min((N*Q - SR^2 - SI^2) / (N (N - 1)), 2^24 - 1)
   noise_var = v                                           first slot after reset
   noise_var = noise_var + ((v - noise_var) >>> noise_shift)  later slots

noise_var is 256 after reset. N*Q - SR^2 - SI^2 is the sum of ``|z_i - z_j|^2`` over
all pairs, so it is never negative, and it fits 38 bits. A slot that delivers
fewer than N pilots leaves noise_var as it is, and so does a job whose user
has lane_ctx.enable low at its last cycle (a slot cut by a realign before its
noise job finished).

The sums are formed as pilots arrive, with one squarer for every user. A shared
engine then takes one user at a time: it adds Q N times, subtracts SR^2 and
SI^2 in cycles left free by pilot squaring, and divides by N(N - 1) one
quotient bit a cycle. A job takes N + 42 cycles, at most 50, so four users
queued at once finish within 200 cycles. The last pilot of a slot (at chip
256 N - 1, at most 2047) is followed by at least 384 SF symbols of the same
slot, so noise_var is written well before the slot's last symbol.

5.3 Update timing
"""""""""""""""""

When the last symbol of a slot (s4[639]) is taken at edge E0, the user enters
a four-entry queue at E1. The queue serves one pair of one user per cycle, in
arrival order, through three register stages (context, measure, update). A
user that meets an empty queue has both references written by E5. A user with
q users ahead, the first of them at pair h (0 or 1), is written by
E(max(1, 2q - h) + 4). Since q is at most 3, every update is done by E10. The
RTL asserts both limits: ref_busy of a user never stays high for ten samples,
and no noise job of the user is pending when its last symbol is taken.

track_idle[u] is low from E0 until both references are written. It is also low
while the user's noise job is pending or running, which happens only while the
lane is busy with the slot, so the solve order rule of the solver is not
delayed by it.

6. Soft-bit FIFO
^^^^^^^^^^^^^^^^

The FIFO holds 1,026 words, 1,024 in two ceq_sram_512x32 macros (bit 9 of the
pointer selects the macro, 27 of the 32 bits are used) and two in its output
stage, an output register and one skid register. Words are written on port A and read on port B. The read port
reads the word at the read pointer in every cycle in which the macros hold data
and the skid register is free, and the read data is captured one edge later,
so sb_ready reaches only registers. sb_data and sb_valid are registers. A word
moves to the decoder at a clk_div4 edge where sb_valid and sb_ready are both
high. The FIFO delivers one word every cycle while sb_ready stays high, and one
cycle without a word follows a stall that filled the skid register.

A word that arrives while the macros hold 1024 words is dropped. Each dropped
word, last or not, increments drop_count, which saturates at 65535, sets the
sticky fifo_overflow and pulses drop_event for one cycle. A dropped last word
also adds one to the owed count of its user, which saturates at 7. A user that
owes words gets a marker {user, last = 1, LLRs 0} for each of them before any
later word of that user is stored:

* In a cycle with room and no arriving word, a marker of the lowest owing user
  is written.
* A word of an owing user that arrives when there is room is replaced by a
  marker and dropped (and counted).
* A word of a user that owes nothing is written as usual, even while other users
  owe markers.

Every slot therefore ends with a word that has the last bit set. status_capture
is a one-cycle pulse from the register bank, which takes fifo_overflow and
drop_count at the edge that ends that cycle. The same edge clears both, and a
drop in that cycle starts the new count at one, so no drop is lost or counted
twice.

7. Reset
^^^^^^^^

All four units are reset together by rst_div4_n, which is released after the
clk_core domain's reset. The state in reset is listed below. The FIFO content
and the owed markers are lost in a reset without being counted.

.. list-table:: Reset state
   :header-rows: 1
   :widths: 36 64

   * - Output
     - In reset and after release
   * - ccd_ready
     - low, rises at the first edge after release
   * - nw_*
     - reset values of section 2
   * - sym_pop, taken_valid, word_valid, sb_valid
     - low
   * - noise_var
     - 256, replaced by the first slot's residual
   * - ref_sf2, ref_sf4
     - 8192, replaced by the first slot's measures
   * - track_idle
     - high
   * - fifo_overflow, drop_count
     - 0

8. Verification
^^^^^^^^^^^^^^^

The unit testbench tests/unit/back/run.sh builds the demapper, the tracker and
the FIFO with the SRAM wrapper and the kit's behavioural SRAM model in
Verilator. Lane models deliver symbol streams from random 4PAM symbols at the
solver's nominal levels (a = 64 g_p / g_max in the first two slots, then
other levels) with random contexts, and the script compares every soft-bit word
and every noise_var with the model. In the first two slots of every user the
model's hard decisions must also match the transmitted symbols. The cases are
listed below, with the results of the last run.

.. list-table:: Unit test cases
   :header-rows: 1
   :widths: 12 50 38

   * - Case
     - Stimulus
     - Result
   * - steady
     - 4 users, 4 slots, lanes at 1 symbol per 28 clk_core cycles, sb_ready random (70%)
     - 30,720 words equal, worst update 7 cycles
   * - lockstep
     - 4 users start together with all symbols ready, so their last symbols meet
     - 23,040 words equal, worst update 7 cycles
   * - full
     - 3 users, sb_ready low for 4,000 cycles across slot ends, capture during drops
     - 2,964 drops counted, markers replace words
   * - single
     - 1 user, sb_ready low across its last slot end
     - 780 drops, marker written in a free cycle
   * - reset
     - reset in the middle of the first slot, lanes resume at the second
     - prefix before, exact stream after
   * - ctrl_port
     - LANES = 3, random words for users 0 to 3, reset in traffic
     - held words and ready as expected

The FIFO cases accept any subset of a slot's words in order, ending in the last
word or a marker, and require the captured drop counts to add up to the missing
words. The same cases also pass in a four-state simulation.

9. Size
^^^^^^^

Trial synthesis of each unit alone at ss, 1.60 V, 100 C, with the clk_div4
period, a setup uncertainty of 3% and the lane inputs delayed to leave one
clk_core period, gave the figures below.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Registers
     - Slack (ns)
   * - ceq_ctrl_port
     - 149
     - 69
     - 13.01
   * - ceq_demapper
     - 1,838
     - 142
     - 0.38
   * - ceq_tracker
     - 5,404
     - 943
     - 0.05
   * - ceq_softbit_fifo
     - 510
     - 119
     - 3.73

The tracker is twice its estimate of 2,500 cells. Its per-user state alone is
about 800 registers (sums, pilot accumulators, noise power, references), each
with a write multiplexer. The small slacks are area traded for time by the
synthesis, not critical paths. The lane inputs reach the taken-symbol registers
in about 5.7 ns of the 8.68 ns that they have.
