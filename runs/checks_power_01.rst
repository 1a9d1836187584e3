checks_power_01: idle power, flat timing and skew of top_full_01
=================================================================

The routed top of top_full_01, with the routed partition of part_full_01 in
each of its four places, was measured for the three targets that the
sign-off command does not judge: the idle-power ratio, flat timing across
the hierarchy and core_clk skew across the hierarchy. The tree was at commit
63df93e, and at 899c2bc for the make run of idle-power (that commit touched
only the netlist simulations). The make targets ``idle-power``,
``flat-timing`` and ``clock-skew`` and the power window variables of both
sign-off configurations were added to it but not yet committed. Every run
was pinned to CPUs 11 to 14. All three targets passed.

1 Idle power
------------

Both configurations now take the power window from the variables
``power_from`` and ``power_to``, which default to the bench's
``load_start_ns`` and ``load_end_ns``. The power check alone ran at each
level over the loaded window (pass 2 of the workload's second slot) and over
the idle window (the bench's 3,000 idle cycles after the last beat has
drained), and ``idle_power.py`` added up the standard cells. The whole
measurement is one command, which took 985 s::

    make idle-power CHECK_TOP_BUILD=build/top_full CHECK_PART_BUILD=build/part_full/synth \
        CHECK_PART=build/part_full CHECK_CPUS=11-14 CHECKS_OUT=build/checks_power/make

It runs the partition's pair and then the top's, each pair side by side and
each run with ``-j 2``, and then the ratio::

    signoff run --only power -j 2 signoff/tfo_part.toml -D build=build/part_full/synth \
        -D part=build/part_full [-D power_from=idle_start_ns -D power_to=idle_end_ns] \
        --out build/checks_power/make/tfo_part.{load,idle}
    signoff run --only power -j 2 signoff/tfo_top.toml -D build=build/top_full \
        -D part=build/part_full -D part_report=build/checks_power/make/tfo_part.load/report.json \
        [-D power_from=idle_start_ns -D power_to=idle_end_ns] --out build/checks_power/make/tfo_top.{load,idle}
    python3 scripts/idle_power.py --load build/checks_power/make/tfo_top.load \
        --load 'build/checks_power/make/tfo_part.load*4' --idle build/checks_power/make/tfo_top.idle \
        --idle 'build/checks_power/make/tfo_part.idle*4'

The power checks took about 650 s at the partition and 330 s at the top.
The top's runs took no power for the partitions from the report of that
run (their notes list tfo_part among the cells whose power is only what
Liberty states), which leaves the ratio unchanged, because it leaves the
partitions out of the top's runs. The same four runs
had been made before by hand, the partition's pair from a copy of the
working tree in the build folder, because the partition's configuration then
included a feed-point file that was being rewritten and did not yet exist.
They gave the same figures to the last digit. Each power check read its
window back in its notes::

    tfo_part.idle  note: activity is counted from 30003 to 33003 ns of the run's 33003
    tfo_top.idle   note: activity is counted from 30003 to 33003 ns of the run's 33003
    idle_power: PASS: idle_power_pct 6.81 against 15, 4.2002 mW idle and 61.6939 mW at full load,
    standard cells only (estimate, fakeram7_128x64, fakeram7_64x256, fakeram_256x128,
    fakeram_256x64 typical-only; partition copies counted as the measured one)

The following table gives the standard-cell power of each window. The
partition's run measures ``u_part_0`` and counts four times. The ratio is an
estimate, because the SRAMs have typical views only and the cells' switching
power at their pins rests on those views.

=========================  ============  ============  ============
Level                      Loaded (mW)   Idle (mW)     Idle share
=========================  ============  ============  ============
tfo_top, own cells         15.041        3.886         25.8 %
tfo_part, one copy         11.663        0.079         0.7 %
Four partitions            46.653        0.314         0.7 %
Whole block                61.694        4.200         6.81 %
=========================  ============  ============  ============

The partition clock gates close in the idle stretch, so a partition keeps
only its leakage. The top's own cells keep a quarter of their loaded power,
of which 2.08 mW is clock power (3.33 mW loaded): the tree up to the
partition gates and to the top's inferred gates runs on. The ratio passes
because the partitions carry three quarters of the loaded power.

2 Flat timing
-------------

``flat_timing.tcl`` links the routed netlists of both levels (6_final.v),
reads the top's parasitics and the partition's into each of the four copies
(6_final.spef, the layout's own extraction) and times the top's constraints
of each mode, with setup at SS and hold at FF. The command was::

    make flat-timing CHECK_TOP_BUILD=build/top_full CHECK_PART_BUILD=build/part_full/synth \
        CHECK_PART=build/part_full CHECK_CPUS=11-14

The four sessions took 41 s together with 4 threads. Each found 560 drivers
without parasitics, all of them full-adder outputs of the top with no load,
which the script now leaves out::

    flat: 560 unannotated drivers, 0 of them with a load
    flat_timing: PASS: func slow setup WNS 0.0130 ns TNS 0.0000 ns over 4 partitions
    flat_timing: PASS: func fast hold WNS 0.0061 ns TNS 0.0000 ns over 4 partitions
    flat_timing: PASS: shift slow setup WNS 0.8824 ns TNS 0.0000 ns over 4 partitions
    flat_timing: PASS: shift fast hold WNS 0.0061 ns TNS 0.0000 ns over 4 partitions

The worst setup path lies inside ``u_part_3``, in the rotator's angle
pipeline. The worst hold path in both modes is a scan link between two
registers of ``u_out_merge`` (QN to SI), so the two hold reports are equal.
The functional constraints hold ``scan_en`` at 0, but the flop's hold check
on SI does not depend on it.

3 Skew
------

``clock_skew.tcl`` takes the clock arrival at every core_clk register of the
top and of the four partitions, midway between its early and late arrival,
in the functional mode at SS and at FF. The command was::

    make clock-skew CHECK_TOP_BUILD=build/top_full CHECK_PART_BUILD=build/part_full/synth \
        CHECK_PART=build/part_full CHECK_CPUS=11-14

Both sessions took 23 s. The arrivals at SS are given in the following table.

============  =========  ========  =========  ========
Level         Registers  Min (ps)  Mean (ps)  Max (ps)
============  =========  ========  =========  ========
top           6,356      428.6     439.5      451.7
u_part_0      3,320      468.4     477.1      492.7
u_part_1      3,320      466.1     474.9      490.4
u_part_2      3,320      464.4     473.1      488.7
u_part_3      3,320      470.3     479.0      494.6
============  =========  ========  =========  ========

::

    clock_skew: PASS: core_clk skew 66.0 ps against 100 ps, func slow, 19636 registers
    clock_skew: PASS: core_clk skew 47.3 ps against 100 ps, func fast, 19636 registers

4 Against the earlier figures
-----------------------------

The record of top_full_01 gave flat figures from a copy of the scripts run
on the sign-off command's netlists and parasitics. The committed scripts now
run on the layout's own files and agree within 5 ps, as the following table
shows. The layout's SPEF and the sign-off command's come from the same
extraction rules, but the sign-off command sets its own via resistances.

==========================  ===================  ===================
Figure                      top_full_01 record   checks_power_01
==========================  ===================  ===================
Flat setup, func, SS        +17.8 ps             +13.0 ps
Flat hold, func, FF         +5.9 ps              +6.1 ps
Skew, func, SS / FF         61.2 / 46.7 ps       66.0 / 47.3 ps
Idle-power ratio            not measured         6.81 % (estimate)
==========================  ===================  ===================

5 Checks seen failing
---------------------

Each check was run once on a bad input, with the reports in
build/checks_power/bad. Each failed as follows:

- ``make idle-power CHECK_PART=build/part_none``: every sign-off run failed,
  and ``idle_power: FAIL: .../tfo_top.load/power/instances.tsv: missing``.
  ``idle_power.py`` given the top's loaded run as its idle run failed with
  ``activity counted from 11898 to 19961 ns, but the idle window is 30003 to
  33003 ns``.
- ``make flat-timing CHECK_PART_SPEF=part_half.spef``, the partition's SPEF
  cut after half of its nets: ``flat_timing: FAIL: 71048 drivers have no
  parasitics`` in all four sessions. The same file failed ``clock-skew``
  alike. With the top's SPEF given as the partition's, the timer stopped
  with an error on reading it (tools/logs/checks_power_01.txt) and the
  target failed with ``no verdict``.
- ``make flat-timing CHECK_SDC_DIR=...`` with a functional SDC whose
  core_clk period is 950 ps: ``flat_timing: FAIL: func slow setup WNS
  -0.0370 ns TNS -6.8255 ns``, while the other three sessions passed.
- ``make clock-skew SKEW_LIMIT_PS=40``: ``clock_skew: FAIL: core_clk skew
  66.0 ps against 40 ps`` at SS and 47.3 ps at FF.

6 Not checked
-------------

Power is the sign-off command's, at TT, from a run without cell delays, so
glitch power is left out. The four partitions are counted as four copies of
``u_part_0``. Flat timing reads one extraction for both corners, as the
sign-off command does, and takes the partition's SRAMs at the same 10 %
derate as the top's. Skew was measured in the functional mode only, and
tim_clk skew not at all. The new layouts of both levels were not measured.
