# ===========================================================================
# gtc_lane_base_3.toml  Sign-off configuration of release 3.0's lane
# ===========================================================================

include = "signoff/gtc_lane_base_3.limits.toml"
design  = "base_3/gtc_lane.json"

[files]
synth = "build/base_3/gtc_lane/synth/gtc_lane.v"
def   = "build/base_3/gtc_lane/7_final.def"
gds   = "build/base_3/gtc_lane/views/gtc_lane.gds"

# The 3.0 lane has an outline of its own, derived from its cells, so only
# its ports and the order of its pins along each edge are held to release
# 2.0's lane.
[frozen]
start = "build/base_2/gtc_lane/7_final.def"
keep  = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc  = ["constraints/base_3/gtc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/base_3/gtc_lane_shift.sdc"]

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
# Supply
# ---------------------------------------------------------------------------

# The lane is fed only where the top's met5 straps cross its met4 supply
# pins: 8 x 8 points on VPWR and 9 x 9 on VGND at a 55.2 um pitch, read
# from the routed top's vias (run T4), the same at all four positions.
[power]
sources.VPWR = [
    ["met4", 46.92, 41.40], ["met4", 102.12, 41.40], ["met4", 157.32, 41.40], ["met4", 212.52, 41.40],
    ["met4", 267.72, 41.40], ["met4", 322.92, 41.40], ["met4", 378.12, 41.40], ["met4", 433.32, 41.40],
    ["met4", 46.92, 96.60], ["met4", 102.12, 96.60], ["met4", 157.32, 96.60], ["met4", 212.52, 96.60],
    ["met4", 267.72, 96.60], ["met4", 322.92, 96.60], ["met4", 378.12, 96.60], ["met4", 433.32, 96.60],
    ["met4", 46.92, 151.80], ["met4", 102.12, 151.80], ["met4", 157.32, 151.80], ["met4", 212.52, 151.80],
    ["met4", 267.72, 151.80], ["met4", 322.92, 151.80], ["met4", 378.12, 151.80], ["met4", 433.32, 151.80],
    ["met4", 46.92, 207.00], ["met4", 102.12, 207.00], ["met4", 157.32, 207.00], ["met4", 212.52, 207.00],
    ["met4", 267.72, 207.00], ["met4", 322.92, 207.00], ["met4", 378.12, 207.00], ["met4", 433.32, 207.00],
    ["met4", 46.92, 262.20], ["met4", 102.12, 262.20], ["met4", 157.32, 262.20], ["met4", 212.52, 262.20],
    ["met4", 267.72, 262.20], ["met4", 322.92, 262.20], ["met4", 378.12, 262.20], ["met4", 433.32, 262.20],
    ["met4", 46.92, 317.40], ["met4", 102.12, 317.40], ["met4", 157.32, 317.40], ["met4", 212.52, 317.40],
    ["met4", 267.72, 317.40], ["met4", 322.92, 317.40], ["met4", 378.12, 317.40], ["met4", 433.32, 317.40],
    ["met4", 46.92, 372.60], ["met4", 102.12, 372.60], ["met4", 157.32, 372.60], ["met4", 212.52, 372.60],
    ["met4", 267.72, 372.60], ["met4", 322.92, 372.60], ["met4", 378.12, 372.60], ["met4", 433.32, 372.60],
    ["met4", 46.92, 427.80], ["met4", 102.12, 427.80], ["met4", 157.32, 427.80], ["met4", 212.52, 427.80],
    ["met4", 267.72, 427.80], ["met4", 322.92, 427.80], ["met4", 378.12, 427.80], ["met4", 433.32, 427.80]
]
sources.VGND = [
    ["met4", 19.32, 13.80], ["met4", 74.52, 13.80], ["met4", 129.72, 13.80], ["met4", 184.92, 13.80],
    ["met4", 240.12, 13.80], ["met4", 295.32, 13.80], ["met4", 350.52, 13.80], ["met4", 405.72, 13.80],
    ["met4", 460.92, 13.80], ["met4", 19.32, 69.00], ["met4", 74.52, 69.00], ["met4", 129.72, 69.00],
    ["met4", 184.92, 69.00], ["met4", 240.12, 69.00], ["met4", 295.32, 69.00], ["met4", 350.52, 69.00],
    ["met4", 405.72, 69.00], ["met4", 460.92, 69.00], ["met4", 19.32, 124.20], ["met4", 74.52, 124.20],
    ["met4", 129.72, 124.20], ["met4", 184.92, 124.20], ["met4", 240.12, 124.20], ["met4", 295.32, 124.20],
    ["met4", 350.52, 124.20], ["met4", 405.72, 124.20], ["met4", 460.92, 124.20], ["met4", 19.32, 179.40],
    ["met4", 74.52, 179.40], ["met4", 129.72, 179.40], ["met4", 184.92, 179.40], ["met4", 240.12, 179.40],
    ["met4", 295.32, 179.40], ["met4", 350.52, 179.40], ["met4", 405.72, 179.40], ["met4", 460.92, 179.40],
    ["met4", 19.32, 234.60], ["met4", 74.52, 234.60], ["met4", 129.72, 234.60], ["met4", 184.92, 234.60],
    ["met4", 240.12, 234.60], ["met4", 295.32, 234.60], ["met4", 350.52, 234.60], ["met4", 405.72, 234.60],
    ["met4", 460.92, 234.60], ["met4", 19.32, 289.80], ["met4", 74.52, 289.80], ["met4", 129.72, 289.80],
    ["met4", 184.92, 289.80], ["met4", 240.12, 289.80], ["met4", 295.32, 289.80], ["met4", 350.52, 289.80],
    ["met4", 405.72, 289.80], ["met4", 460.92, 289.80], ["met4", 19.32, 345.00], ["met4", 74.52, 345.00],
    ["met4", 129.72, 345.00], ["met4", 184.92, 345.00], ["met4", 240.12, 345.00], ["met4", 295.32, 345.00],
    ["met4", 350.52, 345.00], ["met4", 405.72, 345.00], ["met4", 460.92, 345.00], ["met4", 19.32, 400.20],
    ["met4", 74.52, 400.20], ["met4", 129.72, 400.20], ["met4", 184.92, 400.20], ["met4", 240.12, 400.20],
    ["met4", 295.32, 400.20], ["met4", 350.52, 400.20], ["met4", 405.72, 400.20], ["met4", 460.92, 400.20],
    ["met4", 19.32, 455.40], ["met4", 74.52, 455.40], ["met4", 129.72, 455.40], ["met4", 184.92, 455.40],
    ["met4", 240.12, 455.40], ["met4", 295.32, 455.40], ["met4", 350.52, 455.40], ["met4", 405.72, 455.40],
    ["met4", 460.92, 455.40]
]

# ---------------------------------------------------------------------------
# Port budgets of the lane
# ---------------------------------------------------------------------------

# Every port: the top's buffer drives it and a 15 fF load hangs on it. The
# first figure bounds each input's earliest time from above and the second
# each latest time from below. The entries below tighten both to the
# budgets of the lane's constraints, which the budget table derives from
# flat timing over the four positions.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.7, 2.0]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.7, 2.0]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# template, line-buffer and reference bytes straight from SRAM read ports
[[timing.port]]
name     = ["tr_*"]
modes    = ["func"]
input_ns = [0.2, 8.63]

[[timing.port]]
name     = ["px_lb_*"]
modes    = ["func"]
input_ns = [0.45, 9.43]

[[timing.port]]
name     = ["px_mr*"]
modes    = ["func"]
input_ns = [0.45, 9.33]

# top registers across the pin channel
[[timing.port]]
name     = ["px_live_*"]
modes    = ["func"]
input_ns = [0.4, 6.6]

[[timing.port]]
name     = ["px_pr_*"]
modes    = ["func"]
input_ns = [0.05, 5.0]

[[timing.port]]
name     = ["al_*"]
modes    = ["func"]
input_ns = [0.2, 4.3]

[[timing.port]]
name     = ["cf_*"]
modes    = ["func"]
input_ns = [0.15, 5.9]

[[timing.port]]
name     = ["hold"]
modes    = ["func"]
input_ns = [0.1, 3.9]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.3, 7.2]

# score beats from lane registers
[[timing.port]]
name      = ["sc_*"]
modes     = ["func"]
output_ns = [0.0, 10.067]

# halo registers of the neighbouring lanes
[[timing.port]]
name     = ["hx_w_in_*"]
modes    = ["func"]
input_ns = [0.1, 6.0]

[[timing.port]]
name     = ["hx_e_in_*"]
modes    = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["hx_w_out_*", "hx_e_out_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

# feedthrough slots from the neighbouring lanes
[[timing.port]]
name     = ["ftw_in_*", "fte_in_*"]
modes    = ["func"]
input_ns = [0.0, 2.0]

# scan and test pins from the top's north edge
[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.0, 7.333]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.2, 9.833]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 9.833]

[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["shift"]
input_ns = [0.0, 17.5]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.2, 20.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 20.0]
