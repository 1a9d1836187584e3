scan_baseline_01: scan chains of release 1.1
============================================

Release 1.1 (commit 75d7d40) shifts its core_clk chains for as long as the
longest one. This record gives the measured scan figures of both revisions
as the reference against which release 1.2 (specification, section 9.4) is
judged.

The layouts were rebuilt by make from a clone of commit 75d7d40 with an
empty build folder on 2026-12-22 (``make -j2 layout-part-full
layout-top-full layout-top-narrow THREADS=6``), and came out as the layouts
of release_03. The project's own scripts then ran on them by make: the
chain tracer and the scan report at commit 0794682, pointed at that build
and without the chain table, which is release 1.2's; the hold-class report
and the own checks of commit 75d7d40::

    make scan-report BUILD=BUILD_1_1 SCAN_TABLE= SCAN_REPORT_TOP=base
    make scan-report BUILD=BUILD_1_1 SCAN_TABLE= SCAN_REPORT_TOP=narrow
    make hold-classes                       (commit 75d7d40, each revision)
    make build/signoff_summary/own-flat-shift-fast-base.status ...

1 Chains
--------

The chain tracer reads both routed netlists and the stitches' chain files.
Both revisions have the same chains, listed in the following table.

==========  ===========  ========  ======  =========  =============  ===========
Chains      Ports        Clock     Length  Inverting  Top flops      Top buffers
==========  ===========  ========  ======  =========  =============  ===========
0 to 15     0 to 15      core_clk  830     no         0              2 each
16          16           core_clk  2,116   no         2,116          82 / 108
17          17           core_clk  2,116   no         2,116          122 / 214
18          18           core_clk  2,116   no         2,116          92 / 127
19          19           tim_clk   9       yes        9              2 / 3
==========  ===========  ========  ======  =========  =============  ===========

Top buffers are given as base / narrowed. A pattern shifts in 2,116 cycles
on both revisions, against 830 that the partition chains need.

2 Top scan flops by region
--------------------------

The scan report places each top scan flop of the routed DEF in a region of
the floorplan: the west column (west of the partitions), the centre channel
(between the partition columns), the row channel (between the partition
rows) and the east column (east of the partitions). The counts are given in
the following table, with the Manhattan length of the links between
consecutive top flops and the routed wire of the nets that carry only scan.

==========  ===========  ==============  ===========  ===========  =========  ==============
Revision    West column  Centre channel  Row channel  East column  Links, um  Scan-only wire
==========  ===========  ==============  ===========  ===========  =========  ==============
base        4,435        462             422          1,038        14,157     2,037 um
narrowed    4,497        442             380          1,038        17,423     2,465 um
==========  ===========  ==============  ===========  ===========  =========  ==============

The west column holds the 9 tim_clk flops of chain 19. Of the 6,377 nets on
the chains, 6,112 (base) and 6,023 (narrowed) also carry functional loads,
since every flop passes its QN on, so their wire is not counted as scan
wire.

3 Hold in shift mode
--------------------

The hold-class report and the flat timing give the following figures at FF
in shift mode.

===================================  =========  =========
Figure                               Base       Narrowed
===================================  =========  =========
Top scan-link hold buffers           276        343
Top register-class hold buffers      1,302      1,115
Top worst hold slack, partition      +8.9 ps    +8.6 ps
model
Flat hold slack, shift mode, FF      +9.2 ps    +8.6 ps
Flat setup slack, shift mode, SS     +887.7 ps  +868.5 ps
===================================  =========  =========

The scan shift simulation passed on both revisions (20 chains, 19,637
flops).
