place_top_04: setup repair after detailed placement
===================================================

Both levels gained a setup repair after detailed placement (repair_timing
with ideal clocks, then detailed placement again). The netlists were those
of place_top_03. The skid select became a buffer tree and the top met
timing, with its worst endpoint in the CFO filter
(``u_estimate.u_filter.partial_high[24]``, tools/logs/place_top_04.txt)::

    wns 78.4265
    tns 0.0000

The following table compares the two runs.

==================  ==============  ==============
Figure              place_top_03    place_top_04
==================  ==============  ==============
WNS at SS           -95.7 ps        +78.4 ps
TNS at SS           -558.7 ps       0
Utilization         21.4 %          21.4 %
==================  ==============  ==============

A review of the paths of a later run (see place_part_03) showed that this
repair used the xp cells, which synthesis and the stock flow leave out. The
repair now reads the flow's list of cells not to use. Not checked: hold, the clock
tree and anything routed.
