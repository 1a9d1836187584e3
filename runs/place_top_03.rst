place_top_03: slew buffer chains on the skid select
===================================================

The top's netlist of commit 618e271 was placed on the floorplan of
place_top_02. The out_ready select of the east skid entries failed by up to
96 ps. The worst path runs from ``out_ready`` through a chain of slew
buffers (``load_slew3572`` to ``load_slew3579``) to
``u_out_merge.entry[0][64]`` and misses by 95.7 ps
(tools/logs/place_top_03.txt).

The select fans out to 512 entry registers along the 238 um east column.
The placement's design repair mends slew only, and it strung eight buffers
in series along the column. The stock flow repairs setup only behind the
clock tree, so a setup repair now follows the detailed placement of both
levels, with ideal clocks, and the cells are legalized again
(place_top_04).

==================  ==============
Figure              place_top_03
==================  ==============
Die (um)            387.1 x 243.0
Utilization         21.4 %
WNS, TNS at SS      -95.7 ps, -558.7 ps
Failing endpoints   9 skid entries
==================  ==============

The select is an RTL structure that the layout can buffer but not shorten:
out_ready has 400 ps outside, and 512 loads over the column's height.
Not checked: hold, the clock tree and anything routed.
