checks_sims_01: scan shift and reset simulation of the routed netlists
======================================================================

The routed netlists of part_full_01 (tfo_part) and top_full_01 (tfo_top)
were simulated in four states. A pattern was shifted through all twenty
chains at the top's ports, and the power-up reset of DR-2 was run on the top
netlist with the partition netlist inside it. Both passed. The runs were
made from commit 63df93e, with ``scripts/top_chains.py`` and the Makefile
targets ``scan-shift-top`` and ``reset-sim-netlist`` in the working tree,
uncommitted at the time. The commands were::

    make scan-shift-top CHECK_PART_LAYOUT=build/part_full/tfo_part \
        CHECK_TOP_LAYOUT=build/top_full/flow_layout/tfo_top
    make reset-sim-netlist CHECK_PART_LAYOUT=build/part_full/tfo_part \
        CHECK_TOP_LAYOUT=build/top_full/flow_layout/tfo_top

Both targets default to the layout folders of ``flow/layout.mk``
(``PART_LAYOUT`` and ``TOP_LAYOUT``) and write under
``$(BUILD)/checks_sims``, so a later layout is checked by the same command
with its own folders.

1 Chain file of the top's ports
-------------------------------

The top's stitch writes a chain file for its own four chains only. The
chain file of the twenty port chains is traced by ``scripts/top_chains.py``
on every run. Each ``scan_out`` bit is followed back through buffers,
inverters, scan flops (one stage and one inversion each, since every SDFH
stage passes on QN) and partition instances to the ``scan_in`` bit that
feeds it. A partition chain counts with the length and inversion of the
partition's chain file. That file is first traced in the partition netlist
and must agree with it in length, inversion and end flops, and the top's own
chains must agree with the top's chain file. The script also fails when a
port pair does not match by index, when chain ``c`` of ``u_part_p`` does not
land on port ``4p + c``, when a chain mixes clocks or when the path meets
any other cell.

The traced chains are listed in the following table. Buffers are those of
the top on the path, counted per chain.

==========  ================  ========  ==========  ========  ============
Ports       Path              Clock     Length      Inverted  Top buffers
==========  ================  ========  ==========  ========  ============
0 to 3      u_part_0 chains   core_clk  830 each    0         9 to 12
4 to 7      u_part_1 chains   core_clk  830 each    0         7 to 10
8 to 11     u_part_2 chains   core_clk  830 each    0         3 to 5
12 to 15    u_part_3 chains   core_clk  830 each    0         3 to 5
16 to 18    top flops         core_clk  2116 each   0         1203 to 1609
19          top flops         tim_clk   9           1         7
==========  ================  ========  ==========  ========  ============

No top flop and no inverter lies on a partition chain's path at the top, so
the port chains 0 to 15 keep the partition's length and parity. The top's
own chains agree with the top's chain file. The tracer's line::

    top_chains: 20 chains of tfo_top, 19637 flops, 16 through 4 partitions

2 Results
---------

The results of both runs are given in the following table. Times are wall
times with one simulator thread. The scan shift time includes about 5 s of
netlist tracing.

+-------------------+--------------------------------------------------+--------+
| Run               | Result                                           | Time   |
+===================+==================================================+========+
| scan-shift-top    | PASS, 20 chains, 19,637 flops, each pattern back | 9.2 s  |
|                   | after its length                                 |        |
+-------------------+--------------------------------------------------+--------+
| reset-sim-netlist | PASS, no control output unknown after reset,     | 2.4 s  |
|                   | first beat taken 21 edges after the reset ended  |        |
+-------------------+--------------------------------------------------+--------+

The lines from the runs::

    scan_shift_sim: PASS: 20 chains of tfo_top, 19637 flops, each pattern back after its length
    reset_sim: PASS: no control output unknown after reset; first beat taken 21 edges after the reset ended

The whole design was simulated in both runs, with the kit's cell models of
all three flavours and no specify blocks. In the shift run every clock port
toggles at 10 ns, ``scan_en`` is 1, both resets are held inactive and every
other input is X.

3 Bad inputs
------------

Each check was run once on a bad input, and each failed. The cases are
listed in the following table. The copies are in ``build/checks_sims/bad``.

+-----------------------------------------+----------------------------------------------+----------+
| Bad input                               | Outcome                                      | Exit     |
+=========================================+==============================================+==========+
| Top chain file with chain 5 at length   | ``scan_shift_sim.py`` fails 2 of 20 chains,  | 1        |
| 831 and chain 17 marked inverted        | chain 5 behaves as length 830 and chain 17   |          |
|                                         | as inverted 0                                |          |
+-----------------------------------------+----------------------------------------------+----------+
| Top netlist copy with ``SE`` of flop    | ``make scan-shift-top`` fails chain 17, X    | 2 (make) |
| 1000 of chain 17 tied to 0              | from shift 2116 on, matching no length       |          |
+-----------------------------------------+----------------------------------------------+----------+
| Partition chain file copy with chain 2  | ``make scan-shift-top`` fails in the trace,  | 2 (make) |
| at length 829                           | since the partition netlist has 830 flops on |          |
|                                         | that chain                                   |          |
+-----------------------------------------+----------------------------------------------+----------+
| Top netlist copy with ``rst_n`` of      | ``make reset-sim-netlist`` fails with        | 2 (make) |
| ``u_part_2`` tied to 1                  | u_part_2.cor_valid and u_part_2.acc_valid    |          |
|                                         | unknown                                      |          |
+-----------------------------------------+----------------------------------------------+----------+

The first case ran ``scripts/scan_shift_sim.py`` directly on the edited
chain file. The second and fourth gave make the copy as
``CHECK_SIMS_TOP_NETLIST``, and the third gave it a layout folder as
``CHECK_PART_LAYOUT`` whose results link to part_full_01 and whose chain
file was edited. The flop of the second case was
``u_estimate.u_vec_lag.x_shifted[11]$_DFFE_PP_``.

4 What was not checked
----------------------

The simulations have no delays, so shift timing and hold rest on the
sign-off command's shift mode. One pattern (seed 1) was shifted per chain,
and capture cycles were not simulated. The chain tracer and the simulation
read the same netlists, so a chain that is wired wrongly but consistently
would be seen only by the cross-check against both stitches' chain files
and by the port pairing rule.

The reset run covers the power-up case of DR-2 alone, with both resets
released together. A core reset in mid-traffic and a reset of either domain
alone were not run on the netlists; they rest on the bench runs
``reset_core`` and ``reset_tim`` on the RTL. The partition netlist was
simulated only inside the top, not alone.
