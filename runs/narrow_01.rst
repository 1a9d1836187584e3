narrow_01: the narrowed revision's first layout
===============================================

The narrowed revision was built by make on the routed base top of
top_full_04, in the same build folder, at six threads::

    make BUILD=build/f1 THREADS=6 layout-top-narrow
    make BUILD=build/f1 THREADS=6 NARROW_IR_REPORT=build/f1/rec_part/report.json ir-top-narrow
    signoff run signoff/tfo_top_narrow.toml -D build=build/f1 -D part=build/f1/flow_layout -D base=build/f1 \
        -D part_report=build/part_v3/signoff/report.json \
        --only slack,electrical,frozen,placement,goals --out build/f1/so_narrow1 -j 4

The narrowing script (flow/tfo_top_narrow/narrow.tcl) reads a copy of the
base's routed database, removes fill, taps, the tree, the repair buffers and
every signal wire, moves the die and core edges in by 30.888 µm, cuts the
rows and the strip's keep-out, moves the east pins to the new edge at the
same y and builds the grid again with the base's grid script. The stock
flow then places, builds the tree, routes and writes the GDS from there,
with the base's hooks and settings, except that the repairs swap no pins
and rebuild no logic, and the chains keep the base's order. The layout took
about 5 minutes.

1 Results
---------

The figures are given in the following table. The partition's report for
the slack run was that of part_full_05, whose models the slack does not use
for the partition's power.

================================  ============================  ==========================
Figure                            narrow_01                     Base, top_full_04
================================  ============================  ==========================
Die                               355.212 × 241.92 µm           386.10 × 241.92 µm
Die area goal                     85,933 µm2 (at most 85,935)   93,405 µm2 (at most 93,410)
Setup slack, SS                   +42.2 ps                      +46.9 ps
Hold slack, FF                    +8.1 ps                       +2.3 ps
Frozen (ports, logic, pin order   PASS, 5 of 5                  not applicable
and shapes, east pins excepted)
Electrical                        PASS, 13 of 13                PASS, 13 of 13
Pins against the base pin file    PASS, 636 pins, east edge     PASS
                                  moved 30.888 µm, pitch kept
Scan chains                       base order, 6,357 flops       reordered by leaf
Bump pads kept                    VDD 35 of 40, VSS 35 of 35    all
IR drop, worst rail               2.20 %                        2.19%
================================  ============================  ==========================

The frozen check counted 6,033 cells added, 6,562 removed and 2,440 resized
against the base, all of them buffers or sizes, with the logic unchanged.
The goals check failed in this run only because the bench did not run with
it (bench_sustained_re_per_cycle and bench_latency_cycles not measured).

2 IR drop
---------

The sign-off command cannot judge IR drop before routing: with --early it
takes no --only, and an unrouted DEF gives no extraction for the workload's
power. ir-top-narrow therefore runs the grid and IR checks on the routed
database before fill and the final report, which is as soon as the command
allows. Both checks passed::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources

The worst rail read 1.60% (11.2 mV), but that figure leaves out the
partitions' workload power. The partition's report named for the run came
from part_full_07's recording run, which ran only some checks and judged no
GDS, so the command took the partitions at their Liberty power alone, as it
states for a macro without a report. The run was made again with the
partition and whole report of part_full_08 (runs/signoff_01.rst), whose GDS
that run judged, with CLONE standing for that run's clean clone::

    make BUILD=build/f1 THREADS=6 NARROW_IR_PART=CLONE/build/flow_layout \
        NARROW_IR_REPORT=CLONE/build/signoff/tfo_part.full/report.json ir-top-narrow
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed

The worst rail then dropped 2.20% (15.4 mV) against the top's share of
2.5%, with the five VDD pads of the east column gone; with the partition's
0.37% the total is 2.57% against 3%.

3 Own checks
------------

The project's own checks of make signoff ran on the narrowed layout as
items of their own (SIGNOFF_REVISIONS="base narrow", each item alone), with
the partition of part_full_07. Their lines are given in the following
listing::

    own-flat-func-slow-narrow: PASS func slow setup WNS 0.0137 ns TNS 0.0000 ns over 4 partitions
    own-flat-func-fast-narrow: PASS func fast hold WNS 0.0033 ns TNS 0.0000 ns over 4 partitions
    own-flat-shift-slow-narrow: PASS shift slow setup WNS 0.8818 ns TNS 0.0000 ns over 4 partitions
    own-flat-shift-fast-narrow: PASS shift fast hold WNS 0.0033 ns TNS 0.0000 ns over 4 partitions
    own-skew-func-slow-narrow: PASS core_clk skew 65.1 ps against 100 ps, func slow, 19636 registers
    own-skew-func-fast-narrow: PASS core_clk skew 42.4 ps against 100 ps, func fast, 19636 registers
    own-skew-shift-slow-narrow: PASS core_clk skew 65.1 ps against 100 ps, shift slow, 19636 registers
    own-skew-shift-fast-narrow: PASS core_clk skew 42.4 ps against 100 ps, shift fast, 19636 registers
    own-scan-shift-narrow: PASS 20 chains of tfo_top, 19637 flops, each pattern back after its length
    own-reset-sim-narrow: PASS no control output unknown after reset; first beat taken 21 edges after the reset ended
    own-vt-top-routed-narrow: PASS tfo_top_narrow: SLVT 1.5% of 29497 cells (limit 32%)
    own-floorplan-top-narrow: PASS 11 checks of tfo_top
    own-channels-top-narrow: PASS widest channel between partitions 11.99 um, limit 12.0 um
    own-pins-top-narrow: PASS 636 signal pins, north, south and west unmoved, east in order with spacing kept
    own-logs-top-narrow: PASS 14 logs, no finding
    own-idle-power-narrow: PASS idle_power_pct 6.72 against 15, 3.9391 mW idle and 58.5784 mW at full load,
                           standard cells only (estimate, ... typical-only; partition copies counted as the measured one)

The floorplan check first failed for want of a floorplan description of the
narrowed top. flow/tfo_top_narrow/narrow_plan.py now writes one from the
base's, with the narrowed die, core and east column and without the strip's
keep-out, and the check then passed. The idle-power ratio is an estimate,
as for the base: power at TT from a run without cell delays, the partitions
counted as copies of the measured one, typical-only SRAM views. The layout is drawn in
runs/layout_tfo_top_narrow_routed.png. Made again after the floorplan
stage had rerun, the layout gave the same final DEF.

4 Recording run
---------------

The narrowed revision's figures were recorded in runs/signoff.csv by a run
of every check except drc and mutants on the same layout (the mutants run on
the RTL and bench that the base shares; DRC was left for the whole run)::

    signoff run signoff/tfo_top_narrow.toml --record -j 4 -D build=build/f1 \
        -D part=build/f1/flow_layout -D base=build/f1 \
        -D part_report=CLONE/build/signoff/tfo_part.full/report.json \
        --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record \
        --out build/f1/rec_narrow

where CLONE is the clean clone of signoff_01. It passed 27 checks (lock,
design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, power, ir, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals)
and failed levels: the partition's GDS in build/f1 differs from the one
that signoff_01 judged by its time stamps only, so the top counted the
partitions at Liberty power (32.628 mW). A second run,
``--only power,levels,record`` with ``-D part`` at the clean clone's layout
folder, passed levels and recorded power_mw = 160.847 (each partition at
the 32.05 mW of its own run). 19 figures of tfo_top_narrow stand in
runs/signoff.csv: setup slack 0.042242 ns, hold slack 0.008144 ns, die
85,932.9 µm², wire length 307,115 µm, 34,557 timed endpoints.

5 Not run
---------

DRC and the mutants on the narrowed revision, the whole make signoff of
both revisions and the release runs were not part of this run. They ran in
the release run (runs/release_01.rst), where the narrowed revision's whole
run narrow_02 ended in SIGNOFF PASS with the release bars.
