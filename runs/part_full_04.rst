part_full_04: partition sized for its measured growth
=====================================================

The first full pass (part_full_01) routed the partition at 49.8 % of its
rows, under the target of 54 % within 3 points (DR-3). The floorplan had
allowed 16 % of growth from the scan netlist to routing, and the routed
partition grew 9.2 %. A trial at 128.1 × 111.2 µm (part_trial_02) routed at
52.6 %. The die of the top was frozen in the meantime at 386.10 × 241.92 µm,
so this run keeps the partition's height and takes the width that the
measured growth asks for. Two further changes came with it:

* Each chain's scan_out pin gets a second buffer beside the pin. The top's
  first full run (top_full_01) read 0.417 ns of slew at scan_out[3] of every
  partition against 0.32 ns, because the buffer beside the chain's last flop
  drove 41 fF of wire inside the partition and the top's load behind it.
* The repairs aim 10 % inside the slew and capacitance limits, as in the
  trial.

The layout was made and signed off with the files of commit 15a6aab::

    make BUILD=build/part_v2/synth LAYOUT_BUILD=build/part_v2 THREADS=6 layout-part-full
    make BUILD=build/part_v2/synth LAYOUT_BUILD=build/part_v2 part-power-sources
    signoff run signoff/tfo_part.toml -D build=build/part_v2/synth -D part=build/part_v2 \
        --out build/part_v2/signoff -j 4 --record

A first build at eight threads gave the same slack, cell count and area to
the last digit. The whole flow takes about four minutes to GDS and views.

1 Results
---------

The run ended in SIGNOFF PASS, and its figures replaced the partition's rows
of runs/signoff.csv. The verdict lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=29226 die_area_um2=14237 core_area_um2=13725 cell_area_um2=4400.9
             wire_length_um=2.0676e+05 power_mw=32.226 setup_slack_ns=0.027741 hold_slack_ns=0.010431
    SIGNOFF PASS tfo_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check was not applicable in this run, since it wrote the figures
that a later run is compared with.

The layouts before and after are compared in the following table.
Utilization is the standard-cell area, taps included, over the rows, read
from the final database by flow/scripts/report_placed.tcl.

========================  ==================  ==================
Figure                    part_full_01        part_full_04
========================  ==================  ==================
Die                       130.90 × 112.86 µm  126.14 × 112.86 µm
Standard cells            35,065              34,667
Standard-cell area        4,501 µm²           4,472 µm²
Routed utilization        49.8 %              52.6 %
Setup slack (sign-off)    +26.3 ps            +27.7 ps
Hold slack (sign-off)     +10.4 ps            +10.4 ps
IR drop                   0.32 %              0.28 %
Power, loaded window      32.1 mW             32.2 mW
DRC markers judged        0                   0
========================  ==================  ==================

The layout log names both scan_out buffers of each of the four chains, one
at the pin and one beside the chain's last flop, and one cell removed per
chain that served only the pin (tools/logs/part_full_04.txt).

2 Not checked
-------------

The deck ran on 36 of the die's 156 windows, as the command draws them, and
12,439 markers in nine rules that stock blocks break too were not judged.
Figures through the SRAMs rest on their typical-only views. The routed
utilization is not judged by the sign-off command; it was read by the
project's script as above.
