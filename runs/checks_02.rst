checks_02: the project's own checks on top_full_02 and part_full_04
===================================================================

The project's own checks were run again on the routed top of top_full_02
with the partition of part_full_04 in its four places. The scripts and make
targets are those of runs/checks_sims_01.rst and runs/checks_power_01.rst,
unchanged, at commit 361441b. Every check passed. The commands::

    V="CHECK_TOP_BUILD=build/top_v2 CHECK_PART_BUILD=build/part_v2/synth CHECK_PART=build/part_v2 \
       CHECK_CPUS=8-11 CHECKS_OUT=build/top_v2/checks_power"
    make flat-timing $V
    make clock-skew $V
    make idle-power $V
    S="CHECK_PART_LAYOUT=build/part_v2/tfo_part CHECK_TOP_LAYOUT=build/top_v2/flow_layout/tfo_top \
       CHECK_SIMS_DIR=build/top_v2/checks_sims"
    make scan-shift-top $S
    make reset-sim-netlist $S
    python3 scripts/vt_share.py build/part_v2/tfo_part/results/asap7/tfo_part/base/6_final.v --level tfo_part
    python3 scripts/vt_share.py build/top_v2/flow_layout/tfo_top/results/asap7/tfo_top/base/6_final.v --level tfo_top
    python3 scripts/check_floorplan.py ...   (routed partition DEF and placed top DEF, arguments as in flow/layout.mk)

1 Results
---------

The results are given in the following table, against the figures of the
first full pass (top_full_01 with part_full_01).

===================================  =============  ==============  ==================
Check                                Limit          First pass      This run
===================================  =============  ==============  ==================
Flat setup, func, SS                 at least 0     +13.0 ps        +8.9 ps
Flat hold, func and shift, FF        at least 0     +6.1 ps         +4.6 ps
Flat setup, shift, SS                at least 0     +882.4 ps       +886.8 ps
core_clk skew, SS / FF               100 ps         66.0 / 47.3 ps  57.6 / 44.7 ps
Idle-power ratio (estimate)          15 %           6.81 %          6.85 %
Scan shift, 20 chains at the ports   pass           pass            pass, 19,637 flops
Four-state reset (DR-2)              pass           pass            pass
SLVT share, routed partition         32 %           11.6 %          14.5 %
SLVT share, routed top               32 %           1.5 % (1)       4.1 %
Partition utilization, routed        54 % ± 3       49.8 %          52.6 %
Channels between partitions          at most 12 µm  11.99 µm        11.99 µm
===================================  =============  ==============  ==================

(1) Of the placed top of place_top_05; this run reads the routed top, which
holds the repair and hold buffers.

The lines of the runs::

    flat_timing: PASS: func slow setup WNS 0.0089 ns TNS 0.0000 ns over 4 partitions
    flat_timing: PASS: func fast hold WNS 0.0046 ns TNS 0.0000 ns over 4 partitions
    clock_skew: PASS: core_clk skew 57.6 ps against 100 ps, func slow, 19636 registers
    idle_power: PASS: idle_power_pct 6.85 against 15, 4.2359 mW idle and 61.8571 mW at full load,
                standard cells only (estimate, ... typical-only; partition copies counted as the measured one)
    scan_shift_sim: PASS: 20 chains of tfo_top, 19637 flops, each pattern back after its length
    reset_sim: PASS: no control output unknown after reset; first beat taken 21 edges after the reset ended
    vt_share: PASS tfo_part: SLVT 14.5% of 32222 cells (limit 32%)
    vt_share: PASS tfo_top: SLVT 4.1% of 37872 cells (limit 32%)

The worst flat setup path lies inside ``u_part_1``, in the rotator's angle
pipeline, and the worst hold path is the top's report register to the
``rpt_data`` port. The clock arrives later than in the first pass, at a mean
of 512 ps at the top's registers and 542 to 548 ps at the partitions' (SS),
against 440 and 473 to 479 ps.

The core_clk arrivals at SS are given in the following table.

============  =========  ========  =========  ========
Level         Registers  Min (ps)  Mean (ps)  Max (ps)
============  =========  ========  =========  ========
top           6,356      493.7     511.5      551.3
u_part_0      3,320      543.9     547.7      550.5
u_part_1      3,320      539.6     543.4      546.2
u_part_2      3,320      539.5     543.2      546.0
u_part_3      3,320      538.2     542.0      544.8
============  =========  ========  =========  ========

2 Not checked
-------------

As in the first pass: power is the sign-off command's at TT from a run
without cell delays, the four partitions count as four copies of the
measured one, skew was taken in the functional mode only and tim_clk skew
not at all, the simulations have no delays, and the reset run covers the
power-up case alone. The checks were not run again on bad inputs; their
failing runs are in the two earlier records.
