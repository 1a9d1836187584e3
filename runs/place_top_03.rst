place_top_03: slew buffer chains on the skid select
===================================================

The top's netlist of commit 618e271 was placed on the floorplan of
place_top_02. The out_ready select of the east skid entries failed by up to
96 ps::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_out_merge.entry[0][64]$_DFFE_PP_
      4    9.120   53.701   53.226  699.708 ^ load_slew3572/Y (BUFx3_ASAP7_75t_R)
      4    3.075   22.319   51.446  751.154 ^ load_slew3573/Y (BUFx3_ASAP7_75t_R)
      ...
      3    1.659   18.289   33.497  960.918 ^ load_slew3579/Y (BUFx2_ASAP7_75t_R)
                                  -95.707   slack (VIOLATED)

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
