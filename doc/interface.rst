.. ===========================================================================
.. interface.rst
.. Hornworm-TFO ports, formats and ordering rules
.. ===========================================================================

======================
Hornworm-TFO interface
======================

1 Ports
=======

The ports of ``tfo_top`` are listed in the following table. ``tfo_top`` and
``tfo_part`` declare the parameter ``LANES``, which must be 2: any other
value stops elaboration of either module. The top instantiates the
partitions without a parameter override, so the partition's default
``LANES`` must equal the top's. The pin edges are given in
the Hornworm-TFO specification (the specification below), section 13, and the
external delays in its section 14.

=============  ====  =====  ========  =================================================================
Port           Dir   Width  Clock     Function
=============  ====  =====  ========  =================================================================
core_clk       in    1                core clock, 1.0 GHz
tim_clk        in    1                timing-unit clock, 122.88 MHz, asynchronous to core_clk
rst_core_n     in    1      async     core domain reset, active low
rst_tim_n      in    1      async     tim domain reset, active low
in_valid       in    1      core      west stream valid
in_ready       out   1      core      west stream ready, driven from a register
in_data        in    256    core      beat, 8 REs or a configuration beat
in_kind        in    2      core      0 configuration, 1 pass 1, 2 pass 2, 3 reserved
in_sop         in    1      core      first beat of a packet or pass
in_eop         in    1      core      last beat of a packet or pass
out_valid      out   1      core      east stream valid
out_ready      in    1      core      east stream ready
out_data       out   256    core      corrected pass-2 beat
out_sop        out   1      core      copy of the pass-2 beat's in_sop
out_eop        out   1      core      copy of the pass-2 beat's in_eop
rpt_valid      out   1      core      report stream valid
rpt_ready      in    1      core      report stream ready
rpt_data       out   64     core      report beat
rpt_last       out   1      core      second and last beat of a user record
strb_slot      in    1      tim       slot strobe, high for one tim_clk cycle
strb_symbol    in    1      tim       symbol strobe, high for one tim_clk cycle
scan_en        in    1                scan shift enable, 0 in func mode
scan_in        in    20               scan chain inputs, chain numbers as in the specification, 9.4
scan_out       out   20               scan chain outputs, tied low in the RTL until the chains are stitched
=============  ====  =====  ========  =================================================================

2 Handshakes
============

The west, east and report streams are valid/ready streams on core_clk. A
transfer takes place on a rising core_clk edge at which valid and ready are
both 1 and ``rst_core_n`` is high. Once ``out_valid`` or ``rpt_valid`` is 1,
it stays 1, with its data, ``out_sop``, ``out_eop`` and ``rpt_last``
unchanged, until the transfer. ``in_ready``, ``out_valid`` and ``rpt_valid``
are driven from registers. The west source may change or withdraw a beat
before it transfers, and only transferred beats count.

``in_ready`` is low in the cases listed in the following table.

===============================================  ================================================================================
Case                                             Duration
===============================================  ================================================================================
Core reset                                       while active and until in_ready rises again, section 8
Estimation of a slot (state ESTIMATE)            until 16 cycles after the last report beat of the slot is accepted, or 70
                                                 cycles after the last pass-1 beat in a slot without users
DMRS generator seek                              at most 100 cycles after the last beat of each valid packet, and at most 100
                                                 cycles at the end of symbol l0
East stall                                       while out_ready is low, once the skid can hold no more, and for 3 cycles after
                                                 out_ready rises
Entry beat of a configuration packet             at most 4 cycles after each
Kind-1 beat with in_eop outside pass 1           1 cycle
Change of sequencer state outside a pass         at most 4 cycles
===============================================  ================================================================================

The west port takes up to two beats ahead of the sequencer. Each duration
counts from the cycle in which the sequencer takes the beat, so the
durations of beats that wait there add up, and an east stall delays them.

With ``out_ready`` high and ``in_valid`` held high, ``in_ready`` stays high
from the first to the last beat of a pass 2 that holds no kind-1 beat with
``in_eop``, and through pass 1 apart from the seek, so the block takes one
beat (8 REs) per cycle.

3 Input stream
==============

3.1 Beats and kinds
-------------------

Beats follow the layout of the specification, section 3.1, and the slot order
of its section 3.2. The beat kinds are listed in the following table.

=======  ====================  ==============================
in_kind  Beat                  Length of the part
=======  ====================  ==============================
0        configuration         1 + ceil(user_count / 4)
1        pass 1                4N, N = 12 × nprb
2        pass 2                28N
3        reserved              always dropped
=======  ====================  ==============================

``in_sop`` marks the first beat and ``in_eop`` the last beat of a packet or
pass. ``in_sop`` on a later beat of a packet or pass is ignored.

3.2 Configuration header
------------------------

The header is the first beat of a packet (kind 0, ``in_sop`` = 1). Its fields
are listed in the following table, and reserved bits are ignored.

=========  ===========  ======================================================================
Bits       Field        Range and rule
=========  ===========  ======================================================================
[1:0]      carrier      0 to 3, copied to the reports
[2]        reuse        1 keeps the active user table, and no entry beats follow
[3]        air_load     1 loads the air-time slot count with air_slot at the next slot strobe
[6:4]      weight       CFO filter weight w, 0 to 7, filter gain 2^-w
[7]        reserved
[15:8]     slot         slot number n_s, 0 to 159 (a larger value is used as given)
[31:16]    n_id         scrambling identity N_ID, 0 to 65,535
[32]       n_scid       n_SCID
[35:33]    reserved
[39:36]    l0           first DMRS symbol
[43:40]    l1           second DMRS symbol, l0 < l1 ≤ 13
[47:44]    reserved
[59:48]    n_start      carrier start N_start in common resource blocks, 0 to 4,095
[63:60]    reserved
[73:64]    nprb         carrier size in PRBs, 1 to 512
[79:74]    reserved
[86:80]    user_count   0 to 64, and 0 when reuse = 1
[95:87]    reserved
[127:96]   mag_floor    unsigned magnitude floor for the silent decision
[143:128]  air_slot     value loaded into the air-time slot count
[255:144]  reserved
=========  ===========  ======================================================================

3.3 User entries
----------------

User entry i lies in entry beat i / 4 (rounded down, 0 being the first beat
after the header), in bits [64(i mod 4)+63 : 64(i mod 4)]. Unused entry slots
of the last beat are ignored. The entry's fields are listed in the following
table.

=========  ===========  ===============================================================
Bits       Field        Range and rule
=========  ===========  ===============================================================
[7:0]      ue           UE number, 0 to 255
[17:8]     first_prb    0 to 511
[27:18]    prb_count    1 to 512
[28]       restart      1 forgets the UE's CFO history before this slot's measurement
[63:29]    reserved
=========  ===========  ===============================================================

3.4 Packet validity and effect
------------------------------

A packet is valid when all of the following hold.

1. The header has ``in_sop`` = 1, 1 ≤ nprb ≤ 512, l0 < l1 ≤ 13 and
   user_count ≤ 64.
2. With reuse = 1, user_count is 0 and the packet is the header alone, with
   ``in_eop`` = 1.
3. With reuse = 0, the packet has 1 + ceil(user_count / 4) beats, with
   ``in_eop`` on the last and on no earlier beat.
4. Every entry has prb_count ≥ 1 and first_prb + prb_count ≤ nprb.
5. Every entry after the first has a first_prb at least the previous entry's
   first_prb + prb_count, so entries are sorted and disjoint.
6. Every beat of the packet has kind 0.

A valid packet writes entries 0 to user_count-1 into the inactive bank of the
user table and its header into the inactive header set. When its last beat is
accepted both swap, and the sequencer expects pass 1. With reuse = 1 only the
header set swaps, and the user table bank and user count stay as they were.
An invalid packet is consumed to its ``in_eop``, or ends at the first beat of
another kind, which is then handled as a beat outside any packet. It changes
no active state, and the sequencer expects a packet.

A reuse header is not checked against the entries it keeps. It must describe
a carrier that holds them. If it does not, the records and corrections of the
users that do not lie wholly inside the carrier are unspecified, and so are
the histories of their UEs until a restart clears them (specification,
section 6.3). Nothing else is affected.

4 Sequencer
===========

4.1 States
----------

The sequencer's states and the outcome of every beat in each are listed in
the following table. "Dropped" means that the beat is accepted
(``in_ready`` high) and has no effect other than the pass error flag where the
table says so. The sequencer starts in EXPECT_CFG after a core reset and
returns there after every pass 2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - State
     - Beat
     - Outcome
   * - EXPECT_CFG
     - kind 0 with ``in_sop``
     - starts a packet (IN_CFG)
   * - EXPECT_CFG
     - any other
     - dropped, with no output and no report
   * - IN_CFG
     - kind 0, with or without ``in_sop``
     - belongs to the packet as its next beat, and ``in_sop`` is ignored.
       The packet ends at ``in_eop``, then EXPECT_P1 if it is valid and
       EXPECT_CFG if not.
   * - IN_CFG
     - kind 1, 2 or 3
     - ends the packet as invalid, and the beat is then dropped in EXPECT_CFG
   * - EXPECT_P1
     - kind 1 with ``in_sop``
     - starts pass 1 as its first beat (IN_P1)
   * - EXPECT_P1
     - kind 0 with ``in_sop``
     - starts a new packet (IN_CFG). If it is invalid, the sequencer returns
       to EXPECT_CFG.
   * - EXPECT_P1
     - any other
     - dropped
   * - IN_P1
     - kind 1
     - counted and processed, and the pass ends at ``in_eop`` or at beat 4N.
       ``in_sop`` is ignored.
   * - IN_P1
     - kind 0, 2 or 3
     - dropped, sets the pass error flag
   * - IN_P1, past beat 4N
     - kind 1
     - dropped, and the beat with ``in_eop`` is dropped too and ends the pass
   * - IN_P1, past beat 4N
     - kind 0, 2 or 3
     - dropped, sets the pass error flag
   * - ESTIMATE
     - none taken
     - ``in_ready`` = 0 for as long as section 2 gives for estimation, then
       EXPECT_P2
   * - EXPECT_P2
     - kind 2 with ``in_sop``
     - starts pass 2 as its first beat (IN_P2)
   * - EXPECT_P2
     - any other
     - dropped
   * - IN_P2
     - kind 2
     - corrected and output, and the pass ends at ``in_eop``, then
       EXPECT_CFG. ``in_sop`` is ignored but copied to ``out_sop``.
   * - IN_P2
     - kind 0, 1 or 3
     - dropped

A pass 1 that ends before beat 4N, or reaches beat 4N without ``in_eop``,
sets the slot's pass error flag, as does any dropped beat inside it. The flag
is reported in every record of the slot. A slot whose pass 1 never ends keeps
the sequencer in IN_P1, and a core reset is then the way out. No packet is
accepted between the start of pass 1 and the end of pass 2, so pass 2 must
follow every pass 1.

4.2 Malformed input
-------------------

The outcome of each malformed input is listed in the following table. Once
the malformed part has ended, the next slot that starts with its own packet
is processed normally.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Outcome
   * - nprb of 0 or above 512
     - packet invalid
   * - l0 ≥ l1, or l1 above 13
     - packet invalid
   * - user_count above 64
     - packet invalid
   * - entries unsorted or overlapping
     - packet invalid
   * - entry with prb_count = 0, or beyond the carrier
     - packet invalid
   * - early ``in_eop`` (fewer beats than the user count needs)
     - packet invalid, ends at that ``in_eop``
   * - late ``in_eop`` (more beats than the user count needs)
     - packet invalid, consumed to its ``in_eop``, including any header that
       arrives before it
   * - reuse = 1 with user_count above 0 or with entry beats
     - packet invalid
   * - a beat of another kind inside a packet (kind 3 included)
     - packet invalid and ended there, and the beat is dropped
   * - a kind-0 beat with ``in_sop`` inside a packet
     - taken as the packet's next beat, so the packet is invalid unless the
       beat's position, ``in_eop`` and entries are those expected
   * - an invalid packet after a valid one (in EXPECT_P1)
     - the sequencer returns to EXPECT_CFG, and the earlier packet's header
       and table stay active, but the pass that follows is dropped as having
       no packet
   * - a kind-0 beat without ``in_sop`` outside a packet
     - dropped
   * - pass beats without a packet (EXPECT_CFG)
     - dropped, with no output and no report
   * - pass-2 beats in EXPECT_P1, pass-1 or kind-0 beats in EXPECT_P2
     - dropped
   * - a beat of another kind inside pass 1
     - dropped, pass error flag set
   * - short pass 1 (``in_eop`` before beat 4N)
     - pass ends and the flag is set. A user or PRB whose closing beat was
       not processed adds nothing for that symbol, users not reached read as
       zero, and the estimation and reports follow as usual.
   * - long pass 1 (no ``in_eop`` at beat 4N)
     - pass ends at beat 4N and the flag is set. Kind-1 beats are dropped up
       to and including the next one with ``in_eop``, and then the estimation
       starts.
   * - a beat of another kind inside pass 2
     - dropped, no flag
   * - short pass 2 (``in_eop`` before beat 28N)
     - pass ends, and later kind-2 beats arrive in EXPECT_CFG and are dropped
   * - long pass 2 (no ``in_eop`` at beat 28N)
     - beats past the 28N-th are output with phase 0 until ``in_eop``
   * - in_kind = 3 anywhere else
     - dropped, and inside pass 1 the flag is set

5 Output stream
===============

The output stream carries every kind-2 beat accepted in IN_P2, including the
beat that starts the pass, in order and in the input layout. ``out_sop`` and
``out_eop`` are copies of the beat's ``in_sop`` and ``in_eop``. Every RE is
rotated by the phase of the specification, section 7. A beat with phase 0
(outside every user, or past the 28N-th beat) still passes the rotator and
is unchanged except for the rotator's rounding. Pass 1 and configuration
beats produce no output. With ``out_ready`` high, a beat leaves 17 cycles
after it was accepted (the specification, section 8).

6 Report stream
===============

Each user of a slot gets one record of two 64-bit beats, in user order, with
``rpt_last`` = 1 on the second beat. The records of a slot are sent in
ESTIMATE, and pass 2 of the slot does not start until the last beat is
accepted. A slot with user_count = 0 has no records. The fields of beat 0 are
listed in the following table.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
[7:0]      ue           UE number of the entry
[13:8]     user         user index in the slot
[15:14]    carrier      from the header
[23:16]    slot         n_s from the header
[47:24]    F            filtered CFO step after the update, 0 if hist_valid is 0
[48]       silent       the inter-symbol correlation is below mag_floor
[49]       loaded       this slot's measurement loaded the history
[50]       hist_valid   the UE's history is valid after the update
[51]       pass_error   the slot's pass 1 was short, long or held foreign beats
[63:52]    0
=========  ===========  ==============================================================

The fields of beat 1 are listed in the following table.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
[15:0]     thetaL16      lag-one angle, 16-bit binary angle
[31:16]    thetaX16      inter-symbol angle, 16-bit binary angle
[47:32]    slot_count    air-time slot count
[51:48]    symbol_count  air-time symbol count
[52]       stamp_valid   the air-time counts follow an air_load
[63:53]    0
=========  ============  =============================================================

The arithmetic behind F, silent, loaded, hist_valid and both angles is given
in the specification, sections 4 to 6. Bits [52:32] of beat 1 follow the
rules of section 7 below, and a testbench checks them by those rules rather
than against a reference model.

7 Strobes and air-time stamps
=============================

``strb_slot`` and ``strb_symbol`` are sampled on tim_clk, and a change from 0
to 1 is one strobe. Strobes on each line are at least one symbol (about
35 µs) apart, and strobes closer than the handshake's round trip may merge. A
slot strobe and a symbol strobe sampled on one tim_clk edge take effect in
either order. Each strobe crosses
to core_clk by a request and acknowledge handshake. The core side acts on a
strobe at most 100 ns after the tim_clk edge that samples it, and this bound
is the crossing delay used below.

The core side keeps a 16-bit slot count, a 4-bit symbol count and
``stamp_valid``, which behave as listed in the following table.

==============================================  ==================================================================
Event                                           Effect
==============================================  ==================================================================
slot strobe, no load armed                      symbol count 0, slot count + 1 (mod 2^16)
slot strobe, load armed                         symbol count 0, slot count = air_slot, stamp_valid = 1, load disarmed
symbol strobe                                   symbol count + 1 (mod 16)
last beat of a valid packet with air_load = 1   arms the load with its air_slot, the latest such packet wins
core reset                                      both counts 0, stamp_valid 0, load disarmed
tim reset                                       stamp_valid 0, counts and an armed load unchanged
==============================================  ==================================================================

The load is armed when the packet's last beat is accepted, not at its header
beat, so an invalid packet never arms it.

While ``stamp_valid`` is 0 the slot count carries no meaning, and it is not
checked. The symbol count always gives the symbol strobes since the last slot
strobe. A packet whose last beat is accepted within the crossing delay of a
slot strobe may be taken by that strobe or by the next one.

A record's stamp (beat 1, bits [52:32]) is taken when the record is formed,
which is after the end of the slot's pass 1 and no later than the first cycle
in which the record's beat 0 is offered. A testbench accepts any state of the
counters that held in that interval, extended back by the crossing delay.

8 Resets
========

Each domain's reset ends when its synchronized reset is released, two edges
of the domain's clock after the pin rises. The outcome of each reset alone,
seen at the ports, is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Outcome
   * - ``rst_core_n`` falls
     - ``rst_core_n`` must stay low for at least two core_clk periods. No
       transfer takes place on any core_clk port at an edge at which
       ``rst_core_n`` is low. ``in_ready``, ``out_valid`` and ``rpt_valid``
       are 0 from the third core_clk edge after the fall at the latest, and
       stay 0 while the reset lasts. Beats and records in flight are lost,
       so what left the block before the reset is a prefix of what the slot
       would have produced. The tim domain keeps running.
   * - ``rst_core_n`` rises
     - ``in_ready`` is 0 up to the 20th core_clk edge after the rise and 1
       at the 21st, because the release passes the two synchronizer
       flip-flops, the 16-cycle stretch and the registers behind it. A rise
       close enough to an edge to be missed by the first synchronizer
       flip-flop adds one edge. A beat held on the west port from the first
       cycle after the rise is taken once, at the first edge with
       ``in_ready`` high, and is handled in EXPECT_CFG. The four-state reset
       simulation takes its first beat at the 21st edge. Nothing leaves on the east or report stream
       until new traffic produces it. The state is as listed in the
       specification, section 9.2.
   * - ``rst_tim_n`` falls
     - The strobe capture is held in reset and strobes are lost while the
       reset lasts. ``stamp_valid`` is 0 in every record formed later than
       the crossing delay after the fall, until an armed load takes effect
       at a slot strobe. The core ports, the tables, the history and an
       armed load are unaffected.
   * - ``rst_tim_n`` rises
     - A strobe sampled by the first tim_clk edge after the rise is lost. One
       sampled by the second edge may be lost or counted, and one sampled by
       the third edge or later is counted.
   * - either reset
     - At most one strobe in flight when the reset asserts is lost, besides
       those made during the reset, and no strobe is ever invented.

9 Shared resources and ordering
===============================

The outcome wherever two requests meet on one address or resource, or that
their order is free, is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A user and stream recur in a partition while the write-back of the
       previous close is in progress (a one-user slot at the l0 to l1
       boundary)
     - The new terms go into the partial sums, which each stream's write
       clears, and a term in the cycle of the write starts the cleared sum.
       Closes are at least 24 beats apart and a write-back spans at most
       eight advancing cycles, so a word is never read while its own write
       is pending. Each field of word (u, s) ends as the two's complement
       sum, modulo 2^32, of every term of the slot for u and s, so the
       order of the terms is free and the result is defined.
   * - The accumulator write-back and ``re_adv`` = 0
     - A read of the write-back waits for ``re_adv`` = 1, and its write
       follows in the next cycle whatever ``re_adv`` is. Nothing in the
       partition relies on a macro holding its output after that cycle.
   * - PRB store word p, written at l0 and read at l1
     - The write takes place at the l0 closing beat of PRB p and the read
       at its first DMRS beat of l1, at least one beat later (exactly one in
       a one-PRB carrier). A single-port write is complete in its cycle, so
       the read returns the word of the current slot. The read word lands
       in a register in the next cycle, even when ``re_adv`` is 0.
   * - A packet and the bank swap
     - The swap happens on the last beat of a valid packet, which can only
       be accepted between slots. A slot's passes and estimation use the
       table and header in force when its pass 1 began.
   * - A packet and a pending packet (two packets before one pass 1)
     - The later valid packet is in force. An invalid later packet leaves the
       active state as it was, but the sequencer then expects a packet.
   * - The user-table port, shared by the packet writes, the sequencer and
       the estimation
     - Writes go to the inactive bank and happen only in IN_CFG. The
       sequencer and the estimation read the active bank, which does not
       change while they read it, so their order is free and the result is
       the same.
   * - The correlation SRAM, shared by combining, the parameter writes and
       the pass-2 reads
     - For each user u the order is fixed: the combined write of u, the
       vectoring read of u, the parameter write of u and then every pass-2
       read of u. Across users the order is free. Pass 2 begins after the
       last parameter write, and the next slot's combining begins after
       the last pass-2 read.
   * - The history of one UE, used by two users in one slot
     - The users are processed in user order, and the second sees the first's
       update of F and ``hist_valid``. A restart bit on the second clears the
       history again before its measurement. Both records are sent.
   * - A strobe and a pass
     - Strobes change only the air-time counters, so they have no effect on
       passes, tables, outputs or any report field but the stamp.
   * - A strobe and an air_load packet
     - As in section 7, within the crossing delay either strobe may take the
       load.
   * - Backpressure on the west stream
     - The source waits, and the content is unaffected.
   * - Backpressure on the east stream
     - ``out_valid`` holds the beat. The pass-2 pipeline freezes through a
       registered enable, the skid buffer holds what was in flight and
       ``in_ready`` falls. This can also hold back the next slot's pass 1.
       No beat is lost, duplicated or reordered, and every stall ends when
       ``out_ready`` rises.
   * - Backpressure on the report stream
     - Records wait, and ESTIMATE keeps ``in_ready`` at 0 for as long as
       section 2 gives, so pass 2 waits too.
   * - The readout and the accumulator write-backs
     - The readout waits for every write-back, as given in section 10.3.

10 Partition interface
======================

10.1 Ports
----------

The ports of ``tfo_part`` are listed in the following table. The top drives
every input from a register, and the partition drives every output from a
register. The partition takes every input but ``re_adv`` and ``rst_n`` into a
register on arrival (the partition input register). ``re_adv`` and ``rst_n``
act in the cycle in which they arrive, because the freeze and the reset must
apply in the cycle in which the top drives them. ``re_adv`` fans out to about
3,300 register enables inside the partition.

================  ====  =====  ==================================================================
Port              Dir   Width  Function
================  ====  =====  ==================================================================
core_clk          in    1      gated core clock from the top
rst_n             in    1      synchronous reset, active low, the stretched core reset
scan_en           in    1      scan shift enable
scan_in           in    4      scan chain inputs
scan_out          out   4      scan chain outputs, tied low in the RTL
re_valid          in    1      a beat is present on re_* in this cycle
re_adv            in    1      pipeline advance, 0 freezes every pipeline stage in this cycle
re_data           in    64     the partition's slice, lane 0 in [31:0], lane 1 in [63:32]
re_pass2          in    1      0 pass 1, 1 pass 2
re_sop            in    1      in_sop of a pass-2 beat, and 1 on the first pass-1 beat
re_eop            in    1      in_eop of a pass-2 beat
re_half           in    1      beat h of the subcarrier
re_sym            in    1      pass 1, 0 for l0 and 1 for l1
re_user_valid     in    1      the subcarrier lies inside a user
re_user           in    6      user index
re_user_first     in    1      first subcarrier of the user in this symbol
re_user_last      in    1      last subcarrier of the user in this symbol
re_prb            in    9      PRB index in the carrier, 0 to 511
re_prb_last       in    1      subcarrier k with k mod 12 = 11
re_dmrs           in    2      {c1, c0} for an even subcarrier
re_even           in    1      k is even
re_shift_lag      in    4      s_L
re_shift_x        in    4      s_X
re_phase          in    16     phi16 for pass 2
acc_req           in    1      starts a readout, one-cycle pulse
acc_users         in    7      number of users to read out
acc_valid         out   1      readout beat valid
acc_data          out   64     readout beat
cor_valid         out   1      corrected beat valid
cor_data          out   64     corrected slice
cor_sop           out   1      re_sop of that beat
cor_eop           out   1      re_eop of that beat
================  ====  =====  ==================================================================

The re_*, acc_*, ``core_clk``, ``rst_n``, ``scan_en`` and ``scan_in`` pins
lie on the partition's west edge, and the cor_* and ``scan_out`` pins on its
east edge. The top connects ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` to
partition p. While ``rst_n`` is 0, ``cor_valid`` and ``acc_valid`` are 0.

10.2 Pipeline timing
--------------------

A beat on re_* is taken only in a cycle with ``re_valid`` = 1 and
``re_adv`` = 1, and every pipeline register of the partition, pass 1 and
pass 2 alike, loads only in a cycle with ``re_adv`` = 1. The two exceptions
are the accumulator write that follows a write-back read and the register
that takes a PRB-store read word. Both act in the cycle after their read
whatever ``re_adv`` is (section 9). The pass-2 pipeline stages are listed in
the following table.

=======================================================  =======
Stage                                                    Cycles
=======================================================  =======
partition input register                                 1
quadrant pre-rotation and micro-rotation 0               1
micro-rotations 1 to 14, two per stage                   7
micro-rotation 15 and the partial gain terms             1
gain sum, rounding, saturation and output register       1
total                                                    11
=======================================================  =======

The cor_* outputs of a beat are driven exactly 11 advancing cycles after the
beat is presented on re_*, counting only cycles with ``re_adv`` = 1. One
rotator serves both lanes, with one angle chain that computes the rotation
directions from ``re_phase``.

A user's symbol is closed by the h = 1 beat of its last subcarrier, and
``re_user_last`` is 1 on both beats of that subcarrier. For a user of a
reused table that reaches past the carrier, this is the carrier's last
subcarrier. A PRB's sums are
complete at the h = 1 beat of its subcarrier 12p + 11 (``re_prb_last``). There
the l0 sums are stored and, at l1, the inter-symbol terms are added. If pass 1
is cut short by an early ``in_eop``, a user or PRB whose closing beat was not
processed adds nothing for that symbol, and its partial sums since the last
close are discarded. ``re_sop`` on the first pass-1 beat clears the per-user
valid bits, so a word not written in the current slot reads as zero.

10.3 Readout
------------

All accumulator write-backs must be complete 48 cycles after the last pass-1
beat was taken, and the top issues ``acc_req`` no earlier. The last write-back
of a slot lands at most 14 cycles after that beat. The readout then runs
independently of ``re_adv`` and without backpressure. For u = 0 to
``acc_users``-1 and s = 0 to 3, each partition sends word (u, s) as two beats,
in the layout of the following table. Gaps between beats are allowed, and the
four partitions send identical sequences in lockstep.

======  =========  =========  =========
Beat    Bits       Field      Width
======  =========  =========  =========
low     [31:0]     lagI       32
low     [63:32]    lagQ       32
high    [31:0]     xI         32
high    [63:32]    xQ         32
======  =========  =========  =========

10.4 Port budgets
-----------------

Every partition crossing is a register-to-register path of one core_clk
period, shared between the top and the partition as listed in the following
table. The budgets are derived from the top's floorplan and are not among the
locked limits.

===========================================  ===============  ================
Ports                                        Outside (func)   Outside (shift)
===========================================  ===============  ================
re_*, acc_req, acc_users, rst_n              350 ps           350 ps
cor_*, acc_valid, acc_data                   450 ps           450 ps
scan_en, scan_in, scan_out                   450 ps           3,000 ps
===========================================  ===============  ================

The outside share of an input covers the channel repeater's clock to output,
the route to the pin, the clock skew between the levels and hold repair. For
``re_adv`` and ``rst_n`` the inside share ends at register enables and resets
rather than at one input register, so it carries the buffer tree to every
enable (section 10.1). The outside share of an output covers the route across
a neighbouring partition on M6, the setup of the top's register, the skew and
a reserve for the narrowed revision.
