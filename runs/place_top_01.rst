place_top_01: first top placement
=================================

The first placement of tfo_top used the top's netlist of the first synthesis
and the abstract and timing model of place_part_02. The north pins were
spread from the west edge to the east edge of the north-west partition. One
path failed, from the input ``rpt_ready`` to the report register
``u_estimate.u_report.rpt_data[0]``, by 35.4 ps
(tools/logs/place_top_01.txt).

The report's output register sat at x = 192 um beside its pin, 136 um from
its select logic in the west column, and the 27 fF wire behind one OAI22
took 208 ps. The report and the clock roots are made in the west column, so
the north pins now stand above the column and its channel (place_top_02).

The placer had also put the output collect and skid registers next to the
partitions' east edges instead of in the east column.

==================  ==============
Figure              place_top_01
==================  ==============
Die (um)            384.1 x 240.0
Utilization         22.7 %
WNS, TNS at SS      -35.4 ps, -35.4 ps
==================  ==============

Not checked: hold, the clock tree and anything routed.
