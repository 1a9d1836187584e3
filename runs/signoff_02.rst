signoff_02: sign-off runs of the designed clock structure
=========================================================

Two candidates of release 1.1 were built from clean clones with empty build
folders and taken through the sign-off command and the project's own
checks. The first, commit 9cc1c92, has the SLVT partition tree of trial 7
(runs/clock_trials_01.rst). Its partition failed the static IR check, and
the second, commit 3565b84, has the LVT partition tree that followed (trial
10). Neither run used the release bars, and no release run of either commit
has ended.

1 Commit 9cc1c92
----------------

The first pass was one make signoff with the release bars and the record
asked for together::

    git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
    make -j2 signoff SIGNOFF_FLAGS="--release --record"

It built the partition, the base top and the narrowed top to GDS and ran
all 41 own-check and build items, which passed, in 20 minutes (20:04 to
20:24 UTC). The three whole runs stopped at once, because the command does
not write the record in a release run::

    signoff-part  FAIL SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second pass ran make signoff again in the same clone and build folder
with ``SIGNOFF_FLAGS=--record``, which rebuilt nothing and ran every item
again. The own items passed as before. The whole runs ended as follows::

    signoff-part      FAIL tfo_part (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-top-base  FAIL tfo_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's drop on VSS was 0.669% against its share of 0.5%::

    drop/VDD pass 0.41786 % (at most 0.5), 2.92 mV at clkbuf_0_core_clk (2.43, 56.43)
    drop/VSS fail 0.66857 % (at most 0.5), 4.68 mV at _47387_ (35.964, 105.84)

The base top failed only its levels check, which reads the partition's
failing report. Every other check of the top passed, DRC and LVS among
them, on the trunk's M6 and M7 wires at double width and spacing. The top
read setup +44.5 ps at SS, hold +8.7 ps at FF and IR drop 2.21% (VDD) and
2.15% (VSS). Its mean core_clk arrival was 355.4, 277.0 and 235.6 ps at SS,
TT and FF. The narrowed top's whole run was stopped before its checks began,
once the partition's failure was known, so it has no verdict.

2 Commit 3565b84
----------------

The second candidate was built from a clean clone with ``make -j2
layout-part-full layout-top-full layout-top-narrow`` (THREADS=6). Its base
top is the same as trial 10's to the picosecond in every flat figure. The
partition then had a whole sign-off run with ``--record``, and each top a
run with ``--record`` of the checks whose figures are recorded (bench,
size, placement, routing, power, slack, constrained, exceptions), so that
runs/signoff.csv holds this commit's figures. All 41 own-check and build
items were run on the same layouts.

The partition's whole run ended in SIGNOFF PASS::

    SIGNOFF PASS tfo_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +24.5 ps at SS, hold +8.3 ps at FF, IR drop 0.28% (VDD) and
0.42% (VSS), and a mean core_clk arrival of 197.6, 148.6 and 121.3 ps at
SS, TT and FF. The base top's recorded checks passed, with setup +80.3 ps
at SS and hold +6.4 ps at FF by the partitions' models. Its power check
failed while the partition's run had not yet written its report, and on a
second try counted the partitions at their Liberty power only (34.57 mW),
with the levels check failing: the partition's run had been started with
the build folder named by its absolute path, so its report lists no GDS
among its inputs and no top can match it. The partition's whole run was
therefore made again through ``make`` with the build folder named as
``build``, again ending in SIGNOFF PASS with the same figures, and the
tops' power and levels checks after it, both passing, with 162.77 mW
(base) and 161.72 mW (narrowed) at full load, each partition counted with
the 32.05 mW of its own run. runs/signoff.csv holds these figures. Every own-check and build item of both revisions passed (41 of 41),
among them flat hold at FF of +9.2 ps (base) and +8.9 ps (narrowed), skew
of 57.0 and 47.4 ps at SS, and idle power of 7.37% and 7.23% of full load.

No whole run of either top was made on this commit, so DRC, LVS, IR and
the other checks of the tops that no figure records did not run on it.
They ran on commit 9cc1c92's base top, whose trunk, leaves and top scripts
are the same (section 1), and passed.

3 Clock structure against release 1.0
-------------------------------------

``make clock-baseline`` ran on the layouts of commit 3565b84 for both
revisions, with the power runs of the own idle-power items, as it ran on
release 1.0 (clock_baseline_01). The aims of release 1.1 are set against
both in the following table, base revision first.

==========================================  ========================  ========================  =====================
Figure                                      Release 1.0               Commit 3565b84            Aim
==========================================  ========================  ========================  =====================
Latest register, flat, SS                   509.4 / 484.0 ps          393.2 / 400.7 ps          at least 100 ps lower
Partition gate clock pins, SS               211.0-213.3 /             164.8-166.4 /             at most 170 ps
                                            180.2-187.0 ps            165.6-166.7 ps
Partition clock pins, spread, SS and FF     2.9, 3.5 / 6.5, 4.1 ps    1.0, 1.1 / 0.5, 0.6 ps    within 10 ps
Partition insertion, mean at SS             258.4 ps                  197.6 ps                  at most 190 ps
Partition model spread, SS                  27.6 ps                   17.4 ps                   at most 20 ps
Top hold buffers, all                       4,600 / 4,066             2,291 / 2,289
Register class                              2,259 / 1,948             1,302 / 961               at most half
Input-port class                            1,592 / 1,257             515 / 745                 lower
Scan link, SRAM pin, partition pin          423, 321, 5 /             276, 198, 0 /             not higher
                                            474, 347, 40              308, 53, 0
From a partition                            0 / 0                     0 / 222                   not higher
Top cells after layout, all but physical    30,033 / 29,504           27,639 / 27,484
Hold at FF, sign-off, top                   +2.3 / +8.1 ps            +6.4 / +8.4 ps            at least +5 ps
Hold at FF, flat                            +1.7 / +3.3 ps            +9.2 / +8.9 ps            at least +5 ps
Port registers against the mean, flat       not measured              -29.0 to +13.5 /          within 25 ps
                                                                      -17.0 to +25.5 ps
core_clk skew, flat, SS                     55.0 / 65.1 ps            57.0 / 47.4 ps            within 100 ps
Standard-cell power at full load            59.91 / 58.58 mW          60.50 / 59.45 mW          lower
Clock network (tree buffers and gates)      9.60 / 9.29 mW            10.69 / 10.29 mW          lower
Top clock network                           3.22 / 2.92 mW            4.20 / 3.80 mW
Partition clock network, each               1.59 mW                   1.62 mW
Idle against full load                      6.95 / 6.72 %             7.37 / 7.23 %             at most 15 %
==========================================  ========================  ========================  =====================

The port registers are the input registers of the west stream, the report
registers and the output registers of the east stream, and the mean is that
of every core_clk register of both levels, taken flat midway between early
and late arrival at SS and FF. The base top's east output registers reach
29.0 ps before the mean at SS and the narrowed top's 25.5 ps after it. The
sign-off command's port skew in the functional mode, which measures
against the top's own registers, read 18.0, 18.6 and 22.5 ps at SS, TT and
FF on the base top and 30.2, 28.1 and 27.1 ps on the narrowed top, against
its 50 ps bar.

The clock network's power rose by 1.09 mW (base) and 0.99 mW (narrowed),
almost all of it in the top: the top's leaves are built of SLVT buffers up
to BUFx24 and padded by 14 buffers in all to the partitions' registers,
and its 180 clock gates are SLVT. An LVT top (trial 9) drew less but needed
3,386 hold buffers. The partition's clock network stays 1.8% over release
1.0's with its LVT tree, and the register power, which carries the clock
pins, is 19.61 mW in the four partitions against 19.71 mW.

4 Interface
-----------

The sign-off command's mean core_clk arrival at the top's registers, with
the partitions' timing models, is the reference of the port budgets. It is
given in ps in the following table.

==========  ======================  ======================  ======================
Revision    SS, 1.0 and 3565b84     TT, 1.0 and 3565b84     FF, 1.0 and 3565b84
==========  ======================  ======================  ======================
Base        474.0, 365.3            344.8, 283.5            270.0, 240.2
Narrowed    435.4, 377.4            313.4, 292.8            243.7, 248.1
==========  ======================  ======================  ======================

No hand-off was made from these layouts, so the hand-off timing models were
not compared with the figures.
