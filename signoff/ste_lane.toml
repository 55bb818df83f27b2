# Fulmar-STE lane sign-off

include = "signoff/ste_lane.limits.toml"
design = "designs/ste_lane.json"

[files]
synth = "build/ste_lane/1_synth.v"
odb = "build/ste_lane/8_final.odb"
gds = "build/ste_lane/8_final.gds"

# Lane ports: 60% of the period outside the lane, 40% inside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/ste_lane.sdc"]
vars = { STE_MODE = "func" }

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/ste_lane.sdc"]
vars = { STE_MODE = "shift" }

# Lane SRAMs from the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Line buffer SRAMs, in the top that the lane's bench runs in
[[macro]]
name = "fakeram7_256x256"
