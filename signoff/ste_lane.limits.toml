# Fulmar-STE lane limits

kind = "block"
kit = "asap7"
# Planned instances, the estimate of the requirements
cells = 24000

[limits]
ir_drop_pct = 0.3

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 3.0

# Outline fixed at RTL freeze: 105.408 x 114.48 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 12068
