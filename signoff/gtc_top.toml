# ===========================================================================
# gtc_top.toml  Sign-off configuration of the top level
# ===========================================================================

include = "signoff/gtc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/gtc_top/synth/gtc_top.v"
def   = "build/gtc_top/7_final.def"
gds   = "build/gtc_top/views/gtc_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gtc_top_shift.sdc"]

[[macro]]
name = "gtc_lane"
lef  = "build/gtc_lane/views/gtc_lane.lef"
gds  = "build/gtc_lane/views/gtc_lane.gds"
lib  = { slow = "build/gtc_lane/views/gtc_lane_ss_100C_1v60.lib", typical = "build/gtc_lane/views/gtc_lane_tt_025C_1v80.lib", fast = "build/gtc_lane/views/gtc_lane_ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with the top's own outputs tied low; chains are stitched by location after global placement"
