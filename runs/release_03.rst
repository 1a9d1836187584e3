release_03: release 1.1, one make signoff of all three levels from a clean clone
===============================================================================

One ``make signoff`` rebuilt the partition, the base top and the narrowed
top from a clean clone of commit 75d7d40 with an empty build folder, on a
newly set-up machine with the tool versions of tools/README.rst, and ran
the sign-off command on each with the release bars and every own check of
both revisions::

    git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
    env HOME= make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6
    env HOME= make handoff THREADS=6

The run started at 11:28 UTC on 2026-12-22 and ended at 14:12 UTC (164
minutes); ``make handoff`` ended at 14:14 UTC. Both exited 0. Commit 75d7d40
carries the design of release_02 with the narrowed top's fixes (commits
5d3e01e, d448254, d754b0f) and their record in runs/signoff.csv (commit
a7699be).

1 Result
--------

All three runs ended in SIGNOFF PASS with the release bars, and all 44
own-check and build items passed (``==== 44 passed, 0 failed``)::

    SIGNOFF PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json carries ``"release": true`` and an empty ``not_run``
list. The record check passed on each level (20, 21 and 21 items), so the
figures equal the rows of runs/signoff.csv. Figures of the three runs::

    tfo_part        cell_area_um2=4344   wire_length_um=1.9704e+05 power_mw=32.05  setup_slack_ns=0.024481 hold_slack_ns=0.0083
    tfo_top         cell_area_um2=4341.9 wire_length_um=3.788e+05  power_mw=162.77 setup_slack_ns=0.080279 hold_slack_ns=0.006449
    tfo_top_narrow  cell_area_um2=4310.7 wire_length_um=3.0308e+05 power_mw=161.73 setup_slack_ns=0.049861 hold_slack_ns=0.008206

Own checks, narrowed top (the base's and the partition's equal release_02's
line for line)::

    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0086 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-narrow    PASS core_clk skew 47.4 ps against 100 ps, func slow, 19636 registers
    own-skew-func-fast-narrow    PASS core_clk skew 36.2 ps against 100 ps, func fast, 19636 registers
    own-idle-power-narrow        PASS idle_power_pct 7.36 against 15, 4.3767 mW idle and 59.4660 mW at full load (estimate)
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 3.5% of 27380 cells (limit 32%)
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept

Sign-off check times (seconds from the run's start), longest: DRC 1,560
(partition), 3,953 (base top), 3,973 (narrowed top); mutants 1,589, 3,345
and 3,134.

2 Judged GDS and hand-off
-------------------------

SHA-256 of the GDS files that the runs judged, from their report.json, and
of the hand-off folders' files::

    judged   tfo_part        e42bddd833b504f1...   hand-off tfo_part/tfo_part.gds        e42bddd833b504f1...  equal
    judged   tfo_top         f0e1995b9444c89d...   hand-off tfo_top/tfo_top.gds          f0e1995b9444c89d...  equal
    judged   tfo_top_narrow  9916450bc2ed87f5...   hand-off tfo_top_narrow/tfo_top.gds   afc2431f8c631722...  differs

``make handoff`` wrote the narrowed top's GDS again (14:14 UTC) before
copying it, so its bytes differ from those that the narrowed run judged;
the file's size is the same (95,345,214 bytes). The judged file no longer
exists, so this record cannot say whether the two differ only by the GDS
time stamps, as they did in release_02. This is open: the narrowed GDS
stage's inputs are followed by date somewhere in the hand-off's chain, not
by content only.
