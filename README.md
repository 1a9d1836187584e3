# Hornworm-TFO

Hornworm-TFO is the uplink timing and frequency offset estimator and corrector
of a 5G base-station baseband SoC. It takes PUSCH resource elements eight per
cycle on a 256-bit stream, estimates each user's timing and carrier frequency
offsets from the two DMRS symbols of a slot, filters the frequency offset per
UE across slots, reports the estimates on a 64-bit stream and rotates every RE
by its correction phase onto a 256-bit output stream. It is built in ASAP7 at
a 1.0 GHz core clock as a top level with four hardened partitions and 15 SRAM
macros, in a base and a narrowed revision.

![Routed top level, run release_05](runs/release_05_tfo_top_routed.png)

The base revision's routed top of release 1.3 without supply straps and
layers above M4, drawn from the release run release_05 (commit 021c810) by
the layout picture recipe of flow/layout.mk. West to east are the top's
logic and three SRAMs, the partitions with repeater registers in the
channels, the strip that the narrowed revision cedes and the output
registers. The clock trunk and the scan links on M6 and M7 are not drawn.

## Targets and results

The targets are given against the measured results in the following table, as
base / narrowed. Release 1.3's figures are from its release run release_05
(commit 021c810, runs/release_05.rst), and release 1.2's from release_04
(commit 7935e30).

| Target | Specification | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 / 8.0 | 8.0 / 8.0 |
| Latency, west to east | at most 18 cycles | 17 / 17 | 17 / 17 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz: partition, top by the partition's model, flat | slack at least 0 | +24.5 ps, +37.5 / +42.6 ps, +13.1 / +13.1 ps | +24.5 ps, +75.8 / +32.1 ps, +13.1 / +13.1 ps |
| Hold at FF: partition, top by the partition's model, flat | slack at least 0 | +8.3 ps, +11.2 / +10.0 ps, +6.3 / +10.2 ps | +8.3 ps, +5.1 / +7.8 ps, +8.5 / +8.5 ps |
| SLVT share, routed: partition, top | at most 32% per level | 11.1%, 4.1% / 3.3% | 11.1%, 3.4% / 3.4% |
| core_clk skew across the hierarchy, flat, both modes, SS and FF | at most 100 ps | 47.1 and 45.0 / 46.1 and 36.5 ps | 38.7 and 28.6 / 35.1 and 33.3 ps |
| Idle standard-cell power (estimate) | at most 15% of full load | 7.99% / 7.30% | 7.53% / 7.50% |
| Partition utilization, routed | 54% within 3 points | 51.9% | 51.9% |
| Channels between partitions | at most 12 um | 11.99 / 11.99 um | 11.99 / 11.99 um |
| Static IR drop: top, partition | 3% per rail, split as 2.5% top and 0.5% partition | 2.195% / 2.200%, 0.42% | 2.194% / 2.199%, 0.42% |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen / 355.212 x 241.92 um | unchanged |
| Pins against the base | N, S, W unmoved, E order and spacing kept | pass / pass | pass / pass |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,226 partition, 21,164 top | 29,226 partition, 21,201 top |
| Cells placed, block (four partitions and the top, routed) | about 120,000 | 154,523 / 155,229 | 153,824 / 153,612 |
| Longest core_clk scan chain | at most 1,070 flip-flops (release 1.2 aim) | 1,034 / 1,034 | 1,033 / 1,033 |
| Sign-off | SIGNOFF PASS at every level | PASS with the release bars, all three levels | PASS with the release bars, all three levels |

The placed count holds every standard cell that carries logic, the clock
trees and the repair and hold buffers included, but no tap, fill or decap
cell and no macro (specification, section 2.2).

## Status

**Release 1.3, commit 021c810, release run release_05.** One `make signoff`
from a clean clone of commit 021c810 with an empty build folder ended in
SIGNOFF PASS on `tfo_part`, `tfo_top` and `tfo_top_narrow` with the release
bars, and all 44 own-check and build items passed; `make handoff` then wrote
both revisions, and each level's hand-off GDS equals the one its run judged.
The release's records and documents follow in later commits, which change
no design, constraint or flow file.

Release 1.3 mends the sequencer: a reuse header whose carrier cuts a kept
user left that user's lag sums open, and the next user to close, user 0 of
the slot, took them in, so its record and corrections were wrong. A user is
now closed where the walk stops it at the carrier end, and the bench's
table-reuse case holds such a slot, which fails on release 1.2's sequencer
(run reuse_cut_01). Both tops were synthesized and laid out again by the
flow of release 1.2. No release used an ECO or a metal-only change, so the
tree holds no such script. The partition is release 1.2's byte for byte.
With 18 fewer top flip-flops the chains hold 1,032 or 1,033 flip-flops, so
scan patterns must be generated again with release 1.3's netlists. The
[release notes](doc/release_notes.rst) describe each release and how to
rebuild it; release 1.2 (commit 7935e30, run release_04) stays reproducible
from its commit.

Closed are every target above, both revisions, the pin comparison and the
hand-off. `signoff/pending` holds no row, and the bench has no open item.
The open items, none a sign-off item, are the following, with release 1.3's
figures; the points for chip integration are in section 10 of the
[integration notes](doc/integration.rst).

| Open item | Figure | Cause |
|---|---|---|
| Latest register, flat, SS, narrowed top (aim of 1.1) | 394.4 ps against 384.0 ps (1.2: 407.5) | gated branches come late, and the tree builder balances them coarsely |
| Partition insertion at SS (aim of 1.1) | 197.6 ps against 190 ps | LVT tree, as SLVT trees drew 0.67% and 0.498% of VSS drop against 0.5% |
| Top hold buffers from a partition, narrowed top (aim of 1.1) | 198 against none (1.2: 107; base 0) | the segments' first links leave the partitions late; leaves aimed past the partitions' mean |
| Clock network power at full load (aim of 1.1) | 10.57 / 10.33 mW against 9.60 / 9.29 mW (1.2: 11.22 / 10.40) | BUFx24 roots of the top's gated branches |
| Top scan-link hold buffers and scan wire | 376 / 479 buffers (1.2: 596 / 712), links 19,041 / 18,720 um (1.2: 18,731 / 19,511) | segments balanced from the west column cross the partitions twice |
| Reuse header that cuts a user | the bench masks the cut user's whole record, identity fields included, and its pass-2 REs are zero, so what the block does with its phase is not seen; one shape of cut is run (the carrier ends inside one user, with one user beyond); what the UE's history holds afterwards is not specified, and no later slot names it | interface specification, section 3.4 |
| Figures through the SRAMs, power figures | estimates | typical-only SRAM views, power runs without cell delays |
| Parasitics | one extraction for SS, TT and FF | the kit has one set of RC rules |
| DRC | samples of windows | as the sign-off command draws them |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the chain tracer's tests, the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the SLVT share, the partition's placement with its log,
placement and floorplan checks, the equivalence proofs against the RTL and
the early sign-off runs of both levels, and ends with `N passed, N failed`.
`make help` lists every target and option, and the build folder is `build/`.
`make bench-top` runs the bench alone, `python3 model/gen_cases.py` writes
its vectors and `make test-model` checks the reference model.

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
`make handoff THREADS=6` (release notes, section 6).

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
