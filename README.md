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

![Top level after placement, run place_top_05](runs/layout_tfo_top_placed.png)

The picture shows the placed top level of run place_top_05 (commit 9aa3f0a):
the west column with the top's logic and three SRAMs, the four partitions and
the free east strip kept for the narrowed revision.

## Status

The design is **not signed off**. The RTL is complete and passes all twelve
bench runs; both levels are placed at 1.0 GHz. Clock trees, routing, GDS and
the full sign-off runs are the next work, and every miss is listed in
`signoff/pending` and `tb/pending`.

The following table gives the specification's targets against the measured
results, with the run and commit that produced each figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | bench workload (a5b9dba) |
| Latency, west to east | at most 18 cycles | 17 | bench workload (a5b9dba) |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +31.9 ps partition, +67.8 ps top, placed, ideal clocks | place_part_03, place_top_05 (9aa3f0a) |
| Hold at FF | slack at least 0 | not run (no clock tree yet) | |
| SLVT share per level | at most 32% | 13.4% partition, 1.5% top, placed | place_part_03, place_top_05 (9aa3f0a) |
| core_clk skew across the hierarchy | at most 100 ps | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| Partition utilization, routed | 54% | 48.3% placed, not routed | place_part_03 (9aa3f0a) |
| Channels between partitions | at most 12 um | 11.99 um | place_top_05 (9aa3f0a) |
| Static IR drop | at most 3% per rail | not run | |
| Outline | about 1.6 by 1 | 386.1 x 241.9 um (1.60), not frozen | place_top_05 (9aa3f0a) |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,229 partition, 21,171 top | make synth-part, synth-top (ff72338) |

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
