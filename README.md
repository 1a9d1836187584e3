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

![Routed top level, run top_full_01](runs/layout_tfo_top_routed.png)

The picture shows the routed top level of run top_full_01 (RTL of commit
f439bb5, layout scripts of bf5705d), without its supply straps: the west
column with the top's logic and three SRAMs, the four partitions, the
channels with the repeater registers, the free east strip kept for the
narrowed revision and the east column of output registers.

## Status

The design is **not signed off**. The RTL is frozen at commit f439bb5 and
passes all twelve bench runs. Both levels have been taken through scan,
clock tree, routing and GDS at 1.0 GHz (runs part_full_01 and top_full_01).
The partition's whole sign-off run ends in SIGNOFF PASS (part_full_03), but
the partition misses its own utilization target, which the sign-off command
does not judge. The top's first whole run is
recorded in runs/top_full_01.rst: it passes 27 checks and fails the slew
limit on each partition's scan output, the levels check (it read the
partition's earlier failing run) and the record. Every miss is listed in `signoff/pending`,
and the outline frozen with the RTL is in section 11.6 of the specification.

The following table gives the specification's targets against the measured
results, with the run and commit that produced each figure. The partition's
timing views are typical-only for its SRAMs, so figures through them are
estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained throughput | at least 8 REs per cycle | 8.0 | bench workload (bf5705d) |
| Latency, west to east | at most 18 cycles | 17 | bench workload (bf5705d) |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | slack at least 0 | +26.3 ps partition, +71.1 ps top by the partition's model, +17.8 ps flat | part_full_02, top_full_01 (a5b9dba) |
| Hold at FF | slack at least 0 | +10.4 ps partition, +5.9 ps top and flat | part_full_02, top_full_01 (a5b9dba) |
| SLVT share per level | at most 32% | 11.6% partition, 1.5% top placed | part_full_01, place_top_05 |
| core_clk skew across the hierarchy | at most 100 ps | 61.2 ps at SS, 46.7 ps at FF (flat) | top_full_01 |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Partition utilization, routed | 54% within 3 points | 49.8% (miss); 52.6% in a trial | part_full_01, part_trial_02 |
| Channels between partitions | at most 12 um | 11.99 um | top_full_01 |
| Static IR drop | at most 3% per rail | 2.07% top plus 0.32% partition | top_full_01, part_full_01 |
| Outline | about 1.6 by 1 | 386.10 x 241.92 um (1.60), frozen | top_full_01 |
| Cells, first synthesis | 26,000 partition, 16,000 top | 29,229 partition, 21,171 top | make synth-part, synth-top (ff72338) |
| Narrowed revision and pin comparison | both revisions signed off | not built yet | |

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
