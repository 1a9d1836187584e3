release_05: release 1.3, one make signoff of all three levels from a clean clone
================================================================================

One ``make signoff`` rebuilt the partition, the base top and the narrowed
top from a clean clone of commit 021c810 with an empty build folder, in the
project's own folder, and ran the sign-off command on each with the release
bars and every own check of both revisions::

    git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
    env HOME= make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6
    env HOME= make handoff THREADS=6

The run started at 08:44 UTC on 2026-12-23 and ended at 10:16 UTC
(92 minutes); ``make handoff`` ran at 10:24 UTC and took 18 seconds. Both exited 0.
Commit 021c810 carries the mended sequencer (61997d1), the cut-user case of
the bench (8b7d002, with the testbench back to its locked text in 021c810),
the new chain table (fe4ad8b) and the figures of run reuse_cut_01 in
runs/signoff.csv (5581542).

1 Result
--------

All three runs ended in SIGNOFF PASS with the release bars, and all 44
own-check and build items passed (``==== 44 passed, 0 failed``)::

    SIGNOFF PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json carries ``"release": true`` and an empty ``not_run``
list. The lock check passed on each level, and the record check passed on
each (20, 21 and 21 items). Figures of the three runs::

    tfo_part        cell_area_um2=4344   wire_length_um=1.9704e+05 power_mw=32.05  setup_slack_ns=0.024481 hold_slack_ns=0.0083
    tfo_top         cell_area_um2=4331.1 wire_length_um=3.8741e+05 power_mw=162.75 setup_slack_ns=0.075801 hold_slack_ns=0.00509
    tfo_top_narrow  cell_area_um2=4312.1 wire_length_um=3.0616e+05 power_mw=161.77 setup_slack_ns=0.032088 hold_slack_ns=0.007778

Static IR drop, from the runs' ir check::

    tfo_part        VDD 0.285 %  VSS 0.420 %  (share 0.5 %)
    tfo_top         VDD 2.194 %  VSS 2.141 %  (share 2.5 %)
    tfo_top_narrow  VDD 2.199 %  VSS 2.140 %  (share 2.5 %)

The bench of both tops, with the cut-user slots of the table-reuse case,
passed with line coverage of 99.45% and branch coverage of 98.67%, and the
mutant draw left the four survivors of runs/bench_mutants_01.rst (20, 23,
27 and 97), at 27 of 30 and 19 of 20. Own checks of both revisions (from
build/signoff_summary)::

    own-flat-func-slow-base      PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-base      PASS func fast hold WNS 0.0085 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-base      PASS core_clk skew 38.7 ps against 100 ps, func slow, 19618 registers
    own-skew-func-fast-base      PASS core_clk skew 28.6 ps against 100 ps, func fast, 19618 registers
    own-idle-power-base          PASS idle_power_pct 7.53 against 15, 4.5547 mW idle and 60.4841 mW at full load
    own-scan-shift-base          PASS 20 chains of tfo_top, 19619 flops, longest 1033, each pattern back after its length
    own-vt-top-routed-base       PASS tfo_top: SLVT 3.4% of 27636 cells (limit 32%)
    own-pins-top-base            PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0085 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-narrow    PASS core_clk skew 35.1 ps against 100 ps, func slow, 19618 registers
    own-skew-func-fast-narrow    PASS core_clk skew 33.3 ps against 100 ps, func fast, 19618 registers
    own-idle-power-narrow        PASS idle_power_pct 7.50 against 15, 4.4653 mW idle and 59.5064 mW at full load
    own-scan-shift-narrow        PASS 20 chains of tfo_top, 19619 flops, longest 1033, each pattern back after its length
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 3.4% of 27424 cells (limit 32%)
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept

Sign-off check times, longest: DRC 767 s (partition), 2,125 s (base top)
and 2,484 s (narrowed top); mutants 799, 1,927 and 2,218 s.

2 Layouts against reuse_cut_01 and release 1.2
----------------------------------------------

The layouts equal those of the record run reuse_cut_01 byte for byte (SHA-256
of the base top's DEF ff5360cc9375c55a…, of its final DEF 7a17e7ef6ce7a56e…,
of the narrowed top's final DEF 7bf161a8f4a3a06e…), so every figure of
that record's sections 2 and 3 holds for release 1.3. The partition's DEF,
netlist and parasitics are release 1.2's byte for byte (c240a21226de71f6…,
521fa6a7c4890db1…, ed309a9bc0c592fa…). Its GDS differs in its bytes from
release 1.2's, as each carries its write time; it was not compared by XOR,
since release 1.2's build was not at hand.

3 Judged GDS and hand-off
-------------------------

SHA-256 of the GDS files that the runs judged, from their report.json, and
of the hand-off folders' files, as ``make handoff`` compared them::

    judged   tfo_part        2afc9c83afea21b7...   hand-off tfo_part/tfo_part.gds        equal
    judged   tfo_top         92b43fff763831f7...   hand-off tfo_top/tfo_top.gds          equal
    judged   tfo_top_narrow  5fa5838e5675c08c...   hand-off tfo_top_narrow/tfo_top.gds   equal

After the hand-off, the picture command below ran with ``THREADS=4``. The
narrowed top's stages sum their thread count into their stamps, so that
make redid the narrowed top's stages from its floorplan to its final DEF.
The final DEF, database, netlist and parasitics came out byte-equal to the
judged ones. The narrowed top's judged GDS and the hand-off folders were not
rewritten (5fa5838e5675c08c... after it, as before); only the stock flow's
own copy of the GDS in the results folder was written again, with a new
write time.

4 Reports
---------

``make clock-baseline`` and ``make scan-report`` ran on the release build
for each revision. The clock baselines equal reuse_cut_01's line for line
(section 3 of that record). The scan reports, as base / narrowed:

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.3
=====================================  ======================  ======================
Longest core_clk chain                 1,034 / 1,034           1,033 / 1,033
Shift cycles per pattern               1,034 / 1,034           1,033 / 1,033
Top scan-link hold buffers             596 / 712               376 / 479
Links between top flops                18,731 / 19,511 um      19,041 / 18,720 um
Routed wire of scan-only nets          3,079 / 3,474 um        3,222 / 3,332 um
=====================================  ======================  ======================

5 Hand-off models
-----------------

The tops' mean core_clk register arrival from each run's clocks check, in
ps, is 368.7 (SS), 285.6 (TT) and 241.6 (FF) on the base and 374.2, 290.4
and 246.0 on the narrowed top. Each hand-off model's core_clk clock tree
path (first slew index, rising) and the early and late register means of
``tfo_top_CORNER_clock.txt`` enclose these means:

==========  ======  =====================  ===========================
Revision    Corner  Model clock tree path  Early and late register mean
==========  ======  =====================  ===========================
Base        SS      324.1 to 375.0         327.9 and 378.2
Base        TT      254.4 to 294.0         255.5 and 293.5
Base        FF      217.9 to 253.6         217.2 and 248.8
Narrowed    SS      338.7 to 386.7         332.3 and 383.8
Narrowed    TT      260.5 to 303.3         259.3 and 298.4
Narrowed    FF      218.8 to 260.7         220.8 and 253.3
==========  ======  =====================  ===========================

6 Pictures
----------

runs/release_05_tfo_top_routed.png and
runs/release_05_tfo_top_narrow_routed.png are the two tops' routed DEFs of
this run, drawn by the layout picture recipe of flow/layout.mk
(flow/scripts/save_picture.tcl, then scaled to 900 pixels) with the supply
straps and the layers above M4 left out.
