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
3565b84, the release 1.1 candidate). It shows the west column with the top's
logic and three SRAMs, the four partitions, the channels with the repeater
registers, the free east strip that the narrowed revision cedes and the east
column of output registers. The core_clk trunk runs on M6 and M7 and is not
drawn.

## Status

**Release 1.1 in progress, candidate commit 3565b84.** Main carries the
designed core_clk structure of release 1.1 (specification, section 9.5): a
partition tree of LVT buffers with double-width upper nets, a trunk built by
script from the port to the four partition clock gates, and the top's leaves
balanced to the partitions' registers, on both revisions. Built from a clean
clone of that commit (runs/signoff_02.rst), the partition ends in SIGNOFF
PASS, both tops pass every check whose figures are recorded, and all 41
own-check and build items of both revisions pass. No release run of it has
been made, and the whole runs of its tops have not run, so the release bars,
DRC and LVS of this commit's tops stand open (they passed on commit 9cc1c92,
whose tops are the same). The trials are in
[runs/clock_trials_01.rst](runs/clock_trials_01.rst) and release 1.0's clock
figures in [runs/clock_baseline_01.rst](runs/clock_baseline_01.rst).

The following table gives release 1.1's aims against the candidate's
figures and release 1.0's (base / narrowed), from clock_baseline_01 and
runs/signoff_02.rst.

| Figure | Aim | Release 1.0 | Candidate 3565b84 |
|---|---|---|---|
| Latest register, flat, SS | at least 100 ps lower | 509.4 / 484.0 ps | 393.2 / 400.7 ps (missed on the narrowed top, by 16.7 ps) |
| Partition clock pins, spread, SS and FF | within 10 ps | 2.9 / 6.5 ps at SS | 1.0 and 1.1 / 0.5 and 0.6 ps |
| Partition insertion at SS, mean | at most 190 ps | 258.4 ps | 197.6 ps (missed: the LVT tree that IR asks for) |
| Top hold buffers, register class | at most half | 2,259 / 1,948 | 1,302 / 961 (missed on the base, by 173) |
| Top hold buffers, input port | lower | 1,592 / 1,257 | 515 / 745 |
| Scan link, SRAM pin, partition pin | not higher | 423, 321, 5 / 474, 347, 40 | 276, 198, 0 / 308, 53, 0 |
| From a partition | not higher | 0 / 0 | 0 / 222 (missed on the narrowed top) |
| Hold at FF, partition, top, flat | at least +5 ps | +6.1, +2.3, +1.7 / +8.1, +3.3 ps | +8.3, +6.4, +9.2 / +8.4, +8.9 ps |
| Port registers against the mean, SS and FF | within 25 ps | sign-off bar 50 ps | -29.0 to +13.5 / -17.0 to +25.5 ps flat; sign-off 22.5 / 30.2 ps (missed) |
| core_clk skew, SS | within 100 ps | 55.0 / 65.1 ps | 57.0 / 47.4 ps |
| Standard-cell power at full load, clock network | lower | 59.9 mW, 9.60 mW / 58.6 mW, 9.29 mW | 60.5 mW, 10.69 mW / 59.5 mW, 10.29 mW (missed) |

Open for release 1.1: the release run itself (one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone, which compares its figures with
the committed record) and `make handoff`; the missed aims above, of which
the base top's register class (tried through seven top layouts) and the
partition's insertion (bound by its IR share) have had more than three
attempts, and the narrowed top's latest register, its class from a
partition, the port registers' 25 ps and the clock power have had fewer;
and the integration notes' new core_clk latency, which chip timing needs
once release 1.1 is handed off. Release 1.0's hand-off stays the one to use
until then.

**Release 1.0, commit 6f766aa.** Both revisions are signed off at release
1.0, which is rebuilt by `make signoff SIGNOFF_FLAGS=--release` from a clone
of commit 6f766aa. One `make
signoff` from a clean clone of commit 6f766aa with an empty build folder
(runs/release_01.rst) rebuilt the partition, the base top and the narrowed
top to GDS and ended with SIGNOFF PASS on `tfo_part` (part_full_09),
`tfo_top` (top_full_06) and `tfo_top_narrow` (narrow_02), each with the
sign-off command's release bars (`--release`) and the lock check passing,
and with all 44 own-check and build items of both revisions passing. The RTL
is frozen at commit f439bb5 and passes all twelve bench runs. The outline
frozen with the RTL is in section 11.6 of the specification, and the notes
for chip integration are in [doc/integration.rst](doc/integration.rst).

Closed: every target in the table below, for both revisions; the narrowed
revision built by make from the base's routed top, with its own
configuration, die goal and `[frozen]` table; the pin comparison between the
revisions; `make handoff` for both revisions. `signoff/pending` holds no
row, and the bench has no open item.

Open, none of them a sign-off item: every figure through the SRAMs rests on
their typical-only views and is an estimate, as are the power figures, which
come from runs without cell delays; one parasitic extraction serves all
three corners, since the kit has one set of RC rules; the top's hold slack
is thin at the partitions' scan inputs (+2.3 ps by the partition's model,
+1.7 ps flat in the base); the DRC deck runs on samples of windows, as the
sign-off command draws them. The rest is in section 10 of the integration
notes.

The following table gives the specification's targets against the measured
results. Every figure is from run release_01 at commit 6f766aa, unless a
row names another run.

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | 8.0 |
| Latency, west to east | at most 18 cycles | 17 | 17 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +25.6 ps partition, +46.9 ps top by the partition's model, +17.4 ps flat | +42.2 ps top, +13.7 ps flat |
| Hold at FF | slack at least 0 | +6.1 ps partition, +2.3 ps top, +1.7 ps flat | +8.1 ps top, +3.3 ps flat |
| SLVT share per level | at most 32% | 13.0% partition, 2.4% top (routed) | 1.5% top |
| core_clk skew across the hierarchy | at most 100 ps | 55.0 ps at SS, 35.2 ps at FF (flat, both modes) | 65.1 ps at SS, 42.4 ps at FF |
| Idle standard-cell power | at most 15% of full load | 6.95% (estimate, typical-only SRAM views) | 6.72% (estimate) |
| Partition utilization, routed | 54% within 3 points | 52.0% | same partition |
| Channels between partitions | at most 12 um | 11.99 um | 11.99 um |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | 2.19% top plus 0.37% partition | 2.20% top plus 0.37% partition |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen | 355.212 x 241.92 um |
| Pins against the base | N, S, W unmoved, E order and spacing kept | pass, 0 dbu from the base pin file | pass, 0 dbu difference, east edge 30.888 um in |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,226 partition, 21,164 top | same netlists |
| Sign-off | SIGNOFF PASS at every level | PASS with --release, partition and top | PASS with --release |

Every layout run and sign-off run is listed in [runs/table.rst](runs/table.rst),
each with a record of its own. The release run is
[runs/release_01.rst](runs/release_01.rst); the base revision's first clean
sign-off is [runs/signoff_01.rst](runs/signoff_01.rst), the top's repair by
class (crosstalk buffering off, hold buffers by endpoint class) is
[runs/top_hold_01.rst](runs/top_hold_01.rst), and the narrowed revision's
first layout is [runs/narrow_01.rst](runs/narrow_01.rst). The narrowed
revision is drawn in
[runs/layout_tfo_top_narrow_routed.png](runs/layout_tfo_top_narrow_routed.png)
(run narrow_03, commit 3565b84).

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
