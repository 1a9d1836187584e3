clock_trials_01: the designed core_clk structure, trials 1 to 10
================================================================

Release 1.0 clocks the top's registers at about 465 ps and the partitions'
at about 503 ps (SS, flat), through a tree that the tree builder balanced
against the partitions (clock_baseline_01). Release 1.1 replaces it with the
structure of the specification, section 9.5: a partition tree rebuilt for a
short insertion, a trunk built by script from the port to the four partition
gates, three leaf roots under the trunk for the top's registers, and the
leaves padded after the tree to the partitions' mean register arrival. This
record gives the trials that led to the committed scripts (commits edf67dc
and 3565b84) and the figures of each.

Every trial rebuilt the partition or the top to GDS from the scripts of
that moment, in a build folder of its own, from the synthesized netlists of
release 1.0 (the RTL and synthesis are unchanged). Each was judged first
after the tree, on wires estimated from the placement, by the report that
``clock_balance.tcl`` prints in the tree stage's log, and then on the routed
layout by the project's flat timing and skew checks (``make flat-timing
clock-skew``) and the hold classes (``make hold-classes``), both in the
functional mode. Trials 4 to 7 were also made for the narrowed revision. The
sign-off command ran on trial 2's partition and trial 4's top with ``--only``
(corners, parasitics, slack, clocks, electrical, routing, size and
placement, and structure on the top), and every one of those checks passed.
No DRC, LVS, IR, power or bench check ran on any trial: the release run
covers them.

1 Partition tree
----------------

The partition's tree was built with SLVT buffers (BUFx24 at the root,
BUFx8 to BUFx24 below) in place of the RVT cells that the tree builder had
picked, with a skew limit of 20 ps, and the nets between tree buffers were
given double width and spacing on M4 and M5. The tree stage reported::

    Latency 185.8 - 189.6 ps, skew 3.8 ps, largest slew at a register 46.3 ps
    post_cts: 18 upper tree nets on the double rule

against 277.9 to 284.8 ps in release 1.0. The partition's timing model at
SS gives clock tree paths of 155.5 to 186.3 ps (min) and 171.3 to 202.1 ps
(max) over the input slew index, against 236.2 to 311.7 and 263.9 to 339.9
ps. The routed partition with a hold margin of 8 ps (from trial 2 on) was
checked by the sign-off command: setup +20.9 ps and hold +12.8 ps at FF,
register mean arrival 179.4 ps at SS, 141.1 ps at TT and 121.2 ps at FF,
clock skew 10.3 ps, port skew 5.9 ps, all 8 checks run passing. The SLVT
share of the routed partition is 14.3 %.

2 Top trials
------------

The trials of the top are listed in the following table, each with what
changed against the one before and the figures of its routed base top.
Arrivals are flat, midway between early and late, in ps; hold is the worst
flat hold slack at FF; classes are hold buffers of the top by endpoint class
(register, input port, scan link, SRAM pin, from a partition).

=====  =====================================================  ===========  ===========  =======  =======  ===================================
Trial  Change                                                 Top / part   Top / part   Skew SS  Flat     Hold buffers: all, register, input,
                                                              mean SS      mean FF               hold     scan, SRAM, from partition
=====  =====================================================  ===========  ===========  =======  =======  ===================================
1      trunk, leaf roots, pads to the partitions' mean        338.5/358.5  224.0/248.4  46.8     +2.7     3,218; 1,661; 892; 295; 367; 0
2      leaves aimed 20 ps past the mean, skew limit 15 ps,    351.3/355.9  232.3/246.4  31.9     +9.4     3,253; 1,648; 847; 282; 373; 103
       partition hold margin 8 ps
3      top clock gates SLVT, SS and FF balanced together,     367.4/357.4  242.0/247.6  29.8     +10.0    2,960; 1,310; 879; 278; 351; 142
       no skew on purpose in the tree
4      top hold margin 9 ps, SRAM clocks one level ahead      365.9/355.4  240.8/246.1  29.4     +9.6     2,634; 1,257; 794; 256; 198; 129
5      leaves aimed 12 ps past the mean, repair on            363.2/358.8  239.4/248.7  43.4     +12.5    2,985; 1,473; 955; 351; 202; 1
       extracted wires at 9 ps
6      repair on extracted wires at 6 ps                      363.2/358.8  239.4/248.7  43.4     +12.5    2,690; 1,289; 887; 309; 202; 1
7      west column aimed 10 ps before the others              353.6/357.7  233.3/247.9  28.3     +9.4     2,390; 1,212; 688; 271; 219; 0
=====  =====================================================  ===========  ===========  =======  =======  ===================================

Read after the tree, before any routing (``make hold-classes
HOLD_CLASSES_STAGE=4_1_cts``), trial 7's top held 1,421 hold buffers:
652 of the register class, 442 of the input-port class, 160 scan links and
167 SRAM pins. Global routing added 969 more and the repair on extracted
wires a few, so half of the final register class comes after the tree.

Every trial passed flat setup at SS (+15.0 to +20.5 ps) and the skew limit.
The latest register at SS came at 364.1 to 378.3 ps, against 509.4 ps in
release 1.0.

Trial 1 missed the hold aim at an output port: ``rpt_data[8]`` read +2.7 ps
flat, because its register was clocked 55 ps before the register that the
port budget refers to, the mean one. The top's registers came out 20 ps
earlier than the partitions' at SS and 24 ps at FF, where the tree stage's
estimate had put them within 5 ps at SS. Against the routed layout, the
placement's estimate had put the leaves 7 ps late and the partition pins
13 ps early. Trial 2 aimed the leaves 20 ps past the partitions' mean.

Trial 2's routed top sat 5 ps before the partitions at SS but 14 ps before
at FF. The top's clock gates were RVT, which slow more from FF to SS than
the partitions' SLVT trees, and the tree builder had added skew on purpose
(CTS-0911). Trial 3 made the top's 180 clock gates SLVT, balanced the pads
on the mean of the SS and FF shortfalls, and turned skew on purpose off.

The hold buffers of trial 3 were traced to their endpoints. Of the register
class, 550 endpoints lay in the west column's leaf with a register of the
same leaf as start, 63 in the channel leaf and 21 in the east leaf, and
34 between leaves. The global routing stage's hold repair added
1,134 buffers in 24 rounds, 740 of them after every endpoint had positive
slack, to lift endpoints to the 10 ps margin. Trial 4 took the top's margin
to 9 ps, the least that the review finding on the repair margin allows, and
fed each SRAM's clock buffer one tree level ahead of its nearest register
leaf, since every SRAM input needs about 50 ps of hold: the SRAM class fell
from 351 to 198.

Trial 4's narrowed revision read +1.9 ps of flat hold at ``in_data[42]``
and +2.5 ps at the top by the partitions' models, where the flow had
repaired to 9 ps at global routing. Trial 5 added a repair on extracted
wires after detailed routing, at the same 9 ps, and lowered the leaves' aim
to 12 ps past the mean. That repair added 442 hold buffers, so trial 6 ran
it at 6 ps (147 buffers), which still left +12.5 ps. Trial 7 aimed the west
column, which holds the west input registers, 10 ps before the others.

3 Narrowed revision
-------------------

The narrowed revision was made from each routed base top by its own flow,
which now keeps the base's trunk cells and partition gates out of the buffer
removal, removes the trunk, leaf roots and pads, and builds them again with
the base's hooks. The trunk then stands where it stood in the base, as the
partitions do not move, and the east branch ends in the middle of the
narrowed east column. The figures are given in the following table.

=====  ===========  ===========  =======  =======  ===================================
Trial  Top / part   Top / part   Skew SS  Flat     Hold buffers: all, register, input,
       mean SS      mean FF               hold     scan, SRAM, from partition
=====  ===========  ===========  =======  =======  ===================================
4      376.0/357.6  250.1/247.7  37.7     +1.9     2,757; 1,436; 780; 285; 116; 122
5      373.1/355.5  not run      35.0     +10.9    3,502; 1,330; 1,401; 440; 135; 157
7      370.3/357.5  241.9/247.6  48.7     +10.7    2,737; 1,326; 945; 407; 44; 12
=====  ===========  ===========  =======  =======  ===================================

4 Partition drop and the LVT tree
---------------------------------

The whole sign-off run of the partition built by trial 7's scripts from a
clean clone of commit 9cc1c92 (runs/signoff_02.rst) failed one check, the
static IR drop::

    drop/VDD pass 0.41786 % (at most 0.5), 2.92 mV at clkbuf_0_core_clk (2.43, 56.43)
    drop/VSS fail 0.66857 % (at most 0.5), 4.68 mV at _47387_ (35.964, 105.84)

against 0.37% and 0.29% in release 1.0, where the worst points were leaf
buffers of the tree in the same corner of the partition. The SLVT BUFx24
and BUFx16f cells draw more current where the tree's levels meet. Three
trees were laid out and checked by the sign-off command for power and IR
only, each on the routed partition:

=====  ========================================  ============  ============  ===========  =========================
Trial  Tree cells                                VSS drop      VDD drop      Clock power  Insertion at SS (mean)
=====  ========================================  ============  ============  ===========  =========================
8a     SLVT up to BUFx16f, root BUFx16f          0.498 %       0.338 %       1.713 mW     about 180 ps (tree stage)
8b     LVT up to BUFx16f, root BUFx16f           0.420 %       0.285 %       1.622 mW     197.6 ps (sign-off)
8c     SLVT upper levels, LVT leaf buffers       not run       not run       not run      SRAM clocks at 301 ps
=====  ========================================  ============  ============  ===========  =========================

Trial 8a passes by 0.002 points and 8c left one SRAM clock pin 114 ps after
the registers, so trial 8b's tree was taken (commit 3565b84). Its partition
passed slack, clocks, corners, parasitics and electrical in a sign-off run
with ``--only``: setup +24.5 ps at SS, hold +8.3 ps at FF, skew 9.0 ps,
port skew 4.6 ps, and clock arrival 197.6, 148.6 and 121.3 ps at SS, TT and
FF. Release 1.0's partition drew 1.594 mW of clock power. The partition's
aim of at most 190 ps of insertion at SS is missed by 7.6 ps.

Two tops were built on trial 8b's partition. Trial 9 made the top's leaf
trees, pads and clock gates LVT too, and trial 10 kept trial 7's top. Their
figures are given in the following table.

=====  =====================  ===========  ===========  =======  =======  ===================================
Trial  Top                    Top / part   Top / part   Skew SS  Flat     Hold buffers: all, register, input,
                              mean SS      mean FF               hold     scan, SRAM, partition pin
=====  =====================  ===========  ===========  =======  =======  ===================================
9      LVT leaves and gates   371.6/375.6  231.9/247.7  39.7     +7.4     3,386; 1,312; 1,501; 347; 208; 18
10     as trial 7             361.8/374.7  237.1/247.4  57.0     +9.2     2,291; 1,302; 515; 276; 198; 0
=====  =====================  ===========  ===========  =======  =======  ===================================

Trial 9's LVT leaves slowed from FF to SS more than the partitions' trees,
which left the top 16 ps early at FF, and its input-port and partition-pin
classes rose. Trial 10 is the committed structure: latest register 393.2 ps
at SS, flat setup +13.1 ps, 2,291 hold buffers in all.

5 Result
--------

Trial 10's scripts are those of commit 3565b84. Against release 1.0, the
following table gives the figures of the base revision of trials 7 and 10
(release 1.0 from clock_baseline_01).

==========================================  ===============  ===============  ===============  ======================
Figure                                      Release 1.0      Trial 7          Trial 10         Aim
==========================================  ===============  ===============  ===============  ======================
Latest register, flat, SS                   509.4 ps         364.2 ps         393.2 ps         at least 100 ps lower
Partition insertion, mean at SS             258.4 ps         179.4 ps         197.6 ps         at most 190 ps
Top hold buffers, register class            2,259            1,212            1,302            at most 1,129
Top hold buffers, input port class          1,592            688              515              lower
Scan link, SRAM pin, partition pin          423, 321, 5      271, 219, 0      276, 198, 0      not higher
Flat hold at FF                             +1.7 ps          +9.4 ps          +9.2 ps          at least +5 ps
Skew across the hierarchy, SS               55.0 ps          28.3 ps          57.0 ps          within 100 ps
Partition IR drop, VSS                      0.29 %           0.67 % (fails)   0.42 %           at most 0.5 %
Partition clock power                       1.594 mW         1.784 mW         1.622 mW         lower
==========================================  ===============  ===============  ===============  ======================

The register class stays above half of release 1.0's in every trial. Its
buffers guard short paths inside one leaf, mostly the west column's, whose
registers spread over about 26 ps at SS with derated clock paths below the
leaf root, and each ps of hold margin costs about 70 buffers there. The
trials lowered it through the clock structure, the SLVT gates, the lack of
skew on purpose and the margin, which together took it from 2,259 to 1,212
and 1,302; the next step would need shallower leaves in the west column,
which these trials do not attempt. The partition's insertion aim is missed
by 7.6 ps with the LVT tree, which the IR limit asks for, and its clock
power stays 1.8% above release 1.0's. The top's clock power is given in
runs/signoff_02.rst.
