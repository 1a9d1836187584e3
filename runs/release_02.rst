release_02: release 1.1, make signoff of both revisions with the release bars
=============================================================================

One ``make signoff`` rebuilt the partition, the base top and the narrowed
top from a clean clone of commit f0dc248 with an empty build folder, and ran
the sign-off command on each with the release bars, under which nothing may
be open, and every own check of both revisions::

    git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
    make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6

Commit f0dc248 carries the designed core_clk structure of commit 3565b84
and the record of its figures in runs/signoff.csv (runs/signoff_02.rst).
The clone stood in the project's own folder, so the lock check compared the
locked limits. The run started at 00:45 UTC and ended at 04:01 UTC (196
minutes). The partition's whole run (part_full_12) went beside the tops'
layouts and own checks and ended at 01:24; the base top's whole run
(top_full_09) took 79 minutes and the narrowed top's (narrow_04) 78, most
of it in DRC and the mutant checks. Trial layouts of runs/clock_trials_02.rst
were built on the same machine in other folders during the run.

The partition and the base top ended in SIGNOFF PASS. The narrowed top
failed one check, ``frozen`` (section 2), so this run did not sign off
release 1.1. In the same clone, moved on to each fix in turn, the narrowed
top was laid out again (section 3): after the fix of its repairs' logic
(commits 5d3e01e and d448254, narrow_05 and narrow_06) its whole run failed
the electrical check on one net, and after the 10 % slew margins of commit
d754b0f (narrow_07, recorded in commit a7699be) its whole run with the
release bars was made again and ended in SIGNOFF PASS (narrow_08, section
4). Release 1.1 therefore
rests on separate runs of the sign-off command in one build folder, not on
one ``make signoff`` from a clean clone of one commit, which the release
plan asks for; that run is still to be made.

1 Summary of the clean-clone run
--------------------------------

The run ended with one line per item, given in the following listing::

    build-part                   PASS routed DEF, netlist, parasitics, GDS and views in build/flow_layout
    signoff-part                 PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-vt-part-synth            PASS tfo_part: SLVT 20.1% of 29226 cells (limit 32%)
    own-vt-part-routed           PASS tfo_part: SLVT 11.1% of 31547 cells (limit 32%)
    own-floorplan-part           PASS 11 checks of tfo_part
    own-util-part                PASS 51.9 % of the rows, routed target 54 % within 3 points
    own-logs-part                PASS 17 logs, no finding
    own-vt-top-synth             PASS tfo_top: SLVT 0.9% of 21164 cells (limit 32%)
    build-top-base               PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top
    signoff-top-base             PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-flat-func-slow-base      PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_slow_setup.rpt)
    own-flat-func-fast-base      PASS func fast hold WNS 0.0092 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_fast_hold.rpt)
    own-flat-shift-slow-base     PASS shift slow setup WNS 0.8877 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-base     PASS shift fast hold WNS 0.0092 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_fast_hold.rpt)
    own-skew-func-slow-base      PASS core_clk skew 57.0 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top.flat/skew_func_slow.txt)
    own-skew-func-fast-base      PASS core_clk skew 42.7 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top.flat/skew_func_fast.txt)
    own-skew-shift-slow-base     PASS core_clk skew 57.0 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_slow.txt)
    own-skew-shift-fast-base     PASS core_clk skew 42.7 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_fast.txt)
    own-idle-power-base          PASS idle_power_pct 7.37 against 15, 4.4581 mW idle and 60.4967 mW at full load, standard cells only (estimate ...)
    own-scan-shift-base          PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-base           PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top/reset_sim/netlist/sim.log)
    own-vt-top-routed-base       PASS tfo_top: SLVT 3.8% of 27632 cells (limit 32%)
    own-floorplan-top-base       PASS 12 checks of tfo_top
    own-channels-top-base        PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-base            PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-base            PASS 17 logs, no finding
    build-top-narrow             PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top_narrow
    signoff-top-narrow           FAIL tfo_top_narrow (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_slow_setup.rpt)
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0089 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_fast_hold.rpt)
    own-flat-shift-slow-narrow   PASS shift slow setup WNS 0.8793 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-narrow   PASS shift fast hold WNS 0.0089 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_fast_hold.rpt)
    own-skew-func-slow-narrow    PASS core_clk skew 47.4 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_slow.txt)
    own-skew-func-fast-narrow    PASS core_clk skew 43.2 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_fast.txt)
    own-skew-shift-slow-narrow   PASS core_clk skew 47.4 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_slow.txt)
    own-skew-shift-fast-narrow   PASS core_clk skew 43.2 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_fast.txt)
    own-idle-power-narrow        PASS idle_power_pct 7.23 against 15, 4.2999 mW idle and 59.4523 mW at full load, standard cells only (estimate ...)
    own-scan-shift-narrow        PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-narrow         PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top_narrow/reset_sim/netlist/sim.log)
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 4.0% of 27477 cells (limit 32%)
    own-floorplan-top-narrow     PASS 11 checks of tfo_top
    own-channels-top-narrow      PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-narrow          PASS 14 logs, no finding
    ==== 43 passed, 1 failed

2 Sign-off reports of the clean-clone run
-----------------------------------------

The partition's run (part_full_12)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  clocks       10 of 10 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1903 s
            note: static, with ideal supplies: VDD at the 560 points of power.sources; VSS at the 551 points of power.sources
    PASS  drc          3 of 3 items passed, 2027 s
            note: the deck ran on 36 of the die's 156 windows; --seed draws others
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=29226 die_area_um2=14237 core_area_um2=13725 cell_area_um2=4344
             wire_length_um=1.9704e+05 power_mw=32.05 setup_slack_ns=0.024481 hold_slack_ns=0.0083
    SIGNOFF PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base top's run (top_full_09)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 649 s
    PASS  clocks       16 of 16 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1435 s
            note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 315 points of power.sources
    PASS  drc          3 of 3 items passed, 4719 s
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=21164 die_area_um2=93405 core_area_um2=90711 cell_area_um2=4341.9
             wire_length_um=3.788e+05 power_mw=162.77 setup_slack_ns=0.080279 hold_slack_ns=0.006449
    SIGNOFF PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The narrowed top's run (narrow_04)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  frozen       4 of 5 items passed, 141 s
            fail logic: 1097 changes: u_dmrs_gen.x1_stream[0] (its logic differs from clockgate$_178.GCLK, remap9956.Y on), u_dmrs_gen.x1_stream[10] (its logic differs from clockgate$_178.GCLK, remap9956. ...
            note: pins: frozen.except allows 260 changes
    PASS  slack        39 of 39 items passed, 485 s
    PASS  clocks       16 of 16 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1270 s
            note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources
    PASS  drc          3 of 3 items passed, 4652 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=21164 die_area_um2=85933 core_area_um2=83372 cell_area_um2=4315.6
             wire_length_um=3.0209e+05 power_mw=161.72 setup_slack_ns=0.079541 hold_slack_ns=0.00843
    SIGNOFF FAIL tfo_top_narrow (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

Each report.json carries ``"release": true`` and an empty ``not_run``
list. The record check of each run compared its figures with the rows of
runs/signoff.csv that the candidate's runs wrote (runs/signoff_02.rst), and
passed. The mutant checks pass with surviving mutants that their notes
name; the bench is locked for this release and was not changed.

The narrowed top's ``frozen`` check compares its netlist with the base's
routed top, and allows only sizes, buffers, inverter pairs, cloned gates
and swaps of like pins in the logic. It found 1,097 registers whose logic
differs, behind 25 cones that the setup repair after placement had
rebuilt: the narrowed configuration set the stock flow's ``SKIP_PIN_SWAP``,
which the stock flow hands only to the stages that it lists for it (the
tree and global routing), so the repair after placement, which reads it
in the place stage, ran without it. Release 1.0's narrowed flow edited
that repair's text instead, which release 1.1 replaced by variables. The
project's own checks do not compare logic, and the candidate's records
(runs/signoff_02.rst) had not run ``frozen`` on the narrowed top.

3 Fix and rebuild
-----------------

Commit d448254 makes the repair after placement read the project's own
``KEEP_LOGIC``, which the narrowed configuration sets, and commit 5d3e01e
passes the same setting to the repair on extracted wires. In the clone,
moved on to commit d448254, ``make layout-part-full layout-top-full
layout-top-narrow THREADS=6`` ran again: the changed scripts' dates made
the partition and the base top run again from detailed placement, and both
came out byte for byte as before in their routed DEF, netlist and
parasitics. Their GDS files were written again with new time stamps, which
are the only bytes that differ (every BGNLIB and BGNSTR date); since the
sign-off command's levels check asks the partition's run to have judged
the same GDS, both files were given back the time stamps of the files that
part_full_12 and top_full_09 judged (00:49:13 and 01:06:01 UTC), and their
SHA-256 then equals the one in those runs' reports. The narrowed top was
laid out again from placement, its placement repair printing that it kept
the logic, and its GDS was written again with the partition's restored
file inside.

The narrowed top's ``frozen`` check alone then passed (5 of 5 items), and
its figures were recorded with ``--record`` (narrow_05, commit 4522e59).
Its whole run with the release bars (narrow_06) then failed the electrical
check, as its log read::

    FAIL  electrical   11 of 13 items passed, 624 s
            fail slew/func/SS: 3 pins over; worst scan_en_tree_1_537/A 0.3289 ns (at most 0.32), load_slew11653/A 0.3289 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst scan_en_tree_1_537/A 0.3289 ns (at most 0.32), load_slew11653/A 0.3289 ns (at most 0.32)

The net, of the scan enable tree, was driven by a BUFx2 over about 135 um
to eight loads. The run was stopped there, and its folder was emptied by
the next run. While it ran, the make target of the narrowed top's picture,
called at four threads, laid the narrowed top out again in the same folder,
since the thread count is part of its stages' content stamps; its routed
DEF came out with the same SHA-256, and its GDS file was not rewritten. narrow_05 had also read hold at FF of +4.7 ps at sign-off and
+3.3 ps flat. Commit d754b0f gives the narrowed top's design repairs 10 %
margins on slew and capacitance, as the partition's have; the narrowed top
was laid out again from its floorplan, passed the frozen, electrical and
clocks checks (``--only``), its recorded checks with ``--record``
(narrow_07, committed as a7699be: setup +49.9 ps and hold +8.2 ps at
sign-off, 4,311 um2 of cells, 303,081 um of wire and 161.73 mW) and all its
own checks::

    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0131 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_slow_setup.rpt)
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0086 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_fast_hold.rpt)
    own-flat-shift-slow-narrow   PASS shift slow setup WNS 0.8685 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-narrow   PASS shift fast hold WNS 0.0086 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_fast_hold.rpt)
    own-skew-func-slow-narrow    PASS core_clk skew 47.4 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_slow.txt)
    own-skew-func-fast-narrow    PASS core_clk skew 36.2 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_fast.txt)
    own-skew-shift-slow-narrow   PASS core_clk skew 47.4 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_slow.txt)
    own-skew-shift-fast-narrow   PASS core_clk skew 36.2 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_fast.txt)
    own-idle-power-narrow        PASS idle_power_pct 7.36 against 15, 4.3767 mW idle and 59.4660 mW at full load, standard cells only (estimate ...)
    own-scan-shift-narrow        PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-narrow         PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top_narrow/reset_sim/netlist/sim.log)
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 3.5% of 27380 cells (limit 32%)
    own-floorplan-top-narrow     PASS 11 checks of tfo_top
    own-channels-top-narrow      PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-narrow          PASS 14 logs, no finding
    build-top-narrow             PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top_narrow

4 Narrowed top's release run
----------------------------

In the same clone at commit a7699be the narrowed top's whole run was made
with the release bars, naming part_full_12 for its levels check::

    signoff run --release -j 4 -D build=build -D part=build/flow_layout \
        -D part_report=build/signoff/tfo_part.full/report.json \
        signoff/tfo_top_narrow.toml --out build/signoff/tfo_top_narrow.full

It started at 05:33 and ended at 06:54 UTC. Its report (narrow_08)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 169 s
            note: pins: frozen.except allows 260 changes
    PASS  slack        39 of 39 items passed, 610 s
    PASS  clocks       16 of 16 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1548 s
            note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources
    PASS  drc          3 of 3 items passed, 4813 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=21164 die_area_um2=85933 core_area_um2=83372 cell_area_um2=4310.7
             wire_length_um=3.0308e+05 power_mw=161.73 setup_slack_ns=0.049861 hold_slack_ns=0.008206
    SIGNOFF PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Its report.json carries ``"release": true`` and an empty ``not_run`` list,
and its record check passed against the rows of commit a7699be. The
partition's GDS that its levels check found judged is part_full_12's.

5 Own checks and builds
-----------------------

The own checks of both revisions measured the figures in the following
table: the base's from the clean-clone run, the narrowed top's from its
runs after the fixes (narrow_07).

==================================  ====================  ====================
Figure                              Base (top_full_09)    Narrowed (narrow_07)
==================================  ====================  ====================
Flat setup, SS (func; shift above)  +13.1 ps              +13.1 ps
Flat hold, FF (func and shift)      +9.2 ps               +8.6 ps
core_clk skew, SS / FF (flat)       57.0 / 42.7 ps        47.4 / 36.2 ps
Idle-power ratio (estimate)         7.37 %                7.36 %
SLVT share, routed top              3.8 % of 27,632       3.5 % of 27,380
SLVT share, routed partition        11.1 % of 31,547      same partition
Widest channel                      11.99 um              11.99 um
Scan shift, every chain             19,637 flops          19,637 flops
Reset simulation, routed netlist    pass (21 edges)       pass (21 edges)
Pin comparison with the base        pass                  pass
==================================  ====================  ====================

The layouts of the partition and the base top are byte for byte those of
the candidate's build from a clean clone of commit 3565b84 (part_full_11
and top_full_08) in their routed DEF, netlists and parasitics. The main
files of release 1.1 have the following SHA-256.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
tfo_part routed DEF             c240a21226de71f6165ea7efc7476b8f2aba7788be8c27ce73ea0699a82a6d53
tfo_part GDS                    81beeb7010a43b2486b99d973bec2e4673918e364236a5fd851c1d4340ca7626
tfo_top routed DEF (base)       4c85ffc68c9f9a2d0403a39cfad733c8b8d9b81603e3197a30d86073c2f46abf
tfo_top GDS (base)              31ffde02118f5669b82a2acfa2d1da20221e1deaa182106b83e9a226b4e75934
tfo_top routed DEF (narrowed)   d3ed5e5edf95ac669e827cbe939a4e1d7a0ed206e810a5a69c7a8b2ca3b45c59
tfo_top GDS (narrowed)          25d8df55ff2336129536906e51261f7fcc8713ba663fa486b6dd5dfbf12228e8
==============================  ================================================================

6 Hand-off
----------

``make handoff`` then ran in the same clone at commit a7699be, at six
threads; it laid nothing out again and took under a minute. It wrote three
folders under build/flow_layout/handoff: tfo_part (254 MB), tfo_top
(306 MB) and tfo_top_narrow (283 MB), each with the routed database, GDS,
LEF abstract, Liberty at SS, TT and FF with the register clock arrivals
beside them, routed netlist, SPEF under each corner's name, SDC of both
modes, pin-order file and a README; each top's also holds its pin
comparison with the base pin file, which passed for both. The GDS files
handed off have the SHA-256 of section 5, those that part_full_12,
top_full_09 and narrow_08 judged. Each top's Liberty and clock arrival
files equal, byte for byte, those of the earlier ``make handoff`` in a copy
of this build folder from which the integration notes were written. Nothing
of it is committed.

7 Interface figures
-------------------

The mean core_clk arrival at the top's registers, which the port budgets
refer to, is given in ps in the following table as the sign-off command's
clocks check read it (functional mode, with the partitions' timing models):
the base's in top_full_09, the narrowed top's in narrow_07, against release
1.0's (runs/release_01.rst).

==========  ======================  ======================  ======================
Revision    SS, 1.0 and 1.1         TT, 1.0 and 1.1         FF, 1.0 and 1.1
==========  ======================  ======================  ======================
Base        474.0, 365.3            344.8, 283.5            270.0, 240.2
Narrowed    435.4, 368.7            313.4, 289.1            243.7, 247.3
==========  ======================  ======================  ======================

The hand-off timing models' core_clk clock tree paths and the register
means beside them enclose these figures at every corner of both revisions;
the integration notes, section 3, give them.

8 Not checked
-------------

The power and idle figures come from runs without cell delays, at TT, with
the four partitions counted as copies of the measured one, and rest on
typical-only SRAM views, so they are estimates. Skew was measured for
core_clk only, not tim_clk. The simulations run without delays, and the
reset simulation covers the power-up case only. The DRC deck ran on samples
of windows, as the command draws them. The aims of release 1.1 that the
README lists as missed are not sign-off items and did not fail these runs.
No single ``make signoff`` from a clean clone of commit 4522e59 or later was
made.
