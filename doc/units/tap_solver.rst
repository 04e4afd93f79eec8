Tap Solver
~~~~~~~~~~

The tap solver (``ceq_tap_solver``) forms the 64 complex MMSE equalizer taps of
each user once per slot from that user's DPCCH pilot estimate. It is one unit
shared by all ``LANES`` users and runs on clk_div2. A solve reads the raw
estimate, solves the banded chip-domain normal equations by a direct
LDL\ :sup:`H` factorization, scales the taps by the user's gain factors and
writes them into the idle lane, 64 writes of one clk_div2 cycle each. Every
solve takes exactly 1,455 clk_div2 cycles, tap transfer included, so the
1,500-cycle limit holds with 45 cycles to spare whatever the channel. The unit
contains ``ceq_tap_solver`` (queue and lane bookkeeping),
``ceq_tap_solver_core`` (sequencer and storage), ``ceq_tap_solver_mac``
(multiply-accumulate pipeline) and ``ceq_tap_solver_divider`` (reciprocal
unit). The integer model is ``model/ceq/solver.py`` and the RTL equals it bit
for bit and cycle for cycle.

Ports
^^^^^

All ports are on clk_div2 and arrays are unpacked ``[LANES]``. The ports are
listed below.

====================  ====  =====  ==============================================
Port                  Dir   Bits   Function
====================  ====  =====  ==============================================
est_done_tgl[u]       in    1      toggles when user u's estimate is complete
est_rd_user           out   2      estimate read address, registered
est_rd_ant            out   1
est_rd_tap            out   3
est_rd_re/im          in    21     estimate word, registered on arrival
ctx[u]                in    85     slot context (format, beta_c, beta_ed_sf2/sf4, enable)
noise_var[u]          in    24     tracked pilot noise power in z LSB\ :sup:`2`
deadline_tgl[u]       in    1      toggles at user u's deadline (slot chip 2,496)
realign_tgl           in    1      toggles when a realign of the frame count cuts the slots in flight
lane_busy[u]          in    1      lane u is equalizing, no solve may start for u
track_idle[u]         in    1      the tracker has updated user u's noise power
tap_wr_valid          out   1      one tap write, held exactly one cycle
tap_wr_lane           out   2      lane written
tap_wr_addr           out   6      32 * antenna + k
tap_wr_data           out   20     {im[9:0], re[9:0]}
tap_load[u]           out   1      high around the 64 writes into lane u
tap_done_tgl[u]       out   1      toggles once the 64 taps of lane u are written
miss_tgl[u]           out   1      toggles when a solve of user u is dropped
lane_deadline_tgl[u]  out   1      toggles to start lane u on the taps it holds
solve_cycles          out   11     cycles of the last completed solve (1,455)
====================  ====  =====  ==============================================

The event inputs (est_done_tgl, deadline_tgl, realign_tgl, lane_busy, track_idle) are
registered on arrival. When the lane and the tracker are idle, tap_done_tgl
toggles on the 1,459th clk_div2 edge after the est_done toggle, which is 4
cycles to sample the toggle, queue the user, choose it and register the start,
then the 1,455 cycles of the solve. A pending solve held back by lane_busy or
track_idle starts one cycle sooner after its release.

Method
^^^^^^

The channel in sample units is h[a][t] = acc[a][t] / (512 N), where N is the
pilot count of the slot format and t = 0..7 is the half-chip delay. It contains
the DPCCH gain beta_c. Each antenna and sample phase p forms a sub-channel
g\ :sub:`s`\ [n] = h[a][2n + p] of four chip taps (s = 2a + p). The 16-chip tap
window sees the 19 chips q = 0..18, and the 64 x 19 matrix H has the entries
H[(a, 2m + p), q] = g\ :sub:`s`\ [m - q + 3] for 0 <= m - q + 3 <= 3. The taps
for chip 9 follow from

.. math::

   A = H^H H + \lambda I, \qquad A v = \kappa e_9, \qquad w = \overline{H v},

where A is Hermitian with half-bandwidth 3. Its entries are sums of the ten
sub-channel products P[n1][n2] = sum\ :sub:`s` conj(g\ :sub:`s`\ [n1])
g\ :sub:`s`\ [n2]. Entry A[i][i-b] sums P[n][n+b] over n from max(0, 3 - i) to
min(3 - b, 18 - i), so the edge rows carry fewer terms than the interior rows.

The solve is row-oriented. For row i the solver computes
t\ :sub:`j` = A[i][j] - sum\ :sub:`k<j` t\ :sub:`k` conj(L[j][k]) for the
three columns j = i-3 .. i-1, L[i][j] = t\ :sub:`j` / d\ :sub:`j` and
d\ :sub:`i` = A[i][i] - sum Re(t\ :sub:`j` conj(L[i][j])). The forward
substitution z\ :sub:`i` = kappa [i = 9] - sum L[i][k] z\ :sub:`k` runs in the
same row loop, and y\ :sub:`i` = z\ :sub:`i` / d\ :sub:`i` one row later. The
backward substitution v\ :sub:`i` = y\ :sub:`i` - sum conj(L[k][i])
v\ :sub:`k` runs from row 18 down to row 0. Each tap is then
w[a][2m + p] = conj(sum\ :sub:`n` g\ :sub:`s`\ [n] v[m - n + 3]). The method
has no iteration, so a single path on one sample phase (gains 0.3 and 1, noise
0.01 of the path power) gives 20.37 dB at all eight delays, equal to the float
MMSE solution.

Regularization
^^^^^^^^^^^^^^

The scrambled chip S x has power 2 P\ :sub:`tx` because \|S\|\ :sup:`2` = 2, with
P\ :sub:`tx` = beta_c\ :sup:`2` + 10 beta_ed_sf2\ :sup:`2` + 10
beta_ed_sf4\ :sup:`2`. The equalizer target is S x / beta_c, so

.. math::

   \lambda = \frac{\sigma^2 \beta_c^2}{2 P_{tx}}, \qquad
   \sigma^2 = \frac{2^{19}\,\mathrm{noise\_var}}{\mathrm{prev\_energy}},

where prev_energy is the sum of \|w\|\ :sup:`2` over the 64 taps last written
into that lane. The solver works with the ratio rho = lambda / E\ :sub:`h` in
the units of the normalized channel hn, with E\ :sub:`h` = sum \|hn\|\ :sup:`2`
and sh the normalization shift:

.. math::

   \rho = \frac{\mathrm{noise\_var}\; \beta_c^2 N^2\; 2^{36 - 2\,sh}}
               {P_{tx}\; \mathrm{prev\_energy}\; E_h}.

The products in the numerator and the denominator are taken on 16-bit floor
mantissas with separate exponents, and the divider gives the 17-bit quotient.
rho is clamped to [2\ :sup:`-12`, 1], which bounds the pivots and the growth of
L. A noise_var of 0 is taken as 0.5 LSB\ :sup:`2`.

The initial value rho = 2\ :sup:`-5` (an effective SNR of 15 dB over all four
sub-channels) is used when no taps have been written into the lane since reset,
when prev_energy is 0, and when the estimate is zero. The matrix diagonal
then receives lambda\ :sub:`A` = max(1, round(m\ :sub:`E` rho\ :sub:`16`
2\ :sup:`-11`)), where m\ :sub:`E` is the 16-bit mantissa of E\ :sub:`h` and
rho\ :sub:`16` = 2\ :sup:`16` rho.

Output Scale
^^^^^^^^^^^^

The written taps are w\ :sub:`int` = K w for the unit-gain taps w, with one
common

.. math::

   K = 2^{E} \frac{\beta_c}{\max(\beta_{ed,sf2}, \beta_{ed,sf4})}, \qquad E = 11.

A beta_c of 0 is taken as 1, and a maximum of 0 as 1. The 4PAM unit level in
despread symbol LSB is then a = 2\ :sup:`6` beta_pair / max(beta_ed_sf2,
beta_ed_sf4), so the stronger pair has a = 64 and its outer point 192, well
inside 16 bits. Taps saturate at -512 and +511. With the input at 20 LSB rms
per component and random gains, the peak tap over 1,000 channels had a median
of 148, a 95th percentile of 275 and no saturation. Gains with beta_c well
above both beta_ed values raise K and can saturate concentrated channels.

Fixed-Point Formats
^^^^^^^^^^^^^^^^^^^

Every write into a working register rounds half up (add 2\ :sup:`s-1`, shift
right arithmetically by s) and then saturates to the width below. Mantissas for
the divider and the exponent sums are floor values. The formats are listed
below.

================  ============================  =========================================
Quantity          Format                        Scale
================  ============================  =========================================
hn                16-bit signed                 acc floor-shifted by sh = bitlen(max) - 15
E_h               36-bit unsigned, exact        hn units squared
P, A entries      24-bit signed                 round(P 2\ :sup:`-sa`), sa = max(0, bitlen(E_h) - 21)
rho               17-bit unsigned               16 fraction bits, [2\ :sup:`-12`, 1]
lambda_A          24-bit unsigned               A units, at least 1
t, d              24-bit signed                 A units
L                 18-bit signed                 Q7.10
reciprocal q      17-bit unsigned + exponent    floor((2\ :sup:`16` - 1) 2\ :sup:`16` / m\ :sub:`d`), 1/d = q 2\ :sup:`-32-e`
kappa             15-bit unsigned               floor(m\ :sub:`g` 2\ :sup:`16` / m\ :sub:`b`) / 4
z                 24-bit signed                 kappa at row 9
y, v              24-bit signed                 2\ :sup:`Y`, Y = bitlen(lambda_A) + 6
taps              10-bit signed                 K w, shift T = Y + sh + sa + e\ :sub:`b` - e\ :sub:`g` - 6
accumulator       48-bit signed                 exact
================  ============================  =========================================

Here m\ :sub:`d` and e are the mantissa and exponent of max(d, 1), and
m\ :sub:`g`, e\ :sub:`g`, m\ :sub:`b`, e\ :sub:`b` those of beta_c N and of the
larger beta_ed. The shifts for L (22 + e) and y (32 + e - Y) and the tap shift T
are clamped to 0..63. The scale Y keeps \|v\| below 2\ :sup:`22`, since \|v\| <=
kappa / lambda_A.

Reciprocal Unit
^^^^^^^^^^^^^^^

One restoring divider produces floor(num 2\ :sup:`16` / den) for 16-bit
mantissas num and den in [2\ :sup:`15`, 2\ :sup:`16`), one quotient bit a
cycle, 17 bits in 17 cycles. It serves kappa, the noise ratio and the 19 pivot
reciprocals. A pivot is normalized to its mantissa in the cycle after it is
written, and its quotient is ready 18 cycles later, together with the quotient
of the row before for L[i][i-3].

Datapath
^^^^^^^^

The multiply-accumulate pipeline has two 24 x 18 multipliers, each split at bit
9 of the 18-bit operand into two 24 x 10 halves. A complex product takes two
cycles, its real half and its imaginary half. A product by a real value (the
reciprocal, the scalars) and the real part of t conj(L) take one cycle. Results
are written 6 cycles after the last issue of a group: operands, half products,
full products, accumulate, shift and round.

Schedule
^^^^^^^^

A solve runs the phases below in a fixed order and for a fixed number of cycles.

=========  ======  ==============================================================
Phase      Cycles  Work
=========  ======  ==============================================================
Read       35      16 estimate words twice, the largest component, then hn
Energy     22      E_h from 16 products, normalized in the last cycle
Products   64      4 diagonal groups of 4 real products, 6 groups of 4 complex
Scale      41      noise ratio (3 products, 3 normalizations, one division), lambda
Rows       640     20 row slots of 32 cycles
Backward   133     y[18], then 18 rows of 7 cycles
Taps       520     64 taps of 8 cycles, last write, one cycle of tap_load after it
Total      1,455
=========  ======  ==============================================================

The row slot is set by the pivot chain. L[i][i-1] issues in cycle 0,
d\ :sub:`i` issues in cycles 6 to 8 and is written in cycle 13, the pivot is
normalized in cycle 14 and the divider runs in cycles 15 to 31. The other
operations of the slot fill the divider's cycles, namely t2 and t1 of the next
row, L[i+1][i-2], L[i+1][i-1], z\ :sub:`i` and y\ :sub:`i-1`. Slot 0 computes
the first row's t values from zeros, and the Backward phase computes y[18]
once z[18] has been written. The kappa division runs during the Products phase.

With four users whose slots coincide, four solves take 4 x (1,455 + 4) =
5,836 cycles, within the 6,555 cycles from est_done of an 8-symbol pilot field
to the deadline. The RTL asserts that no solve exceeds 1,500 cycles.

Order of Service
^^^^^^^^^^^^^^^^

Each user has one queue entry. An est_done toggle of an enabled user marks it
pending and stamps it with its deadline, the arrival cycle plus the slack of
its slot format. The slack is (4,970 - 512 N) samples of 7.5 cycles, the time
from the end of the pilot window (sample 512 N + 22 written) to the deadline at
sample 4,992. It is 6,555, 10,395, 14,235 and 18,075 cycles for N = 8, 7, 6 and
5. When the solver is free it starts the eligible user with the earliest stamp,
the lower index on a tie. A user is eligible while it is pending, its lane is
not busy and its tracker is idle, so every solve uses the noise power that the
previous slot of that lane produced.

All users run at the same sample rate, so a deadline is a fixed offset from the
slot start, and the stamp orders pending slots exactly by deadline. The order
of est_done arrival is the same order only when the users share a slot format.
A later arrival with a longer pilot field can have the earlier deadline.

Deadline
^^^^^^^^

The solver alone decides how a lane starts when its taps are late. The
ingress toggles deadline_tgl[u] at the write of slot sample 4,992 (chip
2,496), and the solver passes the event on to the lane as lane_deadline_tgl[u]
unless a tap transfer into that lane is under way. Both miss_tgl[u] and
lane_deadline_tgl[u] change at the second clk_div2 edge after deadline_tgl[u].
The outcome for each state of user u's solve is listed below.

=====================================  =========  ========  =================  ==========================
State of the solve at the deadline     Solve      miss_tgl  lane_deadline_tgl  Lane starts on
=====================================  =========  ========  =================  ==========================
pending, or running before tap_load    dropped    toggles   toggles            its previous taps
running, tap_load has risen            completes  no        no                 the new taps, at tap_done
none (done, or no estimate this slot)  none       no        toggles            its taps, if not started
=====================================  =========  ========  =================  ==========================

A transfer counts as begun from the cycle in which tap_load rises, cycle 1 of
the Taps phase. A register set at that edge and cleared at the next launch
holds the decision, so a deadline cannot cut a transfer short and the lane
cannot hold a mix of old and new taps. A dropped solve stops in the cycle after
the toggle is sampled, before any tap write, and the lane's prev_energy keeps
the value of the last complete transfer. The RTL asserts that no solve is
dropped while tap_load is high or a tap write is under way.

The ingress toggles deadline_tgl[u] only for an enabled context of the grid
in use, and a realign clears the context of every cut slot, so no deadline
arrives for a slot that a realign has cut. The state "none" therefore covers
only a slot that was not cut, whose estimate was not formed (a context not
ready at the slot's first read) or whose solve is done.

The deadline is placed so that a transfer begun just before it still ends in
time. The Taps phase lasts 520 cycles (35 chips), so such a transfer ends by
chip 2,531. The lane must start by chip 2,554, where slot sample -12 is
overwritten, which leaves 23 chips.

Realign
^^^^^^^

A change of realign_tgl, registered like the other events, cuts every slot in
flight. Every pending solve is dropped, and a running solve that has not
raised tap_load is stopped as at a deadline. Neither toggles miss_tgl or
lane_deadline_tgl, because the cut slots are not delivered at all. A solve
whose transfer has begun completes, so the lane holds 64 taps of one solve
and prev_energy follows them, but its tap_done_tgl does not toggle, so it
starts no lane. No solve is launched in the cycle of the realign. The
estimator gives no est_done for a window of a cut context (front end,
section 4.2), so no cut slot reaches the queue afterwards.

Tap Transfer
^^^^^^^^^^^^

Tap j is written in cycle 8j + 13 of the Taps phase, so the writes are 8 cycles
apart. tap_load of the lane is high from cycle 1 of the phase to cycle 518 and
covers the first write by 12 cycles and the last by one. tap_done toggles at the
end of cycle 519, after tap_load has fallen. The sum of re\ :sup:`2` +
im\ :sup:`2` over the 64 written taps is kept per lane as its prev_energy.

Fixed-Point Loss
^^^^^^^^^^^^^^^^

The loss is the output SINR of the float MMSE taps minus that of the written
integer taps, both on the estimated channel with the same noise power. The
channels are random multipath (1 to 4 paths), dense, notched and single-path
ones at 0 to 25 dB SNR, with random gains and pilot formats and realistic
estimation noise. The results are listed below.

===========================================  ========  ====  ====  ====  ============
Noise power given to the solver              Channels  Mean  95 %  Max   Above 0.5 dB
===========================================  ========  ====  ====  ====  ============
noise_var from the lane's previous taps      90        0.01  0.05  0.09  0
noise_var with prev_energy 2\ :sup:`25` - 1  1,000     0.02  0.06  0.34  0
===========================================  ========  ====  ====  ====  ============

The figures come from ``gen_vectors.py --loss 1000 --seed 11``. Every channel
above 0.2 dB has beta_c = 1 with a larger beta_ed of 21 to 31 at 1 to 3 dB SNR, where
the taps peak at 18 to 36 LSB and the 10-bit tap format limits them. The unit
test's own vector set (seed 7) also holds the gain limit beta_c = 15 with beta_ed
of 1 and 2, whose taps saturate and lose 0.83 dB. At high SNR noise_var holds
only a few LSB\ :sup:`2`, which limits how well lambda follows the noise.

Verification
^^^^^^^^^^^^

``tests/unit/solver/run.sh`` generates vectors from the model and runs the RTL
in Verilator. It checks all 64 taps and solve_cycles of every solve, the
latency from est_done to tap_done, tap_load around the writes, the
earliest-deadline order of three users, the hold-off by lane_busy and
track_idle, and deadlines while queued, while computing, in cycles 0 and 1 of
the Taps phase, late in the transfer, after tap_done and in a slot without a
solve, with miss_tgl and lane_deadline_tgl checked in each. The run covers 112
solves. In the order case user 0 arrives ahead of
user 2 with a later deadline, so arrival order or user index would fail it. The
same testbench passes in a four-state simulation, with no unknown value on an
output, and from two random start states of the solver's registers.

Size
^^^^

The unit alone synthesizes to 19,642 sky130_fd_sc_hd cells, 6,054 of them
registers, at the slow corner with a 17.36 ns clock. The synthesis estimate of
the layout meets the clock with 0.02 ns to spare, and the latest path is the
second multiplier stage. The split by module, from a run that keeps the
hierarchy, is listed below.

=========================  ======  =========
Module                     Cells   Registers
=========================  ======  =========
ceq_tap_solver_core        12,534  4,867
ceq_tap_solver_mac         5,605   755
ceq_tap_solver_divider     246     88
ceq_tap_solver (queue)     1,332   344
Total                      19,717  6,054
=========================  ======  =========

The L coefficients (2,052 bits), v (912 bits), hn (512 bits) and the matrix
products (480 bits) take most of the registers. They have no reset, because
every solve writes them before it reads them, so they map onto enable flops.
