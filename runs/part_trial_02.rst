part_trial_02: partition sized from the measured growth (trial)
================================================================

part_full_01 routed at 49.8 % utilization against the target of 54 % within
3 points (DR-3). Its free area was the floorplan script's own figure
(9,035 um2 measured against 9,021 planned), so the outline was right for its
model. The cell area was not: the script adds 16 % for the clock tree and
repair on top of the scan netlist, and the routed partition grew by 9.2 %
(4,501 um2 routed against 4,120 um2 of scan netlist), at the low end of the
8 to 24 % range, because timing closed without heavy repair.

A trial copy of the tree was run with the partition's growth set to the
measured 9.2 %, 10 % slew and capacitance margins for the repairs, and the
feed points of the IR analysis moved to a generated file that the sign-off
configuration includes. The copy was built at three threads and is not
committed; the change waits for the top to be floorplanned on it.

The following table gives the figures of part_full_01 and of the trial.

======================  ==================  ==================
Figure                  part_full_01        part_trial_02
======================  ==================  ==================
Die (um)                130.9 x 112.9       128.1 x 111.2
First placement         43.0 %              45.6 %
Routed utilization      49.8 %              52.6 %
Setup at SS             +26.3 ps            +24.2 ps
Hold at FF              +10.4 ps            +10.0 ps
Power                   32.1 mW             32.2 mW
Sign-off                ir failed (1)       record only (2)
======================  ==================  ==================

(1) Mended by feeding every crossing of the top's M6 straps, then 0.32 % and
0.23 % in a run of that check alone.

(2) Every other check passed in the trial's whole run, IR drop and the slew
limit included; the record check failed only on the pending row
``tfo_part:record:run``, under which nothing failed any more.

The first trial without the slew margin left one pin at 322 ps against the
320 ps limit (``load_slew5474/A``); the margin cleared it. The trial meets the
utilization target, and it is the next partition run once the top takes its
abstract. The top's die stays as frozen, so the narrower partitions leave
the spare width to the west column.
