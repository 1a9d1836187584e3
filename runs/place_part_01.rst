place_part_01: first partition placement
========================================

The first placement of tfo_part used the netlist of the first synthesis
(29,731 cells, 3,928 um2, 3,322 flip-flops), made from the working tree on
commit cdc68d3 with RTL changes not yet committed. The floorplan sized the free area as if the two
18 um channels between the macros held no cells, since the first placement
keeps out of them.

The placed design met timing, but the utilization read over the rows came
out well below the plan::

    partition: die 143.64 x 120.42 um (aspect 1.19), core 141.48 x 118.26 um,
    ... first placement 42.9 %
    wns 25.0265
    utilization 0.3881 cells 34506 cell_area_um2 4419.5

The plan defines utilization over the core less the macros and their
halos, and the channels belong to that area. Leaving them out of the sizing
made the core about 20 % larger than the 42 % target asks. The floorplan
now counts the channels as free area (place_part_02).

The following table gives the figures.

==================  ==============
Figure              place_part_01
==================  ==============
Die (um)            143.6 x 120.4
Utilization         38.8 %
WNS, TNS at SS      +25.0 ps, 0
Scan chains         4, 830 or 831
==================  ==============

Not checked in this run: hold, the clock tree and anything routed.
