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

![Routed top level, run top_full_03](runs/layout_tfo_top_routed.png)

The picture shows the routed top level of run top_full_03 (RTL of commit
f439bb5, layout scripts of da1dbfd), without its supply straps: the west
column with the top's logic and three SRAMs, the four partitions, the
channels with the repeater registers, the free east strip kept for the
narrowed revision and the east column of output registers.

## Status

The RTL is frozen at commit f439bb5 and passes all twelve bench runs. Both
levels are routed to GDS at 1.0 GHz, and each level's whole sign-off run
ends in SIGNOFF PASS: the partition in part_full_05 and the top, with the
partition's views and GDS in its four places, in top_full_03. The outline
frozen with the RTL is in section 11.6 of the specification. The narrowed
revision is not built yet and stays in `signoff/pending`.

The following table gives the specification's targets against the measured
results, with the run and commit that produced each figure. Timing views of
the SRAMs are typical-only, so figures through them are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | part_full_05, top_full_03 (da1dbfd) |
| Latency, west to east | at most 18 cycles | 17 | part_full_05, top_full_03 (da1dbfd) |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +27.9 ps partition, +81.1 ps top by the partition's model, +20.7 ps flat | part_full_05, top_full_03, checks_03 (da1dbfd) |
| Hold at FF | slack at least 0 | +8.6 ps partition, +7.0 ps top, +4.8 ps flat | part_full_05, top_full_03, checks_03 (da1dbfd) |
| SLVT share per level | at most 32% | 14.0% partition, 3.3% top (routed) | checks_03 (da1dbfd) |
| core_clk skew across the hierarchy | at most 100 ps | 55.7 ps at SS, 38.9 ps at FF (flat) | checks_03 (da1dbfd) |
| Idle standard-cell power | at most 15% of full load | 6.95% (estimate, typical-only SRAM views) | checks_03 (da1dbfd) |
| Partition utilization, routed | 54% within 3 points | 52.3% | part_full_05 (da1dbfd) |
| Channels between partitions | at most 12 um | 11.99 um | checks_03 (da1dbfd) |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | 2.20% top plus 0.38% partition | top_full_03, part_full_05 (da1dbfd) |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen | top_full_03 (da1dbfd) |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,229 partition, 21,171 top | make synth-part, synth-top (ff72338) |
| Narrowed revision and pin comparison | both revisions signed off | not built yet; base pin file in runs/pins | |

Every layout run and sign-off run is listed in [runs/table.rst](runs/table.rst),
each with a record of its own, and the project's own checks on the final
layouts are in [runs/checks_03.rst](runs/checks_03.rst).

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
runs never overlap. `SIGNOFF_FLAGS=--record` records the whole runs. The
narrowed revision's items join with `SIGNOFF_REVISIONS="base narrow"`.

Each item is also a target of its own, listed by `make help`, which checks
the layouts as they stand without rebuilding them. `CHECK_TOP_BUILD`,
`CHECK_PART_BUILD` and `CHECK_PART` point the items at layouts built in
other folders, as the run records show. `make handoff-part handoff-top`
collects each level's GDS, abstract, timing models per corner, routed
netlist, parasitics and constraints for integration.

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
