# Fulmar-STE lane sign-off

include = "signoff/ste_lane.limits.toml"
design = "designs/ste_lane.json"

[files]
synth = "build/ste_lane/1_synth.v"
odb = "build/ste_lane/6_final.odb"
gds = "build/ste_lane/6_final.gds"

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
