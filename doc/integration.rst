.. ===========================================================================
.. integration.rst
.. Hornworm-TFO views, pins, clocks and power for chip integration
.. ===========================================================================

=================================
Hornworm-TFO integration notes
=================================

1 Design
========

Hornworm-TFO is delivered as one hardened top level, ``tfo_top``, which holds
four copies of one hardened partition, ``tfo_part`` (``u_part_0`` to
``u_part_3``). The chip places two instances of ``tfo_top``. The block exists
in two revisions with the same RTL, ports and partition. The base revision
has a die of 386.100 × 241.920 µm. The narrowed revision cedes the east 8% of
that width to the channel estimator and has a die of 355.212 × 241.920 µm,
with the west edge in the same place. Both revisions are handed over until the
channel estimator is frozen, and the chip takes exactly one of them. Figures
below name the run that produced them, and every run is listed in the
document Layout runs. The document Hornworm-TFO
specification is called the specification below, and Hornworm-TFO interface
the interface specification.

2 Views
=======

``make handoff`` writes one folder per level and revision under the layout
build folder (``handoff/``). The partition's folder serves both revisions,
since both tops are built on the same routed partition. Each folder holds a
short README that lists its files. The views are listed in the following
table.

=======================  ==================  =================  =====================  ===================================
View                     tfo_part            tfo_top, base      tfo_top, narrowed      Notes
=======================  ==================  =================  =====================  ===================================
Routed database          tfo_part.odb        tfo_top.odb        tfo_top.odb
Layout (GDS)             tfo_part.gds        tfo_top.gds        tfo_top.gds            top GDS holds the four partitions
Abstract (LEF)           tfo_part.lef        tfo_top.lef        tfo_top.lef            blocks M1 to M5, or M1 to M8
Liberty, SS, TT, FF      tfo_part_*.lib      tfo_top_*.lib      tfo_top_*.lib          slow, typical and fast
Netlist                  tfo_part.v          tfo_top.v          tfo_top.v              routed, with scan
Parasitics (SPEF)        tfo_part_*.spef     tfo_top_*.spef     tfo_top_*.spef         SS, TT and FF, one extraction
Constraints per mode     tfo_part_func.sdc,  tfo_top_func.sdc,  tfo_top_func.sdc,      func and shift
                         tfo_part_shift.sdc  tfo_top_shift.sdc  tfo_top_shift.sdc
Pin order                tfo_part.pins       tfo_top.pins       tfo_top.pins           section 6
Pin comparison           none                pin_compare.txt    pin_compare.txt        against the base pin file
=======================  ==================  =================  =====================  ===================================

The Liberty corners are SS at 0.63 V and 100 °C, TT at 0.70 V and 25 °C and
FF at 0.77 V and 0 °C. The layout has one parasitic extraction per level,
because the kit has one set of RC extraction rules, so the SPEF files of the
three corners hold the same extraction, each under its corner's name. Both
revisions of the top name their cell ``tfo_top`` and have the same ports, so
a chip netlist needs no change between them. The top's
abstract blocks M1 to M8 and leaves the M9 supply straps open, and the
partition's blocks M1 to M5 and leaves its M5 supply straps open.

3 Clocks and resets
===================

The clocks and resets enter on the north edge. They are listed in the
following table.

===========  ==========================  =================  ============================  ======================================
Pin          Source                      Functional mode    Shift mode                    Notes
===========  ==========================  =================  ============================  ======================================
core_clk     SoC core clock              1.0 GHz            100 MHz tester clock          gated at each partition root
tim_clk      timing unit                 122.88 MHz         same tester clock             asynchronous to core_clk in func
rst_core_n   SoC reset, active low       asynchronous       held high by the tester       two-flop synchronizer on core_clk
rst_tim_n    SoC reset, active low       asynchronous       held high by the tester       two-flop synchronizer on tim_clk
scan_en      tester                      0                  1                             south edge
===========  ==========================  =================  ============================  ======================================

In shift mode one 100 MHz tester source drives both ``core_clk`` and
``tim_clk``, so the two clocks are timed together at a 10 ns period. The
tester must hold both resets inactive while it shifts, or the chains lose what
they load. In functional mode only the strobe handshake crosses between the
clocks, one bit per two-flop synchronizer (specification, section 9.1). The
effect of each reset alone is given in the specification, section 9.2, and
the outcome at the ports and the least width of a ``rst_core_n`` pulse (two
core_clk periods) in the interface specification, section 8.

In release 1.0 the core_clk tree of the base top had a latency of 474.0 ps
at SS, and the narrowed top's 435.4 ps (runs top_full_06 and narrow_02). In
release 1.1 the skew across both levels was 57.0 ps at SS and 42.7 ps at FF
in the base revision and 47.4 ps and 36.2 ps in the narrowed one (release
run release_02), and in release 1.2 47.1 ps and 45.0 ps in the base
revision and 46.1 ps and 36.5 ps in the narrowed one (release_04). In
release 1.3 it is 38.7 ps and 28.6 ps in the base revision and 35.1 ps and
33.3 ps in the narrowed one, against the specification's 100 ps (release
run release_05).

Release 1.1 changed the core_clk latency, which is the reference of every
port budget (section 4), and releases 1.2 and 1.3 move it again by a few
picoseconds, because the tops are placed, clocked and routed again. The
chip's clock tree must be balanced to release 1.3's figures, and chip timing
must be run again with release 1.3's views. The mean register arrival of
each release is given in the following table, in ps, as the sign-off
command reads it with the partitions' timing models (release 1.0:
top_full_06 and narrow_02; release 1.1: release_02; release 1.2:
release_04; release 1.3: the release run release_05).

==========  ============================  ============================  ============================
Revision    SS, 1.0, 1.1, 1.2 and 1.3     TT, 1.0, 1.1, 1.2 and 1.3     FF, 1.0, 1.1, 1.2 and 1.3
==========  ============================  ============================  ============================
Base        474.0, 365.3, 362.2, 368.7    344.8, 283.5, 281.2, 285.6    270.0, 240.2, 238.4, 241.6
Narrowed    435.4, 368.7, 378.8, 374.2    313.4, 289.1, 293.8, 290.4    243.7, 247.3, 248.7, 246.0
==========  ============================  ============================  ============================

The hand-off timing models of release 1.3 carry these figures: at each
corner the core_clk clock tree path of each top's model, from its minimum to
its maximum at the lowest input slew, and the mean early and late register
arrival that each hand-off folder holds beside the model
(``tfo_top_CORNER_clock.txt``), enclose the mean arrival of the table. The
figures of both are given in the following table, in ps, as read from the
hand-off folders that ``make handoff`` wrote from the layouts of the release
run release_05.

==========  ======  ===========================  ===============================
Revision    Corner  Model clock tree path        Early and late register mean
==========  ======  ===========================  ===============================
Base        SS      324.1 to 375.0               327.9 and 378.2
Base        TT      254.4 to 294.0               255.5 and 293.5
Base        FF      217.9 to 253.6               217.2 and 248.8
Narrowed    SS      338.7 to 386.7               332.3 and 383.8
Narrowed    TT      260.5 to 303.3               259.3 and 298.4
Narrowed    FF      218.8 to 260.7               220.8 and 253.3
==========  ======  ===========================  ===============================

4 Port budgets
==============

Every external delay refers to the mean clock arrival at the block's port
registers. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF. The share of each clock period that lies outside the block is
listed by interface in the following table, for both revisions.

==================  =====================================================  ========  ========  ==========  ===========
Interface           Ports                                                  Edge      Clock     Func (ps)   Shift (ps)
==================  =====================================================  ========  ========  ==========  ===========
RE input stream     in_valid, in_data, in_kind, in_sop, in_eop, in_ready   west      core_clk  500         500
Corrected output    out_valid, out_data, out_sop, out_eop, out_ready       east      core_clk  400         400
Report              rpt_valid, rpt_data, rpt_last, rpt_ready               north     core_clk  550         550
Strobes             strb_slot, strb_symbol                                 north     tim_clk   3,700       3,700
Scan, chains 0-18   scan_in, scan_out                                      south     core_clk  250         2,500
Scan, chain 19      scan_in[19], scan_out[19]                              south     tim_clk   2,000       2,500
Scan enable         scan_en                                                south     core_clk  held at 0   2,500
Resets              rst_core_n, rst_tim_n                                  north     none      1,000 max   held at 1
==================  =====================================================  ========  ========  ==========  ===========

The stream, report and strobe budgets are the specification's targets
(section 14). The reset pins are bounded to one core period into their
synchronizers and have no hold check. The constraint files take the mean
clock arrival from a procedure of the sign-off installation, which chip
timing must provide or replace by the latency of section 3.

5 East abutment
===============

The channel estimator abuts the east edge and takes the corrected output
stream. The east pins are on M4, each 0.240 µm long and 0.024 µm wide, with
its centre 0.120 µm inside the die edge, on the M4 tracks. They run from
``out_eop`` at y = 4.620 µm, through ``out_sop`` and ``out_data[0]`` to
``out_data[255]``, to ``out_ready`` and ``out_valid`` at y = 237.324 µm,
0.864 or 0.912 µm apart. The east edges and pin centres of both revisions are
listed in the following table.

============  ================  ================  ===========
Revision      East edge (µm)    Pin centres (µm)  Pins
============  ================  ================  ===========
Base          386.100           385.980           260
Narrowed      355.212           355.092           260
============  ================  ================  ===========

Both revisions keep every east pin at the same y, so the estimator's west
pins line up with either. The output registers stand in a fenced column along
the east edge, and the 400 ps outside the block cover the estimator's input
path.

6 Pin files
===========

The base revision's pins are committed in runs/pins/tfo_top_base.pins, and
each hand-off folder holds the pin file of its own layout. A pin file has a
``design``, a ``units`` and a ``die`` line, then one ``pin`` line per pin
with its side, its order along the edge (west and east from the south, north
and south from the west), its name, its centre, layer, shape relative to the
centre and orientation, all in µm. ``make pin-compare`` compares the
narrowed top's routed DEF with the committed base pin file in database units.
It fails unless every north, south and west pin keeps its coordinates, layer
and shape, and every east pin keeps its order, its y, its spacing and its
depth from the new edge. The base top has 73 north, 41 south, 262 west and
260 east signal pins, and the partition 197 west and 71 east pins.

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are M9 straps 1.6 µm wide, every 5.2 µm
for each net, with the two nets 2.6 µm apart. M8 and M9 carry only supply.
Each rail's bumps stand on a 50 µm lattice, the two rails offset by half a
pitch in both directions, with 16 µm pads centred on the base die. The
narrowed revision keeps the base bump coordinates and only the pads that lie
wholly inside its die. The IR analysis feeds each pad as three points on
every M9 strap of its rail under the pad, and every SRAM macro counts 4 mW.

The static IR limit of 3% per rail is shared out between the levels, as
listed in the following table, because their drops add.

===========  =======  ===============  ================================
Level        Share    Base revision    Narrowed revision
===========  =======  ===============  ================================
Partition    0.5%     0.42%            the same partition
Top          2.5%     2.19%            2.20%
Total        3.0%     2.61%            2.62%
===========  =======  ===============  ================================

The figures are from the release run of release 1.3 (runs/release_05.rst),
each the worse of the two rails (partition 0.420%, base top 2.194%,
narrowed top 2.199%), each top drawing every partition's power of the
partition's run at its M5 supply pins. The loaded power of the base top is
162.8 mW and of the narrowed top 161.8 mW, with 32.0 mW in each partition.
The narrowed top is fed from 35 of the base's 40 VDD pads and all 35 VSS
pads, those that lie wholly inside its die.

8 Scan
======

The block has 20 scan chains, which shift at 100 MHz with ``scan_en`` high.
The top's core_clk scan flip-flops are spread over all nineteen core_clk
chains: each partition chain passes its partition's 830 flip-flops and then
a segment of 202 top flip-flops before its ``scan_out`` port. The chains of both revisions are the same and are listed
in the following table, as traced from the routed netlists.

==========  =========================  ==========  ===========================  ===========
Chains      Ports                      Clock       Flip-flops                   Inverting
==========  =========================  ==========  ===========================  ===========
0 to 15     4p to 4p+3, partition p    core_clk    1,032: 830 in partition p,   no
                                                   then 202 of the top
16          top                        core_clk    1,032                        no
17, 18      top                        core_clk    1,033                        yes
19          top                        tim_clk     9                            yes
==========  =========================  ==========  ===========================  ===========

The chains hold 19,619 flip-flops, and a pattern shifts in 1,033 cycles.
A chain with an odd number of flip-flops returns its pattern inverted.
Synchronizer flip-flops are on no chain. The top holds 18 fewer flip-flops
than in release 1.2, so the chains' lengths, membership and order changed,
and scan patterns must be generated again with release 1.3's netlists;
patterns of earlier releases do not apply. The base revision orders each chain and segment by clock leaf
after its tree, and the narrowed revision keeps the base's order flop by
flop, so both revisions take the same patterns. Nothing at the ports
changes, and the pin comparison against the base pin file still passes.

9 Typical-only SRAM views
=========================

The SRAM macros have typical views only, and the constraints derate their
delays by 10% both ways. The following figures rest on them and are
estimates: every slack through an SRAM at SS or FF, the loaded power, the
idle-power ratios of 7.53% and 7.50% (release run release_05), and the IR
drop of section 7.

10 Open items
=============

Both revisions are signed off at release 1.3 (runs/release_05.rst): one
make signoff from a clean clone of commit 021c810 with an empty build
folder ended in SIGNOFF PASS on tfo_part, tfo_top and tfo_top_narrow with
the sign-off command's release bars, and every own check passing on both
revisions. No sign-off item is open. ``make handoff`` then copied the files that the runs
judged, and each level's hand-off GDS equals the GDS whose SHA-256 its
sign-off report gives. Releases 1.2 (runs/release_04.rst, commit 7935e30),
1.1 (runs/release_03.rst, commit 75d7d40) and 1.0 (runs/release_01.rst,
commit 6f766aa) stay reproducible from their commits; their views are
replaced by release 1.3's, and their sequencer leaves a user that a reuse
header's carrier cuts open, which corrupts user 0 of that slot. Both
revisions carry the following open points, none of which a sign-off item
judges:

- one parasitic extraction serves all three corners (section 2)
- the constraint files depend on a procedure of the sign-off installation
  for the mean clock arrival (section 4)
- figures through the SRAMs are estimates (section 9)
- the aims of release 1.1 that the README lists as missed (latest
  register of the narrowed top, the partition's insertion, hold buffers
  from a partition on the narrowed top and the clock network's power); the
  top's hold slack at FF is +5.1 ps (base) and +7.8 ps (narrowed) by the
  partition's model and +8.5 and +8.5 ps flat
- the power figures come from runs without cell delays, and the DRC deck
  ran on samples of windows, as the sign-off command draws them
