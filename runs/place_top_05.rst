place_top_05: top on commit 9aa3f0a
===================================

The top was placed from the RTL of commit 9aa3f0a with the abstract and
timing model of place_part_03 (die 130.9 x 112.9 um, blocking M1 to M5).
The worst endpoint is in the CFO filter
(``u_estimate.u_filter.prediction[23]``, tools/logs/place_top_05.txt).

::

    top: die 386.10 x 241.92 um (aspect 1.60), core 381.78 x 237.60 um, 21164 cells,
    3250.8 um2, 6357 scan flops (+463.4 um2), free 19406.4 um2, first placement 16.8 %
    scan_swap: 6357 flip-flops swapped, 14 synchronizer flip-flops kept, 180 clock gates on scan_en
    wns 67.8408
    tns 0.0000
    FLOORPLAN PASS

The following table gives the figures.

====================  ==============
Figure                place_top_05
====================  ==============
Die (um)              386.1 x 241.9
Narrowed die (um)     355.2 wide
Utilization           21.5 %
WNS, TNS at SS        +67.8 ps, 0
SLVT share            1.5 %
Scan chains           3 x 2,116 (core_clk), 9 (tim_clk)
Scan enable tree      546 buffers, 3 levels, fanout at most 16
Widest channel        11.99 um
====================  ==============

The 180 clock gates that synthesis inferred had their test enable tied
low. The scan script connects them to scan_en, so that the registers behind
them shift. The worst paths are the CFO filter's multiply
(u_estimate.u_filter), the combiner's 36-bit sums (u_estimate.u_combine) and
the DMRS generator's seek (u_dmrs_gen.x2_seek). The top is timed against
the partition's placed timing model, so paths inside the partitions are not
in these figures, and the model's clocks are ideal. Not checked: hold, the
clock tree, flat timing across the levels and anything routed.
