Layout runs
===========

1 Runs
------

Every layout run of either level is listed in the following table, in the
order in which it was made. Each run has a record of the same name. A
placed run is timed for setup at the slow corner (SS, 0.63 V, 100 C) with
5 % derates and 30 ps of uncertainty, on wires estimated from the placement
and with ideal clocks, and reaches no hold, global routing or DRC. A routed
run gives the sign-off command's worst setup and hold slack over both modes
and both corners on extracted parasitics, the global router's overflow and
the count of DRC markers. Utilization is standard-cell area, taps included,
over the rows, which the floorplan cuts around macros and their halos.

===============  ========  ===========  ========  =========  ========  =======  ========  ===  ==========  ===========
Run              Level     RTL          Stage     WNS (ps)   TNS (ps)  Hold     Overflow  DRC  Area (um2)  Utilization
===============  ========  ===========  ========  =========  ========  =======  ========  ===  ==========  ===========
place_part_01    tfo_part  cdc68d3 (1)  placed    +25.0      0         not run  not run   not  4,420       38.8 %
place_part_02    tfo_part  cdc68d3 (1)  placed    +11.1      0         not run  not run   not  4,397       48.6 %
place_top_01     tfo_top   cdc68d3 (1)  placed    -35.4      -35.4     not run  not run   not  4,241       22.7 %
place_top_02     tfo_top   cdc68d3 (1)  placed    +26.8      0         not run  not run   not  4,261       21.4 %
place_top_03     tfo_top   618e271 (2)  placed    -95.7      -558.7    not run  not run   not  4,262       21.4 %
place_top_04     tfo_top   618e271 (2)  placed    +78.4      0         not run  not run   not  4,248       21.4 %
place_part_03    tfo_part  9aa3f0a      placed    +31.9      0         not run  not run   not  4,363       48.3 %
place_top_05     tfo_top   9aa3f0a      placed    +67.8      0         not run  not run   not  4,255       21.5 %
part_full_01     tfo_part  a5b9dba      GDS       +26.3      0         +10.4    0 (3)     0    4,501       49.8 %
part_full_02     tfo_part  a5b9dba      sign-off  +26.3      0         +10.4    0 (3)     0    4,501       49.8 %
part_full_03     tfo_part  a5b9dba      sign-off  +26.3      0         +10.4    0 (3)     0    4,501       49.8 %
part_trial_02    tfo_part  a5b9dba (4)  sign-off  +24.2      0         +10.0    0         0    4,485       52.6 %
top_full_01      tfo_top   9aa3f0a      GDS       +71.1 (5)  0         +5.9     0         0    5,495       27.8 %
part_full_04     tfo_part  f439bb5      sign-off  +27.7      0         +10.4    0         0    4,472       52.6 %
top_full_02      tfo_top   f439bb5      sign-off  +58.0 (5)  0         +7.6     0         0    5,360       24.4 %
part_full_05     tfo_part  f439bb5      sign-off  +27.9      0         +8.6     0         0    4,447       52.3 %
top_full_03      tfo_top   f439bb5      sign-off  +81.1 (5)  0         +7.0     0         0    5,391       24.5 %
part_full_06     tfo_part  f439bb5      sign-off  +27.9      0         +8.6     0         0    4,447       52.3 %
top_hold_01      tfo_top   f439bb5 (6)  slack     +50.1 (5)  0         +9.1     0         not  not run     not run
top_hold_02      tfo_top   f439bb5 (6)  slack     +47.9 (5)  0         +8.3     0         not  not run     not run
part_full_07     tfo_part  f439bb5 (6)  recorded  +25.6      0         +6.1     0         not  4,350       52.0 %
top_full_04      tfo_top   f439bb5 (6)  recorded  +46.9 (5)  0         +2.3     0         not  4,498       21.5 %
narrow_01        tfo_top   f439bb5 (6)  slack     +42.2 (5)  0         +8.1     0         not  4,433       20.9 %
part_full_08     tfo_part  f439bb5 (6)  sign-off  +25.6      0         +6.1     0         0    4,350       52.0 %
top_full_05      tfo_top   f439bb5 (6)  sign-off  +46.9 (5)  0         +2.3     0         0    4,498       21.5 %
part_full_09     tfo_part  f439bb5 (6)  release   +25.6      0         +6.1     0         0    4,350       52.0 %
top_full_06      tfo_top   f439bb5 (6)  release   +46.9 (5)  0         +2.3     0         0    4,498       21.5 %
narrow_02        tfo_top   f439bb5 (6)  release   +42.2 (5)  0         +8.1     0         0    4,433       20.9 %
clock_trial_1    tfo_top   f439bb5 (6)  GDS       +20.5 (7)  0         +2.7     0         0    not read    not read
clock_trial_2    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +9.4     0         0    not read    not read
clock_trial_3    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +10.0    0         0    not read    not read
clock_trial_4    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +9.6     0         0    not read    not read
clock_trial_5    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +12.5    0         0    not read    not read
clock_trial_6    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +12.5    0         0    not read    not read
clock_trial_7    tfo_top   f439bb5 (6)  GDS       +15.0 (7)  0         +9.4     0         0    not read    not read
part_full_10     tfo_part  f439bb5 (6)  sign-off  +20.9      0         +12.8    0         0    4,353       52.0 %
top_full_07      tfo_top   f439bb5 (6)  sign-off  +44.5 (5)  0         +8.7     0         0    4,372       not read
part_full_11     tfo_part  f439bb5 (6)  sign-off  +24.5      0         +8.3     0         0    4,344       51.9 %
top_full_08      tfo_top   f439bb5 (6)  recorded  +80.3 (5)  0         +6.4     0         not  4,342       not read
narrow_03        tfo_top   f439bb5 (6)  recorded  +79.5 (5)  0         +8.4     0         not  4,316       not read
clock_trial_11   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +9.0     not read  not  not read    not read
clock_trial_12   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +10.2    not read  not  not read    not read
clock_trial_13   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +10.2    not read  not  not read    not read
clock_trial_14   tfo_top   f439bb5 (6)  tree      not run    not run   not run  not run   not  not read    not read
clock_trial_15   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +10.2    not read  not  not read    not read
clock_trial_16   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +10.2    not read  not  not read    not read
clock_trial_17   tfo_top   f439bb5 (6)  GDS       +13.1 (7)  0         +10.2    not read  not  not read    not read
part_full_12     tfo_part  f439bb5 (6)  release   +24.5      0         +8.3     0         0    4,344       51.9 %
top_full_09      tfo_top   f439bb5 (6)  release   +80.3 (5)  0         +6.4     0         0    4,342       not read
narrow_04        tfo_top   f439bb5 (6)  release   +79.5 (5)  0         +8.4     0         0    4,316       not read
narrow_05        tfo_top   f439bb5 (6)  recorded  +39.5 (5)  0         +4.7     0         not  4,399       not read
narrow_06        tfo_top   f439bb5 (6)  release   +39.5 (5)  0         +4.7     0         not  4,399       not read
narrow_07        tfo_top   f439bb5 (6)  recorded  +49.9 (5)  0         +8.2     0         not  4,311       not read
narrow_08        tfo_top   f439bb5 (6)  release   +49.9 (5)  0         +8.2     0         0    4,311       not read
scan_balance_01  tfo_top   f439bb5 (6)  recorded  +37.5 (5)  0         +11.2    0         not  4,417       not read
scan_balance_01  narrowed  f439bb5 (6)  recorded  +42.6 (5)  0         +10.0    0         not  4,449       not read
reuse_cut_01     tfo_top   61997d1      recorded  +75.8 (5)  0         +5.1     0         0    4,331       not read
reuse_cut_01     narrowed  61997d1      recorded  +32.1 (5)  0         +7.8     0         0    4,312       not read
===============  ========  ===========  ========  =========  ========  =======  ========  ===  ==========  ===========

(1) Netlists synthesized from the working tree between commits cdc68d3 and
618e271, with RTL changes not yet committed. The partition's is that of the
first synthesis in all four runs.

(2) The top's netlist from commit 618e271. The partition in these runs is
the netlist of the first synthesis, because the flow then kept a stale copy
of the partition's netlist (see place_part_03).

(3) No gcell edge over its tracks. 58 edges exceed the capacity less the
router's 25 % reserve, by one track each.

Layout scripts, constraints and the synthesis script were uncommitted
working-tree files in every run. Area is the placed standard-cell area of
the level alone; the top's excludes the partitions.

(4) A trial copy of the tree with the partition sized for the measured
growth and 10 % repair margins, built at three threads and not committed
(see part_trial_02).

(5) Sign-off slack of the top with the partitions timed by their models.
Flat timing of both levels read +17.8 ps setup (SS) and +5.9 ps hold (FF).

part_full_02 is the whole sign-off of part_full_01's layout made again with
``--record`` after the IR fix: every check passed but the record, which
failed only on its own pending row, since removed. Its figures are in
runs/signoff.csv. part_full_03 is the next whole run on the same layout,
which ended in SIGNOFF PASS.

From part_full_04 on, each run of either level is a layout to GDS and its
whole sign-off run with ``--record``, and its layout scripts are those of
the commit that its record names. part_full_04 and top_full_02 both ended in SIGNOFF PASS;
top_full_02's flat timing read +8.9 ps setup and +4.6 ps hold
(runs/checks_02.rst). Both were then built again with the macro placement
that keeps the partition's supply vias (part_full_05, top_full_03), and
both of those ended in SIGNOFF PASS too; top_full_03's flat timing read
+20.7 ps setup and +4.8 ps hold (runs/checks_03.rst). part_full_06 is a
whole run on part_full_05's layout without ``--record``, at commit 3a29763:
it ended in SIGNOFF PASS with the record check passed against the rows that
part_full_05 wrote (see runs/part_full_05.rst).

(6) The frozen RTL of f439bb5 with the elaboration check on LANES of commit
bf63440, which leaves both synthesized netlists byte-identical.

(7) Trial of the designed core_clk structure (runs/clock_trials_01.rst and
runs/clock_trials_02.rst):
WNS and hold are the project's own flat timing of both levels in the
functional mode, not the sign-off command's. Area was not read.

top_hold_01 and top_hold_02 are trial layouts of the top with the repair by
class (runs/top_hold_01.rst), checked for slack and slew only. part_full_07
and top_full_04 are the final layouts of both levels, whose figures were
recorded into runs/signoff.csv by runs of the checks that measure them.
narrow_01 is the narrowed revision on top_full_04 (runs/narrow_01.rst).
part_full_08 and top_full_05 are the whole runs of one make signoff from a
clean clone (runs/signoff_01.rst), whose layouts are byte-identical to
part_full_07 and top_full_04 but for the GDS time stamps.
part_full_09, top_full_06 and narrow_02 are the whole runs, with the
release bars, of one make signoff of both revisions from a clean clone of
commit 6f766aa (runs/release_01.rst): release 1.0. Their figures equal those
of part_full_08, top_full_05 and narrow_01.

clock_trial_1 to clock_trial_7 are the trials of the designed core_clk
structure of release 1.1 on the base top, with the partition of the trial
record's section 1 (runs/clock_trials_01.rst).

part_full_10 and top_full_07 are the whole runs with ``--record`` of the
release 1.1 candidate of commit 9cc1c92, built from a clean clone: the
partition failed its IR check (0.669% on VSS) and the top its levels check,
which reads the partition's report; DRC and LVS of the top passed. The
narrowed top of that commit had no whole run. part_full_11 is the
partition's whole run with ``--record`` of commit 3565b84, which ended in
SIGNOFF PASS, and top_full_08 and narrow_03 its tops, each checked and
recorded in the checks whose figures runs/signoff.csv holds, not in whole
runs (runs/signoff_02.rst).

clock_trial_11 to clock_trial_17 are trials of the top's tree on the
partition of part_full_11, each with its narrowed top, made from patches
against commit f0dc248 while release 1.1 ran (runs/clock_trials_02.rst).
None of them is in release 1.1. clock_trial_14 was stopped after the tree
stage.

part_full_12, top_full_09 and narrow_04 are the whole runs, with the
release bars, of one make signoff of both revisions from a clean clone of
commit f0dc248 (runs/release_02.rst): the partition and the base top ended
in SIGNOFF PASS with the figures of part_full_11 and top_full_08, whose
layouts they rebuilt byte for byte; the narrowed top failed its frozen
check, since its placement repair had rebuilt logic. narrow_05 is the
narrowed top laid out again after the fix (commit d448254), in the same
build folder, and recorded in the checks whose figures runs/signoff.csv
holds; narrow_06 is its whole run with the release bars at commit 4522e59,
stopped after it failed the electrical check. narrow_07 is the narrowed top
laid out again with 10 % slew margins (commit d754b0f) and recorded, and
narrow_08 its whole run with the release bars at commit a7699be, which
ended in SIGNOFF PASS.

clock_baseline_01 measures the core_clk structure of the release 1.0
layouts (part_full_09, top_full_06 and narrow_02) and makes no layout, so the
table has no row for it. Its record gives the figures.

release_03 (commit 75d7d40): one make signoff of all three levels with the
release bars from a clean clone with an empty build folder
(runs/release_03.rst): SIGNOFF PASS on tfo_part, tfo_top and tfo_top_narrow,
44 of 44 own-check and build items passing, record check passing on each
level; make handoff wrote all three folders, the narrowed GDS rewritten.

scan_baseline_01 measures the scan chains of release 1.1 on layouts
rebuilt from commit 75d7d40, equal to release_03's, and makes no layout.
scan_balance_01 (commits 0794682 and b1cbfe5) is the first layout of both
tops with balanced chains, recorded by partial sign-off runs that renewed
the setup, hold, area and wire figures in runs/signoff.csv; its DRC was
not run.

release_04 (commit 7935e30): one make signoff of all three levels with the
release bars from a clean clone with an empty build folder
(runs/release_04.rst): SIGNOFF PASS on tfo_part, tfo_top and tfo_top_narrow,
44 of 44 own-check and build items passing, record check passing on each
level. The partition rebuilt release 1.1's byte for byte, its GDS equal by
XOR, and the tops rebuilt scan_balance_01's figures, so the table has no
row for it. make handoff wrote all three folders, and each hand-off GDS
equals the one that its run judged. The power check of each top then ran
alone with ``--record`` and renewed the power rows of runs/signoff.csv.

part_wires_01 adds the floorplan check's test of the top's routed wires over
the partitions, and runs it on release_04's layouts (both pass) and on a
DEF with one wire on M4 or M5 over a partition (fails). It makes no layout.

reuse_cut_01 (commit 61997d1) lays out both tops again with the sequencer
that closes a cut user at the carrier end, by one make signoff with
``--record`` from a clean clone. The partition rebuilt release 1.2's byte
for byte, so the table has no partition row for it. Every sign-off run
passed, and the scan-shift items failed only against the old chain table,
which commit fe4ad8b renews.

release_05 (commit 021c810): one make signoff of all three levels with the
release bars from a clean clone with an empty build folder
(runs/release_05.rst): SIGNOFF PASS on tfo_part, tfo_top and tfo_top_narrow,
44 of 44 own-check and build items passing, lock and record checks passing
on each level. Its layouts equal reuse_cut_01's byte for byte, so the table
has no row for it. make handoff wrote all three folders, and each hand-off
GDS equals the one that its run judged.
