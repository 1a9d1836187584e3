part_full_05: partition with its macros clear of the supply straps
==================================================================

In part_full_04 the west SRAM (``u_acc_ram``) stood at x = 38.880 µm, right
under an M5 VDD strap. Its M4 supply pins, which start 0.048 µm inside the
macro, overlapped the strap by 12 nm, too little for a via, and the grid
left 109 of them out with a warning each (tools/logs/part_full_05.txt).

The grid, IR and DRC checks of the sign-off command passed on it, since the
macro is joined by the other straps that cross it, but the project's log
check failed CI on those lines. The floorplan now moves a macro west by
sites until neither its edges nor its halo's lie within 0.16 µm of a strap
centre. A first version looked at the macro edges alone and moved the SRAM
to 38.718 µm, where the halo's edge cut the rails under a VSS strap and 160
via stacks were removed. With the halo edges too, the SRAM stands at
38.556 µm and the grid log is clean. The other two SRAMs did not move.

The layout and its sign-off were made at commit da1dbfd::

    make BUILD=build/part_v3/synth LAYOUT_BUILD=build/part_v3 THREADS=6 LAYOUT_CPUS=8-13 layout-part-full
    make BUILD=build/part_v3/synth LAYOUT_BUILD=build/part_v3 part-power-sources
    signoff run signoff/tfo_part.toml -D build=build/part_v3/synth -D part=build/part_v3 \
        --out build/part_v3/signoff -j 4 --record

The feed points came out the same as for part_full_04. The sign-off run
took 34 minutes, slowed by a CI run beside it.

1 Results
---------

The run ended in SIGNOFF PASS and wrote the partition's rows of
runs/signoff.csv::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=29226 die_area_um2=14237 core_area_um2=13725 cell_area_um2=4375.9
             wire_length_um=2.0224e+05 power_mw=32.112 setup_slack_ns=0.027934 hold_slack_ns=0.008567
    SIGNOFF PASS tfo_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures against part_full_04 are given in the following table.

========================  ==============  ==============
Figure                    part_full_04    part_full_05
========================  ==============  ==============
Supply vias left out      109             0
Standard cells            34,667          34,416
Standard-cell area        4,472 µm²       4,447 µm²
Routed utilization        52.6 %          52.3 %
Setup slack (sign-off)    +27.7 ps        +27.9 ps
Hold slack (sign-off)     +10.4 ps        +8.6 ps
IR drop                   0.28 %          0.38 %
Power, loaded window      32.2 mW         32.1 mW
========================  ==============  ==============

Utilization was read from the routed DEF by scripts/check_floorplan.py
(``pass  utilization  52.3 % of the rows``) and agrees with
flow/scripts/report_placed.tcl on the final database.

A second whole run on the same layout without ``--record`` (part_full_06,
at commit 3a29763) ended in SIGNOFF PASS with the same figures, and its
record check compared them with the rows that this run wrote::

    signoff run signoff/tfo_part.toml -D build=build/part_v3/synth -D part=build/part_v3 \
        --out build/part_v3/signoff_plain -j 4
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tfo_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2 Not checked
-------------

The deck ran on 36 of the die's 156 windows, and 12,064 markers in ten
rules that stock blocks break too were not judged. Figures through the
SRAMs rest on their typical-only views.
