clock_trials_02: the top's core_clk tree, trials 11 to 17
==========================================================

The release 1.1 candidate (commit 3565b84, runs/signoff_02.rst, trial 10 of
runs/clock_trials_01.rst) missed five of the aims of release 1.1 with fewer
than three attempts each: the narrowed top's latest register, its hold
buffers on paths from a partition, the port registers' 25 ps, the clock
network's power and, by 173 buffers, the base top's register class. This
record gives seven further trials of the top's tree, made while the release
run of commit f0dc248 (runs/release_02.rst), whose design is that of commit
3565b84, was running. No trial is in release 1.1: each changes the top's
scripts, and a release of it would need its own record and release run.

1 Method
--------

Each trial is a patch in ``runs/clock_trials_02/`` against commit f0dc248.
Each was built in a build folder of its own that started from a copy of the
clean-clone build of commit 3565b84 (the partition's layout, views and power
runs are those of part_full_11), with the top and the narrowed top laid out
again to GDS at six threads by ``make layout-top-full layout-top-narrow``.
Each was then read by the project's flat timing and skew checks in the
functional mode (setup at SS, hold at FF, skew at SS), by the sign-off
command's power check on each top over the loaded and idle windows, with
the partition counted by part_full_11's report, and by ``make
clock-baseline`` for both revisions. No other sign-off check ran on any
trial: no DRC, LVS, IR or slack of the sign-off command.

Arrivals are flat, midway between early and late arrival; the port
registers are given against the mean of every core_clk register of both
levels at each corner. Hold buffers are the top's by endpoint class, in the
functional mode at FF with the partitions' timing models. Power is
standard-cell power at full load at TT, all levels, with the clock
network's share (tree buffers and gates), and the top's own clock network.

2 Causes read on the candidate
------------------------------

The candidate's top tree was read cell by cell (its routed netlist and the
instance table of its power run):

* 189 of the top's clock buffers were SLVT BUFx24, and 177 of them stood at
  the roots of the branches behind the top's 180 clock gates, where the
  tree builder puts its root buffer (``-root_buf``). Each took the output
  of an ICGx1 and drove a few leaf buffers. Together they drew 1.69 mW of
  the top's 4.20 mW clock network.
* The narrowed top's latest registers, at 400.2 to 400.7 ps at SS, were
  ``u_out_merge`` registers behind ``clockgate$_150`` and its BUFx24 root:
  an ICGx1 that drives a BUFx24 has a slow edge, and the gated branches came
  late against the free ones.
* The base top's earliest registers, at 336.2 ps, were ``u_out_merge``
  registers on a free branch of the east leaf with three buffers under the
  leaf root, where a gated branch has a gate and two buffers. The tree
  builder balances gated branches against free ones only coarsely, and the
  registers of one leaf spread over about 45 ps at SS on the placement's
  estimate.

3 Trials
--------

=====  ==========================================================================
Trial  Change against commit f0dc248
=====  ==========================================================================
11     Root buffer of each tree (gated branches included) BUFx8 in place of
       BUFx24, and BUFx24 taken out of the tree's buffer list.
12     Trial 11, and pads ahead of the leaf buffers of port registers that
       come early: input registers aimed 10 ps before the aim, output
       registers 5 ps after it, registers that do both at it.
13     Trial 12, and every leaf cell more than half a pad early padded, and
       late ones moved up past the buffer that feeds them, in up to four
       rounds. The moves were blocked on the base top, so its leaf cells
       were only padded; the narrowed top moved 4.
14     Trial 13 with the moves unblocked, clock gates moved up too, in every
       round. Stopped after the tree stage (section 4).
15     Trial 14 with at most one move onto a net in each round, gates moved
       in the first round only, leaf cells moved only past the root buffer
       behind a gate, three rounds.
16     Trial 11, and the tree's sink clusters of up to 30 registers within
       60 µm, in place of the builder's defaults (``-sink_clustering_size 30
       -sink_clustering_max_diameter 60``).
17     Trial 16 with the leaves aimed 4 ps past the partitions' mean in place
       of 12 ps (``routing_offset``), to bring the top's registers earlier
       against the partitions'.
=====  ==========================================================================

The patch of trial 13 also prints why each late leaf cell was kept; it
was added after the trial's layouts and changes no cell.

4 Figures
---------

The figures of the base top are given in the following table, with the
candidate (trial 10, the design of release 1.1) first.

==========================================  ============  ============  ============  ============  ============  ============  ============
Base top                                    10            11            12            13            15            16            17
==========================================  ============  ============  ============  ============  ============  ============  ============
Latest register, SS (aim 409.4 ps)          393.2         384.7         385.0         385.2         386.1         377.3         372.4
Top / partition mean, SS                    361.8/375.0   367.1/377.3   368.4/376.7   369.5/375.2   370.2/376.4   364.7/375.6   353.4/376.2
West input registers, SS / FF               -24.4 to      -25.2 to      -16.2 to      -16.5 to      -16.8 to      -13.7 to      -24.0 to
                                            -2.1 /        -8.3 /        -1.6 /        -1.8 /        -2.2 /        +0.3 /        -9.2 /
                                            -21.0 to      -25.1 to      -20.6 to      -20.6 to      -20.8 to      -17.7 to      -23.8 to
                                            -3.2          -13.6         -10.3         -10.3         -10.5         -7.2          -13.0
North report registers, SS / FF             -12.3 to      -8.1 to       -1.8 to       -1.1 to       -2.2 to       -15.3 to      -25.5 to
                                            -1.4 /        +6.7 /        +9.0 /        +8.5 /        +7.7 /        -1.0 /        -10.8 /
                                            -14.2 to      -13.6 to      -12.4 to      -11.4 to      -12.4 to      -16.7 to      -23.1 to
                                            -5.8          -6.4          -4.8          -4.8          -5.4          -8.5          -14.7
East output registers, SS / FF              -29.0 to      -16.0 to      -15.9 to      -15.5 to      -19.0 to      -14.9 to      -24.4 to
                                            +2.6 /        +9.6 /        +10.0 /       +3.4 /        +1.5 /        +3.5 /        -6.1 /
                                            -8.8 to       +0.3 to       +0.6 to       -1.7 to       -2.2 to       -1.7 to       -7.5 to
                                            +13.5         +15.5         +15.8         +12.6         +11.5         +13.6         +7.5
Hold buffers, all                           2,291         2,412         2,690         2,645         2,652         2,697         2,464
Register class (aim 1,129)                  1,302         1,132         1,328         1,297         1,269         1,072         1,235
Input port (aim below 1,592)                515           868           901           854           865           1,132         793
Scan link, SRAM pin (aim 423, 321)          276, 198      273, 75       312, 73       307, 71       299, 82       324, 71       322, 71
Partition pin, from a partition (5, 0)      0, 0          2, 62         8, 68         8, 108        8, 129        8, 70         20, 1
Flat hold at FF, skew at SS                 +9.2, 57.0    +9.0, 42.2    +10.2, 42.5   +10.2, 33.2   +10.2, 32.0   +10.2, 37.2   +10.2, 50.5
Clock network, all levels (aim 9.60 mW)     10.69         10.15         10.15         10.13         10.12         9.69          9.70
Top's clock network (1.0: 3.22 mW)          4.20          3.67          3.66          3.64          3.63          3.20          3.21
Power at full load, all levels              60.50         60.05         60.14         60.23         60.23         59.81         59.62
Top's tree buffers                          549           613           624           not read      692           534           532
==========================================  ============  ============  ============  ============  ============  ============  ============

The figures of the narrowed top are given in the following table.

==========================================  ============  ============  ============  ============  ============  ============  ============
Narrowed top                                10            11            12            13            15            16            17
==========================================  ============  ============  ============  ============  ============  ============  ============
Latest register, SS (aim 384.0 ps)          400.7         389.6         399.8         408.7         418.5         387.6         395.0
Top / partition mean, SS                    374.3/375.7   375.2/376.6   381.9/376.4   386.7/376.1   379.0/374.1   374.4/375.5   374.1/374.9
West input registers, SS / FF               -16.3 to      -13.6 to      -1.9 to       -2.1 to       -5.0 to       -12.1 to      -5.9 to
                                            -0.0 /        +2.6 /        +19.2 /       +11.9 /       +10.9 /       +6.6 /        +11.1 /
                                            -17.0 to      -16.0 to      -7.4 to       -8.8 to       -10.2 to      -13.7 to      -10.5 to
                                            -6.2          -3.9          +6.2          +1.8          -0.2          +0.2          +0.6
North report registers, SS / FF             -11.6 to      -5.7 to       +5.8 to       +8.8 to       +16.4 to      -2.2 to       -1.2 to
                                            -0.3 /        +7.8 /        +20.9 /       +10.9 /       +20.5 /       +8.3 /        +2.5 /
                                            -9.0 to       -11.3 to      -3.9 to       -3.5 to       +3.3 to       -7.3 to       -9.2 to
                                            -2.6          -4.2          +8.6          -0.4          +6.7          -3.0          -4.6
East output registers, SS / FF              -3.3 to       -14.5 to      -4.5 to       -4.1 to       -3.6 to       -16.8 to      -14.8 to
                                            +25.5 /       +9.4 /        +14.8 /       +8.9 /        +42.8 /       +9.9 /        +6.1 /
                                            +1.9 to       -2.7 to       +0.5 to       +2.6 to       +3.2 to       -4.3 to       -2.9 to
                                            +22.0         +12.7         +15.8         +13.4         +24.2         +11.1         +10.4
Hold buffers, all                           2,289         2,615         2,997         3,026         3,066         2,240         2,589
Register class (aim 974)                    961           943           1,442         1,215         1,399         976           978
Input port (aim below 1,257)                745           1,121         839           1,089         956           750           1,084
Scan link, SRAM pin (aim 474, 347)          308, 53       363, 69       348, 223      411, 41       458, 44       331, 43       318, 93
Partition pin, from a partition (40, 0)     0, 222        2, 117        0, 145        2, 268        2, 207        2, 138        0, 116
Flat hold at FF, skew at SS                 +8.9, 47.4    +9.3, 34.3    +9.5, 37.7    +10.2, 36.5   +10.2, 52.5   +10.2, 30.3   +8.5, 41.7
Clock network, all levels (aim 9.29 mW)     10.29         9.66          9.54          9.56          9.78          9.55          9.54
Top's clock network (1.0: 2.92 mW)          3.80          3.17          3.06          3.08          3.29          3.06          3.05
Power at full load, all levels              59.45         58.99         58.76         58.97         59.51         58.70         58.91
==========================================  ============  ============  ============  ============  ============  ============  ============

Flat setup at SS read +13.1 ps on both tops of every trial (the candidate
+13.1 ps too), and every flat hold and skew check that ran passed. Trial
11's narrowed top had no flat setup run. The tree buffers of trial 13 were
not counted.

Trial 14 was judged at the tree stage only: its moves ran away over four
rounds (4, 5, 19 and then 57 clock gates moved up), each moved cell adding
its load to the net that it joined, and the placement's estimate put the west leaf's leaf
cells from -42.0 to +104.2 ps of their aim and the report registers 29 to
86 ps late at SS. It was stopped there, and its layouts were not routed.

5 Reading
---------

* Trial 11 confirms the first two causes of section 2: with BUFx8 roots the
  top's clock network fell from 4.20 to 3.67 mW (base) and from 3.80 to
  3.17 mW (narrowed), the latest register from 393.2 to 384.7 ps and from
  400.7 to 389.6 ps, and the register class from 1,302 to 1,132. The faster
  gated branches put the west input registers earlier (-25.2 ps) and raised
  the input-port class from 515 to 868, and paths from a partition took 62
  and 117 hold buffers.
* Pads on the port registers' leaf buffers (trial 12) moved the base top's
  port registers within 16.2 ps of the mean, but they are set on the
  placement's estimate, and on the narrowed top the routed port registers
  came up to 21 ps late at SS, with 2,997 hold buffers. Padding every early
  leaf cell (trials 13 and 15) cut the base top's skew to 32 to 33 ps but
  raised the narrowed top's latest register and hold buffers. A likely
  cause, not measured cell by cell here, is that the routed arrival of a
  single leaf cell departs from the placement's estimate by more than that
  of a whole leaf, for which the leaves' routing offset of 12 ps was set.
* Moving cells up the tree (trials 14 and 15) adds each moved cell's load
  to the net that it joins, which the moves did not count; limited to one
  move a net (trial 15), it moved too few cells to matter.
* Trial 16, with fewer and fuller leaf clusters on trial 11's tree, is the
  best: on the base top it meets the register class (1,072), the port
  registers' 25 ps at both corners and the latest register, and it brings
  the top's clock network to 3.20 mW, under release 1.0's 3.22 mW, with the
  whole clock network 0.09 mW over its aim; on the narrowed top it leaves
  the latest register 3.6 ps, the register class 2 buffers and the clock
  network 0.26 mW over their aims. It misses the partition-pin class on the
  base top (8 against 5) and, like every trial, the class from a partition
  (70 and 138 against none), and it holds 406 more hold buffers than the
  candidate on the base top.

* Trial 17 aimed the leaves 8 ps earlier. On the base top the registers
  came 11 ps earlier against the partitions' and the class from a partition
  fell from 70 to 1, but the partition-pin class rose to 20, the register
  class to 1,235 and the report registers reached 25.5 ps before the mean.
  The narrowed top did not move, since its leaves kept their pad counts:
  the pads come in steps of 11.3 ps.

Trial 16 was laid out again from its patch after trial 17, and its flat
hold and skew read the same as in the table. The sign-off command's slack
and clocks checks then ran on both of its tops (``--only slack,clocks``)
and passed: setup +58.4 ps (base) and +88.0 ps (narrowed), hold +11.8 and
+10.6 ps, the functional mode's port skew 15.3, 20.7 and 25.1 ps (base) and
17.0, 18.3 and 18.8 ps (narrowed) at SS, TT and FF against the 50 ps bar,
and a mean core_clk arrival of 367.2 and 375.2 ps at SS. No other sign-off
check ran on it.

Trial 16 is the starting point for the next release of the tree; release
1.1 is the candidate's design, whose misses the release record lists with
these trials as their further attempts.
