scan_balance_01: balanced scan chains on both revisions, and their record
=========================================================================

Release 1.2 spreads the top's core_clk scan flops over all nineteen core_clk
chains (specification, section 9.4). This record covers the layouts that
decided the design, built in one working build folder that started as a
copy of the release 1.1 build of scan_baseline_01, and the partial sign-off
runs that renewed runs/signoff.csv. The runs were made at THREADS=6.

1 Runs and fixes
----------------

Five layouts of the base top ran before the chains came out as planned,
each stopped by a fault in the new scripts and fixed before the next.

====  =======================================================  ==========================================
Run   Failure                                                  Fix
====  =======================================================  ==========================================
1     Tcl error in the region bounds of scan_segments.tcl      lmap body written as a command
2     leaf order read the segment rows as Tcl lists            segment rows written as plain text
3     all 16 segments took channel flops, and chain 18 took    the west or east side of a segment taken
      the east column: the east partitions' pins lie inside    from its partition's place, not its pin's
      their box, so no segment counted as east
4     segments drew their balance from no flop: the SRAMs      the partitions are the blocks that drive
      are blocks too and set the west column's edge at         a scan_out port
      2.16 um
5     leaf order: "chain from u_part_3/scan_out[1] ends        CKINV repeaters followed; search bound
      before scan_out[13]"; the placement's repair had put     raised from 64 to 4,096 nets
      a CKINVDCx16 on a long link
====  =======================================================  ==========================================

The sixth layout (commit 0794682) gave the planned chains, and the own
checks passed on both revisions. Its partial sign-off run of the base top
then failed the structure check::

    FAIL  structure    5 of 6 items passed, 26 s
            fail drivers: 16 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0], scan_out[10], ...

The segment script had moved the port to the last flop's net and left the
partition pin on the net that still bore the port's name, which the
sign-off command's netlist, exported from the DEF, read as the port itself.
The partition pin now gets a net of its own and the old net goes (commit
b1cbfe5). The seventh layout of both tops is the one recorded below.

2 Partition
-----------

The partition is rebuilt by the same scripts, since the stitch and leaf
order scripts are shared. Each time its routed netlist, DEF, parasitics,
chain file and views came out byte for byte as release 1.1's
(``cmp`` against scan_baseline_01's build). Its GDS differs in its bytes,
because it carries its write time, and equals release 1.1's by an XOR of
every layer::

    gds_xor: PASS: 33 layers of tfo_part, 19690968 shapes, no difference

3 Sign-off runs and record
--------------------------

Each top ran the sign-off command with ``--record`` and ``--only
placement,routing,power,slack,exceptions,electrical,clocks,equiv,rtl,
structure,crossings,lvs`` (and frozen for the narrowed top), the two beside
each other, each at ``-j 3``. Every check passed on both, except power::

    ERROR power        0 of 1 items passed, 481 s
            error run: macro.report: there is no file build/signoff/tfo_part.full/report.json

The partition's power check was then run alone (PASS, 32.05 mW) and each
top's power again (PASS). Without the partition's whole run, the tops'
power left the partitions out (35.295 and 33.825 mW, top cells only), so
those two figures were not kept in runs/signoff.csv, which holds release
1.1's whole-run figures for power; the release run's record check compares
them. The equivalence and RTL checks compared with ``scan_en`` at 0 and left
the scan_out ports out, as the specification states; LVS traced every new
link.

The renewed figures are given against release 1.1's in the following table.

==========================  ===================  ===================
Figure                      Base, 1.1 to 1.2     Narrowed, 1.1 to 1.2
==========================  ===================  ===================
Setup slack, SS             +80.3 to +37.5 ps    +49.9 to +42.6 ps
Hold slack, FF              +6.4 to +11.2 ps     +8.2 to +10.0 ps
Cell area                   4,341.9 to 4,416.9   4,310.7 to 4,448.5
                            um2 (+1.7%)          um2 (+3.2%)
Wire length                 378,798 to 393,752   303,081 to 310,289
                            um (+3.9%)           um (+2.4%)
Top cells' power            34.6 to 35.3 mW      33.5 to 33.8 mW
==========================  ===================  ===================

4 Scan figures
--------------

The aims of release 1.2 are given against scan_baseline_01 in the following
table, from ``make scan-report``, ``make hold-classes`` and the own checks
of this build.

=====================================  ======================  ======================
Figure                                 Base, 1.1 to 1.2        Narrowed, 1.1 to 1.2
=====================================  ======================  ======================
Longest core_clk chain                 2,116 to 1,034          2,116 to 1,034
Shortest core_clk chain                830 to 1,033            830 to 1,033
Shift cycles per pattern               2,116 to 1,034          2,116 to 1,034
Scan shift simulation                  pass, 20 chains         pass, 20 chains
Flat hold, shift mode, FF              +9.2 to +6.3 ps         +8.6 to +10.2 ps
Top scan-link hold buffers             276 to 596              343 to 712
Links between top flops                14,157 to 18,731 um     17,423 to 19,511 um
Routed wire of scan-only nets          2,037 to 3,079 um       2,465 to 3,474 um
=====================================  ======================  ======================

In the routed base top the segments hold 1,283 flops of the west column,
449 of the centre channel, 478 of the row channel and 1,038 of the east
column, and chains 16 to 18 hold 3,100 of the west column. Each segment
behind a west partition holds 95 to 121 channel flops and 82 to 108 of the
west column; each behind an east partition holds 129 or 130 of the east
column, 50 to 73 of the west column and up to 24 that the placement drew
into the row channel. The narrowed top holds the
same flops in the same order (``scan order: 6357 flops on the base's chains
in the base's order``).

The scan-link hold buffers and the scan wire rose, because every segment
that draws from the west column has two links that cross the partitions,
and the segments' links between leaves of different branches, and from the
partitions' scan_out pins into the top, need hold buffers (from_partition
class 0 to 71 on the base). Flat hold in shift mode on the base fell from
+9.2 to +6.3 ps, above the aim of 5 ps; the same endpoint limits the
functional mode. The top was placed, clocked, repaired and routed again, so
the other hold classes also moved: input port 515 to 780 and register 1,302
to 1,365 on the base. Setup slack fell to +37.5 ps on the base with the new
placement.

5 Checks seen to fail
---------------------

Each changed check was run once on a bad input:

- the chain tracer, in tests/top_chains_test.py: a cut link ("the path
  reaches the constant 0"), a chain one flop longer than its table
  ("scan_out[0] holds 4 flops, the table says 3") and a top flop ahead of a
  partition all fail;
- the floorplan check, on the routed base DEF with the SI pin of one
  segment flop of chain 0 cut: ``FAIL scan chains ... 103 off every chain
  ... u_part_0/scan_out[0] does not end on one scan_out port``; and without
  the partition chain file: ``u_part_0/scan_out[0] starts a segment, and no
  partition chain file gives its length``;
- the scan shift simulation, with chain 0 one flop longer in its chain file
  than in the netlist: ``chain0 (scan_in[0] to scan_out[0]): 562 bits
  wrong, first after shift 1035 ('0'); behaves as length 1033, inverted 1,
  the chain file says length 1034``.

DRC, IR drop, mutants, gate-level simulation and the levels check were not
run on these layouts; the release run runs them.
