signoff_01: make signoff from a clean clone
===========================================

One ``make signoff`` rebuilt both levels from a clean clone of commit
94e46a1 with an empty build folder, and ran the sign-off command on the
partition (part_full_08) and then on the top (top_full_05), whose levels
check named the partition's run, and every own check on those layouts::

    git clone REPOSITORY main && cd main && ln -s EMPTY_FOLDER build
    make -j2 signoff

The partition's whole run went beside the top's layout and the own checks,
and the top's whole run alone after them. The clone was moved on to commit
096e9ee while the top's whole run went, before its record check: that
commit changes only runs/signoff.csv, whose top power figure was recorded
again with the partitions counted (see 3). Nothing else of the run read it.
The run took 134 minutes, 97 of them in the top's whole run.

1 Summary
---------

The run ended with one line per item, given in the following listing::

    build-part                   PASS routed DEF, netlist, parasitics, GDS and views in build/flow_layout
    signoff-part                 PASS tfo_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own-vt-part-synth            PASS tfo_part: SLVT 20.1% of 29226 cells (limit 32%)
    own-vt-part-routed           PASS tfo_part: SLVT 13.0% of 31666 cells (limit 32%)
    own-floorplan-part           PASS 11 checks of tfo_part
    own-util-part                PASS 52.0 % of the rows, routed target 54 % within 3 points
    own-logs-part                PASS 17 logs, no finding
    own-vt-top-synth             PASS tfo_top: SLVT 0.9% of 21164 cells (limit 32%)
    build-top-base               PASS routed DEF, netlist, parasitics and GDS in build/flow_layout/tfo_top
    signoff-top-base             PASS tfo_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own-flat-func-slow-base      PASS func slow setup WNS 0.0174 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_slow_setup.rpt)
    own-flat-func-fast-base      PASS func fast hold WNS 0.0017 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/func_fast_hold.rpt)
    own-flat-shift-slow-base     PASS shift slow setup WNS 0.8851 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_slow_setup.rpt)
    own-flat-shift-fast-base     PASS shift fast hold WNS 0.0017 ns TNS 0.0000 ns over 4 partitions (build/checks_power/tfo_top.flat/shift_fast_hold.rpt)
    own-skew-func-slow-base      PASS core_clk skew 55.0 ps against 100 ps, func slow, 19636 registers (build/checks_power/tfo_top.flat/skew_func_slow.txt)
    own-skew-func-fast-base      PASS core_clk skew 35.2 ps against 100 ps, func fast, 19636 registers (build/checks_power/tfo_top.flat/skew_func_fast.txt)
    own-skew-shift-slow-base     PASS core_clk skew 55.0 ps against 100 ps, shift slow, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_slow.txt)
    own-skew-shift-fast-base     PASS core_clk skew 35.2 ps against 100 ps, shift fast, 19636 registers (build/checks_power/tfo_top.flat/skew_shift_fast.txt)
    own-idle-power-base          PASS idle_power_pct 6.95 against 15, 4.1628 mW idle and 59.9138 mW at full load, standard cells only (estimate, fakeram7_128x64, fakeram7_64x256, fakeram_256x128, fakeram_256x64 typical-only; partition copies counted as the measured one)
    own-scan-shift-base          PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-base           PASS no control output unknown after reset; first beat taken 21 edges after the reset ended (build/checks_sims/tfo_top/reset_sim/netlist/sim.log)
    own-vt-top-routed-base       PASS tfo_top: SLVT 2.4% of 30026 cells (limit 32%)
    own-floorplan-top-base       PASS 12 checks of tfo_top
    own-channels-top-base        PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-base            PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-base            PASS 17 logs, no finding

The layouts are those of part_full_07 and top_full_04 (runs/top_hold_01.rst)
made again: the routed DEF, netlist and parasitics of both levels are
byte-identical to that build's, and only the GDS files differ, by their time
stamps.

2 Sign-off reports
------------------

The partition's run passed 28 checks, record included::

    PASS  record       20 of 20 items passed
    figures: synth_cells=29226 die_area_um2=14237 core_area_um2=13725 cell_area_um2=4349.8
             wire_length_um=2.007e+05 power_mw=32.055 setup_slack_ns=0.025558 hold_slack_ns=0.006081
    SIGNOFF PASS tfo_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run::

    PASS  electrical   13 of 13 items passed, 380 s
    PASS  slack        39 of 39 items passed, 382 s
    PASS  power        4 of 4 items passed, 1139 s
    PASS  ir           2 of 2 items passed, 1541 s
    PASS  drc          3 of 3 items passed, 5837 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_sustained_re_per_cycle=8 bench_latency_cycles=17 bench_load_start_ns=11898 bench_load_end_ns=19961 bench_idle_start_ns=30003 bench_idle_end_ns=33003 synth_cells=21164 die_area_um2=93405 core_area_um2=90711 cell_area_um2=4498.2 wire_length_um=3.8382e+05 power_mw=162.18 period_ns=1 setup_slack_ns=0.046881 hold_slack_ns=0.002283 timed_endpoints=34557 exceptions=10 excepted_endpoints=24 max_delays_ns=1
    SIGNOFF PASS tfo_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own
folder, which has no locked copy beside it; ``signoff lock`` passes in the
working folder. The DRC deck ran on samples of windows, as the command
draws them.

3 Record
--------

The figures of runs/signoff.csv come from recording runs of the checks
that measure them (placement, routing, power, slack, constrained and
exceptions) on part_full_07 and top_full_04. The top's first recording run
counted the partitions at their Liberty power alone, because the partition's
report that it named came from a run that judged no GDS (33.96 mW), so the
top's power was recorded again by a power run that named this run's
partition report (162.18 mW). The record check then compared every main
figure of both levels with those rows.

4 Before and after
------------------

The top's figures against top_full_03 are given in the following table.
Cells are the top's own standard cells without taps and fill, counted in the
routed netlist; the hold buffers are counted by make hold-classes.

===================================  ===============  ===============
Figure                               top_full_03      top_full_05
===================================  ===============  ===============
Cells after synthesis                21,164           21,164
Cells after layout                   38,169           30,027
Hold buffers                         7,392            4,600
Slew buffers of the repair           5,546            96
Tree cells (buffers and gates)       898              814
Setup slack, SS (sign-off)           +81.1 ps         +46.9 ps
Hold slack, FF (sign-off)            +7.0 ps          +2.3 ps
Flat setup, SS                       +20.7 ps         +17.4 ps
Flat hold, FF                        +4.8 ps          +1.7 ps
Clock arrival, core_clk, SS          498.8 ps         474.0 ps
core_clk skew, SS / FF (flat)        55.7 / 38.9 ps   55.0 / 35.2 ps
Top's own power, loaded / idle       14.92 / 3.94 mW  13.51 / 3.85 mW
Block standard cells, loaded / idle  61.56 / 4.28 mW  59.91 / 4.16 mW
Idle-power ratio (estimate)          6.95 %           6.95 %
IR drop, top (sign-off)              2.20 %           2.19%
===================================  ===============  ===============

The hold slack is thinner than before. Its worst path runs from the scan
inputs into the partitions' chains, which the flow times with the
partition's balanced model and sign-off with the real one
(runs/top_hold_01.rst, section 2). The flat hold of +1.7 ps is at the same
kind of endpoint. Both pass.

5 Not checked
-------------

The power and idle figures come from runs without cell delays, at TT, with
the four partitions counted as copies of the measured one, and rest on
typical-only SRAM views, so they are estimates. Skew was measured for
core_clk only, not tim_clk. The simulations run without delays, and the
reset simulation covers the power-up case only. The DRC deck ran on samples
of windows. The narrowed revision is not part of this run (its items join
with SIGNOFF_REVISIONS="base narrow"; see runs/narrow_01.rst).
