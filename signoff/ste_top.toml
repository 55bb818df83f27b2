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

# Ports held constant by the interface
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY, so both responses are tied to 00"

[[allow]]
what = "constant_output"
names = ["m_plane_tdata[55]", "m_plane_tdata[56]", "m_plane_tdata[57]", "m_plane_tdata[58]", "m_plane_tdata[59]", "m_plane_tdata[60]", "m_plane_tdata[61]", "m_plane_tdata[62]", "m_plane_tdata[63]", "m_plane_tdest[2]"]
reason = "the plane output beat fills bits 54:0 of tdata, and tdest names one of the four lanes, so its top bit is 0"

# Inputs that the interface does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte address within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the register interface gives every access the same rights"

[[allow]]
what = "unread_input"
names = ["s_left_tlast", "s_right_tlast", "s_plane_tlast"]
reason = "row ends are counted from the configured width, so the last-beat flag is not checked"

# Bump feed points for the drop analysis: 16 um bumps on a 50 um pitch for
# each rail, fed at points along the M9 strap under each pad.
# Written by scripts/bump_sources.tcl from the top's power grid; do not edit.
[power]
sources.VDD = [["M9", 9.632, 11.340], ["M9", 9.632, 13.340], ["M9", 9.632, 15.340], ["M9", 9.632, 17.340], ["M9", 9.632, 19.340], ["M9", 9.632, 21.340], ["M9", 9.632, 23.340], ["M9", 9.632, 25.340], ["M9", 9.632, 27.340], ["M9", 9.632, 61.340], ["M9", 9.632, 63.340], ["M9", 9.632, 65.340], ["M9", 9.632, 67.340], ["M9", 9.632, 69.340], ["M9", 9.632, 71.340], ["M9", 9.632, 73.340], ["M9", 9.632, 75.340], ["M9", 9.632, 77.340], ["M9", 9.632, 111.340], ["M9", 9.632, 113.340], ["M9", 9.632, 115.340], ["M9", 9.632, 117.340], ["M9", 9.632, 119.340], ["M9", 9.632, 121.340], ["M9", 9.632, 123.340], ["M9", 9.632, 125.340], ["M9", 9.632, 127.340], ["M9", 9.632, 161.340], ["M9", 9.632, 163.340], ["M9", 9.632, 165.340], ["M9", 9.632, 167.340], ["M9", 9.632, 169.340], ["M9", 9.632, 171.340], ["M9", 9.632, 173.340], ["M9", 9.632, 175.340], ["M9", 9.632, 177.340], ["M9", 9.632, 211.340], ["M9", 9.632, 213.340], ["M9", 9.632, 215.340], ["M9", 9.632, 217.340], ["M9", 9.632, 219.340], ["M9", 9.632, 221.340], ["M9", 9.632, 223.340], ["M9", 9.632, 225.340], ["M9", 9.632, 227.340], ["M9", 59.632, 11.340], ["M9", 59.632, 13.340], ["M9", 59.632, 15.340], ["M9", 59.632, 17.340], ["M9", 59.632, 19.340], ["M9", 59.632, 21.340], ["M9", 59.632, 23.340], ["M9", 59.632, 25.340], ["M9", 59.632, 27.340], ["M9", 59.632, 61.340], ["M9", 59.632, 63.340], ["M9", 59.632, 65.340], ["M9", 59.632, 67.340], ["M9", 59.632, 69.340], ["M9", 59.632, 71.340], ["M9", 59.632, 73.340], ["M9", 59.632, 75.340], ["M9", 59.632, 77.340], ["M9", 59.632, 111.340], ["M9", 59.632, 113.340], ["M9", 59.632, 115.340], ["M9", 59.632, 117.340], ["M9", 59.632, 119.340], ["M9", 59.632, 121.340], ["M9", 59.632, 123.340], ["M9", 59.632, 125.340], ["M9", 59.632, 127.340], ["M9", 59.632, 161.340], ["M9", 59.632, 163.340], ["M9", 59.632, 165.340], ["M9", 59.632, 167.340], ["M9", 59.632, 169.340], ["M9", 59.632, 171.340], ["M9", 59.632, 173.340], ["M9", 59.632, 175.340], ["M9", 59.632, 177.340], ["M9", 59.632, 211.340], ["M9", 59.632, 213.340], ["M9", 59.632, 215.340], ["M9", 59.632, 217.340], ["M9", 59.632, 219.340], ["M9", 59.632, 221.340], ["M9", 59.632, 223.340], ["M9", 59.632, 225.340], ["M9", 59.632, 227.340], ["M9", 109.632, 11.340], ["M9", 109.632, 13.340], ["M9", 109.632, 15.340], ["M9", 109.632, 17.340], ["M9", 109.632, 19.340], ["M9", 109.632, 21.340], ["M9", 109.632, 23.340], ["M9", 109.632, 25.340], ["M9", 109.632, 27.340], ["M9", 109.632, 61.340], ["M9", 109.632, 63.340], ["M9", 109.632, 65.340], ["M9", 109.632, 67.340], ["M9", 109.632, 69.340], ["M9", 109.632, 71.340], ["M9", 109.632, 73.340], ["M9", 109.632, 75.340], ["M9", 109.632, 77.340], ["M9", 109.632, 111.340], ["M9", 109.632, 113.340], ["M9", 109.632, 115.340], ["M9", 109.632, 117.340], ["M9", 109.632, 119.340], ["M9", 109.632, 121.340], ["M9", 109.632, 123.340], ["M9", 109.632, 125.340], ["M9", 109.632, 127.340], ["M9", 109.632, 161.340], ["M9", 109.632, 163.340], ["M9", 109.632, 165.340], ["M9", 109.632, 167.340], ["M9", 109.632, 169.340], ["M9", 109.632, 171.340], ["M9", 109.632, 173.340], ["M9", 109.632, 175.340], ["M9", 109.632, 177.340], ["M9", 109.632, 211.340], ["M9", 109.632, 213.340], ["M9", 109.632, 215.340], ["M9", 109.632, 217.340], ["M9", 109.632, 219.340], ["M9", 109.632, 221.340], ["M9", 109.632, 223.340], ["M9", 109.632, 225.340], ["M9", 109.632, 227.340], ["M9", 159.632, 11.340], ["M9", 159.632, 13.340], ["M9", 159.632, 15.340], ["M9", 159.632, 17.340], ["M9", 159.632, 19.340], ["M9", 159.632, 21.340], ["M9", 159.632, 23.340], ["M9", 159.632, 25.340], ["M9", 159.632, 27.340], ["M9", 159.632, 61.340], ["M9", 159.632, 63.340], ["M9", 159.632, 65.340], ["M9", 159.632, 67.340], ["M9", 159.632, 69.340], ["M9", 159.632, 71.340], ["M9", 159.632, 73.340], ["M9", 159.632, 75.340], ["M9", 159.632, 77.340], ["M9", 159.632, 111.340], ["M9", 159.632, 113.340], ["M9", 159.632, 115.340], ["M9", 159.632, 117.340], ["M9", 159.632, 119.340], ["M9", 159.632, 121.340], ["M9", 159.632, 123.340], ["M9", 159.632, 125.340], ["M9", 159.632, 127.340], ["M9", 159.632, 161.340], ["M9", 159.632, 163.340], ["M9", 159.632, 165.340], ["M9", 159.632, 167.340], ["M9", 159.632, 169.340], ["M9", 159.632, 171.340], ["M9", 159.632, 173.340], ["M9", 159.632, 175.340], ["M9", 159.632, 177.340], ["M9", 159.632, 211.340], ["M9", 159.632, 213.340], ["M9", 159.632, 215.340], ["M9", 159.632, 217.340], ["M9", 159.632, 219.340], ["M9", 159.632, 221.340], ["M9", 159.632, 223.340], ["M9", 159.632, 225.340], ["M9", 159.632, 227.340], ["M9", 209.632, 11.340], ["M9", 209.632, 13.340], ["M9", 209.632, 15.340], ["M9", 209.632, 17.340], ["M9", 209.632, 19.340], ["M9", 209.632, 21.340], ["M9", 209.632, 23.340], ["M9", 209.632, 25.340], ["M9", 209.632, 27.340], ["M9", 209.632, 61.340], ["M9", 209.632, 63.340], ["M9", 209.632, 65.340], ["M9", 209.632, 67.340], ["M9", 209.632, 69.340], ["M9", 209.632, 71.340], ["M9", 209.632, 73.340], ["M9", 209.632, 75.340], ["M9", 209.632, 77.340], ["M9", 209.632, 111.340], ["M9", 209.632, 113.340], ["M9", 209.632, 115.340], ["M9", 209.632, 117.340], ["M9", 209.632, 119.340], ["M9", 209.632, 121.340], ["M9", 209.632, 123.340], ["M9", 209.632, 125.340], ["M9", 209.632, 127.340], ["M9", 209.632, 161.340], ["M9", 209.632, 163.340], ["M9", 209.632, 165.340], ["M9", 209.632, 167.340], ["M9", 209.632, 169.340], ["M9", 209.632, 171.340], ["M9", 209.632, 173.340], ["M9", 209.632, 175.340], ["M9", 209.632, 177.340], ["M9", 209.632, 211.340], ["M9", 209.632, 213.340], ["M9", 209.632, 215.340], ["M9", 209.632, 217.340], ["M9", 209.632, 219.340], ["M9", 209.632, 221.340], ["M9", 209.632, 223.340], ["M9", 209.632, 225.340], ["M9", 209.632, 227.340], ["M9", 259.632, 11.340], ["M9", 259.632, 13.340], ["M9", 259.632, 15.340], ["M9", 259.632, 17.340], ["M9", 259.632, 19.340], ["M9", 259.632, 21.340], ["M9", 259.632, 23.340], ["M9", 259.632, 25.340], ["M9", 259.632, 27.340], ["M9", 259.632, 61.340], ["M9", 259.632, 63.340], ["M9", 259.632, 65.340], ["M9", 259.632, 67.340], ["M9", 259.632, 69.340], ["M9", 259.632, 71.340], ["M9", 259.632, 73.340], ["M9", 259.632, 75.340], ["M9", 259.632, 77.340], ["M9", 259.632, 111.340], ["M9", 259.632, 113.340], ["M9", 259.632, 115.340], ["M9", 259.632, 117.340], ["M9", 259.632, 119.340], ["M9", 259.632, 121.340], ["M9", 259.632, 123.340], ["M9", 259.632, 125.340], ["M9", 259.632, 127.340], ["M9", 259.632, 161.340], ["M9", 259.632, 163.340], ["M9", 259.632, 165.340], ["M9", 259.632, 167.340], ["M9", 259.632, 169.340], ["M9", 259.632, 171.340], ["M9", 259.632, 173.340], ["M9", 259.632, 175.340], ["M9", 259.632, 177.340], ["M9", 259.632, 211.340], ["M9", 259.632, 213.340], ["M9", 259.632, 215.340], ["M9", 259.632, 217.340], ["M9", 259.632, 219.340], ["M9", 259.632, 221.340], ["M9", 259.632, 223.340], ["M9", 259.632, 225.340], ["M9", 259.632, 227.340], ["M9", 309.632, 11.340], ["M9", 309.632, 13.340], ["M9", 309.632, 15.340], ["M9", 309.632, 17.340], ["M9", 309.632, 19.340], ["M9", 309.632, 21.340], ["M9", 309.632, 23.340], ["M9", 309.632, 25.340], ["M9", 309.632, 27.340], ["M9", 309.632, 61.340], ["M9", 309.632, 63.340], ["M9", 309.632, 65.340], ["M9", 309.632, 67.340], ["M9", 309.632, 69.340], ["M9", 309.632, 71.340], ["M9", 309.632, 73.340], ["M9", 309.632, 75.340], ["M9", 309.632, 77.340], ["M9", 309.632, 111.340], ["M9", 309.632, 113.340], ["M9", 309.632, 115.340], ["M9", 309.632, 117.340], ["M9", 309.632, 119.340], ["M9", 309.632, 121.340], ["M9", 309.632, 123.340], ["M9", 309.632, 125.340], ["M9", 309.632, 127.340], ["M9", 309.632, 161.340], ["M9", 309.632, 163.340], ["M9", 309.632, 165.340], ["M9", 309.632, 167.340], ["M9", 309.632, 169.340], ["M9", 309.632, 171.340], ["M9", 309.632, 173.340], ["M9", 309.632, 175.340], ["M9", 309.632, 177.340], ["M9", 309.632, 211.340], ["M9", 309.632, 213.340], ["M9", 309.632, 215.340], ["M9", 309.632, 217.340], ["M9", 309.632, 219.340], ["M9", 309.632, 221.340], ["M9", 309.632, 223.340], ["M9", 309.632, 225.340], ["M9", 309.632, 227.340], ["M9", 359.632, 11.340], ["M9", 359.632, 13.340], ["M9", 359.632, 15.340], ["M9", 359.632, 17.340], ["M9", 359.632, 19.340], ["M9", 359.632, 21.340], ["M9", 359.632, 23.340], ["M9", 359.632, 25.340], ["M9", 359.632, 27.340], ["M9", 359.632, 61.340], ["M9", 359.632, 63.340], ["M9", 359.632, 65.340], ["M9", 359.632, 67.340], ["M9", 359.632, 69.340], ["M9", 359.632, 71.340], ["M9", 359.632, 73.340], ["M9", 359.632, 75.340], ["M9", 359.632, 77.340], ["M9", 359.632, 111.340], ["M9", 359.632, 113.340], ["M9", 359.632, 115.340], ["M9", 359.632, 117.340], ["M9", 359.632, 119.340], ["M9", 359.632, 121.340], ["M9", 359.632, 123.340], ["M9", 359.632, 125.340], ["M9", 359.632, 127.340], ["M9", 359.632, 161.340], ["M9", 359.632, 163.340], ["M9", 359.632, 165.340], ["M9", 359.632, 167.340], ["M9", 359.632, 169.340], ["M9", 359.632, 171.340], ["M9", 359.632, 173.340], ["M9", 359.632, 175.340], ["M9", 359.632, 177.340], ["M9", 359.632, 211.340], ["M9", 359.632, 213.340], ["M9", 359.632, 215.340], ["M9", 359.632, 217.340], ["M9", 359.632, 219.340], ["M9", 359.632, 221.340], ["M9", 359.632, 223.340], ["M9", 359.632, 225.340], ["M9", 359.632, 227.340], ["M9", 409.632, 11.340], ["M9", 409.632, 13.340], ["M9", 409.632, 15.340], ["M9", 409.632, 17.340], ["M9", 409.632, 19.340], ["M9", 409.632, 21.340], ["M9", 409.632, 23.340], ["M9", 409.632, 25.340], ["M9", 409.632, 27.340], ["M9", 409.632, 61.340], ["M9", 409.632, 63.340], ["M9", 409.632, 65.340], ["M9", 409.632, 67.340], ["M9", 409.632, 69.340], ["M9", 409.632, 71.340], ["M9", 409.632, 73.340], ["M9", 409.632, 75.340], ["M9", 409.632, 77.340], ["M9", 409.632, 111.340], ["M9", 409.632, 113.340], ["M9", 409.632, 115.340], ["M9", 409.632, 117.340], ["M9", 409.632, 119.340], ["M9", 409.632, 121.340], ["M9", 409.632, 123.340], ["M9", 409.632, 125.340], ["M9", 409.632, 127.340], ["M9", 409.632, 161.340], ["M9", 409.632, 163.340], ["M9", 409.632, 165.340], ["M9", 409.632, 167.340], ["M9", 409.632, 169.340], ["M9", 409.632, 171.340], ["M9", 409.632, 173.340], ["M9", 409.632, 175.340], ["M9", 409.632, 177.340], ["M9", 409.632, 211.340], ["M9", 409.632, 213.340], ["M9", 409.632, 215.340], ["M9", 409.632, 217.340], ["M9", 409.632, 219.340], ["M9", 409.632, 221.340], ["M9", 409.632, 223.340], ["M9", 409.632, 225.340], ["M9", 409.632, 227.340], ["M9", 459.632, 11.340], ["M9", 459.632, 13.340], ["M9", 459.632, 15.340], ["M9", 459.632, 17.340], ["M9", 459.632, 19.340], ["M9", 459.632, 21.340], ["M9", 459.632, 23.340], ["M9", 459.632, 25.340], ["M9", 459.632, 27.340], ["M9", 459.632, 61.340], ["M9", 459.632, 63.340], ["M9", 459.632, 65.340], ["M9", 459.632, 67.340], ["M9", 459.632, 69.340], ["M9", 459.632, 71.340], ["M9", 459.632, 73.340], ["M9", 459.632, 75.340], ["M9", 459.632, 77.340], ["M9", 459.632, 111.340], ["M9", 459.632, 113.340], ["M9", 459.632, 115.340], ["M9", 459.632, 117.340], ["M9", 459.632, 119.340], ["M9", 459.632, 121.340], ["M9", 459.632, 123.340], ["M9", 459.632, 125.340], ["M9", 459.632, 127.340], ["M9", 459.632, 161.340], ["M9", 459.632, 163.340], ["M9", 459.632, 165.340], ["M9", 459.632, 167.340], ["M9", 459.632, 169.340], ["M9", 459.632, 171.340], ["M9", 459.632, 173.340], ["M9", 459.632, 175.340], ["M9", 459.632, 177.340], ["M9", 459.632, 211.340], ["M9", 459.632, 213.340], ["M9", 459.632, 215.340], ["M9", 459.632, 217.340], ["M9", 459.632, 219.340], ["M9", 459.632, 221.340], ["M9", 459.632, 223.340], ["M9", 459.632, 225.340], ["M9", 459.632, 227.340]]
sources.VSS = [["M9", 31.432, 36.340], ["M9", 31.432, 38.340], ["M9", 31.432, 40.340], ["M9", 31.432, 42.340], ["M9", 31.432, 44.340], ["M9", 31.432, 46.340], ["M9", 31.432, 48.340], ["M9", 31.432, 50.340], ["M9", 31.432, 52.340], ["M9", 31.432, 86.340], ["M9", 31.432, 88.340], ["M9", 31.432, 90.340], ["M9", 31.432, 92.340], ["M9", 31.432, 94.340], ["M9", 31.432, 96.340], ["M9", 31.432, 98.340], ["M9", 31.432, 100.340], ["M9", 31.432, 102.340], ["M9", 31.432, 136.340], ["M9", 31.432, 138.340], ["M9", 31.432, 140.340], ["M9", 31.432, 142.340], ["M9", 31.432, 144.340], ["M9", 31.432, 146.340], ["M9", 31.432, 148.340], ["M9", 31.432, 150.340], ["M9", 31.432, 152.340], ["M9", 31.432, 186.340], ["M9", 31.432, 188.340], ["M9", 31.432, 190.340], ["M9", 31.432, 192.340], ["M9", 31.432, 194.340], ["M9", 31.432, 196.340], ["M9", 31.432, 198.340], ["M9", 31.432, 200.340], ["M9", 31.432, 202.340], ["M9", 81.432, 36.340], ["M9", 81.432, 38.340], ["M9", 81.432, 40.340], ["M9", 81.432, 42.340], ["M9", 81.432, 44.340], ["M9", 81.432, 46.340], ["M9", 81.432, 48.340], ["M9", 81.432, 50.340], ["M9", 81.432, 52.340], ["M9", 81.432, 86.340], ["M9", 81.432, 88.340], ["M9", 81.432, 90.340], ["M9", 81.432, 92.340], ["M9", 81.432, 94.340], ["M9", 81.432, 96.340], ["M9", 81.432, 98.340], ["M9", 81.432, 100.340], ["M9", 81.432, 102.340], ["M9", 81.432, 136.340], ["M9", 81.432, 138.340], ["M9", 81.432, 140.340], ["M9", 81.432, 142.340], ["M9", 81.432, 144.340], ["M9", 81.432, 146.340], ["M9", 81.432, 148.340], ["M9", 81.432, 150.340], ["M9", 81.432, 152.340], ["M9", 81.432, 186.340], ["M9", 81.432, 188.340], ["M9", 81.432, 190.340], ["M9", 81.432, 192.340], ["M9", 81.432, 194.340], ["M9", 81.432, 196.340], ["M9", 81.432, 198.340], ["M9", 81.432, 200.340], ["M9", 81.432, 202.340], ["M9", 131.432, 36.340], ["M9", 131.432, 38.340], ["M9", 131.432, 40.340], ["M9", 131.432, 42.340], ["M9", 131.432, 44.340], ["M9", 131.432, 46.340], ["M9", 131.432, 48.340], ["M9", 131.432, 50.340], ["M9", 131.432, 52.340], ["M9", 131.432, 86.340], ["M9", 131.432, 88.340], ["M9", 131.432, 90.340], ["M9", 131.432, 92.340], ["M9", 131.432, 94.340], ["M9", 131.432, 96.340], ["M9", 131.432, 98.340], ["M9", 131.432, 100.340], ["M9", 131.432, 102.340], ["M9", 131.432, 136.340], ["M9", 131.432, 138.340], ["M9", 131.432, 140.340], ["M9", 131.432, 142.340], ["M9", 131.432, 144.340], ["M9", 131.432, 146.340], ["M9", 131.432, 148.340], ["M9", 131.432, 150.340], ["M9", 131.432, 152.340], ["M9", 131.432, 186.340], ["M9", 131.432, 188.340], ["M9", 131.432, 190.340], ["M9", 131.432, 192.340], ["M9", 131.432, 194.340], ["M9", 131.432, 196.340], ["M9", 131.432, 198.340], ["M9", 131.432, 200.340], ["M9", 131.432, 202.340], ["M9", 181.432, 36.340], ["M9", 181.432, 38.340], ["M9", 181.432, 40.340], ["M9", 181.432, 42.340], ["M9", 181.432, 44.340], ["M9", 181.432, 46.340], ["M9", 181.432, 48.340], ["M9", 181.432, 50.340], ["M9", 181.432, 52.340], ["M9", 181.432, 86.340], ["M9", 181.432, 88.340], ["M9", 181.432, 90.340], ["M9", 181.432, 92.340], ["M9", 181.432, 94.340], ["M9", 181.432, 96.340], ["M9", 181.432, 98.340], ["M9", 181.432, 100.340], ["M9", 181.432, 102.340], ["M9", 181.432, 136.340], ["M9", 181.432, 138.340], ["M9", 181.432, 140.340], ["M9", 181.432, 142.340], ["M9", 181.432, 144.340], ["M9", 181.432, 146.340], ["M9", 181.432, 148.340], ["M9", 181.432, 150.340], ["M9", 181.432, 152.340], ["M9", 181.432, 186.340], ["M9", 181.432, 188.340], ["M9", 181.432, 190.340], ["M9", 181.432, 192.340], ["M9", 181.432, 194.340], ["M9", 181.432, 196.340], ["M9", 181.432, 198.340], ["M9", 181.432, 200.340], ["M9", 181.432, 202.340], ["M9", 231.432, 36.340], ["M9", 231.432, 38.340], ["M9", 231.432, 40.340], ["M9", 231.432, 42.340], ["M9", 231.432, 44.340], ["M9", 231.432, 46.340], ["M9", 231.432, 48.340], ["M9", 231.432, 50.340], ["M9", 231.432, 52.340], ["M9", 231.432, 86.340], ["M9", 231.432, 88.340], ["M9", 231.432, 90.340], ["M9", 231.432, 92.340], ["M9", 231.432, 94.340], ["M9", 231.432, 96.340], ["M9", 231.432, 98.340], ["M9", 231.432, 100.340], ["M9", 231.432, 102.340], ["M9", 231.432, 136.340], ["M9", 231.432, 138.340], ["M9", 231.432, 140.340], ["M9", 231.432, 142.340], ["M9", 231.432, 144.340], ["M9", 231.432, 146.340], ["M9", 231.432, 148.340], ["M9", 231.432, 150.340], ["M9", 231.432, 152.340], ["M9", 231.432, 186.340], ["M9", 231.432, 188.340], ["M9", 231.432, 190.340], ["M9", 231.432, 192.340], ["M9", 231.432, 194.340], ["M9", 231.432, 196.340], ["M9", 231.432, 198.340], ["M9", 231.432, 200.340], ["M9", 231.432, 202.340], ["M9", 281.432, 36.340], ["M9", 281.432, 38.340], ["M9", 281.432, 40.340], ["M9", 281.432, 42.340], ["M9", 281.432, 44.340], ["M9", 281.432, 46.340], ["M9", 281.432, 48.340], ["M9", 281.432, 50.340], ["M9", 281.432, 52.340], ["M9", 281.432, 86.340], ["M9", 281.432, 88.340], ["M9", 281.432, 90.340], ["M9", 281.432, 92.340], ["M9", 281.432, 94.340], ["M9", 281.432, 96.340], ["M9", 281.432, 98.340], ["M9", 281.432, 100.340], ["M9", 281.432, 102.340], ["M9", 281.432, 136.340], ["M9", 281.432, 138.340], ["M9", 281.432, 140.340], ["M9", 281.432, 142.340], ["M9", 281.432, 144.340], ["M9", 281.432, 146.340], ["M9", 281.432, 148.340], ["M9", 281.432, 150.340], ["M9", 281.432, 152.340], ["M9", 281.432, 186.340], ["M9", 281.432, 188.340], ["M9", 281.432, 190.340], ["M9", 281.432, 192.340], ["M9", 281.432, 194.340], ["M9", 281.432, 196.340], ["M9", 281.432, 198.340], ["M9", 281.432, 200.340], ["M9", 281.432, 202.340], ["M9", 331.432, 36.340], ["M9", 331.432, 38.340], ["M9", 331.432, 40.340], ["M9", 331.432, 42.340], ["M9", 331.432, 44.340], ["M9", 331.432, 46.340], ["M9", 331.432, 48.340], ["M9", 331.432, 50.340], ["M9", 331.432, 52.340], ["M9", 331.432, 86.340], ["M9", 331.432, 88.340], ["M9", 331.432, 90.340], ["M9", 331.432, 92.340], ["M9", 331.432, 94.340], ["M9", 331.432, 96.340], ["M9", 331.432, 98.340], ["M9", 331.432, 100.340], ["M9", 331.432, 102.340], ["M9", 331.432, 136.340], ["M9", 331.432, 138.340], ["M9", 331.432, 140.340], ["M9", 331.432, 142.340], ["M9", 331.432, 144.340], ["M9", 331.432, 146.340], ["M9", 331.432, 148.340], ["M9", 331.432, 150.340], ["M9", 331.432, 152.340], ["M9", 331.432, 186.340], ["M9", 331.432, 188.340], ["M9", 331.432, 190.340], ["M9", 331.432, 192.340], ["M9", 331.432, 194.340], ["M9", 331.432, 196.340], ["M9", 331.432, 198.340], ["M9", 331.432, 200.340], ["M9", 331.432, 202.340], ["M9", 381.432, 36.340], ["M9", 381.432, 38.340], ["M9", 381.432, 40.340], ["M9", 381.432, 42.340], ["M9", 381.432, 44.340], ["M9", 381.432, 46.340], ["M9", 381.432, 48.340], ["M9", 381.432, 50.340], ["M9", 381.432, 52.340], ["M9", 381.432, 86.340], ["M9", 381.432, 88.340], ["M9", 381.432, 90.340], ["M9", 381.432, 92.340], ["M9", 381.432, 94.340], ["M9", 381.432, 96.340], ["M9", 381.432, 98.340], ["M9", 381.432, 100.340], ["M9", 381.432, 102.340], ["M9", 381.432, 136.340], ["M9", 381.432, 138.340], ["M9", 381.432, 140.340], ["M9", 381.432, 142.340], ["M9", 381.432, 144.340], ["M9", 381.432, 146.340], ["M9", 381.432, 148.340], ["M9", 381.432, 150.340], ["M9", 381.432, 152.340], ["M9", 381.432, 186.340], ["M9", 381.432, 188.340], ["M9", 381.432, 190.340], ["M9", 381.432, 192.340], ["M9", 381.432, 194.340], ["M9", 381.432, 196.340], ["M9", 381.432, 198.340], ["M9", 381.432, 200.340], ["M9", 381.432, 202.340], ["M9", 431.432, 36.340], ["M9", 431.432, 38.340], ["M9", 431.432, 40.340], ["M9", 431.432, 42.340], ["M9", 431.432, 44.340], ["M9", 431.432, 46.340], ["M9", 431.432, 48.340], ["M9", 431.432, 50.340], ["M9", 431.432, 52.340], ["M9", 431.432, 86.340], ["M9", 431.432, 88.340], ["M9", 431.432, 90.340], ["M9", 431.432, 92.340], ["M9", 431.432, 94.340], ["M9", 431.432, 96.340], ["M9", 431.432, 98.340], ["M9", 431.432, 100.340], ["M9", 431.432, 102.340], ["M9", 431.432, 136.340], ["M9", 431.432, 138.340], ["M9", 431.432, 140.340], ["M9", 431.432, 142.340], ["M9", 431.432, 144.340], ["M9", 431.432, 146.340], ["M9", 431.432, 148.340], ["M9", 431.432, 150.340], ["M9", 431.432, 152.340], ["M9", 431.432, 186.340], ["M9", 431.432, 188.340], ["M9", 431.432, 190.340], ["M9", 431.432, 192.340], ["M9", 431.432, 194.340], ["M9", 431.432, 196.340], ["M9", 431.432, 198.340], ["M9", 431.432, 200.340], ["M9", 431.432, 202.340]]
