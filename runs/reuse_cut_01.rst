reuse_cut_01: the sequencer's close of a cut user, and the tops laid out again
==============================================================================

A reuse header whose carrier ends inside a kept user corrupted the slot's
user 0. The sequencer closed a user's symbol when the beat's PRB reached the
last PRB of the user's entry, while the walk stops the user at the carrier's
last PRB. A cut user was thus never closed in symbol l0, its lag sums stayed
in each partition's open-user registers, which only a close clears
(specification, section 4.5), and the next user to close, user 0 in symbol
l1, wrote them into its own accumulator words. Its thetaL16 was wrong, and
so were its pass-2 corrections. The interface specification, section 3.4,
leaves only the cut user's own record and corrections free.

Commit 61997d1 closes a user where the walk stops it (``tgt_stop``), and
drops the entry's last PRB, which nothing else read. No other sequencer
signal takes a user's end from its entry. The record run then rebuilt all
three levels from a clean clone of 61997d1 with an empty build folder::

    env HOME= make -j2 signoff SIGNOFF_FLAGS=--record THREADS=6

It started at 07:03 UTC on 2026-12-23 and ended at 08:41 UTC.

1 Bench
-------

The table-reuse case gains two slots (commit 8b7d002). Slot 45 loads UE 10
on PRBs 0 to 2, UE 11 on 4 to 7, UE 100 on 9 to 14 and UE 101 on 15 of a
16-PRB carrier. The reuse header of slot 46 cuts the carrier to 11 PRBs, so
UE 100 keeps PRBs 9 and 10 and UE 101 lies wholly beyond. The reference model
masks the records of users that do not lie wholly inside the carrier, and
the cut user's pass-2 REs are zero, which the rotator keeps at zero for any
phase. Users 0 and 1 and every output beat are compared bit for bit. With
the sequencer of 61997d1^ the bench fails on this case alone::

    FAIL  bench        15 of 16 items passed
      fail run/test=reuse: report beat 33 (rpt.hex entry 33) mismatch: last 1/1,
      data 0002000b20fcfd9b/0000000020fcfc2b under mask ffe00000ffffffff (got/expected)

and user 0's pass-2 beats fail from output beat 13,442. With the sequencer of
61997d1 it passes (16 of 16). The case also reaches the walk's skip of a
user beyond the carrier, which no case reached before: line coverage of the
top rises from 99.07% to 99.45% and branch coverage from 98.23% to 98.67%,
and the mutant scores stay at 27 of 30 and 19 of 20.

2 Result
--------

The partition came out byte-equal to release 1.2's (SHA-256 of the DEF
c240a21226de71f6…, of the netlist 521fa6a7c4890db1…, of the parasitics
ed309a9bc0c592fa…), since none of its inputs changed. Both tops were
synthesized again (21,201 cells, 37 more than release 1.2's netlist, with
18 fewer flip-flops) and laid out again with the flow of release 1.2
unchanged. Every sign-off run passed::

    signoff-part        PASS tfo_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-top-base    PASS tfo_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff-top-narrow  PASS tfo_top_narrow: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone stood outside the project's own folder, so the lock check had
nothing to compare; the release run checks it. Of the 44
own-check and build items, 42 passed. The two scan-shift items failed
against the old chain table::

    own-scan-shift-base          FAIL 36 difference(s) from the chain table tests/cases/scan_chains.txt
      scan_out[9] holds 1032 flops, the table says 1033
      scan_out[9] holds 202 top flops, the table says 203

With 18 fewer flip-flops the stitch balances 19,610 core_clk flip-flops into
chains of 1,032 (0 to 16) and 1,033 (17, 18), with segments of 202. Commit
fe4ad8b brings the table and the specification to these chains, and the
chain trace of this build against the new table passed::

    top_chains: PASS: 20 chains of tfo_top, 19619 flops, 16 through 4 partitions, longest 1033, each as its table

The run renewed the tops' rows of runs/signoff.csv (commit 5581542). The
figures against release 1.2 (release_04) are given in the following table,
as base / narrowed.

=====================================  ======================  ======================
Figure                                 Release 1.2             reuse_cut_01
=====================================  ======================  ======================
Setup slack at SS, top                 +37.5 / +42.6 ps        +75.8 / +32.1 ps
Hold slack at FF, top (both modes)     +11.2 / +10.0 ps        +5.1 / +7.8 ps
Flat setup at SS                       +13.1 / +13.1 ps        +13.1 / +13.1 ps
Flat hold at FF                        +6.3 / +10.2 ps         +8.5 / +8.5 ps
core_clk skew, flat, SS and FF         47.1, 45.0 / 46.1,      38.7, 28.6 / 35.1,
                                       36.5 ps                 33.3 ps
Idle power against full load           7.99% / 7.30%           7.53% / 7.50%
SLVT share, top                        4.1% / 3.3%             3.4% / 3.4%
Routed cells, top                      28,335 / 29,041         27,636 / 27,424
Cell area, top                         4,416.9 / 4,448.5 um2   4,331.1 / 4,312.1 um2
Wire length, top                       393,752 / 310,289 um    387,412 / 306,163 um
Power at full load                     163.49 / 162.02 mW      162.75 / 161.77 mW
Static IR drop, top, VDD and VSS       2.195, 2.141 /          2.194, 2.141 /
                                       2.200, 2.141%           2.199, 2.140%
DRC markers, router violations         0, 0 / 0, 0             0, 0 / 0, 0
=====================================  ======================  ======================

Every figure meets its target. The top's hold slack fell to +5.1 ps on the
base, which still meets release 1.2's aim of +5 ps in shift mode. Its
endpoint is the same in both modes, the path from the ``scan_in[8]`` port to
the partition pin ``u_part_2/scan_in[0]``. The top was placed, clocked and
repaired again from a new netlist, so its paths come out in another order,
as in release 1.2.

3 Clock and hold figures
------------------------

``make clock-baseline`` ran on this build for each revision. Top hold
buffers by class, in the functional mode at FF with the partitions' timing
models, and the clock network's power, as base / narrowed:

=====================================  ======================  ======================
Figure                                 Release 1.2             reuse_cut_01
=====================================  ======================  ======================
Hold buffers, register class           1,365 / 1,715           864 / 947
Hold buffers, from a partition         71 / 107                0 / 198
Hold buffers, scan link                596 / 712               376 / 479
Hold buffers, all                      not given               2,349 / 2,368
Latest register, flat, SS              not given / 407.5 ps    382.7 / 394.4 ps
Clock network power at full load       11.22 / 10.40 mW        10.57 / 10.33 mW
=====================================  ======================  ======================

The register class now meets release 1.1's aims (1,129 / 974), and the base
top has no hold buffer from a partition. The narrowed top's latest register
(aim 384.0 ps), its buffers from a partition (aim none) and the clock
network's power (aims 9.60 / 9.29 mW) still miss. No cause was traced; the
figures moved with the new placement, not with a change of the flow.

4 Not run
---------

``make handoff`` did not run on this build, and the hand-off models' figures
were not read. DRC, LVS and every sign-off check ran, but the lock check
compared nothing (section 2).
