release_01: release 1.0, make signoff of both revisions with the release bars
=============================================================================

One ``make signoff`` rebuilt the partition, the base top and the narrowed
top from a clean clone of commit 6f766aa with an empty build folder, and ran
the sign-off command on each with the release bars, under which nothing may
be open, and every own check of both revisions::

    git clone REPOSITORY main && cd main && ln -s EMPTY_FOLDER build
    make -j2 signoff SIGNOFF_FLAGS=--release

The clone stood in the project's own folder, so the lock check compared the
locked limits. The make used cores 0 to 11 of the machine. The partition's
whole run (part_full_09) went beside the tops' layouts and own checks, then
the base top's whole run (top_full_06) and the narrowed top's (narrow_02)
one after the other, each naming part_full_09 for its levels check. The run
started at 11:41 UTC and ended at 15:26 UTC (225 minutes); the two
whole runs of the tops took 95 and 94 minutes, most of it in DRC.

1 Summary
---------

The run ended with one line per item, given in the following listing::

    build-part                   PASS routed DEF, netlist, parasitics, GDS and views in build/flow_layout
    signoff-part                 PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-vt-part-synth            PASS tfo_part: SLVT 20.1% of 29226 cells (limit 32%)
    own-vt-part-routed           PASS tfo_part: SLVT 13.0% of 31666 cells (limit 32%)
    own-floorplan-part           PASS 11 checks of tfo_part
    own-util-part                PASS 52.0 % of the rows, routed target 54 % within 3 points
    own-logs-part                PASS 17 logs, no finding
    own-vt-top-synth             PASS tfo_top: SLVT 0.9% of 21164 cells (limit 32%)
    build-top-base               PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top
    signoff-top-base             PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-flat-func-slow-base      PASS func slow setup WNS 0.0174 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_slow_setup.rpt)
    own-flat-func-fast-base      PASS func fast hold WNS 0.0017 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_fast_hold.rpt)
    own-flat-shift-slow-base     PASS shift slow setup WNS 0.8851 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-base     PASS shift fast hold WNS 0.0017 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_fast_hold.rpt)
    own-skew-func-slow-base      PASS core_clk skew 55.0 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top.flat/skew_func_slow.txt)
    own-skew-func-fast-base      PASS core_clk skew 35.2 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top.flat/skew_func_fast.txt)
    own-skew-shift-slow-base     PASS core_clk skew 55.0 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_slow.txt)
    own-skew-shift-fast-base     PASS core_clk skew 35.2 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_fast.txt)
    own-idle-power-base          PASS idle_power_pct 6.95 against 15, 4.1628 mW idle and 59.9138 mW at full load, standard cells only (estimate ...)
    own-scan-shift-base          PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-base           PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top/reset_sim/netlist/sim.log)
    own-vt-top-routed-base       PASS tfo_top: SLVT 2.4% of 30026 cells (limit 32%)
    own-floorplan-top-base       PASS 12 checks of tfo_top
    own-channels-top-base        PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-base            PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-base            PASS 17 logs, no finding
    build-top-narrow             PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top_narrow
    signoff-top-narrow           PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults
    own-flat-func-slow-narrow    PASS func slow setup WNS 0.0137 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_slow_setup.rpt)
    own-flat-func-fast-narrow    PASS func fast hold WNS 0.0033 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/func_fast_hold.rpt)
    own-flat-shift-slow-narrow   PASS shift slow setup WNS 0.8818 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-narrow   PASS shift fast hold WNS 0.0033 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top_narrow.flat/shift_fast_hold.rpt)
    own-skew-func-slow-narrow    PASS core_clk skew 65.1 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_slow.txt)
    own-skew-func-fast-narrow    PASS core_clk skew 42.4 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_func_fast.txt)
    own-skew-shift-slow-narrow   PASS core_clk skew 65.1 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_slow.txt)
    own-skew-shift-fast-narrow   PASS core_clk skew 42.4 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top_narrow.flat/skew_shift_fast.txt)
    own-idle-power-narrow        PASS idle_power_pct 6.72 against 15, 3.9391 mW idle and 58.5784 mW at full load, standard cells only (estimate ...)
    own-scan-shift-narrow        PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-narrow         PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top_narrow/reset_sim/netlist/sim.log)
    own-vt-top-routed-narrow     PASS tfo_top_narrow: SLVT 1.5% of 29497 cells (limit 32%)
    own-floorplan-top-narrow     PASS 11 checks of tfo_top
    own-channels-top-narrow      PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-narrow          PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-narrow          PASS 14 logs, no finding
    ==== 44 passed, 0 failed

2 Sign-off reports
------------------

The partition's run (part_full_09)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1860 s
            note: the deck ran on 36 of the die's 156 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=29226 die_area_um2=14237 core_area_um2=13725 cell_area_um2=4349.8
             wire_length_um=2.007e+05 power_mw=32.055 setup_slack_ns=0.025558 hold_slack_ns=0.006081
    SIGNOFF PASS tfo_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base top's run (top_full_06)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 783 s
    PASS  ir           2 of 2 items passed, 1886 s
            note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 315 points of power.sources
    PASS  mutants      2 of 2 items passed, 4390 s
    PASS  drc          3 of 3 items passed, 5648 s
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=21164 die_area_um2=93405 core_area_um2=90711 cell_area_um2=4498.2
             wire_length_um=3.8382e+05 power_mw=162.18 setup_slack_ns=0.046881 hold_slack_ns=0.002283
    SIGNOFF PASS tfo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The narrowed top's run (narrow_02)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 202 s
            note: pins: frozen.except allows 260 changes
    PASS  slack        39 of 39 items passed, 671 s
    PASS  ir           2 of 2 items passed, 1572 s
            note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources
    PASS  mutants      2 of 2 items passed, 4610 s
    PASS  drc          3 of 3 items passed, 5635 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=21164 die_area_um2=85933 core_area_um2=83372 cell_area_um2=4432.8
             wire_length_um=3.0711e+05 power_mw=160.85 setup_slack_ns=0.042242 hold_slack_ns=0.008144
    SIGNOFF PASS tfo_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json carries ``"release": true`` and an empty ``not_run``
list. The lock check compares the two locked limits files with the
project's copies; the narrowed top's configuration includes only the top's
limits, so its lock check has one item. The narrowed top's ``frozen`` check
starts from the base's routed top of the same build and allows the 260 east
port bits to move, as its ``except`` entry states.

3 Own checks
------------

The own checks of both revisions measured the figures in the following
table.

==================================  ====================  ====================
Figure                              Base (top_full_06)    Narrowed (narrow_02)
==================================  ====================  ====================
Flat setup, SS (func; shift above)  +17.4 ps              +13.7 ps
Flat hold, FF (func and shift)      +1.7 ps               +3.3 ps
core_clk skew, SS / FF (flat)       55.0 / 35.2 ps        65.1 / 42.4 ps
Idle-power ratio (estimate)         6.95 %                6.72 %
SLVT share, routed top              2.4 % of 30,026       1.5 % of 29,497
Widest channel                      11.99 um              11.99 um
Scan shift, every chain             19,637 flops          19,637 flops
Reset simulation, routed netlist    pass (21 edges)       pass (21 edges)
Pin comparison with the base        pass                  pass, east edge -30.888 um
==================================  ====================  ====================

The scan shift simulation ran through all 20 chains of each revision. The
pin comparison of the narrowed top read a largest difference of 0 dbu
on all 73 north, 41 south and 262 west pins, and on the 260 east pins in
order, y and depth from the edge, with the pitch kept on 259 of 259 gaps.

4 Builds
--------

The sign-off command's reports name each input with its SHA-256. The main
layout files of this run were the following.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
tfo_part routed DEF             85a050558fa3fb8c42375f0510f5ade908c5fe8f1a003f736a861ea04ec98b54
tfo_part GDS                    b00ee30e515af34ee9ffffed126f29b15985861dbcc3b8e80e522aaed9e15584
tfo_top routed DEF (base)       bf1b7dc4a47641a575d6c86557cb861ee50aca6639b8ebcaf581baee9ebc4c80
tfo_top GDS (base)              98a8654c78dc21c5786fcee43001845e904ffa9e83e94e4df961e6baf3f0b72d
tfo_top routed DEF (narrowed)   0ff520014351aa5b3491eca55494bae79392f8f6dfb6f73ec78c4b3c61892c8e
tfo_top GDS (narrowed)          949f4deef6a8831e69f52745fd69f675fb1a35fd55fa37c665f29f82c5ddcbaa
==============================  ================================================================

The setup and hold slack, power, IR drop, cell area and the own checks'
figures (flat slack, skew, idle-power ratio, SLVT share, channels) of these
layouts are the same as those of part_full_08, top_full_05
(runs/signoff_01.rst) and narrow_01 (runs/narrow_01.rst), and the record
check of each run passed against the rows of runs/signoff.csv. The earlier builds were made on another
machine and their files were not kept, so the layouts were not compared
byte by byte. The committed pictures of the routed partition, base top and
narrowed top were drawn again from this run's DEF files by make
(runs/layout_tfo_part_routed.png, runs/layout_tfo_top_routed.png and the
narrowed layout's picture target): all three were the same pixel for pixel
as the committed ones, which stay.

5 Hand-off
----------

``make handoff`` then ran in the same clone, moved on to commit aa12849,
whose changes to the clone touch only the hand-off's parasitics file names
and documents; it rebuilt no layout and took one minute. It wrote three
folders under build/flow_layout/handoff: tfo_part (256 MB), tfo_top (312 MB)
and tfo_top_narrow (288 MB). Each holds the routed database, GDS, LEF
abstract, Liberty at SS, TT and FF, routed netlist, SPEF under each corner's
name, SDC of both modes, pin-order file and a README; each top's also holds
its pin comparison with the base pin file, which passed for both. The GDS
files handed off have the SHA-256 sums of section 4. Nothing of it is
committed.

6 Not checked
-------------

The power and idle figures come from runs without cell delays, at TT, with
the four partitions counted as copies of the measured one, and rest on
typical-only SRAM views, so they are estimates. Skew was measured for
core_clk only, not tim_clk. The simulations run without delays, and the
reset simulation covers the power-up case only. The DRC deck ran on samples
of windows, as the command draws them.
