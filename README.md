# Hornworm-TFO

Hornworm-TFO is the uplink timing and frequency offset estimator and corrector
of a 5G base-station baseband SoC. It takes PUSCH resource elements eight per
cycle on a 256-bit stream, estimates each user's timing offset and carrier
frequency offset from the two DMRS symbols of a slot, filters the frequency
offset per UE across slots, reports the estimates on a 64-bit stream and
rotates every RE of the slot by its correction phase onto a 256-bit output
stream. It is built in ASAP7 at a 1.0 GHz core clock as a top level with four
hardened partitions and 15 SRAM macros. The specification is
[doc/spec.rst](doc/spec.rst) and the port-level behaviour is in
[doc/interface.rst](doc/interface.rst).

![Routed top level, run top_full_08](runs/layout_tfo_top_routed.png)

The picture shows the routed top level of the base revision without its
supply straps and the layers above M4, drawn from run top_full_08 (commit
3565b84), whose layout release 1.1's run top_full_09 rebuilt byte for byte. It shows the west column with the top's
logic and three SRAMs, the four partitions, the channels with the repeater
registers, the free east strip that the narrowed revision cedes and the east
column of output registers. The core_clk trunk runs on M6 and M7 and is not
drawn.

## Status

**Release 1.1, commit 75d7d40.** Release 1.1 carries the designed core_clk structure of
the specification, section 9.5: a partition tree of LVT buffers with
double-width upper nets, a trunk built by script from the port to the four
partition clock gates, and the top's leaves balanced to the partitions'
registers. RTL, ports, pin coordinates, outline, partition and SRAM places
and the scan chains' membership are release 1.0's. One `make signoff` from
a clean clone of commit f0dc248 with an empty build folder
(runs/release_02.rst) rebuilt all three levels and ended with SIGNOFF PASS
on `tfo_part` (part_full_12) and `tfo_top` (top_full_09) with the release
bars, and with 43 of 44 own-check and build items passing; the narrowed top
failed its `frozen` check there (narrow_04), because its repair after
placement had rebuilt 25 cones of the base's logic. Fixed (commits 5d3e01e
and d448254) and laid out again in the same build folder, where the
partition and the base top came out byte for byte as before, the narrowed
top then failed the electrical check on one scan-enable net (narrow_06);
with 10 % slew and capacitance margins in its design repairs (commit
d754b0f) it passed the frozen, electrical and clocks checks, every recorded
check (narrow_07, record commit a7699be) and all its own checks, and its
whole run with the release bars ended in SIGNOFF PASS (narrow_08). `make
handoff` then wrote both revisions' hand-off folders from that build
folder, with the GDS files that the three runs judged. Then one `make signoff` with the release bars from a clean clone of
commit 75d7d40 with an empty build folder (runs/release_03.rst, 164
minutes) ended in SIGNOFF PASS on `tfo_part`, `tfo_top` and
`tfo_top_narrow`, with all 44 own-check and build items passing and the
record check equal to runs/signoff.csv on each level; `make handoff` wrote
all three hand-off folders. The narrowed top's hand-off GDS was written
again by `make handoff`, and its SHA-256 differs from the file that its run
judged (open, runs/release_03.rst section 2).

Release 1.1 moves the core_clk latency, which is the reference of every
port budget: the mean register arrival at SS falls from 474.0 to 365.3 ps
(base) and from 435.4 to 368.7 ps (narrowed), with TT and FF in section 3
of the [integration notes](doc/integration.rst). Chip timing must be run
again with release 1.1's views, and the chip's clock tree balanced to the
new latency. Nothing else at the ports changes.

The following table gives release 1.1's aims against release 1.0's figures
and release 1.1's (base / narrowed): the base's from runs/signoff_02.rst,
whose layouts release_02 rebuilt byte for byte, the narrowed top's from
``make clock-baseline`` and the runs of release_02 on its layout after the
fixes (narrow_07). Where an aim is missed, the best figure of the later trials
(runs/clock_trials_02.rst, not in release 1.1) is given beside it; the
trials' narrowed tops were built with the repair that rebuilt logic.

| Figure | Aim | Release 1.0 | Release 1.1 | Best trial, not released |
|---|---|---|---|---|
| Latest register, flat, SS | at least 100 ps lower | 509.4 / 484.0 ps | 393.2 / 393.9 ps: missed on the narrowed top by 9.9 ps | 377.3 / 387.6 ps (trial 16) |
| Partition clock pins, spread, SS and FF | within 10 ps | 2.9 / 6.5 ps at SS | 1.0 and 1.1 / 0.5 and 0.6 ps | |
| Partition insertion at SS, mean | at most 190 ps | 258.4 ps | 197.6 ps: missed; the LVT tree keeps the partition's IR share | 179.4 ps (trial 7, VSS drop 0.67% against 0.5%) |
| Top hold buffers, register class | at most half | 2,259 / 1,948 | 1,302 / 1,115: missed by 173 and 141 | 1,072 (trial 16) / 943 (trial 11) |
| Top hold buffers, input port | lower | 1,592 / 1,257 | 515 / 482 | |
| Scan link, SRAM pin, partition pin | not higher | 423, 321, 5 / 474, 347, 40 | 276, 198, 0 / 343, 15, 0 | |
| From a partition | not higher | 0 / 0 | 0 / 166: missed on the narrowed top | 1 / 116 (trial 17) |
| Hold at FF, partition, top, flat | at least +5 ps | +6.1, +2.3, +1.7 / +8.1, +3.3 ps | +8.3, +6.4, +9.2 / +8.2, +8.6 ps | |
| Port registers against the mean, SS and FF | within 25 ps | sign-off bar 50 ps | -29.0 to +13.5 / -17.3 to +21.6 ps flat: missed on the base by 4.0 ps | -17.7 to +13.6 / -16.8 to +11.1 ps (trial 16) |
| core_clk skew, SS | within 100 ps | 55.0 / 65.1 ps | 57.0 / 47.4 ps | |
| Standard-cell power at full load, clock network | lower | 59.9 mW, 9.60 mW / 58.6 mW, 9.29 mW | 60.5 mW, 10.69 mW / 59.5 mW, 10.35 mW: missed | 59.8 mW, 9.69 mW (trial 16) / 58.8 mW, 9.54 mW (trial 12) |

Each missed aim but the narrowed top's register class had at least three
attempts: the latest register and the
register class through the trials of runs/clock_trials_01.rst and
runs/clock_trials_02.rst, the partition's insertion through three partition
trees (trials 7, 8a and 8b), the class from a partition, the port registers
and the clock power through trials 9 and 11 to 17. The causes found are in
those records: the top's gated branches, behind small clock gates, come
late against its free ones, and the tree builder balances them only
coarsely; the partition's tree is LVT, since its SLVT trees drew 0.67% and
0.498% of VSS drop against the partition's 0.5% share; and the top's
clock network was larger than release 1.0's, mostly in the BUFx24 roots of
its gated branches (1.69 mW), which trial 11 showed. Trial 16 (fuller leaf
clusters on BUFx8 roots) is the best later design but trades the misses:
on the base top it meets the register class and the port registers, and
misses the partition-pin class (8 against 5) and the class from a
partition (70 against none), so it is left to a later release. The
narrowed top's figures are those of its layout after the two fixes
(narrow_07), which keeps the base's logic; the trials' narrowed tops were
built with the repair that rebuilt logic, so they are not its attempts, and
its register class (1,115 against 974) has had none of its own. Release 1.1's hand-off replaces release 1.0's.

Closed: every target in the table below, for both revisions; the narrowed
revision built by make from the base's routed top, with its own
configuration, die goal and `[frozen]` table; the pin comparison between the
revisions; `make handoff` for both revisions. `signoff/pending` holds no
row, and the bench has no open item.

Open, none of them a sign-off item: the narrowed top's hand-off GDS, written again by `make handoff` after its run, differs in its bytes from the judged one (runs/release_03.rst); the aims of release 1.1 listed as missed above; every figure through the SRAMs rests on their typical-only
views and is an estimate, as are the power figures, which come from runs
without cell delays; one parasitic extraction serves all three corners,
since the kit has one set of RC rules; the DRC deck runs on samples of
windows, as the sign-off command draws them. The rest is in section 10 of
the integration notes.

**Release 1.0, commit 6f766aa.** Release 1.0 is rebuilt by `make signoff
SIGNOFF_FLAGS=--release` from a clone of commit 6f766aa (runs/release_01.rst),
which ended with SIGNOFF PASS on all three configurations and all 44
own-check and build items passing. The RTL is frozen at commit f439bb5 and
passes all twelve bench runs. The outline frozen with the RTL is in section
11.6 of the specification, and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

The following table gives the specification's targets against the measured
results. Every figure is from run release_02: the partition's and the base's at
commit f0dc248, the narrowed top's at commit a7699be (narrow_07, and
narrow_08 for IR and the sign-off verdict).

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | 8.0 |
| Latency, west to east | at most 18 cycles | 17 | 17 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +24.5 ps partition, +80.3 ps top by the partition's model, +13.1 ps flat | +49.9 ps top, +13.1 ps flat |
| Hold at FF | slack at least 0 | +8.3 ps partition, +6.4 ps top, +9.2 ps flat | +8.2 ps top, +8.6 ps flat |
| SLVT share per level | at most 32% | 11.1% partition, 3.8% top (routed) | 3.5% top |
| core_clk skew across the hierarchy | at most 100 ps | 57.0 ps at SS, 42.7 ps at FF (flat, both modes) | 47.4 ps at SS, 36.2 ps at FF |
| Idle standard-cell power | at most 15% of full load | 7.37% (estimate, typical-only SRAM views) | 7.36% (estimate) |
| Partition utilization, routed | 54% within 3 points | 51.9% | same partition |
| Channels between partitions | at most 12 um | 11.99 um | 11.99 um |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | 2.19% top plus 0.42% partition | 2.20% top plus 0.42% partition |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen | 355.212 x 241.92 um |
| Pins against the base | N, S, W unmoved, E order and spacing kept | pass, 0 dbu from the base pin file | pass, 0 dbu difference, east edge 30.888 um in |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,226 partition, 21,164 top | same netlists |
| Sign-off | SIGNOFF PASS at every level | PASS with --release, partition and top | PASS with --release (narrow_08) |

Every layout run and sign-off run is listed in [runs/table.rst](runs/table.rst),
each with a record of its own. The release runs are
[runs/release_02.rst](runs/release_02.rst) (release 1.1) and
[runs/release_01.rst](runs/release_01.rst) (release 1.0); the base revision's first clean
sign-off is [runs/signoff_01.rst](runs/signoff_01.rst), the top's repair by
class (crosstalk buffering off, hold buffers by endpoint class) is
[runs/top_hold_01.rst](runs/top_hold_01.rst), and the narrowed revision's
first layout is [runs/narrow_01.rst](runs/narrow_01.rst). The narrowed
revision is drawn in
[runs/layout_tfo_top_narrow_routed.png](runs/layout_tfo_top_narrow_routed.png)
(run narrow_07, commit d754b0f, the layout of release 1.1).

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, synthesis, the SLVT share, the partition through global and detailed
placement with its log and placement checks, the floorplan check, the
equivalence proofs of the placed partition and the synthesized top against
the RTL, and the early sign-off runs of both levels. It ends with a line
`N passed, N failed`. Other targets are listed by `make help`. The build
folder is `build/`.

The sign-off is one command:

    make signoff

It rebuilds every stage whose inputs changed, from synthesis through the
partition's layout and views to the top's layout with the partition's GDS
in its four places. It then runs the sign-off command on the partition and
on the top, and the project's own checks on the routed layouts: flat timing
and core_clk skew in both modes at SS and FF, the idle-power ratio, the scan
shift and four-state reset simulations, the SLVT share of each level, the
floorplan check with the partition's routed utilization and the channel
widths, the pin comparison with `runs/pins/tfo_top_base.pins` and the scan
of every layout log. It ends with one line per item, PASS or FAIL with its
figure, and fails when any item failed or left no status. The statuses and
logs are kept in `build/signoff_summary/`, and `make signoff-summary` prints
them again. Items of the top carry the name of its revision (`-base`,
`-narrow`). With `make -j2 signoff` the partition's whole run overlaps the
top's layout, and the own checks overlap the top's whole run, but two whole
runs never overlap. `SIGNOFF_FLAGS=--record` records the whole runs, and
`SIGNOFF_FLAGS=--release` makes them release runs, which compare their
figures with `runs/signoff.csv`. The sign-off command refuses the two
together, so after a change that moves the figures the record is written
and committed first, and the release run follows from a clean clone. Both revisions run by
default; `SIGNOFF_REVISIONS=base` runs the base alone.

Each item is also a target of its own, listed by `make help`, which checks
the layouts as they stand without rebuilding them. `CHECK_TOP_BUILD`,
`CHECK_PART_BUILD` and `CHECK_PART` point the items at layouts built in
other folders, as the run records show. `make handoff` writes, for each revision,
the top's routed database, GDS, abstract, Liberty at SS, TT and FF, netlist,
parasitics per corner, SDC per mode and pin-order file, and the partition's once, since
both revisions share it (`handoff-part`, `handoff-top`, `handoff-top-narrow`
alone). The narrowed revision is laid out by `make layout-top-narrow` from
the base's routed top.

The bench alone runs with the sign-off command (`make bench-top`). The
reference model writes the bench's vectors with `python3 model/gen_cases.py`
and checks itself with `python3 model/test_model.py`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which gives their versions and the
  step each one runs. Every command line that names them is in `tools/`.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator,
  OpenROAD for the layout pictures, and Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | bit-accurate Python reference model and the vector generator |
| `tb/` | top-level testbench and the four-state reset harness |
| `tests/cases/` | generated bench vectors (from `model/gen_cases.py`) |
| `designs/` | design descriptions of both levels for the sign-off command |
| `flow/` | constraints, floorplan, power grid, scan and layout scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific layer |
