# ===========================================================================
# gtc_lane.toml  Sign-off configuration of the lane partition
# ===========================================================================

include = "signoff/gtc_lane.limits.toml"
design  = "designs/gtc_lane.json"

[files]
synth = "build/gtc_lane/synth/gtc_lane.v"
def   = "build/gtc_lane/7_final.def"
gds   = "build/gtc_lane/views/gtc_lane.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gtc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gtc_lane_shift.sdc"]

# the SRAMs of the top's RTL, which the lane's bench runs around it
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with outputs tied low; chains are stitched by location after global placement"

# inputs that the lane's logic does not read
[[allow]]
what   = "unread_input"
names  = ["al_shift[8]", "al_shift[9]"]
reason = "copies of the sign bit at N_OFF = 15: the top clamps the shift to 16 x 7 sixteenths, which bits 7:0 and the sign hold"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "part of the lane's scan interface; the lane holds no reset synchronizer for it to bypass"

# ---------------------------------------------------------------------------
# Port budgets of the lane, the project's first estimates from the bus plan
# ---------------------------------------------------------------------------

# Every port: the top's buffer drives it and a 15 fF load hangs on it. The
# delays here are the smallest of any port; the entries below tighten them.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 5.933]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 5.933]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# template, line-buffer and reference bytes straight from SRAM read ports;
# worst arrival over the four positions in the routed top plus a margin
[[timing.port]]
name     = ["tr_*", "px_lb_*", "px_mr*"]
modes    = ["func"]
input_ns = [0.0, 9.3]

# top registers across the pin channel
[[timing.port]]
name     = ["px_live_*", "cf_*"]
modes    = ["func"]
input_ns = [0.0, 5.9]

[[timing.port]]
name     = ["px_pr_*", "al_*", "hold", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.5]

# score beats from lane registers
[[timing.port]]
name      = ["sc_*"]
modes     = ["func"]
output_ns = [0.0, 11.4]

# halo registers of the neighbouring lanes
[[timing.port]]
name      = ["hx_*"]
modes     = ["func"]
input_ns  = [0.0, 6.667]
output_ns = [0.0, 6.667]

# scan and test pins from the top's north edge
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 17.5]
output_ns = [0.0, 17.5]
