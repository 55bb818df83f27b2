# Fulmar-STE top limits

kind = "block"
kit = "asap7"
# Planned instances, the estimate of the requirements
cells = 12000

[limits]
ir_drop_pct = 1.7

# Register interface clock
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Image streams
[[timing.port]]
name = "s_left_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_right_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Plane streams
[[timing.port]]
name = "s_plane_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_plane_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock phase, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 6.0

# Samples costed per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 3
max = 5

# Cycles a pixel: 36 at 5 samples, 50 below
[[goal]]
figure = "pixel_cycles_headroom"
value = "50 - 14 * max(0, bench_samples_per_cycle - 4) - bench_cycles_per_pixel"
min = 0

# Cycles a candidate: 5 at 5 samples, 10 below
[[goal]]
figure = "candidate_cycles_headroom"
value = "10 - 5 * max(0, bench_samples_per_cycle - 4) - bench_cycles_per_candidate"
min = 0

# Outline fixed at RTL freeze: 477.36 x 238.68 um, 2:1, lanes in a row on the south edge
[[goal]]
figure = "die_area_um2"
max = 113937
