top_full_03: the top around part_full_05
========================================

The top was built again around the partition of part_full_05, whose west
SRAM moved 0.32 µm to keep its supply vias, and signed off in full. Nothing
of the top's own scripts changed since top_full_02; the partition's abstract
keeps its size and pins, and its views, models and GDS are new. The run was
made at commit da1dbfd::

    make BUILD=build/top_v3 THREADS=6 LAYOUT_CPUS=8-13 \
        TOP_PART_VIEWS=build/part_v3/views TOP_PART_GDS=build/part_v3/tfo_part.gds layout-top-full
    signoff run signoff/tfo_top.toml -D build=build/top_v3 -D part=build/part_v3 \
        -D part_report=build/part_v3/signoff/report.json --out build/top_v3/signoff -j 4 --record

The sign-off run took 80 minutes, 61 of them in DRC. It ended in SIGNOFF
PASS and wrote the top's rows of runs/signoff.csv::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: synth_cells=21164 die_area_um2=93405 core_area_um2=90711 cell_area_um2=5164.1
             wire_length_um=3.886e+05 power_mw=163.83 setup_slack_ns=0.081132 hold_slack_ns=0.007002
    SIGNOFF PASS tfo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The post-repair step restored the port buffer of rst_tim_n again::

    post_cts: rst_tim_n meets logic, port_buffer_rst_tim_n placed beside its pin

The figures against top_full_02 are given in the following table, all from
the sign-off reports.

==============================  ==============  ==============
Figure                          top_full_02     top_full_03
==============================  ==============  ==============
Setup slack, func, SS           +58.0 ps        +81.1 ps
Setup slack, shift, SS          +890.8 ps       +878.3 ps
Hold slack, FF (both modes)     +7.6 ps         +7.0 ps
IR drop, worst rail             2.21 %          2.20 %
Top cells (placed, own)         37,872          38,168
Top cell area                   5,133 µm²       5,164 µm²
Power, loaded window            164.1 mW        163.8 mW
Clock latency, SS               520 ps          499 ps
Clock skew (sign-off)           59.6 ps         28.8 ps
DRC markers judged              0               0
==============================  ==============  ==============

Flat timing, skew, idle power, the scan shift and reset simulations and the
pin comparison on this layout are in runs/checks_03.rst. The hand-off folder
of make handoff-top was written from this layout.

Not checked: the deck ran on 195 of the die's 975 windows, as the command
draws them, and 178,367 markers in 16 rules that stock blocks break too were
not judged. Paths through the top's SRAMs are estimates, since their views
are typical only, and the partitions are timed by their models here, not
flat. The record check was not applicable, since this run wrote the
figures.
