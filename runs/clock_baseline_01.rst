clock_baseline_01: core_clk structure of release 1.0
====================================================

Release 1.0 clocks every register from one core_clk tree that the tree
builder balanced across the hierarchy. The clock enters on the north edge,
reaches the four partition clock gates through the top's tree, and each
partition runs its own tree of seven levels behind its gate. This record
gives the measured figures of that structure on both revisions, as the
reference against which release 1.1 (architecture plan, section 13) is
judged.

The layouts are those of the release run release_01, one make signoff of
both revisions from a clean clone of commit 6f766aa: the partition
part_full_09, the base top top_full_06 and the narrowed top narrow_02,
read from the release build folder without change. The report was made by
``make clock-baseline`` at commit 4269805, once per revision, on cores 0 to
3, and took about 45 s for each::

    make clock-baseline BUILD=RELEASE_BUILD CLOCK_BASELINE_DIR=OUT \
        CHECK_CPUS=0-3 CHECK_THREADS=4
    make clock-baseline BUILD=RELEASE_BUILD CLOCK_BASELINE_DIR=OUT \
        CLOCK_BASELINE_TOP=narrow CHECK_CPUS=0-3 CHECK_THREADS=4

Each run times both levels flat in the functional mode at SS and at FF,
with the routed netlists and parasitics of the top and of the partition in
each of its four copies, and walks the clock tree from the port. It runs
the hold-class report on the routed top, and reads the partition's Liberty
views and the load and idle power runs of the release run, which it does
not run again. Both runs ended in ``clock_baseline: DONE``::

    clock_baseline: DONE tfo_top: SS mean arrival top 465.6 ps, partitions 502.8 ps, latest 509.4 ps; top hold buffers 4600
    clock_baseline: DONE tfo_top_narrow: SS mean arrival top 433.0 ps, partitions 476.1 ps, latest 484.0 ps; top hold buffers 4066

1 Register arrivals
-------------------

A register's arrival is taken midway between its early and late clock
arrival, as in the skew check, so the derates do not count. Registers are
the core_clk flip-flops, with SRAMs and clock gates left out. A port
register has a timing path from an input port or to an output port of its
interface, and every one of them lies in the top. The strobes reach only
tim_clk flops, so the north report group holds the report registers alone.
The arrivals in ps are given in the following table.

===========================  ======  ========================  ========================  ========================  ========================
Group                        Count   Base SS min, mean, max    Base FF min, mean, max    Narrow SS min, mean, max  Narrow FF min, mean, max
===========================  ======  ========================  ========================  ========================  ========================
Top registers                6,356   454.4, 465.6, 480.6       251.9, 263.4, 272.5       418.9, 433.0, 455.5       231.1, 241.2, 252.4
Partition u_part_0           3,320   499.3, 504.1, 509.4       275.0, 280.8, 285.2       470.9, 475.6, 480.9       261.9, 267.7, 272.1
Partition u_part_1           3,320   498.9, 503.7, 509.0       273.5, 279.3, 283.7       473.2, 478.0, 483.3       262.7, 268.5, 272.9
Partition u_part_2           3,320   496.3, 501.0, 506.3       276.9, 282.7, 287.1       467.6, 472.3, 477.6       259.2, 265.1, 269.5
Partition u_part_3           3,320   497.8, 502.6, 507.9       273.7, 279.6, 284.0       473.9, 478.7, 484.0       263.3, 269.1, 273.5
All partitions               13,280  496.3, 502.8, 509.4       273.5, 280.6, 287.1       467.6, 476.1, 484.0       259.2, 267.6, 273.5
West input port registers    523     461.0, 465.2, 471.5       257.9, 263.0, 268.1       424.0, 432.2, 442.8       236.5, 242.8, 249.8
North report port registers  66      463.0, 465.2, 467.8       259.4, 261.9, 267.0       435.5, 441.9, 446.9       238.2, 242.9, 246.5
East output port registers   520     455.3, 463.5, 478.8       253.8, 261.4, 268.9       418.9, 430.3, 443.7       236.1, 242.4, 252.4
===========================  ======  ========================  ========================  ========================  ========================

The top and partition rows equal the skew check's tables of the release
run. The partitions' registers sit 37 ps (base) and 43 ps (narrowed) after
the top's mean at SS, and 17 ps and 26 ps at FF.

2 Partition clock gates and pins
--------------------------------

Each partition's clock pin is driven directly by its gate,
``g_part[N].u_gate.u_icg`` (ICGx1_ASAP7_75t_R). The arrival at the gate's
clock input and at the partition pin, in ps, and the late rising slew at
the pin are given in the following table.

=========  ========  =======  =======  ========  =======  =======  ==========  =========  ==========  =========
Partition  Revision  SS gate  SS pin   SS slew   FF gate  FF pin   FF slew     SS own     FF own      Gate, SS
=========  ========  =======  =======  ========  =======  =======  ==========  =========  ==========  =========
u_part_0   base      213.3    244.9    26.9      123.9    138.8    13.0        259.2      142.0       31.6
u_part_1   base      211.0    244.2    27.8      121.8    137.2    13.4        259.5      142.1       33.2
u_part_2   base      211.7    242.0    26.6      126.1    140.7    12.9        259.0      142.0       30.3
u_part_3   base      211.2    243.5    26.6      122.6    137.6    12.9        259.1      142.0       32.3
u_part_0   narrow    182.4    216.2    27.5      109.1    125.6    13.3        259.4      142.1       33.8
u_part_1   narrow    186.5    218.9    26.7      111.0    126.5    12.9        259.1      142.0       32.4
u_part_2   narrow    180.2    213.1    27.0      107.0    123.0    13.1        259.2      142.1       32.9
u_part_3   narrow    187.0    219.6    26.7      111.5    127.1    12.9        259.1      142.0       32.6
=========  ========  =======  =======  ========  =======  =======  ==========  =========  ==========  =========

Own is the partition's mean register arrival less its pin arrival, the
partition's own insertion in flat timing. Gate is the gate's delay from its
clock input to the pin. The four gates lie within 2.3 ps of each other at
SS in the base and within 6.8 ps in the narrowed top.

3 Partition timing model
------------------------

The partition's views give the clock pin a min and a max clock tree path.
Their rising values in ps, at the lowest slew index (0 ps) and at the mean
late slew seen at the four pins, are given in the following table. The
figures are the same for both revisions, which share the partition.

====  ========  ========  ======  ==========  =========  =========  =========
View  Min at 0  Max at 0  Spread  Pin slew    Min        Max        Spread
====  ========  ========  ======  ==========  =========  =========  =========
SS    236.2     263.9     27.6    27.0        246.2      273.8      27.7
TT    168.4     188.7     20.3    not timed   not timed  not timed  not timed
FF    128.0     147.1     19.1    13.0        132.0      151.0      19.1
====  ========  ========  ======  ==========  =========  =========  =========

The views were written with the constraints' 5% early and late derates.
Divided by 0.95 and 1.05, the SS paths at the seen slew become 259.2 ps
and 260.8 ps, against the flat own insertion of 259.0 to 259.5 ps. The
model's spread is therefore nearly all derate on the whole insertion, while
the registers of one copy spread over 10.1 ps at SS and 10.2 ps at FF in
flat timing. At SS the pin arrival plus the max path lies about 14.6 ps
after the partition's flat mean register arrival.

4 Clock tree cells and levels
-----------------------------

The tree was walked from the core_clk port through buffers, inverters and
clock gates, each counted at the level that holds it, and every register of
the skew check was reached. Levels are the cells from the source to a
register: from the port for the top, from the pin for a partition. The
counts are given in the following table.

==========================  =======  =========  =====  =====  =========  ======  =============
Level                       Buffers  Inverters  Gates  Cells  Registers  Levels  From the port
==========================  =======  =========  =====  =====  =========  ======  =============
Base top                    620      6          184    810    6,356      11-13   11-13
Narrowed top                626      0          184    810    6,356      10-12   10-12
Partition, each copy        88       3          0      91     3,320      7       13 (base), 12 (narrowed)
==========================  =======  =========  =====  =====  =========  ======  =============

The top's gates are its 180 inferred clock gates and the four partition
gates. The top has six levels to each partition pin in the base and five in
the narrowed revision. Three SRAM clock pins hang on each level's tree.

5 Hold buffers and cells
------------------------

The hold-class report counts the top's hold buffers by the endpoint that
each protects, in the functional mode with the partitions' timing models.
The counts at FF, with the worst hold slack of each class, are given in the
following table. At SS the classes differ by at most 12 buffers and the
totals are equal.

===============  ============  ============  ============  ============
Class            Base buffers  Base worst    Narrow        Narrow worst
===============  ============  ============  ============  ============
Scan link        423           +15.9 ps      474           +13.6 ps
Input port       1,592         +15.4 ps      1,257         +11.5 ps
SRAM pin         321           +22.3 ps      347           +23.4 ps
Partition pin    5             +11.3 ps      40            +17.2 ps
Register         2,259         +17.0 ps      1,948         +12.2 ps
All              4,600         +4.0 ps       4,066         +8.2 ps
===============  ============  ============  ============  ============

The classes from partition, from SRAM, channel repeater and output port
hold no buffer in either revision. The top's routed cells by kind are given
in the following table.

==============  =======  =======
Kind            Base     Narrow
==============  =======  =======
Logic           9,079    9,074
Tree            814      818
Hold            4,600    4,066
Buffer          9,162    9,168
Register        6,371    6,371
Macro           7        7
All but fill    30,033   29,504
==============  =======  =======

The tree kind counts every clock buffer and gate by name and cell, tim_clk's
included, so it exceeds the core_clk walk by four and eight cells.

6 Standard-cell power
---------------------

Power is that of the release run's sign-off power runs at TT over the
workload's full-load and idle windows. Standard-cell power is power less
macros, which equals the sum of the standard cells in each run's instance
table. The clock network is the tree buffers and clock gates, found by name
and cell, whose sum equals the run's own clock group (3.219 mW base,
2.915 mW narrowed and 1.594 mW in the partition at full load). The
register clock pins cannot be separated from the registers' own data power
in these runs, so the registers' internal power is given beside it. That
figure also holds data-driven internal energy. The partition counts four
times. The figures in mW are given in the following table.

=================  ======  ======  =====  =====  ======  ======  ==============
Level              Window  Cells   Tree   Gates  Share   Reg.    Share with reg.
=================  ======  ======  =====  =====  ======  ======  ==============
Base top           load    13.505  3.073  0.145  23.8 %  5.105   61.6 %
Narrowed top       load    12.170  2.767  0.148  23.9 %  5.092   65.8 %
Partition, x4      load    46.409  6.378  0.000  13.7 %  19.711  56.2 %
All, base          load    59.914  9.451  0.145  16.0 %  24.816  57.4 %
All, narrowed      load    58.578  9.144  0.148  15.9 %  24.803  58.2 %
Base top           idle    3.847   1.994  0.064  53.5 %  1.755   99.1 %
Narrowed top       idle    3.623   1.778  0.066  50.9 %  1.751   99.2 %
Partition, x4      idle    0.316   0.000  0.000  0.1 %   0.000   0.1 %
All, base          idle    4.163   1.994  0.064  49.4 %  1.755   91.6 %
All, narrowed      idle    3.939   1.778  0.066  46.8 %  1.751   91.3 %
=================  ======  ======  =====  =====  ======  ======  ==============

Idle is 6.95% of full load in the base and 6.72% in the narrowed
revision, as the idle-power check of the release run gave. At idle the
partitions' gates are closed, and the top's tree and its registers' clock
pins draw nearly all of the standard-cell power. The figures are estimates,
because every SRAM has a typical-only view.

7 A failing input
-----------------

The report fails on any figure that it cannot read. With a copy of the
partition's slow view in which the max clock tree path of the clock pin
was renamed, the make at commit 829f7ba ran both flat sessions and then
stopped with exit 2::

    clock_baseline: FAIL: /tmp/cb/badpart/views/tfo_part_slow.lib: pin core_clk has no max_clock_tree_path
    make: *** [Makefile:627: clock-baseline] Error 1

The summary step alone, given a session table cut off in its tenth line,
a table cut after its arrival groups and a missing power folder, failed
each time with exit 1. An unknown revision (CLOCK_BASELINE_TOP=wide) stops
the make before any session::

    clock_baseline: FAIL: /tmp/cb/trunc_slow.txt:10: cannot read 'where west_input     top '
    clock_baseline: FAIL: /tmp/cb/short_slow.txt: no partition pin
    clock_baseline: FAIL: /tmp/nonexistent/tfo_top.load/report.json: missing
    clock_baseline: FAIL: CLOCK_BASELINE_TOP is wide, not base or narrow

8 Not measured
--------------

No flat session was run at TT, so the model's TT paths are given at the
lowest slew only, and TT arrivals are not measured. The register clock
pins' share of power is not separated from the registers' data power. Shift
mode was timed only by the hold-class report. The arrivals here do not
reproduce the 474.0 ps (base) and 435.4 ps (narrowed) of the integration
notes, which rest on another definition of the reference. The port
registers' mean midway arrival is 463.5 to 465.2 ps in the base and 430.3
to 441.9 ps in the narrowed top. The plan's figures for release 1.0 in
section 13 (top registers at about 500 ps, gates at about 253 ps, the
model's max path about 80 ps past the partitions' flat mean) do not match
these layouts under the definitions used here. The top's mean is 465.6 ps,
the gates' clock inputs 211.0 to 213.3 ps, and the max path 14.3 to 14.8 ps
past the mean at SS.
