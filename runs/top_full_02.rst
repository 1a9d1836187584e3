top_full_02: the top around the resized partition
=================================================

The top was laid out again around the partition of part_full_04, inside the
die frozen at 386.10 × 241.92 µm, and signed off in full. It is the first
whole run of the top that ends in SIGNOFF PASS. The partitions now stand
against the east reserve (x = 67.932 and 206.064 µm), and the west column
is 53.8 µm wide. The layout scripts are those of commit 15a6aab with the
port-buffer step of the next commit (522f288); the run was made with::

    make BUILD=build/top_v2 THREADS=8 LAYOUT_CPUS=0-7 \
        TOP_PART_VIEWS=build/part_v2/views TOP_PART_GDS=build/part_v2/tfo_part.gds layout-top-full
    signoff run signoff/tfo_top.toml -D build=build/top_v2 -D part=build/part_v2 \
        -D part_report=build/part_v2/signoff/report.json --out build/top_v2/signoff -j 4 --record

The whole flow takes about ten minutes from synthesis to GDS, and the
sign-off run took 82 minutes, 62 of them in DRC. The bump feed points of
signoff/tfo_top.bumps.toml come out the same from the new DEF, since the
M9 straps follow the die.

1 Causes and fixes
------------------

The first whole run of the top (top_full_01) failed three items. Each is
closed here:

* Slew at each partition's scan_out[3], 0.417 ns against 0.32: the partition
  now drives each scan_out pin from a buffer beside the pin
  (part_full_04). The quick run of slack and electrical read the slew
  within its limit.
* levels read the partition's earlier failing report: the run names the
  partition's passing run of part_full_04 by ``-D part_report``.
* record had no row for the top: this run wrote it (``--record``).

The quick run also showed a new miss. The setup and hold repairs remove
buffers that gain no time, and in this layout they removed the port buffer
of rst_tim_n, whose two synchronizer flops sit near the pin::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_tim_n

The tree hook now gives each data port that meets logic a buffer beside its
pin again after the repair, marked against later repairs. A first version
moved the port onto a new net, so that the written netlist had the buffer
drive a net of the port's own name; the flat timing script caught it as a
driver without parasitics. The port keeps its net now, and the buffer's
loads move to a new one::

    post_cts: rst_tim_n meets logic, port_buffer_rst_tim_n placed beside its pin

2 Results
---------

The verdict lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: synth_cells=21164 die_area_um2=93405 core_area_um2=90711 cell_area_um2=5132.7
             wire_length_um=3.8788e+05 power_mw=164.13 setup_slack_ns=0.058022 hold_slack_ns=0.007604
    SIGNOFF PASS tfo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures against the first pass are given in the following table.

==============================  ==============  ==============
Figure                          top_full_01     top_full_02
==============================  ==============  ==============
Verdict                         FAIL (3 items)  PASS
Setup slack, func, SS           +71.1 ps        +58.0 ps
Hold slack, FF                  +5.9 ps         +7.6 ps
Setup slack, shift, SS          +882.8 ps       +890.8 ps
IR drop, worst rail             2.07 %          2.21 %
Top cells (placed, own)         39,407          37,872
Top cell area                   5,271 µm²       5,133 µm²
Clock latency, SS               452 ps          520 ps
Clock skew (sign-off)           28.7 ps         59.6 ps
DRC markers judged              0               0
==============================  ==============  ==============

The first pass's figures in this table are read from its report
(build/top_full/signoff/report.json), where its record gave none.

The project's own checks on this layout are in runs/checks_02.rst.

3 Not checked
-------------

The deck ran on 195 of the die's 975 windows, as the command draws them, and
178,160 markers in 16 rules that stock blocks break too were not judged.
Paths through the top's SRAMs are estimates, since their views are typical
only, and the partitions are timed by their models, not flat (flat timing
is in runs/checks_02.rst). The record check was not applicable, since this
run wrote the figures.

4 Superseded
------------

The partition of part_full_04 left 109 supply vias out where the west SRAM's
edge fell under an M5 strap (tools/logs/part_full_05.txt), which the grid,
IR and DRC checks passed but the log check of CI did not. The floorplan now
keeps the macro edges and halos clear of the straps, and the partition and
the top were built again (part_full_05, top_full_03).