.. ===========================================================================
.. release_notes.rst
.. Releases of Hornworm-TFO and how to rebuild them
.. ===========================================================================

==========================
Hornworm-TFO release notes
==========================

1 Design
========

Hornworm-TFO is handed to chip integration as one hardened top level,
``tfo_top``, which holds four copies of the hardened partition ``tfo_part``.
It ships in two revisions with the same RTL, ports and partition. The base
revision has a die of 386.10 × 241.92 µm, and the narrowed revision cedes the
east 8% of that width to the channel estimator. The chip takes exactly one
of them.

A release is one commit of this repository. It is signed off when one
``make signoff`` with the sign-off command's release bars, from a clean clone
of that commit with an empty build folder, ends in SIGNOFF PASS on
``tfo_part``, ``tfo_top`` and ``tfo_top_narrow`` with every own check
passing. The sign-off command refuses ``--record`` and ``--release``
together, so a release's figures are recorded and committed first, and the
release run follows from a clean clone. The hand-off is written by ``make
handoff`` from the same build and replaces the hand-off of the release
before it. Every run named below is listed in the document Layout runs and
has a record of its own under its name.

The releases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 38

   * - Release
     - Commit
     - Release run
     - State
   * - 1.0
     - 6f766aa
     - release_01
     - signed off, hand-off replaced by release 1.1's
   * - 1.1
     - 75d7d40
     - release_03
     - signed off
   * - 1.2
     - 7935e30
     - release_04
     - signed off, hand-off replaced by release 1.3's
   * - 1.3
     - 021c810
     - release_05
     - signed off

2 Release 1.0
=============

2.1 Content
-----------

Release 1.0 is the first release. It holds the RTL frozen at commit f439bb5,
which passes all twelve bench runs, and the outline frozen with it
(Hornworm-TFO specification, section 11.6). The narrowed revision is built
by make from the base's routed top, with its own configuration, die goal and
``[frozen]`` table. The scan chains are reordered by clock leaf after the
tree, and the narrowed revision keeps the base's order flop by flop.

The way to the release is described in three run records. The base revision's
first clean sign-off is signoff_01. The top's hold repair by class, with
crosstalk buffering off and hold buffers counted by endpoint class, is
top_hold_01. The narrowed revision's first layout is narrow_01.

2.2 Release run
---------------

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
6f766aa with an empty build folder (release_01, 225 minutes) rebuilt the
partition, the base top and the narrowed top to GDS. It ended in SIGNOFF PASS
on ``tfo_part`` (part_full_09), ``tfo_top`` (top_full_06) and
``tfo_top_narrow`` (narrow_02), each with the release bars and the lock check
passing, and all 44 own-check and build items passed.

The hand-off was written by ``make handoff`` in the same clone, moved on to
commit aa12849. That commit changes only documents and the parasitics' file
names, so that the one extraction stands under the name of each corner (SS,
TT and FF), and no layout was built again. The hand-off GDS files are those
that the runs judged.

2.3 Interface
-------------

The ports are those of the document Hornworm-TFO interface. Every port
budget refers to the mean core_clk arrival at the top's registers, which is
given in the following table for release 1.0, in ps, on the layouts of
top_full_06 and narrow_02.

==========  ======  ======  ======
Revision    SS      TT      FF
==========  ======  ======  ======
Base        474.0   344.8   270.0
Narrowed    435.4   313.4   243.7
==========  ======  ======  ======

2.4 Targets
-----------

The specification's targets against the figures of run release_01 (commit
6f766aa) are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Target
     - Specification
     - Base revision
     - Narrowed revision
   * - Sustained throughput
     - at least 8 REs per cycle
     - 8.0
     - 8.0
   * - Latency, west to east
     - at most 18 cycles
     - 17
     - 17
   * - Setup at SS, 0.63 V, 100 C, 1.0 GHz
     - slack at least 0
     - +25.6 ps partition, +46.9 ps top by the partition's model, +17.4 ps
       flat
     - +42.2 ps top, +13.7 ps flat
   * - Hold at FF
     - slack at least 0
     - +6.1 ps partition, +2.3 ps top, +1.7 ps flat
     - +8.1 ps top, +3.3 ps flat
   * - SLVT share per level, routed
     - at most 32%
     - 13.0% partition, 2.4% top
     - 1.5% top
   * - core_clk skew across the hierarchy, flat, both modes
     - at most 100 ps
     - 55.0 ps at SS, 35.2 ps at FF
     - 65.1 ps at SS, 42.4 ps at FF
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.95% (estimate)
     - 6.72% (estimate)
   * - Partition utilization, routed
     - 54% within 3 points
     - 52.0%
     - same partition
   * - Channels between partitions
     - at most 12 µm
     - 11.99 µm
     - 11.99 µm
   * - Static IR drop
     - at most 3% per rail (2.5% top, 0.5% partition)
     - 2.19% top plus 0.37% partition
     - 2.20% top plus 0.37% partition
   * - Outline
     - about 1.6 by 1
     - 386.10 × 241.92 µm (1.60), frozen
     - 355.212 × 241.92 µm
   * - Pins against the base
     - N, S, W unmoved, E order and spacing kept
     - pass, 0 dbu from the base pin file
     - pass, 0 dbu difference, east edge 30.888 µm in
   * - Cells, first synthesis
     - 26,000 partition, 16,000 top
     - 29,226 partition, 21,164 top
     - same netlists
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS with the release bars, partition and top
     - PASS with the release bars

2.5 Open items
--------------

Release 1.0 met every target. It left the following points open, none of
which is a sign-off item:

- the top's hold slack at the partitions' scan inputs is thin, +2.3 ps by
  the partition's model and +1.7 ps flat in the base revision
- every figure through the SRAMs rests on their typical-only views and is an
  estimate
- the power figures come from runs without cell delays and are estimates
- one parasitic extraction serves all three corners, because the kit has
  one set of RC rules
- the DRC deck runs on samples of windows, as the sign-off command draws
  them

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 replaces the tree builder's core_clk structure of release 1.0 by
the designed structure of the Hornworm-TFO specification, section 9.5, on
both revisions. The partition's tree is built of LVT buffers up to BUFx16f,
with double-width upper nets on M4 and M5. A trunk is built by script from
the ``core_clk`` port to the four partition clock gates on M6 and M7, as a
west run, a centre tap and an H. The top's leaves are balanced to the
partitions' mean register arrival. The top's hold repair times the
partitions' inputs against the partition's real timing model, with margins
of 9 ps at the top and 8 ps in the partition, and the top is repaired once
more on extracted wires after detailed routing, at 6 ps.

The narrowed top's repairs keep the base's logic (``KEEP_LOGIC``), and its
design repairs have 10% margins on slew and capacitance. The RTL, ports, pin
coordinates, outline, partition and SRAM places and the scan chains'
membership are those of release 1.0.

3.2 Release runs
----------------

The first candidate (commit 9cc1c92) had an SLVT partition tree with a
BUFx24 root, and the partition failed its IR check at 0.669% on VSS against
its 0.5% share. Its top failed only the levels check, which reads the
partition's report, and passed DRC and LVS. With the LVT tree of commit
3565b84 the partition ended in SIGNOFF PASS and both tops passed their
recorded checks (signoff_02). Commit f0dc248 carries that design with its
recorded figures.

One ``make signoff`` with the release bars from a clean clone of commit
f0dc248 with an empty build folder (release_02) rebuilt all three levels and
ended in SIGNOFF PASS on ``tfo_part`` (part_full_12) and ``tfo_top``
(top_full_09), with 43 of 44 own-check and build items passing. The narrowed
top failed its ``frozen`` check (narrow_04) on 1,097 registers, because its
repair after placement had rebuilt 25 cones of the base's logic. The
narrowed configuration set the stock flow's ``SKIP_PIN_SWAP``, which the
stock flow hands only to its tree and global-routing stages. Commits d448254
and 5d3e01e make the repair after placement and the repair on extracted
wires keep every cone of logic when the project's own ``KEEP_LOGIC`` is set,
as the narrowed configuration does.

After that fix the three levels were laid out again in the same build folder.
The partition and the base top came out byte for byte as before in their
routed DEF, netlists and parasitics. The narrowed top then failed the
electrical check on one net of its scan enable tree (narrow_06), driven by a
BUFx2 over about 135 µm to eight loads. Commit d754b0f gives its design
repairs 10% margins on slew and capacitance. Laid out with them, the narrowed
top passed the frozen, electrical and clocks checks, every recorded check and
all its own checks (narrow_07, recorded in commit a7699be), and its whole run
with the release bars ended in SIGNOFF PASS (narrow_08). ``make handoff``
then wrote both revisions' hand-off folders from that build folder, with the
GDS files that the three runs judged.

The runs on the way to the release are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Run
     - Commit
     - Result
   * - part_full_12
     - f0dc248
     - SIGNOFF PASS with the release bars
   * - top_full_09
     - f0dc248
     - SIGNOFF PASS with the release bars
   * - narrow_04
     - f0dc248
     - failed ``frozen`` on 1,097 registers behind 25 rebuilt cones
   * - narrow_05
     - d448254, recorded at 4522e59
     - ``frozen`` passed, hold at FF +4.7 ps at sign-off and +3.3 ps flat,
       not kept
   * - narrow_06
     - 4522e59
     - failed the electrical check, 328.9 ps of slew at SS against 320 ps
   * - narrow_07
     - d754b0f, recorded at a7699be
     - ``frozen``, electrical, clocks, every recorded check and every own
       check passed
   * - narrow_08
     - a7699be
     - SIGNOFF PASS with the release bars
   * - release_03
     - 75d7d40
     - SIGNOFF PASS on all three levels, 44 of 44 items

Release 1.1 is signed off by release_03. One ``make signoff`` with the
release bars from a clean clone of commit 75d7d40 with an empty build folder,
on a newly set-up machine with the tool versions of the document Tools,
section 1, took 164 minutes and ended in SIGNOFF PASS on ``tfo_part``,
``tfo_top`` and ``tfo_top_narrow``. All 44 own-check and build items passed,
and the record check passed on each level (20, 21 and 21 items), so the
figures equal the recorded ones. The own checks of the partition and the base
top read the same as in release_02, line for line, and the narrowed top's the
same as in narrow_07. Its record prints no IR figure, so the IR drops given
for release 1.1 are those of release_02. ``make handoff`` then wrote all
three hand-off folders.

The base revision of release 1.1 is drawn from top_full_08 (commit 3565b84),
whose layout top_full_09 rebuilt byte for byte, and the narrowed revision
from narrow_07 (commit d754b0f).

3.3 Interface changes
---------------------

Release 1.1 moves the core_clk latency, which is the reference of every port
budget. The mean register arrival at SS falls from 474.0 to 365.3 ps in the
base revision and from 435.4 to 368.7 ps in the narrowed one. The mean
arrival of both releases is given in the following table, in ps, as the
sign-off command's clocks check reads it with the partitions' timing models
(top_full_09 and narrow_07).

==========  ======================  ======================  ======================
Revision    SS, 1.0 and 1.1         TT, 1.0 and 1.1         FF, 1.0 and 1.1
==========  ======================  ======================  ======================
Base        474.0, 365.3            344.8, 283.5            270.0, 240.2
Narrowed    435.4, 368.7            313.4, 289.1            243.7, 247.3
==========  ======================  ======================  ======================

Chip timing must be run again with release 1.1's views, and the chip's clock
tree must be balanced to the new latency. The hand-off timing models carry
it, and each top's hand-off folder holds the register clock arrivals beside
its Liberty files (Hornworm-TFO integration notes, section 3). Nothing else
at the ports changes. Release 1.1's hand-off replaces release 1.0's.

3.4 Aims
--------

Release 1.1's aims are given in the following table against release 1.0's
figures and release 1.1's, as base / narrowed. The base's figures are from
signoff_02, whose layouts release_02 rebuilt byte for byte. The narrowed
top's are from ``make clock-baseline`` and the runs of release_02 on its
layout after the fixes (narrow_07). Where an aim is missed, the best figure
of the later trials (clock_trials_02, not in release 1.1) is given beside
it. The trials' narrowed tops were built with the repair that rebuilt logic.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 26 22

   * - Figure
     - Aim
     - Release 1.0
     - Release 1.1
     - Best trial, not released
   * - Latest register, flat, SS
     - at least 100 ps lower
     - 509.4 / 484.0 ps
     - 393.2 / 393.9 ps, missed on the narrowed top by 9.9 ps
     - 377.3 / 387.6 ps (trial 16)
   * - Partition clock pins, spread, SS and FF
     - within 10 ps
     - 2.9 / 6.5 ps at SS
     - 1.0 and 1.1 / 0.5 and 0.6 ps
     -
   * - Partition insertion at SS, mean
     - at most 190 ps
     - 258.4 ps
     - 197.6 ps, missed
     - 179.4 ps (trial 7, VSS drop 0.67% against 0.5%)
   * - Top hold buffers, register class
     - at most half
     - 2,259 / 1,948
     - 1,302 / 1,115, missed by 173 and 141
     - 1,072 (trial 16) / 943 (trial 11)
   * - Top hold buffers, input port
     - lower
     - 1,592 / 1,257
     - 515 / 482
     -
   * - Top hold buffers, scan link, SRAM pin, partition pin
     - not higher
     - 423, 321, 5 / 474, 347, 40
     - 276, 198, 0 / 343, 15, 0
     -
   * - Top hold buffers, from a partition
     - not higher
     - 0 / 0
     - 0 / 166, missed on the narrowed top
     - 1 / 116 (trial 17)
   * - Hold at FF, partition, top, flat
     - at least +5 ps
     - +6.1, +2.3, +1.7 / +8.1, +3.3 ps
     - +8.3, +6.4, +9.2 / +8.2, +8.6 ps
     -
   * - Port registers against the mean, SS and FF, flat
     - within 25 ps
     - sign-off bar 50 ps
     - -29.0 to +13.5 / -17.3 to +21.6 ps, missed on the base by 4.0 ps
     - -17.7 to +13.6 / -16.8 to +11.1 ps (trial 16)
   * - core_clk skew, SS
     - within 100 ps
     - 55.0 / 65.1 ps
     - 57.0 / 47.4 ps
     -
   * - Standard-cell power at full load, and its clock network
     - lower
     - 59.9 mW, 9.60 mW / 58.6 mW, 9.29 mW
     - 60.5 mW, 10.69 mW / 59.5 mW, 10.35 mW, missed
     - 59.8 mW, 9.69 mW (trial 16) / 58.8 mW, 9.54 mW (trial 12)

3.5 Missed aims
---------------

Every missed aim but the narrowed top's register class had at least three
attempts. The latest register and the register class went through the
trials of clock_trials_01 and clock_trials_02, and the partition's insertion
through three partition trees (trials 7, 8a and 8b). The class from a
partition, the port registers and the clock power went through trials 9 and
11 to 17.

Three causes were found. The top's gated branches, behind small clock gates,
come late against its free ones, and the tree builder balances them only
coarsely. The partition's tree is LVT because its SLVT trees drew 0.67% and
0.498% of VSS drop against the partition's 0.5% share. The top's clock
network is larger than release 1.0's, mostly in the BUFx24 roots of its
gated branches (1.69 mW), as trial 11 showed.

Trial 16, with fuller leaf clusters on BUFx8 roots, is the best later design,
but it trades one miss for another. On the base top it meets the register
class and the port registers, and it misses the partition-pin class (8
against 5) and the class from a partition (70 against none), so it is left to
a later release.

The narrowed top's figures are those of its layout after the two fixes
(narrow_07), which keeps the base's logic. The trials' narrowed tops were
built with the repair that rebuilt logic, so they are not attempts on it.
Its register class (1,115 against an aim of 974) met the aim only while the
repair rebuilt logic (961 in signoff_02) and has had no attempt of its own.

3.6 Open items
--------------

No sign-off item is open in release 1.1, ``signoff/pending`` holds no row
and the bench has no open item. The following points stay open:

- the narrowed top's hand-off GDS differs from the file that its run judged
- the missed aims of sections 3.4 and 3.5
- the points of release 1.0 that are not sign-off items (section 2.5), but
  for the thin hold slack, which release 1.1 raised to +6.4 ps (base) and
  +8.2 ps (narrowed) by the partition's model and +9.2 and +8.6 ps flat
- the constraint files take the mean clock arrival from a procedure of the
  sign-off installation (Hornworm-TFO integration notes, section 4)

``make handoff`` wrote the narrowed top's GDS again after its run
(release_03, section 2). The hand-off file (SHA-256 afc2431f8c631722…)
therefore differs from the judged one (9916450bc2ed87f5…), with the same size
of 95,345,214 bytes. The judged file no longer exists, so whether the two
differ only in their time stamps, as they did in release_02, is not known.
The narrowed GDS stage's inputs are followed by date somewhere in the
hand-off's chain, not by content only.

4 Release 1.2
=============

4.1 Changes
-----------

In release 1.1 every pattern shifts for as long as the longest core_clk
chain. The top's chains 16 to 18 hold 2,116 flip-flops each and each of the
sixteen partition chains 830, so the tester spends about 2.5 times longer
shifting than the partitions need. Release 1.2 spreads the top's 6,348 core_clk scan
flip-flops over all 19 core_clk chains, on both revisions.

Partition chains 0 to 15 each keep their 830 flip-flops inside the
partition, and each gains a segment of about 203 top flip-flops between
the partition's ``scan_out`` pin and its ``scan_out`` port. The partitions'
``scan_in`` pins stay driven straight from their ports, so the top's
equivalence proof sees the partitions' inputs unchanged. Chains 16 to 18
keep about 1,033 flip-flops each, of the west column. The west partitions'
segments take channel repeater flip-flops first, and the east partitions'
segments take east-column flip-flops. Where these hold too few, the balance
is made up from the west column with longer links. The top's 14
synchronizer flip-flops stay off the chains, and chain 19, which holds the 9
tim_clk flip-flops, stays as released.

Each segment is ordered by clock leaf after the tree, as the top's chains
are. The link from a partition's ``scan_out`` pin into its segment is timed
against the partition's real timing model. No top net runs over a partition
below M6. Shift mode stays at 100 MHz, and no lockup latch is needed,
because every link stays in core_clk and the top's leaves are balanced to
the partitions' mean register arrival. The narrowed top keeps the base's
chain membership and order flop by flop.

Release 1.1's narrowed GDS was written again because the stamp of the
narrowed top's clock tree stage summed the partition's clock-arrival views
before they existed, as missing files, so the next make, that of ``make
handoff``, found the stamp changed and redid the narrowed top from its clock
tree. A stamp now fails on a missing input, and the narrowed tree stage
waits for those views. ``make handoff`` copies the files that the sign-off
runs judged, builds none of them, and compares each hand-off GDS with the
SHA-256 in that level's sign-off report, which closes the open GDS item of
release 1.1. In release_04 the three hand-off GDS files equal the judged
ones, and the comparison failed on a judged GDS written again.

The RTL (frozen at commit f439bb5), the partition's netlist and layout, the
ports and pin coordinates, the outline, the partition and SRAM places and
the clock structure of release 1.1 do not change.

4.2 Interface changes
---------------------

The test interface changes in chain lengths and membership, so scan patterns
must be generated again with release 1.2's netlists. The chains of both
releases are given in the following table. They hold 19,637 flip-flops in
all, as before, and the new chain table is also given in the Hornworm-TFO
integration notes, section 8.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 18 30

   * - Chains
     - Ports
     - Clock
     - Release 1.1
     - Release 1.2
   * - 0 to 15
     - 4p to 4p+3, partition p
     - core_clk
     - 830 each
     - 1,033: 830 in the partition, then 203 of the top
   * - 16 to 18
     - top
     - core_clk
     - 2,116 each
     - 1,033, 1,033 and 1,034 (chain 18)
   * - 19
     - top
     - tim_clk
     - 9
     - 9

The top is laid out again after stitching, so its core_clk arrivals are read
again. Their largest change against release 1.1's at any corner is
+10.1 ps, on the narrowed top at SS (368.7 to 378.8 ps); the Hornworm-TFO integration notes, section 3, give every corner. Nothing else at the ports changes.

4.3 Aims
--------

Release 1.2 must meet every locked limit, every target and release 1.1's
release bars, and its figures are reported against release 1.1's with the
cause of any that worsens. Its own aims are given in the following table, as
base / narrowed. Release 1.1's sign-off hold figures are the worst over both
modes.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Figure
     - Aim
     - Release 1.1
     - Release 1.2
   * - Longest core_clk chain
     - at most 1,070 flip-flops
     - 2,116 / 2,116
     - 1,034 / 1,034
   * - Scan shift simulation, every chain
     - passes
     - pass, 19,637 flops / pass, 19,637 flops
     - pass, 19,637 flops / pass, 19,637 flops
   * - Hold at FF in shift mode, partition
     - at least +5 ps
     - +8.3 ps
     - +8.3 ps (partition unchanged)
   * - Hold at FF in shift mode, top
     - at least +5 ps
     - +6.4 / +8.2 ps
     - +11.2 / +10.0 ps
   * - Hold at FF in shift mode, flat
     - at least +5 ps
     - +9.2 / +8.6 ps
     - +6.3 / +10.2 ps
   * - Top hold buffers, scan link
     - reported against 1.1
     - 276 / 343
     - 596 / 712
   * - Top's total scan wire
     - reported against 1.1
     - links 14,157 / 17,423 um, scan-only nets 2,037 / 2,465 um (scan_baseline_01)
     - links 18,731 / 19,511 um, scan-only nets 3,079 / 3,474 um
   * - Partition against release 1.1
     - netlist, DEF and parasitics byte for byte, GDS by an XOR of every
       layer
     - not applicable
     - netlist, DEF, parasitics, database, chain file and views equal byte for byte; GDS equal by XOR, 33 layers, 19,690,968 shapes (release_04, section 2)
   * - Hand-off GDS against the judged file
     - equal SHA-256 at every level
     - equal for the partition and the base, different for the narrowed top
     - equal at all three levels (release_04, section 3)
   * - Sign-off
     - SIGNOFF PASS with the release bars at every level
     - PASS on all three levels (release_03)
     - PASS on all three levels, 44 of 44 own-check and build items (release_04)

4.4 Release run and missed aims
-------------------------------

The release run of 1.2 is release_04 at commit 7935e30 (runs/release_04.rst).
One ``make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6`` from a clean
clone with an empty build folder took 104 minutes and ended in SIGNOFF PASS
on ``tfo_part``, ``tfo_top`` and ``tfo_top_narrow``, each with the release
bars and an empty list of checks not run, and all 44 own-check and build
items passed. ``make handoff`` then wrote all three hand-off folders, and
each hand-off GDS equals the GDS that its run judged. The record and
documents of the release follow in later commits, which change no design,
constraint or flow file.

Every aim of section 4.3 is met, so release 1.2 has no missed aim of its
own. The figures that worsened against release 1.1 all meet their targets
and release bars; release_04, section 4, gives each with its cause:

- setup slack of the base top at SS, +80.3 to +37.5 ps, and flat hold of
  the base at FF, +9.2 to +6.3 ps, from the top's new placement, tree and
  repair;
- cell area of the tops, +1.7% and +3.2%, wire, +3.9% and +2.4%, and the
  scan-link hold buffers, 276 / 343 to 596 / 712, from the segments' links,
  of which those that draw from the west column cross the partitions twice;
- idle power of the base, 7.37% to 7.99%, and power at full load, 162.77 /
  161.73 to 163.49 / 162.02 mW, in the top's clock tree and gates.

The missed aims of release 1.1 (section 3.5) stay missed. Release 1.2 keeps
the clock structure and made no new attempt on them; their figures on
release 1.2's layouts (``make clock-baseline`` on the release build) are
the following, as base / narrowed: latest register of the narrowed top at
SS 407.5 ps (release 1.1: 393.9 ps), the partition's insertion 197.6 ps
(unchanged), top hold buffers of the register class 1,365 / 1,715 (1,302 /
1,115) and from a partition 71 / 107 (0 / 166), the base top's port
registers -30.3 ps from the mean (-29.0 ps) and the clock network's power
11.22 / 10.40 mW (10.69 / 10.35 mW).

4.5 Open items
--------------

No sign-off item is open in release 1.2, ``signoff/pending`` holds no row
and the bench has no open item. The hand-off GDS item of release 1.1
(section 3.6) is closed. The other points of section 3.6 stay open, with
the hold slack now +11.2 ps (base) and +10.0 ps (narrowed) by the
partition's model and +6.3 and +10.2 ps flat.

5 Release 1.3
=============

5.1 Changes
-----------

Release 1.3 mends the sequencer's close of a user that a reuse header's
carrier cuts. The sequencer closed a user's symbol at the last PRB of its
entry, while the walk stops the user at the carrier's last PRB, so a cut
user was never closed in symbol l0. Its lag sums stayed open in every
partition, and the next user to close, user 0 in symbol l1, took them into
its own sums, so its record and its pass-2 corrections were wrong. A user
is now closed where the walk stops it. Only the cut user's own record and
corrections are free, as the interface specification, section 3.4, states.
The table-reuse case of the bench holds such a slot, which fails on the
sequencer of release 1.2 and passes on release 1.3's (run reuse_cut_01).

The sequencer no longer keeps the entry's last PRB, so the top's netlist
has 18 fewer flip-flops. Both tops were synthesized, placed, clocked and
routed again with the flow of release 1.2, and no earlier layout is patched.
The partition, its netlist, layout and views are release 1.2's byte for
byte, and the ports, pin coordinates, outline, floorplan, clock structure
and power grid do not change.

5.2 Interface changes
---------------------

The behavior at the ports changes only for a reuse header that cuts a
user, where the other users of the slot are now right. The scan chains of
the top change: the 19,610 core_clk flip-flops form chains of 1,032
(chains 0 to 16, which no longer invert) and 1,033 (chains 17 and 18), each
partition chain ending in a segment of 202 top flip-flops, so scan patterns
must be generated again with release 1.3's netlists. The tops' netlists,
parasitics and timing models are new, so chip timing must be run again with
release 1.3's views. The interface specification now states what the design
did in release 1.2 as well: the in_ready durations of section 2, a
``rst_core_n`` pulse of at least two core_clk periods in section 8, and the
order of a slot and a symbol strobe sampled on one edge in section 7.

5.3 Release run
---------------

The release run of 1.3 is release_05 at commit 021c810
(runs/release_05.rst). One ``make -j2 signoff SIGNOFF_FLAGS=--release
THREADS=6`` from a clean clone with an empty build folder ended in SIGNOFF
PASS on ``tfo_part``, ``tfo_top`` and ``tfo_top_narrow``, each with the
release bars, and all 44 own-check and build items passed. ``make handoff``
then wrote all three hand-off folders, and each hand-off GDS equals the GDS
that its run judged.

Every target is met. Against release 1.2, as base / narrowed, setup slack
of the top at SS is +75.8 / +32.1 ps (+37.5 / +42.6), its hold slack at FF
+5.1 / +7.8 ps (+11.2 / +10.0), flat hold +8.5 / +8.5 ps (+6.3 / +10.2),
core_clk skew at SS 38.7 / 35.1 ps (47.1 / 46.1), idle power 7.53% / 7.50%
(7.99% / 7.30%) and power at full load 162.75 / 161.77 mW (163.49 /
162.02). The base top's hold slack, on the path from the ``scan_in[8]``
port into a partition, still meets release 1.2's aim of +5 ps in shift
mode.

5.4 Open items
--------------

No sign-off item is open in release 1.3, ``signoff/pending`` holds no row
and the bench has no open item. Of the missed aims of release 1.1 (section
3.5), the register class of the top's hold buffers now meets its aims (864 /
947 against 1,129 / 974), and so does the base top's class from a partition
(none). The port registers now lie within 25 ps of the mean of every
core_clk register, at -24.4 to +7.8 ps on the base and -9.2 to +7.4 ps on
the narrowed top, flat at SS and FF. Still missed are the narrowed top's latest register at SS (394.4 ps
against 384.0 ps), its hold buffers from a partition (198 against none), the
partition's insertion (197.6 ps, unchanged) and the clock network's power
(10.57 / 10.33 mW against 9.60 / 9.29 mW). No new attempt was made on them.

6 Rebuilding an earlier release
===============================

An earlier release is rebuilt from its own commit with an empty build
folder. The clone must stand in the project's own folder, as in the release
runs, so that the lock check compares the locked limits. For release 1.1 the
commands are the following::

    git clone REPOSITORY release && cd release
    git checkout 75d7d40
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--release THREADS=6
    make handoff THREADS=6

Both revisions run by default (``SIGNOFF_REVISIONS=base`` runs the base
alone). With ``make -j2 signoff``, as in the release runs, the partition's
whole run overlaps the top's layout, but two whole runs never overlap. At
commit 75d7d40 ``make handoff`` writes the narrowed top's GDS again, as
section 3.6 states. Release 1.0 is rebuilt from commit 6f766aa in the same
way. Its hand-off, with the parasitics under each corner's name, is written
as released when the clone is moved on to commit aa12849 before ``make
handoff``.

Release 1.2 is rebuilt from commit 7935e30 in the same way (release_04: 104
minutes for the three whole runs). From that commit on, ``make handoff``
copies the files that the runs judged, builds nothing that a run judged,
and fails if a hand-off GDS differs from the SHA-256 in its level's
sign-off report.

Release 1.3 is rebuilt from commit 021c810 in the same way (release_05).
Releases 1.0 to 1.2 keep the sequencer that leaves a cut user open.
