# =============================================================================
# tfo_top_narrow.toml
# Sign-off configuration of the narrowed top level
# =============================================================================

include = ["signoff/tfo_top.limits.toml", "signoff/tfo_top_narrow.bumps.toml"]
design  = "designs/tfo_top.json"

# The top with four partitions runs past the default time-outs.
patience = 2

# The build folder, which make passes as -D build=..., the routed
# partition's views and GDS, which -D part=... can point elsewhere, and the
# partition's whole sign-off run, which -D part_report=... can name. The
# narrowed top shares the base revision's partition run. The base revision's
# routed top, the start of [frozen], is in the same build folder unless
# -D base=... names another.
[vars]
build       = "build"
base        = "$build"
part        = "build/part_full"
part_report = "build/part_full/signoff*/report.json"
# power window, moved to the idle stretch by -D
power_from  = "load_start_ns"
power_to    = "load_end_ns"

# The top's synthesized netlist is the base revision's, unchanged.
[files]
synth = "$build/tfo_top/synth/tfo_top.v"
def   = "$build/flow_layout/tfo_top_narrow/tfo_top_narrow_final.def"
gds   = "$build/flow_layout/tfo_top_narrow/tfo_top_narrow.gds"

# -----------------------------------------------------------------------------
# Narrowed outline
# -----------------------------------------------------------------------------

# 355.212 x 241.92 um: the base die less its east 8 %, the west edge kept
[[goal]]
figure = "die_area_um2"
max    = 85935

# -----------------------------------------------------------------------------
# Frozen from the base revision
# -----------------------------------------------------------------------------

# The top is placed, given its tree and routed again, so sizes, buffers and
# places may change, but not the ports, the logic or any pin but the east
# ones. The outline is left out, since its east edge moves.
[frozen]
start  = "$base/flow_layout/tfo_top/tfo_top_final.def"
keep   = ["ports", "logic", "pin_order", "pins"]
except = ["out_valid", "out_ready", "out_sop", "out_eop", "out_data*"]
reason = "the east port bits move with the east edge to the narrowed die, at their own y and in their own order, which the pin comparison checks"

# -----------------------------------------------------------------------------
# Memories and the partition
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = "models/fakeram_256x128.v"

[[macro]]
name  = "fakeram7_128x64"
model = "models/fakeram7_128x64.v"

[[macro]]
name  = "fakeram7_64x256"
model = "models/fakeram7_64x256.v"

[[macro]]
name  = "fakeram_256x64"
model = "models/fakeram_256x64.v"

# Each copy counts with the power of the partition's own run, found by its
# report, which the IR analysis draws at the partition's M5 supply pins.
[[macro]]
name   = "tfo_part"
lef    = "$part/views/tfo_part.lef"
gds    = "$part/tfo_part.gds"
report = "$part_report"
lib    = { slow = "$part/views/tfo_part_slow.lib", typical = "$part/views/tfo_part_typical.lib", fast = "$part/views/tfo_part_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/tfo_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tfo_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The scan ports are still in the functional mode, where the constraints give
# them a quarter of their clock's period.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tim_n"]
modes  = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_estimate.u_strobe.tim_request", "u_estimate.u_strobe.tim_running", "u_estimate.u_strobe.core_ack"]
reason = "strobe request and acknowledge handshake and the tim reset state, one two-flop synchronizer per bit"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops and stitched after the floorplan"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Full load is the workload's sustained stretch, between the bench's
# load_start_ns and load_end_ns. The bump pads kept inside the narrowed die
# are in tfo_top_narrow.bumps.toml.
[power]
from_ns = "$power_from"
to_ns   = "$power_to"
