# Hornworm-TFO top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 4.0
fakeram7_64x256 = 4.0
fakeram_256x64 = 4.0

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tim_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "tim_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Ports
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["strb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.7]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Bench figures
[[goal]]
figure = "bench_sustained_re_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline fixed at RTL freeze: 386.10 x 241.92 um, 1.60 wide by 1 high
[[goal]]
figure = "die_area_um2"
max = 93410
