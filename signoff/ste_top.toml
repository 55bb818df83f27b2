# Fulmar-STE top sign-off

include = "signoff/ste_top.limits.toml"
design = "designs/ste_top.json"

[files]
synth = "build/ste_top/1_synth.v"
odb = "build/ste_top/8_final.odb"
gds = "build/ste_top/8_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/ste_top.sdc"]
vars = { STE_MODE = "func" }

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/ste_top.sdc"]
vars = { STE_MODE = "shift" }

# Line buffer SRAMs from the kit
[[macro]]
name = "fakeram7_256x256"

# Lane SRAMs, inside the hardened lanes
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Hardened lane
[[macro]]
name = "ste_lane"
lef = "build/ste_lane/views/ste_lane.lef"
gds = "build/ste_lane/8_final.gds"
lib = { slow = "build/ste_lane/views/ste_lane_ss.lib", typical = "build/ste_lane/views/ste_lane_tt.lib", fast = "build/ste_lane/views/ste_lane_ff.lib" }

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
