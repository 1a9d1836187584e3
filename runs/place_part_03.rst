place_part_03: partition on commit 9aa3f0a
==========================================

Both levels were synthesized and placed from the RTL of commit 9aa3f0a
(partition 29,226 cells of 3,878 um2 with 3,320 flip-flops). The partition's
instance names in the placed design did not match the new netlist: the flow
had placed the netlist of the first synthesis in every partition run before
this one. The layout include marked the copied netlist as current (make's
-o), which also kept the stages behind it from following a new netlist. It
now marks only the stock synthesis's first result, and the partition's
stages were rebuilt from the new netlist.

The floorplan check then failed on chain 2, which a repair had routed
through a CKINVDC inverter that the check did not follow::

    FAIL  scan chains  4 chains, lengths [830, 830, 690, 830], 3320 scan flops;
          140 off every chain, first u_accum.part_lag_i[115]$_DFFE_PP_

The check follows every inverter cell now. That intermediate run (WNS
+27.0 ps, utilization 47.0 %) also showed xp cells on its worst path
(INVxp67, XOR2xp5, AOI211xp5), which the setup repair after detailed
placement had chosen. The repair reads the flow's list of cells not to use
since then, and both levels were placed again. The placed partition::

    wns 31.8552
    tns 0.0000
    grid VDD connected, VSS connected
    utilization 0.4829 cells 33712 cell_area_um2 4362.6
    FLOORPLAN PASS

The following table gives the figures.

====================  ==============
Figure                place_part_03
====================  ==============
Die (um)              130.9 x 112.9
Utilization           48.3 %
WNS, TNS at SS        +31.9 ps, 0
SLVT share            13.4 %
Scan chains           4 x 830 flops
Scan enable tree      272 buffers, 2 levels, fanout at most 16
====================  ==============

The worst paths are the correlator's products, for example
u_corr.pair_q[19] to u_corr.mul_iq[63] through five full adders, 28 cells
in all, and then the rotator's micro-rotation stages. Not checked: hold,
the clock tree and anything routed.
