.. ===========================================================================
.. spec.rst
.. Hornworm-TFO block specification
.. ===========================================================================

==========================
Hornworm-TFO specification
==========================

1 Design
========

Hornworm-TFO estimates and corrects the timing offset (TO) and the carrier
frequency offset (CFO) of every PUSCH user in one uplink slot. Resource
elements (REs) arrive in the frequency domain as 16-bit I and Q, eight per
cycle, on a 256-bit valid/ready stream from the slot buffer. Every user has
one DMRS port, and users occupy disjoint PRB ranges.

A slot crosses the input stream twice, after an in-band configuration packet
that loads its user table. The first pass carries the two DMRS symbols. From
it the partitions form, per user and receive stream, the lag-one
autocorrelation across DMRS subcarriers, which measures the timing offset, and
the correlation between the two DMRS symbols, which measures the frequency
offset. Between the passes the top combines the sixteen streams, takes both
angles with a CORDIC vectoring unit, filters the CFO per UE across slots and
sends one report per user on a 64-bit stream. The second pass carries all
fourteen symbols, and every RE is rotated by its correction phase onto the
256-bit output stream.

The block is built in ASAP7 with a 1.0 GHz core clock, and the chip carries
two instances. The hierarchy has two levels. The top ``tfo_top`` holds the
stream ports, the slot sequencer, the DMRS generator, the estimation and three
SRAMs. Four instances of the hardened partition ``tfo_part`` (``u_part_0`` to
``u_part_3``) each serve four receive streams on two RE lanes and hold three
SRAMs. The partition is placed and routed once and instantiated four times.
What is seen at the ports and registers is specified in the companion
document Hornworm-TFO interface, called the interface specification below.

1.1 Units
---------

The top's units are listed in the following table in data-flow order.

===================  =========================================================
Unit                 Function
===================  =========================================================
``tfo_in_port``      west skid register, kind decode, configuration writes
``tfo_user_table``   two banks of 64 user entries in one 128x64 SRAM
``tfo_slot_seq``     counts symbol, subcarrier, PRB and user, tags each beat
``tfo_dmrs_gen``     Gold sequence and QPSK DMRS bits per subcarrier
``tfo_fanout``       registered fan-out of slices, tags and phase
``tfo_estimate``     estimation between the passes, two SRAMs
``tfo_combine``      reads the partitions' accumulators, sums 16 streams
``tfo_cordic_vec``   vectoring CORDIC for the lag and inter-symbol angles
``tfo_freq_filter``  per-user estimation sequence and CFO filter per UE
``tfo_report``       64-bit report stream, one record per user
``tfo_strobe_sync``  strobe capture, handshake and air-time counters
``tfo_phase_gen``    per-RE correction phase from TO slope and CFO step
``tfo_out_merge``    east collect and skid registers, 256-bit output
``tfo_reset_sync``   reset synchronizer, one per clock domain
===================  =========================================================

``tfo_estimate`` (instance ``u_estimate``) contains the five units listed
below it, the correlation SRAM and the history SRAM.

The partition's units are listed in the following table.

=======================  ====================================================
Unit                     Function
=======================  ====================================================
``tfo_part_despread``    multiplies each lane by the conjugate QPSK DMRS
``tfo_part_corr``        PRB sums, lag-one and inter-symbol products
``tfo_part_prb_store``   two 256x128 SRAMs holding the l0 PRB sums
``tfo_part_accum``       per user and stream accumulators, 256x128 SRAM
``tfo_part_readout``     streams the accumulators to the top
``tfo_part_rotator``     CORDIC rotation of both lanes with gain correction
=======================  ====================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``tfo_sram_256x128``, ``tfo_sram_128x64``, ``tfo_sram_64x256``,
``tfo_sram_256x64``, ``tfo_clock_gate``, ``tfo_sync_bit``,
``tfo_reset_sync``). The wrappers are the only modules that name a macro or a
library cell.

2 Throughput and size
=====================

2.1 Throughput
--------------

Each partition takes one RE per lane per cycle, so the block takes
4 × ``LANES`` REs per cycle. ``LANES`` is 2, which gives 8 REs per cycle, one
full beat. The parameter is declared on ``tfo_top`` and ``tfo_part``, and
elaboration of either module stops with an error for any other value. A single
lane would halve the rate and let one instance serve two carriers, but these
one-lane figures are planning estimates only, since no one-lane design is
built or tested. The partition is hardened once at its default ``LANES``, and
the top instantiates it without a parameter override.

The slot of a 100 MHz carrier at 30 kHz subcarrier spacing is counted in the
following table, for 64 users. Such a carrier has 273 PRBs, or 3,276
subcarriers, and one subcarrier of 16 streams takes two beats.

==========================================  ===============
Part of the slot                            Cycles
==========================================  ===============
Configuration packet and DMRS seek          at most 217
Pass 1, 2 symbols × 3,276 × 2 beats         13,104
Drain, readout, estimation and reports      about 5,200
Pass 2, 14 symbols × 3,276 × 2 beats        91,728
Total                                       about 110,000
==========================================  ===============

Between the passes the top waits 48 cycles for the last accumulator
write-back. It then reads out every user at eight 64-bit beats per user and
estimates the users one after another. A user above the magnitude floor takes
about 73 cycles of estimation, because its entry and history are fetched, the
two vectorings run at two cycles per micro-rotation and the filter's gain
multiply takes one bit per cycle. With about 8 cycles of readout per user,
64 users take about 5,200 cycles. The first estimate of about 900 cycles
assumed that each user's estimation ran behind its readout.

A 30 kHz slot lasts 0.5 ms, or 500,000 cycles. Four carriers of 273 PRBs and
64 users take about 440,000 cycles, or 88% of the slot, and one instance
still serves four carriers.

2.2 Size
--------

The sizing parameters are listed in the following table.

=================  ==========================================================
Parameter          Value
=================  ==========================================================
``LANES``          2, RE lanes per partition
Streams            16, four per partition
Users per slot     64 per user-table bank
UEs                256 entries of the offset history
PRBs               up to 512 per carrier
RE                 16-bit I and 16-bit Q, two's complement
Beat               8 REs, 256 bits
Angles             binary angles, a full circle is 2^16, 2^20 or 2^24
=================  ==========================================================

The cell counts are listed in the following table. The planned counts were
estimates. The first-synthesis counts come from logic synthesis at a 1,000 ps
clock in the SS corner, before scan insertion and placement. The routed
counts are those of the release run release_05, and count every standard
cell that carries logic, the clock trees and the repair and hold buffers
included, but no tap, fill or decap cell and no macro. The design is neither
padded nor cut to match an estimate.

+-----------------+--------------+-------------------+---------------+-------------------+
| Cells           | ``tfo_part`` | ``tfo_top``, own  | Unique        | Block             |
+=================+==============+===================+===============+===================+
| Planned         | 26,000       | 16,000            | 42,000        | about 120,000     |
+-----------------+--------------+-------------------+---------------+-------------------+
| First synthesis | 29,226       | 21,201            | 50,427        | 137,105           |
+-----------------+--------------+-------------------+---------------+-------------------+
| Routed, base    | 31,547       | 27,636            | 59,183        | 153,824           |
+-----------------+--------------+-------------------+---------------+-------------------+
| Routed, narrowed| 31,547       | 27,424            | 58,971        | 153,612           |
+-----------------+--------------+-------------------+---------------+-------------------+

The partition's 29,226 cells include 3,320 flip-flops. Its synthesized area is
8,006 µm², of which the three macros take 4,128 µm² and the standard cells
3,878 µm². The top's own 21,201 cells include 6,353 flip-flops.

The partition comes out 12% above the plan, and the top's own logic 33%
above it, mostly in the registers of the estimation block (``hist_valid``
of 256 bits and the filter and CORDIC pipelines) and in the east skid buffer.
The block, four partitions and the top's own logic, holds
29,226 × 4 + 21,201 = 137,105 cells before scan and buffering, and 153,824
cells routed in the base revision.

3 Streams and beats
===================

3.1 Beat layout
---------------

A beat carries one subcarrier of eight receive streams. RE slot j (0 to 7)
occupies bits [32j+31:32j] of the beat, with I in bits [32j+15:32j] and Q in
bits [32j+31:32j+16], each a 16-bit two's complement value. Beat h (0 or 1) of
subcarrier k carries streams 8h to 8h+7 in RE slots 0 to 7.

Partition p (0 to 3) takes bits [64p+63:64p] of every beat. Lane 0 takes RE
slot 2p and lane 1 takes RE slot 2p+1. The partition's local stream number is
s = 2h + lane, and the global stream number is 8h + 2p + lane. The streams of
each partition are listed in the following table.

==========  ============  ===========  ==============  ==============
Partition   Position      Bits         Streams, h = 0  Streams, h = 1
==========  ============  ===========  ==============  ==============
u_part_0    NW            [63:0]       0, 1            8, 9
u_part_1    NE            [127:64]     2, 3            10, 11
u_part_2    SW            [191:128]    4, 5            12, 13
u_part_3    SE            [255:192]    6, 7            14, 15
==========  ============  ===========  ==============  ==============

3.2 Slot order
--------------

The order of one slot on the input stream is listed in the following table,
where N = 12 × nprb is the number of subcarriers of the carrier.

======================  ========  ======================  ======================================
Part                    in_kind   Beats                   Order
======================  ========  ======================  ======================================
Configuration packet    0         1 + ceil(users / 4)     header, then the entry beats
Pass 1                  1         4N                      symbol l0, then l1
Pass 2                  2         28N                     symbols 0 to 13
======================  ========  ======================  ======================================

Within a symbol the subcarriers run from k = 0 to N-1, and each subcarrier
sends beat h = 0 before h = 1. ``in_sop`` marks the first beat of each part
and ``in_eop`` the last. The output stream carries the pass-2 beats in the
same order and layout, and pass 1 produces no output.

3.3 Configuration
-----------------

A configuration packet configures the slot that follows it on the stream,
whatever its carrier, so one instance can interleave four carriers. The header
carries the carrier number, the slot number n_s, the scrambling identity
N_ID, n_SCID, the DMRS symbols l0 and l1, the carrier start N_start in common
resource blocks, the carrier size nprb, the user count, the CFO filter weight,
the magnitude floor and the air-time load. Each user entry carries a UE
number, a first PRB, a PRB count and a history restart bit, and a beat holds
four entries. Entries are sorted by first PRB and do not overlap.

A valid packet writes the inactive bank of the user table and the inactive
header set, and both swap when its last beat is accepted. A packet may only
arrive between slots, so the table never changes under a pass. A header with
the reuse bit set keeps the active user table and swaps only the header set.
Every slot needs its own packet, and pass beats that arrive without one are
dropped. The bit fields, the validity rules and the outcome of every malformed
packet are given in the interface specification, sections 3 and 4.

4 Pass 1 arithmetic
===================

``rnd(x, s)`` denotes ``(x + 2^(s-1)) >>> s`` for s > 0 and x for s = 0, that
is rounding to nearest with halves rounded up. ``>>>`` is an arithmetic
shift.

4.1 Despreading
---------------

Every pass-1 RE on an even subcarrier k inside a user is despread, per lane,
by the conjugate DMRS value of section 5. A subcarrier k lies inside a user
when 12 × first_prb ≤ k < 12 × (first_prb + prb_count).

::

    z  = y × (a - jb)
    zI = a × yI + b × yQ
    zQ = a × yQ - b × yI

Since a and b are ±1 this takes only additions and subtractions. The result is
exact. Its components range from -65,536 to 65,536 and are held as 18-bit
signed values. The value 65,536 occurs only for yI = yQ = -32,768 with
a = b = -1, and a 17-bit field would wrap it.

4.2 Lag-one and inter-symbol terms
----------------------------------

The lag-one term is formed for every DMRS subcarrier k of a user except its
first, from the pair k-2 and k of the same user and symbol, so no term spans a
user boundary.

::

    p  = z[k] × conj(z[k-2])
    pI = zI[k] × zI[k-2] + zQ[k] × zQ[k-2]
    pQ = zQ[k] × zI[k-2] - zI[k] × zQ[k-2]

The PRB sum S is the sum of the six z of one PRB and takes 20 bits. It is
scaled to ``S' = rnd(S, 4)`` per component. At symbol l0 the S' of the four
streams are stored in the PRB store at address p. At l1, with S0' read back,
the inter-symbol term is formed.

::

    x  = S1' × conj(S0')
    xI = S1I × S0I + S1Q × S0Q
    xQ = S1Q × S0I - S1I × S0Q

4.3 Accumulator fields and scaling
----------------------------------

The accumulator of user u and local stream s is one 128-bit word of four
32-bit fields (lagI, lagQ, xI and xQ). Each lag term enters as
``rnd(pI, s_L)`` and ``rnd(pQ, s_L)``, and each inter-symbol term as
``rnd(xI, s_X)`` and ``rnd(xQ, s_X)``.

::

    c   = ceil(log2(prb_count))      (0 for one PRB)
    s_L = 6 + c
    s_X = c

The shifts are set when the user opens and are the same in all four
partitions. A common scale per user leaves both angles unchanged, and a
one-PRB user keeps its full resolution (s_X = 0) while a 512-PRB user cannot
overflow. Additions into the fields wrap in two's complement, but the bounds
on magnitudes in the following table keep every field inside 32 bits. P is
the user's PRB count, with P ≤ 2^c.

===================================  ===================================  =================================
Quantity                             Bound                                Reason
===================================  ===================================  =================================
zI, zQ                               ≤ 2^16                               two terms of 2^15
S, per component                     ≤ 6 × 2^16 = 393,216 < 2^19          six terms, 20 bits
S', per component                    ≤ 24,576 < 2^15                      393,224 / 16 rounded down
pI, pQ                               ≤ 2 × 2^32 = 2^33                    two products of 2^16 × 2^16
Lag terms per field                  < 12 × 2^c                           two symbols of 6P - 1 pairs
Lag field                            < 12 × 2^c × 2^(27-c) ≈ 1.61 × 10^9  below 2^31 = 2.15 × 10^9
xI, xQ                               ≤ 2 × 24,576² = 1,207,959,552        two products of S' components
Inter-symbol terms per field         = P ≤ 2^c                            one per PRB at l1
Inter-symbol field                   ≤ 1,207,959,552 + 2^(c-1)            below 2^31
===================================  ===================================  =================================

S' fits 16 bits because ``rnd(S, 4)`` divides a 20-bit sum of at most
393,216 by 16, which gives at most 24,576. Four streams of S', I and Q, then
fill exactly one 128-bit word of the PRB store. The inter-symbol products of
S' stay inside 32 bits, and after the shift by c the P terms of a user add up
to no more than one such product. For the lag field, s_L = 5 + c would allow
12 × 2^28 > 2^31, so 6 + c is the smallest shift that the bound admits.

4.4 Rounding
------------

Every shifted product is rounded to nearest before accumulation. A floor
shift errs by -0.5 LSB on average once noise spreads the products, and the
error adds up over the user's terms in both I and Q. Consider a user of
40 PRBs with zero TO at an amplitude of 64 per component. Then s_L = 12 and
each lag product is about 16,384, or 4 LSB after the shift. Over the 478 lag
terms a floor would leave lagI near 1,673 and lagQ near -239, a lag angle of
about -8° where 0 is correct. Rounding leaves a mean error of 2^-(s+1) LSB,
which is negligible.

4.5 Accumulation and write-back
-------------------------------

The open user's four stream partial sums are held in registers from zero.
When the user closes, at its last subcarrier in a symbol, the partial sums are
added to the SRAM words by read-modify-write. The accumulator SRAM is
single-port with a read latency of one cycle, and the word of (u, s) is at
address {u[5:0], s[1:0]}. The write-back takes streams 0 to 3 in order, each
as a read followed by a write of the old word plus the partial sum, with one
adder behind the macro. A read waits for a cycle with ``re_adv`` = 1, and its
write follows in the next cycle even when ``re_adv`` is 0. The word is
therefore used while the macro still drives it, and nothing relies on the
macro holding its output.

Each stream's partial sums are cleared by its write. The closing user's last
term of a stream arrives before that stream's read, and the next user's first
term no earlier than its write. A term that arrives in the cycle of the write
starts the cleared sum. A user that recurs right away, as in a one-user slot
at the l0 to l1 boundary, thus gives exact sums without a forwarding path
through the SRAM. Closes are at least 24 beats apart, and a write-back spans
at most eight advancing cycles, so a word is never read while its own write
is pending. The last write-back of a slot lands well within the 48 cycles
that the top waits before the readout (interface specification, section
10.3).

Per-user valid bits in registers, cleared at the first beat of pass 1, make a
word that was not written in the current slot read as zero. The partial sums
are cleared at that beat too, so a user whose close never came adds nothing.

The PRB store follows the same rule. The l0 word of PRB p is written at the
PRB's closing beat and read at its first DMRS beat of l1, which comes at least
one beat later. The read word is taken into a register in the cycle after the
read, whether or not ``re_adv`` is 1.

5 DMRS sequence
===============

The DMRS is that of 3GPP TS 38.211 (NR, Physical channels and modulation). The
pseudo-random sequence c(n) is the Gold sequence of section 5.2.1
(Pseudo-random sequence generation) with Nc = 1600. Its initialization and the
type 1 mapping follow section 6.4.1.1 (Demodulation reference signal for
PUSCH) without transform precoding, which uses the sequence and pattern of the
DMRS sections of 7.4.1.1 (Demodulation reference signals for PDSCH). The
second LFSR is initialized with c_init for l = l0 and for l = l1.

::

    c_init = (2^17 × (14 × n_s + l + 1) × (2 × N_ID + 1) + 2 × N_ID + n_SCID) mod 2^31

The block uses DMRS type 1 and CDM group 0, so the DMRS REs are the even
subcarriers of the carrier. The sequence is indexed from common resource block
0. The RE at subcarrier k (even) uses the index m and the bits c0 and c1.

::

    m     = 6 × N_start + k / 2
    c0    = c(2m)
    c1    = c(2m + 1)
    d × √2 = a + jb,  a = 1 - 2 × c0,  b = 1 - 2 × c1

Each DMRS symbol therefore starts 1600 + 12 × N_start steps into both LFSRs,
which is up to 50,740 steps for N_start = 4095. ``tfo_dmrs_gen`` reaches that
state by jump-ahead (the state after 2^i steps is a fixed linear map over
GF(2) of the current state) and needs at most 100 cycles per DMRS symbol,
during which ``in_ready`` can be low. The top sends (c0, c1) with every pass-1
beat of an even subcarrier (``re_dmrs``).

6 Estimation between the passes
===============================

6.1 Readout and combining
-------------------------

After pass 1 ends and the partitions have drained, the top pulses ``acc_req``
with ``acc_users`` = user_count. Each partition streams its words for
u = 0 to user_count-1 and s = 0 to 3, each as two 64-bit beats, and the four
partitions run in lockstep. ``tfo_combine`` sums the sixteen stream words of a
user into 36-bit signed LI, LQ, XI and XQ, which is exact because the sum of
16 values below 2^31 stays below 2^35. The sums are written to the correlation
SRAM at address u, in the layout of the following table.

===========  =========  ==========================================
Bits         Field      Meaning
===========  =========  ==========================================
[35:0]       LI         combined lag-one correlation, I
[71:36]      LQ         combined lag-one correlation, Q
[107:72]     XI         combined inter-symbol correlation, I
[143:108]    XQ         combined inter-symbol correlation, Q
[255:144]    0
===========  =========  ==========================================

6.2 Vectoring
-------------

``tfo_cordic_vec`` takes the angle of (LI, LQ) and of (XI, XQ). It uses the
vector mode of GFSK digital receiver based on CORDIC, section CORDIC Algorithm
Principles, on the absolute in-phase value, followed by the quadrant fix-up of
its section Phase Difference. For an input I, Q (36-bit signed) the steps
are as follows.

1. Normalization: ``m = max(abs(I), abs(Q))`` and
   ``n = max(0, bitlen(m) - 22)`` with bitlen(0) = 0, then ``I' = I >>> n``
   and ``Q' = Q >>> n``.
2. Start: ``x = abs(I')``, y = Q', z = 0. The data path is 26-bit signed
   and z is a 20-bit binary angle.
3. Iterations i = 0 to 15. If y ≥ 0 then x += y >>> i, y -= x_old >>> i and
   z += A[i], else x -= y >>> i, y += x_old >>> i and z -= A[i]. Both updates
   use the values before the iteration.
4. Fix-up: if I' < 0 the angle is ``2^19 - z`` (mod 2^20), else z. This
   covers π - z for z > 0, -π - z for z < 0 and π for z = 0.

The result theta20 is a 20-bit binary angle, and
``theta16 = ((theta20 + 8) >> 4) mod 2^16``. I = Q = 0 gives theta20 = 0 by a
forced case, because the iterations alone would give about 100°. After the
normalization I' and Q' are below 2^22 in magnitude, so the vector is at most
√2 × 2^22 long. The iterations lengthen it by the gain of 1.6468, so x and y
stay below 2.33 × 2^22 < 2^24 and the 26-bit path keeps one spare bit.

The constants ``A[i] = round(atan(2^-i) × 2^20 / 2π)`` are listed in the
following table. Their sum is 290,924, or 99.88°, which covers the ±90° that
the start point (abs(I'), Q') can take.

=====  ========  =====  ========  =====  ========  =====  ========
i      A[i]      i      A[i]      i      A[i]      i      A[i]
=====  ========  =====  ========  =====  ========  =====  ========
0      131,072   4      10,417    8      652       12     41
1      77,376    5      5,213     9      326       13     20
2      40,884    6      2,607     10     163       14     10
3      20,753    7      1,304     11     81        15     5
=====  ========  =====  ========  =====  ========  =====  ========

6.3 CFO filter per UE
---------------------

``tfo_freq_filter`` processes the users in user order 0 to user_count-1. For
each user it has the lag angle thetaL20, the inter-symbol angle thetaX16 and
D = l1 - l0 (1 to 13). The UE is silent when
``max(abs(XI), abs(XQ)) < mag_floor``, compared as unsigned magnitudes. A
register bit ``hist_valid`` per UE (256 bits, cleared by a core reset) says
whether the UE's history holds a filtered step. The history SRAM word at
address ue holds F in bits [23:0], the filtered CFO step per symbol as a
signed 24-bit binary angle, and 0 elsewhere. The 25-bit unsigned constants
``M[D] = round(2^24 / D)`` are listed in the following table.

=====  ==========  =====  ==========  =====  ==========
D      M[D]        D      M[D]        D      M[D]
=====  ==========  =====  ==========  =====  ==========
1      16,777,216  6      2,796,203   11     1,525,201
2      8,388,608   7      2,396,745   12     1,398,101
3      5,592,405   8      2,097,152   13     1,290,555
4      4,194,304   9      1,864,135
5      3,355,443   10     1,677,722
=====  ==========  =====  ==========  =====  ==========

The rules are applied in the order of the following table. w is the header's
weight, and the loop gain of the filter is 2^-w.

=====  ====================================  ===============================================================================
Step   Condition                             Action
=====  ====================================  ===============================================================================
1      restart = 1 and reuse = 0             hist_valid[ue] = 0
2      silent                                history unchanged, loaded = 0
3      not silent, hist_valid[ue] = 0        F = rnd(thetaX16 × M[D], 16) (thetaX16 as signed 16-bit), write F,
                                             hist_valid[ue] = 1, loaded = 1
4      not silent, hist_valid[ue] = 1        e = wrap24(thetaX16 × 256 - D × F),
                                             F = wrap24(F + rnd(e × M[D], 24 + w)), write F, loaded = 0
=====  ====================================  ===============================================================================

The innovation e is formed in the inter-symbol angle domain, as the wrapped
difference between the measured angle and D times the filtered step, and is
divided by D and weighted only after that. M[D] carries a scale of 2^24, so
the rounding shift of 24 + w moves F by 2^-w of e / D. At 30 kHz spacing the
inter-symbol angle is unambiguous for a CFO of magnitude below 14,000 / D Hz.
With l0 = 2 and l1 = 11 a UE at +1,500 Hz measures about 173°, and noise wraps
some measurements to near -180°. A filter of the divided step would average
them to about +480 Hz, while the wrapped innovation keeps the filter near
+1,500 Hz. A load (step 3) gives F = thetaX16 × 256 / D, which fits 24 bits
for every D.

A restart clears ``hist_valid`` before the measurement is used. A silent UE
then leaves it clear, so its CFO correction is zero, and the next measurement
above the floor loads. A reuse header ignores the restart bits, because its
entries were already applied in an earlier slot. Two users with the same UE in
one slot are processed in user order, and the second sees the update of the
first.

The phase parameters for pass 2 are written over the correlation SRAM word u,
with T20 in bits [19:0], C20 in bits [39:20] and 0 elsewhere.

::

    T20 = silent ? 0 : thetaL20 >>> 1                  (thetaL20 as signed 20-bit)
    C20 = hist_valid[ue] ? rnd(F, 4) mod 2^20 : 0      (after the update)

T20 is the TO slope as an angle per subcarrier, half the lag angle because the
DMRS subcarriers are two apart. C20 is the CFO step per symbol as a 20-bit
binary angle.

7 Pass 2
========

7.1 Per-RE phase
----------------

A pass-2 beat of symbol l and subcarrier k inside user u, with
k0 = 12 × first_prb and j = k - k0, gets the phase phi16.

::

    P20   = (-C20 × (l - l0) - T20 × j) mod 2^20
    phi16 = ((P20 + 8) >> 4) mod 2^16

Both beats of a subcarrier and all sixteen streams share the phase. Outside
every user, and for beats past the 28N-th, phi16 is 0. The phase reaches the
partitions on ``re_phase`` with the beat.

7.2 Rotation
------------

``tfo_part_rotator`` rotates the RE y = (yI, yQ) of each lane by phi16, giving
about y × exp(j2π × phi16 / 2^16). One instance serves both lanes. It uses the
rotation mode of GFSK digital receiver based on CORDIC, section CORDIC
Algorithm Principles, with the quadrant pre-rotation of its section
Pre-compensation Module, which extends the converging range of about ±99.9° to
the full circle. The steps are as follows.

1. Pre-rotation: if phi16[15] differs from phi16[14] (second and third
   quadrants), x = -yI, y = -yQ and phi = phi16 + 2^15 (mod 2^16), else
   x = yI, y = yQ and phi = phi16. The residual z is phi as a signed 16-bit
   value times 16, a 20-bit binary angle of magnitude at most 2^18.
2. Guard bits: x and y are multiplied by 4 into a 20-bit signed path.
3. Micro-rotations i = 0 to 15. If z ≥ 0 then
   x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i], else
   x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i].
4. Gain and rounding: ``oI = sat16(rnd(x × 19898, 17))`` and
   ``oQ = sat16(rnd(y × 19898, 17))``, where 19898 = round(2^15 / 1.6467602581)
   corrects the gain of 16 iterations and sat16 clamps to [-32,768, 32,767].

The rotation directions depend only on phi, so both lanes share one angle
chain, which computes them from the phase one stage ahead of the data. The RE
path of each lane holds only the add and subtract chain.

The steps are spread over ten register stages behind the partition input
register, as listed in the following table.

=====  ====================================================================
Stage  Work
=====  ====================================================================
1      pre-rotation, guard bits and micro-rotation 0
2-8    micro-rotations 1 to 14, two per stage
9      micro-rotation 15 and the partial gain terms, 5, 9 and 3 times x and y
10     sum of the gain terms, rounding, saturation and output register
=====  ====================================================================

The gain product is split over the last two stages to keep each under one
cycle, using 19898 = 5 × 2^12 - 9 × 2^6 - 3 × 2. The output stage forms
5x × 2^12 - 9x × 2^6 - 3x × 2 + 2^16, shifts it by 17 and saturates, which
is exactly ``sat16(rnd(x × 19898, 17))``. Stage 1 takes micro-rotation 0 to
free stage 9 for the gain terms.

The input is at most √2 × 2^17 after step 2 and grows by the gain of 1.6468 to
about 305,400, below 2^19, so 20 bits suffice. The output RE replaces the
input RE in the same slot of the beat.

The output saturates because a rotated full-scale RE can exceed 16 bits. The
RE (30,000, 30,000) rotated by -45° becomes (42,426, 0), and oI is clamped to
32,767.

8 Latency
=========

A corrected RE must leave the east port at most 18 cycles after it is
accepted at the west port. The register stages of the pass-2 path are listed
in the following table.

=====  ======================================================  =========  =======
Stage  Register                                                Unit       Cycles
=====  ======================================================  =========  =======
1      west input register                                     top        1
2      decode and tag                                          top        1
3      fan-out register                                        top        1
4      channel repeater register                               top        1
5      partition input register                                partition  1
6      quadrant pre-rotation and micro-rotation 0              partition  1
7-13   micro-rotations 1 to 14, two per stage                  partition  7
14     micro-rotation 15 and the partial gain terms            partition  1
15     gain sum, rounding, saturation and output register      partition  1
16     east collect register                                   top        1
17     east output register                                    top        1
Total  one spare against the limit of 18                                  17
=====  ======================================================  =========  =======

A beat transferred at the west port on core_clk edge t transfers at the east
port on edge t + 17 when ``out_ready`` is high. The testbench reports the
largest such difference as ``FIGURE latency_cycles``, and the workload run
measured 17. The partition's part is exactly 11 advancing cycles. Every
partition sees the same number of stages, including the two next to the west
column. Every partition crossing is driven from a register in the top, and
every partition input but ``re_adv`` and ``rst_n`` lands in the partition
input register (interface specification, section 10.1).

A stall from ``out_ready`` freezes the pass-2 pipeline through a registered
enable (``re_adv``), and a small east skid buffer holds what was in flight.
Latency is counted only with ``out_ready`` high.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are listed in the following table.

===========  ========================  ==========  =================================
Clock        Period                    Shift mode  Domain
===========  ========================  ==========  =================================
core_clk     1.000 ns                  10 ns       everything but the strobe capture
tim_clk      8.138 ns (122.88 MHz)     10 ns       strobe capture
===========  ========================  ==========  =================================

The two clocks are asynchronous in func mode. Only single bits cross between
them, each through a ``tfo_sync_bit`` of two flip-flops: the request and
acknowledge of each strobe's handshake and the tim reset-state bit. The
air-time counters are on the core side, so no multi-bit value crosses. The
constraints bound each crossing to one core_clk period, and no other path
between the domains is timed.

In shift mode the tester drives ``core_clk`` and ``tim_clk`` from one 100 MHz
source, and the shift constraints give both clocks the same 10 ns waveform at
their pins. The two clocks are then timed as one synchronous pair. Paths from
core_clk to tim_clk are timed for setup and hold, among them ``scan_en`` and
the acknowledge of each strobe handshake. Paths from tim_clk to core_clk keep
the functional bound of one core_clk period and are not timed for hold,
because the tim_clk tree is far shorter than the core_clk tree. They end only
on the core_clk synchronizers, which are on no chain, and what these take
during shift is never observed. The constraints model no offset between the
two clock pins beyond the clock uncertainty (30 ps setup, 8 ps hold), so the
tester must drive both pins in phase from the same source.

9.2 Resets
----------

Each domain has its own asynchronous, active-low reset pin, ``rst_core_n`` and
``rst_tim_n``. ``tfo_reset_sync`` asserts its output as soon as the pin falls
and releases it through two flip-flops of the domain's clock. Functional
registers apply the synchronized reset synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. The partitions receive the synchronized
core reset stretched to at least 16 core_clk cycles on ``rst_n``, and every
partition clock gate is enabled while it is active. The stretch is longer than
the register stages between the synchronizer and a partition's registers, so
every partition register sees the reset with its clock running. The partition
applies ``rst_n`` in the cycle it arrives, without a register on arrival, as
it does ``re_adv``. SRAM contents
are not cleared by a reset, and valid bits in registers say which words hold
data of the current slot or UE.

The effect of a reset of each domain alone is listed in the following table.

===========  =================================================================
Reset        Effect
===========  =================================================================
core alone   All core state returns to reset. The sequencer is in EXPECT_CFG
             with no valid header, the user table is empty, ``hist_valid`` is
             0 for every UE, the air-time counters and ``stamp_valid`` are 0,
             no air_load is pending, the pipelines are empty and
             ``out_valid`` and ``rpt_valid`` are 0. The tim domain continues.
             Strobes that arrive during the reset are lost, and none is
             invented.
tim alone    The strobe capture returns to reset. The core side learns of it
             through the synchronized reset-state bit and clears
             ``stamp_valid``. Core traffic, tables, history and a pending
             air_load are untouched.
===========  =================================================================

The outcome at the ports, including the first cycle after each reset, is given
in the interface specification, section 8.

9.3 Clock gates and idle power
------------------------------

Each partition's ``core_clk`` is gated at its root by a ``tfo_clock_gate``,
which wraps ``ICGx1_ASAP7_75t_R`` (pins ENA, SE, CLK and GCLK). Its test
enable SE is ``scan_en``. Its enable is set while the partition's reset is
active, while a beat is in flight in the partition and while a readout is
active. The top's own registers use inferred clock gates. The gates stop the
partitions' clocks when they have no work, so that the standard-cell idle
power can stay within 15% of the full-load power. Because the gates sit at
four roots, the top's leaves are balanced to the partitions' registers to keep
the core_clk skew within 100 ps across the hierarchy (section 9.5).

9.4 Modes and scan
------------------

The modes are listed in the following table.

=======  ==============================  =========  =======================
Mode     Clocks                          scan_en    Clock gates
=======  ==============================  =========  =======================
func     core_clk 1.0 GHz, tim_clk       0          follow their enables
shift    both at 100 MHz                 1          open through SE
=======  ==============================  =========  =======================

Functional mode after shift starts with a reset of both domains.

Flip-flops are swapped to scan flip-flops and stitched by location by script
after the floorplan and a first global placement. The partition stitches its
3,320 flip-flops into four chains of 830. The top holds 6,330 core_clk scan
flip-flops, the 9 tim_clk flip-flops of chain 19 and 14 synchronizer
flip-flops, which are left off every chain. Its
core_clk flip-flops are spread over all nineteen core_clk chains, so that
the 19,610 core_clk flip-flops give chains of 1,032 or 1,033 and a pattern
shifts in 1,033 cycles. Each partition chain gains a segment of 202 top
flip-flops between the partition's ``scan_out`` pin and its ``scan_out``
port, and chains 16 to 18 hold the rest. Until the chains are stitched, the
RTL ties ``scan_out`` low.

The segments are filled by location. The segments behind the west
partitions take the channel flip-flops, whose ports lie beside the centre
channel, and those behind the east partitions take the east column's, each
group cut into bands by height in the order of the partition pins. What a
segment still lacks is taken from the west column, nearest its port, over
longer links that cross the partitions on M6 or M7 (the partition's
abstract blocks M1 to M5). Chains 16 to 18 take the rest of the west column.
Once the clock tree is built, each chain and segment is reordered so that
the flip-flops of one clock leaf follow each other, from its input port or
partition pin, with its ports, members and length kept; only the links
between leaves then see the tree's skew. The narrowed revision keeps the
base's chains flop by flop.

No top flip-flop stands ahead of a partition. Each partition ``scan_in`` pin
is driven from its ``scan_in`` port, as in the RTL, so the top's
equivalence proof, which compares the partitions' inputs with ``scan_en``
held at 0, sees them unchanged. A segment changes only what drives a
``scan_out`` port, and the proof leaves the ``scan_out`` ports out, because
the stitch inserts them. A top flip-flop on a partition input would instead
put its functional state there and fail the proof. The chain tracer fails on
a top flip-flop ahead of a partition.

The scan chains are listed in the following table. The chain tracer holds
each revision's routed netlists to it, and to the flip-flop counts of
tests/cases/scan_chains.txt. Every scan flip-flop passes on its QN output,
so a chain with an odd number of flip-flops returns its pattern inverted.

===============  =======================  ==========  ==========================  =========
Chains           Ports                    Clock       Flip-flops                  Inverting
===============  =======================  ==========  ==========================  =========
0 to 15          4p to 4p+3, partition p  core_clk    1,032: 830 of the           no
                                                      partition, then 202 of
                                                      the top
16               top                      core_clk    1,032                       no
17, 18           top                      core_clk    1,033                       yes
19               top                      tim_clk     9                           yes
===============  =======================  ==========  ==========================  =========

Each chain holds only flip-flops whose clock pin traces back to its own clock
port, through buffers, inverters and clock gates, so no chain link crosses
between core_clk and tim_clk and no chain has a lockup latch. Chain 19 shifts
on tim_clk beside the core_clk chains, and its ports are timed against
tim_clk. ``scan_en`` is timed against core_clk, so its path to the chain 19
flip-flops crosses into tim_clk and can be timed only because both clocks come
from one source in shift mode (section 9.1). The scan shift simulation toggles
both clock ports together at 10 ns and shifts every chain at once.

9.5 Clock structure
-------------------

core_clk enters on the north edge at x = 61.26 µm and reaches the four
partition clock gates through a trunk that a script builds before the tree
builder runs. The trunk runs south through the west column to the channel
between the partition rows, east to a centre tap midway between the two gate
columns, and from there as an H to the gates. The gates of the west
partitions stand at the east side of the west column, those of the east
partitions in the channel between the partition columns, each at the height
of its partition's clock pin. The trunk's nets are routed on M7 (north to
south) and M6 (east to west) at double width and spacing, and the two nets
from the H to the gates are routed to one length, so that the four branches
from the centre tap match in length, layer and cells. The trunk's cells are
listed in the following table.

=====================  ==================  ====================================================
Cell                   Master              Place
=====================  ==================  ====================================================
clock_trunk_port       BUFx16f, SLVT       beside the port
clock_trunk_run        BUFx24, SLVT        west column, halfway to the row channel
clock_trunk_foot       BUFx24, SLVT        west column, at the row channel
clock_trunk_centre     BUFx24, SLVT        row channel, midway between the gate columns
clock_trunk_west/east  BUFx24, SLVT        row channel, at each gate column, each driving two gates
clock_trunk_tap        BUFx24, SLVT        beside the centre buffer, fed like it
clock_east             BUFx24, SLVT        row channel, halfway to the east column
partition gates        ICGx4, SLVT         beside each partition's clock pin
=====================  ==================  ====================================================

The top's registers hang from three leaf roots: the west column's from the
foot of the west run, the channels' from the tap beside the centre, and the
east column's from the end of a branch along the row channel (the east
column's middle). The tree builder builds the trees below the leaf roots,
gated branches included, and keeps the trunk, whose cells and nets are held.
The clock gates that synthesis put in front of register groups are made SLVT,
as the tree's buffers are. After the tree, a chain of small buffers is added
ahead of each leaf root until the leaf's mean register arrival, late at SS and
early at FF taken together, meets the partitions' mean register arrival. That
mean is the arrival at the partition pins plus the mean arrival behind the
pin that the partition's own routed run states beside its timing models, not
the models' clock tree paths, which run past the mean. The placement's wire
estimate puts the leaves later against the partitions than the routed
layout does, by about 20 ps at SS and 10 ps at FF, so the leaves are aimed
12 ps past the mean, and the west column, which holds the input port
registers, 10 ps less. The SRAM clock pins stay off the tree, and each is hung on a buffer of its own one
level ahead of its nearest register leaf, because every SRAM input needs about
50 ps of hold.

Each partition's tree is built from its clock pin with LVT buffers up to
BUFx16f, a BUFx16f at the root, and the nets between tree buffers on M4 and
M5 at double width and spacing. SLVT buffers up to BUFx24 gave about 20 ps
less insertion, but their leaves drew more current than the partition's
share of the static IR limit allows. The measured figures of both levels and
revisions are given in the run records of release 1.1.

10 Memories
===========

The memories are listed in the following table, by wrapper instance below
``tfo_top``. There are fifteen macros, all ASAP7 fakeram views, single-port,
with their signal pins on M4 along their west edge.

===================================  ===================  =====  ===============  ==============================================
Wrapper instance                     Macro                Count  Size (µm)        Contents
===================================  ===================  =====  ===============  ==============================================
u_part_N.u_prb_ram_0, u_prb_ram_1    fakeram_256x128      8      16.72 × 84.0     l0 PRB sums S', PRBs 0 to 255, 256 to 511
u_part_N.u_acc_ram                   fakeram_256x128      4      16.72 × 84.0     accumulators, address {user, stream}
u_user_table                         fakeram7_128x64      1      16.72 × 21.6     two banks of 64 user entries
u_estimate.u_corr_ram                fakeram7_64x256      1      33.25 × 46.8     correlations, then phase parameters
u_estimate.u_history_ram             fakeram_256x64       1      16.72 × 42.0     filtered CFO step F per UE
===================================  ===================  =====  ===============  ==============================================

Each macro sits inside its wrapper as ``u_macro`` (for example
``tfo_top.u_user_table.u_macro`` and
``tfo_top.u_estimate.u_corr_ram.u_macro``). Read data is valid the cycle after
the access, with a clock-to-output delay of 218 ps. The views are
typical-only, so every timing figure through a macro is an estimate, and the
constraints derate the macros by 10% both ways. Every read lands in a register
before further logic, except at the accumulator's single adder. The
accumulator, the PRB store and the history port take the word in the cycle
after the read and never rely on the macro holding its output. A write
replaces the word, as the behavioural models in ``models/`` do. Every macro
counts 4 mW in the power and IR analyses. Within its level, every macro is
placed in orientation R0 or MY.

11 Floorplan
============

The figures of sections 11.1 to 11.4 are the planned ones. The outline frozen
at RTL freeze, with the measured figures of the first full pass (scan, clock
tree, repair and routing), is given in section 11.6. The floorplan script
derives the floorplan of both levels from the synthesized netlists by the
rules of section 11.7. The narrowed revision of section 11.5 is cut from the
frozen outline.

11.1 Arrangement
----------------

The die is a rectangle about 1.6 wide by 1 high. Data flows from west to
east, and the report leaves to the north. The top's own logic and its three
SRAMs form a column along the west edge. The four partitions sit east of it in
two rows of two, NW and NE in the north row and SW and SE in the south row. All
have their input pins on their west edges and their output pins on their east
edges, so the south row is mirrored about the x axis (MX). Channels between
partitions are 12 µm wide and hold the repeater registers and buffers of the
top's buses. The repeater registers of NW and SW sit along the east side of
the west column, so every partition sees the same number of stages. A narrow
column of top cells along the east edge holds the output
collect and skid registers. The three top SRAMs stand at the north end of the
west column, beside the estimation and report logic, with their pins facing
the column's logic.

Each partition's three macros form a group at the north-east corner of its
core. The accumulator macro and ``u_prb_ram_0`` stand back to back, the first
facing west into the main logic and the second facing east into an 18 µm
logic channel. ``u_prb_ram_1`` stands at the east edge and faces the same
channel. A partial keep-out limits placement in that channel to 50% density,
to leave room for the pin access and hold buffers of both macros. A band of
rows south of the group runs the full width of the partition and carries the
west-to-east rotator path and the east pins.

Utilization is the placed standard-cell area (taps, scan, clock tree and
repair buffers included, fill and decap excluded) over the core area less the
macros and their halos.

11.2 Partition size
-------------------

The partition is sized for 54% utilization after routing. Scan adds about
12% of area, and the clock tree and repair another 8 to 24%, so the first
placement before scan is sized near 42%. The derivation from the planned
cell count, with 16% for the clock tree and repair, is given in the
following table.

=============================================  =================================
Quantity                                       Value
=============================================  =================================
Cells, planned                                 26,000
Cell area at 0.14 µm² each                     3,640 µm²
With scan, +12%                                4,077 µm²
With clock tree and repair, +16%               4,729 µm²
Free area at 54% routed                        8,758 µm²
First placement, 3,640 / 8,758                 42%
Macro group, 71.2 × 86.0 µm less channel rows  4,950 µm²
Core area                                      13,710 µm² and taps
Partition, with 1.08 µm margins                about 136 × 106 µm
=============================================  =================================

The macro group is three macros 16.72 µm wide, a 1.08 µm gap between the pair,
the 18 µm channel and a 2 µm halo, 71.2 µm wide and 86 µm high. The rows of
the channel between the halos (14 × 84 µm) count as free area. The partition's
height is chosen so that the die comes out 1.6 wide by 1 high. The routed
utilization must land within 3 points of 54%.

The first synthesis (section 2.2) gives 27,741 cells in 3,302 µm² of standard
cells, about 0.119 µm² per cell. The count is 7% above the planned one, but
the area is 9% below the 3,640 µm² used here, so the partition size stood
until the first full pass measured it. That pass measured 9.2% of growth
from the scan netlist to the routed partition, and the floorplan now sizes
the partition with that figure (section 11.6).

11.3 Die size
-------------

The die is derived in the following table.

==========================================  =============
Part                                        Size (µm)
==========================================  =============
Margins, 2 × 2.16                           4.3
West column, top logic and SRAMs            about 40
NW and SW partitions                        136
Channel                                     12
NE and SE partitions                        136
East column, collect and skid registers     about 4.5
Narrowed width                              about 333
East reserve, 8% of the die width           about 29
Width                                       about 362
Height, 2 × 105.5 + 12 + 4.3                about 227
==========================================  =============

The west column holds the top's own cells at 50% routed utilization, which
leaves room for the long buses that start there. The planned 16,000 cells at
0.14 µm², with scan and with the clock tree and repair, take about 2,910 µm²,
or 5,820 µm² at 50%. The three SRAMs with their halos take about 2,870 µm².
Over the core height of 224 µm this gives a column of about 39 µm, planned as
40 µm, which also holds the widest SRAM (33.25 µm) with its halo. The
partition height of 105.5 µm is the 106 µm of section 11.2 before rounding.

The first synthesis puts the top's own logic about 38% above its planned
count. Part of it lies outside the west column (the east skid and the channel
repeaters). Whether the column of 40 µm still holds the rest is decided at the
first full pass.

The frozen outline of section 11.6 replaces the planned width and height of
this table, and the narrowed die of section 11.5 is derived from it.

11.4 Channels and routing layers
--------------------------------

Partitions route on M1 to M5. The partition abstract blocks M1 to M5, so the
top crosses the partitions on M6 (east-west) and M7 (north-south), and no bus
runs along a channel. On a routed top, the floorplan check holds every routed
piece of a top net on M1 to M5 out of each partition's box, but for the
depth of the partition's signal pins and 0.1 µm. The routing demand on the crossing layers is listed in
the following table. The M6 pitch is 0.064 µm, so a partition row of 106 µm
offers 1,656 tracks before the supply straps, of which the budget keeps at
least three quarters for signals.

==========================  ==========================================  =====  ==========  ======
Crossing                    Nets                                        Layer  Tracks      Share
==========================  ==========================================  =====  ==========  ======
Over NW, and over SW        west-edge pins of NE, and of SE, 197 each   M6     1,242       16%
Over NE, and over SE        east-edge pins of NW, and of SW, 71 each    M6     1,242       6%
==========================  ==========================================  =====  ==========  ======

The channel between the partition columns holds the repeater registers of NE
and SE (about 250 flip-flops) and their clock gates, which take under 10% of
its 12 × 224 µm. The channel between the rows holds only buffers. A channel of
12 µm is therefore enough, and none needs to grow.

11.5 Narrowed revision
----------------------

After base sign-off the block cedes a strip of 8% of its width along the east
edge to the channel estimator. The narrowed die is 355.212 × 241.92 µm. Its
east edge lies 30.888 µm (8% of 386.10 µm) west of the base edge, and its
west, north and south edges stay where they are.

What the narrowed revision keeps from the base revision and what it builds
again are listed in the following table.

========================================  =================================================
Item                                      Narrowed revision
========================================  =================================================
RTL                                       unchanged
Synthesized netlist of the top            unchanged
Routed partition, abstract, timing views  unchanged, the base's own databases and files
North, south and west pins                same absolute coordinates
East pins                                 same order and spacing, on the new east edge
Partitions                                may move
Top placement, clock tree and routing     made again, under the limits of the base
Bumps                                     base coordinates, a pad kept only if wholly
                                          inside the narrowed die
========================================  =================================================

The base floorplan keeps a strip at least as wide as the ceded one free of
rows, between the channel east of the partitions and the east column
(section 11.7). No partition, macro or cell of the base stands in it, so only
the east column of top cells and the east pins have to move, west by
30.888 µm onto the new edge. Every north and south pin lies west of the
narrowed edge and keeps its coordinates. Each east pin keeps its y
coordinate, which keeps the order and the spacing. The bump lattice is centred on the base die and is not made
again for the narrowed die, because a new lattice would move every bump. A
pad that crosses the new edge is dropped instead.

11.6 Outline at RTL freeze
--------------------------

The RTL is frozen at commit f439bb5, the RTL of the first full pass. From
here on an RTL change needs a reason from a report, a review or a failing
test. The outline follows from that pass (runs part_full_01 and the top's
first full run) and is fixed in the floorplan script. It is listed in the
following table, with the partition as resized in runs part_full_04 and
part_full_05.

================================  ===============================
Figure                            Value
================================  ===============================
Die, base revision                386.10 × 241.92 µm (1.60 to 1)
Core, base revision               381.78 × 237.60 µm
Die, narrowed revision            355.212 × 241.92 µm
East reserve                      30.888 µm, 8% of the width
Partition die                     126.14 × 112.86 µm
West column                       53.8 µm
Channels between partitions       11.99 µm (columns), 11.65 µm (rows)
Partition utilization, routed     52.3%
================================  ===============================

The partition of the first pass (130.90 × 112.86 µm) routed at 49.8%,
under its target of 54% within 3 points, because the clock tree and repair
grew its cells by 9.2% where section 11.2 allowed 16%. The partition is now
sized for the measured growth at the same height and routes at 52.3%. The
die stays as frozen, so the partitions stand against the east reserve with
a channel and the east column beside them, and the west column takes the
9.5 µm that the narrower partitions leave.

11.7 Floorplan rules
--------------------

The floorplan script holds the die of the top at the frozen outline and
derives the rest from the synthesized netlists of both levels. The figures
below are those of the netlists of the released RTL, with 29,226 partition
cells and 21,201 top cells.

Two rows of partitions and the channel between them fill the top's core
height. Half of the top's core height (237.60 µm) after the 12 µm channel is
112.80 µm. Less the partition's margins of 1.08 µm on each side, and rounded
up to an even number of 0.27 µm rows, this gives a core height of 110.70 µm.
The core width then follows from the free area that the cells need and from
the macro group, as derived in the following table.

======================================================  ===================
Quantity                                                Value
======================================================  ===================
Standard-cell area A_p                                  3,878 µm²
Scan area S_p, 3,320 flip-flops                         242 µm²
Growth from the scan netlist to routing                 9.2%
Free area at 54% routed, (A_p + S_p) × 1.092 / 0.54     8,332 µm²
Free area with the taps                                 8,486 µm²
Macro group with halo, 88.16 × 86.0 µm                  7,582 µm²
Channel rows in the group, 2 × 14 × 84 µm               2,352 µm² (free)
Core, 13,716 µm² at 110.70 µm high                      123.98 × 110.70 µm
Partition die, with 1.08 µm margins                     126.14 × 112.86 µm
======================================================  ===================

S_p is the area that swapping every flip-flop for its scan twin adds, with
the synchronizer flip-flops left out. The growth is the one measured in the
first full pass, which replaces the 16% of section 11.2. The taps are counted
at the routed target, one per 25 µm of each row plus two. The core width is
rounded up to four sites (0.216 µm).

The macro group as built replaces the plan of section 11.1. The three
256x128 macros stand in a row along the north edge of the core, all in R0
with their pins on their west edges. The west macro (``u_acc_ram``) faces the
main logic, and each of the other two faces an 18 µm channel between it and
its west neighbour. With the 2 µm halo the group is 3 × 16.72 + 2 × 18 + 2 =
88.16 µm wide and 84 + 2 = 86 µm high. A soft keep-out covers each channel,
so the global placement leaves it empty and legalization and repair can use
it for the macros' pin access and hold buffers. A macro is moved west by
sites until neither its edges nor its halo's lie within 0.16 µm of the centre
of an M5 supply strap. An M4 supply pin that ends under a strap gets no via
to it, and rails cut by a halo under a strap lose their via stacks.

The top's core is the die less 2.16 µm margins. The partitions are placed from
the narrowed edge, so that the narrowed die still holds a channel and the east
column east of them. The east edge of NE and SE is therefore at most 355.212 -
2.16 - 8.64 - 12 - 0.2 = 332.21 µm, where 0.2 µm is placement slack. NW and SW
stand one channel further west, and the west column takes the width that is
left. The south row sits on the core's south edge and the north row about 0.2
µm below its north edge, so the channel between the rows is what remains
(11.65 µm). The widths of the top's columns are derived in the following
table.

================================================  ======================
Quantity                                          Value
================================================  ======================
Top standard-cell area                            3,247 µm²
Scan area, 6,339 flip-flops                       462 µm²
Own cells with 16% growth at 50% routed           8,605 µm²
East column cells (``tfo_out_merge``)             303 µm²
East column, 16% growth at 40%, at least 8.64 µm  8.64 µm
West column, least                                44.28 µm
West column, as placed                            53.78 µm
Strip without rows                                344.25 to 375.30 µm
East column                                       375.30 to 383.94 µm
================================================  ======================

The channels hold most of the top's own cells, so the least west column is set
by its widest SRAM (33.25 µm) with its 1 µm halo and 10 µm of logic beside it.
The east column is fenced and filled only to 40%, because its 256-bit bus
needs room to turn. The strip without rows runs from 12 µm east of the
partitions to the east column. At 31.05 µm it is wider than the ceded 30.888
µm. Its rows are removed rather than blocked, since a blockage over rows
leaves their taps illegal.

12 Power grid and IR drop
=========================

Each partition carries M1 and M2 rails under its rows and M5 straps, which are
its supply pins. The M5 straps also run over the macros and pick up their M4
supply pins. The partition uses nothing above M5, so M6 and M7 stay free for
the top.

The top carries M6 and M7 straps, which pick up the partitions' M5 straps, and
an M8 and M9 mesh that carries only supply. The mesh is fed from bump pads,
each rail's bumps on a 50 µm pitch with 16 µm pads. The IR analysis takes each
pad as a source point on every M9 strap of its rail under the pad, because M9
is thin and one point per bump overstates the drop.

The drops of the two levels add, so the static IR-drop limit of 3% per rail
is shared out between them, as listed in the following table. A block's drop
measured from its own pins is a few tenths of a percent, while the bump-fed
top carries most of the current.

==========  =========  ===========================================
Level       Limit      Fed from
==========  =========  ===========================================
Partition   0.5%       its M5 supply pins
Top         2.5%       the bump pads on M9
Total       3.0%
==========  =========  ===========================================

The top's IR analysis applies each partition's workload power, taken from the
partition's own power run, as current drawn at that partition's M5 supply
pins. A top IR run without that load does not measure the top's drop and
fails. Every SRAM macro counts 4 mW.

13 Pins
=======

The top's pins are listed by edge in the following table. West and east pins
are on M4, north and south pins on M5, each on its layer's tracks.

======  ======================================================  =====  ======================================================
Edge    Ports                                                   Pins   Placement
======  ======================================================  =====  ======================================================
West    in_valid, in_ready, in_data, in_kind, in_sop, in_eop    262    south of the top SRAMs, port order from north
East    out_valid, out_ready, out_data, out_sop, out_eop        260    over the core height, port order from north
North   rpt_valid, rpt_ready, rpt_data, rpt_last                67     over the west column and NW, from the west
North   core_clk, tim_clk, rst_core_n, rst_tim_n                4      after the report pins, in port order
North   strb_slot, strb_symbol                                  2      after the clocks and resets
South   scan_in, scan_out of partition chains                   32     below the partition that each chain serves
South   scan_en, scan_in, scan_out of top chains                9      below the west column
======  ======================================================  =====  ======================================================

The partition's pins are listed in the following table. They are on M4, in
the order of the partition's ports, with ``core_clk`` in the middle of the
west edge.

======  ==========================================================  =====  ===================================
Edge    Ports                                                       Pins   Placement
======  ==========================================================  =====  ===================================
West    re_*, acc_*, core_clk, rst_n, scan_en, scan_in              197    over the whole edge
East    cor_valid, cor_data, cor_sop, cor_eop, scan_out             71     in the band south of the macros
======  ==========================================================  =====  ===================================

14 Targets
==========

The targets are listed in the following table, with the check that measures
each one.

==================================  ============================================================  =============================================
Target                              Limit                                                         Checked by
==================================  ============================================================  =============================================
core_clk                            1.0 GHz at SS, 0.63 V, 100 °C, with 5% OCV                    sign-off timing
Setup and hold uncertainty          30 ps setup, 8 ps hold                                        sign-off timing
Hold corners                        SS and FF                                                     sign-off timing
tim_clk                             122.88 MHz, asynchronous to core_clk                          sign-off timing and crossings
Modes                               func, and shift at 100 MHz                                    sign-off timing, scan shift simulation
West RE stream                      500 ps outside the block                                      sign-off port budgets
East output                         400 ps outside (abutting neighbour)                           sign-off port budgets
North report                        550 ps outside                                                sign-off port budgets
Strobes                             3.7 ns outside, on tim_clk                                    sign-off port budgets
Scan ports in shift                 2.5 ns outside                                                sign-off port budgets
SLVT cells                          at most 32% of the cells at each level                        project script
core_clk skew                       at most 100 ps across the hierarchy                           project flat timing script
Idle power                          standard-cell idle power at most 15% of full load             project script on the workload run
Partition                           54% utilization routed, within 3 points, M1 to M5             project floorplan script
Top                                 M1 to M7, channels at most 12 µm, M8 and M9 for supply        project floorplan script
Static IR drop                      3% per rail, 0.5% partition and 2.5% top                      sign-off IR at both levels
Latency                             at most 18 cycles, port to port                               testbench, ``FIGURE latency_cycles``
Throughput                          at least 8 REs per cycle, sustained                           testbench, ``FIGURE sustained_re_per_cycle``
Accumulator update                  one cycle, exact when a user and stream recur                 testbench runs ``one_user``, ``workload``
Outline                             about 1.6 × 1, fixed at RTL freeze                            project floorplan script
Macro power                         4 mW per macro in the IR analysis                             sign-off IR
==================================  ============================================================  =============================================

The project's own scripts also run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy and the pin comparison between
the revisions.

15 Exit criteria
================

The work is complete when the following hold.

1. The base revision and the narrowed revision both pass sign-off at every
   level, and the project's own checks pass for both.
2. A pin comparison between the revisions shows the north, south and west pins
   at the same coordinates and the east pins in the same order and spacing.
3. The sustained workload measures 8 REs per cycle, and its idle stretch
   gives the idle-power ratio. The ratio is marked as an estimate where it
   rests on SRAM figures.
4. Both revisions' partition and top databases, abstracts, timing models and
   pin orders are handed over, and both revisions meet every target of
   section 14.
