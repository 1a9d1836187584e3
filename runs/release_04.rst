release_04: release 1.2, one make signoff of all three levels from a clean clone
================================================================================

One ``make signoff`` rebuilt the partition, the base top and the narrowed
top from a clean clone of commit 7935e30 with an empty build folder, on a
newly set-up machine with the tool versions of tools/README.rst, and ran
the sign-off command on each with the release bars and every own check of
both revisions::

    git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
    env HOME= make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6
    env HOME= make handoff THREADS=6

The run started at 21:30 UTC on 2026-12-22 and ended at 23:14 UTC
(104 minutes); ``make handoff`` ended at 23:16 UTC. Both
exited 0. Commit 7935e30 carries the balanced scan chains of scan_balance_01
(commits 0794682 and b1cbfe5), the hand-off fixes (commits c120cda and
2bb1e16) and the record of scan_balance_01 in runs/signoff.csv.

1 Result
--------

All three runs ended in SIGNOFF PASS with the release bars, and all 44
own-check and build items passed (``==== 44 passed, 0 failed``)::

    SIGNOFF PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json carries ``"release": true`` and an empty ``not_run``
list. The record check passed on each level (20, 21 and 21
items), so the figures lie within 2% of the rows of runs/signoff.csv.
Figures of the three runs::

    tfo_part        cell_area_um2=4344   wire_length_um=1.9704e+05 power_mw=32.05  setup_slack_ns=0.024481 hold_slack_ns=0.0083
    tfo_top         cell_area_um2=4416.9 wire_length_um=3.9375e+05 power_mw=163.49 setup_slack_ns=0.037506 hold_slack_ns=0.011194
    tfo_top_narrow  cell_area_um2=4448.5 wire_length_um=3.1029e+05 power_mw=162.02 setup_slack_ns=0.042603 hold_slack_ns=0.01001

The tops' power of 163.49 and 162.02 mW lies within the record
check's 2% of release 1.1's 162.77 and 161.73 mW, which runs/signoff.csv
still held, since the partial runs of scan_balance_01 could not run the
power check with the partition's whole run. Section 5 renews those rows.

Static IR drop, from the runs' ir check::

    tfo_part        VDD 0.285 %  VSS 0.420 %  (share 0.5 %)
    tfo_top         VDD 2.195 %  VSS 2.141 %  (share 2.5 %)
    tfo_top_narrow  VDD 2.200 %  VSS 2.141 %  (share 2.5 %)

Own checks of both revisions (from build/signoff_summary)::

    own-flat-func-slow-base      PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-base      PASS func fast hold WNS 0.0063 ns TNS 0.0000 ns over 4 partitions
    own-flat-shift-fast-base     PASS shift fast hold WNS 0.0063 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-base      PASS core_clk skew 47.1 ps against 100 ps, func slow, 19636 registers
    own-skew-func-fast-base      PASS core_clk skew 45.0 ps against 100 ps, func fast, 19636 registers
    own-idle-power-base          PASS idle_power_pct 7.99 against 15, 4.8941 mW idle and 61.2249 mW at full load (estimate)
    own-scan-shift-base          PASS 20 chains of tfo_top, 19637 flops, longest 1034, each pattern back after its length
    own-vt-top-routed-base       PASS tfo_top: SLVT 4.1% of 28335 cells (limit 32%)
    own-pins-top-base            PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0102 ns TNS 0.0000 ns over 4 partitions
    own-flat-shift-fast-narrow   PASS shift fast hold WNS 0.0102 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-narrow    PASS core_clk skew 46.1 ps against 100 ps, func slow, 19636 registers
    own-skew-func-fast-narrow    PASS core_clk skew 36.5 ps against 100 ps, func fast, 19636 registers
    own-idle-power-narrow        PASS idle_power_pct 7.30 against 15, 4.3616 mW idle and 59.7549 mW at full load (estimate)
    own-scan-shift-narrow        PASS 20 chains of tfo_top, 19637 flops, longest 1034, each pattern back after its length
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 3.3% of 29041 cells (limit 32%)
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept

The partition's own checks (SLVT 11.1%, utilization 51.9%, floorplan and
logs) and the channel checks (11.99 µm on both tops) passed as in release
1.1. Sign-off check times (seconds from the run's start), longest: DRC
778 (partition), 2,627 (base top), 2,656 (narrowed top);
mutants 835, 2,232 and 2,512.

2 Partition against release 1.1
-------------------------------

Release 1.1's partition was rebuilt from a clone of commit 75d7d40 with an
empty build folder (``make layout-part-full THREADS=6``) beside the release
run, and the files of both builds were compared. The routed netlist, DEF,
parasitics, database, chain file, abstract, the three timing models and the
models' clock summaries are equal byte for byte (``cmp``; SHA-256 of the
DEF c240a21226de71f6…, of the netlist 521fa6a7c4890db1…, of the parasitics
ed309a9bc0c592fa…). The GDS files differ in their bytes (bb1e4456c85bc452…
against 039d980cb0a89b5f…, both 49,889,470 bytes), because each carries its
write time, and are equal by an XOR of every layer (scripts/gds_xor.py,
93 s)::

    gds_xor: PASS: 33 layers of tfo_part, 19690968 shapes, no difference

3 Judged GDS and hand-off
-------------------------

SHA-256 of the GDS files that the runs judged, from their report.json, and
of the hand-off folders' files, as ``make handoff`` compared them
(gds_check.txt in each folder)::

    judged   tfo_part        bb1e4456c85bc452...   hand-off tfo_part/tfo_part.gds        bb1e4456c85bc452...  equal
    judged   tfo_top         0fe74f2895353f8d...   hand-off tfo_top/tfo_top.gds          0fe74f2895353f8d...  equal
    judged   tfo_top_narrow  eafe2f8ac78eebc9...   hand-off tfo_top_narrow/tfo_top.gds   eafe2f8ac78eebc9...  equal

The comparison was seen to fail once on a GDS written again. The narrowed
top's judged GDS was read and written again by KLayout (same shapes, new
bytes, SHA-256 f293c581388ef4cb..., 96,470,172 bytes), put in place of the
judged file, and ``make handoff-top-narrow`` ran::

    handoff_check: FAIL: build/flow_layout/handoff/tfo_top_narrow/tfo_top.gds has SHA-256 f293c581388ef4cb...,
    the run judged build/flow_layout/tfo_top_narrow/tfo_top_narrow.gds at eafe2f8ac78eebc9... (verdict PASS)
    make: *** [flow/handoff.mk:160: handoff-top-narrow] Error 1

The judged file was then put back from its copy (SHA-256 eafe2f8ac78eebc9...
again), and ``make handoff-top-narrow`` ran again and passed, so the
narrowed hand-off folder was last written at 23:19 UTC from the judged
file. The three hand-off GDS files above are the final ones.

4 Scan figures and release 1.1
------------------------------

``make scan-report`` and ``make clock-baseline`` ran on the release build
after the run, for each revision, and gave the figures of scan_balance_01
again. The aims of release 1.2 are given against scan_baseline_01 in the
following table, as base / narrowed.

=====================================  ======================  ======================  ==============
Figure                                 Release 1.1             Release 1.2             Aim
=====================================  ======================  ======================  ==============
Longest core_clk chain                 2,116 / 2,116           1,034 / 1,034           at most 1,070
Shift cycles per pattern               2,116 / 2,116           1,034 / 1,034
Scan shift simulation                  pass, 20 chains         pass, 20 chains         passes
Hold at FF in shift mode, partition    +8.3 ps                 +8.3 ps                 at least +5 ps
Hold at FF in shift mode, top          +8.9 / +8.6 ps          +11.2 / +10.0 ps        at least +5 ps
Hold at FF in shift mode, flat         +9.2 / +8.6 ps          +6.3 / +10.2 ps         at least +5 ps
Top scan-link hold buffers             276 / 343               596 / 712               reported
Links between top flops                14,157 / 17,423 um      18,731 / 19,511 um      reported
Routed wire of scan-only nets          2,037 / 2,465 um        3,079 / 3,474 um        reported
=====================================  ======================  ======================  ==============

The top's hold in shift mode of release 1.1 is scan_baseline_01's; the
sign-off hold of both modes, below, was +6.4 / +8.2 ps.

The other figures of the targets table are given against release 1.1's
(release_03, and release_02 for IR drop) in the following table, as base /
narrowed.

=====================================  ======================  ======================
Figure                                 Release 1.1             Release 1.2
=====================================  ======================  ======================
Setup slack at SS, top                 +80.3 / +49.9 ps        +37.5 / +42.6 ps
Hold slack at FF, top (both modes)     +6.4 / +8.2 ps          +11.2 / +10.0 ps
Flat setup at SS                       +13.1 / +13.1 ps        +13.1 / +13.1 ps
Flat hold at FF                        +9.2 / +8.6 ps          +6.3 / +10.2 ps
core_clk skew, flat, SS and FF         57.0, 42.7 / 47.4,      47.1, 45.0 / 46.1,
                                       36.2 ps                 36.5 ps
Idle power against full load           7.37% / 7.36%           7.99% / 7.30%
SLVT share, top                        3.8% / 3.5%             4.1% / 3.3%
Cell area, top                         4,341.9 / 4,310.7 um2   4,416.9 / 4,448.5 um2
Wire length, top                       378,798 / 303,081 um    393,752 / 310,289 um
Power at full load                     162.77 / 161.73 mW      163.49 / 162.02 mW
Static IR drop, top (worst rail)       2.19% / 2.20%           2.195% / 2.200%
Top hold buffers, register class       1,302 / 1,115           1,365 / 1,715
=====================================  ======================  ======================

Every figure meets its target and release 1.1's release bars. The causes of
those that worsen:

- Setup slack of the base top fell from +80.3 to +37.5 ps, and flat hold of
  the base from +9.2 to +6.3 ps. The top was placed, clocked, repaired and
  routed again after the new stitch, and the new placement puts other paths
  first; the flat hold endpoint is the same in both modes.
- Cell area rose by 1.7% and 3.2%, wire by 3.9% and 2.4%, and the
  scan-link hold buffers from 276 to 596 and 343 to 712: every segment
  that draws from the west column has two links that cross the partitions on
  M6 or M7, and the links from the partitions' scan_out pins into the top
  and between leaves of different branches need hold buffers
  (from_partition class 71 / 107).
- Idle power of the base rose from 7.37% to 7.99%, and power at full load
  by 0.72 and 0.29 mW. The clock network of all levels draws 11.22 mW at full load on
  the base (``make clock-baseline``) against release 1.1's 10.69 mW, with
  the partitions' 6.49 mW unchanged, so the rise is in the top's tree and
  gates (4.73 mW at full load, 2.55 mW idle), built again on the new
  placement. The cause within the tree was not traced further.
- The register-class hold buffers rose from 1,302 to 1,365 and from 1,115
  to 1,715. The top's hold repair ran on a new placement, with the segment
  flops' leaves in it; this record does not trace the rise further, and it
  stays listed among the missed aims of release 1.1.

5 Record
--------

The release run's record check compared its figures with runs/signoff.csv,
which held scan_balance_01's figures and, for the tops' power, release 1.1's
(section 1). After the run the power check of each top ran alone on the
release build with ``--record``, beside the partition's whole run of
release_04, and renewed the two power rows::

    signoff run --record --only power -j 4 -D build=build -D part=build/flow_layout \
        -D part_report=build/signoff/tfo_part.full/report.json signoff/tfo_top.toml --out build/signoff/tfo_top.power_record
    (the same with signoff/tfo_top_narrow.toml)

    tfo_top,power_mw         162.765 -> 163.493
    tfo_top_narrow,power_mw  161.734 -> 162.023

Each ended in SIGNOFF PARTIAL, as a run with ``--only`` does, with its power
check passing. No other row of runs/signoff.csv changed, since every other
figure of the three runs equals its row.

6 Clock arrival and hand-off models
-----------------------------------

The tops' mean core_clk register arrival, from each run's clocks check with
the partitions' timing models, against release 1.1's (release_02), in ps:

==========  ===============  ===============  ===============
Revision    SS, 1.1 to 1.2   TT, 1.1 to 1.2   FF, 1.1 to 1.2
==========  ===============  ===============  ===============
Base        365.3 to 362.2   283.5 to 281.2   240.2 to 238.4
Narrowed    368.7 to 378.8   289.1 to 293.8   247.3 to 248.7
==========  ===============  ===============  ===============

The hand-off timing models' core_clk clock tree paths (first slew index,
rising) and the early and late register means of each hand-off folder's
``tfo_top_CORNER_clock.txt`` enclose each of these means:

==========  ======  =====================  ===========================
Revision    Corner  Model clock tree path  Early and late register mean
==========  ======  =====================  ===========================
Base        SS      319.8 to 377.9         321.3 and 371.3
Base        TT      246.6 to 299.9         251.0 and 289.1
Base        FF      207.5 to 259.1         213.9 and 245.7
Narrowed    SS      340.4 to 400.2         335.9 and 387.8
Narrowed    TT      265.0 to 313.1         261.9 and 301.2
Narrowed    FF      222.4 to 267.0         222.8 and 255.4
==========  ======  =====================  ===========================

``make clock-baseline`` on the release build gave the figures of the
missed aims of release 1.1 again: latest register of the narrowed top at SS
407.5 ps, the partition's insertion 197.6 ps, register-class hold buffers
1,365 / 1,715, from a partition 71 / 107, the base top's west input port
registers from 349.2 ps at SS against the registers' mean of 379.5 ps
(-30.3 ps), and clock network power 11.22 / 10.40 mW.

7 Pictures
----------

runs/release_04_tfo_top_routed.png and
runs/release_04_tfo_top_narrow_routed.png are the two tops' routed DEFs of
this run, drawn by the layout picture recipe of flow/layout.mk
(flow/scripts/save_picture.tcl, then scaled to 900 pixels) with the
supply straps and the layers above M4 left out.
