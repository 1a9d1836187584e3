top_hold_01: the top's repair by class
======================================

The top of top_full_03 had 21,164 cells after synthesis and 38,168 after
layout. Two classes made most of the difference: 5,546 buffers that the
repair at global routing put on nets into and over the partitions against
crosstalk, which no limit asks for, and 7,392 hold buffers. This record
counts the hold buffers by the endpoint that each protects, finds the cause
of each large class and gives the layouts made with the fixes.

The runs were layouts of the top to GDS around the partition of part_full_05
(build/part_v3), each followed by a sign-off run of the slack and electrical
checks only. The last one, part_full_07 and top_full_04, rebuilt both
levels from the committed scripts in one build folder::

    make BUILD=build/x1 THREADS=6 TOP_PART_VIEWS=build/part_v3/views \
        TOP_PART_GDS=build/part_v3/tfo_part.gds layout-top-full
    signoff run signoff/tfo_top.toml -D build=build/x1 -D part=build/part_v3 \
        -D part_report=build/part_v3/signoff/report.json --only slack,electrical --out build/x1/so_slack -j 4
    make BUILD=build/f1 THREADS=6 layout-part-full layout-top-full

The hold buffers were counted by ``scripts/hold_classes.tcl`` (make
hold-classes, with CHECK_TOP_BUILD and CHECK_PART naming the layouts) on
each routed top, one session per mode and corner, with the partitions'
timing models.
A buffer's class is that of the first pin past its chain of hold buffers: a
scan input (scan link), an SRAM pin, a partition pin or an output port. A
data pin of a register takes the class of the start of its shortest path:
an input port, a partition, an SRAM or a register of the top (other).

1 Crosstalk buffers
-------------------

The router's repair buffers every net into or over a hardened block, and
reset and block inputs, when it foresees crosstalk on them. That setting is
the layout tool's own and is turned off at both levels before the first
repair (tools/hooks/layout_settings.tcl). The repair at global routing then
inserted 5 buffers in place of 5,506, and slew, capacitance and fanout still
passed at sign-off (electrical, 13 of 13 items, on every run below). In the
partition the setting had acted on 12 nets only.

2 Hold buffers by class
-----------------------

The counts at FF in the functional mode are given in the following table.
The shift mode gave the same counts and slacks, since hold does not depend
on the period. At SS the classes differ by a few buffers, because the
shortest path to an endpoint can start elsewhere. Slack is the worst hold
slack of the class's endpoints in the layout tool's own timing, with the
buffers in place.

==================  ===========  ===========  ===========  ==============================
Class               top_full_03  top_hold_01  top_full_04  Worst slack, top_full_04 (FF)
==================  ===========  ===========  ===========  ==============================
Scan link           3,572        362          423          +15.9 ps
Input port          1,464        1,163        1,592        +15.4 ps
SRAM pin            519          459          321          +22.3 ps
Partition pin       7            5            5            +11.3 ps
Output port         1            64           0
Register (other)    1,829        2,470        2,259        +17.0 ps
All                 7,392        4,523        4,600        +4.0 ps (whole top)
==================  ===========  ===========  ===========  ==============================

Scan links.
    The chains were stitched by location after the first placement, before
    the tree existed. The tree builder then clustered the flops into leaves
    by its own criteria, and 3,458 of the top's 6,357 links joined flops on
    different leaves. Every one of the 2,641 links inside a leaf met hold
    without a buffer, and 2,738 of the links between leaves needed 3,520
    buffers. The chains are now reordered after the tree
    (flow/scripts/scan_leaf_order.tcl): each chain keeps its flops, ports
    and length, and visits its leaves one after another by nearest centre,
    each leaf's flops nearest first. Links between leaves fell from 3,594 to
    444 in top_hold_01 (3,636 to 475 in top_full_04), and the hold buffers on
    scan links from 3,572 to 362 (423). The partition
    runs the same step (804 links between leaves before, 87 after), and its
    hold buffers fell from 656 to 429.

Hold margin.
    The flow kept 10 ps of hold margin at the top on top of the 8 ps
    uncertainty of the constraints. Set to 5 ps, which still covers the
    largest difference seen between the flow's last timing and sign-off's
    (3 ps in top_full_03), it removed only 15 buffers (4,523 to 4,508 in
    the trial top_hold_02): the buffers come in steps of 15 to 20 ps at FF,
    so most endpoints end well above either margin. The 5 ps is kept. The
    thinnest hold at sign-off in top_full_04 (+2.3 ps) is not at a buffered
    endpoint but at the partitions' scan inputs, which the flow times with
    the partition's balanced model (its clock pin's max clock tree path set
    to the min one) and sign-off with the real one; the difference is the
    partition's own spread of insertion delay.

Input ports.
    The west stream, the ready inputs and the strobes have a minimum input
    delay of 0 at the registers' mean clock arrival, as the constraints
    give them. A capture register on a late leaf, with the 5% late derate
    on its clock path of about 500 ps at SS and 280 ps at FF, needs about
    30 ps of data delay behind the port. This class is set by the tree's
    latency, which is discussed below, and stays.

SRAM pins.
    The SRAM models ask for about 50 ps of hold on their address, data and
    enable pins at every corner. The class fell from 519 to 311 as the
    registers around the SRAMs were reordered with the chains. It stays,
    since the requirement is the model's.

Registers (other).
    Register-to-register paths of the top whose launch and capture clocks
    part early in the tree. The tree has 13 levels to balance the top's
    registers against the partitions' registers behind their own trees, and
    the 5% derate on every picosecond of clock path that two registers do
    not share costs hold: 200 ps apart costs 20 ps. This class is set by
    the tree's depth and stays.

3 A fault found on the way
--------------------------

The first layouts with the reordered chains failed the partition's workload
on its routed netlist in the sign-off power check (report beat 0 wrong), and
the sign-off equivalence check named one register (u_corr.xm_new_i[12]) and
one SRAM data bit (wd_in[76] of both PRB memories). Run on the placement
alone, the reordering step gave the same two faults, and without it the
layout passed. The step had moved the chain's end to the new last flop by
moving the input of the first cell on the way to scan_out, and in one chain
that cell was an inverter that also drove logic. The step now moves the
scan_out port itself and leaves every cell's input where it is; the old path
goes only where it has no other load. Equivalence then passed on both
levels' routed netlists. The counts of top_full_04 above are those of the
layout made again after this fix.

4 Clock latency
---------------

The top's registers are clocked at about 500 ps at SS (clock_arrival of
top_full_03, 498.8 ps). The path to a partition is port, four trunk buffers
and a leaf buffer to the partition's clock gate at 253 ps, the gate at
285 ps at the partition pin, and the partition's own tree of 236 to 263 ps
at SS (its timing model's clock tree paths) behind it. The skew limit of
100 ps across the hierarchy makes the tree bring the top's registers to the
same 500 ps, through 13 levels against 6 to the partitions. The latency is
therefore set by the partition's own tree and the trunk to the partitions'
clock gates. Shortening it would need a trunk built by hand from the port to
the four gates, and a partition tree rebuilt with a shorter insertion; both
change the frozen partition's views or the top's tree structure, and neither
was done here. The remaining input-port and register classes follow from it.

5 Results
---------

The sign-off figures of the runs are given in the following table. Cells
are the top's own standard cells without taps and fill, counted in the
routed netlist. The slew buffers are those that the repair at global routing
names as such, which in top_full_03 were nearly all against crosstalk.

================================  ===========  ===========  ===========  ===========
Figure                            top_full_03  top_hold_01  top_hold_02  top_full_04
================================  ===========  ===========  ===========  ===========
Top cells after layout            38,169       29,972       29,956       30,027
Slew buffers of the repair        5,546        16           16           96
Hold buffers                      7,392        4,523        4,508        4,600
Setup slack, SS                   +81.1 ps     +50.1 ps     +47.9 ps     +46.9 ps
Hold slack, FF                    +7.0 ps      +9.1 ps      +8.3 ps      +2.3 ps
================================  ===========  ===========  ===========  ===========

The partition of top_full_04 is part_full_07, built with the same two
changes: its slack, electrical and equivalence run passed with setup
+25.6 ps and hold +6.1 ps (part_full_05: +27.9 ps and +8.6 ps).

Not checked in these trials: the whole sign-off, flat timing, skew and idle
power, which the sign-off record of both levels gives (runs/signoff_01.rst).
