part_wires_01: the top's routed wires over the partitions
=========================================================

Release 1.2 keeps every top net off the partitions below M6 (Hornworm-TFO
specification, section 11.4; review finding SR-3). Up to release 1.2 this
rested on the partition's abstract, which blocks M1 to M5, on the floorplan
check of the routing settings, and on the sign-off command's DRC and LVS,
whose DRC reads a sample of windows. None of these reads the top's own
routed wires against the partitions' boxes, which SR-3 warns about.

The floorplan check (scripts/check_floorplan.py) gains the test ``wires
over blocks``, run on a routed top with the partition's abstract. It reads
every routed piece of every net in the DEF (a piece's points, or a via's
landing point, as a box) and fails if a piece on a layer that the abstract
blocks enters an instance of the partition, deeper than the partition's
deepest signal pin (0.24 µm) plus 0.1 µm. It fails if the abstract gives no
macro, size or obstruction, if no partition is placed, or if a routed DEF
holds no wire.

1 Release 1.2's layouts
-----------------------

The check ran by hand on the routed DEFs of release_04 (commit 7935e30),
with the arguments of the own floorplan item of ``make signoff``::

    pass  wires over blocks      537027 wire pieces, none on M1, M2, M3, M4, M5 over 4 blocks (edge room 0.34 um)
    FLOORPLAN PASS: 13 checks of tfo_top                      (base)
    pass  wires over blocks      526455 wire pieces, none on M1, M2, M3, M4, M5 over 4 blocks (edge room 0.34 um)
    FLOORPLAN PASS: 12 checks of tfo_top                      (narrowed)

Each took about 6 s. The third case of section 2 shows that a piece on M6
over a partition passes the test.

2 Seen to fail
--------------

On a copy of the base DEF with one piece added to the net ``_00001_``:

- ``M4 ( 250000 180000 ) ( 260000 180000 )``, inside ``u_part_1``::

    FAIL  wires over blocks      1 nets on a blocked layer over a block, first _00001_ on M4 over u_part_1
    FLOORPLAN FAIL: 1 of 13 checks of tfo_top, first wires over blocks

- ``M5 ( 200000 180000 ) ( 340000 * )``, which crosses ``u_part_1`` with
  both ends outside it: FAIL in the same way, on M5;
- the same piece on M6: pass, as M6 is free over the partitions.

The check is not part of release_04's own items, which ran before it was
written; the next ``make signoff`` runs it within the own floorplan items of
both tops.
