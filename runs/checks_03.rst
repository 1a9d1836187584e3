checks_03: the project's own checks on top_full_03 and part_full_05
===================================================================

The checks of runs/checks_02.rst were run again, with the same targets and
scripts, on the routed top of top_full_03 with the partition of
part_full_05 in its four places, at commit da1dbfd. Every check passed. The
commands are those of checks_02 with the build folders build/top_v3 and
build/part_v3.

The results are given in the following table, against checks_02.

===================================  =============  ==============  ==============
Check                                Limit          checks_02       checks_03
===================================  =============  ==============  ==============
Flat setup, func, SS                 at least 0     +8.9 ps         +20.7 ps
Flat hold, func and shift, FF        at least 0     +4.6 ps         +4.8 ps
Flat setup, shift, SS                at least 0     +886.8 ps       +875.3 ps
core_clk skew, SS / FF               100 ps         57.6 / 44.7 ps  55.7 / 38.9 ps
Idle-power ratio (estimate)          15 %           6.85 %          6.95 %
Scan shift, 20 chains at the ports   pass           pass            pass
Four-state reset (DR-2)              pass           pass            pass
SLVT share, routed partition         32 %           14.5 %          14.0 %
SLVT share, routed top               32 %           4.1 %           3.3 %
Partition utilization, routed        54 % ± 3       52.6 %          52.3 %
Channels between partitions          at most 12 µm  11.99 µm        11.99 µm
Pins against runs/pins               unmoved        (written)       pass
===================================  =============  ==============  ==============

The lines of the runs::

    flat_timing: PASS: func slow setup WNS 0.0207 ns TNS 0.0000 ns over 4 partitions
    flat_timing: PASS: func fast hold WNS 0.0048 ns TNS 0.0000 ns over 4 partitions
    clock_skew: PASS: core_clk skew 55.7 ps against 100 ps, func slow, 19636 registers
    idle_power: PASS: idle_power_pct 6.95 against 15, 4.2786 mW idle and 61.5590 mW at full load,
                standard cells only (estimate, ... typical-only; partition copies counted as the measured one)
    scan_shift_sim: PASS: 20 chains of tfo_top, 19637 flops, each pattern back after its length
    reset_sim: PASS: no control output unknown after reset; first beat taken 21 edges after the reset ended
    vt_share: PASS tfo_part: SLVT 14.0% of 31971 cells (limit 32%)
    vt_share: PASS tfo_top: SLVT 3.3% of 38168 cells (limit 32%)
    pin_compare: PASS: 73 north, 41 south and 262 west pins unmoved; 260 east pins in order with
                 spacing kept (edge moved 0.000 um, pins 0.000 um along it)

What went unchecked is as in checks_02: power at TT from a run without cell
delays, the four partitions counted as copies of the measured one, skew in
the functional mode only and none for tim_clk, simulations without delays,
and the power-up reset case alone.
