# =============================================================================
# tfo_part.toml
# Sign-off configuration of the partition
# =============================================================================

include = ["signoff/tfo_part.limits.toml", "signoff/tfo_part.sources.toml"]
design  = "designs/tfo_part.json"

# The synthesis build folder, which make passes as -D build=..., and the
# partition's layout folder (PART_BUILD), which -D part=... can point
# elsewhere.
[vars]
build = "build"
part  = "build/part_full"
# power window, moved to the idle stretch by -D
power_from = "load_start_ns"
power_to   = "load_end_ns"

[files]
synth = "$build/tfo_part/synth/tfo_part.v"
def   = "$part/tfo_part/results/asap7/tfo_part/base/6_final.def"
gds   = "$part/tfo_part.gds"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = "models/fakeram_256x128.v"

# The top's memories, for the bench that tests the partition in place
[[macro]]
name  = "fakeram7_128x64"
model = "models/fakeram7_128x64.v"

[[macro]]
name  = "fakeram7_64x256"
model = "models/fakeram7_64x256.v"

[[macro]]
name  = "fakeram_256x64"
model = "models/fakeram_256x64.v"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/tfo_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tfo_part_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Derived from the top's floorplan in the functional constraints. The budgets
# are outside shares of one core period, measured from the mean clock arrival.

[[timing.port]]
name     = ["rst_n", "re_*", "acc_req", "acc_users"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = ["cor_*", "acc_valid", "acc_data"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops and stitched after the floorplan"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------

# Power is taken over the workload's loaded stretch, which the bench marks
# with its figures. The top's M6 straps feed the partition's M5 supply pins
# where they cross them, every 5.76 um along each pin, and each crossing is
# a feed point. The points stand in signoff/tfo_part.sources.toml, which
# flow/scripts/power_sources.tcl writes (make target part-power-sources) and
# which must be written again when the grid or outline moves.
[power]
from_ns = "$power_from"
to_ns   = "$power_to"
