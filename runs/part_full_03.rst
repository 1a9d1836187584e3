part_full_03: whole sign-off of the routed partition
====================================================

The layout of part_full_01, with the IR feed points of its record, was signed
off again as a whole at commit 4e188e6, after part_full_02 had written
runs/signoff.csv. The run was made with::

    signoff run signoff/tfo_part.toml -D build=build/part_full/synth \
        -D part=build/part_full --out build/lead/signoff_part_pass -j 4

It ended in SIGNOFF PASS. The verdict and its figures::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    figures: synth_cells=29226 die_area_um2=14773 cell_area_um2=4428.4 power_mw=32.116
             setup_slack_ns=0.026297 hold_slack_ns=0.010395
    SIGNOFF PASS tfo_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The deck ran on 36 of the die's 168 windows, as the command draws them, and
11,505 markers in rules that stock blocks break too were not judged. Figures
through the SRAMs rest on their typical-only views. The sign-off command
does not judge the partition's routed utilization, which misses its target
(49.8 % against 54 % within 3 points) and stays in signoff/pending.

The routed partition is drawn in runs/layout_tfo_part_routed.png, with the
supply straps left out.
