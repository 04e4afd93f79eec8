.. ============================================================================
.. interface.rst  Ports, registers and outcomes seen at the boundary
.. ============================================================================

=============================
Ourense-CEQ Interface Manual
=============================

1. Overview
===========

Ourense-CEQ has four functional interfaces, one on each edge of the block: the
DFE sample input on the west edge, the control-channel decoder's north port,
the soft-bit output to the decoder on the east edge and the APB register bank
on the south edge. Scan and the resets also enter on the south edge, and the
clk_core input enters on the west face of the PLL keep-out. Every rule below
can be checked at the ports alone. Cycle counts are in the clock of the port.

2. Ports
========

The ports are listed in the following table. Input and output delays are the
specification's budgets at the slow corner, measured from the named clock at
the port (clk_div4_out for the north and east ports).

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 6 14 12 40

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget (ns)
     - Function
   * - clk_core
     - in
     - 1
     - 
     - 
     - 115.2 MHz from the chip PLL
   * - rst_n
     - in
     - 1
     - async
     - 
     - reset of the equalization path, active low
   * - dfe_data
     - in
     - 32
     - clk_core
     - 3.9 in
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8-bit two's complement each
   * - dfe_valid
     - in
     - 1
     - clk_core
     - 3.9 in
     - dfe_data holds a sample word
   * - dfe_frame
     - in
     - 1
     - clk_core
     - 3.9 in
     - with dfe_valid, the word is sample 0 of a radio frame
   * - ccd_valid, ccd_ready
     - in, out
     - 1, 1
     - clk_div4_out
     - 17.4 in, 13.9 out
     - north word handshake
   * - ccd_user
     - in
     - 2
     - clk_div4_out
     - 17.4 in
     - user number of the word
   * - ccd_format
     - in
     - 3
     - clk_div4_out
     - 17.4 in
     - DPCCH slot format
   * - ccd_beta_c
     - in
     - 4
     - clk_div4_out
     - 17.4 in
     - DPCCH gain factor, linear, 0 taken as 1
   * - ccd_beta_ed_sf2, ccd_beta_ed_sf4
     - in
     - 5, 5
     - clk_div4_out
     - 17.4 in
     - gain factors of the SF2 and SF4 E-DPDCH pairs, linear
   * - clk_div4_out
     - out
     - 1
     - 
     - 
     - 28.8 MHz clock for the decoder, rising with clk_core
   * - sb_data
     - out
     - 27
     - clk_div4_out
     - 13.9 out
     - soft-bit word, section 4.3
   * - sb_valid, sb_ready
     - out, in
     - 1, 1
     - clk_div4_out
     - 13.9 out, 17.4 in
     - soft-bit handshake
   * - pclk
     - in
     - 1
     - 
     - 
     - 40 MHz APB clock, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - 
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - 12.5 in
     - APB control
   * - apb_paddr, apb_pwdata
     - in
     - 12, 32
     - pclk
     - 12.5 in
     - APB byte address and write data
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - pclk
     - 12.5 out
     - APB read data, ready and error
   * - scan_clk, scan_mode, scan_en
     - in
     - 1 each
     - scan_clk
     - 
     - scan shift clock, test mode, shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - 
     - eight scan chains

The budgets of ccd_ready (13.9 ns out) and sb_ready (17.4 ns in) are the
specification's own, because the requirements state only the other directions
of those ports.

3. Clocks and resets at the ports
=================================

3.1 clk_div4_out
----------------

clk_div4_out is clk_core divided by four with a 50% duty cycle. Its rising
edges coincide with clk_core rising edges, and every high and low phase lasts
exactly two clk_core periods. After rst_n falls it runs on for two clk_core
rising edges, and it is held low from the third until rst_n rises. After
rst_n rises it stays low for four clk_core cycles and then starts with a full
period. It never has a phase shorter than one clk_core period. In scan mode it
carries scan_clk.

3.2 Reset of the equalization path (rst_n alone)
-------------------------------------------------

rst_n may be asserted at any time and must stay low for at least one clk_core
period. While it is low and for 13 clk_core cycles after it rises, the
following holds.

- ccd_ready and sb_valid are low, so no north word and no soft-bit word moves.
- The active settings are cleared, so every user is disabled until software
  commits settings again. The APB staging image is cleared as well.
- The soft-bit FIFO is emptied without counting the lost words, the tracker
  returns to its initial references and noise power, and the lanes lose their
  taps.
- The APB port keeps answering. HSTAT bit 3 reads 1 while rst_n is asserted.
  Writes to COMMIT, SNAP, UCTRL and USCR return pslverr until the register
  bank is armed again. It is armed at the third pclk edge after the 17th
  clk_core edge after rst_n rises, 189 to 223 ns after the rise, with one
  edge more where a signal changes within a setup and hold window.

DFE words are dropped while rst_n is low and at the first two clk_core edges
after it rises. After that the ingress drops words until the next word with
dfe_frame set.

A slot whose soft-bit words were partly delivered before the reset is not
completed after it. The first slot delivered after the reset is the first
slot of an enabled user that starts after the new frame lock and after the
commit.

3.3 Reset of the APB side (presetn alone)
-----------------------------------------

presetn may be asserted at any time. While it is low apb_prdata, apb_pready
and apb_pslverr are 0 and no transfer is accepted. The equalization path keeps
running on its active settings, and soft-bit words keep flowing. A commit in
flight when presetn falls is either loaded whole or not loaded at all. After
presetn rises, reads are answered, and writes to COMMIT, SNAP, UCTRL and USCR
return pslverr until the register bank is armed again. A transfer whose setup
phase ends at the second pclk rising edge after presetn rises (the third when
presetn rises within that edge's setup and hold window) gets one wait state,
and later transfers get none. The bank is armed at the third pclk edge after
the fifth clk_div4 edge after presetn rises, which is 4 to 5 clk_div4 periods
plus 2 to 3 pclk periods, 189 to 249 ns after the rise, with one edge more
where a signal changes within a setup and hold window. The staging image is
cleared at that time. A snapshot in flight is lost. When rst_n and presetn
rise together, as at power-up, the bank is armed 224 to 258 ns after they
rise.

4. Data ports
=============

4.1 DFE samples (west)
----------------------

A sample word is taken at each clk_core rising edge where dfe_valid is high.
Words must be at least 14 and at most 17 clk_core cycles apart (the DFE
delivers one every 15 cycles, 7.68 Msample/s). At 17 cycles a lane that
starts on the earliest taps, after a five-symbol pilot field, still reads the
slot's last sample about 40 samples after it is written, and at 18 it would
overtake the writes. Samples are numbered from the last word with
dfe_frame set, which is frame sample 0, up to 76,799. A frame of 15 slots of
5,120 samples is expected. A word with dfe_frame set where the count expects
another sample realigns the count and cuts every slot in flight. A cut slot
whose lane has not started delivers no word, and a slot whose lane is running
delivers all its 1,920 words, the last with its last bit set, computed from
zero samples from the realign on, and the tracker takes no update from it
after the realign.

4.2 North words
---------------

A word moves at a rising edge of clk_div4_out where ccd_valid and ccd_ready are
both high. ccd_ready is high whenever the equalization path is out of reset.
A word replaces the held word of user ccd_user as a whole and takes effect
from that user's next slot start: a word accepted at any time during a slot
leaves that slot and every unit working on it unchanged. Of several words for
one user between two of its slot starts, the last one counts. A word for a
user number of LANES or more is accepted and discarded. Before the first word
of a user, format 1, beta_c 15, beta_ed_sf2 21 and beta_ed_sf4 15 apply.

The slot format gives the number of pilot symbols in the DPCCH slot as listed
below.

.. list-table:: Slot formats
   :header-rows: 1
   :widths: 20 20 60

   * - ccd_format
     - Pilot symbols
     - Pilot field ends at chip
   * - 0, 4
     - 6
     - 1,536
   * - 1, 5, 6, 7
     - 8
     - 2,048
   * - 2
     - 5
     - 1,280
   * - 3
     - 7
     - 1,792

4.3 Soft-bit words (east)
-------------------------

A soft-bit word moves at a rising edge of clk_div4_out where sb_valid and
sb_ready are both high. sb_valid and sb_data are registers, and sb_data holds
while sb_valid is high and sb_ready is low. The word is packed as follows.

.. list-table:: Soft-bit word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 26:25
     - user
     - user number
   * - 24
     - last
     - the last word of the user's slot
   * - 23:18
     - llr3
     - amplitude bit of the Q branch
   * - 17:12
     - llr2
     - sign bit of the Q branch
   * - 11:6
     - llr1
     - amplitude bit of the I branch
   * - 5:0
     - llr0
     - sign bit of the I branch

LLRs are 6-bit two's complement and positive when the bit is more likely 0.
From release 1.1 every LLR lies in -31 to +31, and -32 (100000) never
appears. Release 1.0.1 gave -32 to +31.
Each branch of a 16QAM symbol carries a 4PAM level, Gray mapped as (sign,
amplitude) 00 to +1, 01 to +3, 10 to -1 and 11 to -3 in units of the branch's
level. Each enabled user delivers 1,920 words a slot in chip order: for every
four chips, the two SF2 symbols and then the SF4 symbol. The last word of a
slot is its 640th SF4 symbol. Words of one user keep this order. Words of
different users interleave in an order that depends on the lanes' schedule
and is free.

The FIFO holds 1,026 words, 1,024 in its SRAMs and two in its output stage. A
word that arrives while the SRAMs hold 1,024 words is dropped and counted
(STAT1.DROPS, STAT0.OVERFLOW). A dropped last word is never lost as
a slot boundary: the FIFO writes a marker word {user, last = 1, LLRs 0} for it
before any later word of that user, so every slot seen by the decoder ends
with a word whose last bit is set. A word of a user that still owes a marker is
replaced by the marker and counted as dropped.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide at 12-bit byte addresses. Every transfer takes
one setup and one access cycle with no wait state, but a transfer whose setup
phase ends at the second pclk rising edge after presetn rises (the third when
presetn rises within that edge's setup and hold window) gets one. Reserved
bits read 0 and
are ignored on write. The map is given in the following table. User registers
exist for users 0 to LANES - 1, and every other address is unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 12 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ID
     - RO
     - 0x0CE0_0100
     - block identifier
   * - 0x004
     - COMMIT
     - WO
     - 0
     - bit 0 = 1 starts a commit of the staging image
   * - 0x008
     - HSTAT
     - RO
     - 0x0000_000B
     - bit 0 COMMIT_BUSY, bit 1 SNAP_BUSY, bit 2 SNAP_VALID, bit 3 CORE_RESET
   * - 0x00C
     - SNAP
     - WO
     - 0
     - bit 0 = 1 requests a status snapshot
   * - 0x010
     - STAT0
     - RO
     - 0
     - bit 0 OVERFLOW, bits 7:4 MISS per user, since the previous snapshot
   * - 0x014
     - STAT1
     - RO
     - 0
     - bits 15:0 DROPS since the previous snapshot, bits 26:16 SOLVE_CYCLES of the last solve
   * - 0x100 + 0x10 u
     - UCTRL[u]
     - RW
     - 0
     - bit 0 ENABLE, bits 15:8 OFFSET, 18:16 NOISE_SHIFT, 22:20 AMP_SHIFT, 26:24 LLR_SHIFT
   * - 0x104 + 0x10 u
     - USCR[u]
     - RW
     - 0
     - bits 23:0 CODE, the long scrambling code number

OFFSET is the user's frame offset in units of 256 chips, 0 to 149 (larger
values are taken modulo 150). NOISE_SHIFT and AMP_SHIFT set the time constants
of the noise and amplitude trackers, and LLR_SHIFT the scale of the LLRs
(Ourense-CEQ Block Specification, back end).

5.2 Settings and commit
-----------------------

UCTRL and USCR are a staging image. Writing 1 to COMMIT starts a four-phase
handshake that copies the whole staging image of every user into the active
settings in one clk_div4 cycle, 69 to 105 ns after the setup edge of the
COMMIT write. The load falls at the third clk_div4 rising edge after the
setup edge, or at the fourth where the setup edge lies within the commit
synchronizer's setup and hold window ahead of a clk_div4 edge.
HSTAT.COMMIT_BUSY is 1 until the handshake is complete, 214 to 334 ns after
the write. A user's slot start is the clk_core edge after the
one at which the DFE port takes the slot's first sample word. The slot uses
the active settings as they were before that edge, so a commit takes effect
from each user's next slot start after the load. A new OFFSET takes effect
at the user's next slot start on the old offset, where a slot starts only if
the new offset keeps the same first macro (OFFSET mod 150 unchanged modulo
10), and otherwise the user's next slot starts at the new offset's first
macro boundary after it.

5.3 Status snapshot
-------------------

Writing 1 to SNAP starts the status handshake. The status word is captured in
one clk_div4 cycle, which clears the overflow flag, the miss flags and the
drop counter that it took. HSTAT.SNAP_VALID rises when STAT0 and STAT1 hold
it, 154 to 214 ns after the setup edge of the write, and SNAP_BUSY falls 249
to 368 ns after it. Events in the capture cycle count
toward the next snapshot.

5.4 Transfer outcomes
---------------------

The outcome of every APB write is given in the following table, in order of
precedence. A read always returns pslverr 0 and the register value, or 0 for
an unmapped or write-only address. A refused write changes nothing.

.. list-table:: Write outcomes
   :header-rows: 1
   :widths: 50 10 40

   * - Write
     - pslverr
     - Effect
   * - unmapped address
     - 1
     - none
   * - ID, HSTAT, STAT0 or STAT1
     - 1
     - none
   * - COMMIT, UCTRL or USCR while COMMIT_BUSY is 1
     - 1
     - none
   * - SNAP while SNAP_BUSY is 1
     - 1
     - none
   * - COMMIT with bit 0 = 1
     - 0
     - commit starts
   * - SNAP with bit 0 = 1
     - 0
     - snapshot starts
   * - COMMIT or SNAP with bit 0 = 0
     - 0
     - none
   * - UCTRL or USCR
     - 0
     - staging field written

COMMIT_BUSY and SNAP_BUSY read 1 while rst_n is asserted and, after either
reset, until the register bank is armed again (section 3).

6. Requests that meet
=====================

The outcome of every pair of requests that can meet on one address or
resource is given in the following table.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMIT while a commit is pending
     - pslverr, the pending commit completes unchanged
   * - UCTRL or USCR write while a commit is pending
     - pslverr, staging unchanged
   * - SNAP while a snapshot is pending
     - pslverr, the pending snapshot completes unchanged
   * - COMMIT and SNAP pending together
     - independent, each completes once
   * - commit load and a user's slot start in the same cycle
     - the slot takes the settings from before the load
   * - APB access in the first cycle after presetn rises
     - reads answered after one wait state, writes to COMMIT, SNAP, UCTRL and USCR
       refused with pslverr
   * - APB access in the first cycle after rst_n rises
     - reads answered with no wait state, writes to COMMIT, SNAP, UCTRL and USCR
       refused with pslverr, and UCTRL and USCR read 0
   * - north word while rst_n is asserted or in the first cycle after
     - not accepted, ccd_ready is low
   * - north word and the user's slot start in the same cycle
     - the slot takes the word held before that edge
   * - two north words for one user in one slot
     - the later word is used from the next slot start
   * - soft-bit FIFO full
     - the new word is dropped and counted, a dropped last word becomes a marker
   * - sb_ready low while rst_n is asserted
     - no effect, sb_valid is low
   * - lane read and sample write on one buffer word
     - cannot occur, because a lane starts at least 1,211 chips after its slot start and
       ends before the write pointer reaches its read pointer; the RTL asserts it
   * - solve not finished at the deadline (chip 2,496 of the user's slot)
     - the lane runs that slot on its previous taps, STAT0.MISS of the user is set.
       A tap transfer already in progress completes and the lane starts after it
   * - user disabled by a commit during its slot
     - the slot in progress completes, the next slot is not processed
   * - OFFSET moved by a commit during a user's slot
     - the slot in progress completes on its own grid, and the new offset takes effect
       at the next slot start on the old offset (section 5.2)
   * - dfe_frame where the count expects another sample
     - the count realigns and the slots in flight are cut (section 4.1)

7. Timing of the output stream
==============================

A user's taps are ready 1,459 clk_div2 cycles after its pilot field has been
read, and its lane then delivers one chip every 16 clk_core cycles, so the
1,920 words of a slot reach the FIFO over 40,960 clk_core cycles (356 us). With
sb_ready high, the first word of a slot with 8 pilot symbols leaves the block
between about 2,150 and 2,560 chips after the slot's first sample, depending on
how many users share the solver in that slot.
