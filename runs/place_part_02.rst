place_part_02: channels counted as free area
============================================

The floorplan counted the two macro channels as free area, as the plan's
definition of utilization does, on the same netlist as place_part_01. The
partition shrank to 132.2 x 111.8 um, near the plan's 136 x 106 um, and the
placed utilization rose to 48.6 % with scan, port buffers, the scan enable
tree and the placement's repairs.

::

    wns 11.1450
    utilization 0.4864 cells 34059 cell_area_um2 4396.5
    FLOORPLAN PASS

The following table compares the two runs.

==================  ==============  ==============
Figure              place_part_01   place_part_02
==================  ==============  ==============
Die (um)            143.6 x 120.4   132.2 x 111.8
Utilization         38.8 %          48.6 %
WNS at SS           +25.0 ps        +11.1 ps
==================  ==============  ==============

The worst paths ran through the rotator's micro-rotation stages
(u_rotator.g_lane[0].y_times3) and the correlator's products (u_corr).
Not checked: hold, the clock tree and anything routed.
