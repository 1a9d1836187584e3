# Hornworm-TFO

Hornworm-TFO is the uplink timing and frequency offset estimator and corrector
of a 5G base-station baseband SoC. It takes PUSCH resource elements eight per
cycle on a 256-bit stream, estimates each user's timing and carrier frequency
offsets from the two DMRS symbols of a slot, filters the frequency offset per
UE across slots, reports the estimates on a 64-bit stream and rotates every RE
by its correction phase onto a 256-bit output stream. It is built in ASAP7 at
a 1.0 GHz core clock as a top level with four hardened partitions and 15 SRAM
macros, in a base and a narrowed revision.

![Routed top level, run release_04](runs/release_04_tfo_top_routed.png)

The base revision's routed top of release 1.2 without supply straps and
layers above M4, drawn from the release run release_04 (commit 7935e30) by
the layout picture recipe of flow/layout.mk. West to east are the top's
logic and three SRAMs, the partitions with repeater registers in the
channels, the strip that the narrowed revision cedes and the output
registers. The clock trunk and the scan links on M6 and M7 are not drawn.

## Targets and results

The targets are given against the measured results in the following table, as
base / narrowed. Release 1.2's figures are from its release run release_04
(commit 7935e30, runs/release_04.rst). Release 1.1's are from run release_03
(commit 75d7d40), which repeated those of release_02 and narrow_07, and its
IR drops are from release_02 (part_full_12, top_full_09, narrow_08).

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 / 8.0 | 8.0 / 8.0 |
| Latency, west to east | at most 18 cycles | 17 / 17 | 17 / 17 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz: partition, top by the partition's model, flat | slack at least 0 | +24.5 ps, +80.3 / +49.9 ps, +13.1 / +13.1 ps | +24.5 ps, +37.5 / +42.6 ps, +13.1 / +13.1 ps |
| Hold at FF: partition, top by the partition's model, flat | slack at least 0 | +8.3 ps, +6.4 / +8.2 ps, +9.2 / +8.6 ps | +8.3 ps, +11.2 / +10.0 ps, +6.3 / +10.2 ps |
| SLVT share, routed: partition, top | at most 32% per level | 11.1%, 3.8% / 3.5% | 11.1%, 4.1% / 3.3% |
| core_clk skew across the hierarchy, flat, both modes, SS and FF | at most 100 ps | 57.0 and 42.7 / 47.4 and 36.2 ps | 47.1 and 45.0 / 46.1 and 36.5 ps |
| Idle standard-cell power (estimate) | at most 15% of full load | 7.37% / 7.36% | 7.99% / 7.30% |
| Partition utilization, routed | 54% within 3 points | 51.9% | 51.9% |
| Channels between partitions | at most 12 um | 11.99 / 11.99 um | 11.99 / 11.99 um |
| Static IR drop: top, partition | 3% per rail, split as 2.5% top and 0.5% partition | 2.19% / 2.20%, 0.42% | 2.195% / 2.200%, 0.42% |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen / 355.212 x 241.92 um | unchanged |
| Pins against the base | N, S, W unmoved, E order and spacing kept | pass, 0 dbu / pass, 0 dbu, east edge 30.888 um in | pass / pass |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,226 partition, 21,164 top | unchanged |
| Longest core_clk scan chain | at most 1,070 flip-flops (release 1.2 aim) | 2,116 / 2,116 | 1,034 / 1,034 |
| Sign-off | SIGNOFF PASS at every level | PASS with the release bars, all three levels | PASS with the release bars, all three levels |

## Status

**Release 1.2, commit 7935e30, release run release_04.** One `make signoff`
from a clean clone of commit 7935e30 with an empty build folder ended in
SIGNOFF PASS on `tfo_part`, `tfo_top` and `tfo_top_narrow` with the release
bars, and all 44 own-check and build items passed; `make handoff` then wrote
both revisions, and each level's hand-off GDS equals the one its run judged.
The release's records and documents follow in later commits, which change
no design, constraint or flow file. Release 1.2 spreads the top's 6,348 core_clk scan flip-flops over all 19
core_clk chains, so a pattern shifts in 1,034 cycles instead of 2,116 and
scan patterns must be generated again with its netlists. The partition's
netlist, DEF and parasitics are release 1.1's byte for byte, and its GDS
equals release 1.1's by an XOR of every layer. `make handoff` copies the
files that the runs judged and holds each hand-off GDS to the SHA-256 in its
level's sign-off report. The [release notes](doc/release_notes.rst) describe
each release and how to rebuild it; release 1.1 (commit 75d7d40, run
release_03) stays reproducible from its commit.

Closed are every target above, both revisions, the pin comparison, the
hand-off and the balanced chains. `signoff/pending` holds no row, and the
bench has no open item. The open items, none a sign-off item, are the
following, with release 1.2's figures; the points for chip integration are
in section 10 of the [integration notes](doc/integration.rst).

| Open item | Figure | Cause |
|---|---|---|
| Latest register, flat, SS, narrowed top (aim of 1.1) | 407.5 ps against 384.0 ps (1.1: 393.9) | gated branches come late, and the tree builder balances them coarsely |
| Partition insertion at SS (aim of 1.1) | 197.6 ps against 190 ps | LVT tree, as SLVT trees drew 0.67% and 0.498% of VSS drop against 0.5% |
| Top hold buffers, register class (aim of 1.1) | 1,365 / 1,715 against 1,129 / 974 (1.1: 1,302 / 1,115) | coarse balance of gated and free branches; the top laid out again with the new chains |
| Top hold buffers from a partition (aim of 1.1) | 71 / 107 against none (1.1: 0 / 166) | the segments' first links leave the partitions late; leaves aimed past the partitions' mean |
| Port registers against the mean, base top (aim of 1.1) | -30.3 ps against 25 ps (1.1: -29.0) | west input registers on an early branch |
| Clock network power at full load (aim of 1.1) | 11.22 / 10.40 mW against 9.60 / 9.29 mW (1.1: 10.69 / 10.35) | BUFx24 roots of the top's gated branches |
| Top scan-link hold buffers and scan wire | 596 / 712 buffers (1.1: 276 / 343), links 18,731 / 19,511 um (1.1: 14,157 / 17,423) | segments balanced from the west column cross the partitions twice |
| Figures through the SRAMs, power figures | estimates | typical-only SRAM views, power runs without cell delays |
| Parasitics | one extraction for SS, TT and FF | the kit has one set of RC rules |
| DRC | samples of windows | as the sign-off command draws them |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the SLVT share, the partition's placement with its log,
placement and floorplan checks, the equivalence proofs against the RTL and
the early sign-off runs of both levels, and ends with `N passed, N failed`.
`make help` lists every target and option, and the build folder is `build/`.
`make bench-top` runs the bench alone, `python3 model/gen_cases.py` writes
its vectors and `python3 model/test_model.py` checks the reference model.

`make signoff` rebuilds every level to GDS, both revisions included, and runs
the sign-off command on each and the project's own checks on the routed
layouts (flat timing and skew, idle power, scan shift and reset simulations,
SLVT share, floorplan, channels, pins and layout logs). It prints one PASS or
FAIL line per item into `build/signoff_summary/` and fails if any item fails.
`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` makes release runs that compare with them.
`make handoff` writes each revision's routed database, GDS, abstract,
Liberty, netlist, parasitics, SDC and pin order, and the partition's once.
An earlier release is rebuilt from its commit, with `build/` linked to an
empty folder, by `make signoff SIGNOFF_FLAGS=--release THREADS=6` and then
`make handoff THREADS=6` (release notes, section 5).

## Tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, whose
  versions and steps [tools/README.rst](tools/README.rst) gives.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator,
  OpenROAD for the layout pictures, and Python 3 with NumPy.

## Documents

The [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)
and [release notes](doc/release_notes.rst) are in [doc/](doc/). Every run is
listed in [runs/table.rst](runs/table.rst) with a record of its own.
