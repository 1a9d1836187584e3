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

![Routed top level, run top_full_05](runs/layout_tfo_top_routed.png)

The picture shows the routed top level of run top_full_05 (commit 94e46a1),
without its supply straps: the west column with the top's logic and three
SRAMs, the four partitions, the channels with the repeater registers, the
free east strip kept for the narrowed revision and the east column of output
registers.

## Status

The RTL is frozen at commit f439bb5 and passes all twelve bench runs. The
base revision is signed off: one `make signoff` from a clean clone with an
empty build folder (runs/signoff_01.rst, commit 94e46a1) rebuilt both levels
to GDS and ended with SIGNOFF PASS on the partition (part_full_08) and on
the top (top_full_05), with every own check passing and the record check
passing at both levels. The outline frozen with the RTL is in section 11.6
of the specification.

The narrowed revision is built by make (`make layout-top-narrow`) and
passes its slack, electrical, frozen, placement, die-goal, IR and pin checks
and every own check (runs/narrow_01.rst, commit 1290b0e). Its whole sign-off run and the
release runs are not run yet, so it is not signed off; the item stays in
`signoff/pending`.

The following table gives the specification's targets against the measured
results, with the run and commit that produced each figure. Timing views of
the SRAMs are typical-only, so figures through them are estimates.

| Target | Specification | Base revision | Narrowed revision | Run (commit) |
|---|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | same netlists | part_full_08, top_full_05 (94e46a1) |
| Latency, west to east | at most 18 cycles | 17 | same netlists | part_full_08, top_full_05 (94e46a1) |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +25.6 ps partition, +46.9 ps top by the partition's model, +17.4 ps flat | +42.2 ps top, +13.7 ps flat | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Hold at FF | slack at least 0 | +6.1 ps partition, +2.3 ps top, +1.7 ps flat | +8.1 ps top, +3.3 ps flat | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| SLVT share per level | at most 32% | 13.0% partition, 2.4% top (routed) | 1.5% top | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| core_clk skew across the hierarchy | at most 100 ps | 55.0 ps at SS, 35.2 ps at FF (flat, both modes) | 65.1 ps at SS, 42.4 ps at FF | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Idle standard-cell power | at most 15% of full load | 6.95% (estimate, typical-only SRAM views) | 6.72% (estimate) | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Partition utilization, routed | 54% within 3 points | 52.0% | same partition | signoff_01 (94e46a1) |
| Channels between partitions | at most 12 um | 11.99 um | 11.99 um | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | 2.19% top plus 0.37% partition | 2.20% top plus 0.37% partition | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen | 355.212 x 241.92 um | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Pins against the base | N, S, W unmoved, E order and spacing kept | pass | pass, east edge 30.888 um in | signoff_01 (94e46a1), narrow_01 (1290b0e) |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,226 partition, 21,164 top | same netlists | signoff_01 (94e46a1) |
| Sign-off | SIGNOFF PASS at every level | PASS, both levels | not run | signoff_01 (94e46a1) |

Every layout run and sign-off run is listed in [runs/table.rst](runs/table.rst),
each with a record of its own. The sign-off run of the base revision with
its own checks is [runs/signoff_01.rst](runs/signoff_01.rst), the top's
repair by class (crosstalk buffering off, hold buffers by endpoint class) is
[runs/top_hold_01.rst](runs/top_hold_01.rst), and the narrowed revision's
first layout is [runs/narrow_01.rst](runs/narrow_01.rst). Open items are in
`signoff/pending`.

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
`SIGNOFF_FLAGS=--release` makes them release runs. Both revisions run by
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
