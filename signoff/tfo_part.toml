# =============================================================================
# tfo_part.toml
# Sign-off configuration of the partition
# =============================================================================

include = "signoff/tfo_part.limits.toml"
design  = "designs/tfo_part.json"

# The synthesis build folder, which make passes as -D build=..., and the
# partition's layout folder (PART_BUILD), which -D part=... can point
# elsewhere.
[vars]
build = "build"
part  = "build/part_full"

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
# a feed point. The points were written by flow/scripts/power_sources.tcl
# (make target power_sources.toml of the partition) and must be written
# again when the grid or outline moves.
[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"
sources.VDD = [
    ["M5", 129.600, 1.440], ["M5", 129.600, 7.200], ["M5", 129.600, 12.960], ["M5", 129.600, 18.720], ["M5", 129.600, 24.480], ["M5", 129.600, 30.240], ["M5", 129.600, 36.000], ["M5", 129.600, 41.760], ["M5", 129.600, 47.520], ["M5", 129.600, 53.280], ["M5", 129.600, 59.040], ["M5", 129.600, 64.800], ["M5", 129.600, 70.560], ["M5", 129.600, 76.320], ["M5", 129.600, 82.080], ["M5", 129.600, 87.840], ["M5", 129.600, 93.600], ["M5", 129.600, 99.360], ["M5", 129.600, 105.120], ["M5", 129.600, 110.880],
    ["M5", 125.280, 1.440], ["M5", 125.280, 7.200], ["M5", 125.280, 12.960], ["M5", 125.280, 18.720], ["M5", 125.280, 24.480], ["M5", 125.280, 30.240], ["M5", 125.280, 36.000], ["M5", 125.280, 41.760], ["M5", 125.280, 47.520], ["M5", 125.280, 53.280], ["M5", 125.280, 59.040], ["M5", 125.280, 64.800], ["M5", 125.280, 70.560], ["M5", 125.280, 76.320], ["M5", 125.280, 82.080], ["M5", 125.280, 87.840], ["M5", 125.280, 93.600], ["M5", 125.280, 99.360], ["M5", 125.280, 105.120], ["M5", 125.280, 110.880],
    ["M5", 120.960, 1.440], ["M5", 120.960, 7.200], ["M5", 120.960, 12.960], ["M5", 120.960, 18.720], ["M5", 120.960, 24.480], ["M5", 120.960, 30.240], ["M5", 120.960, 36.000], ["M5", 120.960, 41.760], ["M5", 120.960, 47.520], ["M5", 120.960, 53.280], ["M5", 120.960, 59.040], ["M5", 120.960, 64.800], ["M5", 120.960, 70.560], ["M5", 120.960, 76.320], ["M5", 120.960, 82.080], ["M5", 120.960, 87.840], ["M5", 120.960, 93.600], ["M5", 120.960, 99.360], ["M5", 120.960, 105.120], ["M5", 120.960, 110.880],
    ["M5", 116.640, 1.440], ["M5", 116.640, 7.200], ["M5", 116.640, 12.960], ["M5", 116.640, 18.720], ["M5", 116.640, 24.480], ["M5", 116.640, 30.240], ["M5", 116.640, 36.000], ["M5", 116.640, 41.760], ["M5", 116.640, 47.520], ["M5", 116.640, 53.280], ["M5", 116.640, 59.040], ["M5", 116.640, 64.800], ["M5", 116.640, 70.560], ["M5", 116.640, 76.320], ["M5", 116.640, 82.080], ["M5", 116.640, 87.840], ["M5", 116.640, 93.600], ["M5", 116.640, 99.360], ["M5", 116.640, 105.120], ["M5", 116.640, 110.880],
    ["M5", 112.320, 1.440], ["M5", 112.320, 7.200], ["M5", 112.320, 12.960], ["M5", 112.320, 18.720], ["M5", 112.320, 24.480], ["M5", 112.320, 30.240], ["M5", 112.320, 36.000], ["M5", 112.320, 41.760], ["M5", 112.320, 47.520], ["M5", 112.320, 53.280], ["M5", 112.320, 59.040], ["M5", 112.320, 64.800], ["M5", 112.320, 70.560], ["M5", 112.320, 76.320], ["M5", 112.320, 82.080], ["M5", 112.320, 87.840], ["M5", 112.320, 93.600], ["M5", 112.320, 99.360], ["M5", 112.320, 105.120], ["M5", 112.320, 110.880],
    ["M5", 108.000, 1.440], ["M5", 108.000, 7.200], ["M5", 108.000, 12.960], ["M5", 108.000, 18.720], ["M5", 108.000, 24.480], ["M5", 108.000, 30.240], ["M5", 108.000, 36.000], ["M5", 108.000, 41.760], ["M5", 108.000, 47.520], ["M5", 108.000, 53.280], ["M5", 108.000, 59.040], ["M5", 108.000, 64.800], ["M5", 108.000, 70.560], ["M5", 108.000, 76.320], ["M5", 108.000, 82.080], ["M5", 108.000, 87.840], ["M5", 108.000, 93.600], ["M5", 108.000, 99.360], ["M5", 108.000, 105.120], ["M5", 108.000, 110.880],
    ["M5", 103.680, 1.440], ["M5", 103.680, 7.200], ["M5", 103.680, 12.960], ["M5", 103.680, 18.720], ["M5", 103.680, 24.480], ["M5", 103.680, 30.240], ["M5", 103.680, 36.000], ["M5", 103.680, 41.760], ["M5", 103.680, 47.520], ["M5", 103.680, 53.280], ["M5", 103.680, 59.040], ["M5", 103.680, 64.800], ["M5", 103.680, 70.560], ["M5", 103.680, 76.320], ["M5", 103.680, 82.080], ["M5", 103.680, 87.840], ["M5", 103.680, 93.600], ["M5", 103.680, 99.360], ["M5", 103.680, 105.120], ["M5", 103.680, 110.880],
    ["M5", 99.360, 1.440], ["M5", 99.360, 7.200], ["M5", 99.360, 12.960], ["M5", 99.360, 18.720], ["M5", 99.360, 24.480], ["M5", 99.360, 30.240], ["M5", 99.360, 36.000], ["M5", 99.360, 41.760], ["M5", 99.360, 47.520], ["M5", 99.360, 53.280], ["M5", 99.360, 59.040], ["M5", 99.360, 64.800], ["M5", 99.360, 70.560], ["M5", 99.360, 76.320], ["M5", 99.360, 82.080], ["M5", 99.360, 87.840], ["M5", 99.360, 93.600], ["M5", 99.360, 99.360], ["M5", 99.360, 105.120], ["M5", 99.360, 110.880],
    ["M5", 95.040, 1.440], ["M5", 95.040, 7.200], ["M5", 95.040, 12.960], ["M5", 95.040, 18.720], ["M5", 95.040, 24.480], ["M5", 95.040, 30.240], ["M5", 95.040, 36.000], ["M5", 95.040, 41.760], ["M5", 95.040, 47.520], ["M5", 95.040, 53.280], ["M5", 95.040, 59.040], ["M5", 95.040, 64.800], ["M5", 95.040, 70.560], ["M5", 95.040, 76.320], ["M5", 95.040, 82.080], ["M5", 95.040, 87.840], ["M5", 95.040, 93.600], ["M5", 95.040, 99.360], ["M5", 95.040, 105.120], ["M5", 95.040, 110.880],
    ["M5", 90.720, 1.440], ["M5", 90.720, 7.200], ["M5", 90.720, 12.960], ["M5", 90.720, 18.720], ["M5", 90.720, 24.480], ["M5", 90.720, 30.240], ["M5", 90.720, 36.000], ["M5", 90.720, 41.760], ["M5", 90.720, 47.520], ["M5", 90.720, 53.280], ["M5", 90.720, 59.040], ["M5", 90.720, 64.800], ["M5", 90.720, 70.560], ["M5", 90.720, 76.320], ["M5", 90.720, 82.080], ["M5", 90.720, 87.840], ["M5", 90.720, 93.600], ["M5", 90.720, 99.360], ["M5", 90.720, 105.120], ["M5", 90.720, 110.880],
    ["M5", 86.400, 1.440], ["M5", 86.400, 7.200], ["M5", 86.400, 12.960], ["M5", 86.400, 18.720], ["M5", 86.400, 24.480], ["M5", 86.400, 30.240], ["M5", 86.400, 36.000], ["M5", 86.400, 41.760], ["M5", 86.400, 47.520], ["M5", 86.400, 53.280], ["M5", 86.400, 59.040], ["M5", 86.400, 64.800], ["M5", 86.400, 70.560], ["M5", 86.400, 76.320], ["M5", 86.400, 82.080], ["M5", 86.400, 87.840], ["M5", 86.400, 93.600], ["M5", 86.400, 99.360], ["M5", 86.400, 105.120], ["M5", 86.400, 110.880],
    ["M5", 82.080, 1.440], ["M5", 82.080, 7.200], ["M5", 82.080, 12.960], ["M5", 82.080, 18.720], ["M5", 82.080, 24.480], ["M5", 82.080, 30.240], ["M5", 82.080, 36.000], ["M5", 82.080, 41.760], ["M5", 82.080, 47.520], ["M5", 82.080, 53.280], ["M5", 82.080, 59.040], ["M5", 82.080, 64.800], ["M5", 82.080, 70.560], ["M5", 82.080, 76.320], ["M5", 82.080, 82.080], ["M5", 82.080, 87.840], ["M5", 82.080, 93.600], ["M5", 82.080, 99.360], ["M5", 82.080, 105.120], ["M5", 82.080, 110.880],
    ["M5", 77.760, 1.440], ["M5", 77.760, 7.200], ["M5", 77.760, 12.960], ["M5", 77.760, 18.720], ["M5", 77.760, 24.480], ["M5", 77.760, 30.240], ["M5", 77.760, 36.000], ["M5", 77.760, 41.760], ["M5", 77.760, 47.520], ["M5", 77.760, 53.280], ["M5", 77.760, 59.040], ["M5", 77.760, 64.800], ["M5", 77.760, 70.560], ["M5", 77.760, 76.320], ["M5", 77.760, 82.080], ["M5", 77.760, 87.840], ["M5", 77.760, 93.600], ["M5", 77.760, 99.360], ["M5", 77.760, 105.120], ["M5", 77.760, 110.880],
    ["M5", 73.440, 1.440], ["M5", 73.440, 7.200], ["M5", 73.440, 12.960], ["M5", 73.440, 18.720], ["M5", 73.440, 24.480], ["M5", 73.440, 30.240], ["M5", 73.440, 36.000], ["M5", 73.440, 41.760], ["M5", 73.440, 47.520], ["M5", 73.440, 53.280], ["M5", 73.440, 59.040], ["M5", 73.440, 64.800], ["M5", 73.440, 70.560], ["M5", 73.440, 76.320], ["M5", 73.440, 82.080], ["M5", 73.440, 87.840], ["M5", 73.440, 93.600], ["M5", 73.440, 99.360], ["M5", 73.440, 105.120], ["M5", 73.440, 110.880],
    ["M5", 69.120, 1.440], ["M5", 69.120, 7.200], ["M5", 69.120, 12.960], ["M5", 69.120, 18.720], ["M5", 69.120, 24.480], ["M5", 69.120, 30.240], ["M5", 69.120, 36.000], ["M5", 69.120, 41.760], ["M5", 69.120, 47.520], ["M5", 69.120, 53.280], ["M5", 69.120, 59.040], ["M5", 69.120, 64.800], ["M5", 69.120, 70.560], ["M5", 69.120, 76.320], ["M5", 69.120, 82.080], ["M5", 69.120, 87.840], ["M5", 69.120, 93.600], ["M5", 69.120, 99.360], ["M5", 69.120, 105.120], ["M5", 69.120, 110.880],
    ["M5", 64.800, 1.440], ["M5", 64.800, 7.200], ["M5", 64.800, 12.960], ["M5", 64.800, 18.720], ["M5", 64.800, 24.480], ["M5", 64.800, 30.240], ["M5", 64.800, 36.000], ["M5", 64.800, 41.760], ["M5", 64.800, 47.520], ["M5", 64.800, 53.280], ["M5", 64.800, 59.040], ["M5", 64.800, 64.800], ["M5", 64.800, 70.560], ["M5", 64.800, 76.320], ["M5", 64.800, 82.080], ["M5", 64.800, 87.840], ["M5", 64.800, 93.600], ["M5", 64.800, 99.360], ["M5", 64.800, 105.120], ["M5", 64.800, 110.880],
    ["M5", 60.480, 1.440], ["M5", 60.480, 7.200], ["M5", 60.480, 12.960], ["M5", 60.480, 18.720], ["M5", 60.480, 24.480], ["M5", 60.480, 30.240], ["M5", 60.480, 36.000], ["M5", 60.480, 41.760], ["M5", 60.480, 47.520], ["M5", 60.480, 53.280], ["M5", 60.480, 59.040], ["M5", 60.480, 64.800], ["M5", 60.480, 70.560], ["M5", 60.480, 76.320], ["M5", 60.480, 82.080], ["M5", 60.480, 87.840], ["M5", 60.480, 93.600], ["M5", 60.480, 99.360], ["M5", 60.480, 105.120], ["M5", 60.480, 110.880],
    ["M5", 56.160, 1.440], ["M5", 56.160, 7.200], ["M5", 56.160, 12.960], ["M5", 56.160, 18.720], ["M5", 56.160, 24.480], ["M5", 56.160, 30.240], ["M5", 56.160, 36.000], ["M5", 56.160, 41.760], ["M5", 56.160, 47.520], ["M5", 56.160, 53.280], ["M5", 56.160, 59.040], ["M5", 56.160, 64.800], ["M5", 56.160, 70.560], ["M5", 56.160, 76.320], ["M5", 56.160, 82.080], ["M5", 56.160, 87.840], ["M5", 56.160, 93.600], ["M5", 56.160, 99.360], ["M5", 56.160, 105.120], ["M5", 56.160, 110.880],
    ["M5", 51.840, 1.440], ["M5", 51.840, 7.200], ["M5", 51.840, 12.960], ["M5", 51.840, 18.720], ["M5", 51.840, 24.480], ["M5", 51.840, 30.240], ["M5", 51.840, 36.000], ["M5", 51.840, 41.760], ["M5", 51.840, 47.520], ["M5", 51.840, 53.280], ["M5", 51.840, 59.040], ["M5", 51.840, 64.800], ["M5", 51.840, 70.560], ["M5", 51.840, 76.320], ["M5", 51.840, 82.080], ["M5", 51.840, 87.840], ["M5", 51.840, 93.600], ["M5", 51.840, 99.360], ["M5", 51.840, 105.120], ["M5", 51.840, 110.880],
    ["M5", 47.520, 1.440], ["M5", 47.520, 7.200], ["M5", 47.520, 12.960], ["M5", 47.520, 18.720], ["M5", 47.520, 24.480], ["M5", 47.520, 30.240], ["M5", 47.520, 36.000], ["M5", 47.520, 41.760], ["M5", 47.520, 47.520], ["M5", 47.520, 53.280], ["M5", 47.520, 59.040], ["M5", 47.520, 64.800], ["M5", 47.520, 70.560], ["M5", 47.520, 76.320], ["M5", 47.520, 82.080], ["M5", 47.520, 87.840], ["M5", 47.520, 93.600], ["M5", 47.520, 99.360], ["M5", 47.520, 105.120], ["M5", 47.520, 110.880],
    ["M5", 43.200, 1.440], ["M5", 43.200, 7.200], ["M5", 43.200, 12.960], ["M5", 43.200, 18.720], ["M5", 43.200, 24.480], ["M5", 43.200, 30.240], ["M5", 43.200, 36.000], ["M5", 43.200, 41.760], ["M5", 43.200, 47.520], ["M5", 43.200, 53.280], ["M5", 43.200, 59.040], ["M5", 43.200, 64.800], ["M5", 43.200, 70.560], ["M5", 43.200, 76.320], ["M5", 43.200, 82.080], ["M5", 43.200, 87.840], ["M5", 43.200, 93.600], ["M5", 43.200, 99.360], ["M5", 43.200, 105.120], ["M5", 43.200, 110.880],
    ["M5", 38.880, 1.440], ["M5", 38.880, 7.200], ["M5", 38.880, 12.960], ["M5", 38.880, 18.720], ["M5", 38.880, 24.480], ["M5", 38.880, 30.240], ["M5", 38.880, 36.000], ["M5", 38.880, 41.760], ["M5", 38.880, 47.520], ["M5", 38.880, 53.280], ["M5", 38.880, 59.040], ["M5", 38.880, 64.800], ["M5", 38.880, 70.560], ["M5", 38.880, 76.320], ["M5", 38.880, 82.080], ["M5", 38.880, 87.840], ["M5", 38.880, 93.600], ["M5", 38.880, 99.360], ["M5", 38.880, 105.120], ["M5", 38.880, 110.880],
    ["M5", 34.560, 1.440], ["M5", 34.560, 7.200], ["M5", 34.560, 12.960], ["M5", 34.560, 18.720], ["M5", 34.560, 24.480], ["M5", 34.560, 30.240], ["M5", 34.560, 36.000], ["M5", 34.560, 41.760], ["M5", 34.560, 47.520], ["M5", 34.560, 53.280], ["M5", 34.560, 59.040], ["M5", 34.560, 64.800], ["M5", 34.560, 70.560], ["M5", 34.560, 76.320], ["M5", 34.560, 82.080], ["M5", 34.560, 87.840], ["M5", 34.560, 93.600], ["M5", 34.560, 99.360], ["M5", 34.560, 105.120], ["M5", 34.560, 110.880],
    ["M5", 30.240, 1.440], ["M5", 30.240, 7.200], ["M5", 30.240, 12.960], ["M5", 30.240, 18.720], ["M5", 30.240, 24.480], ["M5", 30.240, 30.240], ["M5", 30.240, 36.000], ["M5", 30.240, 41.760], ["M5", 30.240, 47.520], ["M5", 30.240, 53.280], ["M5", 30.240, 59.040], ["M5", 30.240, 64.800], ["M5", 30.240, 70.560], ["M5", 30.240, 76.320], ["M5", 30.240, 82.080], ["M5", 30.240, 87.840], ["M5", 30.240, 93.600], ["M5", 30.240, 99.360], ["M5", 30.240, 105.120], ["M5", 30.240, 110.880],
    ["M5", 25.920, 1.440], ["M5", 25.920, 7.200], ["M5", 25.920, 12.960], ["M5", 25.920, 18.720], ["M5", 25.920, 24.480], ["M5", 25.920, 30.240], ["M5", 25.920, 36.000], ["M5", 25.920, 41.760], ["M5", 25.920, 47.520], ["M5", 25.920, 53.280], ["M5", 25.920, 59.040], ["M5", 25.920, 64.800], ["M5", 25.920, 70.560], ["M5", 25.920, 76.320], ["M5", 25.920, 82.080], ["M5", 25.920, 87.840], ["M5", 25.920, 93.600], ["M5", 25.920, 99.360], ["M5", 25.920, 105.120], ["M5", 25.920, 110.880],
    ["M5", 21.600, 1.440], ["M5", 21.600, 7.200], ["M5", 21.600, 12.960], ["M5", 21.600, 18.720], ["M5", 21.600, 24.480], ["M5", 21.600, 30.240], ["M5", 21.600, 36.000], ["M5", 21.600, 41.760], ["M5", 21.600, 47.520], ["M5", 21.600, 53.280], ["M5", 21.600, 59.040], ["M5", 21.600, 64.800], ["M5", 21.600, 70.560], ["M5", 21.600, 76.320], ["M5", 21.600, 82.080], ["M5", 21.600, 87.840], ["M5", 21.600, 93.600], ["M5", 21.600, 99.360], ["M5", 21.600, 105.120], ["M5", 21.600, 110.880],
    ["M5", 17.280, 1.440], ["M5", 17.280, 7.200], ["M5", 17.280, 12.960], ["M5", 17.280, 18.720], ["M5", 17.280, 24.480], ["M5", 17.280, 30.240], ["M5", 17.280, 36.000], ["M5", 17.280, 41.760], ["M5", 17.280, 47.520], ["M5", 17.280, 53.280], ["M5", 17.280, 59.040], ["M5", 17.280, 64.800], ["M5", 17.280, 70.560], ["M5", 17.280, 76.320], ["M5", 17.280, 82.080], ["M5", 17.280, 87.840], ["M5", 17.280, 93.600], ["M5", 17.280, 99.360], ["M5", 17.280, 105.120], ["M5", 17.280, 110.880],
    ["M5", 12.960, 1.440], ["M5", 12.960, 7.200], ["M5", 12.960, 12.960], ["M5", 12.960, 18.720], ["M5", 12.960, 24.480], ["M5", 12.960, 30.240], ["M5", 12.960, 36.000], ["M5", 12.960, 41.760], ["M5", 12.960, 47.520], ["M5", 12.960, 53.280], ["M5", 12.960, 59.040], ["M5", 12.960, 64.800], ["M5", 12.960, 70.560], ["M5", 12.960, 76.320], ["M5", 12.960, 82.080], ["M5", 12.960, 87.840], ["M5", 12.960, 93.600], ["M5", 12.960, 99.360], ["M5", 12.960, 105.120], ["M5", 12.960, 110.880],
    ["M5", 8.640, 1.440], ["M5", 8.640, 7.200], ["M5", 8.640, 12.960], ["M5", 8.640, 18.720], ["M5", 8.640, 24.480], ["M5", 8.640, 30.240], ["M5", 8.640, 36.000], ["M5", 8.640, 41.760], ["M5", 8.640, 47.520], ["M5", 8.640, 53.280], ["M5", 8.640, 59.040], ["M5", 8.640, 64.800], ["M5", 8.640, 70.560], ["M5", 8.640, 76.320], ["M5", 8.640, 82.080], ["M5", 8.640, 87.840], ["M5", 8.640, 93.600], ["M5", 8.640, 99.360], ["M5", 8.640, 105.120], ["M5", 8.640, 110.880],
    ["M5", 4.320, 1.440], ["M5", 4.320, 7.200], ["M5", 4.320, 12.960], ["M5", 4.320, 18.720], ["M5", 4.320, 24.480], ["M5", 4.320, 30.240], ["M5", 4.320, 36.000], ["M5", 4.320, 41.760], ["M5", 4.320, 47.520], ["M5", 4.320, 53.280], ["M5", 4.320, 59.040], ["M5", 4.320, 64.800], ["M5", 4.320, 70.560], ["M5", 4.320, 76.320], ["M5", 4.320, 82.080], ["M5", 4.320, 87.840], ["M5", 4.320, 93.600], ["M5", 4.320, 99.360], ["M5", 4.320, 105.120], ["M5", 4.320, 110.880],
]
sources.VSS = [
    ["M5", 127.440, 4.320], ["M5", 127.440, 10.080], ["M5", 127.440, 15.840], ["M5", 127.440, 21.600], ["M5", 127.440, 27.360], ["M5", 127.440, 33.120], ["M5", 127.440, 38.880], ["M5", 127.440, 44.640], ["M5", 127.440, 50.400], ["M5", 127.440, 56.160], ["M5", 127.440, 61.920], ["M5", 127.440, 67.680], ["M5", 127.440, 73.440], ["M5", 127.440, 79.200], ["M5", 127.440, 84.960], ["M5", 127.440, 90.720], ["M5", 127.440, 96.480], ["M5", 127.440, 102.240], ["M5", 127.440, 108.000],
    ["M5", 123.120, 4.320], ["M5", 123.120, 10.080], ["M5", 123.120, 15.840], ["M5", 123.120, 21.600], ["M5", 123.120, 27.360], ["M5", 123.120, 33.120], ["M5", 123.120, 38.880], ["M5", 123.120, 44.640], ["M5", 123.120, 50.400], ["M5", 123.120, 56.160], ["M5", 123.120, 61.920], ["M5", 123.120, 67.680], ["M5", 123.120, 73.440], ["M5", 123.120, 79.200], ["M5", 123.120, 84.960], ["M5", 123.120, 90.720], ["M5", 123.120, 96.480], ["M5", 123.120, 102.240], ["M5", 123.120, 108.000],
    ["M5", 118.800, 4.320], ["M5", 118.800, 10.080], ["M5", 118.800, 15.840], ["M5", 118.800, 21.600], ["M5", 118.800, 27.360], ["M5", 118.800, 33.120], ["M5", 118.800, 38.880], ["M5", 118.800, 44.640], ["M5", 118.800, 50.400], ["M5", 118.800, 56.160], ["M5", 118.800, 61.920], ["M5", 118.800, 67.680], ["M5", 118.800, 73.440], ["M5", 118.800, 79.200], ["M5", 118.800, 84.960], ["M5", 118.800, 90.720], ["M5", 118.800, 96.480], ["M5", 118.800, 102.240], ["M5", 118.800, 108.000],
    ["M5", 114.480, 4.320], ["M5", 114.480, 10.080], ["M5", 114.480, 15.840], ["M5", 114.480, 21.600], ["M5", 114.480, 27.360], ["M5", 114.480, 33.120], ["M5", 114.480, 38.880], ["M5", 114.480, 44.640], ["M5", 114.480, 50.400], ["M5", 114.480, 56.160], ["M5", 114.480, 61.920], ["M5", 114.480, 67.680], ["M5", 114.480, 73.440], ["M5", 114.480, 79.200], ["M5", 114.480, 84.960], ["M5", 114.480, 90.720], ["M5", 114.480, 96.480], ["M5", 114.480, 102.240], ["M5", 114.480, 108.000],
    ["M5", 110.160, 4.320], ["M5", 110.160, 10.080], ["M5", 110.160, 15.840], ["M5", 110.160, 21.600], ["M5", 110.160, 27.360], ["M5", 110.160, 33.120], ["M5", 110.160, 38.880], ["M5", 110.160, 44.640], ["M5", 110.160, 50.400], ["M5", 110.160, 56.160], ["M5", 110.160, 61.920], ["M5", 110.160, 67.680], ["M5", 110.160, 73.440], ["M5", 110.160, 79.200], ["M5", 110.160, 84.960], ["M5", 110.160, 90.720], ["M5", 110.160, 96.480], ["M5", 110.160, 102.240], ["M5", 110.160, 108.000],
    ["M5", 105.840, 4.320], ["M5", 105.840, 10.080], ["M5", 105.840, 15.840], ["M5", 105.840, 21.600], ["M5", 105.840, 27.360], ["M5", 105.840, 33.120], ["M5", 105.840, 38.880], ["M5", 105.840, 44.640], ["M5", 105.840, 50.400], ["M5", 105.840, 56.160], ["M5", 105.840, 61.920], ["M5", 105.840, 67.680], ["M5", 105.840, 73.440], ["M5", 105.840, 79.200], ["M5", 105.840, 84.960], ["M5", 105.840, 90.720], ["M5", 105.840, 96.480], ["M5", 105.840, 102.240], ["M5", 105.840, 108.000],
    ["M5", 101.520, 4.320], ["M5", 101.520, 10.080], ["M5", 101.520, 15.840], ["M5", 101.520, 21.600], ["M5", 101.520, 27.360], ["M5", 101.520, 33.120], ["M5", 101.520, 38.880], ["M5", 101.520, 44.640], ["M5", 101.520, 50.400], ["M5", 101.520, 56.160], ["M5", 101.520, 61.920], ["M5", 101.520, 67.680], ["M5", 101.520, 73.440], ["M5", 101.520, 79.200], ["M5", 101.520, 84.960], ["M5", 101.520, 90.720], ["M5", 101.520, 96.480], ["M5", 101.520, 102.240], ["M5", 101.520, 108.000],
    ["M5", 97.200, 4.320], ["M5", 97.200, 10.080], ["M5", 97.200, 15.840], ["M5", 97.200, 21.600], ["M5", 97.200, 27.360], ["M5", 97.200, 33.120], ["M5", 97.200, 38.880], ["M5", 97.200, 44.640], ["M5", 97.200, 50.400], ["M5", 97.200, 56.160], ["M5", 97.200, 61.920], ["M5", 97.200, 67.680], ["M5", 97.200, 73.440], ["M5", 97.200, 79.200], ["M5", 97.200, 84.960], ["M5", 97.200, 90.720], ["M5", 97.200, 96.480], ["M5", 97.200, 102.240], ["M5", 97.200, 108.000],
    ["M5", 92.880, 4.320], ["M5", 92.880, 10.080], ["M5", 92.880, 15.840], ["M5", 92.880, 21.600], ["M5", 92.880, 27.360], ["M5", 92.880, 33.120], ["M5", 92.880, 38.880], ["M5", 92.880, 44.640], ["M5", 92.880, 50.400], ["M5", 92.880, 56.160], ["M5", 92.880, 61.920], ["M5", 92.880, 67.680], ["M5", 92.880, 73.440], ["M5", 92.880, 79.200], ["M5", 92.880, 84.960], ["M5", 92.880, 90.720], ["M5", 92.880, 96.480], ["M5", 92.880, 102.240], ["M5", 92.880, 108.000],
    ["M5", 88.560, 4.320], ["M5", 88.560, 10.080], ["M5", 88.560, 15.840], ["M5", 88.560, 21.600], ["M5", 88.560, 27.360], ["M5", 88.560, 33.120], ["M5", 88.560, 38.880], ["M5", 88.560, 44.640], ["M5", 88.560, 50.400], ["M5", 88.560, 56.160], ["M5", 88.560, 61.920], ["M5", 88.560, 67.680], ["M5", 88.560, 73.440], ["M5", 88.560, 79.200], ["M5", 88.560, 84.960], ["M5", 88.560, 90.720], ["M5", 88.560, 96.480], ["M5", 88.560, 102.240], ["M5", 88.560, 108.000],
    ["M5", 84.240, 4.320], ["M5", 84.240, 10.080], ["M5", 84.240, 15.840], ["M5", 84.240, 21.600], ["M5", 84.240, 27.360], ["M5", 84.240, 33.120], ["M5", 84.240, 38.880], ["M5", 84.240, 44.640], ["M5", 84.240, 50.400], ["M5", 84.240, 56.160], ["M5", 84.240, 61.920], ["M5", 84.240, 67.680], ["M5", 84.240, 73.440], ["M5", 84.240, 79.200], ["M5", 84.240, 84.960], ["M5", 84.240, 90.720], ["M5", 84.240, 96.480], ["M5", 84.240, 102.240], ["M5", 84.240, 108.000],
    ["M5", 79.920, 4.320], ["M5", 79.920, 10.080], ["M5", 79.920, 15.840], ["M5", 79.920, 21.600], ["M5", 79.920, 27.360], ["M5", 79.920, 33.120], ["M5", 79.920, 38.880], ["M5", 79.920, 44.640], ["M5", 79.920, 50.400], ["M5", 79.920, 56.160], ["M5", 79.920, 61.920], ["M5", 79.920, 67.680], ["M5", 79.920, 73.440], ["M5", 79.920, 79.200], ["M5", 79.920, 84.960], ["M5", 79.920, 90.720], ["M5", 79.920, 96.480], ["M5", 79.920, 102.240], ["M5", 79.920, 108.000],
    ["M5", 75.600, 4.320], ["M5", 75.600, 10.080], ["M5", 75.600, 15.840], ["M5", 75.600, 21.600], ["M5", 75.600, 27.360], ["M5", 75.600, 33.120], ["M5", 75.600, 38.880], ["M5", 75.600, 44.640], ["M5", 75.600, 50.400], ["M5", 75.600, 56.160], ["M5", 75.600, 61.920], ["M5", 75.600, 67.680], ["M5", 75.600, 73.440], ["M5", 75.600, 79.200], ["M5", 75.600, 84.960], ["M5", 75.600, 90.720], ["M5", 75.600, 96.480], ["M5", 75.600, 102.240], ["M5", 75.600, 108.000],
    ["M5", 71.280, 4.320], ["M5", 71.280, 10.080], ["M5", 71.280, 15.840], ["M5", 71.280, 21.600], ["M5", 71.280, 27.360], ["M5", 71.280, 33.120], ["M5", 71.280, 38.880], ["M5", 71.280, 44.640], ["M5", 71.280, 50.400], ["M5", 71.280, 56.160], ["M5", 71.280, 61.920], ["M5", 71.280, 67.680], ["M5", 71.280, 73.440], ["M5", 71.280, 79.200], ["M5", 71.280, 84.960], ["M5", 71.280, 90.720], ["M5", 71.280, 96.480], ["M5", 71.280, 102.240], ["M5", 71.280, 108.000],
    ["M5", 66.960, 4.320], ["M5", 66.960, 10.080], ["M5", 66.960, 15.840], ["M5", 66.960, 21.600], ["M5", 66.960, 27.360], ["M5", 66.960, 33.120], ["M5", 66.960, 38.880], ["M5", 66.960, 44.640], ["M5", 66.960, 50.400], ["M5", 66.960, 56.160], ["M5", 66.960, 61.920], ["M5", 66.960, 67.680], ["M5", 66.960, 73.440], ["M5", 66.960, 79.200], ["M5", 66.960, 84.960], ["M5", 66.960, 90.720], ["M5", 66.960, 96.480], ["M5", 66.960, 102.240], ["M5", 66.960, 108.000],
    ["M5", 62.640, 4.320], ["M5", 62.640, 10.080], ["M5", 62.640, 15.840], ["M5", 62.640, 21.600], ["M5", 62.640, 27.360], ["M5", 62.640, 33.120], ["M5", 62.640, 38.880], ["M5", 62.640, 44.640], ["M5", 62.640, 50.400], ["M5", 62.640, 56.160], ["M5", 62.640, 61.920], ["M5", 62.640, 67.680], ["M5", 62.640, 73.440], ["M5", 62.640, 79.200], ["M5", 62.640, 84.960], ["M5", 62.640, 90.720], ["M5", 62.640, 96.480], ["M5", 62.640, 102.240], ["M5", 62.640, 108.000],
    ["M5", 58.320, 4.320], ["M5", 58.320, 10.080], ["M5", 58.320, 15.840], ["M5", 58.320, 21.600], ["M5", 58.320, 27.360], ["M5", 58.320, 33.120], ["M5", 58.320, 38.880], ["M5", 58.320, 44.640], ["M5", 58.320, 50.400], ["M5", 58.320, 56.160], ["M5", 58.320, 61.920], ["M5", 58.320, 67.680], ["M5", 58.320, 73.440], ["M5", 58.320, 79.200], ["M5", 58.320, 84.960], ["M5", 58.320, 90.720], ["M5", 58.320, 96.480], ["M5", 58.320, 102.240], ["M5", 58.320, 108.000],
    ["M5", 54.000, 4.320], ["M5", 54.000, 10.080], ["M5", 54.000, 15.840], ["M5", 54.000, 21.600], ["M5", 54.000, 27.360], ["M5", 54.000, 33.120], ["M5", 54.000, 38.880], ["M5", 54.000, 44.640], ["M5", 54.000, 50.400], ["M5", 54.000, 56.160], ["M5", 54.000, 61.920], ["M5", 54.000, 67.680], ["M5", 54.000, 73.440], ["M5", 54.000, 79.200], ["M5", 54.000, 84.960], ["M5", 54.000, 90.720], ["M5", 54.000, 96.480], ["M5", 54.000, 102.240], ["M5", 54.000, 108.000],
    ["M5", 49.680, 4.320], ["M5", 49.680, 10.080], ["M5", 49.680, 15.840], ["M5", 49.680, 21.600], ["M5", 49.680, 27.360], ["M5", 49.680, 33.120], ["M5", 49.680, 38.880], ["M5", 49.680, 44.640], ["M5", 49.680, 50.400], ["M5", 49.680, 56.160], ["M5", 49.680, 61.920], ["M5", 49.680, 67.680], ["M5", 49.680, 73.440], ["M5", 49.680, 79.200], ["M5", 49.680, 84.960], ["M5", 49.680, 90.720], ["M5", 49.680, 96.480], ["M5", 49.680, 102.240], ["M5", 49.680, 108.000],
    ["M5", 45.360, 4.320], ["M5", 45.360, 10.080], ["M5", 45.360, 15.840], ["M5", 45.360, 21.600], ["M5", 45.360, 27.360], ["M5", 45.360, 33.120], ["M5", 45.360, 38.880], ["M5", 45.360, 44.640], ["M5", 45.360, 50.400], ["M5", 45.360, 56.160], ["M5", 45.360, 61.920], ["M5", 45.360, 67.680], ["M5", 45.360, 73.440], ["M5", 45.360, 79.200], ["M5", 45.360, 84.960], ["M5", 45.360, 90.720], ["M5", 45.360, 96.480], ["M5", 45.360, 102.240], ["M5", 45.360, 108.000],
    ["M5", 41.040, 4.320], ["M5", 41.040, 10.080], ["M5", 41.040, 15.840], ["M5", 41.040, 21.600], ["M5", 41.040, 27.360], ["M5", 41.040, 33.120], ["M5", 41.040, 38.880], ["M5", 41.040, 44.640], ["M5", 41.040, 50.400], ["M5", 41.040, 56.160], ["M5", 41.040, 61.920], ["M5", 41.040, 67.680], ["M5", 41.040, 73.440], ["M5", 41.040, 79.200], ["M5", 41.040, 84.960], ["M5", 41.040, 90.720], ["M5", 41.040, 96.480], ["M5", 41.040, 102.240], ["M5", 41.040, 108.000],
    ["M5", 36.720, 4.320], ["M5", 36.720, 10.080], ["M5", 36.720, 15.840], ["M5", 36.720, 21.600], ["M5", 36.720, 27.360], ["M5", 36.720, 33.120], ["M5", 36.720, 38.880], ["M5", 36.720, 44.640], ["M5", 36.720, 50.400], ["M5", 36.720, 56.160], ["M5", 36.720, 61.920], ["M5", 36.720, 67.680], ["M5", 36.720, 73.440], ["M5", 36.720, 79.200], ["M5", 36.720, 84.960], ["M5", 36.720, 90.720], ["M5", 36.720, 96.480], ["M5", 36.720, 102.240], ["M5", 36.720, 108.000],
    ["M5", 32.400, 4.320], ["M5", 32.400, 10.080], ["M5", 32.400, 15.840], ["M5", 32.400, 21.600], ["M5", 32.400, 27.360], ["M5", 32.400, 33.120], ["M5", 32.400, 38.880], ["M5", 32.400, 44.640], ["M5", 32.400, 50.400], ["M5", 32.400, 56.160], ["M5", 32.400, 61.920], ["M5", 32.400, 67.680], ["M5", 32.400, 73.440], ["M5", 32.400, 79.200], ["M5", 32.400, 84.960], ["M5", 32.400, 90.720], ["M5", 32.400, 96.480], ["M5", 32.400, 102.240], ["M5", 32.400, 108.000],
    ["M5", 28.080, 4.320], ["M5", 28.080, 10.080], ["M5", 28.080, 15.840], ["M5", 28.080, 21.600], ["M5", 28.080, 27.360], ["M5", 28.080, 33.120], ["M5", 28.080, 38.880], ["M5", 28.080, 44.640], ["M5", 28.080, 50.400], ["M5", 28.080, 56.160], ["M5", 28.080, 61.920], ["M5", 28.080, 67.680], ["M5", 28.080, 73.440], ["M5", 28.080, 79.200], ["M5", 28.080, 84.960], ["M5", 28.080, 90.720], ["M5", 28.080, 96.480], ["M5", 28.080, 102.240], ["M5", 28.080, 108.000],
    ["M5", 23.760, 4.320], ["M5", 23.760, 10.080], ["M5", 23.760, 15.840], ["M5", 23.760, 21.600], ["M5", 23.760, 27.360], ["M5", 23.760, 33.120], ["M5", 23.760, 38.880], ["M5", 23.760, 44.640], ["M5", 23.760, 50.400], ["M5", 23.760, 56.160], ["M5", 23.760, 61.920], ["M5", 23.760, 67.680], ["M5", 23.760, 73.440], ["M5", 23.760, 79.200], ["M5", 23.760, 84.960], ["M5", 23.760, 90.720], ["M5", 23.760, 96.480], ["M5", 23.760, 102.240], ["M5", 23.760, 108.000],
    ["M5", 19.440, 4.320], ["M5", 19.440, 10.080], ["M5", 19.440, 15.840], ["M5", 19.440, 21.600], ["M5", 19.440, 27.360], ["M5", 19.440, 33.120], ["M5", 19.440, 38.880], ["M5", 19.440, 44.640], ["M5", 19.440, 50.400], ["M5", 19.440, 56.160], ["M5", 19.440, 61.920], ["M5", 19.440, 67.680], ["M5", 19.440, 73.440], ["M5", 19.440, 79.200], ["M5", 19.440, 84.960], ["M5", 19.440, 90.720], ["M5", 19.440, 96.480], ["M5", 19.440, 102.240], ["M5", 19.440, 108.000],
    ["M5", 15.120, 4.320], ["M5", 15.120, 10.080], ["M5", 15.120, 15.840], ["M5", 15.120, 21.600], ["M5", 15.120, 27.360], ["M5", 15.120, 33.120], ["M5", 15.120, 38.880], ["M5", 15.120, 44.640], ["M5", 15.120, 50.400], ["M5", 15.120, 56.160], ["M5", 15.120, 61.920], ["M5", 15.120, 67.680], ["M5", 15.120, 73.440], ["M5", 15.120, 79.200], ["M5", 15.120, 84.960], ["M5", 15.120, 90.720], ["M5", 15.120, 96.480], ["M5", 15.120, 102.240], ["M5", 15.120, 108.000],
    ["M5", 10.800, 4.320], ["M5", 10.800, 10.080], ["M5", 10.800, 15.840], ["M5", 10.800, 21.600], ["M5", 10.800, 27.360], ["M5", 10.800, 33.120], ["M5", 10.800, 38.880], ["M5", 10.800, 44.640], ["M5", 10.800, 50.400], ["M5", 10.800, 56.160], ["M5", 10.800, 61.920], ["M5", 10.800, 67.680], ["M5", 10.800, 73.440], ["M5", 10.800, 79.200], ["M5", 10.800, 84.960], ["M5", 10.800, 90.720], ["M5", 10.800, 96.480], ["M5", 10.800, 102.240], ["M5", 10.800, 108.000],
    ["M5", 6.480, 4.320], ["M5", 6.480, 10.080], ["M5", 6.480, 15.840], ["M5", 6.480, 21.600], ["M5", 6.480, 27.360], ["M5", 6.480, 33.120], ["M5", 6.480, 38.880], ["M5", 6.480, 44.640], ["M5", 6.480, 50.400], ["M5", 6.480, 56.160], ["M5", 6.480, 61.920], ["M5", 6.480, 67.680], ["M5", 6.480, 73.440], ["M5", 6.480, 79.200], ["M5", 6.480, 84.960], ["M5", 6.480, 90.720], ["M5", 6.480, 96.480], ["M5", 6.480, 102.240], ["M5", 6.480, 108.000],
    ["M5", 2.160, 4.320], ["M5", 2.160, 10.080], ["M5", 2.160, 15.840], ["M5", 2.160, 21.600], ["M5", 2.160, 27.360], ["M5", 2.160, 33.120], ["M5", 2.160, 38.880], ["M5", 2.160, 44.640], ["M5", 2.160, 50.400], ["M5", 2.160, 56.160], ["M5", 2.160, 61.920], ["M5", 2.160, 67.680], ["M5", 2.160, 73.440], ["M5", 2.160, 79.200], ["M5", 2.160, 84.960], ["M5", 2.160, 90.720], ["M5", 2.160, 96.480], ["M5", 2.160, 102.240], ["M5", 2.160, 108.000],
]
