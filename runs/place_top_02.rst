place_top_02: north pins over the column, east column fenced
============================================================

The north pins were placed above the west column and its channel, and the
cells of u_out_merge (1,038 on this netlist) were fenced into an east column
of 8.64 um along the east edge, so that the narrowed revision moves only
that column and the east pins. The netlists were those of place_top_01.

The fence took 1,038 cells, and the worst endpoint, an east skid entry
(``u_out_merge.entry[1][1]``), met setup with 26.8 ps to spare
(tools/logs/place_top_02.txt). The fence and the placement report
printed::

    fence east_column: 1038 cells
    wns 26.8153

The following table compares the two runs.

==================  ==============  ==============
Figure              place_top_01    place_top_02
==================  ==============  ==============
Die (um)            384.1 x 240.0   385.9 x 242.2
Utilization         22.7 %          21.4 %
WNS at SS           -35.4 ps        +26.8 ps
Worst endpoint      rpt_data[0]     out_merge entry
==================  ==============  ==============

The worst paths moved to out_ready, which selects the skid entries of the
whole east column. Not checked: hold, the clock tree and anything routed.
